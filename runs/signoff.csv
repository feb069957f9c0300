name,figure,value
itm_distributor,bench_slice_cells_per_kcycle,500
itm_distributor,bench_spread_cells_per_kcycle,500
itm_distributor,cell_area_um2,4714.09
itm_distributor,core_area_um2,30781.3
itm_distributor,die_area_um2,31271.8
itm_distributor,excepted_endpoints,0
itm_distributor,exceptions,4
itm_distributor,hold_slack_ns,0.006899
itm_distributor,period_ns,1.25
itm_distributor,power_mw,61.6922
itm_distributor,setup_slack_ns,0.022077
itm_distributor,synth_cells,20173
itm_distributor,timed_endpoints,30352
itm_distributor,wire_length_um,908222
itm_slice,bench_slice_cells_per_kcycle,500
itm_slice,bench_spread_cells_per_kcycle,500
itm_slice,cell_area_um2,6295.41
itm_slice,core_area_um2,33341.8
itm_slice,die_area_um2,33845.6
itm_slice,excepted_endpoints,0
itm_slice,exceptions,4
itm_slice,hold_slack_ns,0.006502
itm_slice,period_ns,1.25
itm_slice,power_mw,55.5318
itm_slice,setup_slack_ns,0.031094
itm_slice,synth_cells,29652
itm_slice,timed_endpoints,43166
itm_slice,wire_length_um,618312
vervain_itm,bench_slice_cells_per_kcycle,500
vervain_itm,bench_spread_cells_per_kcycle,500
vervain_itm,cell_area_um2,905.724
vervain_itm,core_area_um2,229564
vervain_itm,die_area_um2,229659
vervain_itm,excepted_endpoints,8
vervain_itm,exceptions,8
vervain_itm,hold_slack_ns,0.005856
vervain_itm,max_delays_ns,3.75
vervain_itm,period_ns,1.25
vervain_itm,power_mw,287.163
vervain_itm,setup_slack_ns,0.064287
vervain_itm,synth_cells,1881
vervain_itm,timed_endpoints,11076
vervain_itm,wire_length_um,232331
