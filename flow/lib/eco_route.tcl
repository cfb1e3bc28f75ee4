# Cell ECO on a routed database: added and resized cells, then a route of the changed nets alone

# Pins of a net as instance pin, master and pin box, in a form that compares as a string
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$iterm getName] [[[$iterm getInst] getMaster] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $pins]
}

# The wire of a net as a checksum of its entries, so that a wire written again unchanged compares equal
proc eco_wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set entries {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return [list [$wire length] [zlib crc32 [join $entries ,]]]
}

# Nets whose wires cross one of the cells on M1 or M2, or land there with a via
proc eco_nets_over {cells} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst $cells {
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
      dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set nets {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    set crossing 0
    while {!$crossing && [$paths getNextPath $path]} {
      while {!$crossing && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        set box [$shape getBox]
        for {set row [expr {[$box yMin] / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
          if {![dict exists $rows $row]} {
            continue
          }
          foreach cell [dict get $rows $row] {
            lassign $cell x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
              set crossing 1
              break
            }
          }
        }
      }
    }
    if {$crossing} {
      lappend nets $net
    }
  }
  return $nets
}

# Pins and wires of every signal net, and the master of every cell, before the first edit. The
# global router records each net that the edits touch from here on.
proc eco_route_begin {} {
  global eco
  set eco(start) [clock milliseconds]
  set eco(pins) {}
  set eco(wires) {}
  set eco(masters) {}
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set eco(pins) [$net getName] [eco_net_pins $net]
    dict set eco(wires) [$net getName] [eco_wire_key $net]
  }
  foreach inst [$block getInsts] {
    dict set eco(masters) [$inst getName] [[$inst getMaster] getName]
  }
  set wired [llength [lsearch -all -not -exact [dict values $eco(wires)] {}]]
  puts "eco route: [dict size $eco(pins)] signal nets, $wired with wires"
  global_route -start_incremental
}

# Hold endpoints still under the margin after repair_timing (RSZ-0064) each get a delay cell in
# front of the endpoint pin; scan inputs fed from their own leaf, under the leaf margin.
proc eco_hold_pins {margin_ps leaf_margin_ps cell prefix} {
  set leaf_pins [dict create]
  foreach pin [scan_leaf_pins] {
    dict set leaf_pins [get_full_name $pin] 1
  }
  set pins {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [get_full_name [$path pin]]
      if {[dict exists $leaf_pins $pin] && [get_property $path slack] >= $leaf_margin_ps} {
        continue
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  set index 0
  foreach pin $pins {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  puts "eco route: $index delay cells of $cell before hold endpoints under $margin_ps ps"
}

# Stronger cells of a cell's function and flavour, smallest first. Whole drive strengths only, since
# the kit's fractional ones (xp, x1p) are not used.
proc eco_stronger_cells {cell} {
  regexp {^(.*)x[0-9p]+f?_(ASAP7_75t_[A-Z]+)$} [get_name $cell] -> function flavour
  set stronger {}
  foreach candidate [get_lib_cells */${function}x*_$flavour] {
    set name [get_name $candidate]
    if {[regexp "^${function}x\\d+f?_$flavour\$" $name]
        && [get_property $candidate area] > [get_property $cell area]
        && [lsearch -index 1 $stronger $name] < 0} {
      lappend stronger [list [get_property $candidate area] $name]
    }
  }
  return [lmap candidate [lsort -real -index 0 $stronger] {lindex $candidate 1}]
}

# Pins that report_check_types lists as violating the given limits
proc eco_violators {args} {
  tee -quiet -variable report [list report_check_types {*}$args -violators]
  set pins {}
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $report] {
    lappend pins $name
  }
  return $pins
}

# Drivers that repair_design leaves over the slew or capacitance limit get the next stronger cell of
# their flavour until they meet it. repair_design judges a net by its placement estimate, which can
# fall well short of the routed wire, so a weak driver on a long net slips through. Where a size step
# gains under 2% of the pin's slew, the wire sets the slew, so the step is taken back and the pin is
# left to the repeater step (a trial climbed a BUFx3 to BUFx24 on such a net).
proc eco_size_drivers {} {
  set sized {}
  set left {}
  set wired {}
  foreach name [eco_violators -max_slew -max_capacitance] {
    # A load pin cleared by its driver's earlier sizing
    if {$name ni [eco_violators -max_slew -max_capacitance]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_lib_cells -of_objects $inst]
    set stronger [eco_stronger_cells $cell]
    if {[llength $stronger] == 0} {
      lappend left [get_full_name $inst]
      continue
    }
    set slew [get_property [get_pins $name] slew_max]
    foreach candidate $stronger {
      set previous [get_name [get_lib_cells -of_objects $inst]]
      replace_cell $inst $candidate
      # The violator may be a load pin, so the loop asks for it, not for the driver.
      if {$name ni [eco_violators -max_slew -max_capacitance]} {
        break
      }
      set next [get_property [get_pins $name] slew_max]
      if {$next > 0.98 * $slew} {
        replace_cell $inst $previous
        lappend wired [format "%s (%.1f ps)" $name $next]
        break
      }
      set slew $next
    }
    set now [get_name [get_lib_cells -of_objects $inst]]
    if {$now ne [get_name $cell]} {
      lappend sized "[get_full_name $inst] [get_name $cell] -> $now"
    }
  }
  puts "eco route: [llength $sized] drivers sized up: [join $sized {, }]"
  if {[llength $wired] > 0} {
    puts "eco route: sizing no longer helps at [join $wired {, }]"
  }
  if {[llength $left] > 0} {
    puts "eco route: no stronger cell for [join $left {, }]"
  }
}

# Loads still over the slew limit once their driver is sized up sit on resistive wires, long runs
# on M2 and M3 (5.2 kohm over 162 um on the clean run's worst), so each gets a repeater halfway
# between its driver and itself. Shorter nets are left to the sizing above.
proc eco_split_wires {cell min_length_um prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split {}
  foreach name [eco_violators -max_slew] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [[$block findITerm $name] getAvgXY] - x1 y1
    lassign [[$block findITerm [get_full_name $driver]] getAvgXY] - x0 y0
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$length < $min_length_um} {
      continue
    }
    set index [llength $split]
    lappend split [format "%s (%.1f ps, %.0f um)" $name [get_property $pin slew_max] $length]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    # The new net has no extracted wire, so it gets an estimate of its own.
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $name]]
  }
  puts "eco route: [llength $split] repeaters of $cell: [join $split {, }]"
  return [llength $split]
}

