# ----------------------------------------------------------------
# margins.tcl  setup and hold margins of each layout stage
# ----------------------------------------------------------------

# Each stage repairs setup to its margin (ns), so that its estimated
# worst slack less the margin is no better than the extracted one at max
# RC less the fill's allowance. Placement is timed before the trees, the
# tree stage before the reset and scan_en nets are routed, and detailed
# routing on the extraction of its first routes. Each margin is the
# largest need of either level of layout L19 plus 0.05 ns for the spread
# between layouts.
set margin(detail_place)    0.60
set margin(clock_tree)      0.70
set margin(global_route)    0.49
set margin(detail_route)    0.50

# The metal fill lies in the GDS alone, so neither the flow's extraction
# nor sign-off's sees it. Extracted with its fill as a grounded net, the
# upper bound, and scaled to max RC, the top of layout L19 lost 0.331 ns
# of setup slack and the partition 0.085 ns (make fill-extraction).
set margin(fill)            0.34

# Hold into the SRAMs missed at the fast corner with less than 0.1 ns
# in hand, so every hold repair keeps that much.
set margin(hold)            0.10
