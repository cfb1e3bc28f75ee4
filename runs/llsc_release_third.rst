Third clean ``make signoff``, 2026-12-26 and 27
================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` was started in a fresh clone of commit baebed3
with an empty build folder, to take the top's feed fix (record ``llsc_eco_feed``) through every
level. It ran in three invocations in the same checkout. Each was stopped once a trial one stage
ahead on the same inputs showed a fault in the next stage, and the next invocation rebuilt from the
changed stages on (make compares the stages' inputs by content).

Runs
----

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - commit
     - what ran
   * - 19:25 to 20:38
     - baebed3
     - partition, synthesis to GDS and views; top, synthesis to clock stage. Stopped at the start
       of the top's global route, whose trial had run 68 minutes into a hold repair at 3 minutes
       a buffer
   * - 20:38 to 22:02
     - 5304a12
     - partition ``signoff run --record``: SIGNOFF PASS, 28 checks; top global and detailed route,
       the same as the clean run ``llsc_release``. Stopped at the start of the ECO, whose trial had
       left two strip nets over the slew limit
   * - 22:07 to 01:20
     - 33422c1
     - partition sign-off again (SIGNOFF PASS, 28 checks, same figures), top ECO to GDS and views,
       top sign-off, own checks

The partition's layout is the same as in ``llsc_release`` (commit b7a6171's), and so is the top up
to detailed route. Its stage logs match those of ``llsc_release`` line for line.

Top stages from the ECO
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps)
     - note
   * - detailed route, extracted
     - -4.1
     - +11.6
     - as in ``llsc_release``
   * - Vt swaps
     - +12.7
     - +11.6
     - as in ``llsc_release``
   * - ECO round 1, extracted
     - +12.1
     - +15.6
     - 2 buffers on the P3 feed, 2 repeaters on strip nets, 2 drivers and 3 clock drivers sized, 7 hold buffers; 27 changed and 20 cleared nets routed, 31,310 wires kept, 0 markers
   * - ECO round 2, extracted
     - +12.1
     - +15.6
     - 2 buffers by repair_design, 1 driver sized; 7 changed and 4 cleared nets routed, 0 markers, no slew or capacitance miss left
   * - Vt-swap step
     - +12.1
     - +15.6
     - no swap needed
   * - final, extracted
     - +12.1
     - +15.6
     - fill and GDS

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
     - SIGNOFF PASS, 28 checks
     - +18.3 at SS
     - +0.3 at SS (``scan_in[7]``), +2.6 at FF
     - skew 34.0 ps, port skew 10.7 ps, IR 0.257%, 51.3%, 37,841 placed cells, DRC 0 beyond
       stock, LVS 7 of 7, mutants 90% and 90%
   * - ``llsc``
     - SIGNOFF OPEN, 28 passed, open: ``lvs`` (the wells ``tool:`` row, 1,112 n-wells at
       x = 183.18 um, tried again with signoff 1.6d)
     - +12.1 at SS in ``func`` and ``mbist``
     - +26.0 at SS, +15.6 at FF
     - clock skew 91.5 ps, port skew 31.4 ps, clock slew 46.1 ps, IR 1.23%, 51.3%, 31,356 placed
       cells, electrical 19 of 19, DRC 0 beyond stock (4,351 s), router 0, mutants 86.7% and 95%

.. note::

   Record ``llsc_tap_master`` found the cause later. The 1,112 n-wells are the partitions' own,
   278 on the centre line of each of the four copies, which touch taps of the partition's master
   (``TAPCELL_ASAP7_75t_L``) alone, while the top placed ``TAPCELL_ASAP7_75t_R``. Sign-off prints
   only the first five places, all on P1, so the row's reading that every one lay on P1 was wrong.

Both runs wrote their figures to ``runs/signoff.csv``. The top's release run was not made, since
``--release`` fails any open item.

Worst setup path at SS, now inside the top (the P3 feed no longer leads)::

  Startpoint: u_datapath.head_tag[0]$_SDFFE_PP0P_
  Endpoint: reprice_data[58]$_DFF_P_
  1.3407   data required time
  0.0121   slack (MET)

Worst hold at FF, scan shift between two control registers, as before::

  Startpoint: u_ctrl.tick_count_q[13]$_SDFFE_PP0P_
  Endpoint: u_ctrl.event_count_q[9]$_SDFFE_PP0P_
  0.0156   slack (MET)

Own checks
----------

``make signoff`` ran them beside the top's sign-off on the same final layouts. Each check's failing
case ran in the same invocation and failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make hier-timing``)
     - FAIL: setup -14.8 ps at SS in ``func`` and ``mbist``, one endpoint (-32.6 ps in
       ``llsc_release``); hold +33.4 ps at SS, +11.6 ps at FF; ``shift`` passes; every partition
       pin within its first-cell slew (``clk`` 42.6 ps against 58.59 at SS, 38.7 against 40.98 at FF)
   * - core-clock skew across the levels (``make hier-skew``)
     - PASS: 93.2 ps at SS, 62.6 ps at FF against 100 ps
   * - scan shift, all 40 chains
     - PASS: 26,418 flops; top 8 chains of 808 to 809, partition 8 of 623 to 624
   * - memory BIST on the final netlists
     - PASS: partition 40,967 cycles, index pair 40,984
   * - SLVT share
     - PASS: 17.1% of 182,720 instances
   * - floorplan and channels
     - PASS: channels 11.98 um
   * - views read back
     - PASS: 14 of 14; setup +12.1 ps and hold +22.2 ps in ``func`` at SS through the views
   * - wells
     - PASS: 2,796 n-wells at the top, 300 in the partition, none without a tap
   * - four-state reset run
     - PASS: RTL and top netlist, 236 cycles
   * - IR at power-virus activity (``make ir-maps``)
     - PASS: partition 0.256% VDD, 0.257% VSS; top 0.934% VDD at P1's pins, 0.780% VSS at P2's;
       every pin annotated at both levels
   * - IR summed over the levels (``make hier-ir``, after both sign-offs)
     - PASS: 1.48% VDD, 1.29% VSS against 2.4%

The flat miss is the feed of record ``llsc_eco_feed``::

  849.5 v wire5323/Y (BUFx16f_ASAP7_75t_SL)
  888.2 v wire12989/Y (BUFx16f_ASAP7_75t_R)
  921.7 v wire13000/Y (BUFx16f_ASAP7_75t_R)
  1063.0 v wire12988/Y (BUFx4f_ASAP7_75t_L)
  1092.9 v wire12999/Y (BUFx3_ASAP7_75t_L)
  1202.1 v u_part3/hold8166/Y (HB4xp67_ASAP7_75t_R)
  1310.8 v u_part3/hold4143/Y (HB4xp67_ASAP7_75t_R)
  1350.9 v u_part3/g_bank[0].u_subbank.rst$_DFF_P_/SI (SDFHx4_ASAP7_75t_L)
  1336.1   data required time
   -14.8   slack (VIOLATED)

Not done
--------

* The top's release run: ``--release`` fails any open item, and the wells row is open.
* The flat miss is not fixed (record ``llsc_eco_feed``).
* ``make signoff`` did not run in one invocation (above). The last invocation ended with exit
  status 2, from the flat check alone.
* After the run, commit acbf3ab moved the ECO's violator parsing into one procedure. The ECO stage's
  inputs therefore changed, so ``make`` at a later commit runs the ECO again. A probe of round 1 on
  the same swapped database printed the same repairs, sizes and slacks as this run; the whole stage
  was not run again.
