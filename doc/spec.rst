Bocholt-LLSC design specification
=================================

Bocholt-LLSC is the lead-lag signal combiner of the market-making ASIC. It is
built in ASAP7 at 1.125 GHz as a top level, ``llsc``, with four hardened
copies of one partition, ``llsc_part`` (instances ``u_part0`` to
``u_part3``), and 26 SRAM macros. What is seen at the ports and registers is
in the interface specification. This document gives the implementation: the
pipeline, the partition boundary, clocks, test, floorplan and power.

Data flow
---------

A tick enters the two-entry skid buffer at the west edge. The top allocates
it one of 64 tick tags, writes its sequence number into a 64-entry table
indexed by the tag, and reads the source's index entry. The index is held in
two ``fakeram7_2048x39`` macros banked on source bit 11, so each tick reads
one bank. The tick (tag, move, base and that partition's count) is then
broadcast to the four partitions. A tick leaves the ingress only when every
partition has a free slot in its tick FIFO and a tag is free.

Each partition holds its 2,048 edges in 512 rows of four: even rows in one
``fakeram_256x128``, odd rows in the other. Both macros are read every cycle,
which gives an eight-edge window from which a rotator selects the four
consecutive edges of the current group. A tick with more than four edges in
a partition takes one cycle for each group of four, and a tick with no edges
there still passes as one empty group, so that every tick writes a done
record. The issue stage splits a group into the longest prefix of lanes
whose sub-banks are distinct and holds the rest for the next cycle, so
updates reach the sub-banks in edge order. The four lanes multiply in two
stages, and the crossbar routes each update to sub-bank ``target[1:0]``.

A sub-bank is one ``fakeregfile_128x64`` two-port macro with 128 entries of
{threshold[15:0], published[23:0], value[23:0]} at address ``target[8:2]``.
It reads the entry, adds the update with saturation, forwards the result to a
following update of the same target, compares the 25-bit difference against
the threshold and writes the entry back. The macro returns the old word when
a read meets a write to the same address, so every read-after-write distance
in the sub-bank pipeline has a forwarding path. Events from the four
sub-banks enter the partition's event FIFO in lane order, up to four a cycle.
When the last group of a tick has been compared, a done record {tag, event
count} is written to a separate FIFO.

The top keeps a landing FIFO of events and one of done records for each
partition, filled by credit. The merge works on the oldest tag. It sends that
tick's events as they arrive from any partition, one per cycle, and a
partition's part of the tick ends when its done count has been reached.
Because no done record is awaited before events are sent, a tick with 127
events in one partition drains without deadlock.

Ticks without events must cost no merge cycle, or bursts fall short of one
tick per cycle. With ticks of 3, 0 and 0 events, retiring one empty tick
together with each busy one takes four cycles for three ticks, and a
look-ahead pointer that passes one empty tick per cycle still stalls behind
a pattern such as 8, 8 and fourteen empty ticks (692 ticks per 1,000 cycles
in a unit simulation). The merge therefore takes done records, one tick per
cycle, into a queue of 18 runs ahead of the head. A tick whose records all
show zero events is folded into the run of the tick before it, and a
retiring tick releases its whole run, so empty ticks cost nothing. The
merge attaches the sequence number and the global target, retires the tags,
and feeds the reprice output's two-entry skid buffer.

The queue size follows from the full-rate rule of the interface
specification (Throughput and latency). Intake takes at most one tick per
cycle, as fast as ticks arrive, so a push that waits for room is never made
up, and the lag then grows until every tag is in use. The queue must
therefore have room whenever a tick with events is pushed. Say the queue was
last empty at cycle s and a tick with events is pushed at cycle t. The ticks
taken in from s to t hold at most (t - s + 1) + 16 events under the rule, and
the merge has sent one event in every one of those cycles but at most one,
the cycle after the empty queue took its run. The runs ahead of the pushed
tick, which holds at least one event, then hold at most 17 events to send,
and since a run retires with its last event, each holds at least one. So at
most 17 runs are queued at a push, and 18 entries never hold up intake. A
one-event tick into the empty queue, then a 16-event tick, a two-event tick
and a row of one-event ticks queues exactly 17.

``tick_tready`` is a flop. It is 1 while ``RUN`` is 1, the core is out of
reset and the skid buffer will have an entry free in the next cycle. A tick
leaves the skid only when a tag is free and every partition has a credit, so
running out of either fills the skid and then drops ``tick_tready``.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - level
     - cycle
     - stage
   * - top
     - 0
     - tick accepted into the skid buffer
   * - top
     - 1
     - tag, sequence table write, index read
   * - top
     - 2
     - bank mux register and broadcast register
   * - top
     - 3
     - one repeater stage in each arm
   * - partition
     - 4 to 7
     - tick FIFO (bypassed when empty), row address, edge read, rotator
   * - partition
     - 8 to 9
     - multiply in two stages
   * - partition
     - 10
     - crossbar
   * - partition
     - 11 to 13
     - sub-bank read, add and saturate, compare and write
   * - partition
     - 14 to 15
     - event FIFO (bypassed when empty), output register
   * - top
     - 16 to 18
     - boundary register, landing FIFO head, merge and output register

A stage's cycle is the ``clk`` edge at which its register loads, counted
from the edge at which the tick is accepted. With ``reprice_ready`` at 1 the
first event is transferred at the edge after cycle 18, which gives the
latency stated in the interface specification (Throughput and latency). With
its FIFOs empty, the partition raises ``event_valid`` 12 cycles after the
cycle in which ``tick_valid`` is high at its port.

The partition's event FIFO has 48 entries in four ways, so four events can
enter and one leave in each cycle, and its done FIFO has 8. The issue stage
reserves room for every update that it issues and holds while more than 44
event slots or more than 7 done slots are reserved. A reservation is given
back when an update raises no event, or when its event or done record leaves
the FIFO. The sub-bank pipeline itself never stalls.

The pipeline writes only ``value`` and ``published``, through the macro's
write mask. The threshold comes from the macro word and is never forwarded,
which is correct because tables are written only while the pipeline is idle.

Partition boundary
------------------

Every partition port is registered on both sides, so a boundary path has a
flop at each end and a wire between. ``rst`` is synchronous and active high,
driven by a flop in the top, and registered again at the partition's input,
so the partition enters and leaves reset one cycle after that flop. Counts of credits are set in ``llsc_pkg``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset
   * - ``tick_valid``
     - in
     - 1
     - one tick for this partition
   * - ``tick_tag``
     - in
     - 6
     -
   * - ``tick_move``
     - in
     - 16
     -
   * - ``tick_base``
     - in
     - 11
     -
   * - ``tick_count``
     - in
     - 7
     - this partition's edge count
   * - ``tick_credit``
     - out
     - 1
     - one tick FIFO slot freed; the top starts with ``TICK_CREDITS``
   * - ``event_valid``
     - out
     - 1
     - one event
   * - ``event_tag``
     - out
     - 6
     -
   * - ``event_target``
     - out
     - 9
     - local target
   * - ``event_value``
     - out
     - 24
     -
   * - ``event_credit``
     - in
     - 1
     - one landing slot freed; the partition starts with ``EVENT_CREDITS``
   * - ``done_valid``
     - out
     - 1
     - one done record
   * - ``done_tag``
     - out
     - 6
     -
   * - ``done_count``
     - out
     - 7
     - events of the tick in this partition
   * - ``done_credit``
     - in
     - 1
     - one landing slot freed; the partition starts with ``DONE_CREDITS``
   * - ``cfg_valid``
     - in
     - 1
     - request byte valid
   * - ``cfg_data``
     - in
     - 8
     - request byte
   * - ``cfg_rsp_valid``
     - out
     - 1
     - response byte valid
   * - ``cfg_rsp_data``
     - out
     - 8
     - response byte
   * - ``cfg_bist_busy``
     - out
     - 1
     - BIST engine running
   * - ``cfg_bist_fail``
     - out
     - 6
     - fail bits: 0 even edge macro, 1 odd, 2 to 5 sub-banks 0 to 3
   * - ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - eight scan chains

Configuration bus
~~~~~~~~~~~~~~~~~

Tables are loaded only while the engine is stopped, so the configuration bus
is narrow. A request is a frame of seven bytes, sent most significant first
with ``cfg_valid`` = 1 on each byte (gaps are allowed): the operation, a
16-bit address and 32 bits of data. Every request is answered by a frame of
four bytes on ``cfg_rsp_data``, the read data or 0, and the top sends no new
request until the answer is complete.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - address
     - data
   * - 0x01
     - edge write
     - edge, 0 to 2,047
     - edge word
   * - 0x02
     - edge read
     - edge
     -
   * - 0x03
     - accumulator write
     - {field[1:0], target[8:0]}
     - field, right-aligned
   * - 0x04
     - accumulator read
     - {field[1:0], target[8:0]}
     -
   * - 0x05
     - BIST start
     -
     - bit 0: all backgrounds

The first answer byte is at ``cfg_rsp_data`` 8 cycles after the request's
last byte, and the four bytes follow in consecutive cycles. An edge write reads
the edge's row, replaces its 32 bits and writes the row back. An accumulator write uses the macro's write mask for the field. For a
BIST start, ``cfg_bist_busy`` is 1 before the answer's first byte, and it
stays 1 until the engine has finished, when ``cfg_bist_fail`` holds the
result. A request with another op is answered with 0 and does nothing. The answer
to an accumulator read is the register's read word: ``value`` and
``published`` sign-extended to 32 bits, ``threshold`` zero-extended, and 0 for
field 3. An accumulator write to field 3 changes nothing, and address bits
15:11 are ignored by every operation. The top
sign-extends ``value`` and ``published`` and masks ``threshold`` to 16 bits,
so a partition may return a field either zero- or sign-extended.

Clocks and modes
----------------

``clk`` is the core clock at 889 ps. ``ctl_clk`` is a separate input at
1,778 ps whose rising edges coincide with every second ``clk`` rising edge.
Both are defined at their ports and timed together, so paths between them are
ordinary synchronous paths with no synchroniser. Because the divider sits
outside the block, the two pins may be skewed by up to 30 ps in either
direction. That skew is added to the setup and hold uncertainty of every path
between the two clocks, which gives 57 ps for setup and 38 ps for hold there.

A control-domain flop is seen by two ``clk`` edges, and a one-cycle pulse of
the core domain can fall between two ``ctl_clk`` edges. Every handshake
between the domains is therefore a level or toggle, or a pulse stretched to
two ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held values
   * - ``func``
     - ``clk`` 889 ps, ``ctl_clk`` 1,778 ps
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``ctl_clk`` at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``mbist``
     - as ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, BIST select flops = 1

The BIST select flops drive the SRAM input muxes, about 850 of them in a
partition. They are timed as ordinary flops in ``func``, so the switch into
and out of BIST is timed at speed. Setup is closed at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV, 27 ps setup and 8 ps hold uncertainty, and a
10% derate on the SRAMs, whose timing view is typical only.

Clock distribution
~~~~~~~~~~~~~~~~~~

The partitions' registers and SRAMs sit 290 to 345 ps behind their own clock
pin at SS, 323.7 ps on average (third partition layout). The partition's views measure that mean on
its final netlist and SPEF, and the top delivers ``clk`` to each partition
pin that much before the mean of its own registers. The midpoint of the
view's shortest and longest clock path, which the first two top builds used,
was 35 ps short of it, and flat timing showed the partitions' registers 40 to
70 ps late against the top's. The clock pins stand at the hub's southeast
corner, from where the farthest partition pins (P0 and P3) are about 350 um
away. A feed of BUFx12f buffers, at most 100 um apart, runs north to the
strip and along it to the four pins, which face the strip. The nearer pins
are delayed to the latest one, since a pin can only be delayed, and the top's
registers are delayed at their root to that arrival plus the mean insertion.

Placement parasitics misjudge both sides: on the second build they put the
top's registers 56 ps and the partition pins 24 ps later than the routed
layout did. So the balance is made once more at global route, with its
parasitics, before timing repair: early partition pins get delay buffers,
and when the partitions are late both register trees get them at their
roots. With the means aligned, the spread over the whole design is about the
larger of the two levels' own spreads (the partition's 63 ps, the top's about
69 ps with the index macros), well within the 100 ps limit.

