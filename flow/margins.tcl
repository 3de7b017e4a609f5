# ----------------------------------------------------------------
# margins.tcl  setup and hold margins of each layout stage
# ----------------------------------------------------------------

# Each stage repairs setup to its margin (ns), so that its estimated
# worst slack less the margin is no better than the extracted one.
# Placement is timed before the trees. At the top, the tree that matches
# the partitions' register arrival took 0.32 ns from placement to the
# extracted figure (run R8).
set margin(detail_place)    0.40
set margin(clock_tree)      0.20
set margin(global_route)    0.10
set margin(detail_route)    0.05

# Hold into the SRAMs missed at the fast corner with less than 0.1 ns
# in hand, so every hold repair keeps that much.
set margin(hold)            0.10
