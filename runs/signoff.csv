name,figure,value
kenitra_bpc,bench_filter_update_cycles,512
kenitra_bpc,bench_loop_delay_cycles,67
kenitra_bpc,cell_area_um2,1.75434e+06
kenitra_bpc,core_area_um2,5.07122e+06
kenitra_bpc,die_area_um2,5.21027e+06
kenitra_bpc,excepted_endpoints,50730
kenitra_bpc,exceptions,16
kenitra_bpc,hold_slack_ns,0.073478
kenitra_bpc,max_delays_ns,8.3
kenitra_bpc,period_ns,8.333
kenitra_bpc,power_mw,67.7611
kenitra_bpc,setup_slack_ns,-0.392743
kenitra_bpc,synth_cells,86101
kenitra_bpc,timed_endpoints,111018
kenitra_bpc,wire_length_um,6.63217e+06
