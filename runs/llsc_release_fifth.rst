Fifth clean ``make signoff``, release 1.0.1, 2026-12-27
=======================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 8d5a4b1 with an
empty build folder, in one invocation, from 11:33 to 17:03 UTC, and ended with exit status 0.
It takes the top's tap master change (record ``llsc_tap_master``) through every level.
``signoff run --release`` then ran at both levels on the same build: the partition's beside the
top's flow, the top's after the top's recorded run. The top's release run was first started beside
the recorded run, and stopped after five minutes when free memory fell to 11 GB with two sign-off
runs and the own checks at once. Nothing was changed in the run's checkout while it ran.

Stages
------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - what ran
   * - 11:33 to 12:33
     - partition, synthesis to GDS, views and sources
   * - 12:33 to 15:13
     - top, synthesis to GDS and views (global route 45 minutes, detailed route 28, ECO 53);
       partition ``signoff run --record`` beside it, and ``--release`` (13:03 to 13:35)
   * - 15:13 to 16:29
     - top ``signoff run --record``, and the own checks two at a time beside it
   * - 17:03
     - IR summed over the levels, after the IR maps at virus activity
   * - 16:29 to 17:53
     - top ``signoff run --release``

The partition's final DEF is the same as release 1.0's (record ``llsc_release_fourth``). The top's
final DEF differs from release 1.0's only in the masters of its 8,735 taps and of the filler
cells, which take the flavour of their neighbours; every other line is the same.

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
     - +18.3 at SS
     - +0.3 at SS (``scan_in[7]``), +2.6 at FF
     - 37,841 placed cells, 51.3%, DRC 0 beyond stock, LVS 7 of 7, router 0, coverage 99.57% and
       99.48%, mutants 90% and 90%
   * - ``llsc``
     - SIGNOFF PASS, 29 checks; with ``--release`` SIGNOFF PASS, 30
     - +12.1 at SS in ``func`` and ``mbist``
     - +25.3 at SS, +15.6 at FF
     - LVS 7 of 7 with wells (2,046 s), DRC 0 beyond stock (4,543 s), router 0, clock skew 91.5 ps,
       port skew 31.4 ps, clock slew 46.1 ps, IR 1.23%, 51.3%, 31,356 placed cells, electrical 19
       of 19, mutants 86.7% and 95%

The top's lvs items as sign-off wrote them::

  wells  pass  0 n-wells reach no tap (fill every row)
  opens  pass  0 of 31361 nets open

Both recorded runs wrote the same figures to ``runs/signoff.csv`` as release 1.0's, so the file is
unchanged. The pending list was empty.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make hier-timing``)
     - PASS: setup +8.5 ps at SS in ``func`` and ``mbist``, +231.2 ps at FF; hold +33.4 ps at SS,
       +11.6 ps at FF; ``shift`` passes
   * - core-clock skew across the levels (``make hier-skew``)
     - PASS: 93.2 ps at SS, 62.6 ps at FF against 100 ps
   * - scan shift, all 40 chains
     - PASS: 26,418 flops; top 8 chains of 808 to 809, partition 8 of 623 to 624
   * - memory BIST on the final netlists
     - PASS: partition 40,967 cycles, index pair 40,984
   * - SLVT share
     - PASS: 17.2% (31,340 of 182,720 instances)
   * - views read back
     - PASS, 14 of 14: setup +12.1 ps and hold +22.2 ps in ``func`` at SS through the views
   * - wells (``make wells-check``, its last run under ``make signoff``)
     - PASS at both levels
   * - four-state reset run
     - PASS: RTL and top netlist, 236 cycles
   * - IR at power-virus activity (``make ir-maps``)
     - PASS: top 0.934% VDD at P1's pins, at 233.91 mW; every pin annotated at both levels
   * - IR summed over the levels (``make hier-ir``)
     - PASS: 1.48% VDD, 1.29% VSS against 2.4%

Each own check's failing case ran in the same invocation and failed as it must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.0.1
   * - top verdict
     - SIGNOFF OPEN, ``lvs`` wells (1,112 n-wells)
     - SIGNOFF PASS
   * - top ``--release``
     - not run
     - SIGNOFF PASS, 30 checks
   * - setup, top / partition / flat (ps)
     - +12.1 / +18.3 / +8.5
     - the same
   * - hold at FF, top / partition / flat (ps)
     - +15.6 / +2.6 / +11.6
     - the same
   * - skew across the levels, SS / FF (ps)
     - 93.2 / 62.6
     - the same
   * - IR sum, VDD / VSS
     - 1.48% / 1.29%
     - the same
   * - DRC beyond stock, router markers
     - 0, 0
     - 0, 0
