# Static IR drop of one level at the power virus's activity, fed at the level's sign-off sources

source flow/lib/kit.tcl
set_thread_count 2

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
file mkdir $out
set summary [open $out/summary.tsv w]
proc record {key args} {
  global summary
  puts $summary [join [concat $key $args] "\t"]
  flush $summary
}

# inputs
# A missing file stops the session here, so that make sees no summary and fails.
set inputs [list $::env(IR_DB) $::env(IR_SPEF) $::env(IR_SDC) $::env(IR_SOURCES) {*}$::env(IR_LIBS)]
foreach {name file} $::env(IR_SAIFS) {
  lappend inputs $file
}
foreach file $inputs {
  if {![file readable $file]} {
    error "virus_ir: $file is missing"
  }
}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[$block getName] ne $level} {
  error "virus_ir: $::env(IR_DB) holds [$block getName], not $level"
}

define_corners tt
foreach lib [concat [kit_libs TT {L R SL}] $::env(IR_LIBS)] {
  read_liberty -corner tt $lib
}
read_spef $::env(IR_SPEF)
set ::sdc_mode func
read_sdc $::env(IR_SDC)

# The platform gives M8 and M9 no resistance. They get M7's 0.401 ohm a square, as sign-off takes them.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# activity and power of each traced copy
# Cell power comes from the trace. The macros are counted at the specification's figures, since the
# fakeram views are no model of the real arrays: the index macros at 5 mW, the edge macros at 4 mW and the
# accumulator macros at 6 mW (a read and a write every cycle).
set macro_mw {fakeram7_2048x39 5.0 fakeram_256x128 4.0 fakeregfile_128x64 6.0}
set spec_macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set spec_macro_mw [expr {$spec_macro_mw + [dict get $macro_mw $master]}]
  }
}

# The partitions are blocks at the top, each drawing what its own copy drew in the partition's run.
set part_mw {}
if {[info exists ::env(IR_PART_POWER)]} {
  if {![file readable $::env(IR_PART_POWER)]} {
    error "virus_ir: $::env(IR_PART_POWER) is missing"
  }
  set channel [open $::env(IR_PART_POWER)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      dict set part_mw {*}$line
    }
  }
  close $channel
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llsc_part" && ![dict exists $part_mw [$inst getName]]} {
    error "virus_ir: no power for partition [$inst getName]"
  }
}
set part_total 0.0
dict for {name milliwatts} $part_mw {
  set part_total [expr {$part_total + $milliwatts}]
}

set hottest ""
set hottest_mw -1.0
foreach {copy file} $::env(IR_SAIFS) {
  read_saif -scope $level $file
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    error "virus_ir: no annotation count for $copy in: $text"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]

  # design_power gives internal, switching, leakage and total for the whole design, then for sequential,
  # combinational, clock, macro and pad cells.
  set powers [sta::design_power [sta::cmd_scene]]
  set cells_mw [expr {1000.0 * ([lindex $powers 3] - [lindex $powers 19])}]
  set total_mw [expr {$cells_mw + $spec_macro_mw + $part_total}]
  record activity $copy $annotated [expr {$annotated + $unannotated}] [format %.2f $share]
  record power $copy [format %.2f $cells_mw] [format %.2f $spec_macro_mw] [format %.2f $part_total] \
    [format %.2f $total_mw]
  puts [format "virus_ir: %s annotates %d of %d pins (%.2f%%), cells %.2f mW, total %.2f mW" $copy $annotated \
    [expr {$annotated + $unannotated}] $share $cells_mw $total_mw]

  # cell power by group
  # Sequential, combinational and clock are internal and switching power alone, and the leakage of all
  # three is kept apart, so that the four add up to the cells' figure. OpenSTA gives the ungated part of
  # the clock tree the clock's own two transitions a cycle in place of the trace, which holds the same.
  set sequential_mw [expr {1000.0 * ([lindex $powers 4] + [lindex $powers 5])}]
  set combinational_mw [expr {1000.0 * ([lindex $powers 8] + [lindex $powers 9])}]
  set clock_mw [expr {1000.0 * ([lindex $powers 12] + [lindex $powers 13])}]
  set leakage_mw [expr {1000.0 * ([lindex $powers 6] + [lindex $powers 10] + [lindex $powers 14])}]
  record groups $copy [format %.2f $sequential_mw] [format %.2f $combinational_mw] [format %.2f $clock_mw] \
    [format %.2f $leakage_mw]

  if {$total_mw > $hottest_mw} {
    set hottest $copy
    set hottest_mw $total_mw
    set hottest_file $file
  }
}

