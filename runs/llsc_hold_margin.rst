Scan order along the clock tree, hold repair sized to need
=========================================================

Release 1.0 spends a large share of both levels on hold cells in the scan chains. Counted by master
in the fourth clean run's final databases (record ``llsc_release_fourth``):

.. list-table::
   :header-rows: 1

   * - level
     - placed instances
     - hold cells
     - of those, ending at a scan input
   * - ``llsc_part``
     - 37,847
     - 4,707 ``HB4xp67``
     - 4,279
   * - ``llsc``
     - 31,362
     - 6,898 (6,896 ``HB4xp67``)
     - 6,311

The repair log's line ``Inserted N hold buffers`` gives far fewer (250 at the partition's clock
stage, 1,165 at the top's) than the stage databases hold, so the figures here are counted in the
databases by a probe script, not taken from the log.

Cause
-----

The chains are stitched after global placement, by position, before the clock tree exists.
Consecutive flops then hang on different leaves of the tree, and every shift path carries the
derates of the tree below their common point besides the skew. Before hold repair at the
partition's clock stage, 3,324 of the 4,987 scan inputs were under the flow's 12 ps margin.
Repair then took ``HB4xp67``, about 109 ps at SS, for each of them, because OpenROAD's hold repair
puts one cell type on every fix, the one with the best delay for its area among those allowed.

The flow's hold margins (12 ps at the clock stage and 18 ps at global route in the partition, 25 ps
at the top) were blanket values. A probe session read every scan and data input's hold slack on
release 1.0's partition, once with the flow's estimate and once with the extracted SPEF:

.. list-table::
   :header-rows: 1

   * - estimate less extracted, endpoints under 30 ps extracted
     - scan inputs (639)
     - data inputs (434)
   * - placement estimate, 99th percentile / largest
     - 4.9 / 13.2 ps
     - 4.7 / 5.5 ps
   * - global-route estimate, 99th percentile / largest
     - 5.7 / 8.0 ps
     - 7.0 / 8.1 ps

Sign-off read the partition input ``scan_in[7]`` 13.9 ps below the global-route estimate, which
is why release 1.0 signed it off at +0.3 ps of hold.

Fix
---

* The partition's chains are stitched again after the tree is built (``scan_restitch``). Flops are
  grouped by leaf, leaves by the tree net above them. The groups are cut into eight balanced chains
  from left to right and each chain is snaked over its groups, so it starts and ends on the pin
  edge. In a group the leaves come latest first and a leaf's flops by rising arrival, so a shift
  path between leaves captures on the earlier one. Synchroniser pairs stay together.
* The top keeps its chains, lockup latches and ports, and every run of flops between two other
  cells is reordered the same way (``scan_reorder``).
* Hold repair takes ``HB4xp67`` for the pins that need more than an ``HB1xp67`` gives and
  ``HB1xp67`` for the rest (``repair_hold_sized``).
* The partition's margin at both stages is 9 ps on shift paths between flops of one leaf, above
  the largest global-route error measured, and 15 ps elsewhere. The 6 ps more is for flat timing
  across the levels, which read hold inside the block 4 to 6 ps worse than the block alone. A
  shift path inside a leaf shares the whole clock path to the leaf, so neither error shows in it.
  The inputs are repaired against an arrival 10 ps earlier than sign-off's, for the 13.9 ps that
  sign-off took from ``scan_in[7]``, to keep 5 ps at sign-off.
* The top keeps 25 ps on every path but the shift paths inside a leaf, which get 12 ps. Its
  global-route estimate read up to 33 ps above extraction on release 1.0, on shift paths between
  leaves and on data paths, and was not measured on shift paths inside a leaf.

Partition trial
---------------

The trial ran the partition's clock, route, ECO and final stages from release 1.0's placed
database (``llsc_part/place.odb`` of the fourth clean run) on three cores, with the flow as
committed. ``signoff run signoff/llsc_part.toml --only timing`` then passed all eight of its
checks on the trial's database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - trial
   * - scan inputs under the margin before repair
     - 3,324 under 12 ps
     - 39 under 9 ps (49 under 12 ps)
   * - worst scan-input hold before repair
     - -38.4 ps
     - -45.0 ps (a chain head)
   * - chain wire before repair, driver to load
     - 10,308 um
     - 32,198 um
   * - worst scan-input setup slack at the core clock, after the clock stage
     - +262.3 ps
     - +245.6 ps
   * - hold cells in the final database
     - 4,707 ``HB4xp67``
     - 575 (60 ``HB4xp67``)
   * - hold cells ending at a scan input, at a data input
     - 4,279, 2
     - 78, 20
   * - placed instances, taps left out
     - 37,847
     - 33,716
   * - sign-off setup
     - +18.3 ps
     - +12.3 ps
   * - sign-off hold, worst partition input
     - +0.3 ps (``scan_in[7]``, SS)
     - +5.7 ps (``scan_in[7]``, SS)
   * - sign-off hold at FF
     - +2.6 ps
     - +9.4 ps (an edge-fetch macro input)

The remaining hold cells mostly end at macro inputs, which need 50 ps of hold. An earlier trial
with one 9 ps margin on every path and ``HB1xp67`` alone ended with 475 hold cells and sign-off
hold +4.7 ps at FF.

Top clock stage
---------------

Four trials of the top's clock stage from release 1.0's placed database. The first three had one
margin on every path, and the fourth is the flow as committed, with the partition views of the
partition trial:

