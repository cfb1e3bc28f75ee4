# llsc last timing ECO: threshold-voltage swaps against the wires extracted after the cell ECO.
# The cell ECO's repair_design buffers long nets before they are routed, so their wires are seen only
# once extracted: the clean run of commit de5dd46 read -10.1 ps at SS there, on scan_in[33] into P3
# through five BUFx2 that its second round added. ECO_STEP find and apply, as in the first ECO step.

source flow/llsc/setup.tcl
source flow/lib/eco.tcl
source flow/llsc/eco_margin.tcl
read_top
read_db $build/eco.odb
kit_settings

switch $::env(ECO_STEP) {
  find {
    set ::clock_tree_built 1
    read_sdc sdc/llsc/flow.sdc
    set_propagated_clock [all_clocks]
    partition_view_margin
    eco_find_swaps $build/eco.spef 8 $build/eco_vt_swaps.txt
  }
  apply {
    eco_apply_swaps $build/eco_vt_swaps.txt
    write_stage eco_vt
  }
}
