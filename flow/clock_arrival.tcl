# Clock arrival at single pins, per corner

# Rising-edge arrivals of a clock (core_clk unless named) at pins for one corner, in ps, each midway between
# its early and late arrival, so that the derates cancel and the figure is the tree's own. The tag of each
# path names its corner, so one session serves both corners. A pin without the clock reads as an empty
# string. The worst-slack search brings every arrival up to date, and it runs once for the whole list because
# in the timing ECO it walked every endpoint again at each call (half a second a pin).
proc core_clock_arrivals_ps {pins corner {clock core_clk}} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ (\\S+) \\S+ $clock \\^ \\(clock prop\\)" [$path tag] -> tag_corner]} continue
        if {$tag_corner ne $corner} continue
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $side] || ($side eq "max" ? $time > [dict get $found $side] : \
            $time < [dict get $found $side])} {
          dict set found $side $time
        }
      }
      $paths finish
    }
    if {[dict size $found] != 2} {
      lappend arrivals ""
    } else {
      lappend arrivals [expr {([dict get $found min] + [dict get $found max]) / 2}]
    }
  }
  return $arrivals
}

proc core_clock_arrival_ps {pin corner {clock core_clk}} {
  return [lindex [core_clock_arrivals_ps [list $pin] $corner $clock] 0]
}

# Register clock pins of core_clk, memories left out
proc core_clock_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

proc summary_ps {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}
