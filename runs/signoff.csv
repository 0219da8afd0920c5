name,figure,value
kenitra_bpc,bench_filter_update_cycles,512
kenitra_bpc,bench_loop_delay_cycles,64
kenitra_bpc,cell_area_um2,1.65115e+06
kenitra_bpc,core_area_um2,4.79483e+06
kenitra_bpc,die_area_um2,4.93003e+06
kenitra_bpc,excepted_endpoints,45906
kenitra_bpc,exceptions,16
kenitra_bpc,hold_slack_ns,-0.277731
kenitra_bpc,max_delays_ns,8.3
kenitra_bpc,period_ns,8.333
kenitra_bpc,power_mw,88.0304
kenitra_bpc,setup_slack_ns,-8.71015
kenitra_bpc,synth_cells,158028
kenitra_bpc,timed_endpoints,106495
kenitra_bpc,wire_length_um,5.49421e+06
