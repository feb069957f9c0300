name,figure,value
itm_slice,bench_slice_cells_per_kcycle,500
itm_slice,bench_spread_cells_per_kcycle,500
itm_slice,cell_area_um2,6714.89
itm_slice,core_area_um2,33330.5
itm_slice,die_area_um2,33828.8
itm_slice,excepted_endpoints,0
itm_slice,exceptions,4
itm_slice,hold_slack_ns,0.004677
itm_slice,period_ns,1.25
itm_slice,power_mw,69.5266
itm_slice,setup_slack_ns,0.076307
itm_slice,synth_cells,29556
itm_slice,timed_endpoints,44336
itm_slice,wire_length_um,584040
