# ----------------------------------------------------------------
# ci_checks.tcl  constraints, macros and supplies of a placed level
# ----------------------------------------------------------------

source flow/setup.tcl
source flow/$level/plan.tcl
read_db $build_dir/5_scan_stitch.odb

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "ci_checks: FAIL $text"
}

# ----------------------------------------------------------------
# Constraints: every name matches, every endpoint is timed
# ----------------------------------------------------------------

with_output_to_variable sdc_messages { read_constraints }
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches no} $line]} {
        fail "constraint matches nothing: $line"
    }
}

estimate_parasitics -placement
with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints }
foreach line [split $setup_messages "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        fail "$line"
    }
}

# ----------------------------------------------------------------
# Macros: placed, fixed, on the grid, apart, inside the core, upright
# ----------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is turned [$inst getOrient]; only R0 and MX keep its pins on a long edge"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        fail "macro $name is off the 5 nm manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# No row may enter an SRAM's halo.
set halo [expr {round($plan_halo * $dbu)}]
foreach inst $macros {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
            [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax]} {
            fail "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}

# ----------------------------------------------------------------
# Supplies: every supply pin on its net, every net on the grid
# ----------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_pins > 5} {
    fail "[expr {$open_pins - 5}] more supply pins are not on their nets"
}
# Cells are not on their rows yet, so the grid is checked as drawn and
# the cells by their pins above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply $net: $message"
    }
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {[llength $failures]} {
    puts "ci_checks: [llength $failures] failed"
    exit 1
}
puts "ci_checks: constraints, macros and supplies pass"
