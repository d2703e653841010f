# Timing ECO on the routed database
source flow/common.tcl
source flow/flavour.tcl
read_checkpoint route

proc read_extraction {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en scan_test_mode}]
read_extraction $::env(FLOW_DIR)/route.spef
report_corners "Routed"

# Memory clock trim
# Each memory has a clock buffer of its own, and its threshold-voltage flavours share one footprint and one pin
# layout, so a swap changes no wire. A memory whose pins miss the schedule by more than ECO_MEMORY_WINDOW_PS
# takes the flavours that bring its worst pin nearest. The repairs below then see the new clock.
source flow/clock_arrival.tcl
proc memory_schedule {} {
  set groups {}
  set channel [open $::env(CLOCK_SCHEDULE)]
  foreach line [split [read $channel] \n] {
    set text [string trim $line]
    if {$text eq "" || [string match #* $text]} continue
    lassign $text patterns offset
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm getNet] eq "NULL"} continue
        foreach pattern $patterns {
          if {![string match $pattern $name]} continue
          dict lappend groups [[[$iterm getNet] getFirstOutput] getInst] [list $name $offset]
          break
        }
      }
    }
  }
  close $channel
  return $groups
}

proc worst_schedule_miss {pins nominal} {
  set worst 0.0
  foreach entry $pins {
    lassign $entry name offset
    set miss [expr {[core_clock_arrival_ps [get_pins $name] slow] - $nominal - $offset}]
    if {abs($miss) > abs($worst)} { set worst $miss }
  }
  return $worst
}

# The tap buffer that feeds a memory clock buffer from its tree net is trimmed with it, which gives nine steps.
proc memory_tap {buffer} {
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set tap [$driver getInst]
  if {![string match BUF* [[$tap getMaster] getName]] || [llength [[$driver getNet] getITerms]] != 2} { return "" }
  return $tap
}

set nominal [lindex [summary_ps [core_clock_arrivals_ps [core_clock_register_pins] slow]] 2]

# Extraction of a written database into a SPEF in a session of its own, read here at both corners
proc extract_to {db spef} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
  if {![file exists $spef] || [file mtime $spef] < [file mtime $db]} { error "extraction of $db wrote no $spef" }
  read_extraction $spef
}
set base_spef $::env(FLOW_DIR)/route.spef

# Memory clock re-pick
# The tree stage picks each memory's tree net on estimated wires, and routing moves the memory clocks against that
# estimate: in route-8 by -13.7 to +19.1 ps, which left one memory 15.6 ps late with its buffer and tap already at
# the fastest flavour. The trim below reaches from both cells at SLVT to both at RVT. A memory that no flavour pair
# brings within ECO_MEMORY_WINDOW_PS moves its tap's input to another free-running tree net with a pin within
# ECO_MEMORY_TAP_REACH_UM of the tap: the net whose measured arrival at that pin, taken for the tap input's, puts
# the middle of the memory's trim range nearest its scheduled offset. No cell moves. The design is routed again
# and extracted again before the trim.
proc flavour_pair_miss {cells pins nominal flavours} {
  set originals [lmap cell $cells {$cell getMaster}]
  foreach cell $cells original $originals flavour $flavours {
    set master [flavour_master $original $flavour]
    if {$master eq "NULL"} { error "no $flavour flavour of [$original getName]" }
    $cell swapMaster $master
  }
  set miss [worst_schedule_miss $pins $nominal]
  foreach cell $cells original $originals { $cell swapMaster $original }
  return $miss
}

# The nets below the clock gates, found from each gate's output down through the tree's buffers. A memory on one
# of them would stop with the gate.
proc gated_nets {} {
  set gated {}
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend front [[$inst findITerm GCLK] getNet] }
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $gated [$net getName]]} continue
      dict set gated [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $gated
}

