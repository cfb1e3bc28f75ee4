Bocholt-LLSC integration notes
==============================

Bocholt-LLSC reaches the chip as one hardened block, ``llsc``, an L-shaped
macro that holds four copies of the partition ``llsc_part`` and 26 SRAM
macros. The quote engine sits in the notch of the L, the market-data decoder
abuts the west edge, and AXI4-Lite and test access come in on the south edge.
What the block does at its ports and registers is in the Bocholt-LLSC
interface specification. These notes give what the chip has to provide
around it.

Every figure below comes from the clean ``make signoff`` of 2026-12-26
(record ``llsc_release``, commit 8d2f2d2), which built both levels from an
empty build folder, unless it names another run. Rules and sizes that follow from the scripts and the specification
are given without a run.

The partition passes its whole ``signoff run`` on that build (SIGNOFF PASS,
28 checks, and 29 with the release bars). The top's verdict on the same
build is in the README.

Release 1.0.1 goes out from the fifth clean ``make signoff`` (record
``llsc_release_fifth``, commit 8d5a4b1, 2026-12-27), with both levels signed
off and their release runs passed. Its top differs from release 1.0's only in
the masters of the taps and fill cells, so every figure below holds for both.
Release 1.0 went out from the fourth clean ``make signoff`` (record
``llsc_release_fourth``, commit a37584f, 2026-12-27), with the top not signed
off. That build has the same partition layout as the one above, and the same
top up to detailed route; its cell ECO differs
in a few sizes and threshold voltages on the scan feeds into P3. Its views
read back with the figures given below: setup +12.1 ps and hold +22.2 ps in
``func`` at SS through the views, and the same clock insertion at each
corner.

Hand-off views
--------------

