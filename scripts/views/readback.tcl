# Hand-off views read back with the integrator's tools: abstracts in OpenROAD, netlist, SPEF, SDC and Liberty in OpenSTA

set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)
set top_views $::env(VIEWS_TOP)
set part_views $::env(VIEWS_PART)
set name views_$step
if {$step in {timing model}} {
  set corner $::env(VIEWS_CORNER)
  set name views_${step}_$corner
}
if {$step eq "timing"} {
  set mode $::env(VIEWS_MODE)
  set name views_timing_${mode}_$corner
}
set corners {SS TT FF}
set problems {}
file mkdir $out

# Every way out prints one PASS or FAIL line, which make reads. A view that cannot be read stops the
# step at once, since nothing after it would mean anything.
proc stop {message} {
  global name
  puts "FAIL $name: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty file '$path'"
  }
}

proc problem {message} {
  lappend ::problems $message
}

proc finish {figures} {
  global name problems
  if {[llength $problems]} {
    puts "FAIL $name: [join $problems {; }] ($figures)"
    exit 1
  }
  puts "PASS $name: $figures"
  exit 0
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc ps {value} {
  format %.1f $value
}

# Bit names of a Liberty cell's ports, each with its direction
proc liberty_ports {cell} {
  set ports [dict create]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set ports [get_name $member] [sta::liberty_port_direction $member]
      }
      $members finish
    } else {
      dict set ports [get_name $port] [sta::liberty_port_direction $port]
    }
  }
  $iterator finish
  return $ports
}

# First few names of a list, for a message
proc some {names} {
  set text [join [lrange [lsort -dictionary $names] 0 4] {, }]
  if {[llength $names] > 5} {
    append text ", ..."
  }
  return $text
}

# Signal pins of the top as the abstract step found them: name and direction, one a line
proc read_pin_list {} {
  global out
  set path $out/llsc.pins
  if {![file readable $path]} {
    stop "no pin list from the abstract step ($path)"
  }
  set pins [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign $line pin direction
    dict set pins $pin $direction
  }
  close $channel
  if {[dict size $pins] == 0} {
    stop "empty pin list from the abstract step"
  }
  return $pins
}

# An SDC or SPEF line that names an object missing from the netlist gives only a warning, and the
# constraint or net is dropped, so every warning of the read is a fault.
proc read_quietly {command path} {
  sta::redirect_string_begin
  set failed [catch {$command $path} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    stop "[file tail $path] does not read: [lindex [split $message \n] 0]"
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {^Warning}]
  if {[llength $warnings]} {
    problem "[file tail $path] gave [llength $warnings] warnings on reading (first: [lindex $warnings 0])"
  }
}

