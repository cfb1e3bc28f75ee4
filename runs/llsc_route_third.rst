Third top build: grid, pin-access band, partition input slew and clock feed
===========================================================================

The third build took every fix that the second build's reports gave a cause for (scripts of
commit 480916c, with the third partition layout's views). It ran from the floorplan to GDS in
``build/llsc3``, beside the partition's rebuild and sign-off, and was checked with ``signoff run
--only`` by group and with the flat checks across the levels. A whole top run did not fit the
session.

Grid and routing
----------------

M7 straps are 0.544 um every 2.7 um and M9 straps 2 um every 6 um, under the deck's widest
shapes, and a band 2 um deep along each partition's pin edge carries no M5 or M6 strap. Global
route had no overflow (M2 15.1%, M4 7.0%, M6 7.7% of their resources), and detailed route
reached zero markers in its fifth pass::

    [INFO DRT-0199]   Number of violations = 8052.
    [INFO DRT-0199]   Number of violations = 749.
    [INFO DRT-0199]   Number of violations = 335.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

The first two builds stopped at their tenth pass with 41 markers at P0's and P1's pin edge.

Clock tree
----------

Leaf clusters of 12 within 30 um and the upsizing pass left 24 of 1,924 clock drivers over
45 ps at placement, all upper-level buffers on long wires at their largest size. The partition
pins were balanced to the latest one and the top's registers delayed to that plus the partition's
323.7 ps, first with placement parasitics and then three times with global-route ones::

    clock trim 0: clk registers 589.6 ps, partition pins 303.5 ps (latest 315.8), goal 315.8 ps
    clock trim 1: clk registers 666.4 ps, partition pins 325.7 ps (latest 328.0), goal 342.7 ps
    clock trim 2: clk registers 666.7 ps, partition pins 337.7 ps (latest 343.4), goal 343.4 ps

A root delay came to about 25 ps at global route, not the 15 ps that the first trim assumed, so
the registers overshot and the pins followed. Sign-off's clock check then found 5 of 6,471 clock
pins over 60 ps at TT, all on the ``ctl_clk`` reset synchroniser (worst 137.5 ps), against 66
on the second build; port skew is 33.0 ps within its 44.45 ps.

Flat timing put the level means within 17 ps of each other at SS, but the spread over all sinks
is 145.3 ps::

    level      sinks    min ps   mean ps    max ps    pin ps insertion
    top         6298     512.3     620.5     640.3         -         -
    u_part0     5003     569.2     603.1     624.8     284.5     318.6
    u_part1     5003     581.0     614.9     636.6     296.3     318.6
    u_part2     5003     601.9     635.8     657.5     317.0     318.9
    u_part3     5003     585.5     619.4     641.1     300.7     318.7

The earliest sinks are top registers near P0's pin edge (``g_part[0]``'s landing FIFO) that the
clock stage had moved onto the partition feed, where the roots' trim delay never reached them,
and the fresh route after repair left P2's pin 32 ps behind P0's. The trim now brings each moved
branch to the registers' goal and runs once more after repair (commit 556a062), not yet in a
build. At FF the spread is 89.1 ps.

Partition input slew
--------------------

The views hold every partition data input to 28.26 ps at SS. Repair buffered most feeds, and the
flat check reads 44 of 260 input pins still over at SS, worst P3's ``scan_in[7]`` at 128.3 ps
(the second build had 251 over, worst 945.7 ps). Sign-off's electrical check finds the same pins
and nothing else: the data and capacitance misses of the second build are gone. A step that puts a
BUFx4 beside each input over 70% of its limit was tried on this build's global-route database
(98 buffers, none left over) and is in the global-route stage since commit 740e459, not yet in a
build. Flat setup now passes (+15.3 ps at SS, against -336.8 ps), and flat hold misses by 0.8 ps
on one scan input into the sequence table at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - second build
     - third build
   * - router markers
     - 41
     - 0
   * - sign-off setup, hold (worst mode and corner)
     - +17.5 ps, +1.9 ps
     - +30.9 ps, +4.3 ps
   * - clock pins over 60 ps at TT
     - 66, worst 152.6 ps
     - 5, worst 137.5 ps
   * - data and capacitance misses at SS
     - 5 slew pins, 1 capacitance pin
     - none beyond the partition input pins
   * - partition input pins over the views' limit (flat, SS)
     - 251, worst 945.7 ps
     - 44, worst 128.3 ps
   * - flat setup, hold at SS
     - -336.8 ps, +21.1 ps
     - +15.3 ps, -0.8 ps
   * - clk spread over all sinks, SS and FF
     - 137.7 ps, 92.5 ps
     - 145.3 ps, 89.1 ps
   * - clock latency at SS (sign-off)
     - about 500 ps
     - 592 ps
   * - placed cells, utilization (sign-off)
     - 29,260 cells
     - 31,305 cells, 51.3%
   * - IR drop, worst rail (sign-off, bumps as sources)
     - not run (first build 1.15%)
     - 1.23%, at P1's supply pins, against 1.9%

The hold target was raised to 25 ps at the clock and global-route stages; sign-off still reads
only +4.3 ps, since the clock trims after repair moved the clocks under paths that repair had
closed. The flow's own final report read +30.9 ps setup and -1.8 ps hold.

Checks by group
---------------

``signoff run signoff/llsc.toml --only timing`` passed ``slack`` (54 items), ``corners``,
``parasitics``, ``sdc``, ``constrained`` and ``exceptions`` and left ``clocks`` and
``electrical`` open as above. ``--only lvs,routing,ir,grid,power,placement,macros`` passed all
but ``lvs``, which fails only ``wells``, as on the second build::

    lvs wells fail 1116 n-wells reach no tap (fill every row): 183.18,332.1 um, 183.18,258.66 um,
    183.18,303.48 um, ...

Every point lies on P1's centre line (126.48 + 113.4 / 2 um), on P1's rows. A probe of the merged
GDS at y = 324.54 um found one n-well from 138.09 to 228.27 um holding the partition's taps at both
ends, and P1 passes the same check alone, so the cause is still not found. ``--only drc`` had run
the deck on 134 of its 500 windows when this record was written and gave no result. The whole top run,
the BIST, scan and four-state simulations on the new netlists and the IR maps at virus activity
were not run on this build.

.. note::

   Record ``llsc_tap_master`` found the cause later. Sign-off prints only the first five places,
   which are all on P1; the wells it counts are the partitions' own, on the centre line of each of
   the four copies, which touch taps of the partition's master (``TAPCELL_ASAP7_75t_L``) alone,
   while the top placed ``TAPCELL_ASAP7_75t_R``.
