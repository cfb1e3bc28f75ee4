# llsc_part constraints for the modes func, shift and mbist (ps, fF)

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode flow
}

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 889
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# mode settings
switch $mode {
  flow {
    # The flow leaves the scan enable free, so that shift paths get hold repair. Its setup is not
    # timed at the core clock: every sign-off mode holds it constant, and shift runs at 10 ns.
    set_false_path -setup -from [get_ports scan_en]
  }
  func {
    # Functional operation holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift holds the scan enable high.
    set_case_analysis 1 [get_ports scan_en]
  }
  views {
    # The timing views leave the scan enable free and untouched, as the top times it in every mode.
  }
  mbist {
    # Memory BIST holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # During BIST the select flop (select_q of the engine) stays at 1, so the macros see only the
    # engine's inputs. Synthesis names that flop after the bist_sel net, and its QN is the complement.
    set_case_analysis 0 [get_pins {bist_sel$*/QN}]
  }
}

# port electrical
# Sign-off times the inputs from a BUFx4, as the specification has it. The flow builds the partition
# for a small inverter at each data input that itself sees 60 ps, about 28 ps at the pin at SS, what
# a buffer beside the pin gives on the top's side; the views hold the top's flow to that slew. Hold
# is repaired against the BUFx4's faster edge: repaired against the inverter, a rebuilt layout missed
# hold at sign-off by 1.5 ps on scan_in[7].
if {$mode eq "flow"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -max -lib_cell INVx1_ASAP7_75t_L -pin Y -input_transition_rise 60 -input_transition_fall 60 \
    [all_inputs -no_clocks]
  set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} elseif {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets. Every port is registered on both sides, and the top gets 355 ps of each cycle
# for its clock-to-output, the wire and repeaters to the pin, and skew between the levels.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 355

# The flow repairs input hold against an arrival 10 ps earlier than sign-off's, since sign-off read
# scan_in[7] 13.9 ps below the global-route estimate on release 1.0 (record llsc_hold_margin).
set input_min [expr {$mode eq "flow" ? -10 : 0}]

# tick_ and rst
set tick_in [get_ports {rst tick_valid tick_tag* tick_move* tick_base* tick_count*}]
set_input_delay {*}$outside -max $budget $tick_in
set_input_delay {*}$outside -min $input_min $tick_in
set_output_delay {*}$outside -max $budget [get_ports tick_credit]
set_output_delay {*}$outside -min 0 [get_ports tick_credit]

# event_
set event_out [get_ports {event_valid event_tag* event_target* event_value*}]
set_output_delay {*}$outside -max $budget $event_out
set_output_delay {*}$outside -min 0 $event_out
set_input_delay {*}$outside -max $budget [get_ports event_credit]
set_input_delay {*}$outside -min $input_min [get_ports event_credit]

# done_
set done_out [get_ports {done_valid done_tag* done_count*}]
set_output_delay {*}$outside -max $budget $done_out
set_output_delay {*}$outside -min 0 $done_out
set_input_delay {*}$outside -max $budget [get_ports done_credit]
set_input_delay {*}$outside -min $input_min [get_ports done_credit]

# cfg_
set cfg_in [get_ports {cfg_valid cfg_data*}]
set cfg_out [get_ports {cfg_rsp_valid cfg_rsp_data* cfg_bist_busy cfg_bist_fail*}]
set_input_delay {*}$outside -max $budget $cfg_in
set_input_delay {*}$outside -min $input_min $cfg_in
set_output_delay {*}$outside -max $budget $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out

# scan_
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_in
set_input_delay {*}$outside -min $input_min $scan_in
set_output_delay {*}$outside -max $budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
