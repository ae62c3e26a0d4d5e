# times in ps, capacitance in fF

# the block read flat: the top's constraints, and the slices' banks
source flow/sdc/tmu_shift.sdc

# the banks have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