Inside the top, each clock gate is sized for its fanout and drives a tree of
its own. Leaf clusters hold at most 12 registers within 30 um. A register
that the builder still hangs more than 40 um from its leaf driver, such as
the reset synchronisers by their ports, gets a buffer of its own beside it.
Every driver in the clock network is upsized until its loads see at most 45 ps at
SS with placement parasitics, which leaves room for routing under the 60 ps
that sign-off allows at TT. Every gated branch and every group of ungated
registers on one net is then delayed to within 9 ps of the 90th percentile
of the branches, by buffers placed at the centre of the group and sized for
it. ``ctl_clk`` gets the same treatment and the same target, because its
registers exchange data with ``clk``'s at the ordinary uncertainty. The index
macros are clocked about 30 ps ahead of the flops, since their inputs need
50 ps of hold. Skew across the hierarchy is measured on the flat design,
since the top's own report takes a partition pin for a sink.

Partition input slew
~~~~~~~~~~~~~~~~~~~~

The partition's timing views give each input a single setup and hold value,
taken at the slew that the partition was built with. A long top wire that
reaches a pin with a few hundred ps of slew makes the partition's first hold
buffer hundreds of ps slower, which the view cannot show (P3's scan inputs
missed setup by 337 ps in flat timing on the second build). So the partition
is built for a small inverter at every data input that itself sees 60 ps,
what a buffer beside the pin gives on the top's side, and for a BUFx4 at its
clock pin. Each input pin of its views carries the largest slew that this
gives as its ``max_transition``, measured on the final layout at each corner.
The first builds assumed a BUFx4 at every input, about 15 ps at SS, which no
buffer of the top's repair could reach with margin (the resizer's best was
8.2 ps at FF against 7.8 ps).

