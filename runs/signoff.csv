name,figure,value
acq_engine,bench_hypotheses,2048
acq_engine,cell_area_um2,1.20986e+06
acq_engine,core_area_um2,4.1208e+06
acq_engine,die_area_um2,4.21483e+06
acq_engine,excepted_endpoints,1568
acq_engine,exceptions,20
acq_engine,hold_slack_ns,0.065727
acq_engine,max_delays_ns,8
acq_engine,period_ns,8.695
acq_engine,power_mw,63.6464
acq_engine,setup_slack_ns,1.16537
acq_engine,synth_cells,108216
acq_engine,timed_endpoints,38808
acq_engine,wire_length_um,3.40085e+06
acq_engine_125,bench_hypotheses,2048
acq_engine_125,cell_area_um2,1.20986e+06
acq_engine_125,core_area_um2,4.1208e+06
acq_engine_125,die_area_um2,4.21483e+06
acq_engine_125,excepted_endpoints,1568
acq_engine_125,exceptions,20
acq_engine_125,hold_slack_ns,0.065727
acq_engine_125,max_delays_ns,8
acq_engine_125,period_ns,8
acq_engine_125,power_mw,65.7156
acq_engine_125,setup_slack_ns,0.470368
acq_engine_125,synth_cells,108216
acq_engine_125,timed_endpoints,38808
acq_engine_125,wire_length_um,3.40085e+06
acq_engine_125_b,bench_hypotheses,2048
acq_engine_125_b,cell_area_um2,1.21035e+06
acq_engine_125_b,core_area_um2,4.1208e+06
acq_engine_125_b,die_area_um2,4.21483e+06
acq_engine_125_b,excepted_endpoints,1568
acq_engine_125_b,exceptions,20
acq_engine_125_b,hold_slack_ns,0.065727
acq_engine_125_b,max_delays_ns,8
acq_engine_125_b,period_ns,8
acq_engine_125_b,power_mw,65.7565
acq_engine_125_b,setup_slack_ns,0.470368
acq_engine_125_b,synth_cells,108216
acq_engine_125_b,timed_endpoints,38808
acq_engine_125_b,wire_length_um,3.47616e+06
acq_engine_b,bench_hypotheses,2048
acq_engine_b,cell_area_um2,1.21035e+06
acq_engine_b,core_area_um2,4.1208e+06
acq_engine_b,die_area_um2,4.21483e+06
acq_engine_b,excepted_endpoints,1568
acq_engine_b,exceptions,20
acq_engine_b,hold_slack_ns,0.065727
acq_engine_b,max_delays_ns,8
acq_engine_b,period_ns,8.695
acq_engine_b,power_mw,63.6858
acq_engine_b,setup_slack_ns,1.16537
acq_engine_b,synth_cells,108216
acq_engine_b,timed_endpoints,38808
acq_engine_b,wire_length_um,3.47616e+06
