name,figure,value
pfc,bench_bop_accuracy,0.567
pfc,bench_bop_late,58
pfc,bench_bop_offset,3
pfc,bench_bop_sent,969
pfc,bench_bop_switch_on,1827
pfc,bench_bop_useful,549
pfc,bench_pf_accuracy,0.79
pfc,bench_pf_coverage,0.407
pfc,bench_pf_degree,12
pfc,bench_pf_late,117
pfc,bench_pf_stream_coverage,0.504
pfc,bench_pf_useful,508
pfc,bench_return_burst_cycles,34
pfc,bench_rsp_gbps,32
pfc,bench_rsp_miss_gbps,32
pfc,bench_rsp_miss_nt_gbps,32
pfc,bench_set_fill_rereads,0
pfc,bench_spp_ahead_useful,208
pfc,bench_spp_conf_far,0
pfc,bench_spp_depth12_useful,120
pfc,bench_spp_depth4_useful,120
pfc,bench_spp_depth_turns12_sent,66
pfc,bench_spp_depth_turns4_sent,62
pfc,bench_spp_owner_far,0
pfc,bench_spp_pair_unsampled_useful,215
pfc,bench_spp_pair_useful,225
pfc,cell_area_um2,13048.3
pfc,core_area_um2,36523.2
pfc,die_area_um2,36947.6
pfc,excepted_endpoints,224
pfc,exceptions,14
pfc,hold_slack_ns,0.004126
pfc,max_delays_ns,1.176
pfc,period_ns,1.176
pfc,power_mw,89.1274
pfc,setup_slack_ns,0.033014
pfc,synth_cells,70652
pfc,timed_endpoints,69876
pfc,wire_length_um,728963
