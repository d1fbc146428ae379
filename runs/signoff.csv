name,figure,value
biu,bench_step_cycles,547
biu,cell_area_um2,13920
biu,core_area_um2,32217.8
biu,die_area_um2,33014.3
biu,excepted_endpoints,231
biu,exceptions,9
biu,hold_slack_ns,0.003002
biu,max_delays_ns,1
biu,period_ns,1
biu,power_mw,60.7465
biu,setup_slack_ns,0.005007
biu,synth_cells,90007
biu,timed_endpoints,59936
biu,wire_length_um,650290
