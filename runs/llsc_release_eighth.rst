Eighth clean ``make signoff``, 2026-12-28
=========================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit f70d951 with an
empty build folder, in one invocation, from 19:26 UTC. It is the first build of the mended RTL:
the merge's run queue of 18 runs (8c0fdf8) and the control interface's three mends (abb73c9), with
the testbench's tests for all four faults (6b8ba8f, 4028a0e). It is also the first clean build of
the partition's IR feed points taken from the top's M7 grid (f70d951) and of the top's flow as it
stood after the seventh run: global route keeps its partition input buffers (5b556d1) and the clock
stage shares its branch delays (78bc25a). The partition's RTL and flow are the seventh run's.
Nothing was changed in the run's checkout while it ran. ``signoff run --release`` ran at both
levels on the same build after the top's sign-off, from 22:20: SIGNOFF PASS at ``llsc_part`` (29 checks, to about 22:45)
and at ``llsc`` (30 checks, to 23:29).

Before it, a trial in another clone built the partition of the same flow (18:52 to 19:22) and the
top's floorplan with the mended RTL, to run the new feed-point script once; it was stopped at the
top's placement. ``make top-early-synth`` passed on the mended RTL.

Stages
------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - what ran
   * - 19:26 to 19:52
     - partition, synthesis to GDS and views (25 minutes); top synthesis and floorplan; the
       partition's feed points, byte-identical to the committed file
   * - 19:52 to 21:24
     - top placement, clock (7 minutes), global route (43), detailed route (12), ECO (20), threshold
       swap, final, GDS and views; partition ``signoff run --record`` beside it (19:52 to 20:07)
   * - 21:24 to 22:20
     - top ``signoff run --record`` (DRC 2,948 s), and the own checks two at a time beside it
   * - to 22:40
     - IR maps at virus activity, then the IR sum over the levels; ``make`` ended with exit status
       0 after 3 h 14 min

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``llsc_part``
     - SIGNOFF PASS, 28 checks
     - setup +12.3 ps, hold +5.7 ps at SS (``scan_in[7]``), +9.4 ps at FF; IR 0.187% VDD,
       0.198% VSS; 33,710 placed, cell area 4,806.9 um²
   * - ``llsc``
     - SIGNOFF PASS, 29 checks
     - setup +9.3 ps at SS (``u_part3/scan_out[1]`` to ``scan_out[33]``), +36.7 ps between
       registers; hold +3.0 ps at SS (``scan_in[6]`` into ``u_merge.run_count[275]``), +10.0 ps at
       FF; IR 1.23% VDD, 1.03% VSS; 28,689 placed, cell area 4,715.7 um²; wire 329,209 um

The top's worst hold and its worst setup are port budget paths on the scan chains. Between
registers the merge's grown run queue closed with room: the worst register path is ``head_tag[0]``
to ``reprice_data[40]`` at +36.7 ps, against +12.1 ps on release 1.0.1's ``head_tag[0]`` to
``reprice_data[58]``.

