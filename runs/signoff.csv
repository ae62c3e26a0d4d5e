name,figure,value
tmu_slice,cell_area_um2,1684.4
tmu_slice,core_area_um2,5585.66
tmu_slice,die_area_um2,5721.89
tmu_slice,excepted_endpoints,0
tmu_slice,exceptions,2
tmu_slice,hold_slack_ns,0.005674
tmu_slice,period_ns,1
tmu_slice,power_mw,12.3509
tmu_slice,setup_slack_ns,0.016278
tmu_slice,synth_cells,13328
tmu_slice,timed_endpoints,4358
tmu_slice,wire_length_um,81608.3