.. list-table::
   :header-rows: 1

   * - corner
     - data inputs (ps)
     - ``clk`` (ps)
   * - SS
     - 28.26
     - 39.17
   * - TT
     - 23.06
     - 27.77
   * - FF
     - 19.91
     - 21.09

At global route every partition input over 70% of its limit gets a BUFx4 of
its own just outside the pin-access band, the top's repair buffers the
remaining long feeds, and sign-off holds the top to these limits like any
other.

Floorplan
---------

The top is a rectangle of 479.9 x 354.8 um with its northeast quadrant
notched out for the quote engine. Every size follows from the partition
outline, which the partition's abstract gives as 113.4 x 164.16 um (2,100
sites by 608 rows, set by its 52% utilization limit, which the final layout
keeps below with 1.3 points to spare for the slowest paths' repair). The
outline is frozen with the RTL. The floorplan script
reads it from the abstract, so a new outline moves everything else.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - channel between the two partitions of an arm
     - 11.976
     - the largest width under 12 um that keeps both partitions of an arm on
       the same M5 track phase (113.4 + 11.976 = 2,612 tracks of 0.048 um)
   * - arm (P0 and P1, or P2 and P3)
     - 238.776
     - 2 x 113.4 + 11.976
   * - hub (southwest quadrant)
     - 238.8 x 176.31
     - one arm wide, and one partition plus a 12 um strip high, rounded up to
       653 rows of 0.27 um
   * - strip under the notch
     - 12.15 high
     - 176.31 - 164.16
   * - core
     - 477.74 x 352.62
     - twice the hub each way, plus four M5 tracks that absorb the partitions'
       snap to the track grid
   * - die
     - 479.90 x 354.78
     - the core plus four rows (1.08 um) on every side
   * - notch
     - 240.0 x 177.4
     - from P1's east edge and the hub's top edge to the die's corner

