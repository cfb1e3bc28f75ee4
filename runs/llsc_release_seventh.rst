Seventh clean ``make signoff``, 2026-12-28
==========================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit ebbdefe with an
empty build folder, in one invocation, from 02:20 UTC. It is the first clean build with the ECO's
leaf split (record ``llsc_hold_margin``, attempt 2) and with the top's delay chains grown at their
head (record ``llsc_clock_power``). A first start at e17373e, at 01:50, was stopped during the
partition's global route once the delay chains were found, and its folder emptied. The partition's
``signoff run --release`` ran beside the top's flow. The top's ``--release`` run was not started,
since the top misses two targets and its electrical check (below). Nothing was changed in the run's
checkout while it ran.

No release was cut from this build.

Stages
------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - what ran
   * - 02:20 to 03:07
     - partition, synthesis to GDS, views and sources; final DEF byte-identical to the sixth run's
   * - 03:07 to 06:12
     - top, synthesis to GDS and views (clock stage 16 minutes, global route 83, detailed route
       26, ECO 45); partition ``signoff run --record`` beside it (03:07 to 03:28) and
       ``--release`` (03:28 to 04:03)
   * - 06:12 to about 07:50
     - top ``signoff run --record`` (DRC 5,589 s), and the own checks two at a time beside it
   * - to 08:20
     - IR maps at virus activity, then the IR sum over the levels; ``make`` ended with exit status
       2, for the top's sign-off and the flat check

The top's global route took 83 minutes against 47 on the sixth run, beside a trial of the same stage
on four threads and a CI run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - figures
   * - ``llsc_part``
     - SIGNOFF PASS, 28 checks; with ``--release`` SIGNOFF PASS, 29
     - the sixth run's layout: setup +12.3 ps, hold +5.7 ps at SS (``scan_in[7]``), cell area
       4,806.9 um², 33,710 placed
   * - ``llsc``
     - SIGNOFF FAIL, 28 checks passed, ``electrical`` failed (10 of 19 items)
     - ``u_part3/scan_in[5]`` at 26.93 ps against the view's 24.09 ps at SS, 21.75 against 19.70
       at TT, 21.62 against 17.33 at FF, in every mode; setup +29.9 ps, hold +11.7 ps, cell area
       4,477.9 um², wire 322,930 um, DRC 0 beyond stock, LVS, routing, IR, clocks pass

**The slew at ``u_part3/scan_in[5]``.** Global route puts a BUFx4 in front of every partition input
whose slew runs over 70% of its view's limit. Its setup repair then took the one at this pin out,
and a BUFx12f 22 um away drove the pin; the stage's own electrical report read it at 17.43 ps
against 17.33 ps at FF. A probe session on the ECO's starting point (the swapped database and the
routed SPEF) read two partition inputs over their limit at FF, ``u_part3/scan_in[4]`` at 51.4 ps and
``scan_in[5]`` at 22.8 ps, and 28.4 ps at ``scan_in[5]`` as the worst of both corners; the ECO mended
the first and left the second at 21.6 ps, and its logs name neither pin, so why its sizing and
partition-input steps passed over it was not found. The sixth run kept its pin buffer there.
Since commit 5b556d1 global route keeps its partition input buffers from repair until the stage is
written; not yet in a clean run.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0.1
     - sixth clean run
     - this run
   * - hold cells on scan inputs, top (fewer than 1,165)
     - 6,311
     - 1,625
     - 1,180 (2,454 hold cells)
   * - top placed instances
     - 31,356
     - 27,471
     - 27,142
   * - all placed instances
     - 182,720
     - 162,311
     - 161,976
   * - SLVT share
     - 17.2%
     - 19.2%
     - 19.3%
   * - top cells at virus activity, TT (lower than release 1.0)
     - 14.62 mW
     - 14.68 mW
     - 14.61 mW (sequential 4.09, combinational 5.38, clock 5.08, leakage 0.05)
   * - partition cells at virus activity, ``u_part1``
     - 20.37 mW
     - 20.20 mW
     - 20.20 mW

The top's hold cells on scan inputs came from its clock stage (1,112) and global route (1,180); the
ECO added none there. The clock stage's ``clk`` root took a second 25 ps step and left its registers
16.3 ps past the target (record ``llsc_clock_power``), and both stages held more hold cells than
the sixth run's (2,196 and 2,427 against 2,068 and 2,382).

Clock power, read by the probe of record ``llsc_clock_power`` at global route with placement
parasitics: delay buffers 2,071 uW (722 cells) and tree 2,869 uW, against 2,141 uW (656) and 2,842
uW on the sixth run, 43 uW less in all. ``make ir-maps`` then read the top's cells at 14.61 mW, under
release 1.0's 14.62 mW by 0.01 mW, with the clock group at 5.08 mW against 5.14 mW; both levels'
IR maps pass.

The flat check (``make hier-timing``) fails in every mode at SS and FF on the same pin (27.0 ps at
SS, 21.7 ps at FF against the first cells' slew in the partition alone); its timing passes: setup
+16.4 ps at SS in ``func`` and ``mbist``, hold +22.1 ps at SS and +9.8 ps at FF. Skew across the levels
(``make hier-skew``) passes at 83.0 ps at SS and 67.3 ps at FF.

The other own checks pass: scan shift through all 40 chains (26,418 flops), memory BIST on both final
netlists (40,967 and 40,984 cycles), SLVT share (19.3% of 161,976), views read back (14 of 14), IR
maps at both levels, the IR sum over the levels (1.48% VDD, 1.29% VSS against 2.4%), and every
fault case.