# The grid is solved for the copy that draws the most.
if {$hottest ne [lindex $::env(IR_SAIFS) end-1]} {
  read_saif -scope $level $hottest_file
}
record solved $hottest [format %.2f $hottest_mw]
report_power > $out/power_$hottest.txt

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] / 1000.0}] -corner tt
  } elseif {$master eq "llsc_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $part_mw [$inst getName]] / 1000.0}] \
      -corner tt
  }
}

# feed points
# The sign-off sources hold the bumps over M9 at the top, and the crossings of the top's M7 straps at the
# partition. Each becomes a square voltage source, as the early IR runs feed the grid: of the given size, or
# with "strap" of the width of the strap under it. A point that lies on no strap of its net means a
# sources file from another layout.
set size $::env(IR_SOURCE_UM)
set points {}
set channel [open $::env(IR_SOURCES)]
set net ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> net]} {
    dict set points $net {}
    continue
  }
  if {[regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
    dict lappend points $net [list $layer $x $y]
  }
}
close $channel

# TT supply
set supply 0.7
foreach net {VDD VSS} {
  if {![dict exists $points $net] || [llength [dict get $points $net]] == 0} {
    error "virus_ir: $::env(IR_SOURCES) has no sources for $net"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set channel [open $out/$net.sources w]
  set missed 0
  foreach point [dict get $points $net] {
    lassign $point layer x y
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set found 0
    foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
      lassign $strap left bottom right top
      if {$x_dbu >= $left && $x_dbu <= $right && $y_dbu >= $bottom && $y_dbu <= $top} {
        set found 1
        set width [expr {min($right - $left, $top - $bottom) / $dbu}]
        break
      }
    }
    if {!$found} {
      incr missed
      continue
    }
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {$size eq "strap" ? $width : $size}] $volts]
  }
  close $channel
  if {$missed > 0} {
    error "virus_ir: $missed of [llength [dict get $points $net]] $net sources lie on no $net strap"
  }
  record sources $net [llength [dict get $points $net]]
  set_pdnsim_net_voltage -net $net -voltage $volts -corner tt
}

# drop on each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner tt -vsrc $out/$net.sources -voltage_file $out/$net.voltage.csv
}
record supply $supply

# layout for the maps
# Outlines of the core, the blocks and macros, and the groups of cells that the hot-spot regions are
# drawn around. The crossbar has no registers of its own, so its group is the drivers of the sub-banks'
# inputs.
set channel [open $out/layout.tsv w]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $channel [join [concat die [box_um [$block getDieArea]]] "\t"]
puts $channel [join [concat core [box_um [$block getCoreArea]]] "\t"]
foreach blockage [$block getBlockages] {
  puts $channel [join [concat blockage [box_um [$blockage getBBox]]] "\t"]
}
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $channel [join [concat macro $name [$master getName] [box_um [$inst getBBox]]] "\t"]
    continue
  }
  switch -glob -- $name {
    {g_lane\\\[*} { dict lappend groups lanes $name }
    {g_bank\\\[*} { dict lappend groups sub-banks $name }
    {u_edge_fetch.*} { dict lappend groups edge-fetch $name }
    {u_event_fifo.*} { dict lappend groups event-fifo $name }
    {u_datapath.u_merge.*} { dict lappend groups merge $name }
    {u_datapath.u_sequence.*} { dict lappend groups sequence-table $name }
  }
  if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        dict lappend groups clock-buffers $name
      }
    }
  }
}
foreach net [$block getNets] {
  if {![regexp {^bank_(update|address|valid)} [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend groups crossbar [[$iterm getInst] getName]
    }
  }
}
dict for {group names} $groups {
  foreach name $names {
    puts $channel "group\t$group\t$name"
  }
}
close $channel
record done
close $summary
