Sixth clean ``make signoff``, the flow of release 1.1, 2026-12-27
=================================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit c838788 with an
empty build folder, in one invocation, from 18:32 to 23:47 UTC, and ended with exit status 0.
It is the first build of both levels with the issue-17 flow: scan chains along the clock tree, hold
repair sized to need with margins from the measured estimate error, partition views with derated
checks on slew tables, and the ECO margin cut to what the views leave (records
``llsc_hold_margin``, ``llsc_view_error``). The partition's ``signoff run --release`` ran beside the
top's flow, and the top's after the top's recorded run. Nothing was changed in the run's checkout
while it ran.

Release 1.1 was not cut from this build, since two targets miss. Its top has 1,625 hold cells on
scan inputs, over the 1,165 that the issue sets, because the ECO's blanket 15 ps hold margin gave
445 cells to shift paths inside a leaf (record ``llsc_hold_margin``, attempt 2). Its top cells take
14.68 mW at virus activity against release 1.0's 14.62 mW (below). Every other target is met.

Stages
------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - what ran
   * - 18:32 to 19:18
     - partition, synthesis to GDS, views and sources
   * - 19:19 to 21:51
     - top, synthesis to GDS and views (clock stage 16 minutes, global route 47, detailed route
       26, ECO 49); partition ``signoff run --record`` beside it (19:19 to 19:41) and
       ``--release`` (19:41 to 20:17)
   * - 21:52 to 23:20
     - top ``signoff run --record`` (DRC 5,250 s), and the own checks two at a time beside it
   * - 22:05 to 23:47
     - IR maps at virus activity, then the IR sum over the levels
   * - 23:27 to 01:36
     - top ``signoff run --release`` on six threads, beside a trial of the top's ECO

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - other figures
   * - ``llsc_part``
     - SIGNOFF PASS, 28 checks; with ``--release`` SIGNOFF PASS, 29
     - +12.3 at SS
     - +5.7 at SS (``scan_in[7]``), +9.4 at FF
     - 33,710 placed cells, 48.8%, cell area 4,806.9 um², DRC 0 beyond stock, LVS 7 of 7, router
       0, clock skew 31.5 ps, port skew 11.8 ps, IR 0.257%, mutants 90% and 90%
   * - ``llsc``
     - SIGNOFF PASS, 29 checks; with ``--release`` SIGNOFF PASS, 30 (23:27 to 01:36, six threads)
     - +13.6 at SS in ``func`` and ``mbist``
     - +17.2 at SS, +14.8 at FF
     - 27,471 placed cells, 51.0%, cell area 4,500.7 um², LVS 7 of 7 with wells, DRC 0 beyond
       stock, router 0, electrical 19 of 19, clock skew 89.3 ps, port skew 33.8 ps, clock slew
       50.3 ps, IR 1.23%, mutants 86.7% and 95%

The pending list was empty.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make hier-timing``)
     - PASS: setup +9.2 ps at SS in ``func`` and ``mbist``, +232.1 ps at FF; hold +13.5 ps at SS,
       +9.8 ps at FF; ``shift`` passes
   * - core-clock skew across the levels (``make hier-skew``)
     - PASS: 84.9 ps at SS, 63.6 ps at FF against 100 ps
   * - scan shift, all 40 chains
     - PASS: 26,418 flops; top 8 chains of 808 to 809, partition 8 of 623 to 624
   * - memory BIST on the final netlists
     - PASS: partition 40,967 cycles, index pair 40,984
   * - SLVT share
     - PASS: 19.2% (31,207 of 162,311 instances)
   * - views read back
     - PASS, 14 of 14: setup +13.6 ps and hold +15.0 ps in ``func`` at SS through the views
   * - four-state reset run
     - PASS: RTL and top netlist, 236 cycles
   * - IR at power-virus activity (``make ir-maps``)
     - PASS: both levels within their shares, every pin annotated; partition cells 20.09 to 20.20 mW a copy, top cells 14.68 mW
   * - IR summed over the levels (``make hier-ir``)
     - PASS: 1.48% VDD, 1.29% VSS against 2.4%

Each own check's failing case ran in the same invocation and failed as it must.

Views against flat timing
-------------------------

The probe sessions of record ``llsc_view_error`` ran again on this build's final databases, with
its views, in ``func`` at SS and FF (23:00 to 23:20). View slack less flat slack, min / median / max
in ps, on the 32 scan inputs and the 212 others:

.. list-table::
   :header-rows: 1

   * - check
     - scan inputs
     - other inputs
   * - setup, SS
     - +0.2 / +0.4 / +0.5
     - +4.3 / +4.6 / +4.8
   * - hold, SS
     - +2.9 / +3.6 / +4.3
     - -4.7 / -4.5 / -3.1
   * - setup, FF
     - +2.6 / +3.0 / +3.1
     - +2.1 / +2.5 / +2.6
   * - hold, FF
     - -3.1 / -2.6 / -2.2
     - -2.6 / -2.4 / -1.6

