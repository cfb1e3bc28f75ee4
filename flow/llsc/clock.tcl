# llsc clock trees for clk and ctl_clk, balanced against the partitions' own insertion delay

source flow/llsc/setup.tcl
source flow/llsc/scan.tcl
read_top
read_db $build/place.odb
kit_settings
read_sdc sdc/llsc/flow.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros and partitions leave the clock net for the build. Left on it, the tree builder put them on a
# tree of their own, with the index macros 150 ps ahead of the flops.
set partitions {}
set index_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst findITerm clk] disconnect
  if {[[$inst getMaster] getName] eq "llsc_part"} {
    lappend partitions $inst
  } else {
    lappend index_macros $inst
  }
}

# Each clock gate is sized for its fanout, and the tree builder puts a tree behind every gate. Gates
# that drove up to 64 registers directly left 504 clock pins at 390 to 404 ps of slew at SS, against
# the 60 ps that sign-off allows at TT. A tree behind a gate puts its clock pin about 190 ps ahead of
# its registers, which repair absorbs on the enable paths (181 misses before repair, none after).
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
  set size [expr {$sinks <= 8 ? "ICGx1" : $sinks <= 24 ? "ICGx2" : $sinks <= 40 ? "ICGx3" : "ICGx5"}]
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
}

# trees
# Leaf clusters are kept to 12 sinks within 30 um: the builder's own clusters left BUFx12 leaves with
# 10 to 13 registers at 60 to 74 ps of slew at TT.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -apply_ndr none
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source flow/llsc/clock_procs.tcl

# leaf slew
split_far_sinks 40.0
estimate_parasitics -placement
repair_clock_slew 45.0 33.0

