# Scan insertion by odb: flop swap before placement, stitching after global placement

# Plain flops to scan flops of the same drive and flavour, SE on the enable port.
# The ASAP7 scan_replace does not handle this kit, and swapMaster refuses masters with other pins,
# so each flop is created again under its own name.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $plain -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  puts "scan_swap: $swapped flops swapped, $left plain flops left"
  if {$left > 0} {
    error "scan_swap: $left flops have no scan twin"
  }
}

# A net left without loads, with the cells that only fed it (the tie and buffer on a scan output)
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Scan flops whose QN net drives the D pin of another flop, for keeping synchroniser stages together
proc scan_successor {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Balanced chains by placement: flops sorted by x and cut into equal groups, each group
# up its left half and down its right half, so that every chain starts and ends near the
# bottom edge. A flop that matches first_stages is followed by the flop that it feeds and
# never ends a chain. SDFH has only QN, so every stage inverts; the parity goes in the report.
proc scan_stitch {chains in_port out_port first_stages report} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan_stitch: $count flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]

  set file [open $report w]
  puts $file "chain length inverting first last"
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set group [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order {}
    foreach entry [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]] {
      lappend order [lindex $entry 0]
    }
    foreach entry [lsort -integer -decreasing -index 2 [lrange $group $half end]] {
      lappend order [lindex $entry 0]
    }

    # synchroniser stages
    foreach pattern $first_stages {
      foreach flop $order {
        if {![string match $pattern [string map {\\ ""} [$flop getName]]]} {
          continue
        }
        set next [scan_successor $flop]
        set position [lsearch -exact $order $flop]
        if {$next ne "" && [lsearch -exact $order $next] >= 0} {
          set order [lreplace $order [lsearch -exact $order $next] [lsearch -exact $order $next]]
          set position [lsearch -exact $order $flop]
          set order [linsert $order [expr {$position + 1}] $next]
        } elseif {$position == [llength $order] - 1} {
          set order [linsert [lrange $order 0 end-1] end-1 $flop]
        }
      }
    }

    # wiring
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      [$block findBTerm "$in_port\[$chain\]"] connect $previous
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # A first stage whose partner sits in another chain would feed two flops: stop there.
    foreach pattern $first_stages {
      foreach flop $order {
        if {[string match $pattern [string map {\\ ""} [$flop getName]]]} {
          set loads {}
          foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads [[$iterm getInst] getName]
            }
          }
          if {[llength [lsort -unique $loads]] != 1} {
            error "scan_stitch: [$flop getName] feeds [lsort -unique $loads]"
          }
        }
      }
    }

    set out [$block findBTerm "$out_port\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    remove_unloaded $tied
    $out connect $previous
    puts $file [format "%d %d %d %s %s" $chain $length [expr {$length % 2}] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $file
  puts "scan_stitch: $count flops in $chains chains, see $report"
}

# The scan flop that a flop feeds, directly or through one inverter (SDFH has only QN)
proc sync_successor {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $cell]} {
      return $inst
    }
    if {[string match INV* $cell] && [$iterm isInputSignal]} {
      foreach next [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D" && [string match SDFH* [[[$next getInst] getMaster] getName]]} {
          return [$next getInst]
        }
      }
    }
  }
  return ""
}

# The clock net one cell up the tree from a leaf net
proc clock_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      return [[$driver findITerm $input] getNet]
    }
  }
  return $net
}

