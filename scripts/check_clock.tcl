# core_clk insertion, skew and memory clock schedule at one corner, run by make check-clock

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string trim $::env(CHECK_SPEF)] : ""}]
set schedule_file $::env(CHECK_SCHEDULE)

file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc result {ok name detail} {
  say "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr ::failures }
}

proc finish {} {
  if {$::failures} {
    say "CLOCK CHECK FAILED: $::failures at the $::corner corner"
    close $::report
    exit 1
  }
  say "CLOCK CHECK PASSED at the $::corner corner"
  close $::report
}

proc stop {name detail} {
  result 0 $name $detail
  finish
}

say "core_clk tree at the $corner corner"
say "database   $database"
say "schedule   $schedule_file"

# Inputs
if {$corner ni {slow fast}} { stop corner "CHECK_CORNER is '$corner', slow or fast expected" }
foreach file [concat $database $spef $schedule_file] {
  if {![file readable $file]} { stop inputs "cannot read $file" }
}

# One corner only
# With both corners loaded, OpenSTA gives a generated clock the latency of a mix of corners, so every
# session reads the Liberty of a single corner.
define_corners $corner
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $database

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  say "parasitics $spef"

  # Drivers without a load, such as the tree's dummy loads and unused inputs, have no parasitics in any
  # SPEF and are passed over.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop parasitics "no annotation report"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] || $partial} {
    stop parasitics "[llength $unannotated] loaded drivers without parasitics [lrange $unannotated 0 4],\
      $partial partly annotated"
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The clock tree stage estimates clock wires with M5's resistance, not the kit's 51 ohm/um, and the
  # figures here must match its own.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  say "parasitics placement estimates (no SPEF), clock wires as M5"
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Sinks
source flow/clock_arrival.tcl
set register_pins [core_clock_register_pins]
set memory_pins {}
set memories 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr memories
  set clock_pins 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend memory_pins $pin
      incr clock_pins
    }
  }
  if {!$clock_pins} { stop memory_pins "[$inst getName] has no clock pin in its Liberty" }
}
if {![llength $register_pins]} { stop sinks "no register is clocked by core_clk" }
if {!$memories} { stop sinks "no memory in the database" }

set arrival {}
set missing {}
set sinks [concat $register_pins $memory_pins]
foreach pin $sinks time [core_clock_arrivals_ps $sinks $corner] {
  set name [get_full_name $pin]
  if {$time eq ""} {
    lappend missing $name
  } else {
    dict set arrival $name $time
  }
}
if {[llength $missing]} {
  stop arrival "[llength $missing] sinks without a core_clk arrival: [lrange $missing 0 4]"
}

set register_names [lmap pin $register_pins {get_full_name $pin}]
set memory_names [lmap pin $memory_pins {get_full_name $pin}]
lassign [summary_ps [dict values $arrival]] earliest latest mean
set nominal [lindex [summary_ps [lmap name $register_names {dict get $arrival $name}]] 2]
say [format "sinks      %d (%d registers, %d memory clock pins on %d memories)" [dict size $arrival] \
  [llength $register_names] [llength $memory_names] $memories]
say [format "insertion  %.1f to %.1f ps, mean %.1f ps" $earliest $latest $mean]
say [format "nominal    %.1f ps (mean register insertion)" $nominal]

# Schedule
# Each entry gives its offset at the slow and at the fast corner, and the pins must match the offset of the
# corner under check within 15 ps.
set channel [open $schedule_file]
set lines [split [read $channel] \n]
close $channel

set scheduled {}
set entry_of {}
set entries 0
set unlisted {}
set too_large {}
set number 0
say ""
say "schedule entries"
foreach line $lines {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string match #* $text]} continue
  if {[catch {llength $text} fields] || $fields != 5} {
    stop schedule_format "line $number is not a list of pins, slow and fast offsets, path and reason"
  }
  lassign $text patterns slow_offset fast_offset path reason
  foreach value [list $slow_offset $fast_offset] {
    if {![string is double -strict $value]} { stop schedule_format "line $number has offset '$value'" }
    if {abs($value) > 100} { lappend too_large "line $number ($value ps)" }
  }
  set offset [expr {$corner eq "slow" ? $slow_offset : $fast_offset}]
  incr entries
  if {[string trim $path] eq "" || [string trim $reason] eq ""} { lappend unlisted $number }

  set matched 0
  foreach name [concat $memory_names $register_names] {
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      if {[dict exists $scheduled $name] && [dict get $scheduled $name] != $offset} {
        stop schedule_overlap "$name is given two offsets"
      }
      dict set scheduled $name $offset
      dict set entry_of $name $entries
      incr matched
      break
    }
  }
  if {!$matched} { stop schedule_match "line $number ($patterns) matches no clock pin" }
  say [format "  entry %d: %+.0f ps slow, %+.0f ps fast, %d pins, %s, serves: %s" $entries $slow_offset $fast_offset \
    $matched $patterns $path]
}
if {!$entries} { stop schedule_format "$schedule_file lists no offset" }

# Scheduled sinks
say ""
say [format "%-45s %5s %8s %8s %8s %8s" "scheduled pin" entry arrival offset schedule miss]
set worst_offset 0.0
set worst_miss 0.0
set worst_pin ""
set outside 0
foreach name [lsort [dict keys $scheduled]] {
  set offset [expr {[dict get $arrival $name] - $nominal}]
  set miss [expr {$offset - [dict get $scheduled $name]}]
  say [format "%-45s %5d %8.1f %+8.1f %+8.0f %+8.1f" $name [dict get $entry_of $name] [dict get $arrival $name] $offset \
    [dict get $scheduled $name] $miss]
  set worst_offset [expr {max($worst_offset, abs($offset))}]
  if {abs($miss) > 15} { incr outside }
  if {abs($miss) >= abs($worst_miss)} {
    set worst_miss $miss
    set worst_pin $name
  }
}

# Unscheduled sinks
set free {}
dict for {name time} $arrival {
  if {![dict exists $scheduled $name]} { lappend free $time }
}
if {![llength $free]} { stop skew "every sink has a scheduled offset" }
lassign [summary_ps $free] free_earliest free_latest
set skew [expr {$free_latest - $free_earliest}]
say ""
say [format "unscheduled %d sinks, %.1f to %.1f ps, skew %.1f ps" [llength $free] $free_earliest $free_latest $skew]
say ""

# Targets
result [expr {![llength $unlisted]}] schedule_paths \
  [string trim "$entries entries, [llength $unlisted] without a path or reason $unlisted"]
result [expr {![llength $too_large]}] schedule_offsets \
  [string trim "$entries entries, [llength $too_large] beyond 100 ps $too_large"]
result [expr {$latest <= 350}] insertion [format "latest sink %.1f ps, limit 350 ps" $latest]
result [expr {$skew <= 80}] skew [format "%.1f ps among %d unscheduled sinks, limit 80 ps" $skew [llength $free]]
result [expr {$worst_offset <= 100}] offset [format "largest measured offset %.1f ps from nominal, limit 100 ps" $worst_offset]
result [expr {$outside == 0}] schedule_miss [format "%d of %d scheduled pins more than 15 ps off at the %s corner,\
  worst %+.1f ps at %s" $outside [dict size $scheduled] $corner $worst_miss $worst_pin]

finish
