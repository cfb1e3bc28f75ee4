Fourth clean ``make signoff``, 2026-12-27
=========================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit a37584f with an
empty build folder, in one invocation, from 02:56 to 08:22 UTC, and ended with exit status 0. It
takes the ECO's margin for the partition views (record ``llsc_view_margin``) through every level.
Three earlier starts of the same day were stopped within their first hour, in the partition's
flow: at 1a4b190 and 41a4ca9 when a trial of the ECO showed a fault in it (``GRT-0703``, then a
driver sized up to BUFx24), and at f606c61 to let two own checks run at a time. Nothing was
changed in the run's checkout while it ran.

``signoff run signoff/llsc_part.toml --release`` then ran on the same build, beside the top's flow.

Stages
------

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - what ran
   * - 02:56 to 03:50
     - partition, synthesis to GDS, views and sources
   * - 03:50 to 06:25
     - top, synthesis to GDS and views (global route 48 minutes, detailed route 27, ECO 45);
       partition ``signoff run --record`` beside it, and ``--release`` (04:43 to 05:24)
   * - 06:25 to 07:53 (the top's sign-off; its DRC took 5,067 s)
     - top ``signoff run --record``, and the own checks two at a time beside it
   * - 08:22
     - IR summed over the levels, after the IR maps at virus activity

The partition's final DEF is the same as the third clean run's (``llsc_release_third``), and the
top's databases are the same byte for byte up to detailed route (``route.odb``). Through the ECO, Vt step
and final stage the top's databases are byte for byte those of the trial in record
``llsc_view_margin``.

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
     - SIGNOFF OPEN, 28 passed, open: ``lvs`` (the wells ``tool:`` row, 1,112 n-wells at x = 183.18 um)
     - +12.1 at SS in ``func`` and ``mbist``
     - +25.3 at SS, +15.6 at FF
     - clock skew 91.5 ps, port skew 31.4 ps, clock slew 46.1 ps, IR 1.23%, 51.3%, 31,356 placed cells, electrical 19 of 19, DRC 0 beyond stock (5,067 s), router 0, mutants 86.7% and 95%

.. note::

   Record ``llsc_tap_master`` found the cause later. The 1,112 n-wells are the partitions' own,
   278 on the centre line of each of the four copies, which touch taps of the partition's master
   (``TAPCELL_ASAP7_75t_L``) alone, while the top placed ``TAPCELL_ASAP7_75t_R``. Sign-off prints
   only the first five places, all on P1, so the row's reading that every one lay on P1 was wrong.

Both sign-off runs wrote their figures to ``runs/signoff.csv``. The top's release run was not made,
since ``--release`` fails any open item, and the wells row is open.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make hier-timing``)
     - PASS: setup +8.5 ps at SS in ``func`` and ``mbist`` (-14.8 ps on the third clean run),
       +231.2 ps at FF; hold +33.4 ps at SS, +11.6 ps at FF; ``shift`` passes
   * - core-clock skew across the levels (``make hier-skew``)
     - PASS: 93.2 ps at SS, 62.6 ps at FF against 100 ps
   * - scan shift, all 40 chains
     - PASS: 26,418 flops; top 8 chains of 808 to 809, partition 8 of 623 to 624
   * - memory BIST on the final netlists
     - PASS: partition 40,967 cycles, index pair 40,984
   * - SLVT share
     - PASS: 17.2% (31,340 of 182,720 instances)
   * - views read back
     - PASS: setup +12.1 ps and hold +22.2 ps in ``func`` at SS through the views
   * - wells
     - PASS at both levels
   * - four-state reset run
     - PASS: RTL and top netlist, 236 cycles
   * - IR at power-virus activity (``make ir-maps``)
     - PASS: partition 0.256% VDD, 0.257% VSS at ``g_bank[3]``'s macro; top 0.934% VDD at P1's
       pins, 0.780% VSS at P2's, at 233.91 mW; every pin annotated at both levels
   * - IR summed over the levels (``make hier-ir``)
     - PASS: 1.48% VDD, 1.29% VSS against 2.4%

Each own check's failing case ran in the same invocation and failed as it must.

Worst paths in the top's sign-off (``func``; ``mbist`` reads the same)::

  setup, SS   +12.1 ps  u_datapath.head_tag[0]$_SDFFE_PP0P_ -> reprice_data[58]$_DFF_P_
  setup, FF  +240.2 ps  tick_tvalid (input port) -> u_datapath.u_ingress.g_entry[1].u_gate.u_icg
  hold, SS    +25.3 ps  scan_in[2] (input port) -> u_datapath.u_sequence.entry[1405]$_DFF_P_
  hold, FF    +15.6 ps  u_ctrl.tick_count_q[13]$_SDFFE_PP0P_ -> u_ctrl.event_count_q[9]$_SDFFE_PP0P_

Worst setup path in flat timing at SS, the P3 feed of record ``llsc_view_margin``::

  Startpoint: scan_in[33] (input port clocked by clk)
  Endpoint: u_part3/g_bank[0].u_subbank.rst$_DFF_P_
   27.2  876.8 v wire12989/Y (BUFx16f_ASAP7_75t_SL)
   22.1  898.8 v wire13000/Y (BUFx16f_ASAP7_75t_SL)
  145.8 1044.6 v wire12988/Y (BUFx4f_ASAP7_75t_SL)
   25.4 1070.0 v wire12999/Y (BUFx3_ASAP7_75t_SL)
  108.8 1178.8 v u_part3/hold8166/Y (HB4xp67_ASAP7_75t_R)
  108.7 1287.5 v u_part3/hold4143/Y (HB4xp67_ASAP7_75t_R)
          8.5   slack (MET)

Not done
--------

* The top's release run: ``--release`` fails any open item, and the wells ``tool:`` row is open.
* The views' own error on the scan inputs is not fixed; the ECO's margin covers it (record
  ``llsc_view_margin``).
