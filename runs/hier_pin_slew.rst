Partition pin slew in flat timing
=================================

Flat timing (``make hier-timing``) on the fourth build failed on the partitions' clock pins, while
sign-off, which reads the pins against the views, passed them::

  u_part2  clk                      in          39.9     39.17     (SS)
  u_part0  clk                      in          34.4     21.09     (FF)

Cause
-----

The check read each input's slew at the partition's first cells, past the partition's own wire
from the pin to its first buffers, and held it to the view's ``max_transition``, which is the
slew at the pin itself with the flow's input driver. The two are not the same node. At SS and FF
the slew hardly changed with the corner, which pointed at a wire; the top's last feed buffer is a
BUFx12f 2.4 um from each copy's pin, so the wire is the partition's own.

Read in the partition alone, in its flow mode (BUFx4 at ``clk``), on the third layout:

.. list-table::
   :header-rows: 1

   * - pin
     - corner
     - at the pin (view limit)
     - at the first cells
   * - ``clk``
     - SS
     - 39.17 ps
     - 55.59 ps (``clkbuf_0_clk/A``)
   * - ``clk``
     - FF
     - 21.09 ps
     - 38.68 ps
   * - ``cfg_valid``
     - SS
     - 23.99 ps
     - 29.5 ps

Fix
---

The partition's views now write each input's largest slew at its first cells with the flow's
drivers (``llsc_part_<corner>_first_cells.txt``, beside the Liberty view, which is unchanged byte
for byte), and the flat check holds the same cells to it. The view's ``max_transition`` stays the
limit of the top's own flow and sign-off at the pin.

.. list-table::
   :header-rows: 1

   * - fourth build, flat timing
     - before (limit at the pin)
     - after (limit at the first cells)
   * - ``clk`` at SS, worst copy
     - 39.9 ps against 39.17: fail
     - 39.9 ps against 55.59: pass
   * - ``clk`` at FF, worst copy
     - 36.1 ps against 21.09: fail
     - 36.1 ps against 38.68: pass
   * - closest data input at SS
     - 18.8 ps against 28.26
     - 18.8 ps against 25.07 (``u_part2/tick_count[6]``)
   * - every session
     - FAIL on the pins
     - PASS: setup +15.3 ps, hold +9.7 ps at SS, +10.2 ps at FF

Bad input: ``make hier-fault-pin-slew`` drives ``u_part2/clk`` through two INVxp33 and fails,
``1 partition input pins over their first-cell slew in the partition alone, worst u_part2/clk at
103.7 ps``.

Not checked
-----------

* The clock pins' margin at FF is thin (36.1 against 38.68 ps).
* The first-cell file was written for the third partition layout's views, on which the fourth
  build is timed; the clean run writes its own.
