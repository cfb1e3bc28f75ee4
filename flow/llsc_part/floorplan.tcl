# llsc_part floorplan: outline, macros, pins, taps, power grid and scan flops

source flow/llsc_part/setup.tcl
read_kit
read_verilog $build/synth.v
link_design $block_name
kit_settings
read_sdc $sdc

# Outline for 52% on the final layout: sized from the first placed run, 2,100 sites wide and 608 rows high
set width 113.4
set height 164.16
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# Macros by master, told apart by their wrapper's name: edge macros at the lower corners,
# accumulator sub-banks 0 and 1 up the left edge and 2 and 3 up the right. Every macro pin is
# on its left edge, so the left column is mirrored (MY) to face the logic between.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set edge_macros [macros_of fakeram_256x128]
set even [lsearch -inline -all -glob $edge_macros *even*]
set odd [lsearch -inline -all -glob $edge_macros *odd*]
if {[llength $edge_macros] != 2 || [llength $even] != 1 || [llength $odd] != 1} {
  error "edge macros not found as one even and one odd: $edge_macros"
}
set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 4} {
  error "four accumulator macros expected: $banks"
}

# Macro rows sit on the M4 pin pitch (0.048), columns on the site width (0.054).
set right_x [expr {$width - $margin - 16.74}]
place_macro -macro_name $even -location [list $margin 1.152] -orientation MY
place_macro -macro_name $odd -location [list $right_x 1.152] -orientation R0

set bank_right_x [expr {$width - $margin - 8.37}]
set bank_y {90.432 129.312}
place_macro -macro_name [lindex $banks 0] -location [list $margin [lindex $bank_y 0]] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $margin [lindex $bank_y 1]] -orientation MY
place_macro -macro_name [lindex $banks 2] -location [list $bank_right_x [lindex $bank_y 0]] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $bank_right_x [lindex $bank_y 1]] -orientation R0

# keep-out halos and taps
cut_rows -halo_width_x 2.16 -halo_width_y 1.62
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins on the bottom edge, which faces the hub (the top mirrors the copies in the southeast
# arm about x). Groups run left to right between the edge macros, on M5, five tracks apart.
# place_pin takes the pin's centre, so each pin stands half its length up to stay inside the die.
proc place_pin_group {names x pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
    set x [expr {$x + $pitch}]
  }
  return $x
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set groups [list \
  [concat scan_en [bus scan_in 8]] \
  [concat cfg_valid [bus cfg_data 8] cfg_rsp_valid [bus cfg_rsp_data 8] cfg_bist_busy [bus cfg_bist_fail 6]] \
  [concat rst tick_valid [bus tick_tag 6] [bus tick_move 16] [bus tick_base 11] [bus tick_count 7] tick_credit] \
  clk \
  [concat done_valid [bus done_tag 6] [bus done_count 7] done_credit] \
  [concat event_valid [bus event_tag 6] [bus event_target 9] [bus event_value 24] event_credit] \
  [bus scan_out 8]]
set pitch 0.24
set gap 1.2
set span [expr {[llength [concat {*}$groups]] * $pitch + ([llength $groups] - 1) * $gap}]
set x [expr {($width - $span) / 2}]
foreach group $groups {
  set x [expr {[place_pin_group $group $x $pitch] + $gap}]
}

# scan flops
scan_swap scan_en

# Power grid. Rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins,
# which the top joins from M7. The macros get their own M5 straps over their M4 supply pins, wider
# and at twice the density of the core's, since an accumulator macro draws 6 mW from 8 x 34 um.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
trim_macro_pin_vias

report_design_area
write_stage floorplan
