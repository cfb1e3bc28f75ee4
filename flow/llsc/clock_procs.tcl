# Clock tree procedures shared by the clock and global-route stages of llsc

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# insert_buffer may add a number to the names that it is given, so new buffers are found by connection.
proc driver_of {pin} {
  foreach iterm [[[[ord::get_db_block] findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "driver_of: $pin has no driver"
}

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Loads of a clock net, in the net's order: {buffer pin net} for a tree buffer and the net it drives,
# {gate pin registers} for a clock gate's clock pin and the register pins below it, {register pin} for
# a register.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads [list buffer [pin_name $iterm] $output]
      }
    } elseif {[is_gate $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend loads [list gate [pin_name $iterm] [tree_sinks [[$inst findITerm GCLK] getNet]]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend loads [list register [pin_name $iterm]]
    }
  }
  return $loads
}

# Register clock pins below a net, through buffers and gates
proc tree_sinks {net} {
  set sinks {}
  foreach load [net_loads $net] {
    lassign $load kind pin below
    switch $kind {
      buffer { lappend sinks {*}[tree_sinks $below] }
      gate { lappend sinks {*}$below }
      register { lappend sinks $pin }
    }
  }
  return $sinks
}

# Branches of a tree that can be delayed on their own: every clock gate with what it drives, and every
# group of ungated registers on one net. Each is {pins that a delay goes in front of, register pins}.
proc tree_branches {net} {
  set branches {}
  set registers {}
  foreach load [net_loads $net] {
    lassign $load kind pin below
    switch $kind {
      buffer { lappend branches {*}[tree_branches $below] }
      gate {
        if {[llength $below] > 0} {
          lappend branches [list [list $pin] $below]
        }
      }
      register { lappend registers $pin }
    }
  }
  if {[llength $registers] > 0} {
    lappend branches [list $registers $registers]
  }
  return $branches
}

# One round of branch delays below a net: a delay in front of each tree buffer whose branches all arrive
# before the given time, else in front of each early branch below it. Returns the buffers added.
proc delay_early {net before} {
  set added 0
  set registers {}
  foreach load [net_loads $net] {
    lassign $load kind pin below
    switch $kind {
      buffer {
        set means [lmap branch [tree_branches $below] {mean_arrival [lindex $branch 1]}]
        if {[llength $means] == 0} continue
        if {[tcl::mathfunc::max {*}$means] < $before} {
          delay_pins [list $pin] BUFx2_ASAP7_75t_L
          incr added
        } else {
          incr added [delay_early $below $before]
        }
      }
      gate {
        if {[llength $below] > 0 && [mean_arrival $below] < $before} {
          delay_pins [list $pin] BUFx2_ASAP7_75t_L
          incr added
        }
      }
      register { lappend registers $pin }
    }
  }
  if {[llength $registers] > 0 && [mean_arrival $registers] < $before} {
    delay_pins $registers BUFx2_ASAP7_75t_L
    incr added
  }
  return $added
}

# One buffer in front of a group of pins on one net, placed at their centre. A group of more than a few
# register pins gets a stronger cell than asked for: a BUFx2 in front of 10 to 20 registers left their
# clock pins at 100 to 150 ps of slew at TT on the second build. A partition's clock pin (12.7 fF) gets
# a BUFx12f, since a BUFx4 there gave 63 ps against the 41.6 ps of the partition's view.
# A group of registers that already has a delay chain of its own gets the next buffer, of the cell asked
# for, at the chain's head, since only the stage next to the pins needs their drive. Stacked at the pins,
# the sixth build's chains held 181 BUFx4 that drove one buffer each, at 2.6 uW against 1.6 uW for a
# BUFx2 (virus activity, TT). Partition pins keep their stacked BUFx12f steps: with BUFx4 steps in front
# of them, a trial balanced the pins in fewer, larger steps, and the registers' target came 16 ps later.
set delays 0
proc delay_pins {pins cell} {
  global delays
  set block [ord::get_db_block]
  set first [$block findITerm [lindex $pins 0]]
  set head ""
  if {[[[$first getInst] getMaster] getName] ne "llsc_part"} {
    set head [chain_head $pins]
  }
  if {$head ne ""} {
    set input [[$block findInst $head] findITerm A]
    lassign [$input getAvgXY] found x y
    insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [list $head/A] \
      -location [list [um $x] [um $y]] -buffer_name clkdelay_$delays -net_name clknet_delay_$delays
    incr delays
    return
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$block findITerm $pin] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  if {[[[$first getInst] getMaster] getName] eq "llsc_part"} {
    set cell BUFx12f_ASAP7_75t_L
  } elseif {[llength $pins] > 12} {
    set cell BUFx8_ASAP7_75t_L
  } elseif {[llength $pins] > 4 && $cell eq "BUFx2_ASAP7_75t_L"} {
    set cell BUFx4_ASAP7_75t_L
  }
  set net [$first getNet]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
    -location [list [um $x] [um $y]] -buffer_name clkdelay_$delays -net_name clknet_delay_$delays
  incr delays
}

# The first buffer of the delay chain that drives exactly these pins, or nothing. The chain runs back
# through delay buffers that drive one input each.
proc chain_head {pins} {
  set block [ord::get_db_block]
  set net [[$block findITerm [lindex $pins 0]] getNet]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  if {$driver eq "" || ![string match clkdelay_* [$driver getName]] || [lsort $loads] ne [lsort $pins]} {
    return ""
  }
  while 1 {
    set net [[$driver findITerm A] getNet]
    set before ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set before [$iterm getInst]
      }
    }
    if {$before eq "" || ![string match clkdelay_* [$before getName]] || [$net getITermCount] != 2} {
      return [$driver getName]
    }
    set driver $before
  }
}

