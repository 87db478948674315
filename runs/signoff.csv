name,figure,value
flagfish_ckpt,bench_abort_latency_cycles,3
flagfish_ckpt,bench_checkpoints_per_cycle,1
flagfish_ckpt,bench_cycles,3937
flagfish_ckpt,bench_uops_per_cycle,6
flagfish_ckpt,cell_area_um2,9082.99
flagfish_ckpt,core_area_um2,26459.2
flagfish_ckpt,die_area_um2,27209.2
flagfish_ckpt,excepted_endpoints,0
flagfish_ckpt,exceptions,2
flagfish_ckpt,hold_slack_ns,0.002542
flagfish_ckpt,period_ns,1.111
flagfish_ckpt,power_mw,20.5167
flagfish_ckpt,setup_slack_ns,0.012374
flagfish_ckpt,synth_cells,74350
flagfish_ckpt,timed_endpoints,24827
flagfish_ckpt,wire_length_um,676068