The views are built by make (``make top-views``, ``make part-views``) and are
not kept in the repository. ``make views-check`` reads each of them back with
the tool that an integrator would use, from the folders given by
``VIEWS_TOP``, ``VIEWS_PART`` and ``VIEWS_PART_GDS``, so it can run on any
build. ``make views-check-fault`` damages one view of each kind in a copy and
expects the check to fail on each.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - read back with
     - clean run
   * - abstract
     - ``llsc.lef``, ``llsc_part.lef``
     - OpenROAD: one macro of class BLOCK each, its size, every pin drawn,
       VDD and VSS
     - passes: 479.904 x 354.780 um with 336 signal pins, 113.400 x
       164.160 um with 142
   * - Liberty, SS, TT and FF
     - ``llsc_CORNER.lib``, ``llsc_part_CORNER.lib``
     - OpenROAD against the abstract's pins, then OpenSTA with the top's
       Liberty in a wrapper, one corner a session
     - passes at SS, TT and FF (the views' own clock insertion below)
   * - netlist, SPEF, SDC for ``func``, ``shift`` and ``mbist``
     - ``llsc.v``, ``llsc.spef``, ``llsc_MODE.sdc``
     - OpenSTA with the kit's cells, the index macro's Liberty and the
       partition's Liberty, one mode and corner a session
     - passes in all nine sessions, every loaded driver annotated; setup
       +12.1 ps and hold +22.2 ps in ``func`` at SS
   * - GDS
     - ``llsc.gds``, the partition's ``final.gds``
     - KLayout: top cell, size against the abstract, four partitions, empty
       notch
     - passes: four partitions, notch of 240.024 x 177.390 um empty

The netlist leaves out every cell without a signal pin (the fill and tap
cells), since such a cell has no timing. An STA tool must then find a
Liberty view for every cell of it, and any cell without one fails the
read-back.

The partition's abstract is 113.4 x 164.16 um with 142 signal pins, all on
M5, and its supply pins are its M6 straps, 60 for each net. Its Liberty
views carry a ``max_transition`` on every input pin, measured on the final
partition layout, and the top's own layout is held to it at each partition
pin.

.. list-table::
   :header-rows: 1

   * - corner
     - data inputs (ps)
     - ``clk`` (ps)
   * - SS
     - 29.73
     - 40.89
   * - TT
     - 24.27
     - 29.01
   * - FF
     - 20.86
     - 21.95

Outline and notch
-----------------

The block is a 479.904 x 354.780 um rectangle with its northeast quadrant
notched out for the quote engine. The notch runs from x = 239.88 um (the east
edge of P1) and y = 177.39 um (the foot of P0 and P1) to the block's corner,
240.024 x 177.39 um. Nothing of the block's logic, wiring or grid is in it,
and the quote engine may abut both inner edges.

The views show the notch differently, because OpenROAD's die is a rectangle.

.. list-table::
   :header-rows: 1

   * - view
     - what marks the notch
   * - DEF
     - a placement blockage and a routing blockage on M1 to M9 and Pad over
       the notch
   * - LEF
     - ``SIZE`` is the full rectangle. The view script cuts every
       obstruction that the abstract writer draws over the whole rectangle
       back to two rectangles that cover the L and leave the notch free.
       The VDD and VSS pins on M9 east of the notch's west edge stop at
       y = 176.39 um
   * - GDS
     - no mask shape in the notch, since placement blockages are not
       streamed

A chip flow that reads ``SIZE`` alone as the block's outline must still be
given the notch.

Pins
----

Every signal pin is 0.4 um deep on the block's edge. Positions are pin
centres in the block's coordinates, taken from the floorplan's DEF (the
same on the third and fourth builds and the clean run), where the pins are
placed and then fixed. Within a group
the pins keep the order of the floorplan script, for example
``tick_tvalid``, ``tick_tready``, then ``tick_tdata[0]`` to
``tick_tdata[63]`` from south to north. The LEF and DEF give every pin's
exact place.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - position (um)
     - pitch (um)
   * - ``tick_*``
     - 66
     - west
     - M4
     - y 25.068 to 149.868
     - 1.92
   * - ``axil_*``
     - 118
     - south
     - M5
     - x 5.1 to 61.26
     - 0.48
   * - ``scan_in[*]``
     - 40
     - south
     - M5
     - x 134.46 to 168.156
     - 0.864
   * - ``scan_out[*]``
     - 40
     - south
     - M5
     - x 169.02 to 202.716
     - 0.864
   * - ``ctl_rst_n``, ``ctl_clk``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``
     - 6
     - south
     - M5
     - x 229.836 to 234.876, in that order
     - 1.008
   * - ``reprice_*``
     - 66
     - notch, south inner edge (y = 177.39)
     - M3
     - x 241.893 to 260.613
     - 0.288

That is 336 signal pins. The reprice pins lie inside the block's rectangle,
on the notch's south inner edge at the west end of the strip under the
notch, since P1 runs up to the notch's west inner edge. They are drawn as M3
boxes from y = 176.99 to 177.39 um and face the quote engine.

Power
-----

The block's supply pins are its M9 straps. The block routes signals up to
M7, and M8 and M9 carry only its power grid. The grid above the partitions'
own M6 is as follows, counted on the fourth build's floorplan DEF, where
the grid is built.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch for each net (um)
     - straps
   * - M7
     - north and south
     - 0.544
     - 2.7
     - 177 VDD, 177 VSS
   * - M8
     - east and west
     - 2.0
     - 6.0
     - 59 VDD, 59 VSS
   * - M9
     - north and south
     - 2.0
     - 6.0
     - 79 VDD (x = 5.08 + 6k um), 80 VSS (x = 2.08 + 6k um)

On M9, VDD and VSS alternate 3 um apart with 1 um between them. The 39 VDD
and 40 VSS straps west of the notch run from y = 1.071 to 353.709 um, and
the 40 of each net beneath the notch stop at y = 176.39 um.

Bumps stand on a 50 um pitch and alternate VDD and VSS in both directions,
over the L and never over the notch, whose bumps belong to the neighbour.
The bumps are not drawn in the GDS, so the table below is the bump plan.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - columns
     - 10, x = 14.952 + 50k um (k = 0 to 9), centred on the block
   * - rows
     - 7, y = 18.39 + 50j um (j = 0 to 6), so that row 3 stands just below
       the notch
   * - net
     - VDD where k + j is even, VSS where it is odd
   * - left out
     - every bump whose 16 um pad reaches into the notch (k = 5 to 9 with
       j = 4 to 6)
   * - count
     - 28 VDD and 27 VSS

Each pad feeds the M9 straps of its net under it at points 3.25 um apart,
365 points on VDD and 360 on VSS on the fourth build and the clean run. Sign-off takes these
feed points as the supply (``signoff/llsc.sources.toml``, written by the
grid script).

The specification's static IR limit is 3% per rail from bump to cell pin at
1.25 times power-virus power, which is 2.4% at the virus's own power. The
block uses all of it, as 1.9% for the top (bump to partition pin and top
cells) and 0.5% inside each partition. No part of the 3% is left to the
package or the chip's own grid, so the chip must hold the specified supply
at the bumps, and its drop up to the bumps comes out of its own budget. The
measured figures give the chip no extra room either, because a later build
may use the margin.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - activity and check
   * - top, bumps as sources
     - 1.9%
     - 1.231%
     - 1.031%
     - whole testbench ``workload`` run, sign-off ``ir``
   * - partition
     - 0.5%
     - 0.245%
     - 0.257%
     - whole testbench ``workload`` run, sign-off ``ir``
   * - summed over the levels
     - 2.4%
     - 1.477%
     - 1.288%
     - the two sign-off ``ir`` results added by rail, ``make hier-ir``
   * - top, bumps as sources
     - 1.9%
     - 0.934%
     - 0.780%
     - power virus (the run's rate window traced on the final netlists),
       ``make ir-maps``
   * - partition
     - 0.5%
     - 0.256%
     - 0.257%
     - power virus, ``make ir-maps``

The partition's worst drops sit at its accumulator macros (1.72 mV on VDD
at sub-bank 1, 1.8 mV on VSS at sub-bank 3).

Clocks
------

``clk`` (889 ps) and ``ctl_clk`` (1,778 ps) are separate pins, 1.008 um apart
on the south edge at the hub's southeast corner. ``ctl_clk`` is divided from
the core clock outside the block, and its rising edges must coincide with
every second ``clk`` rising edge. The top's constraints allow the two pins
to arrive up to 30 ps apart, early or late. That skew is added to the
uncertainty of every path between the clocks (57 ps for setup and 38 ps for
hold, against 27 ps and 8 ps within a clock), so a larger skew at the pins
is not covered by the block's sign-off.

The block's clock trees start at the pins. The top's Liberty views give the
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
each clock pin. For ``clk`` the view script sets both from every sink, with
each partition's registers at the arrival at its clock pin plus the
partition's own insertion from its views. The index macros are clocked
about 30 ps ahead of the flops by design, since their inputs need 50 ps of
hold.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` earliest
     - ``clk`` latest
     - inside a partition
     - ``ctl_clk`` earliest
     - ``ctl_clk`` latest
   * - SS
     - 435.9 ps
     - 583.7 ps
     - 254.7 to 310.0 ps
     - 506.4 ps
     - 540.9 ps
   * - TT
     - 331.4 ps
     - 448.8 ps
     - 186.4 to 226.9 ps
     - 384.9 ps
     - 411.1 ps
   * - FF
     - 271.2 ps
     - 370.4 ps
     - 146.7 to 179.6 ps
     - 312.7 ps
     - 335.7 ps

The partition's figures are its views' insertion over its 5,003 clock sinks
(mean 294.3 ps at SS, 215.3 ps at TT and 170.3 ps at FF). The figures are
the views' rising-edge values. At FF the earliest ``clk`` sink of the top's
view lies well below the others; the flat check puts the whole design's clk
arrivals within 62.6 ps at FF and 93.2 ps at SS (``make hier-skew`` on this
build).

Resets
------

Both resets are asynchronous at the pins and active low. Each enters a
two-flop synchroniser in its own domain and then acts synchronously. The
paths from the pins are bounded to one core period (889 ps in ``func`` and
``mbist``, 10 ns in ``shift``) and carry no hold check.

.. list-table::
   :header-rows: 1

   * -
     - ``rst_n``
     - ``ctl_rst_n``
   * - minimum low time
     - 8 ``clk`` cycles
     - 4 ``ctl_clk`` cycles
   * - seen at the ports
     - within 3 ``clk`` cycles of the falling edge
     - within 2 ``ctl_clk`` cycles at AXI4-Lite and 3 at ``tick_tready``
   * - ends
     - at most 3 ``clk`` cycles after the rising edge, 4 in the partitions
     - at most 3 ``ctl_clk`` cycles after the rising edge

Both clocks must run during a reset. At power-up we use this sequence:

1. Hold ``rst_n`` and ``ctl_rst_n`` low at the same time, each for at least
   its minimum low time. Either may fall first.
2. Release both, wait until ``STATUS.CORE_RESET`` reads 0, then clear
   ``FLAGS.CORE_RESET_SEEN``.
3. Optionally run memory BIST and check ``BIST_STATUS``. BIST overwrites every
   table.
4. Load the index, edge and accumulator tables.
5. Set ``CTRL.RUN``.

After a later core reset, ``RUN`` is 0 and ``CORE_RESET_SEEN`` is 1. Events
in flight at the reset are lost while the accumulators keep their updates, so
software reloads ``value`` and ``published`` of every target and
resynchronises the quote engine before it sets ``RUN`` again. A control reset
alone stops new ticks, but the core finishes what it holds. In scan
(``test_mode`` = 1) the synchronisers are bypassed and the tester drives both
resets directly. The interface specification's Resets section gives what
each reset clears and keeps.

Port budgets
------------

Each budget is the share of the cycle left outside the block, and the block
meets the rest. Delays count from the mean arrival of the port's clock at the
block's port registers, not from the clock pin, so the chip's launching and
capturing registers must be timed against that arrival (see the insertion
delays above). Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and
every output with a 5 fF load. Minimum delays are 0 everywhere.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, ``mbist`` (ps)
     - ``shift`` (ps)
   * - ``tick_tvalid``, ``tick_tdata`` (in), ``tick_tready`` (out)
     - ``clk``
     - 355
     - 355
   * - ``reprice_valid``, ``reprice_data`` (out), ``reprice_ready`` (in)
     - ``clk``
     - 355
     - 355
   * - ``axil_*``, in and out
     - ``ctl_clk``
     - 890
     - 890
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 177.8, a fifth of the period
     - 2,000, a fifth of the 10 ns shift period
   * - ``rst_n``, ``ctl_rst_n``
     - none
     - at most 889 from the pin, no hold check
     - at most 10,000 from the pin, no hold check
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

The budgets are set in the top's interface constraints (``sdc/llsc``), and
the port entries of the sign-off configuration and its limits check them in
every mode.

Timing exceptions
-----------------

The block has no multicycle path and no false path between clocks. Every
exception and every mode setting of the hand-off constraints is listed
here, with its reason.

.. list-table::
   :header-rows: 1

   * - constraint
     - level, modes
     - reason
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency`` from
       ``rst_n``, ``ctl_rst_n``
     - top, every mode
     - the pins are asynchronous and enter two-flop synchronisers, so one
       core period from the pin is enough
   * - ``set_false_path -hold`` from ``rst_n``, ``ctl_rst_n``
     - top, every mode
     - the synchronisers resolve any arrival, so there is no hold
       requirement
   * - 57 ps setup and 38 ps hold uncertainty between ``clk`` and
       ``ctl_clk``
     - top, every mode
     - the 30 ps allowed between the two clock pins
   * - 10% cell derate (0.90 early, 1.10 late) on the SRAM macros
     - both levels, every mode
     - the macros have a typical view only
   * - ``set_case_analysis 0`` on ``scan_en``, and on ``test_mode`` at the
       top
     - both levels, ``func`` and ``mbist``
     - functional operation and BIST hold the test inputs low
   * - ``set_case_analysis 1`` on ``scan_en``, and on ``test_mode`` at the
       top
     - both levels, ``shift``
     - scan shift, with the reset synchronisers bypassed
   * - ``set_case_analysis 0`` on the QN of the BIST select flops
     - top ``mbist`` (``idx_bist_sel``), partition ``mbist``
       (``bist_sel``)
     - during BIST the select flops hold 1, so the macros see only the
       engine's inputs. In ``func`` they are left free, so the switch into
       and out of BIST is timed at speed
   * - no ``set_driving_cell``, and ``scan_en`` left free at the partition
     - both levels, the session that writes the Liberty views
     - ``write_timing_model`` counts a driving cell into every arc, and the
       top times the partition's ``scan_en`` in each of its own modes
   * - ``set_false_path -setup`` from ``scan_en``
     - both levels, flow mode only, not handed off
     - placement and repair leave the scan enable free so that shift paths
       get hold repair. No sign-off mode times its setup at the core clock

Scan and memory BIST
--------------------

The block has 40 scan chains, all shifted on ``clk`` with ``scan_en`` = 1
and ``test_mode`` = 1 at 10 ns. ``ctl_clk`` must run at the same 10 ns,
since the top's chain 0 passes from ``ctl_clk`` flops to ``clk`` flops
through a lockup latch. Sign-off times shift as its own mode. No capture
mode is timed of its own.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - flops a chain
   * - 7 to 0
     - the top's eight chains
     - 808 to 809 (808 on chains 0 and 4)
   * - 8p+15 to 8p+8
     - partition p's eight chains
     - 623 to 624 (624 on chains 0 to 2)

Every flop is an ASAP7 SDFH, which has only an inverted output, so each
stage inverts the shifted data and a chain of odd length returns its input
inverted. The chain lengths are those that the scan stitching wrote for each level.
The scan shift simulation of all 40 chains passes on the clean run's final
netlists (26,418 flops).

Memory BIST is reached over AXI4-Lite only. A write of ``BIST_CTRL.START``
runs March C- on all 26 macros at once, and ``BIST_STATUS`` and
``BIST_FAIL`` give the result (see the interface specification's memory BIST
section). The ``mbist`` mode times it at the core clock. The cycle counts
below are those of the interface specification. The netlist simulations of
the clean run are in the README.

.. list-table::
   :header-rows: 1

   * - macros
     - ``ALL`` = 0 (solid pair)
     - ``ALL`` = 1 (every background)
   * - a partition's six macros
     - 5,120 cycles
     - 40,960 cycles
   * - the two index macros
     - 40,960 cycles
     - 286,720 cycles, not simulated

Estimates
---------

The SRAM macros are the kit's ``fakeram7_2048x39``, ``fakeram_256x128`` and
``fakeregfile_128x64``, which come with a typical Liberty view and an
abstract LEF only. The following rest on them and are estimates:

* every timing figure of a path that starts or ends at a macro, at SS and FF,
  which use the typical view with the 10% derate above. This includes the
  index read, the edge read and the accumulator loop, the partition's
  Liberty views and the top's views built from them,
* the hold margin at the macros' inputs, and the 30 ps by which the index
  macros are clocked ahead of the flops,
* every IR and power figure, which takes the macros' power at one access per
  cycle from the specification's estimates (5 mW for an index macro, 4 mW
  for an edge macro and 6 mW for an accumulator macro),
* the GDS, in which the three macro cells are empty. The chip flow must merge
  the real macro layouts, and DRC and LVS inside them have not been run.