# Far leaves
# The builder's clusters can take in a lone register far from the rest: on the third build the ctl_clk
# reset synchroniser, placed by its port at the die's south edge, hung on a leaf 170 um away and saw
# 137 ps of clock slew at TT. Register clock pins more than the given distance from their leaf driver
# get a BUFx4 at their centre, one for each group within that distance of its first pin.
proc split_far_sinks {distance} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst] || ![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    lassign [[$inst findITerm Y] getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_tree_buffer [$iterm getInst]] || [is_gate [$iterm getInst]]} continue
      lassign [$iterm getAvgXY] found x y
      if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] > $distance} {
        lappend far [list $iterm $x $y]
      }
    }
    while {[llength $far] > 0} {
      lassign [lindex $far 0] first fx fy
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry iterm x y
        if {[um [expr {abs($x - $fx) + abs($y - $fy)}]] <= $distance} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest
      set sx 0.0
      set sy 0.0
      foreach entry $group {
        set sx [expr {$sx + [lindex $entry 1]}]
        set sy [expr {$sy + [lindex $entry 2]}]
      }
      set n [llength $group]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
        -load_pins [lmap entry $group {pin_name [lindex $entry 0]}] \
        -location [list [um [expr {$sx / $n}]] [um [expr {$sy / $n}]]] \
        -buffer_name clkfar_$split -net_name clknet_far_$split
      puts [format "far leaf: %d register clock pins of %s moved behind a buffer of their own" $n [$net getName]]
      incr split
    }
  }
  return $split
}

# Clock slew
# Each driver in a clock network is upsized, one size a sweep, until its loads see at most 45 ps at SS
# with placement parasitics, and a partition's clock pin 33 ps, 80% of its view's 41.6 ps. That leaves
# room for the routed wires under the 60 ps that sign-off allows at TT.
set upsizes {
  BUFx2 BUFx3 BUFx3 BUFx4 BUFx4 BUFx5 BUFx4f BUFx5 BUFx5 BUFx6f BUFx6f BUFx8 BUFx8 BUFx10 BUFx10 BUFx12
  BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
}

proc clock_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
    if {!([is_tree_buffer $inst] || ([is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"))} continue
    set next [[$inst findITerm $output] getNet]
    if {$next eq "NULL"} continue
    lappend drivers $inst
    lappend drivers {*}[clock_drivers $next]
  }
  return $drivers
}

# How far the worst load of a clock driver lies over its limit. A partition's clock pin has the lower
# limit of the partition's view, less the same margin.
proc load_excess {inst limit part_limit} {
  set output [expr {[is_gate $inst] ? "GCLK" : "Y"}]
  set worst -1e9
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set bound [expr {[[[$iterm getInst] getMaster] getName] eq "llsc_part" ? $part_limit : $limit}]
    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max] - $bound)}]
  }
  return $worst
}

