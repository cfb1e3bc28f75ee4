# llsc global route, then repair against its parasitics

source flow/llsc/setup.tcl
read_top
read_db $build/clock.odb
kit_settings
set ::clock_tree_built 1
read_sdc sdc/llsc/flow.sdc
set_propagated_clock [all_clocks]
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signals reach M7 over the partitions, whose abstracts block M1 to M6. M1 only reaches the cell pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose

# clock trim
# Placement parasitics put the top's registers 56 ps and the partition pins 24 ps later than the routed
# second build showed, so the two are brought together again with global-route parasitics: the early
# partition pins get delay buffers, and when the partitions are late, both register trees get them at
# their roots. Each trim is routed afresh and measured again, and once more after repair.
source flow/llsc/clock_procs.tcl
set insertion [part_insertion]
# insert_buffer legalises each new buffer, which stops with SIGFPE in the detailed placer until the
# placer has run once in the session.
detailed_placement
for {set trim 0} {$trim < 3} {incr trim} {
  estimate_parasitics -global_routing
  if {[clock_trim $insertion "clock trim $trim"] == 0} break
  detailed_placement
  global_route -congestion_iterations 100 -verbose
}

# timing at global route
estimate_parasitics -global_routing
# partition input buffers
# Each partition data input whose slew at SS runs over 70% of its view's limit gets a BUFx4 of its own
# just outside the pin-access band, so that the pin sees about the slew that the partition was built
# for. Repair alone left 51 partition pins of the third build at up to 116 ps against 20 to 28 ps; on its
# global-route database this step put 98 buffers in and left none over.
set channel [open $part_views/llsc_part_SS.lib]
set text [read $channel]
close $channel
if {![regexp {pin\("rst"\)\s*\{\s*direction : input;\s*max_transition : ([0-9.]+);} $text -> input_limit]} {
  error "no input slew limit in $part_views/llsc_part_SS.lib"
}
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llsc_part"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[get_property [get_pins $pin] slew_max] < 0.7 * $input_limit} continue
    lassign [$iterm getAvgXY] found x y
    set offset [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? -2.6 : 2.6}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $offset}]] \
      -buffer_name pinbuf_$pin_buffers -net_name pinbuf_net_$pin_buffers
    incr pin_buffers
  }
}
puts "partition input buffers: $pin_buffers at [format %.1f [expr {0.7 * $input_limit}]] ps and over"
# Repair leaves them alone until the stage is written: on the seventh build the setup repair took
# the one before u_part3/scan_in[5] out, and the BUFx12f that drove the pin from 22 um away gave it
# 26.9 ps at SS against the view's 24.1 ps at sign-off.
set_dont_touch [get_cells pinbuf_*]
detailed_placement
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/groute_setup_before.txt

# repair
# The router's incremental mode is not used: on the second top build it stopped repair with GRT-0228
# (an edge's usage at 65,535, a count run below zero while guides were restored). The repaired
# design is routed again from the start instead.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 5
# Release 1.0's global-route estimate read hold up to 33 ps above extraction on shift paths between
# leaves and on data paths, and signed off at +15.6 ps with 25 ps here. Shift paths inside a leaf
# share the clock path to the leaf and get 12 ps (record llsc_hold_margin).
repair_hold_leaves 25 12 -max_buffer_percent 35
detailed_placement
check_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_repair.rpt -verbose
# A last trim after repair and the fresh route, which moved the partition pins by up to 30 ps on the third
# build.
estimate_parasitics -global_routing
if {[clock_trim $insertion "clock trim after repair"] > 0} {
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_trim.rpt -verbose
}
# Hold once more after the last trim. The third build repaired hold before its trims and signed off
# at +4.3 ps against the flow's 25 ps margin.
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_hold_leaves 25 12 -max_buffer_percent 35
detailed_placement
check_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion_hold.rpt -verbose
unset_dont_touch [get_cells pinbuf_*]
write_stage groute

# reports
estimate_parasitics -global_routing
foreach clock {clk ctl_clk} {
  puts [format "%s registers: mean arrival %.1f ps" $clock [mean_arrival [top_sinks $clock]]]
}
foreach pin [part_pins] {
  puts [format "partition clock pin %s: %.1f ps" $pin [arrival $pin]]
}
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/groute_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/groute_hold.txt
report_checks -path_delay min -scenes ss -group_path_count 10 > $reports/groute_hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area
check_vt_share SL 35