Because the notch is a true quadrant, a band of rows 12.15 um high remains
above P0 and P1. It holds no logic. OpenROAD's die is a rectangle, so the
notch is a placement blockage and a routing blockage on every layer, with no
rows, grid or bumps in it.

.. list-table::
   :header-rows: 1

   * - instance
     - lower left (um)
     - orientation
     - pin edge faces
   * - ``u_part0``
     - 1.104, 177.39
     - R0
     - the hub (south)
   * - ``u_part1``
     - 126.48, 177.39
     - R0
     - the hub (south)
   * - ``u_part2``
     - 239.904, 1.08
     - MX
     - the strip (north)
   * - ``u_part3``
     - 365.28, 1.08
     - MX
     - the strip (north)
   * - index bank 0
     - 90.15, 5.312
     - R180
     - east, into the bank mux gap
   * - index bank 1
     - 130.48, 5.312
     - MX
     - west, into the bank mux gap

The two index banks stand face to face with a 20 um gap for the bank mux,
centred on the hub, so that the broadcast leaves north to P0 and P1 and east
along the strip to P2 and P3. They sit 0.66 um below the hub's centre line,
which puts both edges of their 2 um halo in the middle of a gap between M6
strap pairs. A strap that grazes a halo edge gets no via from M5 and leaves
the band of rows beside it fed only along its rails.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``tick_*`` (66)
     - west
     - M4
     - y 25.1 to 149.9, 1.92 apart
   * - ``axil_*`` (118)
     - south
     - M5
     - x 5.1 to 61.2, 0.48 apart
   * - clocks, resets, ``test_mode``, ``scan_en``
     - south
     - M5
     - x 229.9 to 234.9, 1 apart, at the hub's southeast corner
   * - ``scan_in``, ``scan_out`` (80)
     - south
     - M5
     - x 134.5 to 202.7, 0.864 apart
   * - ``reprice_*`` (66)
     - notch, south inner edge
     - M3
     - x 241.9 to 260.6, 0.288 apart, at the strip's west end

