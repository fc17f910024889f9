name,figure,value
cep_quad-base,bench_column_events_per_cycle,2
cep_quad-base,bench_cycles,24946
cep_quad-base,bench_mbist_cycles,5128
cep_quad-base,bench_one_bank_events_per_cycle,1
cep_quad-base,bench_peak_busy_from_ns,22681
cep_quad-base,bench_peak_busy_to_ns,161886
cep_quad-base,bench_peak_events_per_cycle,4
cep_quad-base,bench_shared_bank_events_per_cycle,1
cep_quad-base,bench_sustained_events_per_cycle,4
cep_quad-base,cell_area_um2,163093
cep_quad-base,core_area_um2,347011
cep_quad-base,die_area_um2,362419
cep_quad-base,excepted_endpoints,6036
cep_quad-base,exceptions,11
cep_quad-base,hold_slack_ns,0.089993
cep_quad-base,max_delays_ns,8
cep_quad-base,period_ns,8.7
cep_quad-base,power_mw,14.253
cep_quad-base,setup_slack_ns,1.89071
cep_quad-base,synth_cells,6758
cep_quad-base,timed_endpoints,20216
cep_quad-base,wire_length_um,361626
cep_quad-compact,aspect,1.15487
cep_quad-compact,bench_column_events_per_cycle,2
cep_quad-compact,bench_cycles,24946
cep_quad-compact,bench_mbist_cycles,5128
cep_quad-compact,bench_one_bank_events_per_cycle,1
cep_quad-compact,bench_peak_busy_from_ns,22681
cep_quad-compact,bench_peak_busy_to_ns,161886
cep_quad-compact,bench_peak_events_per_cycle,4
cep_quad-compact,bench_shared_bank_events_per_cycle,1
cep_quad-compact,bench_sustained_events_per_cycle,4
cep_quad-compact,cell_area_um2,167143
cep_quad-compact,core_area_um2,346449
cep_quad-compact,die_area_um2,361443
cep_quad-compact,excepted_endpoints,6076
cep_quad-compact,exceptions,11
cep_quad-compact,hold_slack_ns,0.089068
cep_quad-compact,max_delays_ns,8
cep_quad-compact,period_ns,8.7
cep_quad-compact,power_mw,14.5442
cep_quad-compact,setup_slack_ns,1.92706
cep_quad-compact,synth_cells,6904
cep_quad-compact,timed_endpoints,20314
cep_quad-compact,wire_length_um,352922
cep_quad-g125,aspect,1.15487
cep_quad-g125,bench_column_events_per_cycle,2
cep_quad-g125,bench_cycles,25462
cep_quad-g125,bench_mbist_cycles,5128
cep_quad-g125,bench_one_bank_events_per_cycle,1
cep_quad-g125,bench_peak_busy_from_ns,20857
cep_quad-g125,bench_peak_busy_to_ns,148861
cep_quad-g125,bench_peak_events_per_cycle,4
cep_quad-g125,bench_shared_bank_events_per_cycle,1
cep_quad-g125,bench_sustained_events_per_cycle,4
cep_quad-g125,cell_area_um2,163940
cep_quad-g125,core_area_um2,346449
cep_quad-g125,die_area_um2,361443
cep_quad-g125,excepted_endpoints,6076
cep_quad-g125,exceptions,11
cep_quad-g125,hold_slack_ns,0.084326
cep_quad-g125,max_delays_ns,7.9
cep_quad-g125,period_ns,8
cep_quad-g125,power_mw,15.5446
cep_quad-g125,setup_slack_ns,1.20665
cep_quad-g125,synth_cells,6758
cep_quad-g125,timed_endpoints,20306
cep_quad-g125,wire_length_um,350890
cep_quad-lp,aspect,1.15487
cep_quad-lp,bench_column_events_per_cycle,2
cep_quad-lp,bench_cycles,24946
cep_quad-lp,bench_mbist_cycles,5128
cep_quad-lp,bench_one_bank_events_per_cycle,1
cep_quad-lp,bench_peak_busy_from_ns,22681
cep_quad-lp,bench_peak_busy_to_ns,161886
cep_quad-lp,bench_peak_events_per_cycle,4
cep_quad-lp,bench_shared_bank_events_per_cycle,1
cep_quad-lp,bench_sustained_events_per_cycle,4
cep_quad-lp,cell_area_um2,164114
cep_quad-lp,core_area_um2,346449
cep_quad-lp,die_area_um2,361443
cep_quad-lp,excepted_endpoints,6076
cep_quad-lp,exceptions,11
cep_quad-lp,hold_slack_ns,0.085258
cep_quad-lp,max_delays_ns,8
cep_quad-lp,period_ns,8.7
cep_quad-lp,power_mw,13.6073
cep_quad-lp,setup_slack_ns,1.55072
cep_quad-lp,synth_cells,6758
cep_quad-lp,timed_endpoints,20306
cep_quad-lp,wire_length_um,351660
cep_top-base,bench_column_events_per_cycle,2
cep_top-base,bench_cycles,24946
cep_top-base,bench_mbist_cycles,5128
cep_top-base,bench_one_bank_events_per_cycle,1
cep_top-base,bench_peak_busy_from_ns,22681
cep_top-base,bench_peak_busy_to_ns,161886
cep_top-base,bench_peak_events_per_cycle,4
cep_top-base,bench_shared_bank_events_per_cycle,1
cep_top-base,bench_sustained_events_per_cycle,4
cep_top-base,cell_area_um2,576096
cep_top-base,core_area_um2,5.25426e+06
cep_top-base,die_area_um2,5.55037e+06
cep_top-base,excepted_endpoints,23852
cep_top-base,exceptions,16
cep_top-base,hold_slack_ns,0.063667
cep_top-base,max_delays_ns,8
cep_top-base,period_ns,8.7
cep_top-base,power_mw,102.779
cep_top-base,setup_slack_ns,1.6907
cep_top-base,synth_cells,16849
cep_top-base,timed_endpoints,80260
cep_top-base,wire_length_um,2.14318e+06
cep_top-compact,aspect,1.55874
cep_top-compact,bench_column_events_per_cycle,2
cep_top-compact,bench_cycles,24946
cep_top-compact,bench_mbist_cycles,5128
cep_top-compact,bench_one_bank_events_per_cycle,1
cep_top-compact,bench_peak_busy_from_ns,22681
cep_top-compact,bench_peak_busy_to_ns,161886
cep_top-compact,bench_peak_events_per_cycle,4
cep_top-compact,bench_shared_bank_events_per_cycle,1
cep_top-compact,bench_sustained_events_per_cycle,4
cep_top-compact,cell_area_um2,617237
cep_top-compact,core_area_um2,4.60277e+06
cep_top-compact,die_area_um2,4.89894e+06
cep_top-compact,excepted_endpoints,30295
cep_top-compact,exceptions,17
cep_top-compact,hold_slack_ns,0.080646
cep_top-compact,max_delays_ns,8
cep_top-compact,period_ns,8.7
cep_top-compact,power_mw,107.608
cep_top-compact,setup_slack_ns,1.03386
cep_top-compact,synth_cells,16853
cep_top-compact,timed_endpoints,87093
cep_top-compact,wire_length_um,2.80362e+06
cep_top-eco,aspect,1.55874
cep_top-eco,bench_column_events_per_cycle,2
cep_top-eco,bench_cycles,24946
cep_top-eco,bench_mbist_cycles,5128
cep_top-eco,bench_one_bank_events_per_cycle,1
cep_top-eco,bench_peak_busy_from_ns,22681
cep_top-eco,bench_peak_busy_to_ns,161886
cep_top-eco,bench_peak_events_per_cycle,4
cep_top-eco,bench_shared_bank_events_per_cycle,1
cep_top-eco,bench_sustained_events_per_cycle,4
cep_top-eco,cell_area_um2,601660
cep_top-eco,core_area_um2,4.60277e+06
cep_top-eco,die_area_um2,4.89894e+06
cep_top-eco,excepted_endpoints,24036
cep_top-eco,exceptions,16
cep_top-eco,hold_slack_ns,0.065138
cep_top-eco,max_delays_ns,8
cep_top-eco,period_ns,8.7
cep_top-eco,power_mw,106.25
cep_top-eco,setup_slack_ns,1.50511
cep_top-eco,synth_cells,16819
cep_top-eco,timed_endpoints,80632
cep_top-eco,wire_length_um,2.70617e+06
cep_top-g125,aspect,1.55874
cep_top-g125,bench_column_events_per_cycle,2
cep_top-g125,bench_cycles,25462
cep_top-g125,bench_mbist_cycles,5128
cep_top-g125,bench_one_bank_events_per_cycle,1
cep_top-g125,bench_peak_busy_from_ns,20857
cep_top-g125,bench_peak_busy_to_ns,148861
cep_top-g125,bench_peak_events_per_cycle,4
cep_top-g125,bench_shared_bank_events_per_cycle,1
cep_top-g125,bench_sustained_events_per_cycle,4
cep_top-g125,cell_area_um2,623032
cep_top-g125,core_area_um2,4.62989e+06
cep_top-g125,die_area_um2,4.89894e+06
cep_top-g125,excepted_endpoints,24040
cep_top-g125,exceptions,16
cep_top-g125,hold_slack_ns,0.062095
cep_top-g125,max_delays_ns,14.9
cep_top-g125,period_ns,8
cep_top-g125,power_mw,116.495
cep_top-g125,setup_slack_ns,0.597778
cep_top-g125,synth_cells,16985
cep_top-g125,timed_endpoints,80640
cep_top-g125,wire_length_um,2.86078e+06
cep_top-lp,aspect,1.55874
cep_top-lp,bench_column_events_per_cycle,2
cep_top-lp,bench_cycles,24946
cep_top-lp,bench_mbist_cycles,5128
cep_top-lp,bench_one_bank_events_per_cycle,1
cep_top-lp,bench_peak_busy_from_ns,22681
cep_top-lp,bench_peak_busy_to_ns,161886
cep_top-lp,bench_peak_events_per_cycle,4
cep_top-lp,bench_shared_bank_events_per_cycle,1
cep_top-lp,bench_sustained_events_per_cycle,4
cep_top-lp,cell_area_um2,635561
cep_top-lp,core_area_um2,4.5888e+06
cep_top-lp,die_area_um2,4.89894e+06
cep_top-lp,excepted_endpoints,24040
cep_top-lp,exceptions,16
cep_top-lp,hold_slack_ns,0.113638
cep_top-lp,max_delays_ns,8
cep_top-lp,period_ns,8.7
cep_top-lp,power_mw,101.684
cep_top-lp,setup_slack_ns,0.769063
cep_top-lp,synth_cells,16819
cep_top-lp,timed_endpoints,80640
cep_top-lp,wire_length_um,2.72018e+06
