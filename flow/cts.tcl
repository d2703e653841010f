# Clock tree, memory clock offsets and timing repair after the tree
source flow/common.tcl
source flow/flavour.tcl
read_checkpoint place

# Clock wires
# The kit's clock wire figure (51 ohm/um) is far above M5's, where the trunk and branches run, and would
# make the tree builder insert more buffer levels than the wires need.
set_wire_rc -clock -layer M5

# Memory clock pins
# The memories come off core_clock before the tree is built. Left on, the builder gives them a macro tree of
# their own, balanced apart from the registers, and their offset would not be ours to set.
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend memory_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Memory clock pins taken off the tree: [llength $memory_clock_pins]"

# Clock root
# Placement leaves the core_clk mux near the register centroid, so the port drives about 140 um of wire.
# The mux is moved next to the pin and sized up, and a strong buffer beside it drives the trunk.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set clock_mux [[lindex [[$clock_port getNet] getITerms] 0] getInst]
set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} { set top_row $row }
}
set site_width [[$top_row getSite] getWidth]
set mux_x [expr {[$port_box xMin] / $site_width * $site_width}]
set mux_y [lindex [$top_row getOrigin] 1]
$clock_mux setLocation $mux_x $mux_y
$clock_mux setOrient [$top_row getOrient]
$clock_mux swapMaster [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]

set dbu [$block getDbUnitsPerMicron]
set mux_output [[$clock_mux findITerm Y] getNet]
insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets [$mux_output getName]] \
  -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu - 0.27}]] -buffer_name clock_root

# Clock gates
# The gated branches set the latency of the whole tree, because the builder delays the free registers to
# match them. ICGx1 drives its subtree too slowly, so every gate is sized up.
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  }
}

detailed_placement
$clock_mux setPlacementStatus FIRM
foreach iterm [[[$clock_mux findITerm Y] getNet] getITerms] {
  [$iterm getInst] setPlacementStatus FIRM
}

# Tree
set clock_buffers $::env(CTS_BUFFERS)
clock_tree_synthesis -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Registers away from their leaf
# The builder splits a gated clock's registers into leaves by count, so a leaf can take a few registers
# from another channel. In run route-3, 28 registers sat more than 40 um from their leaf buffer, and one
# capture register, 44 um from the other four loads of its leaf, broke the clock slew limit. Such a
# register moves to the nearest leaf buffer of the same tree. A reach of 25 um moved so many registers that
# some leaves were left almost empty and their registers 90 ps early.
proc tree_source {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
  }
  return $inst
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc sink_count {buffer} {
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr count }
  }
  return $count
}

proc drives_buffers {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# A buffer that drives other buffers is a branch, not a leaf. The builder hangs a few registers on branches
# (eg_tdata[0] in route-4, the earliest sink by 19 ps), and those move to a leaf like the distant ones.
set leaves {}
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [sink_count $inst] == 0} continue
  if {[drives_buffers $inst]} {
    dict lappend branches [tree_source $inst] $inst
  } else {
    dict lappend leaves [tree_source $inst] $inst
  }
}

# A leaf takes registers only up to the cluster size, since a leaf loaded past it is late. In a trial
# without that bound, one bank write leaf took 37 registers and was clocked 100 ps after the rest.
set sink_reach [expr {$::env(CLOCK_SINK_REACH) * $dbu}]
set moved_sinks 0
dict for {source buffers} $leaves {
  set counts {}
  foreach buffer $buffers { dict set counts $buffer [sink_count $buffer] }
  set owners $buffers
  if {[dict exists $branches $source]} { set owners [concat $buffers [dict get $branches $source]] }
  foreach buffer $owners {
    set branch [expr {$buffer ni $buffers}]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
      set register [$iterm getInst]
      set own [expr {$branch ? 1e12 : [distance $register $buffer]}]
      if {$own <= $sink_reach} continue
      foreach entry [lsort -integer -index 0 [lmap other $buffers {list [distance $register $other] $other}]] {
        lassign $entry other_distance other
        if {$other_distance >= $own} break
        if {[dict get $counts $other] >= $::env(CTS_CLUSTER_SIZE) + $branch} continue
        $iterm disconnect
        $iterm connect [[$other findITerm Y] getNet]
        dict incr counts $other
        if {!$branch} { dict incr counts $buffer -1 }
        incr moved_sinks
        break
      }
    }
  }
}
puts "Registers moved to a nearer leaf of their tree: $moved_sinks"

