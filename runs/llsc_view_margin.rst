Top ECO margin for the partition views
======================================

Flat timing on the third clean run (record ``llsc_release_third``) failed at one endpoint by
14.8 ps at SS in ``func`` and ``mbist``, ``scan_in[33]`` into P3's ``scan_in[1]``, while top
sign-off passed the path through the partition's view::

  Startpoint: scan_in[33] (input port clocked by clk)
  Endpoint: u_part3/g_bank[0].u_subbank.rst$_DFF_P_
   38.7  888.2 v wire12989/Y (BUFx16f_ASAP7_75t_R)
   33.4  921.7 v wire13000/Y (BUFx16f_ASAP7_75t_R)
  141.3 1063.0 v wire12988/Y (BUFx4f_ASAP7_75t_L)
   29.9 1092.9 v wire12999/Y (BUFx3_ASAP7_75t_L)
  109.1 1202.1 v u_part3/hold8166/Y (HB4xp67_ASAP7_75t_R)
  108.7 1310.8 v u_part3/hold4143/Y (HB4xp67_ASAP7_75t_R)
        -14.8   slack (VIOLATED)

Cause
-----

The top's flow times the partitions through their views, and the views read more slack than flat
timing on every partition input. Two probe sessions on the third clean run's final databases read
the worst slack at each partition input at SS in ``func``: through the views as sign-off times the
top, and flat, as ``make hier-timing`` does, at the first cells behind the pin. The probes are not
part of the flow.

.. list-table::
   :header-rows: 1

   * - partition inputs
     - timed pins
     - view slack less flat slack, min / median / max
   * - scan inputs
     - 32
     - 38.2 / 42.8 / 48.6 ps
   * - all others
     - 212
     - 20.8 / 26.7 / 29.5 ps

About 16 ps of it is the launch reference: the input budgets are set at the mean clock arrival,
which flat timing puts later, since it sees every partition register. The rest is the views'
setup arcs, shortest on the scan inputs, whose paths run through two hold buffers. The worst pins:

.. list-table::
   :header-rows: 1

   * - pin
     - view
     - flat
   * - ``u_part3/scan_in[1]``
     - +33.8 ps
     - -14.8 ps
   * - ``u_part3/scan_in[4]``
     - +44.6 ps
     - +2.2 ps
   * - ``u_part3/scan_in[0]``
     - +56.9 ps
     - +9.3 ps
   * - ``u_part3/scan_in[2]``
     - +70.2 ps
     - +22.1 ps

The ECO's setup repair worked to a 5 ps margin through the views, so it had nothing to do on a
path that flat timing failed.

Fix
---

The ECO's setup repair and its last Vt-swap pass time captures at the partitions' clock pins
with 77 ps of setup uncertainty, 50 ps above the clock's own 27 ps, so that the worst pin above
keeps a few ps flat. Sign-off and the flat check keep the plain constraints. Two faults in the ECO
came out in trials on the third clean run's routed database:

* The setup repair stopped the global router on its first move (``GRT-0703 No segment was found
  in the routing that connects to the pin position``), when it removed a buffer. It now sizes and
  swaps threshold voltages only (``-sequence vt_swap,sizeup``): three size-ups and two swaps took
  the one capture under the margin from -3.6 ps to +8.4 ps.
* The driver sizing stopped after one size step whenever the miss sat at a load pin. Fixed, it
  climbed a strip driver from BUFx3 to BUFx24 on a 164 um wire that sets the slew; a step that
  gains under 2% of the pin's slew is now taken back, and the repeater step takes the pin.

Results
-------

A trial of the whole ECO of commit a37584f on the third clean run's routed database (the same
partition, and the top through detailed route as that run builds it), in the working build, then
``make hier-timing hier-skew`` and ``signoff run signoff/llsc.toml --only timing`` on the result
(2026-12-27, 02:53 to 04:23). The ECO's own logs time partition captures with the margin, since
the SDC that they read again keeps the pin uncertainty; the figures below are without it.

.. list-table::
   :header-rows: 1

   * - top
     - third clean run, ``llsc_release_third``
     - trial of this fix
   * - ECO round 1, setup repair through the views with the margin
     - nothing to repair
     - -3.6 ps to +8.4 ps, three size-ups and two Vt swaps
   * - ECO round 1, driver sizing
     - ``place4520``, ``place4512`` BUFx3 to BUFx4 (one step, stopped early)
     - the same cells and sizes, each stopped by the 2% rule; the same two repeaters
   * - ECO round 2, after its route, with the margin
     - (no margin) +12.1 ps
     - -34.9 ps on ``u_part3/scan_in[1]``, the feed's wire longer once routed
   * - last Vt pass, with the margin
     - no swap
     - five swaps on the feed, +6.7 ps
   * - router markers after each ECO round
     - 0, 0
     - 0, 0
   * - sign-off timing (``slack``, ``electrical``, ``clocks``, ``sdc``)
     - setup +12.1 ps, hold +15.6 ps at FF
     - the same, every group passes
   * - flat timing at SS, ``func`` and ``mbist``
     - -14.8 ps
     - +8.5 ps (``scan_in[33]`` into P3, its feed now SLVT); hold +33.4 ps SS, +11.6 ps FF
   * - skew across the hierarchy
     - 93.2 ps SS, 62.6 ps FF
     - 93.2 ps SS, 62.6 ps FF

The feed's BUFx4f still takes 145.8 ps on its wire, now as an SLVT cell. The clean run of this
commit (record ``llsc_release_fourth``) builds the same ECO from an empty build folder.

Not done
--------

* The views' error itself is not fixed: the scan inputs' arcs through the hold buffers read about
  20 ps more than the other inputs'. The margin is a single figure for all partition inputs, so
  the other inputs carry about 20 ps they do not need; none of them came near it.
* The global-route stage that takes buffers off long partition feeds is unchanged (review C8).
* The ECO's setup repair no longer removes or adds buffers.
