# llsc fill, final database and timing from extracted parasitics

source flow/llsc/setup.tcl
read_top
read_db $build/eco_vt.odb
kit_settings
set reports $build/reports

# Filler cells carry only the rails, so they can go in after routing. Each flavour needs its own, to
# match its neighbours' implant.
filler_placement [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement
write_stage final
write_def $build/final.def
write_verilog $build/final.v

# timing from the extracted wires, read for each corner
set ::clock_tree_built 1
read_sdc sdc/llsc/flow.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/final_hold.txt
report_checks -path_delay min -scenes ss -group_path_count 10 > $reports/final_hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
foreach clock {clk ctl_clk} {
  puts "mean clock arrival $clock: [mean_clock_arrival $clock ss] at ss, [mean_clock_arrival $clock ff] at ff"
}
report_design_area
