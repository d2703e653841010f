# Shared loading for the OpenROAD stages

set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

proc read_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

proc read_checkpoint {stage} {
  read_libraries
  read_db $::env(FLOW_DIR)/$stage.odb
  read_sdc $::env(SDC_FUNC)

  # The flow leaves scan_en and scan_test_mode free, so that repair buffers their nets and sees the shift
  # paths too. Sign-off holds them per mode.
  unset_case_analysis [get_ports {scan_en scan_test_mode}]

  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_dont_use $::env(DONT_USE)
}

proc write_checkpoint {stage} {
  write_db $::env(FLOW_DIR)/$stage.odb
}

# Worst setup and hold slack and their totals at both corners, in ps
proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
