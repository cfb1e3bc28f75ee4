# Supply grid helpers shared by both levels

# pdngen's vias onto the SRAMs' M4 supply pins fill the pin's whole 96 nm height, an even multiple of
# M4's minimum width, which the deck bars (M4.W.3). Each becomes one row of cuts under a 72 nm M4 pad
# on the pin's lower edge, so that its edges stay on the 24 nm grid and the cut keeps 24 nm of
# enclosure above and below.
proc trim_macro_pin_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pad 72
  set replaced {}
  set count 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![regexp {^via4_5_(\d+)_96_} [$via getName]]} continue
        if {![dict exists $replaced [$via getName]]} {
          set new [odb::dbVia_create $block [string map {_96_ _72_} [$via getName]]_pin]
          foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            set bottom [$shape yMin]
            switch [$layer getName] {
              M4 - M5 { odb::dbBox_create $new $layer [$shape xMin] $bottom [$shape xMax] [expr {$bottom + $pad}] }
            }
          }
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] eq "M4"} {
              set bottom [$shape yMin]
              odb::dbBox_create $new [$tech findLayer V4] [$shape xMin] [expr {$bottom + 24}] [$shape xMax] \
                [expr {$bottom + 48}]
            }
          }
          dict set replaced [$via getName] $new
        }
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $replaced [$via getName]] $x $y $type
        incr count
      }
    }
  }
  puts "trim_macro_pin_vias: $count vias onto SRAM supply pins"
}