# The tree builder balances the gated branches only coarsely: after it, the registers' arrivals spread from
# 420 to 540 ps at SS, with the latest in the strip, 350 um from the clock pin. Each branch that arrives
# before the 90th percentile of the branches gets delay buffers (about 18 ps each) in front of it until it
# is within 9 ps of that. The few later branches are left as they are rather than delay the whole tree.
# Where every branch below a tree buffer is early, the round's buffer goes in front of that tree buffer
# and serves them all: on the sixth build's placement the stage then placed 197 delay buffers instead
# of 701 (record llsc_clock_power).
set port_nets {}
set goals {}
foreach clock {clk ctl_clk} {
  dict set port_nets $clock [[$block findBTerm $clock] getNet]
}
foreach clock {clk ctl_clk} {
  set net [dict get $port_nets $clock]
  set means [lsort -real [lmap branch [tree_branches $net] {mean_arrival [lindex $branch 1]}]]
  set goal [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
  dict set goals $clock $goal
  for {set round 0} {$round < 20} {incr round} {
    set means [lmap branch [tree_branches $net] {mean_arrival [lindex $branch 1]}]
    set early [llength [lmap mean $means {if {$mean >= $goal - 9.0} continue; set mean}]]
    set added [if {$early > 0} {delay_early $net [expr {$goal - 9.0}]} {list 0}]
    puts [format "%s branch balance round %d: %d of %d branches early against %.1f, spread %.1f to %.1f, %d delay buffers" \
      $clock $round $early [llength $means] $goal [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $added]
    if {$early == 0} break
    estimate_parasitics -placement
  }
}

# A root buffer of its own in front of each clock's register tree, so that the partitions can hang on the
# port net ahead of it.
set roots {}
foreach clock {clk ctl_clk} {
  set net [dict get $port_nets $clock]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $loads \
    -location [list [um [$box xMin]] [um [expr {[$box yMax] + 2000}]]] -buffer_name clkroot_$clock -net_name clknet_root_$clock
  dict set roots $clock [driver_of [lindex $loads 0]]/A
}

# Partition feed. Every partition's clock pin faces the strip, so the feed runs from the clk pin at the
# hub's southeast corner north to the strip, and along the strip to each pin, with a BUFx12f at most
# 100 um apart (55 ps a step at SS, against 78 ps for BUFx12 every 60 um). Each buffer is put in front of
# the one after it, from the pins back to the port.
proc feed_buffer {pins x y name} {
  set net [[[ord::get_db_block] findITerm [lindex $pins 0]] getNet]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
    -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [driver_of [lindex $pins 0]]/A
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set feed_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set pin_ys {}
foreach inst $partitions {
  [$inst findITerm clk] connect [dict get $port_nets clk]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lappend pin_ys [um $y]
}
set strip_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set trunk [feed_buffer [lmap inst $partitions {string cat [$inst getName] /clk}] $feed_x $strip_y clkfeed_strip]
set steps [expr {int(ceil($strip_y / 100.0))}]
for {set step 1} {$step < $steps} {incr step} {
  set trunk [feed_buffer [list $trunk] $feed_x [expr {$strip_y * ($steps - $step) / $steps}] clkfeed_trunk_$step]
}
foreach inst $partitions {
  set name [$inst getName]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set x [um $x]
  set next [feed_buffer [list $name/clk] $x $strip_y clkfeed_$name]
  set steps [expr {int(ceil(abs($x - $feed_x) / 100.0))}]
  for {set step 1} {$step < $steps} {incr step} {
    set next [feed_buffer [list $next] [expr {$x + ($feed_x - $x) * $step / $steps}] $strip_y clkfeed_${name}_$step]
  }
}
estimate_parasitics -placement

# The partitions' registers sit their own insertion delay behind the pin, the mean that the partition's
# views measured on its final netlist and SPEF. The pins are brought to the clk registers' mean less that,
# or to the latest pin where the feed alone is longer, since a pin can only be delayed.
set insertion [part_insertion]
set clk_sinks [tree_sinks [dict get $port_nets clk]]
set part_pins [lmap inst $partitions {string cat [$inst getName] /clk}]
set latest_pin [tcl::mathfunc::max {*}[lmap pin $part_pins {arrival $pin}]]
set pin_goal [expr {max([mean_arrival $clk_sinks] - $insertion, $latest_pin)}]
balance_part_pins $pin_goal -placement

# The strip's own registers (landing FIFO of P3, configuration responses) end up 80 ps behind the others,
# 350 um from the clock pin. A branch more than 15 ps late moves onto the partition feed that runs past
# it, behind a buffer of its own, and is delayed from there to the goal.
set feeds {}
foreach inst [$block getInsts] {
  if {[string match clkfeed_* [$inst getName]]} {
    lappend feeds [$inst getName] [arrival [$inst getName]/Y] [[$inst findITerm Y] getAvgXY]
  }
}
set moved 0
set branches [tree_branches [dict get $port_nets clk]]
set means [lsort -real [lmap branch $branches {mean_arrival [lindex $branch 1]}]]
set goal [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
foreach branch $branches {
  lassign $branch pins sinks
  if {[mean_arrival $sinks] < $goal + 15.0} continue
  lassign [[$block findITerm [lindex $pins 0]] getAvgXY] found x y
  set best ""
  set distance 1e12
  foreach {feed time place} $feeds {
    lassign $place found fx fy
    set here [um [expr {abs($fx - $x) + abs($fy - $y)}]]
    if {$time < $goal - 100.0 && $here < $distance} {
      set distance $here
      set best $feed
    }
  }
  if {$best eq ""} continue
  set net [[[$block findInst $best] findITerm Y] getNet]
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $pins \
    -location [list [um $x] [um $y]] -buffer_name clkmove_$moved -net_name clknet_move_$moved
  incr moved
  estimate_parasitics -placement
  for {set round 0} {$round < 20} {incr round} {
    if {[mean_arrival $sinks] > $goal - 9.0} break
    delay_pins $pins BUFx2_ASAP7_75t_L
    estimate_parasitics -placement
  }
  puts [format "late branch of %d registers moved to %s, %.1f um away: now %.1f ps" [llength $sinks] $best $distance \
    [mean_arrival $sinks]]
}

# Moving late branches onto the feed loads it, so the pins are balanced once more.
set latest_pin [tcl::mathfunc::max {*}[lmap pin $part_pins {arrival $pin}]]
balance_part_pins [expr {max($pin_goal, $latest_pin)}] -placement
set part_pin [mean_arrival $part_pins]
set target [expr {max([mean_arrival $clk_sinks], $part_pin + $insertion)}]
puts [format "clock target: partition pins at %.1f ps, insertion %.1f ps, registers wanted at %.1f ps" \
  $part_pin $insertion $target]

# Both register trees are delayed at their root to that target, ctl_clk too, because its registers
# exchange data with clk's at the ordinary uncertainty. A root step is about 25 ps, so a tree stops
# within half a step of the target, as the clock trim rounds: stopping at 6 ps short put a trial's clk
# registers 16 ps past it.
foreach clock {clk ctl_clk} {
  set sinks [tree_sinks [dict get $port_nets $clock]]
  set sinks [lsearch -all -inline -not -glob $sinks u_part*]
  for {set round 0} {$round < 40} {incr round} {
    set mean [mean_arrival $sinks]
    if {$mean > $target - 12.5} break
    delay_pins [list [dict get $roots $clock]] BUFx4_ASAP7_75t_L
    estimate_parasitics -placement
  }
  puts [format "%s registers: mean arrival %.1f ps after %d root delays" $clock [mean_arrival $sinks] $round]
}

# The index macros are clocked 30 ps ahead of the flops: their inputs need 50 ps of hold, and their read
# data starts the longer paths. Each gets a buffer 3 um off its clock pin's edge, fed from the nearest
# tap of the clk tree that arrives at least 60 ps before that, and delay buffers bring it to the target.
# Choosing the tap by arrival alone put both macros 115 ps late, behind long wires.
set taps {}
foreach inst [$block getInsts] {
  if {![is_tree_buffer $inst] || ![string match clk* [$inst getName]]} continue
  set input [$inst findITerm A]
  if {[$input getNet] eq "NULL" || [clock_port $input] ne "clk"} continue
  lappend taps [$input getNet] [arrival [pin_name $input]] [$input getAvgXY]
}
set macro_target [expr {$target - 30.0}]
foreach inst $index_macros {
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set cost 1e12
  foreach {net time place} $taps {
    lassign $place found tx ty
    set here [um [expr {abs($tx - $x) + abs($ty - $y)}]]
    if {$time < $macro_target - 60.0 && $here < $cost} {
      set cost $here
      set best $net
    }
  }
  $iterm connect $best
  estimate_parasitics -placement
  set box [$inst getBBox]
  set bx [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? [um $x] + 3.0 : [um $x] - 4.0}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$best getName] -load_pins [list [$inst getName]/clk] \
    -location [list $bx [um $y]] -buffer_name clkbuf_macro_$delays -net_name clknet_macro_$delays
  incr delays
  estimate_parasitics -placement
  for {set round 0} {$round < 20} {incr round} {
    if {[arrival [$inst getName]/clk] > $macro_target - 9.0} break
    delay_pins [list [$inst getName]/clk] BUFx2_ASAP7_75t_L
    estimate_parasitics -placement
  }
  puts [format "index macro %s: clock at %.1f ps, wanted %.1f ps" [$inst getName] [arrival [$inst getName]/clk] $macro_target]
}
puts "clock delays: $delays buffers"
repair_clock_slew 45.0 33.0
detailed_placement

# constraints against the built trees
read_sdc sdc/llsc/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1 > $reports/clock_latency_built.txt
report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/clock_setup_before.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/clock_hold_before.txt
foreach pin $part_pins {
  puts [format "partition clock pin %s: %.1f ps" $pin [arrival $pin]]
}

# scan chains along the trees
scan_report placed 12
scan_reorder 8 scan_in scan_out [list {*u_sync*stage\[0\]*}]
estimate_parasitics -placement
scan_report reordered 12

# repair and legalisation
repair_timing -setup -setup_margin 5
# Shift paths inside a leaf get 12 ps, the rest 25 ps, as at global route. The cap is raised above
# a fifth of the instances (RSZ-0060), which release 1.0's 6,617 hold buffers on scan inputs had
# passed.
repair_hold_leaves 25 12 -max_buffer_percent 35
repair_timing -setup -setup_margin 5
detailed_placement
check_placement
global_connect
write_stage clock
estimate_parasitics -placement
scan_report repaired 12

# reports
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 > $reports/clock_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/clock_hold.txt
report_checks -path_delay min -scenes ss -group_path_count 10 > $reports/clock_hold_ss.txt
foreach clock {clk ctl_clk} {
  puts "mean clock arrival $clock: [mean_clock_arrival $clock ss] at ss, [mean_clock_arrival $clock ff] at ff"
}
report_design_area
check_vt_share SL 35
