# Hold repair in scan shift, after the clock tree
# In shift every register runs on scan_clk, so paths that cross between the functional clocks, and every
# functional input port, get a hold check that the functional mode never makes. The kit's scan flops check
# hold on D whatever SE holds, so these checks are met here, not excepted.
source flow/common.tcl

read_libraries
read_db $::env(FLOW_DIR)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "Shift before hold repair"
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1

# Input ports
# A functional input changes at the mean scan_clk arrival, while the registers behind it are clocked up to
# 140 ps later at SS once OCV is counted (placement trial: car3_data[36] into a carrier FIFO entry, -92 ps).
# One delay cell between the port and its port buffer serves every register behind the port, where the repair
# would buffer each register's input on its own. eg_tready is left to the repair, because its functional
# budget leaves the egress little room.
set block [ord::get_db_block]
set skipped {core_clk bb_clk hclk scan_clk core_rst_n bb_rst_n hresetn scan_en scan_test_mode eg_tready}
# The scan inputs are timed in shift alone, so they get a wider margin and more cells. A chain can start on a
# late gated tree, and routing moves such a tree against the register that the port delays count from.
set port_cells 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skipped} continue
  set scan_input [string match scan_in* $name]
  set margin [expr {$scan_input ? $::env(SHIFT_SCAN_IN_MARGIN_PS) : $::env(SHIFT_PORT_MARGIN_PS)}]
  for {set cell 0} {$cell < ($scan_input ? 6 : 3)} {incr cell} {
    set path [lindex [find_timing_paths -from $port -path_delay min] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} break
    set net [[$block findBTerm $name] getNet]
    lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(SHIFT_PORT_DELAY_CELL) \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name shift_port_delay_[incr port_cells]
  }
}
puts "Shift port delay cells: $port_cells"
estimate_parasitics -placement
report_corners "Shift after the port delay cells"

# Repair
# Setup in shift has a 10 ns period and needs no margin. Functional setup is checked again at global route.
set standard_cells_before [llength [[ord::get_db_block] getInsts]]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_PS) -setup_margin 0
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
puts "Shift hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $standard_cells_before}] cells"

detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_DIR)/cts.odb

estimate_parasitics -placement
report_corners "Shift after hold repair"
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
