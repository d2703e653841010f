# Threshold-voltage swaps
# Flavours of one cell share their footprint and pin shapes, so a swap changes no wire. The resizer's swap
# move also sizes a few cells up, and those keep their new flavour at their own size.
proc flavour_master {master flavour} {
  return [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_$flavour]]
}

proc swap_flavours_for_setup {margin} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set masters $inst [$inst getMaster] }
  repair_timing -setup -sequence vt_swap -setup_margin $margin -repair_tns 100
  set resized 0
  dict for {inst master} $masters {
    set now [$inst getMaster]
    if {[$now getWidth] == [$master getWidth] && [$now getHeight] == [$master getHeight]} continue
    regexp {_ASAP7_75t_([A-Z]+)$} [$now getName] -> flavour
    $inst swapMaster [flavour_master $master $flavour]
    incr resized
  }
  puts "Setup flavour swaps: $resized resized cells returned to their own size"
}

# Scan clock trim
# In shift the host and baseband trees hang below a chain of delay cells on their clock mux's scan input.
# A chain cell's flavour moves its delay by a few ps and keeps its wires, so the chains are trimmed on the
# extracted parasitics until each tree's mean arrival meets that of the core_clk registers.
source flow/clock_arrival.tcl

proc scan_chain {clock_port} {
  set mux ""
  foreach iterm [[[[ord::get_db_block] findBTerm $clock_port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set mux [$iterm getInst] }
  }
  set cells {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match scan_delay_* [[$driver getInst] getName]]} {
      lappend cells [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  if {![llength $cells]} { error "no scan delay chain on the $clock_port mux" }
  return [list $mux $cells]
}

# Mean arrival of the probe over the pins, averaged over both corners
proc scan_probe_mean {pins} {
  set means {}
  foreach corner {slow fast} {
    set values [lsearch -all -inline -not [core_clock_arrivals_ps $pins $corner scan_probe] {}]
    if {[llength $values] != [llength $pins]} { error "scan_probe reaches [llength $values] of [llength $pins] pins" }
    lappend means [lindex [summary_ps $values] 2]
  }
  return [expr {([lindex $means 0] + [lindex $means 1]) / 2}]
}

# The chains scale less than the trees' wires from SS to FF, so a chain that meets the core_clk mean at one
# corner misses it at the other. Each tree is therefore brought to the core_clk mean averaged over both corners,
# which leaves it as late at SS as it is early at FF. The chain cells are alike, so one cell's swap is measured
# and the number of cells to swap follows from it. Each measurement is a full mean over the tree, because a
# trial judged at the mux output alone took minutes a chain (route-4).
proc trim_scan_chains {core_pins} {
  create_clock -name scan_probe -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_probe]
  set core_mean [scan_probe_mean $core_pins]
  foreach clock_port {hclk bb_clk} {
    lassign [scan_chain $clock_port] mux cells
    set tree_pins [all_registers -clock $clock_port -clock_pins]

    # The chain cells are marked do-not-touch against repair, and odb swaps no master of a marked cell.
    foreach inst $cells { $inst setDoNotTouch 0 }
    set before [scan_probe_mean $tree_pins]
    set mean $before
    set swaps 0
    for {set pass 0} {$pass < 3} {incr pass} {
      set gap [expr {$core_mean - $mean}]
      if {abs($gap) <= 2.0} break

      # Slower flavours when the tree is early, faster ones when it is late
      set order [expr {$gap > 0 ? {SL L R} : {R L SL}}]
      set candidates {}
      foreach inst $cells {
        regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
        set step [lsearch $order $flavour]
        if {$step < 2} { lappend candidates [list $inst [lindex $order [expr {$step + 1}]]] }
      }
      if {![llength $candidates]} break
      lassign [lindex $candidates 0] inst flavour
      $inst swapMaster [flavour_master [$inst getMaster] $flavour]
      set trial [scan_probe_mean $tree_pins]
      set step_ps [expr {$trial - $mean}]
      set mean $trial
      incr swaps
      if {abs($step_ps) < 0.5} break
      set more [expr {int(round(($core_mean - $mean) / $step_ps))}]
      foreach entry [lrange $candidates 1 $more] {
        lassign $entry inst flavour
        $inst swapMaster [flavour_master [$inst getMaster] $flavour]
        incr swaps
      }
      set mean [scan_probe_mean $tree_pins]
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    puts [format "Scan clock trim %s: %d cells, %d swaps, mean of both corners %.1f to %.1f ps against %.1f ps" \
      $clock_port [llength $cells] $swaps $before $mean $core_mean]
  }
  foreach corner {slow fast} {
    set core [lindex [summary_ps [core_clock_arrivals_ps $core_pins $corner scan_probe]] 2]
    foreach clock_port {hclk bb_clk} {
      set tree [lindex [summary_ps [core_clock_arrivals_ps \
        [all_registers -clock $clock_port -clock_pins] $corner scan_probe]] 2]
      puts [format "Scan clock at %s: %s registers %.1f ps, core_clk registers %.1f ps" $corner $clock_port $tree $core]
    }
  }
  delete_clock [get_clocks scan_probe]
}
