Fourth top build: far clock leaves, hold after the trims, partition input buffers and the cell ECO
==================================================================================================

The fourth build ran the top's clock, global-route, route, ECO and final
stages again from the third build's placement (scripts of commit 53eac97),
on the third partition layout's views, which passed their whole sign-off run
(``llsc_part_third``). It carries the fixes that the third build's reports
called for:

* Far clock leaves. The third build's ``ctl_clk`` reset synchroniser hung on
  a leaf 170 um away (137.5 ps of clock slew at TT). Every register clock pin
  more than 40 um from its leaf driver now gets a buffer of its own: 23 such
  groups on this build.
* Hold after the trims. Hold is repaired once more after the last clock trim
  at global route (18 buffers), and the clock stage may use up to 35% of the
  instances as hold buffers. The first try of this build stopped at the
  default fifth (RSZ-0060 after 6,617 buffers).
* Partition input buffers. 91 partition inputs over 70% of their limit got a
  BUFx4 just outside the pin-access band at global route.
* Cell ECO. The routed database got 11 threshold swaps, then 2 buffers, 3
  upsized drivers, 1 resized cell and 3 hold buffers with a route of the 32
  nets they touched (record ``llsc_eco_route``). A second ECO round (commit
  2d07206), run on this build's ECO database, put the 8 registers of a clock
  driver at its largest size behind a BUFx12 of their own and a buffer on
  ``u_part3/scan_in[3]``, and routed the 9 nets they touched with no marker
  (31,425 wires kept).

Results
-------

The first column of the fourth build is after the first ECO round
(``signoff run --only timing``), the second after the second round (the
whole sign-off run, and ``make hier-timing hier-skew`` with this build's
netlist and SPEF).

.. list-table::
   :header-rows: 1

   * -
     - third build
     - fourth, first ECO round
     - fourth, second ECO round
   * - router markers
     - 0 (5 passes)
     - 0 (4 passes), 0 after the ECO's route
     - 0 after the ECO's route
   * - sign-off setup, worst mode and corner
     - +30.9 ps
     - +27.7 ps
     - +33.3 ps
   * - sign-off hold, worst mode and corner
     - +4.3 ps
     - +10.5 ps
     - +11.9 ps at SS, +12.2 ps at FF
   * - clock pins over 60 ps at TT
     - 5, worst 137.5 ps (``ctl_clk`` reset synchroniser)
     - 2, worst 61.7 ps (``u_ctrl.u_table.kind_q[1]``)
     - none
   * - port skew, clk at SS
     - 33.0 ps
     - 34.2 ps (limit 44.45 ps)
     - within its limit (sign-off ``clocks`` passes)
   * - partition input pins over the views' slew limit (sign-off)
     - 46, worst 128.1 ps
     - 1, ``u_part3/scan_in[3]`` at 32.4 ps against 28.26 ps
     - none
   * - flat setup, hold at SS
     - +15.3 ps, -0.8 ps
     - +15.3 ps, +4.8 ps
     - +15.3 ps, +9.7 ps (+10.2 ps at FF)
   * - clk spread over all 26,310 sinks, SS and FF
     - 145.3 ps, 89.1 ps
     - 90.0 ps, 63.5 ps
     - 90.0 ps, 58.8 ps
   * - partition input pins over the views' limit (flat)
     - 44 at SS, 13 at FF
     - 2 at SS, 4 at FF
     - 1 at SS (``u_part2/clk`` 39.9 ps against 39.17 ps), 4 at FF (every
       ``clk`` pin, 34.4 to 36.1 ps against 21.09 ps)
   * - wells (own check on the GDS)
     - pass
     - pass
     - pass, 2,796 n-wells, none without a tap
   * - hand-off views read back (``make views-check``)
     - not run
     - not run
     - pass, every view
   * - netlist simulations
     - not run
     - not run
     - scan shift of 40 chains, BIST 40,967 and 40,984 cycles, four-state
       reset run: pass

The flat run's level means at SS::

    level      sinks    min ps   mean ps    max ps    pin ps insertion
    top         6298     573.2     617.7     663.2         -         -
    u_part0     5003     585.6     619.5     641.3     300.9     318.6
    u_part1     5003     582.0     616.0     637.7     297.4     318.6
    u_part2     5003     595.2     629.1     650.8     310.0     319.1
    u_part3     5003     578.2     612.1     633.8     293.4     318.7

Worst paths of the whole run, ``func`` (``shift`` and ``mbist`` alike)::

    setup SS  +33.3 ps  u_datapath.issue_tag[3]$_SDFF_PP0_ (clk) -> u_ctrl.request_wdata[0]$_DFF_P_ (ctl_clk)
    setup FF +241.8 ps  tick_tvalid -> u_datapath.u_ingress.g_entry[0].u_gate.u_icg
    hold  SS  +11.9 ps  scan_in[2] -> u_datapath.u_sequence.entry[1398]$_DFF_P_/SI
    hold  FF  +12.2 ps  scan_in[2] -> u_datapath.u_sequence.entry[1398]$_DFF_P_/SI

The launching register of the worst setup path hangs on a branch that was
moved onto the partition feed and then delayed by 14 BUFx4 to the top's
mean. After the first ECO round the worst path ran from the sequence table's
partition field to the control block's read data, 716 ps launch against
598 ps capture clock arrival: the clock trim moved the top's register roots
from 590 ps at the clock stage to 668 ps after the last trim, and the control
block's ``ack_rdata`` branch stayed behind.

What is still open
------------------

* After the first ECO round two clock pins were 1.7 ps over at TT, on a
  driver already at its largest size, and ``u_part3/scan_in[3]`` was 4 ps over
  after the first round's own route had rerouted its net. The second round
  was written for these two.
* Every partition's ``clk`` pin reads 34 to 36 ps at FF in flat timing against
  the view's 21.09 ps. The slew changes little from SS to FF, so the wire
  between the top's last feed buffer and the partition's first clock cell
  sets it. Sign-off, which reads the pin against the view, passes it.
* Each clock trim at global route left the partition pins later (the latest
  pin from 318 to 347 ps), and the top's roots followed. The trim converged
  but took the whole tree about 75 ps later than the clock stage had built it.

The whole sign-off run on the second ECO round's database (``signoff run``,
``-D top_build`` set to this build)::

    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row llsc:drc: remove the row
    FAIL  record       21 of 24 items passed
    SIGNOFF FAIL llsc (not signed off): 25 passed; failed: drc, clocks, electrical, record; open: lvs

``drc``, ``clocks`` and ``electrical`` failed only on their pending rows,
which nothing failed under any more, and are removed since. ``lvs`` is open
on the wells ``tool:`` row. ``record`` compares with figures recorded on an
earlier build (cell area 5,013.8 against 4,587.4 um², wire length 310,270
against 295,940 um, and 7 bench figures not yet recorded).

A second whole run, with the pending rows removed and ``--record``, wrote
this build's figures to ``runs/signoff.csv``::

    SIGNOFF OPEN llsc (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