# A leaf whose registers have all moved would be left driving nothing (three egress capture leaves in route-4)
set removed_leaves 0
dict for {source buffers} $leaves {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed_leaves
  }
}
puts "Leaf buffers left without loads and removed: $removed_leaves"

# Clock buffers away from their loads
# The builder moves a tree node that lands on a macro to the nearest free row, which can be the next
# channel. One leaf buffer ended 45 um from its 13 registers, across two banks, with 249 ps of clock slew.
# Every tree buffer whose loads' centre lies farther off than the reach goes to that centre, leaves first,
# and legalization later finds it a row there.
set reach [expr {$::env(CLOCK_BUFFER_REACH) * $dbu}]
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set x_sum 0.0
    set y_sum 0.0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr loads
    }
    if {$loads == 0} continue
    set box [$inst getBBox]
    set x [expr {round($x_sum / $loads - [$box getDX] / 2.0)}]
    set y [expr {round($y_sum / $loads - [$box getDY] / 2.0)}]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) <= $reach} continue
    $inst setLocation $x $y
    incr moved
  }
  puts "Clock buffers moved to their loads, pass $pass: $moved"
  if {$moved == 0} break
}

set_propagated_clock [all_clocks]
repair_clock_nets
estimate_parasitics -placement

source flow/clock_arrival.tcl
set register_pins [core_clock_register_pins]

# Tree balance on measured arrivals
# The builder balances the trees while some leaves still sit far from their registers, before the moves above.
# In route-4 it aimed every tree at one clock gate's tree, u_egress.g_capture[0], which it read at 413 ps
# average, and added 27 delay buffers (16 in route-3). The moves then mended that tree, and the whole tree
# stayed about 40 ps later than it needed to be. Its delay buffers are removed here, and the trees are balanced
# again below on measured arrivals.
set delay_buffers 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr delay_buffers
}
puts "Delay buffers of the tree builder removed: $delay_buffers"

# One level for every leaf tree
# The builder hangs some clock gates on leaves of the register tree (core_clock_regs) and the rest on leaves of
# the top tree (core_clock), and a few registers on the top tree. A gate below the register tree is delayed by
# every buffer that balances the register tree, so the trees could not be balanced apart. Such gates move to the
# nearest top leaf and such flip-flops to the nearest register leaf with room. On a trial placement the gates
# under the register tree reached their registers at 345 to 391 ps at SS, against 214 to 256 ps for the others,
# and with the moves and the balance below all registers fell within 295 to 344 ps.
proc nearest_of {inst buffers} {
  lassign [$inst getLocation] x y
  set best ""
  foreach buffer $buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $buffer] }
  }
  return [lindex $best 1]
}

proc nearest_buffer {inst pattern limit} {
  set candidates {}
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$buffer getName]]} continue
    set loads 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads < $limit} { lappend candidates $buffer }
  }
  if {![llength $candidates]} { error "no buffer $pattern with fewer than $limit loads for [$inst getName]" }
  return [nearest_of $inst $candidates]
}

