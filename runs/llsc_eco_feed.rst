Top feed into P3 and the cell ECO's repair buffers
==================================================

Flat timing on the clean run of 2026-12-26 (record ``llsc_release``) failed at one endpoint, while
top sign-off passed the same path at +10.2 ps through the partition's view::

  Startpoint: scan_in[33] (input port clocked by clk)
  Endpoint: u_part3/g_bank[0].u_subbank.rst$_DFF_P_
   71.5  848.9 v wire5323/Y (BUFx16f_ASAP7_75t_SL)
   28.7  877.7 v wire12992/Y (BUFx2_ASAP7_75t_L)
   39.8  917.4 v wire13002/Y (BUFx2_ASAP7_75t_L)
  111.7 1029.1 v wire13001/Y (BUFx2_ASAP7_75t_SL)
   51.2 1080.4 v wire12991/Y (BUFx2_ASAP7_75t_SL)
   32.1 1112.5 v wire13000/Y (BUFx2_ASAP7_75t_L)
  107.4 1219.8 v u_part3/hold8166/Y (HB4xp67_ASAP7_75t_R)
        -32.6   slack (VIOLATED)

Cause
-----

The feed was traced through the clean run's stage databases. After the clock stage,
``scan_in[33]`` reached P3's ``scan_in[1]`` through six buffers. At global route, setup repair
removed 15 buffers (``RSZ-0059``), four of them on this feed, since its buffer removal does not
hold a partition pin to its view's slew limit. That left ``wire5323`` driving 262 um into the pin,
303.6 ps against the view's 29.73 ps at SS, and no later step of the stage repairs slew again.

The cell ECO then found the pin at 374.2 ps. Its ``repair_design`` ran with the extracted wires
read and no estimate made (``EST-0027``), so the buffers that it inserted saw no wire on their
new nets and came out as BUFx2. The first round put in two, the route showed the feed still slow,
and the second round added three more. The five take 264 ps from ``wire5323``'s output to the pin.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what it did
     - outcome
   * - slew repair again at global route
     - ``repair_design`` after setup repair, then setup repair with ``-skip_buffer_removal``
     - the second repair found 3 slew misses and put in 4 buffers, with no setup miss after. The
       stage's last hold repair then found 71 endpoints (22 on the clean run), and each hold
       buffer's incremental global route ripped up congested nets near it, about 3 minutes a
       buffer. Stopped after 68 minutes and taken out again
   * - routed parasitics source in the ECO
     - ``est::set_parasitics_src detailed_routing`` before ``repair_design``
     - stops at once: ``RSZ-0074 Failed to build tree from global routes for pin '_30994_/Y' and
       net '_10117_'``, a net that the ECO does not touch
   * - placement estimates in the ECO
     - ``estimate_parasitics -placement`` before ``repair_design``, the SPEF read again after it
     - kept (below)

Fix
---

The ECO's ``repair_design`` now works on placement estimates, and the extracted wires are read
again after it, so only the nets that it made keep an estimate. On the clean run's routed
database it gave the feed a BUFx16f and a BUFx4f, with setup and hold unchanged.

A trial of both ECO rounds on that database then left two strip nets over the 320 ps limit after
extraction, ``place4519/A`` at 403.6 ps and ``place4511/A`` at 342.9 ps. Their routed wire runs
164 um on the lower layers (5.2 kohm, 41.9 fF), so the placement estimate showed no miss, and
sizing the driver up twice changed the slew by 0.01 ps. Each load still over the limit after
sizing, 50 um or more from its driver, now gets a BUFx6f halfway along, with an estimate for its
new net.

Results
-------

The clean run of this record's fixes (record ``llsc_release_third``) kept the partition and the
top up to detailed route as they were, so the two runs differ from the ECO on.

.. list-table::
   :header-rows: 1

   * - top, after each step (SS setup, hold)
     - clean run of 2026-12-26, ``llsc_release``
     - this fix, ``llsc_release_third``
   * - ECO round 1, feed to P3
     - two BUFx2
     - a BUFx16f and a BUFx4f; two repeaters on the strip nets
   * - ECO round 1, extracted
     - +12.1 ps, +15.6 ps
     - +12.1 ps, +15.6 ps, 0 router markers
   * - ECO round 2
     - three more BUFx2, -10.1 ps
     - a BUFx16f and a BUFx3 on the feed, +12.1 ps, +15.6 ps, 0 markers, no slew or
       capacitance miss left
   * - Vt-swap step
     - two swaps, +12.1 ps
     - no swap needed
   * - flat timing, ``scan_in[33]`` into P3 at SS
     - -32.6 ps
     - -14.8 ps (``make hier-timing``)

Not fixed
---------

Flat timing still misses on the same endpoint. The feed's BUFx4f (``wire12988``) now takes
141.3 ps, since the placement estimate of its net fell short of the routed wire, and the path's
launch reference sits 16 ps later in flat timing than through the view, whose setup arc on the pin
is also about 8 ps short. Top sign-off passes the path at +12.1 ps through the view. A stage that
sizes the top's cells from flat timing on the routed database would close it, and is not written
yet. The stage at global route that lets setup repair take the feed's buffers off is unchanged.