The reprice pins lie inside the die, on the notch's edge, so they are drawn
as pin boxes on M3, where no supply strap runs.

The partitions' pins stand on M5 along their pin edge, 0.192 um deep and at
least 0.24 um apart, and the partition's abstract blocks M1 to M6 over it,
so the top reaches each pin on M5 from outside the edge and turns onto M4 or
M6 next to it. A top M5 strap pair with its wide-metal spacing shadows
0.456 um of the edge, which holds at most two pins. Reaching those two needs
a band below the edge free of M5 and M6 straps at least as deep as one M4
track of clearance to the partition (0.048 um), one M4 track for each pin's
jog (2 x 0.048 um), the strap's wide-metal spacing (0.072 um) and half a via
pad (0.023 um), 0.24 um in all. The first two builds ended the M5 straps
0.153 um below the edge and the router left 41 spacing markers there. The
band is made as deep as the rows' 2 um halo round the partitions, since no
rail needs a strap inside the halo, along the whole pin edge of every
partition. Top cells are placed at a
target density of 0.35 over the hub, strip and channels.

Power
-----

The static IR limit of 3% at 1.25 times power-virus power is 2.4% at the
virus's own power, because a static drop scales with current. It is shared
as 1.9% for the top (bump to partition pin and top cells) and 0.5% inside a
partition. The partition's 0.5% holds when the top runs M7 straps of at
least 0.544 um every 10.8 um for each net over it. The top's M7 gives that
width every 2.7 um, VSS 1.35 um after VDD. The partition's sign-off feeds its
grid where those straps cross its M6 pins, taken from the top's floorplan
database as built. The four copies sit at different phases of the M7 pitch,
so the points come from the copy whose outermost feed point lies farthest
from the block's edge.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch for each net (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - hub, strip and channels; index macros (over their M4 pins)
     - 0.12
     - 2.7
   * - M6
     - hub, strip and channels; the partitions' own M6 pins elsewhere
     - 0.288
     - 2.7
   * - M7
     - the whole L, on the partitions' M6 pins
     - 0.544
     - 2.7
   * - M8
     - the whole L, power only
     - 2.0
     - 6.0
   * - M9
     - the whole L, power only
     - 2.0
     - 6.0