set moved_gates 0
set moved_registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set gate [string match ICG* [$master getName]]
  if {!$gate && ![regexp {^(SDFH|DFF)} [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_name [[$driver getInst] getName]
  if {$gate && [string match clkbuf_*_core_clock_regs $driver_name]} {
    set target [nearest_buffer $inst clkbuf_leaf_*_core_clock 1000]
    incr moved_gates
  } elseif {!$gate && [string match clkbuf_*_core_clock $driver_name]} {
    set target [nearest_buffer $inst clkbuf_leaf_*_core_clock_regs [expr {$::env(CTS_CLUSTER_SIZE) + 1}]]
    incr moved_registers
  } else {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$target findITerm Y] getNet]
}
puts "Clock gates moved to the top tree: $moved_gates, registers moved to the register tree: $moved_registers"

# Bank register gates on a leaf of their own channel
# The builder hung the write data gates of banks 0 and 1 on a top leaf in the next channel (route-5). Their clock
# net then crosses two macros, where M1 to M4 are blocked and M6 carries the bank-row buses, which the placement
# estimate of the balance below does not see, and both groups came out about 40 ps later than the balance aimed.
# Each capture and write data gate moves to the nearest top leaf that stands in its own channel. A channel without
# one gets a leaf of its own at its mouth above the bank row, fed from the net that fed the gates' leaf, so that
# no clock net of these gates crosses a macro.
set bank_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(BANK_PATTERN) [$inst getName]]} continue
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
}]]
set channels {}
for {set index 1} {$index < [llength $bank_boxes]} {incr index} {
  lassign [lindex $bank_boxes [expr {$index - 1}]] - left top_left
  lassign [lindex $bank_boxes $index] right - top_right
  if {$right > $left} { lappend channels [list $left $right [expr {max($top_left, $top_right)}]] }
}
set top_leaves [lmap buffer [$block getInsts] {
  if {![string match clkbuf_leaf_*_core_clock [$buffer getName]]} continue
  set buffer
}]
set bank_gates [lmap inst [$block getInsts] {
  if {![string match *u_wdata_gate.u_cell [$inst getName]] && ![string match *u_capture_gate.u_cell [$inst getName]]} {
    continue
  }
  set inst
}]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set channel_gates 0
set channel_leaves 0
foreach channel $channels {
  lassign $channel left right top
  set gates [lmap inst $bank_gates {
    set x [lindex [$inst getLocation] 0]
    if {$x < $left || $x > $right} continue
    set inst
  }]
  if {![llength $gates]} continue
  set inside [lmap buffer $top_leaves {
    set buffer_x [lindex [$buffer getLocation] 0]
    if {$buffer_x < $left || $buffer_x > $right} continue
    set buffer
  }]
  if {![llength $inside]} {
    set feeder [[[[lindex $gates 0] findITerm CLK] getNet] getFirstOutput]
    set parent [[[$feeder getInst] findITerm A] getNet]
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_channel_[incr channel_leaves]]
    set net [odb::dbNet_create $block clknet_channel_$channel_leaves]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $parent
    [$leaf findITerm Y] connect $net
    $leaf setLocation [expr {($left + $right - [$leaf_master getWidth]) / 2}] [expr {$top + 2 * [$block getDbUnitsPerMicron]}]
    $leaf setPlacementStatus PLACED
    set inside [list $leaf]
  }
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    set target_net [[[nearest_of $inst $inside] findITerm Y] getNet]
    if {[$clock_pin getNet] eq $target_net} continue
    $clock_pin disconnect
    $clock_pin connect $target_net
    incr channel_gates
  }
}
puts "Bank register gates moved to a leaf in their own channel: $channel_gates, new channel leaves: $channel_leaves"
estimate_parasitics -placement