if {[catch {

source flow/lib/kit.tcl

if {$step eq "lef"} {

  # abstracts
  set tech_lef $platform/lef/asap7_tech_1x_201209.lef
  set blocks [list llsc_part $part_views/llsc_part.lef llsc $top_views/llsc.lef]
  need_file $tech_lef
  foreach {cell lef} $blocks {
    need_file $lef
    foreach corner $corners {
      need_file [file dirname $lef]/${cell}_$corner.lib
    }
  }
  read_lef $tech_lef
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {cell lef} $blocks {
    if {[catch {read_lef $lef} message]} {
      stop "[file tail $lef] does not read: [lindex [split $message \n] 0]"
    }
  }

  # Each block must come back as one macro of class BLOCK, with a size, every pin drawn and both supplies.
  set sizes {}
  set signals [dict create]
  foreach {cell lef} $blocks {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || $master eq ""} {
      stop "[file tail $lef] holds no macro $cell"
    }
    if {[$master getType] ne "BLOCK"} {
      problem "$cell is of class [$master getType], not BLOCK"
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$width <= 0 || $height <= 0} {
      problem "$cell has no size"
    }
    lappend sizes [format "%s %.3f %.3f" $cell $width $height]

    set pins [dict create]
    set undrawn {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set shapes 0
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
      if {$shapes == 0} {
        lappend undrawn [$mterm getName]
      }
      switch [$mterm getSigType] {
        POWER - GROUND {
          lappend supplies "[$mterm getName] [$mterm getSigType]"
        }
        default {
          dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
      }
    }
    if {[llength $undrawn]} {
      problem "$cell: [llength $undrawn] pins without a shape ([some $undrawn])"
    }
    foreach supply {{VDD POWER} {VSS GROUND}} {
      if {$supply ni $supplies} {
        problem "$cell has no [lindex $supply 0] pin of use [lindex $supply 1]"
      }
    }
    if {[dict size $pins] == 0} {
      stop "$cell has no signal pin"
    }
    dict set signals $cell $pins
  }

  # Liberty of each corner against its abstract
  # write_timing_model gives the supplies as plain input pins, so they are matched by name alone.
  foreach {cell lef} $blocks {
    set lef_pins [dict get $signals $cell]
    foreach corner $corners {
      set lib [file dirname $lef]/${cell}_$corner.lib
      set before [lmap library [get_libs -quiet *] {get_name $library}]
      if {[catch {read_liberty $lib} message]} {
        stop "[file tail $lib] does not read: [lindex [split $message \n] 0]"
      }
      set added [lmap library [get_libs -quiet *] {
        if {[get_name $library] in $before} continue
        get_name $library
      }]
      if {[llength $added] != 1} {
        stop "[file tail $lib] gives [llength $added] new libraries"
      }
      set lib_cell [get_lib_cells -quiet [lindex $added 0]/$cell]
      if {[llength $lib_cell] != 1} {
        problem "[file tail $lib] holds no cell $cell"
        continue
      }
      set lib_pins [liberty_ports $lib_cell]
      set missing {}
      set wrong {}
      dict for {pin direction} $lef_pins {
        if {![dict exists $lib_pins $pin]} {
          lappend missing $pin
        } elseif {[dict get $lib_pins $pin] ne $direction} {
          lappend wrong $pin
        }
      }
      set extra {}
      foreach pin [dict keys $lib_pins] {
        if {![dict exists $lef_pins $pin] && $pin ni {VDD VSS}} {
          lappend extra $pin
        }
      }
      if {[llength $missing]} {
        problem "[file tail $lib] lacks [llength $missing] pins of the abstract ([some $missing])"
      }
      if {[llength $extra]} {
        problem "[file tail $lib] has [llength $extra] pins that the abstract lacks ([some $extra])"
      }
      if {[llength $wrong]} {
        problem "[file tail $lib] gives [llength $wrong] pins another direction ([some $wrong])"
      }
      if {[llength [$lib_cell timing_arc_sets]] == 0} {
        problem "[file tail $lib]: $cell has no timing arc"
      }
    }
  }

  # sizes for the GDS step, the top's pins for the timing steps
  set channel [open $out/sizes.txt w]
  puts $channel [join $sizes \n]
  close $channel
  set channel [open $out/llsc.pins w]
  dict for {pin direction} [dict get $signals llsc] {
    puts $channel "$pin $direction"
  }
  close $channel

  set figures [join [lmap size $sizes {
    lassign $size cell width height
    format "%s %s x %s um, %d signal pins" $cell $width $height [dict size [dict get $signals $cell]]
  }] {; }]
  finish "$figures; Liberty at $corners"
}

if {$step eq "timing"} {

  # top netlist, SPEF and one mode's SDC, with the partition's Liberty of one corner
  # One corner a session: with several loaded, OpenSTA takes the partition's clock insertion from the
  # first corner's view at every corner.
  set netlist $top_views/llsc.v
  set spef $top_views/llsc.spef
  set sdc $top_views/llsc_$mode.sdc
  set index_lib $kit_lib/fakeram7_2048x39.lib
  set part_lib $part_views/llsc_part_$corner.lib
  foreach path [list $netlist $spef $sdc $index_lib $part_lib] {
    need_file $path
  }
  set pins [read_pin_list]
  sta::set_thread_count 1

  # The index macro has a typical view only, which serves at every corner.
  foreach lib [concat [kit_libs $corner {L R SL}] [list $index_lib $part_lib]] {
    if {[catch {read_liberty $lib} message]} {
      stop "[file tail $lib] does not read: [lindex [split $message \n] 0]"
    }
  }
  if {[catch {read_verilog $netlist} message]} {
    stop "[file tail $netlist] does not read: [lindex [split $message \n] 0]"
  }
  if {[catch {link_design llsc} linked] || $linked != 1} {
    stop "[file tail $netlist] does not link"
  }

  # every block and macro bound to its Liberty
  # The netlist leaves out fill and tap cells; any that remain have no Liberty and are counted apart.
  # Any other cell without a Liberty view is a fault.
  set unbound [dict create]
  set example [dict create]
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
      set master [get_property $cell ref_name]
      if {![dict exists $unbound $master]} {
        dict set example $master $cell
      }
      dict incr unbound $master
    }
  }
  set physical 0
  dict for {master count} $unbound {
    set iterator [[[dict get $example $master] cell] port_iterator]
    set connected [$iterator has_next]
    $iterator finish
    if {$connected} {
      problem "$master has no Liberty view ($count instances)"
    } else {
      incr physical $count
    }
  }
  foreach {cell count} {llsc_part 4 fakeram7_2048x39 2} {
    set found [llength [get_cells -quiet -filter "ref_name == $cell" *]]
    if {$found != $count} {
      problem "$found instances of $cell, not $count"
    }
  }

  # ports against the abstract's pins
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  set missing [lmap pin [dict keys $pins] { if {[dict exists $ports $pin]} continue; set pin }]
  set extra [lmap port [dict keys $ports] { if {[dict exists $pins $port]} continue; set port }]
  set wrong [lmap pin [dict keys $pins] {
    if {![dict exists $ports $pin] || [dict get $ports $pin] eq [dict get $pins $pin]} continue
    set pin
  }]
  if {[llength $missing]} {
    problem "the netlist lacks [llength $missing] pins of the abstract ([some $missing])"
  }
  if {[llength $extra]} {
    problem "the netlist has [llength $extra] ports that the abstract lacks ([some $extra])"
  }
  if {[llength $wrong]} {
    problem "the netlist gives [llength $wrong] ports another direction ([some $wrong])"
  }

  # constraints, then parasitics
  # The SPEF follows the SDC, because a load set after the parasitics is timed wrongly until they are
  # read again.
  read_quietly read_sdc $sdc
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {clk ctl_clk}} {
    problem "[file tail $sdc] defines the clocks {$clocks}, not clk and ctl_clk"
  }
  read_quietly read_spef $spef

  # annotation
  # A driver whose net has no load, such as a clock tree's dummy load or an unread input bit, needs no
  # parasitics.
  set report $out/annotation_${mode}_$corner.txt
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set sections 0
  set unannotated {}
  set unloaded 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr sections
      continue
    }
    set driver [string trim $line]
    if {$driver eq "" || $sections == 0} {
      continue
    }
    if {[string first / $driver] < 0} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        incr loads [[$iterator next] is_load]
      }
      $iterator finish
    }
    if {$loads} {
      lappend unannotated $driver
    } else {
      incr unloaded
    }
  }
  close $channel
  if {$sections != 2} {
    stop "cannot read the parasitic annotation report"
  }
  if {[llength $unannotated]} {
    problem "[llength $unannotated] loaded drivers without parasitics ([some $unannotated])"
  }

  # slack and clock latency
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {![finite $setup] || ![finite $hold]} {
    problem "no finite worst slack (setup $setup, hold $hold)"
  }
  report_checks -path_delay min_max -format full_clock_expanded -digits 1 > $out/checks_${mode}_$corner.txt
  report_clock_latency -include_internal_latency -digits 1 > $out/latency_${mode}_$corner.txt

  finish "setup [ps $setup] ps, hold [ps $hold] ps; [llength $unannotated] loaded drivers without\
    parasitics, $unloaded unloaded; $physical fill and tap cells without Liberty"
}