M5 and M6 match the partition's own grid. M7 is held under the deck's
maximum width of 0.64 um and M8 and M9 are at their maximum of 2 um, with the
1 um spacing that the deck asks between wide wires. The first two builds ran
M7 at 1.088 um and M9 at 6 um, which the deck flags at every strap (M7.W.2,
M9.W.5); the same metal now comes as narrower straps at a shorter pitch. The vias from M6 to M7 and from M7 to M8 use a cut pitch of 0.078 um,
and those from M8 to M9 one of 0.114 um, to keep within the deck's cut
spacing.

Bumps stand on a 50 um pitch and alternate VDD and VSS in both directions,
which gives each rail one bump per 5,000 um². There are ten columns,
centred on the die (x = 14.95 + 50k), and seven rows at y = 18.39 + 50k, so
that one row stands just below the notch and its pads cover the strip. The
notch's bumps belong to the neighbour, which leaves 28 VDD and 27 VSS bumps.
Each 16 um pad feeds the M9 straps of its net under it at points 3.25 um
apart, 365 points on VDD and 360 on VSS. The grid script writes these points
into the sign-off configuration.

The straps above M6 were sized from early IR runs on the placed top at TT
(0.7 V), with the partitions at their own power-virus estimate of 81 mW
each, the index macros at 5 mW and the top's cells at an activity of 0.2 (no
workload trace of the top existed yet), 19 mW. That is 353 mW in all.

.. list-table::
   :header-rows: 1

   * - M7, M8, M9 (width / pitch for each net, um)
     - VDD drop
     - VSS drop
   * - 0.544 / 5.4, 2.0 / 6.0, 3.0 / 8.0
     - 1.35%
     - 1.75%
   * - 1.088 / 5.4, 2.0 / 6.0, 6.0 / 14.0
     - 1.14%
     - 1.35%

The worst drop is now at the partitions' pins, 8.0 mV on VDD and 9.4 mV on
VSS at ``u_part2``, since each partition draws 116 mA from an area that about
four bumps of each rail serve. These figures rest on the partitions' estimate
and on the typical-only SRAM models, so they are estimates until sign-off's
own IR check runs on the routed top.

Protocol models
---------------

The merge and the sub-bank pipeline each have a Murphi model, which Rumur
(v2025.02.02) checks exhaustively on three threads. Both run with the
reference model tests under the ``model`` target of the model makefile. Each
design choice that a model checks can be switched off by one constant, which
gives a variant that must fail. The target fails if a nominal model reports an
error or runs past 300 s, or if a variant passes or runs out of time.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - merge
     - 3,604,910
     - 151 s
     - no error, liveness proved
   * - sub-bank
     - 6,355,872
     - 91 s
     - no error

Merge model
~~~~~~~~~~~

The merge model follows the top's merge as built (see `Data flow`_). The
ingress issues a tick to every partition once a tag and a tick credit are
free. A partition chooses the tick's event count, writes the events into its
event FIFO and then writes its done record, which goes straight to the landing
FIFO and can overtake the tick's last events. Credits go back when the merge
sends an event or takes a done record in, so a done credit returns at intake
and not at retirement.

One rule is one merge cycle. It may send one event of the head tick from any
partition whose landing head carries the head tag, it takes one tick's done
records into the run queue, and it retires the head run once every
partition's sent count has reached the head's done count. As in the RTL, the
fold, the push and the retirement are all decided on the state at the start
of the cycle. A tick whose records all show zero events is folded into the
last run, a push needs a free run, and a zero tick folded while the head run
retires is added to the jump. The retiring run releases its first tick and
every tick folded behind it.

.. list-table::
   :header-rows: 1

   * - size
     - model
     - RTL
   * - partitions
     - 2, interchangeable
     - 4
   * - tags
     - 5
     - 64
   * - run queue
     - 3
     - 18
   * - events of a tick in one partition
     - 0 to 3
     - 0 to 127
   * - tick FIFO of a partition
     - 2
     - 16
   * - event FIFO of a partition
     - 1
     - 48
   * - event landing FIFO
     - 1
     - 16
   * - done landing FIFO
     - 2
     - 16
   * - zero ticks folded behind a run
     - 0 to 4
     - 0 to 63

