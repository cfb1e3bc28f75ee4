# Flat timing and core-clock skew of llsc with its four partitions, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set name flat_${mode}_$corner
set started [clock seconds]
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
file mkdir $out

# A session that cannot finish prints a FAIL line of its own and exits with 2, so make tells it from a
# timing failure.
proc stop {message} {
  global name
  puts "FAIL $name: cannot run: $message"
  exit 2
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    stop "missing or empty file '$path'"
  }
}

proc level_of {pin_name} {
  if {[regexp {^(u_part[0-3])/} $pin_name -> instance]} {
    return $instance
  }
  return top
}

proc ps {value} {
  format %.1f $value
}

if {[catch {

set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set part_spef $::env(FLAT_PART_SPEF)
set sdc $::env(FLAT_SDC)
set part_lib $::env(FLAT_PART_LIB)
foreach path [list $top_netlist $part_netlist $part_spef $sdc $part_lib] {
  need_file $path
}
if {$top_spef ne ""} {
  need_file $top_spef
} elseif {!$development} {
  stop "no top SPEF, and FLAT_DEVELOPMENT is not set"
}
if {$development} {
  puts "$name: development run without the routed top's SPEF, not a sign-off result; it fails at the end"
}
if {$mode ni {func shift mbist}} {
  stop "unknown mode '$mode'"
}
if {$corner ni {SS FF}} {
  stop "unknown corner '$corner'"
}
sta::set_thread_count 1

# Liberty of the corner
# The macros have a typical view only, which serves at every corner.
source flow/lib/kit.tcl
set macro_cells {fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64}
foreach lib [kit_libs $corner {L R SL}] {
  read_liberty $lib
}
foreach macro $macro_cells {
  read_liberty $kit_lib/$macro.lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  stop "Liberty time unit is not 1 ps"
}

# netlists
read_verilog $top_netlist
read_verilog $part_netlist
link_design llsc
set parts {u_part0 u_part1 u_part2 u_part3}
foreach part $parts {
  set cells [get_cells -quiet $part/*]
  if {[llength $cells] < 1000} {
    stop "$part holds [llength $cells] cells, so the partition netlist is not bound to it"
  }
}

# parasitics
# The partitions' files follow the top's, since reading the top's again drops their part of the nets
# that cross the boundary.
proc read_parasitics {} {
  global top_spef part_spef parts
  if {$top_spef ne ""} {
    read_spef $top_spef
  }
  foreach part $parts {
    read_spef -path $part $part_spef
  }
}
read_parasitics

# constraints of the top's mode
# The partitions' own SDC is not read, since its port budgets stand for the top.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# The partition's SRAMs have a typical view only and get the same doubled derate as in its own SDC.
set part_typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $part_typical_only
set_timing_derate -late 1.10 -cell_delay $part_typical_only

if {$mode eq "shift"} {
  # With SE held at 1, OpenSTA disables the rising arc of every ICG and leaves the registers behind it
  # unclocked, while the cell passes the clock. SE is released to X on the gates alone to time them.
  set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  suppress_msg 1521
  set_logic_dc $gate_enables
}

if {$mode eq "mbist"} {
  # During BIST the select flop of each partition's engine holds 1, so its macros see only the engine's
  # inputs. Synthesis names the flop after the bist_sel net, and its QN is the complement.
  set bist_select [get_pins -quiet {u_part*/bist_sel$*/QN}]
  if {[llength $bist_select] != 4} {
    stop "found [llength $bist_select] partition BIST select pins, not 4"
  }
  set_case_analysis 0 $bist_select
}

# Port loads from the SDC are lost on nets that already carry parasitics, so the SPEF files are read
# once more after the SDC.
read_parasitics

set problems {}
if {$development} {
  lappend problems "development run without the routed top's SPEF, not a sign-off result"
}

# annotation
# A driver whose net has no load, such as a clock tree's dummy load or an unused input bit, needs no
# parasitics. A development run has no SPEF of the top, so it judges only the partitions' drivers that
# have no parasitics at all.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set channel [open $out/annotation.txt]
set sections 0
set unloaded 0
set missing [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
    incr sections
    continue
  }
  set driver [string trim $line]
  if {$driver eq "" || $sections == 0} {
    continue
  }
  if {$development && ($sections == 2 || [level_of $driver] eq "top")} {
    continue
  }
  if {[string first / $driver] < 0} {
    set net [get_nets -quiet $driver]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  }
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      incr loads [[$pins next] is_load]
    }
    $pins finish
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    dict incr missing [level_of $driver]
  }
}
close $channel
if {$sections != 2} {
  stop "cannot read the parasitic annotation report"
}
set missing_text {}
dict for {level count} $missing {
  lappend missing_text "$count in $level"
}
set missing_text [expr {[llength $missing_text] ? [join $missing_text {, }] : "none"}]
if {[dict size $missing]} {
  lappend problems "loaded drivers without full parasitics: $missing_text"
}

