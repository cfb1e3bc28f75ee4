# llsc_part clock tree, then repair against the built tree

source flow/llsc_part/setup.tcl
read_stage place
read_sdc $sdc
set_routing_layers -signal M2-M5 -clock M4-M5
estimate_parasitics -placement

# The tree builder puts macros on a tree of their own, clocked well ahead of the flops. Their
# clock pins leave the net for the build and join the tree after it.
set block [ord::get_db_block]
set macro_pins {clk rclk wclk}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_pins} {
        $iterm disconnect
      }
    }
  }
}

# tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# Each macro gets a clock buffer of its own beside its clock pins, fed from the net at the clock
# pin of the nearest clock gate. That net is upstream of every gated branch, so the balancing below
# can bring the macro to its latency with delay buffers alone. A shared leaf with a long wire had
# put two accumulator macros 185 ps behind the flops.
set dbu [$block getDbUnitsPerMicron]
set gate_clocks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_clocks [$inst findITerm CLK]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins [lmap name $macro_pins {$inst findITerm $name}]
  set pins [lsearch -all -inline -not $pins NULL]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set distance 1e12
  foreach gate $gate_clocks {
    lassign [$gate getAvgXY] found gx gy
    set here [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$here < $distance} {
      set distance $here
      set best [$gate getNet]
    }
  }
  foreach iterm $pins {
    $iterm connect $best
  }

  # The buffer stands 3 um off the macro's pin edge, on the logic side.
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set bx [expr {$x / double($dbu) + 3.0}]
  } else {
    set bx [expr {$x / double($dbu) - 4.0}]
  }
  set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$best getName] \
    -load_pins [lmap iterm $pins {string cat [$inst getName] / [[$iterm getMTerm] getName]}] \
    -location [list $bx [expr {$y / double($dbu)}]] -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  puts [format "macro clock: %s on %s, gate %.1f um away" [$inst getName] [$best getName] [expr {$distance / double($dbu)}]]
}

# constraints against the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/reports
report_clock_latency -digits 1 > $reports/clock_latency_built.txt

# Register clock pins below a tree net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # the tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# The tree builder balances the 109 gated branches against each other only coarsely (about 100 ps
# apart at SS). Each branch that arrives early gets delay buffers (about 18 ps each) in front of
# its gate's clock pin, and the register branch in front of its root, until it is within 9 ps of
# the latest.
# Macros are clocked 30 ps ahead of the flops: their inputs need 50 ps of hold, and their read data
# starts the longer paths.
set branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend branches [$inst findITerm CLK] [tree_sinks [[$inst findITerm GCLK] getNet]] 0.0
  } elseif {[string match clkbuf_macro_* [$inst getName]]} {
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    lappend branches [$inst findITerm A] $pins 30.0
  }
}
foreach iterm [[$block findNet clk_regs] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend branches $iterm [tree_sinks [$iterm getNet]] 0.0
  }
}
set latest 0.0
foreach {iterm sinks lead} $branches {
  set latest [expr {max($latest, [mean_arrival $sinks])}]
}
set delays 0
for {set round 0} {$round < 12} {incr round} {
  set early 0
  set spread {}
  foreach {iterm sinks lead} $branches {
    set mean [mean_arrival $sinks]
    lappend spread [expr {$mean + $lead}]
    if {$mean + $lead > $latest - 9.0} {
      continue
    }
    incr early
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] \
      -load_pins [list [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkdelay_$delays -net_name clknet_delay_$delays
    incr delays
  }
  puts [format "branch balance round %d: %d of %d branches early against %.1f, spread %.1f to %.1f" \
    $round $early [expr {[llength $branches] / 3}] $latest [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "branch balance: $delays delay buffers"
detailed_placement
estimate_parasitics -placement

# scan chains along the tree
scan_report placed 9
scan_restitch 8 scan_in scan_out {*u_sync*stage\[0\]*} $build/scan_chains.txt
estimate_parasitics -placement
scan_report restitched 9
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/clock_hold_before.txt

# repair and legalisation
# The hold margins are those at global route, which repairs again.
repair_timing -setup -setup_margin 5
repair_hold_leaves 15 9
repair_timing -setup -setup_margin 5
detailed_placement
check_placement
write_stage clock
estimate_parasitics -placement
scan_report repaired 9

# reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency -digits 1 > $reports/clock_latency.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/clock_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/clock_hold.txt
report_checks -path_delay min -scenes ss -group_path_count 10 > $reports/clock_hold_ss.txt
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name $macro_pins {
      if {[$inst findITerm $name] ne "NULL"} {
        set pin [get_pins [$inst getName]/$name]
        puts [format "macro clock arrival %s: %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
      }
    }
  }
}
puts "mean clock arrival: [mean_clock_arrival clk ss] at ss, [mean_clock_arrival clk ff] at ff"
report_design_area
check_vt_share SL 35
