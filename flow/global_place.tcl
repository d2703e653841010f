# Global placement
source flow/common.tcl
read_checkpoint pdn

# Netlist preparation
# The buffers that ABC left are removed, since repair_design buffers again from real placement.
remove_buffers
buffer_ports

# Channels between facing macros
# Logic placed down in a channel pulls the buses of other channels sideways over the macros, where M6 is
# the only horizontal layer left. Soft blockages keep the channels for the macros' pin wiring and buffers.
set block [ord::get_db_block]
set macros [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] xMin] $inst
}]]
set channels 0
foreach left $macros {
  set box [[lindex $left 1] getBBox]
  foreach right $macros {
    set other [[lindex $right 1] getBBox]
    set gap [expr {[$other xMin] - [$box xMax]}]
    if {$gap <= 0 || $gap > $::env(CHANNEL_WIDTH_MAX) * [$block getDbUnitsPerMicron]} continue
    set bottom [expr {max([$box yMin], [$other yMin])}]
    set top [expr {min([$box yMax], [$other yMax])}]
    if {$top <= $bottom} continue
    set blockage [odb::dbBlockage_create $block [$box xMax] $bottom [$other xMin] $top]
    $blockage setSoft
    incr channels
  }
}
puts "Channels kept free: $channels"

set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Bank registers beside their banks
# The placer pulls many of a bank's 128 capture registers toward the egress logic, up to 100 um from the bank,
# and some of its write data registers toward the next pair of banks, and leaves the rest beside it. The tree of
# that register group's clock gate then spans both places and sets the latest register of the whole clock, and
# its long leaves break the clock slew limit. Each capture register goes next to the read data pin that drives
# it, and each write data register next to the write data pin that it drives through its output inverter, in
# one column along the bank's pin edge, and the gate to the middle of its column. The paths to and from the
# other side take the distance instead, with a full cycle for it.
proc bank_pin {net direction} {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    if {($direction eq "out" && [$iterm isOutputSignal]) || ($direction eq "in" && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  return ""
}

# A write data register reaches its pin through its output inverter and any buffers the placer added
proc bank_input_through {net depth} {
  set pin [bank_pin $net in]
  if {$pin ne "" || $depth == 0} { return $pin }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]]} continue
    set pin [bank_input_through [[[$load getInst] findITerm Y] getNet] [expr {$depth - 1}]]
    if {$pin ne ""} { return $pin }
  }
  return ""
}

set bank_gap [expr {round(($::env(MACRO_HALO) + 0.2) * [$block getDbUnitsPerMicron])}]
set bank_columns {}
foreach inst [$block getInsts] {
  if {[string match {u_egress.capture\\\[*} [$inst getName]]} {
    set pin [bank_pin [[$inst findITerm D] getNet] out]
  } elseif {[string match {bank_wdata\\\[*} [$inst getName]]} {
    set pin [bank_input_through [[$inst findITerm QN] getNet] 3]
  } else {
    continue
  }
  if {$pin eq ""} { error "bank register [$inst getName] has no bank pin" }
  set bank_box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  if {$pin_x - [$bank_box xMin] < [$bank_box xMax] - $pin_x} {
    set x [expr {[$bank_box xMin] - $bank_gap - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$bank_box xMax] + $bank_gap}]
  }
  $inst setLocation $x $pin_y
  set gate [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$gate eq "NULL"} { error "bank register [$inst getName] has no clock driver" }
  dict lappend bank_columns [[$gate getInst] getName] [list $x $pin_y]
}
dict for {gate_name points} $bank_columns {
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  [$block findInst $gate_name] setLocation [lindex $points 0 0] [lindex $ys [expr {[llength $ys] / 2}]]
}
puts "Bank registers moved beside their banks: [tcl::mathop::+ {*}[lmap {gate points} $bank_columns {llength $points}]] under [dict size $bank_columns] gates"

# A first legalization puts every cell on a rail, so the grid can be checked here already.
detailed_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max -digits 1
write_checkpoint global_place