# The builder's dummy loads are buffers whose output is left unconnected
proc registers_below {net} {
  set pins {}
  if {$net eq "NULL"} { return $pins }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set pins [concat $pins [registers_below [[$inst findITerm Y] getNet]]]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Each leaf tree by the pin that enters it: a clock gate's CLK, or the input of the register tree's root
set entries {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pins [registers_below [[$inst findITerm GCLK] getNet]]
  if {[llength $pins]} { dict set entries [$inst getName] [list [$inst findITerm CLK] $pins] }
}
set register_root [$block findInst clkbuf_0_core_clock_regs]
if {$register_root eq "NULL"} { error "no register tree root clkbuf_0_core_clock_regs" }
dict set entries register_tree [list [$register_root findITerm A] [registers_below [[$register_root findITerm Y] getNet]]]

# Each node of a leaf tree, from its entry down to the leaf buffers, gets a chain ahead of it that brings the
# latest register below it up to, but not past, the latest register of the clock. A chain counts those above
# it, so an early branch is lifted once at its top rather than at each of its leaves. Evening only the latest
# register of each tree leaves whole branches of the large register tree early.
proc register_arrivals {pins} {
  set arrivals {}
  foreach pin $pins time [core_clock_arrivals_ps $pins slow] {
    if {$time ne ""} { dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $time }
  }
  return $arrivals
}

proc subtree_latest {net arrivals} {
  set latest ""
  if {$net eq "NULL"} { return $latest }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      set time [subtree_latest [[$inst findITerm Y] getNet] $arrivals]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      set name [$inst getName]
      set time [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : ""}]
    } else {
      continue
    }
    if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
  }
  dict set ::tree_latest [$net getName] $latest
  return $latest
}

proc insert_balance_chain {iterm count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
  set location [[$iterm getInst] getLocation]
  for {set cell 0} {$cell < $count} {incr cell} {
    set buffer [odb::dbInst_create $block $master clock_balance_[incr ::balance_cells]]
    set net [odb::dbNet_create $block clock_balance_[set ::balance_cells]_net]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

proc balance_node {iterm net target lifted} {
  if {$net eq "NULL" || ![dict exists $::tree_latest [$net getName]]} return
  set latest [dict get $::tree_latest [$net getName]]
  if {$latest eq ""} return
  set count [expr {max(0, int(floor(($target - $latest - $lifted) / $::env(CLOCK_BALANCE_BUFFER_PS))))}]
  insert_balance_chain $iterm $count
  set lifted [expr {$lifted + $count * $::env(CLOCK_BALANCE_BUFFER_PS)}]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    balance_node $load [[$inst findITerm Y] getNet] $target $lifted
  }
}

proc entry_output {iterm} {
  set inst [$iterm getInst]
  return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

proc report_register_spread {label pins} {
  lassign [summary_ps [lsearch -all -inline -not [core_clock_arrivals_ps $pins slow] {}]] earliest latest mean
  puts [format "%s: core_clk registers at slow %.1f to %.1f ps, mean %.1f ps" $label $earliest $latest $mean]
}

# The target stays that of the first round, so that the second round mends only what the first one missed and
# a tree that overshoots cannot raise the others.
set ::balance_cells 0
set arrivals [register_arrivals $register_pins]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
report_register_spread "Tree balance before" $register_pins
for {set round 0} {$round < 2} {incr round} {
  if {$round > 0} { set arrivals [register_arrivals $register_pins] }
  set ::tree_latest {}
  dict for {name entry} $entries {
    set iterm [lindex $entry 0]
    subtree_latest [entry_output $iterm] $arrivals
    balance_node $iterm [entry_output $iterm] $target 0.0
  }
  estimate_parasitics -placement
  report_register_spread "Tree balance round $round, $::balance_cells buffers, target [format %.1f $target] ps" \
    $register_pins
}
lassign [summary_ps [core_clock_arrivals_ps $register_pins slow]] earliest latest register_mean
puts [format "Registers at slow before the memories: %d sinks, %.1f to %.1f ps, mean %.1f ps" \
  [llength $register_pins] $earliest $latest $register_mean]

# Memory clock schedule
# Each memory gets a clock buffer of its own beside its clock pins, fed from the free-running tree net whose
# measured arrival puts the pins at their scheduled offset. A net below a clock gate would gate the memory.
# The wire from the tree net to the memory buffer runs up to MEMORY_CLOCK_REACH, so a small tap buffer beside
# the net's driver drives it. Hung on the upper tree nets themselves, these wires delayed the latest registers by
# 20 ps after the balance.
set memory_offset {}
set memory_groups {}
set schedule [open $::env(CLOCK_SCHEDULE)]
foreach line [split [read $schedule] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
  lassign $line patterns offset
  foreach iterm $memory_clock_pins {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach pattern $patterns {
      if {![string match $pattern $pin_name]} continue
      dict set memory_offset [$iterm getInst] $offset
      dict lappend memory_groups [$iterm getInst] $iterm
    }
  }
}
close $schedule
foreach iterm $memory_clock_pins {
  if {![dict exists $memory_offset [$iterm getInst]]} { error "no scheduled offset for [[$iterm getInst] getName]" }
}

proc free_running {net clock_mux} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {$inst eq $clock_mux} { return 1 }
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}

set tree_drivers {}
set driver_location {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![free_running $net $clock_mux]} continue
  set arrival [core_clock_arrival_ps [get_pins [$inst getName]/Y] slow]
  if {$arrival eq ""} continue
  lappend tree_drivers [list $net [$inst getLocation] $arrival]
  dict set driver_location [$net getName] [$inst getLocation]
}
puts "Free-running tree drivers: [llength $tree_drivers]"