# Legalise the added and resized cells alone. They keep one site free on each side, so that they take
# no access point from the pins of their locked neighbours.
proc eco_route_legalize {} {
  global eco
  set eco(placed) {}
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $eco(masters) $name] && [dict get $eco(masters) $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving [sta::find_instance $name]
      lappend eco(placed) $inst
    }
  }
  puts "eco route: [llength $moving] added or resized cells to legalise, [llength $locked] locked"

  set_placement_padding -instances $moving -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $moving -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Cells added after the placement stage (the tree, the global-route repairs and these) have no
  # supply nets until the final stage. Run again on a routed partition with 6,129 of them, the router
  # read 1.29 million markers after its first pass and broke 1,281 nets; connected, it read none.
  global_connect
}

# Destroy the wires of every net whose pins changed or moved, and route those nets globally
proc eco_route_global {} {
  global eco
  set block [ord::get_db_block]
  set eco(edited) [clock milliseconds]

  set eco(changed) {}
  set destroyed 0
  set dropped 0
  set lost {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $eco(pins) $name] || [dict get $eco(pins) $name] ne [eco_net_pins $net]} {
      lappend eco(changed) $name
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      } elseif {[dict exists $eco(wires) $name] && [dict get $eco(wires) $name] ne {}} {
        incr dropped
      }
    } elseif {[dict get $eco(wires) $name] ne {} && [$net getWire] eq "NULL"} {
      lappend lost $name
    }
  }
  set removed 0
  foreach name [dict keys $eco(wires)] {
    if {[$block findNet $name] eq "NULL"} {
      incr removed
    }
  }
  puts "eco route: [llength $eco(changed)] nets changed ($destroyed wires destroyed here, $dropped dropped\
    by the edits, the rest new), $removed nets removed"
  if {[llength $lost] > 0} {
    error "eco_route_global: [llength $lost] nets lost their wires with unchanged pins, for example\
      [lrange $lost 0 4]"
  }

  # A new cell placed under another net's M2 wire shorted with it, and the router, which keeps that
  # wire, left the short in place. Such nets are routed again too.
  set eco(cleared) {}
  foreach net [eco_nets_over $eco(placed)] {
    if {[$net getName] ni $eco(changed)} {
      odb::dbWire_destroy [$net getWire]
      lappend eco(cleared) [$net getName]
    }
  }
  puts "eco route: [llength $eco(cleared)] more nets lose their wires, which cross the\
    [llength $eco(placed)] placed cells on M1 or M2"

  global_route -end_incremental -verbose
  set eco(routed) [clock milliseconds]
}

