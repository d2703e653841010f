# Clock latency from each clock port to its registers, one corner and mode a session

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set spef [string trim $::env(CHECK_SPEF)]

file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc stop {detail} {
  say "FAIL latency: $detail"
  close $::report
  exit 1
}

if {$corner ni {slow fast} || $mode ni {func shift}} { stop "corner '$corner' and mode '$mode'" }
foreach file [list $database $spef] {
  if {![file readable $file]} { stop "cannot read $file" }
}

define_corners $corner
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
source flow/clock_arrival.tcl

say "clock latency at the $corner corner in $mode"
say "database   $database"
say "parasitics $spef"
say [format "%-7s %-10s %-6s %-6s %9s %9s %9s %9s %9s" "" clock mode corner registers untimed min mean max]

# Registers by clock
# In shift, OpenSTA passes no edge through a clock gate whose test enable is held high, so the registers
# behind the gates have no arrival there. They are counted and left out of the figures.
set clocks [expr {$mode eq "func" ? {core_clk bb_clk hclk} : {scan_clk}}]
foreach clock $clocks {
  set times {}
  set untimed 0
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend pins $pin }
  }
  foreach time [core_clock_arrivals_ps $pins $corner $clock] {
    if {$time eq ""} {
      incr untimed
    } else {
      lappend times $time
    }
  }
  if {![llength $times]} { stop "no register of $clock has an arrival" }
  if {$untimed && $mode eq "func"} { stop "$untimed registers of $clock without an arrival" }
  lassign [summary_ps $times] earliest latest mean
  say [format "%-7s %-10s %-6s %-6s %9d %9d %9.1f %9.1f %9.1f" LATENCY $clock $mode $corner [llength $times] $untimed \
    $earliest $mean $latest]
}
close $report
