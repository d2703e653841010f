name,figure,value
hawaiite_bgd,bench_ahb_register_wait_max,6
hawaiite_bgd,bench_ahb_register_wait_min,6
hawaiite_bgd,bench_cycles,6242
hawaiite_bgd,bench_drain_beats_permille,1000
hawaiite_bgd,bench_drain_released,481
hawaiite_bgd,bench_errors_released,216
hawaiite_bgd,bench_host_released,861
hawaiite_bgd,bench_loss_released,2001
hawaiite_bgd,bench_loss_sweep_delivered,14
hawaiite_bgd,bench_loss_sweep_skipped,11
hawaiite_bgd,bench_mixed_drain_0_beats_permille,1000
hawaiite_bgd,bench_mixed_drain_1_beats_permille,1000
hawaiite_bgd,bench_mixed_drain_2_beats_permille,1000
hawaiite_bgd,bench_mixed_released,1203
hawaiite_bgd,bench_overrun_released,3354
hawaiite_bgd,bench_overrun_slot_delivered,1
hawaiite_bgd,bench_random_released,1098
hawaiite_bgd,bench_reorder_released,2200
hawaiite_bgd,bench_reset_sweep_released,60
hawaiite_bgd,bench_resets_released,1031
hawaiite_bgd,bench_restart_open_delivered,42
hawaiite_bgd,bench_restart_open_late,18
hawaiite_bgd,bench_restart_slot_delivered,9
hawaiite_bgd,bench_stalls_released,1020
hawaiite_bgd,bench_workload_backlog_max,1
hawaiite_bgd,bench_workload_egress_permille,806
hawaiite_bgd,bench_workload_end_ns,7028
hawaiite_bgd,bench_workload_offered_gbps_x100,9943
hawaiite_bgd,bench_workload_released,1520
hawaiite_bgd,bench_workload_start_ns,1533
hawaiite_bgd,bench_workload_taken_gbps_x100,9938
hawaiite_bgd,bench_workload_waiting_beats,5
hawaiite_bgd,cell_area_um2,10328.6
hawaiite_bgd,core_area_um2,51309.6
hawaiite_bgd,die_area_um2,52360
hawaiite_bgd,excepted_endpoints,1074
hawaiite_bgd,exceptions,13
hawaiite_bgd,hold_slack_ns,0.001452
hawaiite_bgd,max_delays_ns,0.941
hawaiite_bgd,period_ns,0.941176
hawaiite_bgd,power_mw,125.611
hawaiite_bgd,setup_slack_ns,0.000471
hawaiite_bgd,synth_cells,61077
hawaiite_bgd,timed_endpoints,51428
hawaiite_bgd,wire_length_um,626058
