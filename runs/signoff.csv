name,figure,value
pfc,bench_bop_accuracy,0.565
pfc,bench_bop_late,54
pfc,bench_bop_offset,3
pfc,bench_bop_sent,983
pfc,bench_bop_switch_on,1827
pfc,bench_bop_useful,555
pfc,bench_pf_accuracy,0.803
pfc,bench_pf_coverage,0.409
pfc,bench_pf_degree,12
pfc,bench_pf_late,109
pfc,bench_pf_stream_coverage,0.507
pfc,bench_pf_useful,519
pfc,bench_return_burst_cycles,34
pfc,bench_rsp_gbps,32
pfc,bench_rsp_miss_gbps,32
pfc,bench_rsp_miss_nt_gbps,32
pfc,bench_set_fill_rereads,0
pfc,bench_spp_ahead_useful,210
pfc,bench_spp_conf_far,0
pfc,bench_spp_depth12_useful,120
pfc,bench_spp_depth4_useful,120
pfc,bench_spp_depth_turns12_sent,66
pfc,bench_spp_depth_turns4_sent,62
pfc,bench_spp_fast_alone_sent,191
pfc,bench_spp_fast_sent,177
pfc,bench_spp_fast_unsampled_sent,180
pfc,bench_spp_owner_far,0
pfc,bench_spp_pair_unsampled_useful,230
pfc,bench_spp_pair_useful,225
pfc,cell_area_um2,13119.2
pfc,core_area_um2,36313
pfc,die_area_um2,36947.6
pfc,excepted_endpoints,224
pfc,exceptions,14
pfc,hold_slack_ns,0.000782
pfc,max_delays_ns,1.176
pfc,period_ns,1.176
pfc,power_mw,89.5127
pfc,setup_slack_ns,0.009129
pfc,synth_cells,71706
pfc,timed_endpoints,69894
pfc,wire_length_um,759005
