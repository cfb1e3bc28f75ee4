# llsc timing ECO on the routed database: ECO_STEP find and apply swap threshold voltages; cells then
# resizes and inserts cells and routes the changed nets alone, in two rounds (ECO_ROUND 1 and 2).

source flow/llsc/setup.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl
source flow/llsc/eco_margin.tcl
read_top
set reports $build/reports

# Clock drivers whose register clock pins see more than the limit with the routed wires get the next
# size up, a size a sweep. The tree's own repair works with placement parasitics, and the fourth build
# left two clock pins at 61.7 ps at TT (64.6 ps at SS) against the 60 ps that sign-off allows.
proc eco_clock_slew {limit} {
  global upsizes
  set block [ord::get_db_block]
  set drivers {}
  foreach clock {clk ctl_clk} {
    lappend drivers {*}[clock_drivers [[$block findBTerm $clock] getNet]]
  }
  set sized {}
  for {set sweep 0} {$sweep < 6} {incr sweep} {
    set swaps 0
    foreach inst $drivers {
      set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
      set net [[$inst findITerm $output] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [is_tree_buffer $load] || [is_gate $load] || [[$load getMaster] isBlock]} continue
        lappend loads [list $iterm [get_property [get_pins [pin_name $iterm]] slew_max]]
      }
      set worst [tcl::mathfunc::max 0.0 {*}[lmap entry $loads {lindex $entry 1}]]
      if {$worst <= $limit} continue
      regexp {^(.*)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavour
      if {![dict exists $upsizes $size]} {
        # At its largest size, the driver hands the slow registers to a buffer of their own.
        set slow {}
        set sx 0.0
        set sy 0.0
        foreach entry $loads {
          lassign $entry iterm slew
          if {$slew <= 0.9 * $limit} continue
          lassign [$iterm getAvgXY] found x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          lappend slow [pin_name $iterm]
        }
        set count [llength $slow]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $slow \
          -location [list [um [expr {$sx / $count}]] [um [expr {$sy / $count}]]] \
          -buffer_name clkeco_$sweep -net_name clknet_eco_$sweep
        lappend sized [format "%s at its largest size (%.1f ps): %d registers behind a new buffer" \
          [$inst getName] $worst $count]
        incr swaps
        continue
      }
      replace_cell [get_cells [$inst getName]] [dict get $upsizes $size]_ASAP7_75t_$flavour
      lappend sized [format "%s %s (%.1f ps)" [$inst getName] $size $worst]
      incr swaps
    }
    if {$swaps == 0} break
  }
  puts "eco clock slew: [llength $sized] clock drivers sized up: [join $sized {, }]"
}

# Partition inputs over a share of their views' limit get a stronger driver. On the fourth build the
# first round's route lengthened u_part3/scan_in[3] to 32.4 ps against 28.26 ps after its repair.
proc eco_part_inputs {share} {
  global part_views
  set channel [open $part_views/llsc_part_SS.lib]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("rst"\)\s*\{\s*direction : input;\s*max_transition : ([0-9.]+);} $text -> limit]} {
    error "no input slew limit in $part_views/llsc_part_SS.lib"
  }
  set block [ord::get_db_block]
  set sized {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "llsc_part"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] <= $share * $limit} continue
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set cell [get_lib_cells -of_objects $driver]
      foreach candidate [eco_stronger_cells $cell] {
        replace_cell $driver $candidate
        if {[get_property $pin slew_max] <= $share * $limit} break
      }
      lappend sized [format "%s %s -> %s (%.1f ps, limit %.2f)" [get_full_name $pin] [get_name $cell] \
        [get_name [get_lib_cells -of_objects $driver]] [get_property $pin slew_max] $limit]
    }
  }
  puts "eco partition inputs: [llength $sized] drivers sized up: [join $sized {, }]"
}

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
    # The first round starts from the swaps, which leave every wire as it was, so the routed SPEF still
    # holds. The second starts from the first's database and SPEF, for what its route changed.
    # Extracting here would drop the router's patches from the database before the ECO's route, which
    # then read 1,027,216 markers in its first pass and stopped on a broken ctl_clk net.
    set round $::env(ECO_ROUND)
    set from [expr {$round == 1 ? "eco_swaps" : "eco"}]
    set spef [expr {$round == 1 ? "$build/route.spef" : "$build/eco.spef"}]
    read_db $build/$from.odb
    kit_settings
    set ::clock_tree_built 1
    read_sdc sdc/llsc/flow.sdc
    set_propagated_clock [all_clocks]
    partition_view_margin
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
    source flow/llsc/clock_procs.tcl
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_${round}_electrical_before.txt

    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    eco_route_begin

    # slew and capacitance, partition input pins against their views' limits too
    # repair_design sees no wire on the extracted nets (EST-0027), so the clean run's ECO drove 260 um
    # into P3 with five BUFx2, and with the routed source it stops on the router's guides (RSZ-0074).
    # It works on placement estimates here, and the extracted wires are read again after it, so that
    # only the nets that it made keep an estimate.
    estimate_parasitics -placement
    repair_design -slew_margin 10 -cap_margin 10
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
    eco_size_drivers
    eco_split_wires BUFx6f_ASAP7_75t_L 50 eco_repeater_$round
    eco_part_inputs 0.85
    eco_clock_slew 55.0
    # Buffer removal on these nets stopped the global router (GRT-0703) in a trial of this ECO, so the
    # setup repair sizes and swaps threshold voltages only.
    repair_timing -setup -setup_margin 5 -sequence vt_swap,sizeup

    # hold, with the margin that sign-off's extraction leaves at the partition
    # Shift paths inside a leaf get 9 ps, as in the partition. Global route left them at 12 ps by its
    # estimate, and the blanket 15 ps here gave 443 of them a hold cell (record llsc_hold_margin).
    repair_hold_leaves 15 9
    eco_hold_pins 13 7 HB2xp67_ASAP7_75t_R eco_hold
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    eco_route_legalize
    eco_route_global
    set_thread_count 10
    set new [eco_route_detailed $reports/eco_${round}_drc.rpt 10 $reports/droute_drc.rpt]
    if {$new > 0} {
      puts "eco route: WARNING $new router markers beyond the route stage's"
    }
    write_stage eco

    # timing after, from the wires extracted again once the database is written
    extracted_timing $build/eco.spef
    report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/eco_${round}_setup.txt
    report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/eco_${round}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_${round}_electrical.txt
    check_vt_share SL 35
  }
}
