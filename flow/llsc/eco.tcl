# llsc timing ECO on the routed database, in three sessions: ECO_STEP find and apply swap threshold
# voltages; cells then resizes and inserts cells and routes the changed nets alone.

source flow/llsc/setup.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
read_top
set reports $build/reports

proc extracted_timing {spef} {
  global platform
  set ::clock_tree_built 1
  read_sdc sdc/llsc/flow.sdc
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

switch $::env(ECO_STEP) {
  find {
    read_db $build/route.odb
    kit_settings
    set ::clock_tree_built 1
    read_sdc sdc/llsc/flow.sdc
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/route.spef
    eco_find_swaps $build/route.spef 8 $build/eco_swaps.txt
  }
  apply {
    read_db $build/route.odb
    kit_settings
    eco_apply_swaps $build/eco_swaps.txt
    write_stage eco_swaps
  }
  cells {
    # The swaps leave every wire as it was, so the routed SPEF still holds. Extracting here would drop
    # the router's patches from the database before the ECO's route, which then read 1,027,216 markers
    # in its first pass and stopped on a broken ctl_clk net.
    read_db $build/eco_swaps.odb
    kit_settings
    set ::clock_tree_built 1
    read_sdc sdc/llsc/flow.sdc
    set_propagated_clock [all_clocks]
    foreach corner {ss ff} {
      read_spef -corner $corner $build/route.spef
    }
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_before.txt

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    eco_route_begin

    # slew and capacitance, partition input pins against their views' limits too
    repair_design -slew_margin 10 -cap_margin 10
    eco_size_drivers
    repair_timing -setup -setup_margin 5

    # hold, with the margin that sign-off's extraction leaves at the partition
    unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
    repair_timing -hold -hold_margin 15
    eco_hold_pins 13 HB2xp67_ASAP7_75t_R eco_hold
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    eco_route_legalize
    eco_route_global
    set_thread_count 10
    set new [eco_route_detailed $reports/eco_drc.rpt 10 $reports/droute_drc.rpt]
    if {$new > 0} {
      puts "eco route: WARNING $new router markers beyond the route stage's"
    }
    write_stage eco

    # timing after, from the wires extracted again once the database is written
    extracted_timing $build/eco.spef
    report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/eco_setup.txt
    report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/eco_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
    check_vt_share SL 35
  }
}
