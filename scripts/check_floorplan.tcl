# Floorplan and scan targets of a placed hawaiite_bgd, run by make check-floorplan

set failures 0

proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Each wire segment of a signal net as {layer xmin ymin xmax ymax}, vias left out
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

# Reading
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and keep-out
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result [expr {abs($die_width - $::env(DIE_WIDTH)) < 0.01 && abs($die_height - $::env(DIE_HEIGHT)) < 0.01}] outline \
  [format "die %.2f x %.2f um, settings %s x %s" $die_width $die_height $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
result [expr {abs($die_width / $die_height - 1.5) < 0.02}] aspect [format "width over height %.3f, target 1.5" \
  [expr {$die_width / $die_height}]]

set keepout [list [expr {[$die xMin] + round([$die dx] * 0.75)}] [expr {[$die yMin] + round([$die dy] * 2.0 / 3.0)}] \
  [$die xMax] [$die yMax]]
set keepout_um [lmap value $keepout {um $value}]

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
      [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set covered 1
  }
}
result $covered keepout_blockage "hard placement blockage over [format {%.2f %.2f %.2f %.2f} {*}$keepout_um]"

set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
        [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
      set found 1
    }
  }
  if {!$found} {
    lappend open_layers [$layer getName]
  }
}
result [expr {[llength $open_layers] == 0}] keepout_layers "routing layers without an obstruction: [llength $open_layers] $open_layers"

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout]} {
    lappend intruders "row [$row getName]"
  }
}
result [expr {[llength $intruders] == 0}] keepout_cells "cells and rows in the keep-out: [llength $intruders] [lrange $intruders 0 4]"

set wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $keepout]} {
        lappend wires "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
  foreach segment [wire_segments $net] {
    lassign $segment layer x0 y0 x1 y1
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x1 > $kx0 && $x0 < $kx1 && $y1 > $ky0 && $y0 < $ky1} {
      lappend wires "[$net getName] $layer"
      break
    }
  }
}
result [expr {[llength $wires] == 0}] keepout_wires "wires and straps in the keep-out: [llength $wires] [lrange $wires 0 4]"

# Utilization over the core outside the keep-out
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set keepout_x [expr {[$die xMin] + round([$die dx] * 0.75)}]
  set keepout_y [expr {[$die yMin] + round([$die dy] * 2.0 / 3.0)}]
  set blocked [expr {max(0, [$core xMax] - max($keepout_x, [$core xMin])) * max(0, [$core yMax] - max($keepout_y, [$core yMin]))}]
  set free [expr {double([$core dx]) * [$core dy] - $blocked}]
  set used 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock] && ![is_tap $master] && ![$master isFiller]} {
      incr cells
    }
  }
  return [list [expr {100.0 * $used / $free}] $cells [expr {$free / pow([$block getDbUnitsPerMicron], 2)}]]
}

set target $::env(UTILIZATION_TARGET)
lassign [utilization] placed_utilization placed_cells free_area
if {[info exists ::env(CHECK_START)]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(CHECK_START)
  set start_block [[$start_db getChip] getBlock]
  set used 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set start_utilization [expr {100.0 * $used / ($free_area * $dbu * $dbu)}]
  result [expr {abs($start_utilization - $target) <= 2.0}] start_utilization \
    [format "%.1f%% at the floorplan over %.0f um2 outside the keep-out, target %s +- 2" $start_utilization $free_area $target]
}
result [expr {$placed_utilization <= $::env(UTILIZATION_LIMIT)}] placed_utilization \
  [format "%.1f%% after placement, at most %s; %d standard cells without taps and fillers" \
  $placed_utilization $::env(UTILIZATION_LIMIT) $placed_cells]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 16}] macro_count "[llength $macros] macros, 16 expected"

set bad {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad "$name turned [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "$name outside the core"
  }
  if {[overlaps $box $keepout]} {
    lappend bad "$name in the keep-out"
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
      [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
    # A gap inside the macro halo holds no row, so it counts as flush.
    set gap [um $gap]
    if {$gap > $::env(MACRO_HALO) && $gap < 14.0} {
      lappend bad [format "%s %.2f um from the core edge" $name $gap]
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [list [[$other getBBox] xMin] [[$other getBBox] yMin] \
        [[$other getBBox] xMax] [[$other getBBox] yMax]]]} {
      lappend bad "$name overlaps [$other getName]"
    }
  }

  # The signal pins sit on the master's west edge, so the side they face follows from the orientation.
  set facing [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
  set front [expr {$facing eq "east" ? [list [$box xMax] [$box yMin] [expr {[$box xMax] + 10 * $dbu}] [$box yMax]] : \
    [list [expr {[$box xMin] - 10 * $dbu}] [$box yMin] [$box xMin] [$box yMax]]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $front]} {
      lappend bad "$name faces [$other getName] within 10 um of its pins"
    }
  }
}
result [expr {[llength $bad] == 0}] macro_placement "[llength $bad] faults [lrange $bad 0 5]"

