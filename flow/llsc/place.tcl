# llsc global placement, scan stitching, repair and detailed placement

source flow/llsc/setup.tcl
source flow/llsc/scan.tcl
read_top
read_db $build/floorplan.odb
kit_settings
read_sdc sdc/llsc/flow.sdc

# global placement
# The hub has room to spare, so the top's cells are spread to a density of 0.35. At 0.6 they crowded east of
# the index macros, where a read-mux path from core status into axil_rdata kept only 1 ps of slack.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.35 -pad_left 1 -pad_right 1

# Eight chains, ctl_clk flops first. A synchroniser's first stage may feed only its second stage, so the
# two stand together in one chain.
scan_stitch_clocks 8 {ctl_clk clk} DLLx1_ASAP7_75t_L scan_in scan_out [list {*u_sync*stage\[0\]*}] \
  $build/scan_chains.txt
write_stage global

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# setup repair
repair_timing -setup -setup_margin 10 -repair_tns 100

# detailed placement
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement
global_connect
write_stage place

# reports at the slow corner
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay max -scenes ss -through [get_pins u_part*/*] -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $reports/place_setup_partitions.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# congestion from a trial global route, not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
write_db $build/place_groute.odb

# SLVT share, held to the specification's 35%
check_vt_share SL 35
