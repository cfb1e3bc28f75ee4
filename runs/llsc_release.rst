Clean ``make signoff`` on 2026-12-26 and release 1.0
====================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` was started in a fresh clone of commit de5dd46
with an empty build folder. It ran in two invocations in the same checkout: the first built both
levels to GDS and signed the partition off, and was stopped once the top's last ECO round read a
setup miss; the second, after the fixes below were pulled, rebuilt from the changed stages on
(make compares the stages' inputs by content, so the unchanged stages were kept) and ran both
sign-offs and every own check.

Runs
----

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - commit
     - what ran
   * - 11:44 to 12:32
     - de5dd46
     - partition, synthesis to GDS and views (48 minutes)
   * - 12:32 to 13:04
     - de5dd46
     - partition ``signoff run --record``: SIGNOFF PASS, 28 checks
   * - 12:36 to 15:15
     - de5dd46
     - top, synthesis to GDS beside it; its Liberty views failed (below), and the run was stopped
       in the views once the second ECO round had read -10.1 ps
   * - 13:05 to 13:36
     - de5dd46
     - partition ``signoff run --release`` on the same layout: SIGNOFF PASS, 29 checks
   * - 15:19 to 18:40
     - 8d2f2d2 (first the commit before it, see below)
     - second invocation: partition views written again (Liberty and LEF byte for byte the same,
       with the new first-cell file), top from the new Vt-swap step to GDS and views, partition
       sign-off again (SIGNOFF PASS, 28 checks, same figures), top sign-off, own checks

Changes between the invocations, each with its cause:

* 8ef925b: the flat check compares each partition input's slew at its first cells with the same
  cells' slew in the partition alone (record ``hier_pin_slew``).
* 77812dd: a Vt-swap step after the cell ECO, against its extracted wires. The second ECO round's
  repair_design put five BUFx2 on ``scan_in[33]``'s feed to P3 before their wires existed, and its
  extraction read -10.1 ps at SS there. Two swaps took the path to +12.1 ps.
* 8d2f2d2: the top's Liberty views read the clock port's arrival from the port's pin. The
  OpenROAD installed on this machine gives no arrival property on a port object, and every top
  Liberty view failed on it in both invocations; the fourth build's database fails the same way
  now. Pulled into the checkout while the second invocation was still in the partition's
  sign-off, before the top's sign-off read the views.

The partition's layout is that of commit b7a6171: every stage log of this run matches the
rebuild of record ``llsc_part_clean`` line for line, and its figures are the same.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps, SS)
     - hold (ps)
     - note
   * - placement
     - +26.5
     - -39.2
     - 6 minutes
   * - clock stage, after repair
     - +5.2
     - +23.5
     - 1,165 hold buffers, 14 minutes
   * - global route, after repair and the last trim
     - -21.7 (global-route parasitics)
     - +12.0
     - 0 overflow, 51 minutes
   * - detailed route, extracted
     - -4.1
     - +11.6
     - 0 markers, 29 minutes
   * - Vt swaps
     - +12.7
     - +11.6
     -
   * - cell ECO, round 1, extracted
     - +12.1
     - +15.6
     - 3 clock drivers sized; 27 changed and 22 cleared nets routed, 31,309 wires kept, 0 markers
   * - cell ECO, round 2, extracted
     - -10.1
     - +15.6
     - 3 buffers in 2 nets by repair_design; 8 changed and 7 cleared nets routed, 0 markers
   * - last Vt swaps (new step)
     - +12.1
     - +15.6
     - 2 swaps, no wire changed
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
     - SIGNOFF PASS, 28 checks (29 under ``--release``)
     - +18.3 at SS
     - +0.3 at SS (``scan_in[7]``), +2.6 at FF
     - skew 34.0 ps, port skew 10.7 ps, IR 0.257%, 51.3%, 37,841 placed cells, DRC 0 beyond
       stock, LVS 7 of 7, mutants 90% and 90%
   * - ``llsc``
     - SIGNOFF OPEN, 28 passed, open: ``lvs`` (the wells ``tool:`` row, 1,112 n-wells at
       x = 183.18 um)
     - +10.2 at SS in ``func`` and ``mbist``
     - +26.1 at SS, +15.6 at FF
     - clock skew 91.5 ps, port skew 31.4 ps, clock slew 46.1 ps, IR 1.23%, 51.3%, 31,358 placed
       cells, DRC 0 beyond stock (5,499 s), router 0, mutants 86.7% and 95%

.. note::

   Record ``llsc_tap_master`` found the cause later. The 1,112 n-wells are the partitions' own,
   278 on the centre line of each of the four copies, which touch taps of the partition's master
   (``TAPCELL_ASAP7_75t_L``) alone, while the top placed ``TAPCELL_ASAP7_75t_R``. Sign-off prints
   only the first five places, all on P1, so the row's reading that every one lay on P1 was wrong.

Both runs wrote their figures to ``runs/signoff.csv``. The partition's release run (``signoff run
--release``, no ``--record``) compared its figures with the recorded ones and passed. The top's
release run was not made: ``--release`` fails any open item, and the wells row is open.

Worst setup path at SS, the same feed that the second ECO round had left at -10.1 ps::

  0.7367 v input external delay
  0.7421 v scan_in[33] (in)
  0.7615 v wire977/Y (BUFx12f_ASAP7_75t_SL)
  0.8330 v wire5323/Y (BUFx16f_ASAP7_75t_SL)
  0.8617 v wire12992/Y (BUFx2_ASAP7_75t_L)
  0.9015 v wire13002/Y (BUFx2_ASAP7_75t_L)
  1.0132 v wire13001/Y (BUFx2_ASAP7_75t_SL)
  1.0645 v wire12991/Y (BUFx2_ASAP7_75t_SL)
  1.0966 v wire13000/Y (BUFx2_ASAP7_75t_L)
  1.0971 v u_part3/scan_in[1] (llsc_part)
  1.1273 ^ u_part3/clk (llsc_part)
  1.1072   data required time
  0.0102   slack (MET)

Worst hold at FF, scan shift between two control registers::

  0.3022 ^ u_ctrl.tick_count_q[13]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
  0.3388 v u_ctrl.event_count_q[9]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
  0.3233   data required time
  0.0156   slack (MET)

Worst hold at SS, a scan input into the sequence table::

  0.4909 v scan_in[2] (in)
  0.5257 v input4941/Y (BUFx4_ASAP7_75t_L)
  0.5724 v wire12842/Y (BUFx6f_ASAP7_75t_L)
  0.5955 v u_datapath.u_sequence.entry[1405]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  0.5694   data required time
  0.0261   slack (MET)

Own checks
----------

``make signoff`` ran them beside the top's sign-off on the same final layouts. Each check's
failing case ran in the same invocation and failed as it must.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make hier-timing``)
     - FAIL: setup -32.6 ps at SS in ``func`` and ``mbist``, one endpoint; hold +33.0 ps at SS,
       +11.6 ps at FF; ``shift`` passes; every partition pin within its first-cell slew
       (``clk`` 42.6 ps against 58.59 at SS, 38.7 against 40.98 at FF)
   * - core-clock skew across the levels (``make hier-skew``)
     - PASS: 93.2 ps at SS, 62.6 ps at FF against 100 ps
   * - IR summed over the levels (``make hier-ir``)
     - PASS: 1.48% VDD, 1.29% VSS against 2.4%. In the run it failed to read the top's report,
       which its sign-off had not yet written; run again on the same build afterwards
   * - IR at power-virus activity (``make ir-maps``)
     - PASS: partition 0.256% VDD, 0.257% VSS; top 0.934% VDD, 0.780% VSS; 100% of pins
       annotated at both levels; finished at 18:40, when the run ended (exit 2, from
       hier-timing and the early IR sum)
   * - scan shift, all 40 chains
     - PASS: 26,418 flops; partition 8 chains of 623 to 624
   * - memory BIST on the final netlists
     - PASS: partition 40,967 cycles, index pair 40,984
   * - four-state reset run
     - PASS: RTL and top netlist, 236 cycles
   * - SLVT share
     - PASS: 17.1% of 182,722 instances
   * - floorplan and channels
     - PASS: channels 11.98 um, 8 chains a level, 336 top pins
   * - views read back
     - PASS: 14 of 14
   * - wells
     - PASS: 2,796 n-wells at the top, 300 in the partition, none without a tap

The flat miss is the path that sign-off passes at +10.2 ps. In flat timing its launch reference
is a partition register 16 ps later than sign-off's top register, and P3's two hold buffers on
``scan_in[1]`` (107 and 109 ps) take about 8 ps more than the view's setup arc allows for::

  1112.5 v wire13000/Y (BUFx2_ASAP7_75t_L)
  1219.8 v u_part3/hold8166/Y (HB4xp67_ASAP7_75t_R)
  1328.6 v u_part3/hold4143/Y (HB4xp67_ASAP7_75t_R)
  1367.8 v u_part3/input3780/Y (BUFx4_ASAP7_75t_L)
  1368.7 v u_part3/g_bank[0].u_subbank.rst$_DFF_P_/SI (SDFHx4_ASAP7_75t_L)
  1336.1   data required time
   -32.6   slack (VIOLATED)

Not done
--------

* The top's release run: ``--release`` fails any open item, and the wells row is open.
* The flat miss is not fixed. A stronger driver than the second ECO round's BUFx2 on that feed
  needs another cell ECO round and another top sign-off, which did not fit the session.
* ``make signoff`` did not run in one invocation (above).
