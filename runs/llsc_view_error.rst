Partition timing views against flat timing
==========================================

The top times its four partitions through the partition's Liberty views, one a corner, which
``flow/llsc_part/views.tcl`` writes with ``write_timing_model``. Each partition input carries a
setup and a hold check against ``clk``, and each output a clock-to-output arc. Record
``llsc_view_margin`` found that the views read 20.8 to 48.6 ps more setup slack than flat timing at
the partition inputs at SS, and the ECO has since timed partition captures with 50 ps more setup
uncertainty. This record takes that error apart, fixes the part that lies in the views, and sets
the ECO's margin to what is left.

Every figure comes from probe sessions on the fourth clean run's final databases (record
``llsc_release_fourth``, commit a37584f), on 2026-12-27: the top netlist with the views, read as the
top's ECO reads them (SDC, then SPEF), and flat timing as ``make hier-timing`` sets it up, both in
``func``. A partition input's slack is that of the worst path through the pin: in the view session
the path to the view's pin, in flat timing the path through the partition's first cells behind it.
The probes are not part of the flow. The earlier probe read each pin's slack as a property of the
pin. That matches the worst path for setup at SS, which the earlier record used, but on 24 pins it
read up to 68 ps more in hold and at FF (``u_part0/tick_valid`` hold at SS: 313.7 ps against a worst
path of 245.4 ps), so every figure here is read from the paths.

Cause
-----

The difference has four parts. The first two lie in the views' checks and are fixed. The third
lies in the top's constraints, and the fourth in what a single Liberty pin can show.

.. list-table:: view slack less flat slack by part, min / median / max in ps, 32 scan and 212 other inputs
   :header-rows: 1

   * - part
     - inputs
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - derates
     - scan
     - +15.8 / +20.4 / +25.7
     - +16.4 / +19.5 / +23.0
     - +9.6 / +11.2 / +13.8
     - +9.9 / +11.0 / +13.1
   * -
     - other
     - +20.1 / +25.5 / +27.4
     - +18.9 / +22.8 / +25.1
     - +11.3 / +13.7 / +14.6
     - +11.0 / +12.9 / +13.9
   * - slews
     - all
     - -2.8 / -2.0 / -0.8
     - -0.4 / +1.5 / +2.7
     - -0.9 / -0.5 / +1.0
     - -0.5 / +0.6 / +1.2
   * - launch reference
     - scan
     - +21.1
     - -12.3
     - +7.5
     - -6.2
   * - clock pin load
     - all
     - +3.1 / +3.4 / +3.7
     - -3.3 / -2.4 / -1.8
     - +1.2 / +1.6 / +1.9
     - -1.7 / -1.3 / -0.5

A positive figure means that the view is optimistic.

**Derates.** ``write_timing_model`` sets the SDC's derates aside while it measures, so each check
counts the partition's own data path and clock tree without their 5% of OCV. Flat timing derates
both. On ``u_part3/scan_in[1]`` at SS the path behind the pin takes 256.0 ps through its two
HB4xp67 hold buffers and the capture clock 258.3 ps from the pin, which gives 12.2 ps and 13.6 ps.
The hold buffers make the scan inputs' paths long, but they do not give the scan inputs more error
than the others: the longest data paths (``tick_move[4]``, ``tick_base[8]``) read the most. The
hold checks are optimistic by as much, which the earlier record did not look at.

**Slews.** The checks were scalars, taken with an ideal edge at the data pin and at ``clk``. The top
gives the pins 12 to 22 ps of data slew and 20 to 21 ps of clock slew at SS. The data slew lengthens
the data path and the clock slew the capture clock, by about 6 ps each at SS, so the two nearly
cancel on setup and add up on hold.

**Launch reference.** The 32 scan inputs are fed straight from the top's ``scan_in`` ports, whose
input delay counts from ``at_mean_arrival clk``. In the view session the reference is the mean of the
top's own registers, and the pin is picked when the SDC is read, before the SPEF. Flat timing
picks it from every register, the partitions' 20,012 clock sinks included, after the SPEF. At SS
the two reference pins arrive at 554.75 ps and 575.81 ps (late) and 486.14 ps and 498.46 ps
(early). Of the 21.1 ps, 15.4 ps is the partitions' registers in the mean and 5.6 ps the pin picked
before the SPEF (at FF 9.0 ps and -1.5 ps). The other inputs are driven by the top's registers
and see none of it. This part is in the top's constraints, not in the views.

**Clock pin load.** The top sees the partition's clock net as 12.45 fF lumped at the pin, and the
view then adds the delay of the same net's wire to the partition's first clock buffers. At SS the
top's driver of ``u_part3/clk`` takes 19.09 ps into the lumped load against 16.33 ps in flat
timing, and the first clock buffer sees about 31 ps of slew against 26.7 ps. The view's capture
clock is therefore late by the figures above, which is optimistic for setup and pessimistic for
hold. A single pin capacitance cannot show the wire's shielding, so this part stays.