set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_TAP_BUFFER)]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set memory_buffers {}
set index 0
dict for {memory iterms} $memory_groups {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [$memory getBBox]
  if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
    set x [expr {[$outline xMin] - $halo - 2 * [$buffer_master getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $halo}]
  }
  set name memory_clock_[incr index]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set tap [odb::dbInst_create $block $tap_master ${name}_tap]
  set tap_net [odb::dbNet_create $block ${name}_tap_net]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  $tap setPlacementStatus PLACED
  dict set memory_buffers $memory [list $buffer $x $pin_y $tap]
}
global_connect

# Trials
# The first pick takes 0.1 ps/um of wire to the memory buffer; later rounds correct each memory by its
# measured miss. Every round moves all memories together, since each costs a full arrival update.
set estimates {}
dict for {memory entry} $memory_buffers {
  lassign $entry buffer x y
  set near {}
  foreach driver $tree_drivers {
    lassign $driver net location arrival
    lassign $location driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance > $::env(MEMORY_CLOCK_REACH)} continue
    lappend near [list [expr {$arrival + 0.1 * $distance}] $net]
  }
  if {![llength $near]} { error "no free-running tree net within $::env(MEMORY_CLOCK_REACH) um of [$memory getName]" }
  dict set estimates $memory $near
}

# Each memory aims MEMORY_CLOCK_AIM_PS off its scheduled offset. The timing ECO can only slow a memory clock
# buffer, by swapping it to a slower flavour, so the aim leaves the routed error room on the early side.
set wanted {}
dict for {memory offset} $memory_offset {
  dict set memory_offset $memory [expr {$offset + $::env(MEMORY_CLOCK_AIM_PS)}]
  dict set wanted $memory [expr {$register_mean + $offset + $::env(MEMORY_CLOCK_AIM_PS) - $::env(MEMORY_CLOCK_BUFFER_PS)}]
}
set best {}
set open [dict keys $memory_buffers]
for {set round 0} {$round < $::env(MEMORY_CLOCK_TRIALS) && [llength $open]} {incr round} {
  foreach memory $open {
    set goal [dict get $wanted $memory]
    set pick [lindex [lsort -real -index 0 [lmap entry [dict get $estimates $memory] \
      {list [expr {abs([lindex $entry 0] - $goal)}] [lindex $entry 1] [lindex $entry 0]}]] 0]
    set tap [lindex [dict get $memory_buffers $memory] 3]
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $pick 1]
    $tap setLocation {*}[dict get $driver_location [[lindex $pick 1] getName]]
    dict set picked $memory [lindex $pick 2]
  }
  estimate_parasitics -placement
  set still_open {}
  foreach memory $open {
    set iterm [lindex [dict get $memory_groups $memory] 0]
    set arrival [core_clock_arrival_ps [get_pins "[$memory getName]/[[$iterm getMTerm] getName]"] slow]
    set miss [expr {$arrival - $register_mean - [dict get $memory_offset $memory]}]
    set input [[lindex [dict get $memory_buffers $memory] 3] findITerm A]
    if {![dict exists $best $memory] || abs($miss) < abs([lindex [dict get $best $memory] 0])} {
      dict set best $memory [list $miss [$input getNet]]
    }
    if {abs($miss) > $::env(MEMORY_CLOCK_WINDOW_PS)} {
      lappend still_open $memory
      dict set wanted $memory [expr {[dict get $picked $memory] - $miss}]
    }
  }
  puts "Memory clock round $round: [llength $still_open] of [dict size $memory_buffers] outside the window"
  set open $still_open
}

