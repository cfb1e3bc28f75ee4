Runs
====

The RTL was frozen at commit d181070 and left the freeze for the four interface faults of commits
8c0fdf8 and abb73c9, which failing tests showed. Any further RTL change needs a reason from a report,
a review or a failing test, and CI runs coverage at both levels.

Each row is a run that decided something. Figures that rest on a scratch abstract of the partition or
on the typical-only SRAM model are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
   * - `llsc_place_scratch <llsc_place_scratch.rst>`_
     - top
     - placement, trial global route
     - +62.0
     - 0
     - -19.8
     - 0
     - not run
     - 4,552 cells, 67,144 with macros
   * - `llsc_part_outline <llsc_part_outline.rst>`_, 86.4 x 164.16 um
     - partition
     - placement, trial global route
     - -63.4
     - -2,489
     - -9.3
     - 0
     - not run
     - 4,980 cells, 8,913 with macros
   * - `llsc_part_outline <llsc_part_outline.rst>`_, 113.4 x 164.16 um
     - partition
     - placement, trial global route
     - +42.3
     - 0
     - -3.9
     - 0
     - not run
     - 4,488 cells, 8,421 with macros
   * - `llsc_part_place <llsc_part_place.rst>`_
     - partition
     - placement, trial global route, early IR
     - +60.8
     - 0
     - -4.8
     - 0
     - not run
     - 4,661 cells, 8,594 with macros
   * - `llsc_place_views <llsc_place_views.rst>`_, density 0.6, ``scan_en`` unbuffered
     - top
     - placement, trial global route
     - +1.0
     - 0
     - -19.8
     - 0
     - not run
     - 20,522 cells, 85,261 with macros
   * - `llsc_place_views <llsc_place_views.rst>`_, density 0.35, flow mode
     - top
     - placement, trial global route, early sign-off, early IR of 1.14% VDD and 1.35% VSS
       (`llsc_ir_early <llsc_ir_early.rst>`_)
     - +63.9
     - 0
     - -19.6
     - 0
     - not run
     - 20,884 cells, 85,362 with macros
   * - `llsc_clock_first <llsc_clock_first.rst>`_, third trial
     - top
     - clock trees, stopped before repair
     - -316.4
     - not read
     - -245.6
     - not run
     - not run
     - not written
   * - `llsc_part_clock <llsc_part_clock.rst>`_
     - partition
     - clock tree, hold and setup repair
     - +13.9
     - 0
     - +11.9
     - not run
     - not run
     - 5,193 cells, 9,126 with macros
   * - `llsc_part_route <llsc_part_route.rst>`_
     - partition
     - global and detailed route, fill, GDS, views (extracted timing)
     - +7.5
     - 0
     - +7.3
     - 0
     - 0 router markers
     - 5,198 cells, 9,131 with macros
   * - `llsc_part_signoff <llsc_part_signoff.rst>`_
     - partition
     - whole sign-off run: FAIL on rtl and record, 26 checks passed
     - +7.5
     - 0
     - +7.3
     - 0
     - 0 (22,735 stock markers)
     - 5,141 cells, 9,073 with macros
   * - `llsc_part_rebuild <llsc_part_rebuild.rst>`_, flop map with an inverter after QN
     - partition
     - synthesis to GDS, global-route setup margin 5 then 15 ps
     - -5.4, then +18.8
     - -5.4, then 0
     - +5.3, then +4.9
     - 0
     - 0 router markers
     - 36,340 cells, 51% utilization
   * - `llsc_part_signoff_rebuilt <llsc_part_signoff_rebuilt.rst>`_, first run
     - partition
     - whole sign-off run: FAIL on electrical (13 pins of one net over the slew limit at FF)
     - +18.8
     - 0
     - +4.9
     - 0
     - 0 (22,735 stock markers)
     - 36,340 cells, 50.5%
   * - `llsc_part_signoff_rebuilt <llsc_part_signoff_rebuilt.rst>`_, second run
     - partition
     - routed again with 25% slew margin and 18 ps hold margin, one ECO swap; whole sign-off run: PASS
     - +12.6
     - 0
     - +15.3
     - 0
     - 0 (22,847 stock markers)
     - 37,383 cells, 51.1%
   * - `llsc_clock <llsc_clock.rst>`_, gates driving their registers directly
     - top
     - clock trees against the partitions' insertion, hold and setup repair
     - +8.9
     - 0
     - +11.7
     - not run
     - not run
     - 4,788 hold buffers
   * - `llsc_route <llsc_route.rst>`_
     - top
     - global and detailed route, ECO, fill, GDS, views (extracted timing)
     - +26.4
     - 0
     - -2.9
     - 0
     - 41 router markers
     - 86,079 um² of cells, 51%
   * - `llsc_signoff <llsc_signoff.rst>`_
     - top
     - whole sign-off run: FAIL on slew, hold, LVS, routing, DRC, mutants, crossings, structure; IR 1.15%
     - +32.2
     - 0
     - -2.1
     - 0
     - 10,595 DRC, 41 router markers
     - 28,674 cells
   * - `llsc_hier <llsc_hier.rst>`_
     - both
     - flat timing, skew across the levels, SLVT share, scan and BIST on the final netlists
     - -200.7
     - -666.3
     - -2.1
     - not read
     - not read
     - 178,206 instances
   * - `llsc_route_second <llsc_route_second.rst>`_, tree behind every gate
     - top
     - clock tree to GDS, sign-off timing and LVS only, flat checks
     - +17.5
     - 0
     - +1.9
     - 0
     - 41 router markers; DRC not run
     - 29,260 cells
   * - `llsc_part_third <llsc_part_third.rst>`_, SRAM pin vias, input slew
     - partition
     - floorplan to GDS and views, two whole sign-off runs, the second SIGNOFF PASS
     - +11.3
     - 0
     - +10.1
     - 0
     - 0 beyond stock, 0 router markers
     - 37,330 placed cells, 50.8%
   * - `llsc_notch_trial <llsc_notch_trial.rst>`_
     - top
     - L-shaped die, floorplan to global route (copies of the scripts)
     - +19.1 (placement)
     - not read
     - -33.3 (before the tree)
     - 0
     - not run
     - 21,373 cells
   * - `llsc_route_third <llsc_route_third.rst>`_, grid, pin-access band, feed balance
     - top
     - floorplan to GDS; sign-off timing, layout and flat checks by group
     - +30.9
     - 0
     - +4.3
     - 0
     - 0 router markers; DRC run unfinished
     - 31,305 placed cells, 51.3%
   * - `llsc_eco_route <llsc_eco_route.rst>`_, cell ECO with a route of the changed nets
     - top
     - trial on the second build's routed database, then the flow's ECO stage on the fourth build
     - +23.0 (trial), +27.7 (fourth build)
     - 0
     - +7.6 (trial), +15.2 (fourth build, flow)
     - 0
     - 0 router markers after the fourth build's ECO routes
     - 29,020 of 29,252 wires kept (trial), 31,400 of 31,432 (fourth build)
   * - `llsc_release_first <llsc_release_first.rst>`_, clean ``make signoff``
     - both
     - partition signed off (FAIL, hold -1.5 ps); top through global route, stopped in detailed route
     - -41.0 (top, global route)
     - -169.2
     - +20.8 (top), -1.5 (partition)
     - 0
     - partition 0 beyond stock; top not run
     - partition 37,807 placed cells
   * - `llsc_part_clean <llsc_part_clean.rst>`_, hold against sign-off's input driver
     - partition
     - synthesis to GDS from an empty build, two whole sign-off runs, the second SIGNOFF PASS and recorded
     - +18.3
     - 0
     - +0.3
     - 0
     - 0 beyond stock, 0 router markers
     - 37,841 placed cells, 51.3%
   * - `llsc_route_fourth <llsc_route_fourth.rst>`_, far clock leaves, hold after the trims, two ECO rounds
     - top
     - clock stage to GDS and views on the third build's placement; sign-off timing, whole run, flat checks, views, simulations
     - +27.7
     - 0
     - +10.5
     - 0
     - 0 router markers; DRC in the whole run
     - 31,432 signal nets, 51%
   * - `hier_pin_slew <hier_pin_slew.rst>`_, flat pin slew against first-cell slews
     - both
     - flat timing of the fourth build again, with the partition's first-cell slews as limits
     - +15.3 (flat, SS)
     - 0
     - +9.7 (flat, SS)
     - n/a
     - n/a
     - every partition input within its first-cell slew
   * - `llsc_release <llsc_release.rst>`_, clean ``make signoff``, release 1.0
     - both
     - both levels from an empty build to GDS and views, both sign-offs with ``--record``, every own check; partition release run
     - +10.2 (top), +18.3 (partition)
     - 0
     - +15.6 (top, FF), +0.3 (partition)
     - 0
     - 0 beyond stock at both levels, 0 router markers
     - 31,358 top and 37,841 partition placed cells, 182,722 in all
   * - `llsc_eco_feed <llsc_eco_feed.rst>`_, the ECO's repair on placement estimates, repeaters on resistive nets
     - top
     - probes and a trial of both ECO rounds on the clean run's routed database; two other attempts stopped
     - +12.1 (top), -14.8 (flat, SS)
     - 0
     - +15.6
     - 0
     - 0 router markers
     - 2 buffers on the P3 feed, 2 repeaters
   * - `llsc_release_third <llsc_release_third.rst>`_, third clean ``make signoff``
     - both
     - both levels from an empty build to GDS and views in three invocations, both sign-offs with ``--record``, own checks
     - +12.1 (top), +18.3 (partition)
     - 0
     - +15.6 (top, FF), +0.3 (partition)
     - 0
     - 0 beyond stock at both levels, 0 router markers
     - 31,356 top and 37,841 partition placed cells, 182,720 in all
   * - `llsc_view_margin <llsc_view_margin.rst>`_, the ECO's setup margin for the partition views
     - top
     - trial of the whole ECO on the third clean run's routed database, flat timing, sign-off timing
     - +12.1 (top), +8.5 (flat, SS)
     - 0
     - +15.6 (top, FF), +11.6 (flat, FF)
     - 0
     - 0 router markers
     - ECO: 3 size-ups, 7 Vt swaps, 7 hold buffers, 2 repeaters
   * - `llsc_release_fourth <llsc_release_fourth.rst>`_, fourth clean ``make signoff``, one invocation
     - both
     - both levels from an empty build to GDS and views, both sign-offs with ``--record``, the partition's ``--release``, own checks
     - +12.1 (top), +18.3 (partition), +8.5 (flat, SS)
     - 0
     - +15.6 (top, FF), +0.3 (partition)
     - 0
     - 0 beyond stock at both levels, 0 router markers
     - 31,356 top and 37,841 partition placed cells, 182,720 in all
   * - `llsc_tap_master <llsc_tap_master.rst>`_, the wells item at the top: one tap master
     - top
     - probe of the fourth clean run's GDS by tap master; ``--only lvs`` on a copy with the top's taps swapped
     - not run
     - not run
     - not run
     - not run
     - LVS 7 of 7 on the copy
     - 8,735 top taps to ``TAPCELL_ASAP7_75t_L``
   * - `llsc_release_fifth <llsc_release_fifth.rst>`_, fifth clean ``make signoff``, release 1.0.1
     - both
     - both levels from an empty build to GDS and views, both sign-offs with ``--record`` and ``--release``, own checks
     - +12.1 (top), +18.3 (partition), +8.5 (flat, SS)
     - 0
     - +15.6 (top, FF), +0.3 (partition)
     - 0
     - 0 beyond stock at both levels, LVS 7 of 7 at both, 0 router markers
     - 31,356 top and 37,841 partition placed cells, 182,720 in all
   * - `llsc_view_error <llsc_view_error.rst>`_, partition views with derated checks on slew tables
     - partition views, top
     - views made again from the fourth clean run's final partition database and timed with its top
     - +8.0 (through the views with the ECO's margin), +8.5 (flat, SS)
     - 0
     - +11.6 (flat, FF); the views read 0.5 to 15.4 ps less than flat at every input
     - not run
     - not run
     - not run
   * - `llsc_hold_margin <llsc_hold_margin.rst>`_, scan order along the clock tree, hold repair sized to need
     - partition, top
     - partition from release 1.0's placement to its final database, sign-off timing; three trials of the top's clock stage
     - +12.3 (partition)
     - 0
     - +5.7 (partition, ``scan_in[7]``), +9.4 (partition, FF)
     - not run
     - not run
     - 33,716 partition placed cells, 575 hold cells (78 on scan inputs) against 4,707
   * - `llsc_release_sixth <llsc_release_sixth.rst>`_, sixth clean ``make signoff``, the issue-17 flow
     - both
     - both levels from an empty build to GDS and views, both sign-offs with ``--record`` and ``--release``, own checks, views against flat timing
     - +13.6 (top), +12.3 (partition), +9.2 (flat, SS)
     - 0
     - +14.8 (top, FF), +5.7 (partition), +9.8 (flat, FF)
     - 0
     - 0 beyond stock at both levels, LVS 7 of 7 at both, 0 router markers
     - 27,471 top and 33,710 partition placed cells, 162,311 in all; hold cells 2,850 top, 575 partition
   * - `llsc_hold_margin <llsc_hold_margin.rst>`_, attempt 2: the top's ECO with the leaf split
     - top
     - the ECO stage alone on the sixth clean run's routed database, ``--only timing``, flat timing
     - +13.1 (top), +9.5 (flat, SS)
     - 0
     - +11.1 (top, FF), +9.8 (flat, FF)
     - 0 after the ECO's route
     - not run
     - 27,012 top placed cells, 2,385 hold cells (1,160 on scan inputs)
   * - `llsc_clock_power <llsc_clock_power.rst>`_, top clock delay buffers at virus activity; trials of the clock stage
     - top
     - power by instance group on both final databases; the top's clock stage from the sixth run's placement with the chains grown at the head, with shared branch delays, and two variants stopped early
     - +5.3 (top clock stage, shared delays)
     - 0
     - +12.2 (top clock stage, shared delays)
     - not run
     - not run
     - 26,061 top placed cells at the clock stage, 197 delay buffers against 701, hold cells 2,074 (1,040 on scan inputs)
   * - `llsc_release_seventh <llsc_release_seventh.rst>`_, seventh clean ``make signoff``, the ECO's leaf split and the chains grown at the head
     - both
     - both levels from an empty build to GDS and views, both sign-offs with ``--record``, the partition's ``--release``, own checks
     - +29.9 (top), +16.4 (flat, SS); top SIGNOFF FAIL on ``electrical`` and the flat check's slew item at one partition input
     - 0
     - +5.7 (partition), +9.8 (flat, FF)
     - 0
     - 0 beyond stock at both levels, LVS passes at both, 0 router markers
     - 27,142 top and 33,710 partition placed cells, 161,976 in all; hold cells 2,454 top (1,180 on scan inputs)
   * - `llsc_release_eighth <llsc_release_eighth.rst>`_, eighth clean ``make signoff``, the mended RTL and the partition's feed points from the top's grid
     - both
     - both levels from an empty build to GDS and views, both sign-offs with ``--record``, own checks, ``--release`` at both levels
     - +9.3 (top, port budget), +36.7 (top, between registers), +12.3 (partition), +8.8 (flat, SS)
     - 0
     - +3.0 (top, SS), +10.0 (top, FF), +5.7 (partition), +1.7 (flat, SS)
     - 0
     - 0 beyond stock at both levels, LVS 7 of 7 at both, 0 router markers
     - 28,689 top and 33,710 partition placed cells, 163,529 in all; hold cells 2,520 top, 575 partition

Bench runs that decided a test are recorded apart from the layout runs:
`bench_subbank_reset <bench_subbank_reset.rst>`_ (the sub-bank's write stage through a core reset).
