# ----------------------------------------------------------------
# eco_netlist.tcl  new logic into the released database
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $env(ECO_START_DB)

set block   [ord::get_db_block]
set eco_dir $build_dir/eco
set reports $build_dir/reports
file mkdir $eco_dir $reports

# ----------------------------------------------------------------
# Released state
# ----------------------------------------------------------------

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names "port [$bterm getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# The clock trees: buffers, inverters and clock gates forward of the
# clock ports, with the nets that join them.
proc clock_tree_cells {} {
    global tech_clock_gate
    set block [ord::get_db_block]
    set cells [dict create]
    set nets {}
    foreach port {core_clk tbus_clk reg_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $cells [$inst getName]]} continue
            if {$master eq $tech_clock_gate && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {$master eq $tech_clock_gate || [string match sg13g2_buf_* $master] ||
                [string match sg13g2_inv_* $master]} {
                dict set cells [$inst getName] $master
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $cells
}

set masters_before [cell_masters]
set places_before  [cell_places]
set pins_before    [net_pins]
set clock_cells    [clock_tree_cells]

# Each released wire by a checksum of its path and via points, against
# which the route stage counts the rerouted nets.
set decoder [odb::dbWireDecoder]
set file [open $eco_dir/released_wires.txt w]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set points {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        lappend points $opcode [$decoder getPoint]
    }
    puts $file "[$net getName]\t[zlib crc32 $points]"
}
close $file
puts "eco_netlist: [dict size $masters_before] cells, [dict size $clock_cells] in the clock trees"

# ----------------------------------------------------------------
# Netlist update
# ----------------------------------------------------------------

# The router pairs registers, blocks and ports by name with the target
# netlist, keeps the cells that still serve and wires in the new logic
# near its loads. Its hook sets eco_changed_nets.
global_route -start_incremental
set eco_target $env(ECO_TARGET)
source $env(ECO_NETLIST_HOOK)
global_route -end_incremental

# ----------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------

set masters_after [cell_masters]
set pins_after    [net_pins]

# A released cell that the router moved goes back to its released place,
# which is legal, so that only new and resized cells are placed.
set restored 0
dict for {name place} $places_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lassign $place x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}

set added {}
set removed {}
set resized {}
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        lappend added $name
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized $name
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        lappend removed $name
    }
}
# Supply nets gain the new cells' rails, which the router does not wire.
set changed_nets {}
dict for {name pins} $pins_after {
    if {[[$block findNet $name] isSpecial]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed_nets $name
    }
}
set gone_nets {}
dict for {name pins} $pins_before {
    if {![dict exists $pins_after $name]} {
        lappend gone_nets $name
    }
}

# The clock trees and the blocks stay as released; the new netlist
# lacks both the trees and the scan, so a slip here would show first.
foreach name [concat $removed $resized] {
    set master [dict get $masters_before $name]
    if {[dict exists $clock_cells $name]} {
        error "eco_netlist: clock tree cell $name ($master) removed or resized"
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        error "eco_netlist: block $name ($master) removed or resized"
    }
}
foreach name $added {
    set master [dict get $masters_after $name]
    if {[dict exists $tech_scan_map $master]} {
        error "eco_netlist: new flop $name is a plain $master"
    }
}

# ----------------------------------------------------------------
# Lists and report
# ----------------------------------------------------------------

proc write_list {path items} {
    set file [open $path w]
    foreach item $items {
        puts $file $item
    }
    close $file
}
write_list $eco_dir/added_cells.txt   [lsort $added]
write_list $eco_dir/placed_cells.txt  [lsort [concat $added $resized]]
write_list $eco_dir/removed_cells.txt [lsort $removed]
write_list $eco_dir/resized_cells.txt [lsort $resized]
write_list $eco_dir/changed_nets.txt  [lsort $changed_nets]

set file [open $reports/9_eco_netlist.rpt w]
puts $file [format "%-22s %6d" "cells added"    [llength $added]]
puts $file [format "%-22s %6d" "cells removed"  [llength $removed]]
puts $file [format "%-22s %6d" "cells resized"  [llength $resized]]
puts $file [format "%-22s %6d" "cells put back" $restored]
puts $file [format "%-22s %6d" "nets changed"   [llength $changed_nets]]
puts $file [format "%-22s %6d" "nets removed"   [llength $gone_nets]]
puts $file [format "%-22s %6d" "router's changed nets" $eco_changed_nets]
foreach {title names masters} [list added $added $masters_after removed $removed $masters_before \
                                    resized $resized $masters_after] {
    puts $file "\ncells $title"
    foreach name [lsort $names] {
        puts $file [format "  %-60s %s" $name [dict get $masters $name]]
    }
}
puts $file "\nnets changed"
foreach name [lsort $changed_nets] {
    puts $file "  $name"
}
puts $file "\nnets removed"
foreach name [lsort $gone_nets] {
    puts $file "  $name"
}
close $file
puts "eco_netlist: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
      $restored put back to their released places,\
      [llength $changed_nets] nets changed, [llength $gone_nets] removed"

save_stage 9_eco_netlist