proc iterm_distance {iterm x y} {
  lassign [$iterm getAvgXY] found px py
  if {!$found} { lassign [[$iterm getInst] getLocation] px py }
  return [expr {(abs($px - $x) + abs($py - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set block [ord::get_db_block]
set gated [gated_nets]
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match memory_clock_* [$net getName]]} continue
  if {[dict exists $gated [$net getName]] || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  if {[core_clock_arrival_ps [get_pins [$driver getName]/Y] slow] eq ""} continue
  lappend tree_nets $net
}
puts "Memory clock re-pick: [dict size $gated] nets below the clock gates"
puts "Memory clock re-pick: [llength $tree_nets] free-running tree nets"

set repicked {}
dict for {buffer pins} [memory_schedule] {
  set tap [memory_tap $buffer]
  if {$tap eq ""} continue
  set cells [list $buffer $tap]
  set fastest [flavour_pair_miss $cells $pins $nominal {SL SL}]
  set slowest [flavour_pair_miss $cells $pins $nominal {R R}]
  set window $::env(ECO_MEMORY_WINDOW_PS)
  if {$fastest <= $window && $slowest >= -$window} continue
  set input [$tap findITerm A]
  set old_net [$input getNet]
  set tap_arrival [core_clock_arrival_ps [get_pins [$tap getName]/A] slow]
  lassign [$input getAvgXY] found tap_x tap_y
  if {!$found} { lassign [$tap getLocation] tap_x tap_y }
  set middle [expr {($fastest + $slowest) / 2}]
  set pick ""
  foreach net $tree_nets {
    if {$net eq $old_net} continue
    set nearest ""
    foreach iterm [$net getITerms] {
      set distance [iterm_distance $iterm $tap_x $tap_y]
      if {$distance > $::env(ECO_MEMORY_TAP_REACH_UM)} continue
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $iterm $distance] }
    }
    if {$nearest eq ""} continue
    lassign $nearest iterm distance
    set arrival [core_clock_arrival_ps [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow]
    if {$arrival eq ""} continue
    set shift [expr {$arrival - $tap_arrival}]
    if {$fastest + $shift > $window || $slowest + $shift < -$window} continue
    set score [expr {abs($middle + $shift)}]
    if {$pick eq "" || $score < [lindex $pick 0]} { set pick [list $score $net $shift $distance] }
  }
  if {$pick eq ""} {
    puts [format "Memory clock re-pick: %s, %+.1f to %+.1f ps over its flavours, no tree net within %s um\
      brings it into the window" [$buffer getName] $fastest $slowest $::env(ECO_MEMORY_TAP_REACH_UM)]
    continue
  }
  lassign $pick score net shift distance
  dict set repicked [$tap getName] [list $old_net $net]
  puts [format "Memory clock re-pick: %s from %s to %s (pin %.1f um from the tap), %+.1f to %+.1f ps over its\
    flavours, predicted %+.1f to %+.1f ps" [$tap getName] [$old_net getName] [$net getName] $distance \
    $fastest $slowest [expr {$fastest + $shift}] [expr {$slowest + $shift}]]
}

# Routed around the old wires of route-8's database, which its own detailed route had left clean, the detailed route
# found 273 violations in its first pass and still 260 nine-tenths into the second, mostly metal spacing on M1 and M2.
# So every signal net loses its wires here, as in the metal ECO below, and is routed again from the guides.
if {[dict size $repicked]} {
  remove_fillers
  set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(GLOBAL_ROUTE_ADJUSTMENT)
  global_route -start_incremental
  dict for {tap_name nets} $repicked {
    lassign $nets old_net new_net
    set input [[$block findInst $tap_name] findITerm A]
    $input disconnect
    $input connect $new_net
    foreach net $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental -allow_congestion
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::env(FLOW_DIR)/eco_repick_drc.rpt -verbose 1
  set_thread_count $::env(FLOW_THREADS)
  if {[file size $::env(FLOW_DIR)/eco_repick_drc.rpt] != 0} {
    error "the memory clock re-pick left routing violations, see eco_repick_drc.rpt"
  }
  check_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_checkpoint eco_repick
  set base_spef $::env(FLOW_DIR)/eco_repick.spef
  extract_to $::env(FLOW_DIR)/eco_repick.odb $base_spef
  report_corners "After memory clock re-pick"
  set nominal [lindex [summary_ps [core_clock_arrivals_ps [core_clock_register_pins] slow]] 2]
}

dict for {buffer pins} [memory_schedule] {
  set miss [worst_schedule_miss $pins $nominal]
  if {abs($miss) <= $::env(ECO_MEMORY_WINDOW_PS)} continue
  set cells [concat $buffer [memory_tap $buffer]]
  set originals [lmap cell $cells {$cell getMaster}]
  set best [list $miss $originals]
  foreach combination [expr {[llength $cells] == 2 ? {{SL SL} {SL L} {SL R} {L SL} {L L} {L R} {R SL} {R L} {R R}} : {SL L R}}] {
    set masters [lmap cell $cells original $originals flavour $combination {flavour_master $original $flavour}]
    if {"NULL" in $masters} continue
    foreach cell $cells master $masters { $cell swapMaster $master }
    set trial [worst_schedule_miss $pins $nominal]
    if {abs($trial) < abs([lindex $best 0])} { set best [list $trial $masters] }
  }
  foreach cell $cells master [lindex $best 1] { $cell swapMaster $master }
  puts [format "Memory clock trim: %s from %s to %s, worst miss %+.1f to %+.1f ps (nominal %.1f ps)" \
    [join [lmap cell $cells {$cell getName}] " and "] [join [lmap master $originals {$master getName}] " and "] \
    [join [lmap master [lindex $best 1] {$master getName}] " and "] $miss [lindex $best 0] $nominal]
}

trim_scan_chains [core_clock_register_pins]

proc worst {min_max} {
  return [tcl::mathfunc::min [sta::worst_slack -$min_max -corner slow] [sta::worst_slack -$min_max -corner fast]]
}
proc total {min_max} {
  return [expr {[sta::total_negative_slack -$min_max -corner slow] + [sta::total_negative_slack -$min_max -corner fast]}]
}
proc violations {} {
  return [list [worst max] [worst min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc report_violations {label} {
  lassign [violations] setup hold slews caps
  puts [format "%s: %.1f ps setup, %.1f ps hold, %d slew and %d capacitance violations" $label $setup $hold \
    $slews $caps]
}
proc clean {} {
  lassign [violations] setup hold slews caps
  return [expr {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0}]
}
report_violations "Routed"

# Threshold-voltage ECO
# A swap between flavours of one cell keeps its footprint and pin shapes, so it changes no wire and the
# routed parasitics stay valid. Each setup miss tries faster flavours along its data path, and each hold
# miss slower ones, nearest first, from the endpoint back. A swap stays only if the endpoint gains, the
# worst and total slack of its own kind do not fall, and the other kind gets no worse. The totals matter,
# because a flavour changes input capacitance, and so the delay of the driver and of a register's clock.
# The swaps are made here rather than by the resizer's swap move, which crashed on the routed database
# (signal 11 in grt::GRouteDbCbk::instItermsDirty, route-3).
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

proc flavours_beyond {current min_max} {
  set order {SL L R}
  set index [lsearch $order $current]
  if {$min_max eq "max"} { return [lreverse [lrange $order 0 [expr {$index - 1}]]] }
  return [lrange $order [expr {$index + 1}] end]
}

# Paths and their pins are read out first, since a swap updates timing and frees the path objects.
proc swap_along_paths {min_max} {
  set other [expr {$min_max eq "max" ? "min" : "max"}]
  set misses {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0] {
    lappend misses [list [get_full_name [$path_end pin]] [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  }
  set own_worst [worst $min_max]
  set own_total [total $min_max]
  set other_floor [tcl::mathfunc::min 0.0 [worst $other]]
  set other_total [total $other]
  set swaps 0
  foreach miss $misses {
    lassign $miss endpoint pins
    if {[get_pins -quiet $endpoint] eq ""} continue
    set drivers {}
    foreach pin [lrange $pins 1 end] {
      if {[get_pins -quiet $pin] eq "" || [get_property [get_pins $pin] is_register_clock]} break
      if {[get_property [get_pins $pin] direction] eq "output"} {
        lappend drivers [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
      }
    }
    foreach driver $drivers {
      set before [get_property [get_pins $endpoint] slack_$min_max]
      if {$before >= 0} break
      set original [$driver getMaster]
      if {![regexp {_ASAP7_75t_([A-Z]+)$} [$original getName] -> current]} continue
      foreach flavour [flavours_beyond $current $min_max] {
        set master [flavour_master $original $flavour]
        if {$master eq "NULL"} continue
        $driver swapMaster $master
        set after [get_property [get_pins $endpoint] slack_$min_max]
        if {$after > $before && [worst $min_max] >= $own_worst && [total $min_max] > $own_total && \
            [worst $other] >= $other_floor && [total $other] >= $other_total} {
          incr swaps
          puts [format "Flavour swap (%s): %s %s to %s, %s %.1f to %.1f ps" $min_max [$driver getName] \
            [$original getName] [$master getName] $endpoint $before $after]
          set own_worst [worst $min_max]
          set own_total [total $min_max]
          set other_total [total $other]
          set original $master
          set before $after
          if {$after >= 0} break
          continue
        }
        $driver swapMaster $original
      }
    }
  }
  return $swaps
}

puts "Setup flavour swaps: [swap_along_paths max]"
report_violations "After setup flavour swaps"
puts "Hold flavour swaps: [swap_along_paths min]"
report_violations "After hold flavour swaps"

# Slew misses
# Each pin over its slew limit gives its net's driver a faster, stronger flavour, nearest first. A swap
# stays only if the pin's slew falls and neither setup nor hold gets worse than before.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_pins {}
foreach line [split $slew_report \n] {
  set text [string trim $line]
  if {$text eq "" || $text eq "max slew" || [string match "Pin *Limit *Slew *Slack" $text] || \
      [regexp {^-+$} $text]} continue
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text -> pin limit]} {
    error "unparsed line in the slew report: $text"
  }
  lappend slew_pins [list $pin $limit]
}
if {[llength $slew_pins] != [sta::max_slew_violation_count]} {
  error "the slew report lists [llength $slew_pins] pins, the count is [sta::max_slew_violation_count]"
}
set setup_floor [tcl::mathfunc::min 0.0 [worst max]]
set hold_floor [tcl::mathfunc::min 0.0 [worst min]]
set slew_swaps 0
foreach entry $slew_pins {
  lassign $entry pin limit
  if {[get_pins -quiet $pin] eq ""} continue
  set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
  if {[llength $driver_pin] != 1} continue
  set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
  set original [$driver getMaster]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$original getName] -> current]} continue
  set before [get_property [get_pins $pin] slew_max]
  foreach flavour [flavours_beyond $current max] {
    set master [flavour_master $original $flavour]
    if {$master eq "NULL"} continue
    $driver swapMaster $master
    set after [get_property [get_pins $pin] slew_max]
    if {$after < $before && [worst max] >= $setup_floor && [worst min] >= $hold_floor} {
      incr slew_swaps
      set before $after
      set original $master
      if {$after <= $limit} break
      continue
    }
    $driver swapMaster $original
  }
}
puts "Slew flavour swaps: $slew_swaps on [llength $slew_pins] pins over the limit"

set swapped 0
dict for {name master} $masters_before {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] eq $master} continue
  set now [$inst getMaster]
  if {[$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]} {
    error "flavour swap changed the footprint of $name: [$master getName] to [$now getName]"
  }
  incr swapped
}
if {[llength [dict keys $masters_before]] != [llength [[ord::get_db_block] getInsts]]} {
  error "the threshold-voltage ECO added or removed cells"
}
puts "Threshold-voltage ECO: $swapped cells swapped, no wire changed"
report_violations "After flavour swaps"

# Nothing left for a metal ECO
# A database that meets setup and hold at both corners goes on with its wires, and so does one whose stage
# settings leave the metal ECO out (ECO_METAL 0); the misses then stand for sign-off to judge.
if {[clean] || !$::env(ECO_METAL)} {
  if {![clean]} { puts "ECO: metal ECO left out (ECO_METAL 0) with violations remaining" }
  write_checkpoint eco
  # A copy keeps the date of its source, and make would then take the SPEF for out of date.
  file copy -force $base_spef $::env(FLOW_DIR)/eco.spef
  file mtime $::env(FLOW_DIR)/eco.spef [clock seconds]
  read_extraction $::env(FLOW_DIR)/eco.spef
  report_violations "After ECO, parasitics read again"
  report_corners "After ECO"
  report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
  report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  exit 0
}

# Repair on extracted parasitics
# Unchanged cells are locked, so legalization moves only the new and resized ones. Every net whose pins
# changed loses its wires and is routed again inside an incremental global route.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -start_incremental
# The nets that the repairs make have no extracted parasitics, and timing would see them without wire
# (EST-0027). In route-2 that left a new BUFx2 driving 95 um and 53 fF of routed wire, and setup fell from
# -40 ps to -104 ps. Each new net gets a wire load from its pins' half perimeter at the platform's signal
# wire capacitance before the next repair looks at it.
set nets_before {}
foreach net [[ord::get_db_block] getNets] { dict set nets_before [$net getName] 1 }
proc estimate_new_nets {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $::nets_before [$net getName]] || [$net isSpecial]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set_load [expr {$length * $::env(ECO_WIRE_CAP_FF_PER_UM)}] [get_nets [$net getName]]
    incr count
  }
  puts "Wire loads estimated for $count new nets"
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
estimate_new_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
estimate_new_nets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
estimate_new_nets
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS)
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
estimate_new_nets
report_violations "After metal ECO repairs, new nets estimated"

set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# Nets of the changed cells
set block [ord::get_db_block]
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion

# Detailed route from the guides
# Routed around its old wires, the detailed route computes pin access only for the pins of nets without
# wires. It stopped twice with DRT-1231 when it ripped up an untouched register's scan enable net beside a
# changed cell (route-2), once with the changed cells' nets rerouted and once with every net within a micron
# of them. So every signal net now loses its wires, and the router starts again from the guides of the
# routed database and of the incremental global route, with pin access for every pin.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $changed] cells changed, [dict size $nets] nets with changed pins, $destroyed nets routed again"
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(FLOW_DIR)/eco_drc.rpt -verbose 1
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_checkpoint eco

# Extraction and routed timing
extract_to $::env(FLOW_DIR)/eco.odb $::env(FLOW_DIR)/eco.spef
report_corners "After ECO"
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
