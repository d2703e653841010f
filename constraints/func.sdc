# hawaiite_bgd functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name bb_clk -period 2034.5 [get_ports bb_clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 28.235 [get_clocks core_clk]
set_clock_uncertainty -setup 61.035 [get_clocks bb_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk bb_clk hclk}]

# Mode
# Holding scan_test_mode low selects the functional clock at every clock mux and enables the memories.
set_case_analysis 0 [get_ports scan_test_mode]
# Holding scan_en low selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# Fabric drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk bb_clk hclk scan_clk}]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take 10% at both corners.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

source /opt/signoff/sdc.tcl

# Carrier ports
set carrier_inputs [get_ports {car*_valid car*_data[*] car*_sof car*_eof car*_mty[*] car*_seq[*] car*_flow[*]}]
set carrier_clock [at_mean_arrival bb_clk]
set_input_delay {*}$carrier_clock -max 920 $carrier_inputs
set_input_delay {*}$carrier_clock -min 100 $carrier_inputs
set_output_delay {*}$carrier_clock -max 920 [get_ports car*_ready]
set_output_delay {*}$carrier_clock -min 0 [get_ports car*_ready]

# Egress
set egress_outputs [get_ports {eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast eg_tuser[*]}]
set egress_clock [at_mean_arrival core_clk]
set_output_delay {*}$egress_clock -max 380 $egress_outputs
set_output_delay {*}$egress_clock -min 0 $egress_outputs
set_input_delay {*}$egress_clock -max 470 [get_ports eg_tready]
set_input_delay {*}$egress_clock -min 0 [get_ports eg_tready]

# AHB-Lite
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set host_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set host_clock [at_mean_arrival hclk]
set_input_delay {*}$host_clock -max 1250 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 1250 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# Resets
# The reset ports are asynchronous. They reach their synchronizers and the asynchronous set and reset pins of
# the port flags, where recovery is checked, and hresetn also resets the AHB subordinate directly, because the
# manager releases it on an hclk edge. Every path takes the crossing bound of one core_clk period and no hold
# check. The input delays only give the paths a clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock bb_clk 0 [get_ports bb_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set reset_ports [get_ports {core_rst_n bb_rst_n hresetn}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings
# The three clocks are asynchronous. Every path between them goes through a Gray pointer, a four-phase
# request and acknowledge, or a word held stable until a synchronized flag qualifies it, so each is bounded
# by one core_clk period for the skew between bits, and hold is not checked across.
foreach launch {core_clk bb_clk hclk} {
  foreach capture {core_clk bb_clk hclk} {
    if {$launch eq $capture} continue
    set_max_delay 941 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Scan ports
# scan_en is held low in this mode, so no scan flop captures from SI and scan_out carries no function. The
# chains are timed in shift mode, and here the scan ports only take the one-period bound with no hold check.
set_input_delay -clock core_clk 0 [get_ports scan_in*]
set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 941 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