# slack
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]
if {abs($setup_worst) > 1e20 || abs($hold_worst) > 1e20} {
  stop "no constrained path"
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/hold.txt

# worst slack of each level
set endpoints [dict create]
foreach level [concat top $parts] {
  dict set endpoints $level [list 0 1e30 1e30]
}
foreach pin [sta::endpoints] {
  set level [level_of [get_full_name $pin]]
  lassign [dict get $endpoints $level] count setup hold
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
  dict set endpoints $level [list [incr count] $setup $hold]
}
dict for {level counts} $endpoints {
  if {[lindex $counts 0] == 0} {
    stop "no timing endpoint in $level"
  }
}

# Setup is judged at SS, hold at both corners.
set timing_problems {}
if {$corner eq "SS" && $setup_worst < 0} {
  lappend timing_problems "setup WNS [ps $setup_worst] ps at $setup_count endpoints"
}
if {$hold_worst < 0} {
  lappend timing_problems "hold WNS [ps $hold_worst] ps at $hold_count endpoints"
}
set figures "setup WNS [ps $setup_worst] ps, hold WNS [ps $hold_worst] ps"

# slew at the partition pins
# Each input is read at the partition's first cells and held to the slew at those same cells with the
# drivers that the partition was built with, from the view's first-cell file. The view's max_transition
# is the slew at the pin itself, before the partition's own wire, and is not comparable. Outputs are
# read at the top's cells that they drive, for the record.
set channel [open $part_lib]
set text [read $channel]
close $channel
set limits [dict create]
foreach {match pin limit} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : input;\s*max_transition : ([0-9.]+);} $text] {
  dict set limits $pin $limit
}
set outputs [lmap {match pin} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : output;} $text] {set pin}]
set inputs [llength [regexp -all -inline {pin\("[^"]+"\)\s*\{\s*direction : input;} $text]]
if {[dict size $limits] == 0 || [dict size $limits] != $inputs || [llength $outputs] == 0} {
  stop "the partition view $part_lib gives [dict size $limits] slew limits for $inputs inputs, and [llength $outputs] outputs"
}
set first_cells_file [file rootname $part_lib]_first_cells.txt
need_file $first_cells_file
set first_cells [dict create]
set channel [open $first_cells_file]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> pin built]} {
    stop "unparsed line in $first_cells_file: '$line'"
  }
  dict set first_cells $pin $built
}
close $channel
foreach pin [dict keys $limits] {
  # The view gives the supplies as plain inputs; they have no slew.
  if {$pin in {VDD VSS}} {
    dict unset limits $pin
    continue
  }
  if {![dict exists $first_cells $pin]} {
    stop "$first_cells_file has no first-cell slew for input $pin"
  }
  dict set limits $pin [dict get $first_cells $pin]
}
set pin_report [open $out/pin_slew.txt w]
puts $pin_report "# slew at the first cells that each pin drives; limit: the same cells' slew in the partition alone"
puts $pin_report [format "%-8s %-24s %-6s %9s %9s" copy pin dir "slew ps" "limit ps"]
set over {}
foreach part $parts {
  set worst_in 0.0
  set worst_out 0.0
  foreach pin [concat [dict keys $limits] $outputs] {
    set input [dict exists $limits $pin]
    set slews {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $part/$pin]]] {
      if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
      if {$input != [string match $part/* [get_full_name $leaf]]} continue
      lappend slews [get_property $leaf slew_max]
    }
    if {$input} {
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $part/$pin]] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
        lappend slews [get_property $leaf slew_max]
      }
    }
    if {[llength $slews] == 0} {
      puts $pin_report [format "%-8s %-24s %-6s %9s %9s" $part $pin [expr {$input ? "in" : "out"}] unloaded -]
      continue
    }
    set slew [tcl::mathfunc::max {*}$slews]
    if {$input} {
      set limit [dict get $limits $pin]
      set worst_in [expr {max($worst_in, $slew)}]
      if {$slew > $limit} {
        lappend over [list $part/$pin $slew]
      }
      puts $pin_report [format "%-8s %-24s %-6s %9.1f %9.2f" $part $pin in $slew $limit]
    } else {
      set worst_out [expr {max($worst_out, $slew)}]
      puts $pin_report [format "%-8s %-24s %-6s %9.1f %9s" $part $pin out $slew -]
    }
  }
  puts $pin_report [format "%-8s worst input slew %.1f ps, worst output slew %.1f ps" $part $worst_in $worst_out]
}
close $pin_report
if {[llength $over]} {
  lassign [lindex [lsort -real -decreasing -index 1 $over] 0] worst_pin worst_slew
  lappend timing_problems [format "%d partition input pins over their first-cell slew in the partition alone, worst %s at %.1f ps" \
    [llength $over] $worst_pin $worst_slew]
}

# Clock sinks: register clock pins, scan lockup latches included, and the SRAMs' clock pins.
# Clock gates are part of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    lappend sinks $pin
  }
}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] != 26} {
  stop "found [llength $macros] SRAM macros, not 26"
}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin is_clock]} {
    lappend sinks $pin
  }
}

# arrival of each clock's rising edge at its sinks, late and early
set arrivals [dict create clk {} ctl_clk {}]
set unclocked {}
set mixed {}
foreach pin $sinks {
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
  } elseif {[llength $clocks] > 1} {
    lappend mixed "[get_full_name $pin] ($clocks)"
  } else {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
      lappend unclocked [get_full_name $pin]
    } else {
      dict lappend arrivals [lindex $clocks 0] [list $late $early [get_full_name $pin]]
    }
  }
}
set core [lsort -real -index 0 [dict get $arrivals clk]]
set control [lsort -real -index 0 [dict get $arrivals ctl_clk]]
if {[llength $core] == 0} {
  stop "clk reaches no sink"
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] sinks without a rising clock edge"
}
if {[llength $mixed]} {
  lappend problems "[llength $mixed] sinks on two clocks"
}

set skew_report $out/skew.txt
set channel [open $skew_report w]
puts $channel "$name clock sinks: [llength $core] on clk, [llength $control] on ctl_clk, [llength $unclocked] without a rising edge"
foreach pin [lrange $unclocked 0 99] {
  puts $channel "no rising edge: $pin"
}
foreach pin $mixed {
  puts $channel "two clocks: $pin"
}

set skew_problems {}
if {$mode eq "func"} {
  # Skew is the spread of the late arrivals of clk's rising edge over every sink of the design.
  set earliest [lindex $core 0]
  set latest [lindex $core end]
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set core_mean [expr {[tcl::mathop::+ {*}[lmap sink $core {lindex $sink 0}]] / [llength $core]}]
  set early_spread [expr {[tcl::mathfunc::max {*}[lmap sink $core {lindex $sink 1}]]
    - [tcl::mathfunc::min {*}[lmap sink $core {lindex $sink 1}]]}]
  puts $channel [format "clk late arrival: min %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 2]]
  puts $channel [format "clk late arrival: max %.1f ps at %s" [lindex $latest 0] [lindex $latest 2]]
  puts $channel [format "clk late arrival: mean %.1f ps, spread %.1f ps (limit 100); early arrival spread %.1f ps" \
    $core_mean $spread $early_spread]

  # spread and mean by level
  # A partition's clock pin is read at the first cells inside it, and its insertion is its sinks' mean
  # arrival less that.
  puts $channel [format "%-8s %7s %9s %9s %9s %9s %9s" level sinks "min ps" "mean ps" "max ps" "pin ps" "insertion"]
  foreach level [concat top $parts] {
    set times [lmap sink $core {
      if {[level_of [lindex $sink 2]] ne $level} continue
      lindex $sink 0
    }]
    if {[llength $times] == 0} {
      stop "clk reaches no sink in $level"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set pin_text [format "%9s %9s" - -]
    if {$level ne "top"} {
      set entries {}
      foreach pin [get_pins -quiet -of_objects [get_nets $level/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
          lappend entries $arrival
        }
      }
      if {[llength $entries] == 0} {
        stop "no clocked cell on $level/clk"
      }
      set pin_arrival [tcl::mathfunc::min {*}$entries]
      set pin_text [format "%9.1f %9.1f" $pin_arrival [expr {$mean - $pin_arrival}]]
    }
    puts $channel [format "%-8s %7d %9.1f %9.1f %9.1f %s" $level [llength $times] [tcl::mathfunc::min {*}$times] \
      $mean [tcl::mathfunc::max {*}$times] $pin_text]
  }

  # ctl_clk, for information only
  if {[llength $control]} {
    set control_mean [expr {[tcl::mathop::+ {*}[lmap sink $control {lindex $sink 0}]] / [llength $control]}]
    puts $channel [format "ctl_clk late arrival: spread %.1f ps (%s to %s), mean %.1f ps, %+.1f ps against clk's mean" \
      [expr {[lindex $control end 0] - [lindex $control 0 0]}] [lindex $control 0 2] [lindex $control end 2] \
      $control_mean [expr {$control_mean - $core_mean}]]
  } else {
    puts $channel "ctl_clk reaches no sink"
  }

  if {$spread > 100} {
    lappend skew_problems [format "skew %.1f ps over 100 ps, earliest %s, latest %s" $spread [lindex $earliest 2] \
      [lindex $latest 2]]
  }
  append figures [format ", skew %.1f ps" $spread]
}
close $channel

# OpenSTA's own figure, for comparison
report_clock_skew -setup -digits 1 >> $skew_report
report_clock_skew -hold -digits 1 >> $skew_report

# summary
set channel [open $out/summary.txt w]
puts $channel "$name: top netlist $top_netlist, partition netlist $part_netlist"
puts $channel "SDC $sdc, top SPEF [expr {$top_spef eq "" ? "none" : $top_spef}], partition SPEF $part_spef"
puts $channel "loaded drivers without full parasitics: $missing_text; drivers without a load: $unloaded"
puts $channel "run time [expr {[clock seconds] - $started}] s"
puts $channel [format "setup: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $setup_worst $setup_total $setup_count]
puts $channel [format "hold:  WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $hold_worst $hold_total $hold_count]
puts $channel [format "%-8s %9s %12s %12s" level endpoints "setup WNS" "hold WNS"]
dict for {level figures_of_level} $endpoints {
  lassign $figures_of_level count setup hold
  puts $channel [format "%-8s %9d %12.1f %12.1f" $level $count $setup $hold]
}
close $channel
foreach report [list $out/summary.txt $skew_report] {
  set channel [open $report]
  puts [read $channel]
  close $channel
}

if {$mode eq "func"} {
  set skew_all [concat $problems $skew_problems]
  if {[llength $skew_all]} {
    set skew_verdict [format "FAIL skew_func_$corner: %s (skew %.1f ps)" [join $skew_all {; }] $spread]
  } else {
    set skew_verdict [format "PASS skew_func_$corner: %.1f ps, earliest %s, latest %s" $spread [lindex $earliest 2] \
      [lindex $latest 2]]
  }
  set channel [open $out/skew_result w]
  puts $channel $skew_verdict
  close $channel
  puts $skew_verdict
}

set problems [concat $problems $timing_problems $skew_problems]
if {[llength $problems]} {
  set verdict "FAIL $name: [join $problems {; }] ($figures)"
} else {
  set verdict "PASS $name: $figures"
}

} message]} {
  stop [lindex [split $message \n] 0]
}

puts $verdict
exit [expr {[string match PASS* $verdict] ? 0 : 1}]
