# llsc_part early static IR drop at placement, fed as the top feeds the block

source flow/llsc_part/setup.tcl
read_stage place tt
read_sdc $sdc
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# Power virus: every signal toggles once a cycle, and each macro takes its figure at one access per cycle.
set_power_activity -global -activity 1.0
foreach {master milliwatts} {fakeram_256x128 4.0 fakeregfile_128x64 6.0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}] -corner tt
    }
  }
}
report_power -scene tt > $reports/ir_power.txt

# Feed points are sign-off's, where the top's M7 straps cross the block's M6 straps, each a square of
# the M6 strap's width. They come from the last full build, so a grid change shows here only after it.
proc feed_points {net volts file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend rows [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  set points {}
  set section ""
  set sources [open signoff/llsc_part.sources.toml]
  foreach line [split [read $sources] "\n"] {
    regexp {^sources\.(\w+)} $line -> section
    if {$section eq $net && [regexp {\["M6", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
      lappend points $x $y
    }
  }
  close $sources
  set channel [open $file w]
  set count 0
  foreach {x y} $points {
    set size ""
    foreach row $rows {
      lassign $row bottom top
      if {$y >= $bottom && $y <= $top} {
        set size [expr {$top - $bottom}]
      }
    }
    if {$size eq ""} {
      error "feed_points: $net point $x $y lies on no M6 strap of its net"
    }
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "feed_points: no points on $net"
  }
  puts "feed_points: $count points on $net"
}

feed_points VDD 0.7 $reports/ir_vdd.loc
feed_points VSS 0.0 $reports/ir_vss.loc
set_pdnsim_net_voltage -net VDD -voltage 0.7 -corner tt
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner tt
analyze_power_grid -net VDD -corner tt -vsrc $reports/ir_vdd.loc -voltage_file $reports/ir_vdd_voltage.csv
analyze_power_grid -net VSS -corner tt -vsrc $reports/ir_vss.loc -voltage_file $reports/ir_vss_voltage.csv
