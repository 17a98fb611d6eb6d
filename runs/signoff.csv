name,figure,value
boaster_fmc,bench_far_hit_latency_ns,14.104
boaster_fmc,bench_far_hit_read_pin_ns,9.88
boaster_fmc,bench_far_hit_write_pin_ns,12.104
boaster_fmc,bench_near_hit_latency_cycles,7
boaster_fmc,bench_near_hit_read_requests_per_kcycle,500
boaster_fmc,bench_near_hit_requests_per_kcycle,500
boaster_fmc,bench_near_hit_requests_per_kcycle_round_trip_60,114
boaster_fmc,bench_near_hit_write_requests_per_kcycle,500
boaster_fmc,cell_area_um2,11205.3
boaster_fmc,core_area_um2,32201.4
boaster_fmc,die_area_um2,33804
boaster_fmc,excepted_endpoints,1650
boaster_fmc,exceptions,21
boaster_fmc,hold_slack_ns,0.006983
boaster_fmc,max_delays_ns,2.1765
boaster_fmc,multicycles,-1
boaster_fmc,period_ns,1.1765
boaster_fmc,power_mw,104.296
boaster_fmc,setup_slack_ns,0.007575
boaster_fmc,synth_cells,49298
boaster_fmc,timed_endpoints,72383
boaster_fmc,wire_length_um,885276