dict for {memory choice} $best {
  lassign $choice miss net
  set tap [lindex [dict get $memory_buffers $memory] 3]
  set input [$tap findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $tap setLocation {*}[dict get $driver_location [$net getName]]
  puts [format "%s on %s, %.1f ps from its aim" [$memory getName] [$net getName] $miss]
}

# Legal placement
detailed_placement
estimate_parasitics -placement
report_register_spread "After legalization" $register_pins

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en scan_test_mode}]

report_corners "Before repair"

# Design rules
repair_design -max_wire_length $::env(MAX_WIRE_UM)
report_register_spread "After design repair" $register_pins

# Scan clock into the host and baseband trees
# In shift every tree runs from scan_clk through its clock mux. The host mux sits near the scan_clk pin and
# drives a shallow tree, so its registers were clocked about 0.4 ns before the others, and hold failed on the
# host-to-core paths and at the AHB outputs. The baseband tree is shallower than the core tree too: in run
# route-2 sign-off failed shift hold by 268 ps on the carrier FIFOs' write-pointer synchronizers, which
# bb_clk registers launch and core_clk registers capture, and only in shift are the two one clock. Delay
# cells on each mux's scan input, which only shift uses, bring its registers to the mean of the core_clk
# registers. A probe clock on scan_clk measures them, because the flow's SDC has no shift clock and leaves
# scan_test_mode free.
# The probe runs once repair has buffered the scan_clk spine, which runs about 330 um from its pin to the
# core_clk mux. Unbuffered, the spine made the probe read the core registers about 210 ps late in run
# route-3. The spine nets are clock nets, so they are estimated and routed like the trees. The delay cells
# are plain buffers, and each tree is balanced on its mean over SS and FF, because the chains lose more delay
# from SS to FF than the trees' wires do. The HB cells used before left the baseband tree 29 ps early at SS
# but 59 ps early at FF.
proc input_load {port_name} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { error "$port_name has [llength $loads] loads, expected its clock mux alone" }
  return [lindex $loads 0]
}

proc reaches {net target depth} {
  if {$net eq $target} { return 1 }
  if {$depth == 0 || [$net getFirstOutput] eq "NULL"} { return 0 }
  foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches [$iterm getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

proc mark_spine {net depth} {
  if {$depth > 200} { error "the scan_clk spine is deeper than 200 cells" }
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|AND2)} [[$inst getMaster] getName]]} { mark_spine [[$inst findITerm Y] getNet] [expr {$depth + 1}] }
  }
}

set scan_net [[$block findBTerm scan_clk] getNet]
mark_spine $scan_net 0
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
estimate_parasitics -placement
set core_mean [scan_probe_mean $register_pins]
set delay_master [[ord::get_db] findMaster $::env(SCAN_DELAY_CELL)]
set delay_cells 0

