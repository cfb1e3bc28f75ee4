# Scan stitching at the top, where the chains cross between clk and ctl_clk

# The clock port that reaches a register pin, through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "clock_port: no clock port behind [[$iterm getInst] getName]"
}

# Snake order of a group of {members x y}: up its left half, down its right half
proc snake {group} {
  set half [expr {[llength $group] / 2}]
  set by_x [lsort -real -index 1 $group]
  set order {}
  foreach entry [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]] {
    lappend order {*}[lindex $entry 0]
  }
  foreach entry [lsort -real -decreasing -index 2 [lrange $by_x $half end]] {
    lappend order {*}[lindex $entry 0]
  }
  return $order
}

# Balanced chains by clock and placement. Flops are ranked by clock port (in the order given) and then by x,
# and cut into equal chains, so at most one chain per change of clock holds two clocks. There a lockup latch
# (transparent while the launching clock is low) clocked from the launching clock's port goes between the two
# halves. A flop that matches first_stages travels with the flop that it feeds, so the two always stand next
# to each other in one chain and the first stage never ends a chain.
proc scan_stitch_clocks {chains clocks lockup in_port out_port first_stages report} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # flops by clock and place
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    set rank [lsearch -exact $clocks $clock]
    if {$rank < 0} {
      error "scan_stitch_clocks: [$inst getName] runs on $clock"
    }
    set box [$inst getBBox]
    dict set flops $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $rank]
  }
  set count [dict size $flops]

  # synchroniser pairs
  set partner {}
  foreach inst [dict keys $flops] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $first_stages {
      if {![string match $pattern $name]} continue
      set next [sync_successor $inst]
      if {$next eq "" || ![dict exists $flops $next]} {
        error "scan_stitch_clocks: first stage $name feeds no scan flop"
      }
      if {[lindex [dict get $flops $next] 2] != [lindex [dict get $flops $inst] 2]} {
        error "scan_stitch_clocks: first stage $name and its successor run on different clocks"
      }
      dict set partner $inst $next
    }
  }
  if {[dict size $partner] == 0} {
    error "scan_stitch_clocks: no flop matches $first_stages"
  }
  set followers [dict values $partner]
  set units {}
  dict for {inst place} $flops {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $partner $inst]} {
      lappend members [dict get $partner $inst]
    }
    lappend units [list $members {*}$place]
  }
  set units [lsort -integer -index 3 [lsort -real -index 1 $units]]

  set file [open $report w]
  puts $file "chain length inverting lockups first last"
  set next_unit 0
  set done 0
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set target [expr {($count * ($chain + 1)) / $chains}]
    set group {}
    while {$next_unit < [llength $units] && ($done < $target || $chain == $chains - 1)} {
      set unit [lindex $units $next_unit]
      lappend group $unit
      incr done [llength [lindex $unit 0]]
      incr next_unit
    }

    # one snake for each clock in the chain
    set order {}
    foreach rank [lsort -integer -unique [lmap entry $group {lindex $entry 3}]] {
      lappend order {*}[snake [lsearch -all -inline -integer -index 3 $group $rank]]
    }

    # wiring, with a lockup latch wherever the clock changes
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_port\[$chain\]"]
      [$block findBTerm "$in_port\[$chain\]"] connect $previous
    }
    set previous_clock ""
    set lockups 0
    foreach flop $order {
      set clock [clock_port [$flop findITerm CLK]]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set name "scan_lockup_$chain\_$lockups"
        set latch [odb::dbInst_create $block [$db findMaster $lockup] $name]
        set box [$flop getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$block findBTerm $previous_clock] getNet]
        set previous [odb::dbNet_create $block "$name\_q"]
        [$latch findITerm Q] connect $previous
        incr lockups
      }
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_clock $clock
    }
    set out [$block findBTerm "$out_port\[$chain\]"]
    set tied [$out getNet]
    $out disconnect
    remove_unloaded $tied
    $out connect $previous
    incr latches $lockups
    puts $file [format "%d %d %d %d %s %s" $chain [llength $order] [expr {[llength $order] % 2}] $lockups \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $file
  dict for {first next} $partner {
    puts "scan_stitch_clocks: [$first getName] is followed by [$next getName]"
  }
  puts "scan_stitch_clocks: $count flops in $chains chains with $latches lockup latches, see $report"
}
