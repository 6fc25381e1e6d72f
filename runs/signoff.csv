name,figure,value
hb_chan,bench_add_latency_cycles,5
hb_chan,bench_bus_bytes_per_cycle,1
hb_chan,cell_area_um2,47604.4
hb_chan,core_area_um2,70616.4
hb_chan,die_area_um2,75243.2
hb_chan,excepted_endpoints,1036
hb_chan,exceptions,12
hb_chan,hold_slack_ns,0.022475
hb_chan,max_delays_ns,32.8595
hb_chan,period_ns,8.573
hb_chan,power_mw,3.31544
hb_chan,setup_slack_ns,0.918959
hb_chan,synth_cells,2369
hb_chan,timed_endpoints,2784
hb_chan,wire_length_um,84593.5
hb_chan_lp,bench_vc3_bytes_per_frame,765
hb_chan_lp,cell_area_um2,46359.7
hb_chan_lp,core_area_um2,70921.3
hb_chan_lp,die_area_um2,75558.9
hb_chan_lp,excepted_endpoints,1066
hb_chan_lp,exceptions,12
hb_chan_lp,hold_slack_ns,0.043908
hb_chan_lp,max_delays_ns,32.8595
hb_chan_lp,period_ns,8.573
hb_chan_lp,power_mw,1.83261
hb_chan_lp,setup_slack_ns,0.512062
hb_chan_lp,synth_cells,2365
hb_chan_lp,timed_endpoints,2901
hb_chan_lp,wire_length_um,80887.7
hingeback,bench_add_latency_cycles,5
hingeback,bench_bus_bytes_per_cycle,1
hingeback,cell_area_um2,734464
hingeback,core_area_um2,3.71988e+06
hingeback,die_area_um2,6.8121e+06
hingeback,excepted_endpoints,13796
hingeback,exceptions,26
hingeback,hold_slack_ns,0.030141
hingeback,max_delays_ns,28.573
hingeback,period_ns,8.573
hingeback,power_mw,185.568
hingeback,setup_slack_ns,0.109385
hingeback,synth_cells,36458
hingeback,timed_endpoints,37949
hingeback,wire_length_um,2.34183e+06
hingeback_eco,bench_add_latency_cycles,5
hingeback_eco,bench_bus_bytes_per_cycle,1
hingeback_eco,cell_area_um2,777717
hingeback_eco,core_area_um2,3.71988e+06
hingeback_eco,die_area_um2,6.8121e+06
hingeback_eco,excepted_endpoints,14244
hingeback_eco,exceptions,26
hingeback_eco,hold_slack_ns,0.047618
hingeback_eco,max_delays_ns,28.573
hingeback_eco,period_ns,8.573
hingeback_eco,power_mw,187.844
hingeback_eco,setup_slack_ns,0.111266
hingeback_eco,synth_cells,38982
hingeback_eco,timed_endpoints,39253
hingeback_eco,wire_length_um,2.58953e+06
hingeback_lp,bench_add_latency_cycles,5
hingeback_lp,bench_bus_bytes_per_cycle,1
hingeback_lp,cell_area_um2,769625
hingeback_lp,core_area_um2,3.79466e+06
hingeback_lp,die_area_um2,6.9169e+06
hingeback_lp,excepted_endpoints,15002
hingeback_lp,exceptions,24
hingeback_lp,hold_slack_ns,0.078834
hingeback_lp,max_delays_ns,28.573
hingeback_lp,period_ns,8.573
hingeback_lp,power_mw,138.433
hingeback_lp,setup_slack_ns,0.327804
hingeback_lp,synth_cells,37653
hingeback_lp,timed_endpoints,41789
hingeback_lp,wire_length_um,2.50817e+06
