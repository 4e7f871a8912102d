name,figure,value
pfc,bench_bop_accuracy,0.561
pfc,bench_bop_late,60
pfc,bench_bop_offset,3
pfc,bench_bop_sent,974
pfc,bench_bop_switch_on,1827
pfc,bench_bop_useful,546
pfc,bench_pf_accuracy,0.766
pfc,bench_pf_coverage,0.408
pfc,bench_pf_degree,12
pfc,bench_pf_late,138
pfc,bench_pf_stream_coverage,0.506
pfc,bench_pf_useful,489
pfc,bench_return_burst_cycles,34
pfc,bench_rsp_gbps,32
pfc,bench_rsp_miss_gbps,32
pfc,bench_rsp_miss_nt_gbps,32
pfc,bench_set_fill_rereads,0
pfc,bench_spp_ahead_useful,205
pfc,bench_spp_conf_far,0
pfc,bench_spp_depth12_useful,120
pfc,bench_spp_depth4_useful,120
pfc,bench_spp_depth_turns12_sent,66
pfc,bench_spp_depth_turns4_sent,62
pfc,bench_spp_owner_far,0
pfc,cell_area_um2,12636.5
pfc,core_area_um2,35270.7
pfc,die_area_um2,36947.6
pfc,excepted_endpoints,224
pfc,exceptions,14
pfc,hold_slack_ns,0.004024
pfc,max_delays_ns,1.176
pfc,period_ns,1.176
pfc,power_mw,88.3463
pfc,setup_slack_ns,0.019237
pfc,synth_cells,67554
pfc,timed_endpoints,68034
pfc,wire_length_um,720074
