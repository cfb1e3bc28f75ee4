# llsc top settings

set block_name llsc
set build $::env(TOP_BUILD)
set vts {L R SL}
set part_views $::env(PART_VIEWS)

set macro_lefs [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $part_views/llsc_part.lef]
set macro_libs [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib]

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/grid.tcl
set_thread_count 4

# Kit and index macros, then the partition's own view at each corner
proc read_top {} {
  global part_views
  read_kit
  read_liberty -corner ss $part_views/llsc_part_SS.lib
  read_liberty -corner ff $part_views/llsc_part_FF.lib
}
