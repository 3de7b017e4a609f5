# ----------------------------------------------------------------
# eco_update.tcl  router's netlist update of the ECO stage
# ----------------------------------------------------------------

# update_netlist pairs registers, blocks and ports by name, proves which
# nets still carry their signals and rewires only the rest; it removes
# the wires of the nets that it changes. It returns their count.
set eco_changed_nets [update_netlist -top $top $eco_target]