At global route the top read -63.5 ps on ``scan_in[38]`` to ``u_part3/scan_in[6]`` in ``func``
(a 180 ps stage on a long feed across the die), with two endpoints left after repair; the routed
database and the ECO closed it (+9.0 ps after the ECO's first round, +20.2 ps at its end on the
ECO's own timing).

Partition feed points
---------------------

``flow/llsc_part/sources.tcl`` now reads the top's floorplan database and crosses each M7 strap of
each net over each partition copy with the partition's M6 straps, in that copy's frame. It wrote

::

  sources: u_part0 2460 VDD and 2460 VSS points, widest edge gap 3.676 um
  sources: u_part1 2520 VDD and 2460 VSS points, widest edge gap 2.500 um
  sources: u_part2 2520 VDD and 2460 VSS points, widest edge gap 2.476 um
  sources: u_part3 2460 VDD and 2520 VSS points, widest edge gap 2.650 um
  sources: u_part0 taken

VDD points lie at x = 2.326 + 2.7k um in ``u_part0``'s frame and VSS points 1.35 um after them, on
their own M6 straps. Sign-off's partition IR check then read

::

  drop/VDD pass 0.18671 % (at most 0.5), 1.31 mV at clkbuf_1_1__f_clk (70.146, 98.01)
  drop/VSS pass 0.19814 % (at most 0.5), 1.39 mV at g_bank[1].u_subbank.u_macro.u_macro (5.26, 145.872)

against 0.245% and 0.257% with the typed points of release 1.0.1 (half the points, every VSS point
under a VDD strap). Only ``u_part0``'s points were analysed; the other copies' were not.

Own checks
----------

Every own check passed on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make hier-timing``)
     - setup +8.8 ps at SS in ``func`` and ``mbist``, +231.5 ps at FF; hold +1.7 ps at SS, +9.8 ps at
       FF; inside the partitions setup +16.5 ps and hold +34.6 ps at SS; every partition input within
       its first cells' slew in the partition alone (``clk`` 55.9 against 74.34 ps at SS, 51.2
       against 53.35 ps at FF)
   * - skew across the levels (``make hier-skew``)
     - 88.6 ps at SS, 66.2 ps at FF
   * - scan shift, all 40 chains
     - 26,761 flops, top chains 851 to 852, partition 623 to 624
   * - memory BIST on the final netlists
     - partition 40,967 cycles, index pair 40,984
   * - four-state reset run
     - RTL and top netlist, 236 cycles, no unknown control output
   * - SLVT share
     - 32,125 of 163,529 instances (19.6%)
   * - floorplan and scan targets
     - utilization 48.8%, channels 11.98 um, both levels pass
   * - views read back
     - 14 of 14 (setup +28.3 ps, hold +22.1 ps in ``func`` at SS)
   * - IR maps at virus activity
     - partition 0.257% VDD, 0.200% VSS; top 0.930% VDD at ``u_part1``, 0.928% VSS in the strip;
       every pin annotated, every region within its share
   * - IR sum over the levels
     - 1.417% VDD, 1.228% VSS against 2.4%
   * - every fault case
     - fails as it must

Cell power at virus activity from ``make ir-maps`` (TT): top cells 14.46 mW (sequential 4.60,
combinational 5.44, clock 4.36, leakage 0.07), partition ``u_part1`` 20.20 mW. The top's clock group
fell from 5.08 mW on the seventh run to 4.36 mW with the shared branch delays, while its sequential
group rose from 4.09 to 4.60 mW with the merge's larger queue.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (fifth run)
     - seventh clean run
     - this run
   * - top placed instances
     - 31,356
     - 27,142
     - 28,689
   * - all placed instances
     - 182,720
     - 161,976
     - 163,529
   * - top scan chains
     - 8 x 808 to 809
     - 8 x 808 to 809
     - 8 x 851 to 852
   * - top setup, SS
     - +12.1 ps
     - +29.9 ps
     - +9.3 ps (port budget), +36.7 ps between registers
   * - top hold, SS and FF
     - +25.3 ps, +15.6 ps
     - +11.7 ps (worst of both)
     - +3.0 ps, +10.0 ps
   * - flat setup, SS
     - +8.5 ps
     - +16.4 ps
     - +8.8 ps
   * - skew across the levels, SS
     - 93.2 ps
     - 83.0 ps
     - 88.6 ps
   * - partition IR, VDD and VSS
     - 0.245%, 0.257%
     - as 1.0.1
     - 0.187%, 0.198%
   * - IR sum over the levels, VDD and VSS
     - 1.48%, 1.29%
     - 1.48%, 1.29%
     - 1.42%, 1.23%
   * - top cells at virus activity, TT
     - 14.62 mW (release 1.0)
     - 14.61 mW
     - 14.46 mW
   * - SLVT share
     - 17.2%
     - 19.3%
     - 19.6%

Not checked or not done
-----------------------

- The top's hold cells on scan inputs (1,275 of 2,520) were counted by a probe session on the final
  database, following chains of hold cells to a scan input; the probe is not in the tree.
- The partition's feed points of the copies other than ``u_part0`` were not analysed.
- The deferred area and power targets were not judged in full on this build: view less flat
  slack at the partition inputs was not probed. Its top cells take 14.46 mW at virus activity,
  under release 1.0's 14.62 mW although the mended merge adds about 340 flops.
