source flow/scripts/open.tcl

# the top's share of the paths at the slice ports, for the slice's budgets:
# request and fill registers at the centre to the slice inputs, and the
# slice outputs through the return crossbar's select to its registers
open_stage 5_dpl
estimate_parasitics -placement
set file $level_build/reports/slice_ports.txt

set inputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == input && name != clk && name != scan_en"]
set outputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == output"]
report_checks -to $inputs -path_delay max -format full -fields {capacitance slew} -digits 1 > $file
report_checks -through $outputs -path_delay max -format full -fields {capacitance slew} -digits 1 >> $file
report_checks -to $inputs -path_delay min -format full -digits 1 >> $file