Fix
---

``views.tcl`` now measures every check again after ``write_timing_model``, in the same session and
with the derates back in place. Each data input gets an input delay of 0 against ``clk``, the
clock's uncertainty is set to 0, and the setup and hold margins are read from the worst path's
slack at the pin, rising and falling, on a grid of data and clock slews of 5, 20 and 40 ps. The
scalar checks are replaced by tables on ``constrained_pin_transition`` and
``related_pin_transition``, so that the top reads each check at the slews it gives the pins.
Without the derates the same measurement gives the old scalars of all 248 checks to 0.001 ps. The
clock-to-output arcs, the pin capacitances, the insertion delay and the first-cell slews are as
before (the two text files came out the same byte for byte). A corner's session takes about
5 minutes on two threads. The partition SDC's ``views`` mode is unchanged.

The ECO's margin (``flow/llsc/eco_margin.tcl``) is now what the fixed views leave: 4 ps more setup
uncertainty at the partitions' clock pins for the clock pin load (at most 3.7 ps), and 21 ps more
input delay on the 32 ``scan_in`` ports that reach a partition, for the launch reference (21.1 ps).

Results
-------

The views were made again from the fourth clean run's final partition database, with this
``views.tcl``, and timed against the same top database. View slack less flat slack, min / median /
max in ps:

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - views of the fourth clean run
     - views with the tables
   * - setup, SS
     - scan
     - +38.2 / +42.8 / +48.2
     - +24.1 / +24.4 / +24.7
   * -
     - other
     - +20.8 / +26.7 / +29.5
     - +3.3 / +3.5 / +3.7
   * - hold, SS
     - scan
     - +3.0 / +6.1 / +10.2
     - -15.4 / -14.4 / -14.1
   * -
     - other
     - +16.4 / +21.6 / +24.5
     - -3.3 / -2.4 / -2.1
   * - setup, FF
     - scan
     - +18.5 / +20.1 / +22.8
     - +8.6 / +9.0 / +9.4
   * -
     - other
     - +12.0 / +14.7 / +16.2
     - +1.4 / +1.7 / +1.9
   * - hold, FF
     - scan
     - +2.7 / +3.9 / +6.3
     - -7.9 / -7.2 / -6.8
   * -
     - other
     - +9.6 / +12.0 / +13.6
     - -1.7 / -1.3 / -0.9

With the new margin read in the view session (``flow.sdc``, as the ECO reads it), every pin below
reads 0.5 to 0.9 ps less than flat timing:

.. list-table::
   :header-rows: 1

   * - pin, setup at SS
     - views of the fourth clean run
     - views with the tables
     - with the margin
     - flat
   * - ``u_part3/scan_in[1]``
     - +56.7 ps
     - +33.0 ps
     - +8.0 ps
     - +8.5 ps
   * - ``u_part3/scan_in[7]``
     - +107.7 ps
     - +93.3 ps
     - +68.3 ps
     - +69.1 ps
   * - ``u_part3/done_credit``
     - +215.9 ps
     - +196.0 ps
     - +192.0 ps
     - +192.6 ps

The new views read back with ``make views-check`` against the fourth clean run's top views (14
steps, every one PASS), and ``views.tcl`` also ran on the placed partition database.

Not done
--------

* The top was not built again with these views, so the ECO with the new margin has not run. The
  views depend on ``views.tcl``, so the next ``make`` makes the partition's views and then the top
  again.
* Only ``func`` was compared, at SS and FF. The TT view was made but not compared.
* The clock pin load is left in the views, optimistic for setup by at most 3.7 ps at SS. The ECO's
  4 ps covers it, sign-off does not.
* The partitions' outputs were timed too, with the new views (which leave their arcs as they
  were), and are not fixed. Their clock-to-output arcs hold the longest path only, which the top
  also reads for hold, and their clock starts from an ideal edge. The views read 7.5 to 18.6 ps
  more hold slack than flat timing on the 260 other outputs at SS and 2.4 to 8.9 ps at FF, and
  setup 2.1 to 7.0 ps more at SS (``cfg_bist_busy``). The 32 scan outputs read 9.7 to 27.1 ps more
  hold slack, with the launch reference of their top ports added. The least flat hold slack on an
  output is +15.0 ps at FF (``u_part3/event_target[4]``, +22.2 ps through the view).
* The launch reference stays in the top's constraints. Reading the top's SDC again after the SPEF
  in the ECO would take its 5.6 ps part out, but not the partitions' registers' part.
