# Pin table of a final hawaiite_bgd database for the integration notes, run by make pin-table

set failures 0

proc fail {name detail} {
  puts "FAIL $name: $detail"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "PIN TABLE FAILED: $::failures"
    exit 1
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach name {CHECK_DB PIN_TABLE PIN_TABLE_RUN} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail inputs "$name is not set"
  }
}
finish
set run [string trim $::env(PIN_TABLE_RUN)]

# Database
# A session that already holds a block keeps it, so that tests/cases/pin_table_bad.tcl can plant its faults
# in memory first.
if {[[ord::get_db] getChip] eq "NULL"} {
  if {![file readable $::env(CHECK_DB)]} {
    fail inputs "cannot read $::env(CHECK_DB)"
    finish
  }
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set die [$block getDieArea]

# Interfaces in table order
# Each entry is the label and a pattern of port names. Every port must match exactly one of them.
set groups {
  {{``car0_*``} {^car0_}}
  {{``car1_*``} {^car1_}}
  {{``car2_*``} {^car2_}}
  {{``car3_*``} {^car3_}}
  {{``bb_clk``, ``bb_rst_n``} {^bb_(clk|rst_n)$}}
  {{``eg_*``} {^eg_}}
  {{``ahb_*``} {^ahb_}}
  {{``hclk``, ``hresetn``} {^(hclk|hresetn)$}}
  {{``scan_in[*]``} {^scan_in\[\d+\]$}}
  {{``scan_out[*]``, ``scan_clk``, ``scan_en``, ``scan_test_mode``} {^(scan_out\[\d+\]|scan_clk|scan_en|scan_test_mode)$}}
  {{``core_clk``, ``core_rst_n``} {^core_(clk|rst_n)$}}
  {{``VDD``} {^VDD$}}
  {{``VSS``} {^VSS$}}
}

# Port shapes
# A signal pin lies on the edge that its shape touches. Its position is the shape's centre along that edge.
set members {}
set unplaced {}
set off_edge {}
set ungrouped {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]

  set matches {}
  foreach group $groups {
    lassign $group label pattern
    if {[regexp $pattern $name]} {
      lappend matches $label
    }
  }
  if {[llength $matches] != 1} {
    lappend ungrouped "$name ([llength $matches] groups)"
    continue
  }
  set label [lindex $matches 0]

  set shapes {}
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$pin getBoxes] {
      lappend shapes $box
    }
  }
  if {![llength $shapes]} {
    lappend unplaced $name
    continue
  }

  foreach box $shapes {
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$supply} {
      dict lappend members $label [list $name area $layer $x [um [$box yMin]] [um [$box yMax]]]
      continue
    }
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
      lappend off_edge [format "%s %s at (%.3f, %.3f)" $name [expr {[llength $edges] ? "on the corner" : "inside"}] $x $y]
      continue
    }
    set edge [lindex $edges 0]
    dict lappend members $label [list $name $edge $layer [expr {$edge in {west east} ? $y : $x}] {}]
  }
}
if {[llength $unplaced]} {
  fail unplaced "[llength $unplaced] ports without a placed pin shape: [lrange $unplaced 0 9]"
}
if {[llength $off_edge]} {
  fail off_edge "[llength $off_edge] pin shapes off the die edge: [lrange $off_edge 0 9]"
}
if {[llength $ungrouped]} {
  fail ungrouped "[llength $ungrouped] ports in no interface or in more than one: [lrange $ungrouped 0 9]"
}
foreach group $groups {
  if {![dict exists $members [lindex $group 0]]} {
    fail empty_group "no port of [lindex $group 0]"
  }
}
finish

# Position ranges
# Pins of one interface that stand more than 5 um apart are given as separate ranges, and a pin on its own
# is named, so that an outlier such as an unread input does not stretch the range.
proc ranges {shapes axis} {
  set shapes [lsort -real -index 3 $shapes]
  set runs {}
  set run {}
  foreach shape $shapes {
    if {[llength $run] && [lindex $shape 3] - [lindex $run end 3] > 5.0} {
      lappend runs $run
      set run {}
    }
    lappend run $shape
  }
  lappend runs $run
  set parts {}
  foreach run $runs {
    set first [lindex $run 0 3]
    set last [lindex $run end 3]
    if {[llength $run] == 1 && [llength $shapes] > 1} {
      lappend parts [format "%s %.2f (``%s``)" $axis $first [lindex $run 0 0]]
    } elseif {[llength $run] == 1} {
      lappend parts [format "%s %.2f" $axis $first]
    } else {
      lappend parts [format "%s %.2f to %.2f" $axis $first $last]
    }
  }
  return [join $parts ", "]
}

# Table
set rows {}
set ports 0
foreach group $groups {
  set label [lindex $group 0]
  set shapes [dict get $members $label]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 2}]]
  set edges [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
  if {$edges eq "area"} {
    set xs [lmap shape $shapes {lindex $shape 3}]
    set bottoms [lsort -real -unique [lmap shape $shapes {format %.2f [lindex $shape 4]}]]
    set tops [lsort -real -unique [lmap shape $shapes {format %.2f [lindex $shape 5]}]]
    set count "[llength $shapes] shapes"
    set edge "over the block"
    set position [format "x %.2f to %.2f, y %s to %s" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [join $bottoms " or "] [join $tops " or "]]
  } else {
    set names [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    incr ports [llength $names]
    set count [llength $names]
    set edge [join [lmap edge $edges {string totitle $edge}] ", "]
    set position {}
    foreach side $edges {
      set axis [expr {$side in {west east} ? "y" : "x"}]
      lappend position [ranges [lsearch -all -inline -index 1 $shapes $side] $axis]
    }
    set position [join $position "; "]
  }
  lappend rows [list $label $count $edge [join $layers ", "] $position]
}

set lines [list \
  ".. Generated by scripts/pin_table.tcl from the final database of run $run." \
  "   Do not edit by hand." \
  "" \
  "Pins of ``[$block getName]`` in run ``$run``, by interface. Signal positions are pin centres in um from the" \
  "southwest corner of the die, y on the west and east edges and x on the south and north edges. A supply row" \
  "gives the centres of its straps in x and their ends in y." \
  "" \
  ".. list-table::" \
  "   :header-rows: 1" \
  "   :widths: 34 10 12 8 36" \
  ""]
foreach row [linsert $rows 0 {Interface Pins Edge Layer Position}] {
  lappend lines "   * - [lindex $row 0]"
  foreach cell [lrange $row 1 end] {
    lappend lines "     - $cell"
  }
}
lappend lines ""

file mkdir [file dirname $::env(PIN_TABLE)]
set channel [open $::env(PIN_TABLE).tmp w]
puts -nonewline $channel [join $lines \n]
close $channel
file rename -force $::env(PIN_TABLE).tmp $::env(PIN_TABLE)
puts "PIN TABLE of run $run: $ports signal ports in [llength $groups] groups, written to $::env(PIN_TABLE)"
