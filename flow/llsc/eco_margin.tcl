# Setup margin of the top's ECO for what the partition views cannot show
# Against flat timing of the fourth clean run at SS (record llsc_view_error), the views read up to
# 3.7 ps more setup slack at every partition input, because the top lumps each partition's clock wire
# at the pin and the view adds that wire's delay again. Partition captures get 4 ps more setup
# uncertainty than the clock's own 27 ps, and a pin's uncertainty replaces the clock's.
# The scan_in ports that feed the partitions' chains read 21.1 ps more besides, since flat timing
# counts them from the mean clock arrival over every register, the partitions' included. They get
# 21 ps more input delay. Sign-off and the flat check keep the plain constraints.
proc partition_view_margin {} {
  set_clock_uncertainty -setup [expr {27 + 4}] [get_pins u_part*/clk]

  set feeds {}
  foreach port [get_ports scan_in*] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[string match u_part* [get_full_name $pin]]} {
        lappend feeds $port
        break
      }
    }
  }
  if {[llength $feeds] == 0} {
    error "partition_view_margin: no scan_in port reaches a partition"
  }
  set scan_budget [expr {int([get_property [get_clocks clk] period]) / 5}]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {$scan_budget + 21}] $feeds
  puts "partition view margin: 4 ps at the clock pins, 21 ps on [llength $feeds] scan inputs"
}