foreach {clock_port label} {hclk host bb_clk baseband} {
  set clock_mux [[input_load $clock_port] getInst]
  set scan_input ""
  foreach iterm [$clock_mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches [$iterm getNet] $scan_net 12]} {
      set scan_input $iterm
    }
  }
  if {$scan_input eq ""} { error "no scan_clk input found on the $label clock mux [$clock_mux getName]" }
  set tree_pins [all_registers -clock $clock_port -clock_pins]
  set cell_ps $::env(SCAN_DELAY_CELL_PS)
  set chain {}
  set previous ""
  set change 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set tree_mean [scan_probe_mean $tree_pins]
    set gap [expr {$core_mean - $tree_mean}]
    if {$previous ne "" && $change != 0} { set cell_ps [expr {max(5.0, ($tree_mean - $previous) / $change)}] }
    puts [format "Shift round %d: %s registers %.1f ps, core_clk registers %.1f ps, %d delay cells of %.1f ps" \
      $round $label $tree_mean $core_mean [llength $chain] $cell_ps]
    if {abs($gap) <= $cell_ps / 2.0} break

    # The chain ends within half a cell of the core_clk mean. Its cells are LVT, so the trim on the extracted
    # parasitics can then make them faster or slower. The first round aims at 80% of the gap, since the cell
    # delay is the setting's estimate until the probe has measured it.
    set change [expr {int(round($gap * ($round == 0 ? 0.8 : 1.0) / $cell_ps))}]
    if {$change < -[llength $chain]} { set change [expr {-[llength $chain]}] }
    if {$change == 0} break
    for {set cell 0} {$cell < $change} {incr cell} {
      set name scan_delay_[incr delay_cells]
      set inst [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set source [$scan_input getNet]
      $scan_input disconnect
      [$inst findITerm A] connect $source
      [$inst findITerm Y] connect $net
      $scan_input connect $net
      $inst setLocation {*}[$clock_mux getLocation]
      $inst setPlacementStatus PLACED
      lappend chain $inst
    }
    for {set cell 0} {$cell < -$change} {incr cell} {
      set inst [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set net [[$inst findITerm Y] getNet]
      set source [[$inst findITerm A] getNet]
      $scan_input disconnect
      $scan_input connect $source
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set previous $tree_mean
  }
}
mark_spine $scan_net 0
global_connect

# Repair leaves the chains alone. A cell marked so is skipped by global_connect, so it is marked once its
# supply pins are connected.
foreach inst [$block getInsts] {
  if {[string match scan_delay_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach {clock_port label} {core_clk core hclk host bb_clk baseband} {
    set pins [expr {$clock_port eq "core_clk" ? $register_pins : [all_registers -clock $clock_port -clock_pins]}]
    set values [core_clock_arrivals_ps $pins $corner scan_probe]
    lassign [summary_ps [lsearch -all -inline -not $values {}]] earliest latest mean
    puts [format "Shift at %s: %s registers %.1f to %.1f ps, mean %.1f ps" $corner $label $earliest $latest $mean]
  }
}
delete_clock [get_clocks scan_probe]
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
report_register_spread "After setup repair" $register_pins

# Hold repair
# The HB delay cells are freed for hold only. The platform's *xp* pattern bars them, and they give the most
# delay per area, which keeps the hold buffers inside their share of the cell area.
set standard_cells_before {}
foreach inst [[ord::get_db_block] getInsts] { dict set standard_cells_before [$inst getName] 1 }
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS)
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
report_register_spread "After hold repair" $register_pins

# Legalization
detailed_placement
check_placement -verbose
global_connect
write_checkpoint cts

# Reports
estimate_parasitics -placement
report_corners "After repair"
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -corner slow -group_count 1 -digits 1
report_checks -path_delay min -corner fast -group_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach corner {slow fast} {
  lassign [summary_ps [core_clock_arrivals_ps $register_pins $corner]] earliest latest mean
  puts [format "core_clk registers at %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $corner [llength $register_pins] $earliest $latest $mean [expr {$latest - $earliest}]]
  foreach iterm $memory_clock_pins {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [core_clock_arrival_ps [get_pins $pin_name] $corner]
    puts [format "  %-45s %-22s %6.1f ps, offset %6.1f ps" $pin_name [[$iterm getNet] getName] $arrival \
      [expr {$arrival - $mean}]]
  }
}

set hold_area 0.0
set cell_area 0.0
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $standard_cells_before [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
puts [format "Hold buffers %.1f um2 of %.1f um2 standard cells (%.2f%%)" $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "Flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
