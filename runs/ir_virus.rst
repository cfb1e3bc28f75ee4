IR drop at power-virus activity, both levels
============================================

The testbench's ``workload`` run was simulated on the final netlists of both levels,
and the flow solved the static drop of each rail at the power that the run gives. The
inputs were the signed-off partition layout (commit ea0723a) and the second top
build (commit 9cfbf09), with the bench of commit 88d5995. ``make ir-maps``
repeats every step: the netlists, a Verilator build of the bench around both
netlists, the traced run, and one OpenROAD session a level at TT (0.7 V). The
whole target took 55 minutes at two jobs, most of it compiling the bench.

The trace covers the bench's own rate window, 4,096 cycles from the 400th
accepted tick, and nothing of the table loading before it or the drain after
it. In that window every partition gets four edges a tick over all four
sub-banks, and consecutive moves and betas are bitwise complements::

    ACTIVITY window 10330.625 to 13971.969 ns, 4096 cycles, 4096 ticks
    FIGURE ticks_per_kcycle 1000
    BENCH PASS

A lane's move and beta registers toggle 4,096 times in the window, once a
cycle. The run is zero-delay, so glitches are not counted.

Cell power by group
-------------------

Each level's session also splits the cell power at the traced activity into
OpenSTA's ``report_power`` groups and writes it to the level's summary (one
``groups`` line a copy) and to its result lines. The figures below come from the
scripts of commit bedaf55 on the inputs of the fourth clean run (record
``llsc_release_fourth``, commit a37584f): its final databases and SPEF, the
partition's TT Liberty view, and the five SAIF files of its trace, copied into
our own build folder, so the bench was neither compiled nor run again. ``make
ir-maps`` ran with these inputs given in ``IR_PART_DB``, ``IR_PART_SPEF``,
``IR_TOP_DB``, ``IR_TOP_SPEF`` and ``IR_PART_VIEWS``, and with ``-o`` on the
five SAIF files, so that make used them as they were. The two sessions took
17 minutes. Both levels passed, and every other result line and both maps came
out the same as that run's::

    power u_part1 at 0.70 V: cells 20.37 mW (sequential 5.39, combinational 10.52, clock 4.36, leakage 0.10), macros 32.00 mW (specification), partitions 0.00 mW, total 52.37 mW
    power llsc at 0.70 V: cells 14.62 mW (sequential 4.12, combinational 5.44, clock 5.00, leakage 0.05), macros 10.00 mW (specification), partitions 209.29 mW, total 233.91 mW

Every figure is in mW with the TT libraries at 0.7 V, the clock at 889 ps and
each level's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - sequential
     - combinational
     - clock
     - leakage
     - cells
     - macros
     - partitions
     - total
   * - partition ``u_part1`` (hottest copy)
     - 5.39
     - 10.52
     - 4.36
     - 0.10
     - 20.37
     - 32.00
     -
     - 52.37
   * - partition, the other three copies
     - 5.33 to 5.38
     - 10.47 to 10.52
     - 4.36
     - 0.10
     - 20.26 to 20.35
     - 32.00
     -
     - 52.26 to 52.35
   * - top
     - 4.12
     - 5.44
     - 5.00
     - 0.05
     - 14.62
     - 10.00
     - 209.29
     - 233.91

The groups are OpenSTA's, and each takes its activity as follows:

* Sequential: flops and latches, with their internal power and the switching
  power of their output nets. Data pins take the trace's rates. Clock pins
  behind a clock gate take the trace's rates too, and those on an ungated
  branch the clock's own rate.
* Combinational: every other cell off the clock tree, the hold buffers
  included, at the trace's rates on every pin. The trace is zero-delay, so
  glitches are not counted.
