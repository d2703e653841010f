# Clock slew ECO on the routed database
source flow/common.tcl

# Corners
# The stages time at the slow and fast corners, and the clock slew limit is judged at the typical one.
define_corners slow fast typical
foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] {
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_DIR)/eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en scan_test_mode}]

proc read_extraction {spef} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(FLOW_DIR)/eco.spef
report_corners "After the timing ECO"

# Clock sink slew at the typical corner
proc typical_slew_ps {pin} {
  sta::redirect_string_begin
  report_slews -scenes typical -digits 2 $pin
  set text [string trim [sta::redirect_string_end]]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)$} $text -> rise fall]} {
    error "unparsed slew report: $text"
  }
  return [tcl::mathfunc::max $rise $fall]
}

proc slow_sinks {limit label} {
  set block [ord::get_db_block]
  set found {}
  set count 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    incr count
    set slew [typical_slew_ps $pin]
    set worst [tcl::mathfunc::max $worst $slew]
    if {$slew > $limit} {
      dict lappend found [[$iterm getNet] getName] $iterm
      puts [format "%s: clock slew %.1f ps at %s" $label $slew [get_full_name $pin]]
    }
  }
  puts [format "%s: worst clock sink slew %.1f ps over %d sinks at the typical corner, %d leaves over %.0f ps" \
    $label $worst $count [dict size $found] $limit]
  return $found
}

set limit [expr {$::env(CLOCK_SLEW_LIMIT_PS) - $::env(CLOCK_SLEW_MARGIN_PS)}]
set leaves [slow_sinks $limit "After the timing ECO"]

# Nothing to route again
if {[dict size $leaves] == 0} {
  write_checkpoint clock_eco
  # A copy keeps the date of its source, and make would then take the SPEF for out of date.
  file copy -force $::env(FLOW_DIR)/eco.spef $::env(FLOW_DIR)/clock_eco.spef
  file mtime $::env(FLOW_DIR)/clock_eco.spef [clock seconds]
  exit 0
}

# A copy of the leaf buffer among the far registers
# The tree's nets keep to M4 to M7, and over the capture registers those tracks are full, so a leaf net went far
# round (release-1.0b: 141 um of wire for a 44 um span, 103 ps at three registers). Routed again alone, the leaf
# came back on the same detour. So the slow sinks, and every sink of the leaf nearer to them than to its buffer,
# move to a copy of the leaf buffer placed among them and driven from the leaf buffer's own input net. The long
# wire then ends at a buffer input, and each register sees the copy's edge. The changed nets may take the signal
# layers too, since on the clock layers alone the extended input nets broke M6 spacing to the power straps.
proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set touched {}
set copies {}
remove_fillers
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
global_route -start_incremental
dict for {name slow} $leaves {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set inputs [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
  if {[llength $inputs] != 1 || [lindex $inputs 0] eq "NULL"} {
    puts "Clock ECO: $name left as it is, since its driver [$buffer getName] is not a buffer"
    continue
  }
  set input [lindex $inputs 0]

  set xs [lmap iterm $slow {lindex [centre $iterm] 0}]
  set ys [lmap iterm $slow {lindex [centre $iterm] 1}]
  set far [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  set near [centre $driver]
  set moved {}
  set kept 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {[distance [centre $iterm] $far] < [distance [centre $iterm] $near]} {
      lappend moved $iterm
    } else {
      incr kept
    }
  }
  if {$kept == 0} {
    puts "Clock ECO: $name left as it is, since every sink lies nearer to the slow ones than to its buffer"
    continue
  }

  set master [$buffer getMaster]
  set copy [odb::dbInst_create $block $master "clock_eco_[expr {[llength $copies] + 1}]"]
  set copy_net [odb::dbNet_create $block "[$copy getName]_net"]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {[lindex $far 0] - [$master getWidth] / 2}] \
    [expr {[lindex $far 1] - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
  foreach changed [list $net $copy_net $input] {
    dict set touched [$changed getName] $changed
  }
  puts [format "Clock ECO: %s copied as %s for %d of %d sinks" [$buffer getName] [$copy getName] \
    [llength $moved] [expr {[llength $moved] + $kept}]]
}

# Legalization of the copies alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $copies $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach copy $copies {
  lassign [$copy getLocation] x y
  puts [format "Placed %s at (%.2f, %.2f) um" [$copy getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion

# Read back into a new session, the routed database already carries a few hundred router markers (M1 and M2
# spacing between clock nets and the rails), which sign-off's DRC passes. The router's repair passes would rip up
# those untouched nets, and from its third pass on it stopped with DRT-1231 (a pin without access point) on a
# scan enable net. So it makes two passes, and none of its markers may name a changed net.
set_thread_count $::env(ROUTE_THREADS)
set drc_report $::env(FLOW_DIR)/clock_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 1 -verbose 1
set channel [open $drc_report]
set markers [read $channel]
close $channel
puts "Router markers after two passes: [regexp -all -line {^\s*violation type:} $markers]"
foreach name [dict keys $touched] {
  foreach spelling [list $name [string map {\\ {}} $name]] {
    if {[string first $spelling $markers] >= 0} { error "the router's markers name the rerouted net $name" }
  }
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_checkpoint clock_eco

# Extraction and routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/clock_eco.spef
read_extraction $::env(FLOW_DIR)/clock_eco.spef
report_corners "After clock ECO"
slow_sinks $limit "After clock ECO"
report_checks -path_delay max -corner slow -group_path_count 1 -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
