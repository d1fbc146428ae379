name,figure,value
biu,bench_step_cycles,547
biu,cell_area_um2,13961.4
biu,core_area_um2,32217.8
biu,die_area_um2,33014.3
biu,excepted_endpoints,231
biu,exceptions,9
biu,hold_slack_ns,0.001842
biu,max_delays_ns,1
biu,period_ns,1
biu,power_mw,61.2344
biu,setup_slack_ns,0.001114
biu,synth_cells,90007
biu,timed_endpoints,59936
biu,wire_length_um,621900
