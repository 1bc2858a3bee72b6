name,figure,value
amf_chip,bench_peak_end_ns,1.60696e+06
amf_chip,bench_peak_start_ns,1.53869e+06
amf_chip,bench_solve24_cycles,2643
amf_chip,bench_solve64_cycles,14400
amf_chip,bench_sweep24_cycles,24590
amf_chip,bench_sweep64_cycles,65550
amf_chip,cell_area_um2,859071
amf_chip,core_area_um2,3.46928e+06
amf_chip,die_area_um2,6.70482e+06
amf_chip,excepted_endpoints,22826
amf_chip,exceptions,34
amf_chip,hold_slack_ns,-3.53159
amf_chip,max_delays_ns,8.68
amf_chip,multicycles,3
amf_chip,period_ns,8.68
amf_chip,power_mw,81.0062
amf_chip,setup_slack_ns,-0.775189
amf_chip,synth_cells,87766
amf_chip,timed_endpoints,48094
amf_chip,wire_length_um,2.82957e+06
