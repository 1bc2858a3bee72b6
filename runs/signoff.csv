name,figure,value
amf_chip,bench_peak_end_ns,1.60696e+06
amf_chip,bench_peak_start_ns,1.53869e+06
amf_chip,bench_solve24_cycles,2643
amf_chip,bench_solve64_cycles,14400
amf_chip,bench_sweep24_cycles,24590
amf_chip,bench_sweep64_cycles,65550
amf_chip,cell_area_um2,886187
amf_chip,core_area_um2,3.45648e+06
amf_chip,die_area_um2,6.6892e+06
amf_chip,die_aspect,1.25032
amf_chip,excepted_endpoints,28289
amf_chip,exceptions,35
amf_chip,hold_slack_ns,0.038805
amf_chip,max_delays_ns,8.68
amf_chip,multicycles,3
amf_chip,period_ns,8.68
amf_chip,power_mw,83.2353
amf_chip,setup_slack_ns,0.077959
amf_chip,signal_wire_above_metal5_um,3.49246e-10
amf_chip,synth_cells,87766
amf_chip,timed_endpoints,48100
amf_chip,wire_length_um,2.9249e+06
amf_chip-eco,bench_peak_end_ns,1.60696e+06
amf_chip-eco,bench_peak_start_ns,1.53869e+06
amf_chip-eco,bench_solve24_cycles,2643
amf_chip-eco,bench_solve64_cycles,14400
amf_chip-eco,bench_sweep24_cycles,24590
amf_chip-eco,bench_sweep64_cycles,65550
amf_chip-eco,cell_area_um2,886187
amf_chip-eco,core_area_um2,3.45648e+06
amf_chip-eco,die_area_um2,6.6892e+06
amf_chip-eco,die_aspect,1.25032
amf_chip-eco,excepted_endpoints,28291
amf_chip-eco,exceptions,35
amf_chip-eco,hold_slack_ns,0.033142
amf_chip-eco,max_delays_ns,8.68
amf_chip-eco,multicycles,3
amf_chip-eco,period_ns,8.68
amf_chip-eco,power_mw,83.24
amf_chip-eco,setup_slack_ns,0.075075
amf_chip-eco,signal_wire_above_metal5_um,-2.32831e-10
amf_chip-eco,synth_cells,87596
amf_chip-eco,timed_endpoints,48108
amf_chip-eco,wire_length_um,2.92721e+06
amf_chip4,bench_peak_end_ns,446715
amf_chip4,bench_peak_start_ns,372099
amf_chip4,bench_solve24_cycles,2643
amf_chip4,bench_solve64_cycles,14400
amf_chip4,bench_sweep24_cycles,12304
amf_chip4,bench_sweep64_cycles,32784
amf_chip4,cell_area_um2,1.05434e+06
amf_chip4,core_area_um2,3.90795e+06
amf_chip4,die_area_um2,7.30961e+06
amf_chip4,die_aspect,1.25021
amf_chip4,excepted_endpoints,32321
amf_chip4,exceptions,35
amf_chip4,hold_slack_ns,-0.759979
amf_chip4,max_delays_ns,8.68
amf_chip4,multicycles,3
amf_chip4,period_ns,8.68
amf_chip4,power_mw,95.9559
amf_chip4,setup_slack_ns,-1.11092
amf_chip4,signal_wire_above_metal5_um,-2.32831e-10
amf_chip4,synth_cells,113360
amf_chip4,timed_endpoints,54557
amf_chip4,wire_length_um,3.55027e+06
