# llsc_part hand-off views: abstract LEF, or Liberty of one corner

source flow/llsc_part/setup.tcl
set stage $::env(VIEWS_STAGE)
set out $::env(VIEWS_OUT)
file mkdir [file dirname $out]

# abstract
if {[file extension $out] eq ".lef"} {
  read_kit ss
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner [string tolower $::env(VIEWS_CORNER)]
read_stage $stage $corner

# The views mode sets no driving cell, because write_timing_model counts it into every arc.
set ::sdc_mode views
if {$stage eq "place"} {
  read_sdc $sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $build/final.spef
}

write_timing_model -scene $corner -library_name llsc_part_$::env(VIEWS_CORNER) -cell_name llsc_part $out

# Setup and hold arcs
# write_timing_model sets the derates aside and times every input and the clock from an ideal edge, so
# its scalar checks read up to 27 ps more slack than flat timing at SS. Each check is measured again
# here with the derates, from an input delay of 0 at the pin, on a grid of data and clock slews, and
# written as a table that the top reads at the slews it gives the pins.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set data_ports [all_inputs -no_clocks]
unset_output_delay [all_outputs]
unset_input_delay $data_ports
set_input_delay -clock clk 0 $data_ports
set check_slews {5 20 40}
foreach data_slew $check_slews {
  set_input_transition $data_slew $data_ports
  foreach clock_slew $check_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach port $data_ports {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[string is double -strict $setup] && abs($setup) < 1e20} {
          lappend check_values($name,setup,$edge) [expr {$period - $setup}]
        }
        if {[string is double -strict $hold] && abs($hold) < 1e20} {
          lappend check_values($name,hold,$edge) [expr {-$hold}]
        }
      }
    }
  }
}
set_input_transition 0 [all_inputs]

set channel [open $out]
set text [read $channel]
close $channel
set points [join [lmap slew $check_slews {format %.5f $slew}] {, }]
set lines {}
set tables 0
set skip 0
foreach line [split $text "\n"] {
  if {$skip} {
    if {![regexp {^\s*values\("[^"]*"\);} $line]} {
      error "views: unexpected line after a scalar check of $current: $line"
    }
    set skip 0
    continue
  }
  if {[regexp {^\s*cell\s*\(} $line]} {
    lappend lines "  lu_table_template(check_slew) {" "    variable_1 : constrained_pin_transition;" \
      "    variable_2 : related_pin_transition;" "    index_1(\"$points\");" "    index_2(\"$points\");" "  }"
  } elseif {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
    set current $pin
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    set check [lindex [split $timing_type _] 0]
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    if {$timing_type ni {setup_rising hold_rising}} {
      error "views: $current has a $timing_type check, which the slew tables do not cover"
    }
    set key $current,$check,$edge
    if {![info exists check_values($key)] || [llength $check_values($key)] != [llength $check_slews] ** 2} {
      error "views: no $check value on the slew grid for $current, $edge"
    }
    set rows {}
    set row_length [llength $check_slews]
    for {set start 0} {$start < [llength $check_values($key)]} {incr start $row_length} {
      set row [lrange $check_values($key) $start [expr {$start + $row_length - 1}]]
      lappend rows "\"[join [lmap value $row {format %.5f $value}] {, }]\""
    }
    lappend lines "$indent${edge}_constraint(check_slew) \{" "$indent  index_1(\"$points\");" \
      "$indent  index_2(\"$points\");" "$indent  values([join $rows {, }]);"
    set skip 1
    incr tables
    continue
  }
  lappend lines $line
}
set channel [open $out w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "views: $tables setup and hold tables on data and clock slews of $check_slews ps"

# Insertion delay
# The top brings each copy's clock pin to its own registers' mean arrival less this mean, taken from
# the clock pin's first cells to every register and SRAM clock pin, with a BUFx4 at the pin. The view's
# midpoint of its shortest and longest clock path fell 40 to 70 ps short of what flat timing showed.
if {$stage eq "final"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set pin_arrivals {}
  foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    lappend pin_arrivals [get_property $pin arrival_max_rise]
  }
  set sinks [all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
  set times {}
  foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  if {[llength $pin_arrivals] == 0 || [llength $times] < 1000} {
    error "views: cannot measure the insertion delay ([llength $times] sinks)"
  }
  set start [tcl::mathfunc::min {*}$pin_arrivals]
  set channel [open [file rootname $out]_insertion.txt w]
  puts $channel "# Generated by flow/llsc_part/views.tcl from the final netlist and SPEF; do not edit."
  puts $channel [format "sinks %d min %.1f mean %.1f max %.1f" [llength $times] \
    [expr {[tcl::mathfunc::min {*}$times] - $start}] [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $start}] \
    [expr {[tcl::mathfunc::max {*}$times] - $start}]]
  close $channel
}

# Input slew limits
# The view's setup and hold checks are single values, taken at the slew that the block was built with.
# Each input pin gets that slew as its limit, the largest over the data inputs and the clock's own, so
# that the top buffers a long feed near the pin rather than hand the block a slew that its first cells
# turn into delay. The flow's constraints give the slews that the block was built with.
if {$stage eq "final"} {
  set ::sdc_mode flow
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set data_limit 0.0
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      set data_limit [expr {max($data_limit, [get_property $port slew_max])}]
    }
  }
  set clock_limit [get_property [get_ports clk] slew_max]
  if {$data_limit <= 0.0 || $clock_limit <= 0.0} {
    error "views: no input slew at the $corner corner"
  }

  # First-cell slews
  # Flat timing reads an input's slew at the partition's first cells, past the partition's own wire,
  # so it is held to the slew at those cells here, with the drivers that the block was built with.
  set channel [open [file rootname $out]_first_cells.txt w]
  puts $channel "# Generated by flow/llsc_part/views.tcl from the final netlist and SPEF; do not edit."
  puts $channel "# input pin, largest slew in ps at its first cells with the flow's input drivers"
  set first_cells 0
  foreach port [all_inputs] {
    set slews {}
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
      if {[get_property $leaf direction] eq "input"} {
        lappend slews [get_property $leaf slew_max]
      }
    }
    if {[llength $slews] == 0} {
      error "views: input [get_full_name $port] drives no cell"
    }
    puts $channel [format "%s %.2f" [get_full_name $port] [tcl::mathfunc::max {*}$slews]]
    incr first_cells
  }
  close $channel
  puts "views: first-cell slews of $first_cells inputs"
  set channel [open $out]
  set text [read $channel]
  close $channel
  set pins 0
  set limited {}
  foreach line [split $text "\n"] {
    lappend limited $line
    if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
      set current $pin
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent]} {
      set limit [expr {$current eq "clk" ? $clock_limit : $data_limit}]
      lappend limited [format "%smax_transition : %.2f;" $indent $limit]
      incr pins
    }
  }
  set channel [open $out w]
  puts -nonewline $channel [join $limited "\n"]
  close $channel
  puts [format "views: max_transition %.2f ps on the data inputs, %.2f ps on clk, %d pin and bus groups" \
    $data_limit $clock_limit $pins]
}
