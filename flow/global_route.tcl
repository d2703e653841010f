# Global routing and repair on routed estimates
source flow/common.tcl
source flow/flavour.tcl
read_checkpoint cts

# Port budgets against the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en scan_test_mode}]

# Global route
# Congestion is allowed through so that the overflow and its map are written. The overflow figure in the
# log decides whether detailed routing is started.
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_DIR)/congestion.rpt \
  -allow_congestion -verbose

# Antennas
# The kit's LEFs carry no antenna rules and no diode cell, so there is nothing for repair_antennas to do.
# The check still runs, and sign-off judges antennas on the GDS.
check_antennas

# Repair on routed estimates
estimate_parasitics -global_routing
report_corners "Global route before repair"
source flow/clock_arrival.tcl
set register_pins [core_clock_register_pins]
proc report_clock_spread {label} {
  foreach corner {slow fast} {
    lassign [summary_ps [core_clock_arrivals_ps $::register_pins $corner]] earliest latest mean
    puts [format "%s, core_clk registers at %s: %.1f to %.1f ps, mean %.1f ps" $label $corner $earliest $latest $mean]
  }
}
report_clock_spread "Global route before repair"

# The HB delay cells serve hold repair only
proc repair_hold {} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS)
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}

# The repairs aim above the limits by GR_SLEW_MARGIN percent of slew and capacitance and GR_SETUP_MARGIN_PS
# of setup, what routing took away in run route-2.
global_route -start_incremental
# The fanout bound is the flow's own and starts here, after the tree, so that placement and the tree stand as
# they were. Sign-off judges fanout by its own limits.
set_max_fanout $::env(MAX_FANOUT) [current_design]
# Long nets also get repeaters every MAX_WIRE_UM. Seven of the nine pins over the slew limit in route-3 sat
# on two nets of 99 and 103 um with weak drivers (a BUFx2 and a BUFx5), whose routed slew came out up to 60%
# above the global-route estimate.
repair_design -slew_margin $::env(GR_SLEW_MARGIN) -cap_margin $::env(GR_SLEW_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_UM)
repair_timing -setup -setup_margin $::env(GR_SETUP_MARGIN_PS) -repair_tns 100
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/congestion_repair.rpt -allow_congestion

# Threshold-voltage touch-up
# Hold buffers, legalization and the new routes cost setup after the repair (route-3: one packer-to-bank
# path from +30 ps to -40.5 ps). Flavour swaps keep every footprint, so the routes stand.
estimate_parasitics -global_routing
report_corners "Global route after legalization"
swap_flavours_for_setup $::env(GR_SETUP_MARGIN_PS)

# Slew after legalization
# The repair above ends before the hold buffers, legalization and the new routes. In route-4 these left 14 pins
# over the slew limit, at up to 504 ps on the net of one repeater, and 10 of them stayed over it through sign-off.
# A second design repair on the final global routes mends such nets while the estimate can still act. It leaves
# out the wire length rule, which in a trial on route-4's database buffered 205 more nets. Without it the trial
# cleared all 14 pins with 13 buffers, and one hold path at FF fell to -0.5 ps, so hold is repaired again.
estimate_parasitics -global_routing
puts "Slew and capacitance misses after legalization: [sta::max_slew_violation_count],\
 [sta::max_capacitance_violation_count]"
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  global_route -start_incremental
  repair_design -slew_margin $::env(GR_FINAL_SLEW_MARGIN) -cap_margin $::env(GR_SLEW_MARGIN)
  repair_hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/congestion_slew.rpt -allow_congestion
  estimate_parasitics -global_routing
  report_corners "Global route after the second design repair"
}
check_placement -verbose
write_checkpoint global_route

# Reports
estimate_parasitics -global_routing
report_corners "Global route after repair"
report_clock_spread "Global route after repair"
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
