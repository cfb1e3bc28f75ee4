Cell ECO with a route of the changed nets
=========================================

The top's ECO stage could only swap threshold voltages. ``flow/lib/eco_route.tcl``
adds a cell ECO on the routed database: repair_design, driver upsizing,
repair_timing for setup and hold, delay cells on the hold endpoints that repair
leaves, then a route of the changed nets alone. The top's eco stage runs it as
its third session (``ECO_STEP=cells`` in ``flow/llsc/eco.tcl``) after the swaps.

Why the earlier attempt ripped up every net
-------------------------------------------

The first attempt, on the routed partition, read 1.29 million markers after
the router's first pass and broke 1,281 nets. The edits were not the cause: the
same routed partition, with no edit at all, read 1,290,145 markers in the
router's first pass, and 0 once ``global_connect`` had run before the router.
Cells added after placement (the clock tree, the global-route repairs and any
ECO cell) get their supply nets only in the final stage's ``global_connect``,
so on the routed database their VDD and VSS pins hang on no net and the router
takes their rails for foreign metal under every wire near them. The ECO now
runs ``global_connect`` after its legalisation.

Two further causes were found on the way and fixed in the script:

* A new cell placed under another net's M2 wire shorted with it, and the
  router, which keeps that wire, left the short. Nets whose M1 or M2 shapes
  cross a placed cell lose their wires and are routed again.
* repair_design read no wire from the extracted SPEF (EST-0027) and let a weak
  driver on a long net through; the drivers still over the slew or capacitance
  limit get the next stronger cell of their flavour.

Trial on the second top build
-----------------------------

Run on a copy of the second build's routed database (commit 9cfbf09), at 8
threads for the edits and 10 for the router, with a hold margin of 12 ps and a
setup margin of 5 ps.

.. list-table::
   :header-rows: 1

   * -
     - setup (ps, SS)
     - hold (ps)
     - slew and capacitance misses
   * - routed database, extracted
     - +15.3
     - +3.0
     - 12 slew, 1 capacitance
   * - after the edits, same wires
     - +23.1
     - +12.0
     - 0
   * - after the route, extracted again
     - +23.0
     - +7.6
     - not reported

The edits: 5 buffers and 2 resized cells from repair_design, 2 drivers
upsized, 1 threshold swap for setup, 53 hold buffers; 62 cells to legalise,
with 29,256 locked.

What the router kept and redid::

    eco route: 124 nets changed (66 wires destroyed here, 0 dropped by the edits, the rest new), 0 nets removed
    eco route: 97 more nets lose their wires, which cross the 62 placed cells on M1 or M2
    eco route: markers after each pass: 745, 82, 65, 48, 48, 41, 41
    eco route: 41 markers at the end, 1 of them not in the standing report
    eco route: new marker {Metal Spacing} {net:VSS net:net737} M5
    eco route: 124 changed and 97 cleared nets routed, 11 other nets rerouted by the router, 29020 wires kept as they were
    eco route: edits 0.8 min, global route 7.6 s, detailed route 38.8 min in 1 attempts

Of 29,252 signal nets, 29,020 kept their wires bit for bit; the router redid
11 others beside the edits. The 41 markers at the end are the route stage's
own, at P0's and P1's pin edge on M5 (since fixed in the grid by the pin-access
band); one new marker joined them there. The router spends most of its time
on its first passes over the whole die, however few nets changed.

In the flow, fourth build
-------------------------

The stage's first run in the flow (fourth top build, commit 15b756c) read
1,027,216 markers in the router's first pass and stopped::

    Error: checkConnectivity break, net ctl_clk

The cell step had extracted the parasitics in its own session, and extraction
drops the router's patches from the database in memory, so the router found
every net short of its patches. The step now reads the routed SPEF, which
the threshold swaps leave valid, and extracts only after the database is
written (commit 53eac97).

.. list-table::
   :header-rows: 1

   * -
     - setup (ps, SS)
     - hold (ps)
   * - routed, extracted
     - -26.6
     - +9.0
   * - after 11 threshold swaps
     - +10.4
     - +9.0
   * - after the cell edits, same wires
     - +5.3
     - +15.2
   * - after the route, extracted again (flow)
     - +27.7
     - +15.2
   * - sign-off, worst mode and corner
     - +27.7
     - +10.5

The edits were 2 buffers from repair_design on 4 slew misses, 3 upsized
drivers, 1 resized cell for setup and 3 hold buffers::

    eco route: 19 nets changed (14 wires destroyed here, 0 dropped by the edits, the rest new), 0 nets removed
    eco route: 13 more nets lose their wires, which cross the 9 placed cells on M1 or M2
    eco route: markers after each pass: 218, 2, 1, 0
    eco route: 19 changed and 13 cleared nets routed, 0 other nets rerouted by the router, 31400 wires kept as they were
    eco route: edits 0.9 min, global route 10.0 s, detailed route 19.1 min in 1 attempts

Not run or not checked
----------------------

* One partition input (``u_part3/scan_in[3]``) stayed 4 ps over its limit
  at sign-off after the ECO: repair_design judged it by the flow's
  extraction with a 10% margin.
* The ECO does not touch clock nets, so the two clock pins over 60 ps at TT
  on the fourth build stay.
* A pin without an access point (DRT-1231) makes the script destroy that net's
  wires and start the router again, up to three attempts; no such stop
  occurred in the trial, so that path is untried.
* The ECO's hold margin is 15 ps in the flow against the 12 ps of the trial.
