# ----------------------------------------------------------------
# block_diodes.tcl  antenna diodes at the partitions' signal pins
# ----------------------------------------------------------------

# The partition's abstract has no antenna values, so the router can't
# see the gates behind its pins. A diode stands beside each partition
# input and beside each gate that a partition output drives. Clock pins
# are left out: each is an H-tree leaf of about 11 um, under dont_touch.
source flow/top/plan.tcl
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set diode_count 0

proc block_diode {net x y} {
    global tech_antenna_cell diode_count
    incr diode_count
    set name block_diode_$diode_count
    make_instance $name $tech_antenna_cell
    connect_pin $net $name/A
    place_inst -name $name -location [list $x $y]
}

proc iterm_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

foreach name $plan_partitions {
    set part [$block findInst $name]
    set part_box [$part getBBox]
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[[$iterm getMTerm] getName] eq "core_clk"} continue
        set net_name [$net getName]
        if {[$iterm isInputSignal]} {
            # Just outside the partition edge that the pin is on.
            lassign [iterm_centre $iterm] x y
            set y [expr {$y < ([$part_box yMin] + [$part_box yMax]) / 2.0 / $dbu ?
                         [$part_box yMin] / double($dbu) - $plan_part_keepout - 3.78 :
                         [$part_box yMax] / double($dbu) + 3.78}]
            block_diode $net_name $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $part} {
                    lassign [[$load getInst] getLocation] x y
                    block_diode $net_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
                }
            }
        }
    }
}
puts "block_diodes: $diode_count diodes at the partitions' pins"

global_connect
detailed_placement
check_placement -verbose