# Flops grouped along the built clock tree, as {units x y}, one group for each net one level above the
# leaves, at the centre of its flops. Leaves under one tree net share the clock path up to it, and so
# most of its derate. In a group the leaves come latest first, so that a shift path between two leaves
# captures on the earlier one, and a leaf's flops by rising arrival, since inside a leaf only the wire
# differs. A unit is a flop, or a synchroniser's first stage with the flop that it feeds.
proc scan_tree_groups {flops first_stages} {
  set partner {}
  set followers {}
  foreach flop $flops {
    set name [string map {\\ ""} [$flop getName]]
    foreach pattern $first_stages {
      if {[string match $pattern $name]} {
        set next [sync_successor $flop]
        if {$next ne "" && [lsearch -exact $flops $next] >= 0} {
          dict set partner $flop $next
          dict set followers $next 1
        }
      }
    }
  }
  set leaves {}
  foreach flop $flops {
    if {[dict exists $followers $flop]} continue
    set unit [list $flop]
    if {[dict exists $partner $flop]} {
      lappend unit [dict get $partner $flop]
    }
    set box [$flop getBBox]
    dict lappend leaves [[$flop findITerm CLK] getNet] [list $unit \
      [get_property [get_pins [$flop getName]/CLK] arrival_max_rise] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set parents {}
  dict for {net units} $leaves {
    set sum 0.0
    foreach unit $units {
      set sum [expr {$sum + [lindex $unit 1]}]
    }
    dict lappend parents [clock_parent $net] [list [lsort -real -index 1 $units] [expr {$sum / [llength $units]}]]
  }
  set groups {}
  dict for {parent group} $parents {
    set members {}
    set x 0.0
    set y 0.0
    foreach leaf [lsort -real -decreasing -index 1 $group] {
      foreach unit [lindex $leaf 0] {
        lappend members [lindex $unit 0]
        set x [expr {$x + [lindex $unit 2]}]
        set y [expr {$y + [lindex $unit 3]}]
      }
    }
    lappend groups [list $members [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  puts "scan_tree_groups: [llength $flops] flops on [dict size $leaves] leaves under [dict size $parents] tree nets"
  return $groups
}

# Snake order of groups {units x y} weighted by their flops: up the left half, down the right half
proc snake_weighted {groups} {
  set total 0
  foreach group $groups {
    incr total [llength [concat {*}[lindex $group 0]]]
  }
  set left {}
  set right {}
  set size 0
  foreach group [lsort -real -index 1 $groups] {
    if {$size < $total / 2} {
      lappend left $group
    } else {
      lappend right $group
    }
    incr size [llength [concat {*}[lindex $group 0]]]
  }
  set order {}
  foreach group [lsort -real -index 2 $left] {
    lappend order {*}[concat {*}[lindex $group 0]]
  }
  foreach group [lsort -real -decreasing -index 2 $right] {
    lappend order {*}[concat {*}[lindex $group 0]]
  }
  return $order
}

# Ends of each chain: the net that the scan input's buffer drives, and the output buffer's input
proc scan_chain_ends {chains in_port out_port} {
  set block [ord::get_db_block]
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach iterm [$head getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set head [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set tail [$block findBTerm "$out_port\[$chain\]"]
    foreach iterm [[$tail getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set tail [[$iterm getInst] findITerm A]
      }
    }
    lappend ends $head $tail
  }
  return $ends
}

# A run of flops wired again in the order given, from the head net to the tail pin
proc scan_wire {head order tail} {
  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
}

# Chains again along the built clock tree, for a level with one clock. The tree groups, left to right,
# are cut into balanced chains, and each chain is snaked over its groups as in scan_stitch, so it starts
# and ends on the pin edge. A synchroniser pair is never split. The port buffers at both ends stay.
proc scan_restitch {chains in_port out_port first_stages report} {
  set block [ord::get_db_block]
  set ends [scan_chain_ends $chains $in_port $out_port]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set pool {}
  foreach group [lsort -real -index 1 [scan_tree_groups $flops $first_stages]] {
    lassign $group units x y
    foreach unit $units {
      lappend pool [list $unit $x $y]
    }
  }

  # balanced cut; a pair that does not fit the end of a chain waits for the next
  set count [llength $flops]
  set old_nets {}
  set file [open $report w]
  puts $file "chain length inverting first last"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set groups {}
    set size 0
    set index 0
    while {$size < $length} {
      if {$index >= [llength $pool]} {
        error "scan_restitch: chain $chain cannot be filled to $length flops"
      }
      lassign [lindex $pool $index] unit x y
      if {$size + [llength $unit] > $length} {
        incr index
        continue
      }
      dict lappend groups "$x $y" $unit
      incr size [llength $unit]
      set pool [lreplace $pool $index $index]
    }
    set entries {}
    dict for {key units} $groups {
      lappend entries [list $units {*}$key]
    }
    set order [snake_weighted $entries]
    foreach flop $order {
      lappend old_nets [[[$flop findITerm SI] getNet] getName]
    }
    scan_wire [lindex $ends [expr {2 * $chain}]] $order [lindex $ends [expr {2 * $chain + 1}]]
    puts $file [format "%d %d %d %s %s" $chain $length [expr {$length % 2}] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $file
  if {[llength $pool] > 0} {
    error "scan_restitch: [llength $pool] units left over"
  }

  puts "scan_restitch: $count flops in $chains chains, [scan_remove_unloaded $old_nets] old scan nets removed, see $report"
}

# Buffers that fed only the old order go. Every flop's output has a load again by the time this runs,
# and a net that a flop drives is never taken.
proc scan_remove_unloaded {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      remove_unloaded $net
      incr removed
    }
  }
  return $removed
}

# Each chain again in place along the built clock tree, for a level with lockup latches between its
# clocks. Every run of flops between two other cells (a port buffer, a latch) keeps its flops and is
# snaked over its tree groups.
proc scan_reorder {chains in_port out_port first_stages} {
  set block [ord::get_db_block]
  set ends [scan_chain_ends $chains $in_port $out_port]
  set reordered 0
  set old_nets {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [lindex $ends [expr {2 * $chain}]]
    set end [lindex $ends [expr {2 * $chain + 1}]]
    set net $head
    set run {}
    for {set step 0} {$step < 100000} {incr step} {
      set flop ""
      set latch ""
      # through the buffers that repair put on a long scan net
      set nets [list $net]
      for {set index 0} {$index < [llength $nets] && $index < 8} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
          if {![$iterm isInputSignal]} continue
          set master [[[$iterm getInst] getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* $master] && $pin eq "SI"} {
            set flop [$iterm getInst]
            lappend old_nets [[lindex $nets $index] getName]
          } elseif {[string match DLL* $master] && $pin eq "D"} {
            set latch $iterm
          } elseif {[string match BUF* $master]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      if {$flop ne ""} {
        lappend run $flop
        set net [[$flop findITerm QN] getNet]
        continue
      }
      if {$latch ne ""} {
        set tail $latch
      } elseif {[lsearch -exact $nets [$end getNet]] >= 0} {
        set tail $end
      } else {
        error "scan_reorder: chain $chain breaks at net [$net getName]"
      }
      if {[llength $run] > 1} {
        set order [snake_weighted [scan_tree_groups $run $first_stages]]
        if {[llength $order] != [llength $run]} {
          error "scan_reorder: chain $chain has [llength $run] flops in a run and [llength $order] in its order"
        }
        scan_wire $head $order $tail
        incr reordered [llength $order]
      }
      if {$tail eq $end} break
      set head [[[$latch getInst] findITerm Q] getNet]
      set net $head
      set run {}
    }
  }
  puts "scan_reorder: $reordered flops reordered in $chains chains, [scan_remove_unloaded $old_nets] old scan nets removed"
}

# Scan input pins: how many are under a hold margin, their worst setup slack, and the chains' wire
# length taken driver to load, point to point (um)
proc scan_report {label margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set under 0
  set bins {0 0 5 0 10 0 15 0 20 0 25 0}
  set worst_hold 1e9
  set worst_setup 1e9
  set length 0.0
  set pins 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set pin [get_pins [$inst getName]/SI]
    set hold [get_property $pin slack_min]
    incr pins
    if {$hold < $margin} {
      incr under
    }
    foreach limit [dict keys $bins] {
      if {$hold < $limit} {
        dict incr bins $limit
      }
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    lassign [$si getAvgXY] found x y
    foreach iterm [[$si getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found dx dy
        set length [expr {$length + (abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
      }
    }
  }
  puts [format "scan %s: %d scan inputs, %d under %.1f ps of hold slack, worst hold %.1f ps, worst setup %.1f ps, chain wire %.0f um" \
    $label $pins $under $margin $worst_hold $worst_setup $length]
  puts "scan $label: hold slack under 0, 5, 10, 15, 20, 25 ps: [dict values $bins]"
}

# Scan inputs fed by a flop on the same leaf net, directly or through hold cells. Such a shift path
# shares the whole clock path to the leaf, so the errors of the tree's estimate cancel in it.
proc scan_leaf_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [net_driver [[$inst findITerm SI] getNet]]
    while {$driver ne "" && [string match HB* [[$driver getMaster] getName]]} {
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]] \
      && [[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  return $pins
}

# The instance that drives a net, or nothing for a port or an undriven net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sized hold repair with one margin for the shift paths inside a leaf and another for every other path
proc repair_hold_leaves {margin leaf_margin args} {
  set leaf_pins [scan_leaf_pins]
  if {[llength $leaf_pins] == 0} {
    error "repair_hold_leaves: no scan input is fed from its own leaf"
  }
  set_false_path -hold -to $leaf_pins
  repair_hold_sized $margin {*}$args
  unset_path_exceptions -hold -to $leaf_pins
  repair_hold_sized $leaf_margin {*}$args
}
