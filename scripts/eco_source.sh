#!/bin/sh
# ----------------------------------------------------------------
# eco_source.sh  patched copy of the released sources
# ----------------------------------------------------------------
# eco_source.sh OUT PATCH...
# OUT gets the release's RTL, bench, model, test cases and tool settings,
# with each patch applied in the order given, and a design description
# whose paths lead into OUT and whose bench runs add those in ECO_RUNS.
set -e
out=$1
shift

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model tests tools doc "$out"/

for patch in "$@"; do
    patch -p1 -s -d "$out" --no-backup-if-mismatch < "$patch"
done

# A patch that leaves rejects has failed, even where patch exited 0
if find "$out" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco_source.sh: rejected or fuzzed hunks in $out" >&2
    exit 1
fi

python3 scripts/eco_design.py --design design.json --prefix "$out" --runs "$ECO_RUNS" > "$out/design.json"
