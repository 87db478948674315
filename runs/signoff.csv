name,figure,value
flagfish_ckpt,cell_area_um2,9243.97
flagfish_ckpt,core_area_um2,26459.2
flagfish_ckpt,die_area_um2,27209.2
flagfish_ckpt,excepted_endpoints,0
flagfish_ckpt,exceptions,2
flagfish_ckpt,hold_slack_ns,0.004928
flagfish_ckpt,period_ns,1.111
flagfish_ckpt,power_mw,20.3035
flagfish_ckpt,setup_slack_ns,-0.062461
flagfish_ckpt,timed_endpoints,24827
flagfish_ckpt,wire_length_um,653915
