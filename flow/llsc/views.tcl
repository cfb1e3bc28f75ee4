# llsc hand-off views: abstract LEF, or Liberty of one corner

source flow/llsc/setup.tcl
set out $::env(VIEWS_OUT)
file mkdir [file dirname $out]

# abstract
# write_abstract_lef covers the whole rectangle with obstructions, so each one is cut back to the L and
# the quote engine's notch reads free to the integrator.
if {[file extension $out] eq ".lef"} {
  read_top
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $out.full
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set notch [[lindex [$block getBlockages] 0] getBBox]
  set notch_x [expr {[$notch xMin] / double($dbu)}]
  set notch_y [expr {[$notch yMin] / double($dbu)}]
  set channel [open $out.full]
  set lines [split [read $channel] "\n"]
  close $channel
  set obstruction 0
  set cut 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    }
    if {!$obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      lappend kept $line
      continue
    }
    if {$x2 <= $notch_x || $y2 <= $notch_y} {
      lappend kept $line
      continue
    }
    incr cut
    if {$x1 < $notch_x} {
      lappend kept [format "%sRECT %s %s %.3f %s ;" $indent $x1 $y1 $notch_x $y2]
    }
    if {$y1 < $notch_y} {
      lappend kept [format "%sRECT %.3f %s %s %.3f ;" $indent [expr {max($x1, $notch_x)}] $y1 $x2 $notch_y]
    }
  }
  set channel [open $out w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  file delete $out.full
  puts "views: $cut obstructions cut back to the L, notch from $notch_x $notch_y"
  exit
}

# constraints of one mode, as read on the final layout
if {[file extension $out] eq ".sdc"} {
  read_top
  read_db $build/final.odb
  kit_settings
  set ::clock_tree_built 1
  read_sdc sdc/llsc/$::env(VIEWS_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out
  exit
}

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner [string tolower $::env(VIEWS_CORNER)]
read_kit $corner
read_liberty -corner $corner $part_views/llsc_part_$::env(VIEWS_CORNER).lib
read_db $build/final.odb
kit_settings
set ::clock_tree_built 1
set ::sdc_mode views
read_sdc sdc/llsc/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build/final.spef
write_timing_model -scene $corner -library_name llsc_$::env(VIEWS_CORNER) -cell_name llsc $out

# Insertion delay of clk
# The model takes the partitions' clock pins for sinks, which gave a longest clock path shorter than
# the shortest. Both are set from every sink instead: the top's registers and SRAMs, and each partition's
# registers at its pin's arrival plus the partition's own insertion from its views. Each edge counts
# from its own time at the clock port.
set channel [open $part_views/llsc_part_$::env(VIEWS_CORNER)_insertion.txt]
set text [read $channel]
close $channel
if {![regexp {min ([0-9.]+) mean [0-9.]+ max ([0-9.]+)} $text -> part_min part_max]} {
  error "views: no partition insertion for $::env(VIEWS_CORNER)"
}
set paths {rise {1e30 -1e30} fall {1e30 -1e30}}
# The installed OpenSTA gives no arrival property on a port object, only on its pin.
set clock_port [sta::get_port_pin [get_ports clk]]
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} continue
  set is_part [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "llsc_part"}]
  foreach edge {rise fall} {
    lassign [dict get $paths $edge] shortest longest
    set early [expr {[get_property $pin arrival_min_$edge] - [get_property $clock_port arrival_min_$edge]}]
    set late [expr {[get_property $pin arrival_max_$edge] - [get_property $clock_port arrival_max_$edge]}]
    if {$is_part} {
      set early [expr {$early + $part_min}]
      set late [expr {$late + $part_max}]
    }
    dict set paths $edge [list [expr {min($shortest, $early)}] [expr {max($longest, $late)}]]
  }
}
set channel [open $out]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set type ""
set edge ""
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {cell_(rise|fall)\(scalar\)} $line -> edge]} {
  } elseif {$pin eq "clk" && $type in {min_clock_tree_path max_clock_tree_path} &&
            [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    set index [expr {$type eq "min_clock_tree_path" ? 0 : 1}]
    set line [format "%s%.5f%s" $head [lindex [dict get $paths $edge] $index] $tail]
    incr changed
  }
  lappend result $line
}
if {$changed != 4} {
  error "views: found $changed of the 4 clock tree path values on clk in $out"
}
set channel [open $out w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "views: clk insertion [dict get $paths rise] ps (rise), [dict get $paths fall] ps (fall)"
