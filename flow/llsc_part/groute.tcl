# llsc_part global route, then repair against its parasitics

source flow/llsc_part/setup.tcl
read_stage clock
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set reports $build/reports

# M1 only reaches the cell pins; the tree keeps to M4 and M5 as it was estimated.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose

# timing at global route
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/groute_setup_before.txt

# repair
# The setup margin covers the step from global-route estimates to extraction, which cost one path
# 5 ps more than a margin of 5 left (configuration state to a sub-bank's write gate).
global_route -start_incremental
# Extraction read a BUFx10 with 74 loads 14% slower than the estimate here (0.329 ns at FF against the
# 0.32 ns limit), so slew and capacitance get a quarter in hand.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 15
# The global-route estimate read hold up to 8.1 ps above extraction on release 1.0's partition, at
# every endpoint within 30 ps of a miss (record llsc_hold_margin), so shift paths inside a leaf get
# 9 ps. Every other path gets 6 ps more, since flat timing across the levels read hold inside the
# block 4 to 6 ps worse than the block alone. The partition inputs get more in the flow's constraints.
repair_hold_leaves 15 9
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
write_stage groute

# reports
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/groute_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/groute_hold.txt
report_checks -path_delay min -scenes ss -group_path_count 10 > $reports/groute_hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area
scan_report groute 9
check_vt_share SL 35
