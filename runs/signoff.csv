name,figure,value
acq_part,bench_power_from_ns,722767
acq_part,bench_power_to_ns,5.36549e+06
acq_part,bench_sweep_cycles,262682
acq_part,cell_area_um2,479764
acq_part,core_area_um2,1.24876e+06
acq_part,die_area_um2,1.26616e+06
acq_part,excepted_endpoints,226
acq_part,exceptions,8
acq_part,hold_slack_ns,0.053
acq_part,max_delays_ns,8
acq_part,period_ns,8.695
acq_part,power_mw,27.2786
acq_part,setup_slack_ns,1.2082
acq_part,synth_cells,29719
acq_part,timed_endpoints,11275
acq_part,wire_length_um,1.21029e+06
acq_top,bench_power_from_ns,722767
acq_top,bench_power_to_ns,5.36549e+06
acq_top,bench_sweep_cycles,262682
acq_top,cell_area_um2,327828
acq_top,core_area_um2,8.68169e+06
acq_top,die_area_um2,8.76766e+06
acq_top,excepted_endpoints,1637
acq_top,exceptions,22
acq_top,hold_slack_ns,0.070944
acq_top,max_delays_ns,8
acq_top,period_ns,8.695
acq_top,power_mw,129.817
acq_top,setup_slack_ns,0.368646
acq_top,synth_cells,12117
acq_top,timed_endpoints,14387
acq_top,wire_length_um,1.54298e+06
