# ----------------------------------------------------------------
# eco_scan_links.tcl  scan links of the released layout
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $env(ECO_START_DB)

set block        [ord::get_db_block]
set scan_masters [dict values $tech_scan_map]

# Back from a scan input through buffers and delay cells to the flop or
# port that feeds it. Anything else on a link is an error, since the
# target netlist can only copy plain links.
proc link_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco_scan_links: [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list block [$inst getName]]
        }
        if {$master in $::scan_masters} {
            return [list flop [$inst getName]]
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            error "eco_scan_links: [$inst getName] ($master) stands on a scan link"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "eco_scan_links: scan link through [$net getName] is too deep"
}

# ----------------------------------------------------------------
# Links into flops and scan outputs
# ----------------------------------------------------------------

set links {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
        error "eco_scan_links: [$inst getName] has an open scan input"
    }
    lappend links [list flop [$inst getName] {*}[link_source $net]]
}

# Scan outputs fed by the partitions come from the RTL and stay as they are.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set source [link_source [$bterm getNet]]
    if {[lindex $source 0] eq "block"} continue
    lappend links [list port [$bterm getName] {*}$source]
}

# One link a line, fields parted by tabs: kind, name, source kind, source
set file [open $env(ECO_SCAN_LINKS) w]
foreach link [lsort -index 1 $links] {
    puts $file [join $link \t]
}
close $file
puts "eco_scan_links: [llength $links] links"
