First clean ``make signoff``: stopped in the top's detailed route
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` was started on 2026-12-26 in a fresh
clone with an empty build folder, so that both levels are built, signed off
and checked on one build. It did not reach the top's sign-off run, and no
release was made.

Runs
----

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - commit
     - reached
     - stopped because
   * - 03:41
     - 6f9f1f4
     - partition detailed route
     - the fourth build, one stage ahead on the same top scripts, stopped
       in the top's clock stage at the default hold-buffer cap (RSZ-0060)
   * - 04:04
     - 8025794
     - partition signed off (FAIL, see below); top through global route,
       stopped in detailed route at 07:58
     - the machine was given to the fourth build's ECO and sign-off runs,
       since this run could no longer finish within the session

Partition
---------

The partition was rebuilt from synthesis in 41 minutes (04:04 to 04:45) and
its ``signoff run --record`` failed one check, hold at SS by 1.5 ps on
``scan_in[7]`` (record ``llsc_part_clean``, where the cause and the fix are).
With the fix the partition, rebuilt again from an empty build at commit
b7a6171, passes: SIGNOFF PASS, 28 checks, recorded.

Top, as far as it ran
---------------------

The top ran on this run's own partition views (mean insertion 294.5 ps at
SS against 323.7 ps in the third layout's views).

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps)
     - note
   * - placement
     - +33.2
     - -39.3
     - 85,390 um² of cells, 51%
   * - clock stage, after repair
     - +6.2
     - +12.8
     - 23 far leaves split; 1,209 hold buffers
   * - global route, after repair and the last trim
     - -41.0 (global-route parasitics)
     - +20.8
     - clk registers at 615.8 ps, partition pins at 316.5 to 330.0 ps

The fourth build, whose scripts differ only in the ECO stage, went from -26.6
ps at its routed extraction to +27.7 ps after the ECO (record
``llsc_route_fourth``).

Not done
--------

* No top sign-off run, views, flat checks, IR maps, view read-back or
  netlist simulations on this build.
* Release 1.0: not made. ``signoff run --release`` allows nothing open, and
  the top still has open items (README, Open items).
* The next clean run needs about six hours on this machine at the pinned
  thread counts: partition 45 minutes, its sign-off 25, the top to GDS about
  three hours, the top's sign-off with DRC about two.