if {$step eq "model"} {

  # The top's Liberty is linked as one instance in a wrapper whose ports follow the abstract's pins, and
  # timed with the core and control clocks.
  set pins [read_pin_list]
  set lib $top_views/llsc_$corner.lib
  need_file $lib
  sta::set_thread_count 1
  set buses [dict create]
  set directions [dict create]
  dict for {pin direction} $pins {
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus bit]} {
      dict lappend buses $bus $bit
    } else {
      dict set buses $pin {}
    }
    dict set directions [lindex [split $pin \[] 0] $direction
  }
  set wrapper $out/llsc_chip.v
  set channel [open $wrapper w]
  puts $channel "module llsc_chip ([join [dict keys $buses] {, }]);"
  dict for {bus bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $channel "  [dict get $directions $bus] $range$bus;"
  }
  puts $channel "  llsc u_llsc ([join [lmap bus [dict keys $buses] {format ".%s(%s)" $bus $bus}] {, }]);"
  puts $channel "endmodule"
  close $channel

  if {[catch {read_liberty $lib} message]} {
    stop "[file tail $lib] does not read: [lindex [split $message \n] 0]"
  }
  read_verilog $wrapper
  if {[catch {link_design -no_black_boxes llsc_chip} linked] || $linked != 1} {
    stop "[file tail $lib] does not link to the abstract's pins"
  }

  create_clock -name clk -period 889 [get_ports clk]
  create_clock -name ctl_clk -period 1778 [get_ports ctl_clk]
  set_propagated_clock [all_clocks]
  set core_inputs [lmap port [all_inputs] {
    if {[get_name $port] in {clk ctl_clk} || [string match axil_* [get_name $port]]} continue
    set port
  }]
  set core_outputs [lmap port [all_outputs] { if {[string match axil_* [get_name $port]]} continue; set port }]
  set_input_delay 0 -clock clk $core_inputs
  set_output_delay 0 -clock clk $core_outputs
  set_input_delay 0 -clock ctl_clk [get_ports -filter "direction == input" axil_*]
  set_output_delay 0 -clock ctl_clk [get_ports -filter "direction == output" axil_*]

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {![finite $setup] || ![finite $hold]} {
    problem "no finite worst slack (setup $setup, hold $hold)"
  }
  report_checks -path_delay min_max -format full_clock_expanded -digits 1 > $out/model_checks_$corner.txt

  # clock insertion of the view
  # The model carries the block's clock tree as an internal latency at each clock pin, which the chip's
  # clock balancing reads. Its earliest figure must not lie after its latest.
  set report $out/model_latency_$corner.txt
  report_clock_latency -include_internal_latency -digits 1 > $report
  set channel [open $report]
  set clock ""
  set edge ""
  set insertion [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      continue
    }
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency$} $line -> early late]} {
      dict set insertion "$clock $edge" [list $early $late]
    }
  }
  close $channel
  set insertion_text {}
  foreach clock {clk ctl_clk} {
    foreach edge {rise fall} {
      if {![dict exists $insertion "$clock $edge"]} {
        stop "no internal clock latency of $clock ($edge) in the latency report"
      }
      lassign [dict get $insertion "$clock $edge"] early late
      if {$edge eq "rise"} {
        lappend insertion_text "$clock insertion $early to $late ps"
      }
      if {$early > $late} {
        problem "[file tail $lib]: $clock insertion ($edge) earliest $early ps after latest $late ps"
      }
    }
  }

  finish "setup [ps $setup] ps, hold [ps $hold] ps with zero port delays; [join $insertion_text {, }]"
}

stop "unknown step '$step'"

} message]} {
  stop "cannot run: [lindex [split $message \n] 0]"
}
