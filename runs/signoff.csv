name,figure,value
abr_chip,bench_carried_high_water,0
abr_chip,bench_due_high_water,7
abr_chip,bench_lost_slots,0
abr_chip,bench_lost_slots_window,0
abr_chip,bench_register_release_rate_mcps,5.8308
abr_chip,bench_release_rate_mcps,5.8317
abr_chip,bench_releases_per_slot,0.9998
abr_chip,bench_visits_per_slot,2
abr_chip,bench_window_end_ns,1.26256e+06
abr_chip,bench_window_start_ns,527783
abr_chip,cell_area_um2,1.13032e+06
abr_chip,core_area_um2,4.57506e+06
abr_chip,die_area_um2,8.41e+06
abr_chip,excepted_endpoints,1482
abr_chip,exceptions,14
abr_chip,hold_slack_ns,0.078573
abr_chip,max_delays_ns,8.573
abr_chip,period_ns,8.573
abr_chip,power_mw,60.0569
abr_chip,setup_slack_ns,0.116922
abr_chip,synth_cells,31864
abr_chip,timed_endpoints,69281
abr_chip,wire_length_um,4.6969e+06
