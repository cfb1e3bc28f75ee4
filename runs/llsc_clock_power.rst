Top cell power and the clock delay chains
=========================================

The sixth clean run's top cells took 14.68 mW at virus activity against release 1.0's 14.62 mW
(record ``llsc_release_sixth``). This record finds where the difference sits and what the flow
changed for it.

Where the power sits
--------------------

A probe session read both final databases as ``make ir-maps`` does (TT, extracted wires, each
build's own workload trace on the top) and summed each instance's power by group: the clock delay
buffers (``clkdelay_*``, from the clock stage's balancing and the global route's trims), the rest of
the clock tree, hold cells whose output reaches a scan input, other hold cells, and all other cells.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0.1: cells, mW
     - sixth clean run: cells, mW
   * - clock delay buffers
     - 568, 2.018
     - 656, 2.132
   * - rest of the clock tree
     - 1,694, 2.607
     - 1,710, 2.630
   * - hold cells on scan inputs
     - 6,205, 0.137
     - 1,379, 0.029
   * - other hold cells
     - 693, 0.077
     - 1,471, 0.085
   * - all other cells
     - 22,196, 9.778
     - 22,255, 9.799
   * - total
     - 14.62
     - 14.68

The groups add up to the figures that ``make ir-maps`` gave. Hold cells on scan inputs cost little:
a scan input is the previous flop's output, so they switch with it, and 4,826 fewer of them saved
0.11 mW. Of the 0.06 mW rise, 0.11 mW lies in the 88 extra delay buffers.

The same probe on the ECO trial of record ``llsc_hold_margin`` (465 fewer hold cells on scan inputs,
the sixth run's clock tree), with its own trace, read 14.67 mW: the hold repair alone cannot meet the
target.

Why the clock stage added more delay buffers
--------------------------------------------

Record ``llsc_release_sixth`` put the 79 extra buffers of the top's clock stage (634 against 555)
down to the partition's later clock insertion. The stage's log shows otherwise: the roots took the
same number of delays on both builds (one on ``clk``, nine on ``ctl_clk``), and the partition pins
eleven each. The difference lies in the branch balancing, which brings every gated branch to within
9 ps of the 90th percentile of the branches (510.0 ps on both builds): the tree builder left the
earliest branch at 274.4 ps against 329.2 ps, and the balancing took 578 buffers against 533. Three
late branches moved onto the partition feed took their own delays as well (none on release 1.0.1).
The tree builder's branches follow the placement, which differs between the builds.

The partition's later insertion (302.5 ps against 294.3 ps in its views) has a cause of its own. Its
clock nets are as long on both builds (17,362 and 17,269 um routed, with the same share on each
layer), but their coupling capacitance in the extracted wires rose from 1.485 to 1.623 pF, and their
total from 2.968 to 3.096 pF, beside three times the chain wire; which nets they couple to was not
read. It moves the top's target, not its delay count.

Delay chains
------------

Each round of the balancing put one more buffer in front of a branch's pins, at the pins, of the
cell sized for them: a branch of more than four register pins got a chain of BUFx4 in which every
stage but the last drove one BUFx4. Power of the sixth run's delay buffers by cell and place in the
chain (same probe):

.. list-table::
   :header-rows: 1

   * - cell
     - drives another delay buffer: cells, uW
     - drives the pins: cells, uW
   * - BUFx2
     - 168, 262.8
     - 187, 467.5
   * - BUFx4
     - 181, 473.5
     - 81, 574.4
   * - BUFx12f (partition pins)
     - 17, 132.6
     - 4, 62.1
   * - BUFx5, BUFx3, BUFx8
     - 1, 2.5
     - 17, 157.0

A BUFx4 that drives one buffer takes 2.6 uW, a BUFx2 1.6 uW. Since commit ebbdefe the chain grows at
its head with the cell that the caller asks for (BUFx2 for branches), so that only the stage next
to the pins is sized for them. Partition pins keep their stacked BUFx12f: a trial with BUFx4 steps
in front of them balanced the pins in fewer, larger steps, and the registers' target came 16.4 ps
later (577.0 ps against 560.6 ps), with 701 delay buffers.

In a trial of the top's clock stage from the sixth run's placement (table below; the seventh clean
run's clock stage database came out byte-identical), the chains saved 96 uW at the stage, for 67 more buffers. The
trial's branches ended later on average, so its partition pins were balanced 5.4 ps later, its
target rose to 566.0 ps, and the ``clk`` root took a second 25 ps step that left its registers at
582.3 ps, 16.3 ps past the target. That step adds hold cells (2,196 against 2,068) and moves the
global route's trims.

Root steps stopped within half a 25 ps step of the target put the ``clk`` registers at 556.9 ps
against 566.0 ps, with one root step (trial below).

Delays shared in the tree
-------------------------

The balancing put a chain in front of every early branch, though most early branches share their
tree buffers with other early branches: in the first round 268 of 301 branches were early. The
clock stage now walks the tree from the root in each round and puts the round's buffer in front of the
highest tree buffer whose branches are all early, and in front of single branches only below a tree
buffer that also drives a branch at or past the goal. Each branch still moves by one step a round
until it is within 9 ps of the goal, as before.

Trials of the top's clock stage from the sixth run's placement, read at the stage with placement
parasitics (TT, the clock's own activity):

.. list-table::
   :header-rows: 1

   * - clock stage
     - delay buffers
     - their power (uW)
     - rest of the tree (uW)
     - hold cells, on scan inputs
   * - sixth clean run
     - 634 (355 BUFx2, 249 BUFx4)
     - 2,022
     - 2,842
     - 2,068, 1,105
   * - chains grown at the head (ebbdefe; the seventh clean run's stage)
     - 701 (580 BUFx2, 98 BUFx4)
     - 1,926
     - 2,867
     - 2,196, 1,112
   * - the same, root stopped within half a step, leaf margin 9 ps
     - 700
     - 1,957
     - 2,870
     - 2,098, 1,108
   * - delays shared in the tree, root stopped within half a step
     - 197 (171 BUFx2, 12 BUFx4)
     - 459
     - 3,282
     - 2,074, 1,040

Shared delays take 1.05 mW less at the stage than the sixth run's tree, clock delays and tree
together (3.74 against 4.86 mW). The tree's own cells take 0.42 mW more, which was not broken down:
a BUFx2 in front of a large tree buffer gives it a slower input edge. The stage's clock drivers fell
from 2,071 to 1,563, and 17 stay over the flow's own slew limit at SS on both (the same root and
``clkbuf_3_*`` buffers at their largest size). Setup at the stage +5.3 ps against +5.0 ps, hold
+12.2 ps against +13.6 ps. The registers' target is 559.1 ps (566.0 ps with the chains alone); the
two index macros are clocked at 574.0 and 583.5 ps against the 529.1 ps wanted, as on release 1.0.1
(567.6 and 575.2 ps against 519.2 ps).

Not kept:

* ``clock_tree_synthesis -balance_levels``: the same branches (274.4 to 525.4 ps before
  balancing); stopped after the branch step.
* The shift paths inside a leaf at 9 ps at the clock and global-route stages, on the chains grown
  at the head: four fewer hold cells on scan inputs at the clock stage and seven fewer at global
  route (1,173 against the seventh clean run's 1,180). The scan inputs that take hold cells at these
  stages are those between leaves, which keep 25 ps. Stopped at detailed route.

The shared delays then ran on through global route from the same trial (four threads, 05:22 to
07:41, beside the seventh clean run). Read by the same probe at that stage: 206 delay buffers at
529 uW and the tree at 3,282 uW, against the seventh clean run's 722 at 2,071 uW and 2,869 uW, so
1.13 mW less; 2,300 hold cells, 1,087 on scan inputs, against 2,427 and 1,180. The trial stopped at
detailed route, whose marker report had no folder in the trial's build, so its final figures and
its cell power at virus activity were not read.

At commit 0bdda01 the clock procedures classify a net's loads in one place (``net_loads``). The
clock stage ran again with that code from the same placement and wrote a database byte-identical to
the shared-delay trial's.