* Clock: the buffers, inverters and clock gates whose every output lies on the
  clock tree. OpenSTA gives the ungated outputs the clock's two transitions a
  cycle (one a core cycle on ``ctl_clk``), because it does not carry the trace
  into the tree, and the outputs behind a clock gate the trace's rates, from
  none to two transitions a cycle. For the ungated outputs the trace holds the
  same rate. A probe session that is not part of the flow read 1,402 such cells
  in the partition (354 outputs at the clock's rate, 1,048 from the trace) and
  2,495 at the top (890 and 1,605).
* Leakage: every standard cell, from the Liberty's state-dependent tables
  weighted by the trace's state probabilities. It is kept apart from the three
  groups above, which give internal and switching power alone, so the four add
  up to the cells' figure.
* Macros: the specification's figures, 5, 4 and 6 mW a macro, and no part of
  the trace. The fakeram views' own figure, 31.03 mW in the partition, is not
  used.
* Partitions (top only): each copy's total from the partition's run.

Fourth clean run
----------------

``make ir-maps`` ran on the final layouts of the fourth clean ``make signoff`` (record
``llsc_release_fourth``, commit a37584f), and the pictures in this folder come from that run. Its
figures are those of the third clean run below, to the figures given: partition 0.256% on VDD and
0.257% on VSS at ``g_bank[3]``'s macro, top 0.934% on VDD at ``u_part1``'s pins and 0.780% on VSS
at ``u_part2``'s at 233.91 mW, every pin annotated at both levels. Summed over the levels after
both sign-offs (``make hier-ir``): 1.48% on VDD and 1.29% on VSS against 2.4%.

Third clean run
---------------

``make ir-maps`` ran on the final layouts of the third clean ``make signoff`` (record
``llsc_release_third``, commit 33422c1). Every
pin was annotated at both levels. The partition read 1.79 mV (0.256%) on VDD and 1.80 mV (0.257%)
on VSS at the accumulator macro ``g_bank[3]``, and the top, at 233.91 mW (cells 14.62, macros 10.00,
partitions 209.29), read 6.54 mV (0.934%) on VDD at ``u_part1``'s pins and 5.46 mV (0.780%) on VSS
at ``u_part2``'s, against shares of 0.5% and 1.9%. The figures below from the fourth build differ
from these by under 0.001 points.

Fourth top build
----------------

``make ir-maps`` ran again on the fourth top build (record
``llsc_route_fourth``, scripts of commit 2d07206) and the third partition
layout, whose grid is the one the scripts build now (M7 0.544 um on 2.7 um,
M8 and M9 2 um on 6 um). Every pin of every copy was annotated (127,885 of
127,885 a copy).

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD
     - VSS
     - share
   * - partition (``u_part1``, hottest copy)
     - 52.44 mW (cells 20.44, macros 32.00)
     - 1.79 mV (0.256%) at the accumulator macro ``g_bank[3]``
     - 1.80 mV (0.257%), same place
     - 0.5%
   * - top
     - 234.43 mW (cells 14.85, macros 10.00, partitions 209.58)
     - 6.54 mV (0.935%) at ``u_part1``'s pins
     - 5.46 mV (0.780%) at ``u_part2``'s pins
     - 1.9%

Summed over the levels the drop is 1.19% on VDD and 1.04% on VSS at the
virus's power, or 1.49% and 1.30% at 1.25 times that power, against the
specification's 3%. Every region stays within its level's share. The top's
warmest cells are in the hub (6.01 mV on VDD, 45% of the share) and the strip
(5.34 mV, 40%), the densest clock-buffer clusters (50 to 63 buffers in
10 x 10 um) read 1.31 to 1.39 mV (about 10%), and the partition's multiply
lanes and crossbar stay under a third of its share, as below. No strap was
added. The sections below are the first run, on the previous partition
layout and the second top build.

Activity and power
------------------

OpenSTA annotated every pin of both netlists from the trace (127,991 of 127,991
in each partition copy, 100,789 of 100,789 at the top). The check asks for 95%,
the share that sign-off's own power check asks of its trace, so that the pins
left to OpenSTA's propagated estimate cannot move the power by more than a few
percent.

The macros are counted at the specification's figures in place of their
Liberty power, since the fakeram views are no model of the real arrays: 5 mW
for each index macro, 4 mW for each edge macro and 6 mW for each accumulator
macro. These are estimates, and so is every drop below.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - macros
     - partitions
     - total
   * - partition ``u_part1`` (the hottest of four copies, 52.31 to 52.42 mW)
     - 20.42 mW (sequential 5.39, combinational 10.60, clock 4.41)
     - 32.00 mW
     -
     - 52.42 mW
   * - top
     - 14.42 mW
     - 10.00 mW
     - 209.49 mW (each copy at its own figure)
     - 233.91 mW

The partition draws less than the early estimate of 81 mW, which assumed every
net busy.

Drop
----

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - worst drop
     - place
     - share
   * - partition
     - VDD
     - 1.72 mV (0.245%)
     - accumulator macro ``g_bank[3]``, (108.13, 146.26) um
     - 0.5%
   * - partition
     - VSS
     - 1.74 mV (0.249%)
     - accumulator macro ``g_bank[3]``, (108.13, 145.87) um
     - 0.5%
   * - top
     - VDD
     - 5.15 mV (0.736%)
     - pins of ``u_part2``
     - 1.9%
   * - top
     - VSS
     - 6.08 mV (0.869%)
     - pins of ``u_part2``
     - 1.9%

Summed over the levels, the drop is 0.98% on VDD and 1.12% on VSS at the
virus's power, or 1.23% and 1.40% at 1.25 times that power, against the
specification's 3%.

.. image:: ir_virus_llsc_part_vdd.png
.. image:: ir_virus_llsc_part_vss.png

In the maps each bin shows the worst drop among the cell pins inside it, on a
scale from none to the level's share. Macros are grey, and the partitions at
the top take the colour of the drop at their pins. The cross marks the worst
point, a numbered square each region's local maximum (tables below), and
H1 to H3 the three worst bins among the cells, at least 15 um apart in the
partition and 30 um at the top. ``make ir-maps IR_PICTURES=runs`` writes the
pictures again.

Partition regions, VSS (VDD within 0.2 mV of these):

.. list-table::
   :header-rows: 1

   * - 
     - region
     - local worst
     - of the share
   * - 1
     - multiply lanes
     - 1.04 mV at (43.15, 88.56) um
     - 30%
   * - 2
     - crossbar (drivers of the sub-bank inputs)
     - 0.90 mV at (46.49, 91.80) um
     - 26%
   * - 3
     - sub-bank pipelines
     - 0.96 mV
     - 28%
   * - 4
     - edge fetch
     - 1.01 mV
     - 29%
   * - 5
     - event FIFO
     - 0.83 mV
     - 24%
   * - 6
     - accumulator macros
     - 1.74 mV (east pair; the west pair 1.64 mV)
     - 50%
   * - 7
     - edge macros
     - 0.42 mV
     - 12%
   * - H1 to H3
     - cells beside the accumulator macros' clock buffers
     - 1.12 to 1.28 mV
     - 32 to 37%

The lanes and the crossbar, where the plan expected the hot spots, use under a
third of the share. The cell rows beside the accumulator macros are the
warmest, since the macros' own current runs through the same M5 and M6 straps
there. No strap was added anywhere in the partition.

.. image:: ir_virus_llsc_vdd.png
.. image:: ir_virus_llsc_vss.png

Top regions, VSS (VDD alike):

.. list-table::
   :header-rows: 1

   * - 
     - region
     - local worst
     - of the share
   * - 1
     - merge
     - 1.28 mV
     - 10%
   * - 2
     - sequence table
     - 1.40 mV
     - 11%
   * - 3 to 5
     - the three densest clock-buffer clusters (40 to 49 buffers in 10 x 10 um)
     - 0.95 to 1.30 mV
     - 7 to 10%
   * - 6
     - strip under the notch
     - 4.20 mV at (254.58, 177.12) um (H1)
     - 32%
   * - 7
     - hub
     - 3.66 mV at (178.63, 164.70) um (H2), 13 um below P1's pin edge
     - 28%
   * - 8
     - index macros
     - 1.56 mV
     - 12%
   * - 9 to 12
     - pins of P0, P1, P2, P3
     - 3.33, 5.76, 6.08, 3.41 mV (VDD 4.64, 5.07, 5.15, 4.45)
     - 25 to 46%

The clock-buffer clusters sit in the hub, which the bumps feed well, and use a
tenth of the share. The strip and the hub's cells below P1 are the warmest top
cells, fed through the partitions' neighbourhood, where each partition
draws 75 mA. The partitions' pins themselves are the worst points, as in the
early runs. Every region is within its share, so no strap was added at the
top either.

Two faults on the way
---------------------

The first trace annotated 42,305 of 127,991 partition pins (33%). Verilator
leaves out of a trace every name that begins with an underscore, which is every
cell that synthesis left unnamed. With ``--trace-underscore`` the trace holds
every pin.

The first feed put each sign-off source on the grid as a pin of strap width,
and the partition read 2.11% on VSS at the east accumulator macros. The solver
has nodes on a strap only about every 0.6 um and at vias, and many of those
small pins held none, so they fed nothing. Each source is now a voltage source
of the footprint of the top's M7 strap (0.544 um) at the partition, as the early
partition IR run feeds it, and of the M9 strap's width under each bump at the
top.

.. list-table::
   :header-rows: 1

   * - partition
     - pins annotated
     - cell power
     - VDD
     - VSS
   * - first trace (``u_part0``)
     - 33%
     - 68 mW (mostly OpenSTA's estimate)
     - not solved
     - not solved
   * - full trace (``u_part1``), strap-width pins
     - 100%
     - 20.42 mW
     - 0.48%
     - 2.11%
   * - full trace (``u_part1``), M7-footprint sources
     - 100%
     - 20.42 mW
     - 0.245%
     - 0.249%

For the same partition layout sign-off's own check read 0.23% and 0.25% from
its whole run, and for the first top build 0.97% and 1.15%. Its power adds the
specification's macro figures to the views' own macro power, and counts the
table loading too.

The check
---------

``make ir-maps`` fails when a rail drops more than its level's share, when a
copy's trace annotates under 95% of its pins, when a copy's power groups are
missing or do not add up to its cells' figure, when the workload run does not
pass or does not run at one tick a cycle, or when an input is missing,
including a sign-off source that lies on no strap of its net (sources from
another layout). ``make ir-maps-fault`` reads a trace that holds the
partition's clock port alone, which must fail, as it did on the fourth clean
run's partition with the scripts of commit bedaf55::

    FAIL ir_virus_llsc_part: u_part0 annotates 0.00% of its pins, under 95%; VDD drops 0.807%, over the share of 0.5%; VSS drops 0.841%, over the share of 0.5%

The groups are taken from OpenSTA's power list by position, and their sum
shows that the list still has the layout that the script reads. Both failing
cases were run by hand with ``scripts/ir/ir_map.py``, on the fourth clean run's
own partition summary, written before the groups, and on a copy of this run's
summary with ``u_part2``'s clock figure set to 0::

    FAIL ir_virus_llsc_part: no power groups for u_part0; no power groups for u_part1; no power groups for u_part2; no power groups for u_part3
    FAIL ir_virus_llsc_part: the power groups of u_part2 add up to 15.95 mW, not to its cells' 20.31 mW

Not run or not checked
----------------------

* The first run's top used the sources of the second build's own grid
  (commit ac36bdb); the fourth build's run used the committed sources, which
  belong to the current grid.
* The macro powers are the specification's estimates, and the SRAM views are
  typical-only.
* The partition is solved alone, with the top's M7 crossings as ideal sources,
  and the top sees each partition as a block that draws its power at its pins.
* Glitch power, and current density (the PDK gives no limit).
* The power groups were split on the fourth clean run's trace only. The trace
  was not built or run again for them, and no later build was measured.
* Power is given at TT alone. The groups check has no case in ``make
  ir-maps-fault``, and its two failing cases were run by hand.
