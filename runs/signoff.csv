name,figure,value
pfc,bench_bop_accuracy,0.558
pfc,bench_bop_late,64
pfc,bench_bop_offset,3
pfc,bench_bop_sent,967
pfc,bench_bop_switch_on,1827
pfc,bench_bop_useful,540
pfc,bench_pf_accuracy,0.675
pfc,bench_pf_coverage,0.387
pfc,bench_pf_degree,8
pfc,bench_pf_late,190
pfc,bench_pf_stream_coverage,0.48
pfc,bench_pf_useful,405
pfc,bench_rsp_gbps,32
pfc,bench_rsp_miss_gbps,32
pfc,cell_area_um2,12465.1
pfc,core_area_um2,35270.7
pfc,die_area_um2,36947.6
pfc,excepted_endpoints,224
pfc,exceptions,14
pfc,hold_slack_ns,0.002062
pfc,max_delays_ns,1.176
pfc,period_ns,1.176
pfc,power_mw,87.2085
pfc,setup_slack_ns,0.026674
pfc,synth_cells,65826
pfc,timed_endpoints,67128
pfc,wire_length_um,725243
