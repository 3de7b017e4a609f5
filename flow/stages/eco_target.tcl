# ----------------------------------------------------------------
# eco_target.tcl  new netlist with the released scan chains
# ----------------------------------------------------------------

source flow/setup.tcl
read_physical_views
read_verilog $env(ECO_SYNTH_NETLIST)
link_design $top

set block    [ord::get_db_block]
set scan_map [dict create {*}$tech_scan_map]
set scan_en  [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------
# Released links
# ----------------------------------------------------------------

set sources [dict create]
set outputs [dict create]
set file [open $env(ECO_SCAN_LINKS)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] kind name source_kind source
    if {$kind eq "flop"} {
        dict set sources $name [list $source_kind $source]
    } else {
        dict set outputs $name $source
    }
}
close $file

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------

# Every flop of the new netlist becomes a scan flop with scan_en, as the
# scan swap of the flow does; its scan input is left open here.
set new_flops {}
foreach inst [$block getInsts] {
    set plain_master [[$inst getMaster] getName]
    if {![dict exists $scan_map $plain_master]} continue

    set name        [$inst getName]
    set scan_master [[ord::get_db] findMaster [dict get $scan_map $plain_master]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    if {![dict exists $sources $name]} {
        lappend new_flops $name
    }
}

# ----------------------------------------------------------------
# Links as released
# ----------------------------------------------------------------

# A released flop that the patch removes is skipped: its successor takes
# its source.
proc source_of {name} {
    global block sources
    while {[$block findInst $name] eq "NULL"} {
        lassign [dict get $sources $name] kind name
        if {$kind eq "port"} {
            return [list port $name]
        }
    }
    return [list flop $name]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$iterm getNet]
}

proc source_net {source} {
    global block
    lassign $source kind name
    if {$kind eq "port"} {
        return [[$block findBTerm $name] getNet]
    }
    return [output_net [$block findInst $name]]
}

set removed 0
dict for {name source} $sources {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $source kind source_name
    if {$kind eq "flop"} {
        set source [source_of $source_name]
    }
    [$inst findITerm SCD] connect [source_net $source]
}

# The synthesized scan outputs are tied low through a buffer each; the
# buffer goes, and its tie with it once nothing else hangs on the tie.
dict for {port last} $outputs {
    set bterm [$block findBTerm $port]
    set tied  [$bterm getNet]
    set driver [$tied getFirstOutput]
    if {$driver ne "NULL"} {
        set buffer [$driver getInst]
        set tie_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    $bterm disconnect
    $bterm connect [source_net [source_of $last]]
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }
}

# ----------------------------------------------------------------
# Gate names
# ----------------------------------------------------------------

# Synthesis numbers its gates afresh, so a released gate's name can stand
# for other logic in the new netlist, and the router would then rebuild
# that gate where it is. The new netlist's gates take a prefix instead:
# registers, clock gates and blocks keep the names that pair them, the
# released gates stay wherever they still serve, and every new gate is
# known by its prefix.
set renamed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getName] eq $tech_clock_gate} continue
    $inst rename "$env(ECO_CELL_PREFIX)[$inst getName]"
    incr renamed
}

# ----------------------------------------------------------------
# Output
# ----------------------------------------------------------------

set file [open $env(ECO_NEW_FLOPS) w]
foreach name $new_flops {
    puts $file $name
}
close $file
puts "eco_target: [dict size $sources] released links, $removed released flops gone,\
      [llength $new_flops] new flops unlinked, $renamed gates renamed"
write_verilog $env(ECO_TARGET)