proc repair_clock_slew {limit part_limit} {
  global upsizes
  set block [ord::get_db_block]
  set drivers {}
  foreach clock {clk ctl_clk} {
    lappend drivers {*}[clock_drivers [[$block findBTerm $clock] getNet]]
  }
  for {set sweep 0} {$sweep < 8} {incr sweep} {
    set swaps 0
    set over {}
    foreach inst $drivers {
      if {[load_excess $inst $limit $part_limit] <= 0} continue
      regexp {^(.*)_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavour
      if {![dict exists $upsizes $size]} {
        lappend over [$inst getName]
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [dict get $upsizes $size]_ASAP7_75t_$flavour]
      incr swaps
    }
    estimate_parasitics -placement
    puts "clock slew sweep $sweep: $swaps drivers upsized, [llength $over] at their largest size"
    if {$swaps == 0} break
  }
  set left [lmap inst $drivers { if {[load_excess $inst $limit $part_limit] <= 0} continue; $inst getName }]
  puts "clock slew: [llength $left] of [llength $drivers] drivers over their limit at SS: [lrange $left 0 9]"
}

# Mean insertion delay of the partition at SS, from its clock pin's first cells to its registers and SRAMs,
# as its views measured it on the final netlist and SPEF
proc part_insertion {} {
  global part_views
  set channel [open $part_views/llsc_part_SS_insertion.txt]
  set text [read $channel]
  close $channel
  if {![regexp {mean ([0-9.]+)} $text -> mean]} {
    error "part_insertion: no mean in $part_views/llsc_part_SS_insertion.txt"
  }
  return $mean
}

# The top's own register clock pins of a clock, partitions left out
proc top_sinks {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  return [lsearch -all -inline -not -glob [tree_sinks $net] u_part*]
}

# Partition clock pins
proc part_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "llsc_part"} {
      lappend pins [$inst getName]/clk
    }
  }
  return $pins
}

# Partition clock pins, each brought up to a goal by delay buffers in front of it
proc balance_part_pins {goal estimate} {
  for {set round 0} {$round < 30} {incr round} {
    set early 0
    foreach pin [part_pins] {
      if {[arrival $pin] < $goal - 4.0} {
        delay_pins [list $pin] BUFx4_ASAP7_75t_L
        incr early
      }
    }
    puts [format "partition pins round %d: %d early against %.1f ps" $round $early $goal]
    if {$early == 0} break
    estimate_parasitics $estimate
  }
}

# One clock trim with the parasitics of the moment: early partition pins get a BUFx12f each (about 12 ps),
# and when the partitions are late both register trees get a BUFx4 at their root (about 25 ps at global
# route). A late branch that hangs on the partition feed misses the roots' delays, so it is brought to
# the clk registers' mean on its own; on the third build such branches ended about 100 ps early.
proc clock_trim {insertion label} {
  set block [ord::get_db_block]
  set top_mean [mean_arrival [top_sinks clk]]
  set pins [part_pins]
  set pin_mean [mean_arrival $pins]
  set latest_pin [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
  set pin_goal [expr {max($top_mean - $insertion, $latest_pin)}]
  set wanted [expr {$pin_goal + $insertion}]
  puts [format "%s: clk registers %.1f ps, partition pins %.1f ps (latest %.1f), goal %.1f ps" \
    $label $top_mean $pin_mean $latest_pin $pin_goal]
  set added 0
  foreach pin $pins {
    set count [expr {int(round(([arrival $pin] < $pin_goal - 4.0) * ($pin_goal - [arrival $pin]) / 12.0))}]
    for {set i 0} {$i < $count} {incr i} {
      delay_pins [list $pin] BUFx4_ASAP7_75t_L
      incr added
    }
  }
  foreach clock {clk ctl_clk} {
    set mean [mean_arrival [top_sinks $clock]]
    set root [lindex [lmap inst [$block getInsts] {
      if {![string match clkroot_${clock}* [$inst getName]]} continue
      $inst getName
    }] 0]
    set count [expr {int(round(($mean < $wanted - 6.0) * ($wanted - $mean) / 25.0))}]
    for {set i 0} {$i < $count} {incr i} {
      delay_pins [list $root/A] BUFx4_ASAP7_75t_L
      incr added
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clkmove_* [$inst getName]]} continue
    set sinks [tree_sinks [[$inst findITerm Y] getNet]]
    if {[llength $sinks] == 0} continue
    set mean [mean_arrival $sinks]
    set count [expr {int(round(($mean < $wanted - 9.0) * ($wanted - $mean) / 25.0))}]
    for {set i 0} {$i < $count} {incr i} {
      delay_pins [list [$inst getName]/A] BUFx4_ASAP7_75t_L
      incr added
    }
  }
  puts "$label: $added delay buffers"
  return $added
}
