# llsc power grid: rails, straps to M9, partitions, index macros and bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M5 and M6 match the partition's own grid over the hub, strip and channels. M7 crosses the partitions and
# lands on their M6 pins, where the partition's own drop budget needs at least 0.544 um every 10.8 um for
# each net. M8 and M9 carry power alone from the bumps, so they fill most of their layer. M7 to M9 are
# sized from the early IR runs.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 and M9 stay under the deck's widest strap (0.64 um on M7, 2 um on M9), so M7 comes as single
# straps of 0.544 um twice as often as the 1.088 um of the first builds, and M9 as 2 um straps at the
# 1 um spacing of wide wires, like M8.
set m7_width 0.544
set m7_pitch 2.7
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0
set m8_width 2.0
set m8_pitch 6.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 1.0
set m9_width 2.0
set m9_pitch 6.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep pdngen's via arrays inside the deck's V6 to V8 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name partition -macro -cells llsc_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# index macros
define_pdn_grid -name index -macro -cells fakeram7_2048x39 -voltage_domains CORE -halo [lrepeat 4 $ram_halo]
add_pdn_stripe -grid index -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid index -layers {M4 M5}
add_pdn_connect -grid index -layers {M5 M6}

# pin-access bands
# The top's wires reach a partition pin only on M5, from below its edge, and jog on M4 or M6 next to
# it. No M5 or M6 strap may run in a band along each partition's pin edge; the band is as wide as
# the rows' halo round the partitions, so no rail loses its strap (see the specification's floorplan).
# Its obstructions serve pdngen alone and are removed after it.
set band 2.0
set band_shapes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llsc_part"} continue
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
    set edge [list [$box xMin] [expr {[$box yMin] - round($band * $dbu)}] [$box xMax] [$box yMin]]
  } else {
    set edge [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($band * $dbu)}]]
  }
  foreach layer {M5 M6} {
    lappend band_shapes [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$edge]
  }
}

pdngen
foreach shape $band_shapes {
  odb::dbObstruction_destroy $shape
}
trim_macro_pin_vias

# bumps
# Bumps stand on a 50 um pitch and alternate VDD and VSS in both directions, over the L and never in the
# notch. The columns are centred on the die. The rows are set so that one row stands just below the notch,
# where its pads cover the strip of cells there.
set bump_pitch 50.0
set bump_pad 16.0
set die [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set columns [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {fmod($notch_y - $bump_pad / 2 - 1.0, $bump_pitch)}]

# M9 straps by net
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      dict lappend straps $net [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
    }
  }
}

# A bump feeds every M9 strap of its net under its pad, at points 3.25 um apart along the strap, so the
# feed has the pad's size. Sign-off holds each point's square of strap width at the supply.
set sources {VDD {} VSS {}}
set counts {VDD 0 VSS 0}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$bump_y0 + $row * $bump_pitch + $bump_pad / 2 <= $die_h} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {$x + $bump_pad / 2 > $notch_x && $y + $bump_pad / 2 > $notch_y} continue
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    dict incr counts $net
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      set centre [expr {($left + $right) / 2}]
      if {abs($centre - $x) > $bump_pad / 2} continue
      foreach offset {-6.5 -3.25 0 3.25 6.5} {
        set point [expr {$y + $offset}]
        if {$point < $bottom || $point > $top} continue
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point]
      }
    }
  }
}

# sign-off feed points
set file [open signoff/llsc.sources.toml w]
puts $file "# Generated by flow/llsc/power.tcl from the bump plan and the M9 straps; do not edit."
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "]\n\]"
}
close $file
puts "bumps: [dict get $counts VDD] VDD, [dict get $counts VSS] VSS;\
  [llength [dict get $sources VDD]] and [llength [dict get $sources VSS]] feed points"