# Route the nets without wires, then report what the router kept and what it redid. Markers
# between the same objects on the same layer as one in the standing report (the route stage's own)
# are counted apart; the return value is the number of the others.
proc eco_route_detailed {drc_report end_iteration {standing ""}} {
  global eco
  set block [ord::get_db_block]
  set start [clock milliseconds]
  if {[llength $eco(changed)] + [llength $eco(cleared)] == 0} {
    puts "eco route: no net changed, the router is not run"
    return 0
  }

  # The router keeps every wire through its first three passes and reroutes near markers after
  # that. A pin without an access point (DRT-1231) stops it: that net loses its wires too and the
  # route starts again.
  set attempt 1
  while {[catch {
    file delete -force $drc_report
    tee -variable log [list detailed_route -output_drc $drc_report -droute_end_iter $end_iteration \
      -verbose 1]
  } message]} {
    if {$attempt >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set iterm [$block findITerm $pin]
    set net [$iterm getNet]
    puts "eco route: attempt $attempt stopped at [$iterm getName], net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend eco(cleared) [$net getName]
    incr attempt
  }
  set finish [clock milliseconds]

  # markers
  set passes [lmap line [regexp -all -inline -line {Number of violations = \d+} $log] {lindex $line end}]
  set markers [eco_markers $drc_report]
  set new $markers
  if {$standing ne ""} {
    set known [eco_markers $standing]
    set new [lmap marker $markers {expr {$marker in $known ? [continue] : $marker}}]
  }
  puts "eco route: markers after each pass: [join $passes {, }]"
  puts "eco route: [llength $markers] markers at the end, [llength $new] of them not in the standing report"
  foreach marker [lrange $new 0 9] {
    puts "eco route: new marker $marker"
  }

  puts [format "eco route: edits %.1f min, global route %.1f s, detailed route %.1f min in %d attempts" \
    [expr {($eco(edited) - $eco(start)) / 60000.0}] [expr {($eco(routed) - $eco(edited)) / 1000.0}] \
    [expr {($finish - $start) / 60000.0}] $attempt]
  eco_route_report
  return [llength $new]
}

# Wires kept, routed and redone against those before the first edit. Every net with two pins or more
# must have a wire.
proc eco_route_report {} {
  global eco
  set block [ord::get_db_block]
  set routed {}
  foreach name [concat $eco(changed) $eco(cleared)] {
    dict set routed $name 1
  }
  set nets 0
  set wired 0
  set kept 0
  set unwired {}
  set redone {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    incr nets
    set name [$net getName]
    set key [eco_wire_key $net]
    if {$key ne {}} {
      incr wired
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired $name
    }
    if {[dict exists $routed $name]} {
      continue
    }
    if {[dict get $eco(wires) $name] eq $key} {
      incr kept
    } else {
      lappend redone $name
    }
  }
  set before [llength [lsearch -all -not -exact [dict values $eco(wires)] {}]]
  puts "eco route: signal nets [dict size $eco(pins)] before, $nets after; with wires $before before,\
    $wired after"
  puts "eco route: [llength $eco(changed)] changed and [llength $eco(cleared)] cleared nets routed,\
    [llength $redone] other nets rerouted by the router, $kept wires kept as they were"
  if {[llength $redone] > 0} {
    puts "eco route: other nets rerouted: [lrange $redone 0 19]"
  }
  if {[llength $unwired] > 0} {
    error "eco_route_report: [llength $unwired] nets without wires, for example [lrange $unwired 0 4]"
  }
}

# Markers of a router report as type, objects and layer, each once
proc eco_markers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  foreach {- type objects layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = .* on Layer (\S+)$} $text] {
    set marker [list $type $objects $layer]
    if {$marker ni $markers} {
      lappend markers $marker
    }
  }
  if {[llength $markers] == 0 && [regexp -line {^violation type:} $text]} {
    error "eco_markers: no marker of $file could be read"
  }
  return $markers
}