Three events are one more than the two FIFOs between a partition and the
merge hold, so the done record of a long tick can only be written after the
merge has started sending, as with the 127-edge tick of finding R2 in the
Bocholt-LLSC design review. The folded-tick counter has the width of a tag in
both. A separate run with it one value narrower failed with a range error at
240,146 states, so the full width is needed.

The model checks the following. An assertion names the failure in each case.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - order and exactly-once
     - only events of the head tick are sent, and each carries the next index
       of its partition
   * - complete retirement
     - a retiring head has sent every event of every partition, and no event
       of a retired tick is left in any FIFO
   * - folding
     - every tick released behind the head had zero events in every partition,
       and every partition had started it
   * - record order
     - done records are taken in tick order, and a landing head belongs to the
       next tick that the run queue expects
   * - unexpected messages
     - no tick or event arrives for a free tag, no FIFO or credit overflows,
       and the queue holds only ticks in flight
   * - deadlock
     - every state has a move that changes it
   * - progress
     - from every reachable state, a state with no tick in flight can be
       reached

.. list-table::
   :header-rows: 1

   * - variant
     - switched off
     - reported
     - states
   * - ``EMPTY_TICK_DONE``
     - a partition without edges writes a done record
     - invariant "landing heads belong to ticks in flight"
     - 288
   * - ``SEND_BEFORE_DONE``
     - events are sent before the head's records are in the run queue
     - deadlock
     - 1,000
   * - ``FOLD_WAITS``
     - a fold waits for the records of every partition
     - "tick folded before its partition had it"
     - 2,010
   * - ``FOLD_INTO_HEAD``
     - a zero tick folded into the retiring head run is added to the jump
     - invariant "landing heads belong to ticks in flight"
     - 1,744

The states before the error change from run to run on three threads. With
``FOLD_WAITS`` = 0 an earlier run hit "tick with events folded into a run"
first. That is the same fault, where the partition whose record was missing
had already started the tick with events.

The model leaves out the following, so these need other checks:

* event values, targets and the sequence table, since an event is a tag and
  an index,
* the fixed grant priority, which is covered because any eligible partition
  may be granted, and the reprice output, since a merge cycle may send
  nothing,
* throughput: the model shows order and progress, not that empty ticks cost
  no merge cycle, which the workload simulation measures,
* the boundary registers, whose credit delay is left out because a credit
  returns in the step that frees it,
* the partition's issue stage, done FIFO and reservations, since a partition
  is a counter that writes its events and then its record,
* resets and the control path.

Sub-bank model
~~~~~~~~~~~~~~

The sub-bank model is one sub-bank with two entries, clocked by one rule per
cycle with either an update or a bubble. It holds the read data arriving at
the add stage, the compare-and-write stage and the word written in the
previous cycle. The macro returns the old word when a read meets a write of
the same entry. The add stage takes the value from the compare stage at
distance 1 and the whole word from the last write at distance 2, and the
compare stage takes ``published`` from the last write. Values run from -4 to
3 with saturation, updates from -2 to 2, and each entry has a threshold of 0
to 3, with one start state for each pair of thresholds.

At the compare stage the new value, the event and the new ``published`` must
equal those of the updates applied one at a time, and after every cycle the
macro must hold the sequential result.

.. list-table::
   :header-rows: 1

   * - variant
     - switched off
     - reported
     - states
   * - ``FORWARD_DISTANCE_1``
     - value forwarded from the compare stage
     - "value differs from sequential application"
     - 12,628
   * - ``FORWARD_DISTANCE_2``
     - word forwarded from the last write
     - "value differs from sequential application"
     - 146,077
   * - ``FORWARD_PUBLISHED``
     - ``published`` forwarded to the compare stage
     - "event differs from sequential application"
     - 36,192

The model compares thresholds directly in value LSBs rather than in units of
256, and it leaves out the field widths and the 25-bit difference, which the
reference model tests cover. It also leaves out the other sub-banks, the
crossbar and the issue order, the write mask, and threshold changes, since
tables are written only while the pipeline is idle.
