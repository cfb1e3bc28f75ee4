# llsc_part block settings

set block_name llsc_part
set build build/llsc_part
set sdc sdc/llsc_part/llsc_part.sdc
set vts {L R SL}

set macro_lefs {}
set macro_libs {}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  lappend macro_lefs $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
  lappend macro_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/grid.tcl
