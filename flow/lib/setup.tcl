# OpenROAD session setup shared by every block and stage

source flow/lib/kit.tcl
set_thread_count 8

# Technology, cells and macros, by default with the slow and fast corners
proc read_kit {{corners {ss ff}}} {
  global platform vts macro_lefs macro_libs
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [kit_libs [string toupper $corner] $vts] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Wire models and the cells that the tools may not pick
proc kit_settings {} {
  global platform kit_dont_use
  source $platform/setRC.tcl
  # The platform's clock wire figure is 51 ohm/um; the tree is routed on M4 and M5 at about 19.
  set_wire_rc -clock -layer M5
  set_dont_use $kit_dont_use
}

# Stage databases
proc read_stage {stage {corners {ss ff}}} {
  global build
  read_kit $corners
  read_db $build/$stage.odb
  kit_settings
}

proc write_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

# Share of SLVT among the standard cells; stops the stage when over the limit
proc check_vt_share {flavour limit_pct} {
  set cells 0
  set hits 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_$flavour [$master getName]]} {
      incr hits
    }
  }
  if {$cells == 0} {
    error "check_vt_share: no standard cells"
  }
  set share [expr {100.0 * $hits / $cells}]
  puts [format "vt share: %d of %d cells are %s (%.1f%%, limit %.1f%%)" $hits $cells $flavour $share $limit_pct]
  if {$share > $limit_pct} {
    error [format "check_vt_share: %s at %.1f%% is over %.1f%%" $flavour $share $limit_pct]
  }
  return $share
}

# Hold repair with the kit's delay cells sized to the need. Repair puts one cell on every fix, the best
# delay for its area among those allowed, so pins that need more than an HB1xp67 gives (about 13 ps at
# FF) get HB4xp67 first, and the rest HB1xp67. The general list bars both with the other *xp* cells.
proc repair_hold_sized {margin args} {
  unset_dont_use [get_lib_cells */HB4xp67_*]
  repair_timing -hold -hold_margin [expr {$margin - 25}] {*}$args
  set_dont_use [get_lib_cells */HB4xp67_*]
  unset_dont_use [get_lib_cells */HB1xp67_*]
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use [get_lib_cells */HB1xp67_*]
}