Every input is within 5 ps at both corners. On release 1.0 the scan inputs read 21.1 ps more setup
slack through the views from the launch reference alone; here both sessions picked reference pins
that arrive at 584.45 ps and 584.96 ps at SS, so that part is 0.5 ps on this build. It depends on
which register ``at_mean_arrival`` picks, so the ECO keeps its 21 ps on the scan feeds. In
``shift`` the same probes compared only 52 inputs (within 4.8 ps at SS, 2.6 ps at FF): the flat
session found no path through the first cells of the other 196, and those were not read.

Before and after
----------------

Release 1.0.1's figures are from record ``llsc_release_fifth`` and, for hold cells and cell power,
from records ``llsc_hold_margin`` and ``ir_virus`` on release 1.0's build, whose partition and cells
1.0.1 keeps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - sixth clean run
   * - placed instances, partition / top / all
     - 37,841 / 31,356 / 182,720
     - 33,710 / 27,471 / 162,311
   * - hold cells, partition / top (database count)
     - 4,707 / 6,898
     - 575 / 2,850
   * - of those on scan inputs
     - 4,279 / 6,311
     - 75 / 1,625
   * - cell area, partition / top (um²)
     - 5,251.2 / 5,003.9
     - 4,806.9 / 4,500.7
   * - partition cells at virus activity, TT (mW)
     - 20.37 (sequential 5.39, combinational 10.52, clock 4.36, leakage 0.10)
     - 20.20 on the same copy ``u_part1`` (sequential 5.46, combinational 10.27, clock 4.36, leakage 0.10); 20.18 on the hottest, ``u_part3``
   * - top cells at virus activity, TT (mW)
     - 14.62 (sequential 4.12, combinational 5.44, clock 5.00, leakage 0.05)
     - 14.68 (sequential 4.08, combinational 5.41, clock 5.14, leakage 0.05)
   * - setup, partition / top / flat (ps)
     - +18.3 / +12.1 / +8.5
     - +12.3 / +13.6 / +9.2
   * - hold at SS, partition / top / flat (ps)
     - +0.3 / +25.3 / +33.4
     - +5.7 / +17.2 / +13.5
   * - hold at FF, partition / top / flat (ps)
     - +2.6 / +15.6 / +11.6
     - +9.4 / +14.8 / +9.8
   * - skew across the levels, SS / FF (ps)
     - 93.2 / 62.6
     - 84.9 / 63.6
   * - top clock slew at TT, port skew (ps)
     - 46.1, 31.4
     - 50.3, 33.8
   * - wire, partition / top (um)
     - 241,371 / 310,194
     - 259,588 / 322,626
   * - IR sum, VDD / VSS
     - 1.48% / 1.29%
     - 1.48% / 1.29%
   * - die areas (um²)
     - 18,615.7 / 170,260.3
     - the same

The chains along the tree cost wire: the partition's chain wire went from 10,308 um to 31,724 um and
its total wire up by 7.5%. The partition's utilization fell from 51.3% to 48.8% with the hold cells.

Targets missed
--------------

**Top hold cells on scan inputs, 1,625 against fewer than 1,165.** The cell ECO's 15 ps margin on
every endpoint gave 445 cells to shift paths inside a leaf, which global route had left at 12 ps on
purpose. The ECO with the leaf split (attempt 2, record ``llsc_hold_margin``) ran on this build's
routed database and left 1,160.

**Top cell power at virus activity, 14.68 mW against 14.62 mW.** The sequential and combinational
groups fell by 0.04 and 0.03 mW, and the clock group rose by 0.14 mW. A probe counted the top's
clock drivers: 2,027 against release 1.0.1's 1,939, and at the clock stage 2,003 against 1,924. The
clock stage's log gives the step: ``clock delays: 634 buffers`` against 555. The top delays its own
registers to meet the partitions' clock insertion, and the partition's views give a mean insertion
of 302.5 ps at SS against 294.3 ps, so the top wanted its registers at 560.6 ps instead of 549.2 ps.
Why the partition's tree came out 8.2 ps later is not found. Its clock-tree stage runs before the
chains are stitched again, and the stage's latency reports of the two builds agree within 1.3 ps
(latest register 338.2 ps against 336.9 ps), so the change lies in the later stages. A probe session read the mean clock arrival at the
partition's 4,993 register clock pins at SS, as the views measure it but from the port:

.. list-table::
   :header-rows: 1

   * - stage, parasitics
     - release 1.0.1
     - sixth clean run
   * - global route, estimate
     - 332.0 ps
     - 333.9 ps
   * - final, extracted
     - 314.0 ps
     - 325.8 ps

The estimates agree within 2 ps and the routed trees differ by 11.8 ps, so the later insertion comes
from the detailed route of the clock nets or their extraction, beside three times the chain wire.
The clock nets' routed length and layers were not compared. Record ``llsc_clock_power`` compares
them (the same length and layers, 9.3% more coupling), and finds the 79 delay buffers in the clock
stage's branch balancing, not in the later target: the roots took the same number of delays on both
builds. The partition's cells fell by 0.17 mW a copy (combinational -0.25, sequential +0.07 from the
longer chain wire on the flops' outputs); the target counts the top's own cells apart from them.

The sixth run's ``--record`` figures are in this record and were not written to
``runs/signoff.csv``, which keeps release 1.0.1's.

