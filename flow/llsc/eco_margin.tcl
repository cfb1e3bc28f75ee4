# Setup margin of the top's ECO for the error of the partitions' timing views
# Flat timing of the third clean run (2026-12-26/27) read 20.8 to 48.6 ps less slack than the views at
# the 244 timed partition inputs at SS (38.2 to 48.6 ps on the 32 scan inputs, 20.8 to 29.5 ps on
# the rest), and missed by 14.8 ps on u_part3/scan_in[1], where the views read +33.8 ps. The ECO's
# repairs therefore time captures at the partitions' clock pins with 50 ps more setup uncertainty
# than the clock's own 27 ps. A pin's uncertainty replaces the clock's. Sign-off and the flat check
# keep the plain constraints. The ECO's own slack reports keep the margin too.
proc partition_view_margin {} {
  set_clock_uncertainty -setup [expr {27 + 50}] [get_pins u_part*/clk]
}
