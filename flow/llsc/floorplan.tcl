# llsc floorplan: die, partitions, index macros, notch, pins, rows and taps

source flow/llsc/setup.tcl
read_top
read_verilog $build/synth.v
link_design $block_name
kit_settings

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double([$::tech getDbUnitsPerMicron])}] }

# outline from the partition abstract
set part_master [[ord::get_db] findMaster llsc_part]
set part_w [um [$part_master getWidth]]
set part_h [um [$part_master getHeight]]

# Sizes derive from the partition: two partitions and a channel make an arm, the hub is one arm wide and one
# partition plus the strip high, and the core is twice the hub each way, so the notch is a true quadrant.
# The channel is the largest under 12 um that keeps both partitions of an arm on the same M5 track phase,
# since place_macro moves each onto a track.
set track 0.048
set channel [expr {floor(($part_w + 12.0) / $track) * $track - $part_w}]
set row_h 0.27
set margin [expr {4 * $row_h}]
set hub_w [expr {2 * $part_w + $channel}]
set hub_h [expr {ceil(($part_h + 12.0) / $row_h) * $row_h}]
set x0 $margin
set y0 $margin
set core_w [expr {2 * $hub_w + 4 * $track}]
set core_h [expr {2 * $hub_h}]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $x0 $y0 [expr {$x0 + $core_w}] [expr {$y0 + $core_h}]]
source $platform/openRoad/make_tracks.tcl

# partitions
# P0 and P1 stand on the hub with their pin edge down. P2 and P3 are mirrored about x so that their pin edge
# faces up into the strip under the notch. The notch begins at P1's east edge.
proc place_part {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [um [$box xMax]]
}

set notch_y [expr {$y0 + $hub_h}]
set east [place_part u_part0 $x0 $notch_y R0]
set notch_x [place_part u_part1 [expr {$east + $channel}] $notch_y R0]
set east [place_part u_part2 $notch_x $y0 MX]
place_part u_part3 [expr {$east + $channel}] $y0 MX

# index macros
# The two banks stand face to face in the middle of the hub with the bank mux in the gap between their pin
# edges. Both are flipped so that read data leaves at the top, next to the broadcast registers.
set index_gap 20.0
set banks [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} continue
  $inst getName
}]]
set ram_master [[ord::get_db] findMaster fakeram7_2048x39]
set ram_w [um [$ram_master getWidth]]
set ram_h [um [$ram_master getHeight]]
set hub_mid [expr {($x0 + $notch_x) / 2}]

# The macros' halo edges fall in the middle of a gap between M6 strap pairs of the hub grid (power.tcl),
# since a strap that grazes a halo edge gets no via from M5 and leaves the band of rows beside it unfed.
set ram_halo 2.0
set m6_pitch 2.7
set m6_gap_mid [expr {(0.513 + 0.672 + 0.513 + $m6_pitch) / 2}]
set ram_y [expr {$y0 + $m6_gap_mid + $ram_halo + $m6_pitch * floor((($hub_h - $ram_h) / 2 - $m6_gap_mid - $ram_halo) / $m6_pitch + 0.5)}]
place_macro -macro_name [lindex $banks 0] -orientation R180 \
  -location [list [expr {$hub_mid - $index_gap / 2 - $ram_w}] $ram_y]
place_macro -macro_name [lindex $banks 1] -orientation MX \
  -location [list [expr {$hub_mid + $index_gap / 2}] $ram_y]

# notch
# The die stays a rectangle with the quote engine's notch blocked by hand: a hard placement blockage and
# a routing blockage on every layer, with no grid and no bumps. OpenROAD takes an L-shaped die too, but in
# that trial the strip's top row lost its VDD rail and the notch-edge pins would not place (record
# llsc_notch_trial); the change waits for a floorplan rebuild judged through sign-off.
set notch [list $notch_x $notch_y $die_w $die_h]
create_blockage -region $notch
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer {*}[lmap v $notch { expr {round($v * $dbu)} }]
}

# pins
# Outer edges go through place_pin in the order given. The reprice pins sit on the notch's south inner edge,
# which lies inside the die, so they are drawn as pin boxes on M3, where no supply strap runs.
proc ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# Positions snap to the layer's routing tracks.
proc on_track {layer_name position} {
  set layer [$::tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$::tech getDbUnitsPerMicron]
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc place_row {names layer edge start step} {
  set position $start
  foreach name $names {
    set at [on_track $layer $position]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list 0 $at] -pin_size {0.4 0.024} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer -location [list $at 0] -pin_size {0.024 0.4} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

set tick_pins [concat [ports tick_tvalid] [ports tick_tready] [ports tick_tdata*]]
place_row $tick_pins M4 west [expr {$y0 + 24.0}] 1.92

set control_pins [concat [ports axil_aw*] [ports axil_w*] [ports axil_b*] [ports axil_ar*] [ports axil_r*]]
place_row $control_pins M5 south [expr {$x0 + 4.0}] 0.48
# The clock pins stand at the hub's southeast corner, where the farthest partition clock pins (P0's and
# P3's) are about 350 um away each. From the hub's middle, P3's was 470 um away, and its feed alone took
# 370 ps at SS.
set clock_pins [list ctl_rst_n ctl_clk clk rst_n test_mode scan_en]
place_row $clock_pins M5 south [expr {$x0 + $hub_w - 10.0}] 1.0
set scan_pins [concat [ports scan_in*] [ports scan_out*]]
place_row $scan_pins M5 south [expr {$hub_mid + 14.0}] 0.864

set pin_layer [$tech findLayer M3]
set pin_width [$pin_layer getWidth]
set pin_depth [expr {round(0.4 * $dbu)}]
set top [expr {round($notch_y * $dbu)}]
set position [expr {$notch_x + 2.0}]
foreach name [concat [ports reprice_valid] [ports reprice_ready] [ports reprice_data*]] {
  set x [expr {round([on_track M3 $position] * $dbu)}]
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin $pin_layer [expr {$x - $pin_width / 2}] [expr {$top - $pin_depth}] \
    [expr {$x + $pin_width / 2}] $top
  $pin setPlacementStatus FIRM
  set position [expr {$position + 0.288}]
}

# rows and taps
# Rows are trimmed to end at the notch's west edge before the macros cut them. The strip also loses the row
# that touches the notch, because its upper rail would lie on the notch edge and be cut away with the grid.
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_bottom || [$box xMax] <= $notch_left} continue
  set site [$row getSite]
  set sites [expr {($notch_left - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites <= 0} continue
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}
cut_rows -halo_width_x 2 -halo_width_y 2
# The partitions' master, so that the whole design has one. Sign-off ties a well only to the tap master
# of the top's own database, and took every partition well as untied beside the top's _R taps (record
# llsc_tap_master). Changing the top keeps the released partition layout. The partition has the same
# tap beside all three flavours and passes DRC.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# scan flops
scan_swap scan_en

source flow/llsc/power.tcl

write_stage floorplan
