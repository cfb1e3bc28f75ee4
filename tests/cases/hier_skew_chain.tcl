# Top netlist with one partition's clock pin fed through a chain of cells, for the skew and pin-slew
# checks' fault runs

lassign $argv input output instance stages cell
if {$cell eq ""} {
  set cell BUFx2_ASAP7_75t_R
}
set channel [open $input]
set text [read $channel]
close $channel

# the instance's clock connection
set start [string first "llsc_part $instance (" $text]
if {$start < 0} {
  error "no instance $instance of llsc_part in $input"
}
set end [string first ");" $text $start]
set ports [string range $text $start $end]
if {![regexp {\.clk\(([^()]+)\)} $ports connection clock_net]} {
  error "$instance has no clk connection"
}
set ports [string map [list $connection ".clk(skew_chain_$stages)"] $ports]
set text [string replace $text $start $end $ports]

# the chain, ahead of the module's end
set chain ""
set previous [string trim $clock_net]
for {set stage 1} {$stage <= $stages} {incr stage} {
  append chain " wire skew_chain_$stage;\n"
  append chain " $cell skew_chain_buffer_$stage (.A($previous ), .Y(skew_chain_$stage));\n"
  set previous skew_chain_$stage
}
set last [string last "endmodule" $text]
if {$last < 0} {
  error "no endmodule in $input"
}
set text [string replace $text $last $last+8 "${chain}endmodule"]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "$instance clk: $clock_net through $stages $cell"
