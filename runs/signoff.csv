name,figure,value
frx_deinterleaver,bench_cycles,17110
frx_deinterleaver,bench_throughput_gbps,832.1
frx_deinterleaver,cell_area_um2,18368
frx_deinterleaver,core_area_um2,74672.9
frx_deinterleaver,die_area_um2,78354.8
frx_deinterleaver,excepted_endpoints,592
frx_deinterleaver,exceptions,30
frx_deinterleaver,hold_slack_ns,0.004942
frx_deinterleaver,max_delays_ns,15.9412
frx_deinterleaver,period_ns,0.941176
frx_deinterleaver,power_mw,192.51
frx_deinterleaver,setup_slack_ns,0.006529
frx_deinterleaver,synth_cells,98878
frx_deinterleaver,timed_endpoints,96382
frx_deinterleaver,wire_length_um,1.1749e+06
