name,figure,value
lipari_demod,bench_drain_cycles,16393
lipari_demod,bench_drain_end_ns,996329
lipari_demod,bench_drain_start_ns,854037
lipari_demod,bench_mbist_cycles,5181
lipari_demod,bench_mbist_end_ns,58886
lipari_demod,bench_mbist_start_ns,13911
lipari_demod,cell_area_um2,1.40146e+06
lipari_demod,core_area_um2,5.29099e+06
lipari_demod,die_area_um2,1.01453e+07
lipari_demod,excepted_endpoints,19516
lipari_demod,exceptions,17
lipari_demod,hold_slack_ns,0.036712
lipari_demod,max_delays_ns,8.68
lipari_demod,multicycles,1
lipari_demod,period_ns,8.68
lipari_demod,power_mw,102.837
lipari_demod,setup_slack_ns,0.034032
lipari_demod,synth_cells,114068
lipari_demod,timed_endpoints,120466
lipari_demod,wire_length_um,4.93384e+06
