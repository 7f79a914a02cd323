# Steps of the layout flow that OpenROAD's own commands cannot express, as
# laypnr does them. tools/pnr.mk names this file to the flow in
# PNR_ROUTER_PROCS, and flow/common.tcl sources it. Each proc says what an
# OpenROAD-only flow would do in its place.

# NET LAYERS
# laypnr keeps a layer range on each net, and on the buffers that repairs add
# to it. OpenROAD has a range for all clock nets together (set_routing_layers
# -clock) and none for a single signal net: such a flow would route the tree
# through that range and leave the reset paths to the router's own choice,
# or give them a non-default rule that the router weighs.
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# CLOCK TREE
# laypnr's tree builder trades skew for timing unless a limit bounds it, and
# aims at a slew on the register clock pins. OpenROAD's builder balances the
# tree without either option, so such a flow calls clock_tree_synthesis with
# the remaining arguments alone and reads skew and slew in the reports.
proc build_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# LAYOUT FAULTS AFTER ROUTING
# Checks the whole routed design again, rules and wiring, and returns the
# router's marker count and the wiring fault count (opens, dead ends, rings).
# OpenROAD has neither check alone: such a flow counts the markers in the
# report that detailed_route -output_drc leaves, and finds opens in LVS.
proc check_routed_layout {report} {
  detailed_route -check_only -output_drc $report
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  list $markers [check_wiring]
}
