#!/bin/sh
# ----------------------------------------------------------------
# stage.sh  rerun a stage only when its inputs change
# ----------------------------------------------------------------

output=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ "$1" != "--" ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

name=$(basename "$output")
log_dir=$(dirname "$output")/logs
stamp=$(dirname "$output")/.$name.inputs
mkdir -p "$log_dir"

# A missing input fails the stage rather than hashing to a new value.
for input in $inputs; do
    if [ ! -f "$input" ]; then
        echo "stage.sh: $name: input $input is missing" >&2
        exit 1
    fi
done
# Content, not dates: the stage is kept while its output exists and the
# hash of its inputs and command equals that of its last good run.
sum=$( { sha256sum $inputs; echo "$*"; } | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "stage $name: inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
start=$(date +%s)
if ! "$@" > "$log_dir/$name.log" 2>&1; then
    echo "stage $name: FAILED, see $log_dir/$name.log" >&2
    tail -20 "$log_dir/$name.log" >&2
    exit 1
fi
if [ ! -f "$output" ]; then
    echo "stage $name: FAILED, $output was not written" >&2
    exit 1
fi
echo "$sum" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