.. list-table::
   :header-rows: 1

   * - trial
     - scan inputs under 12 ps before repair
     - hold cells after the stage
     - ending at a scan input
     - placed instances
   * - release 1.0 (25 ps, ``HB4xp67``)
     - 4,874
     - 6,757
     - 6,254
     - 31,067
   * - reordered, 25 ps, ``HB4xp67``
     - 421
     - 6,091
     - 5,576
     - 30,379
   * - reordered, 12 ps, ``HB1xp67``
     - 421
     - 1,538
     - 526
     - 25,825
   * - reordered, 12 ps, sized
     - 421
     - 1,076 (235 ``HB4xp67``)
     - 454
     - 25,363
   * - reordered, sized, 12 ps inside a leaf and 25 ps elsewhere (the flow as committed)
     - 421
     - 2,207 (347 ``HB4xp67``)
     - 1,161
     - 26,508

After the reorder, 4,305 scan inputs sat under 20 ps and 650 under 15 ps, nearly all between flops
of one leaf, so the margin decides the count.

Sixth clean run
---------------

The sixth clean ``make signoff`` (record ``llsc_release_sixth``, commit c838788) built both levels
with these changes. The partition came out the same as the trial above: 575 hold cells (60
``HB4xp67``), 33,716 placed instances, sign-off setup +12.3 ps and hold +5.7 ps. The scan figures
are those that ``scan_report`` wrote in each level's clock stage, on the chains as placement
stitched them, after the re-stitch or reorder, and after repair:

.. list-table::
   :header-rows: 1

   * - level, point
     - scan inputs under the margin
     - worst hold (ps)
     - worst setup at the core clock (ps)
     - chain wire, driver to load (um)
   * - ``llsc_part``, placed (9 ps)
     - 3,120 of 4,987
     - -48.4
     - +328.9
     - 10,308
   * - ``llsc_part``, re-stitched
     - 39
     - -45.0
     - +319.4
     - 32,198
   * - ``llsc_part``, repaired
     - 0
     - +13.6
     - +245.6
     - 31,724
   * - ``llsc``, placed (12 ps)
     - 4,895 of 6,470
     - -68.5
     - +435.6
     - 40,109
   * - ``llsc``, reordered
     - 393
     - -54.3
     - +428.6
     - 55,900
   * - ``llsc``, repaired
     - 0
     - +13.6
     - +221.4
     - 49,665

Hold cells in the top's stage databases, counted by the same probe:

.. list-table::
   :header-rows: 1

   * - stage
     - placed instances
     - hold cells
     - ending at a scan input
   * - clock
     - 26,496
     - 2,068 (381 ``HB4xp67``)
     - 1,105
   * - global and detailed route
     - 27,009
     - 2,382 (381 ``HB4xp67``)
     - 1,159
   * - final
     - 27,477
     - 2,850 (381 ``HB4xp67``)
     - 1,625

The release 1.0 top held 6,898 hold cells, 6,311 on scan inputs, so the top's count fell by 74%.
It is still above the 1,165 of the issue's target, which is the repair log's count at release 1.0's
clock stage, not the database's.

**The ECO's blanket margin.** The cell ECO repairs hold at 15 ps on every endpoint against the
extracted wires, and added 445 hold cells. A probe session on the ECO's starting point (the swapped
database and the routed SPEF) read the scan inputs' hold slack by kind:

.. list-table::
   :header-rows: 1

   * - scan inputs
     - pins
     - worst (ps)
     - under 12 ps
     - under 15 ps
     - under 20 ps
   * - fed from the same leaf
     - 5,205
     - +11.1
     - 2
     - 443
     - 3,735
   * - other
     - 1,265
     - +2.3
     - 1
     - 2
     - 5

Global route had left the shift paths inside a leaf at 12 ps by its estimate, on purpose, and the
ECO then gave 443 of them a cell for the last 3 ps. Extraction read them at most 1 ps under the
estimate's 12 ps.

**Attempt 2, ECO with the leaf split.** The ECO now repairs the shift paths inside a leaf at 9 ps,
the partition's figure, and every other endpoint at 15 ps as before, each followed by its delay-cell
step (``flow/llsc/eco.tcl``). A trial of the ECO stage alone on the sixth clean run's routed
database (the same route, views and partition) inserted 2 hold cells in its first round instead of
445. Its final database, counted by the same probe, and the checks run on it:

.. list-table::
   :header-rows: 1

   * - figure
     - sixth clean run
     - ECO with the leaf split
   * - top placed instances, taps and fill left out
     - 27,477
     - 27,012
   * - top hold cells, ending at a scan input
     - 2,850, 1,625
     - 2,385, 1,160
   * - ``signoff run --only timing``: setup, hold SS / FF (ps)
     - +13.6, +17.2 / +14.8
     - +13.1, +18.1 / +11.1 (8 of 8 passed)
   * - flat timing, ``func``: setup SS, hold SS / FF (ps)
     - +9.2, +13.5 / +9.8
     - +9.5, +16.5 / +9.8
   * - skew across the levels, SS / FF (ps)
     - 84.9 / 63.6
     - 88.3 / 63.5

The trial's flat check passed in every mode at SS and FF (``mbist`` as ``func``: setup +9.5 ps, hold
+16.5 / +11.1 ps); the trial's DRC, LVS and the top's other sign-off checks were not run. The trial
ran the ECO as first written, with the sequence of ``repair_hold_leaves`` spelled out in the ECO;
at commit 0f7df8e the ECO calls ``repair_hold_leaves 15 9`` and ``eco_hold_pins`` takes the leaf
margin itself. The ECO stage ran again with that code on the same routed database and wrote a
final DEF identical to the trial's. 1,160 is under the
issue's 1,165 by five cells, so the target holds with almost no room; the top's clock and
global-route stages still repair the shift paths inside a leaf at 12 ps, a figure that was never
measured at the top. A third attempt would measure the estimate against extraction on those paths
(this build's routed database read them at most 1 ps under the estimate at the worst pin) and lower
the leaf margin at those stages to what it shows.