# Pins
set wrong {}
set carrier_rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
    }
  }
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge none
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -glob $name {
    car* {
      set want west
      dict lappend carrier_rows [string index $name 3] $y
    }
    bb_clk - bb_rst_n { set want west }
    eg_* { set want east }
    core_clk - core_rst_n { set want north }
    default { set want south }
  }
  if {$edge ne $want} {
    lappend wrong "$name on the $edge edge, not $want"
  }
  if {$edge eq "east" && $y > [lindex $keepout_um 1]} {
    lappend wrong "$name beside the keep-out"
  }
  if {$edge eq "south" && $x > $die_width / 2} {
    lappend wrong "$name east of the middle of the south edge"
  }
  if {$name in {core_clk core_rst_n} && ($x > [lindex $keepout_um 0] || $x < [lindex $keepout_um 0] - 15.0)} {
    lappend wrong "$name not next to the keep-out"
  }
  if {$edge in {west east} && $layer ne $::env(PIN_LAYER_HOR) || $edge in {north south} && $layer ne $::env(PIN_LAYER_VER)} {
    lappend wrong "$name on $layer"
  }
}
for {set carrier 1} {$carrier < 4} {incr carrier} {
  set above [expr {$carrier - 1}]
  if {[dict exists $carrier_rows $carrier] && [dict exists $carrier_rows $above] &&
      [tcl::mathfunc::max {*}[dict get $carrier_rows $carrier]] >= [tcl::mathfunc::min {*}[dict get $carrier_rows $above]]} {
    lappend wrong "carrier $carrier is not south of carrier $above"
  }
}
result [expr {[llength $wrong] == 0 && [llength [$block getBTerms]] > 0}] pin_sides "[llength $wrong] faults [lrange $wrong 0 5]"

# Layers
set max_layer [lindex [split $::env(ROUTING_LAYERS) -] 1]
set clock_layer [lindex [split $::env(CLOCK_LAYERS) -] 1]
result [expr {$max_layer eq "M7" && $clock_layer eq "M7"}] routing_settings "signals up to $max_layer, clocks up to $clock_layer"

set misplaced {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Via stacks from the stitching layer to M8 leave short landing patches on M6 and M7.
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ni [list M1 M2 $::env(GRID_STITCH_LAYER) M5 M8 M9]} {
        lappend misplaced "[$net getName] strap on $layer"
      }
      if {!$supply && $layer in {M8 M9}} {
        lappend misplaced "[$net getName] on $layer"
      }
    }
  }
  foreach segment [wire_segments $net] {
    if {!$supply && [lindex $segment 0] in {M8 M9}} {
      lappend misplaced "[$net getName] wire on [lindex $segment 0]"
      break
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        lappend layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    lappend misplaced "$supply pins on [lsort -unique $layers]"
  }
}
result [expr {[llength $misplaced] == 0}] layers "[llength $misplaced] faults [lrange $misplaced 0 5]"

# Supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {[llength $unconnected] == 0}] supply_pins "[llength $unconnected] unconnected [lrange $unconnected 0 4]"

# Scan
# Whether a net is driven by a block port, directly or through buffers that the flow inserted
proc from_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      return 0
    }
    set net [[$buffer findITerm A] getNet]
  }
  return 0
}

set plain {}
set port_flags {}
set scan_flops 0
set loose {}
set scan_enable_nets {}
set scan_en [$block findBTerm scan_en]
if {$scan_en ne "NULL"} {
  set frontier [list [$scan_en getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [dict exists $scan_enable_nets $net]} continue
    dict set scan_enable_nets $net 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DLL} $master]} {
    # The port flags are the specification's only registers with an asynchronous set or reset and are left
    # out of the chains. A flop passes as one only when it is the kit's asynchronous set/reset flop inside a
    # port flag instance and a reset port drives its SETN or RESETN; every other plain flop fails the check.
    set async_pins {}
    if {[string match DFFASRHQN* $master]} {
      foreach pin {SETN RESETN} {
        if {[from_port [[$inst findITerm $pin] getNet]]} {
          lappend async_pins $pin
        }
      }
    }
    if {[llength $async_pins] && [regexp {^u_[a-z]+_flag[./]} [$inst getName]]} {
      lappend port_flags [$inst getName]
    } else {
      lappend plain [$inst getName]
    }
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set data [[$inst findITerm SI] getNet]
    if {$enable eq "NULL" || ![dict exists $scan_enable_nets $enable] || $data eq "NULL"} {
      lappend loose [$inst getName]
    }
  }
}
result [expr {[llength $plain] == 0 && $scan_flops > 0}] scan_flops "$scan_flops scan flops, [llength $plain] other flops [lrange $plain 0 4]; [llength $port_flags] port flags off the chains: $port_flags"
result [expr {[llength $loose] == 0 && $scan_flops > 0}] scan_enable "[llength $loose] scan flops without scan_en or a driven SI [lrange $loose 0 4]"

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
