Bocholt-LLSC design review
==========================

Before design work started, the plan was reviewed against the requirements by
working concrete cases through it, so that each fault is shown by a failing
case and fixed in the plan. The table keeps each finding with its severity, the
fix, and the test or run that covers it.

Testbench runs are named as in the testbench (``+test=NAME``); every one of
them passes on the RTL at both levels. Flow runs are named as in the run
records. A run marked planned has not been run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A tick with counts {3, 0, 0, 0}. Partitions without edges write no done
       record, so the merge waits on the tag and the tag pool runs dry. Writing
       the record early from the tick FIFO would overtake the record of an
       earlier tick.
     - serious
     - Every tick passes the lanes and crossbar as at least one group, empty
       when its count is 0, and writes its done record at the compare stage
       in tick order.
     - ``random``, ``burst``. Merge model with the run
       queue (pass), and its variant without a record for an empty partition is
       caught.
   * - R2
     - A tick with 40 (up to 127) threshold-zero edges in one partition fills
       the event and landing FIFOs before its done record is written, so the
       compare stage stalls and the merge deadlocks. With 13 edges in P0 and an
       event in P1, the first event leaves at cycle 23.
     - serious
     - The merge sends the oldest tick's events as they arrive from any
       partition, and the done count only closes a partition's part of the
       tick. The order between partitions within a tick is free.
     - ``burst`` with one 127-edge threshold-zero tick, ``latency`` with a long
       list in one partition and the event in another. Merge model
       with the run queue (pass), and its variant that waits for the head's
       records is caught as a deadlock.
   * - R3
     - Ticks alternating between 0 and 2 events average one event per tick but
       take three merge cycles per two ticks (667 ticks per 1,000 cycles).
     - serious
     - The merge retires a following zero-event tick in the same cycle as it
       sends an event, and the landing FIFOs are sized for bursts. S1 replaces
       this by a queue of runs.
     - ``burst`` with the alternating pattern and ``workload``, both at 1,000
       ticks per 1,000 cycles. Merge model with the run queue for order and
       deadlock, not throughput (pass).
   * - R4
     - Truncating bits 31 to 8 rounds towards minus infinity, so moves +300 and
       -300 at beta 12,345 give +14,466 and -14,467, and the accumulator drifts
       by one LSB per round trip.
     - serious
     - The product is rounded half away from zero before the shift, so the
       update of -m is exactly minus the update of m.
     - ``arith``. Reference model tests (pass).
   * - R5
     - BIST leaves run = 0 and the pipeline idle, so software can set run = 1
       or write a table during BIST, and index reads then return March C-
       data. A control reset alone during BIST forgets it.
     - serious
     - A BIST busy flag in the core domain, which ``ctl_rst_n`` does not clear,
       refuses run, table access and a second start.
     - ``bist``, ``ctl_reset``. Reference model tests (pass).
   * - R6
     - With ``ctl_rst_n`` released before ``rst_n``, table writes and BIST start
       answer OKAY while the core is in reset, and are lost. A core reset
       during BIST leaves no result.
     - serious
     - The core's reset state is carried into the control domain and held
       until the partitions' reset has ended. Accesses answer SLVERR then,
       and BIST reports aborted.
     - ``core_reset``, ``both_reset``. Reference model tests (pass).
   * - R7
     - Case analysis holding the BIST select flops at 0 in ``func`` and 1 in
       ``mbist`` leaves the switch into BIST untimed at speed, with one select
       driving about 850 SRAM input muxes in a partition.
     - serious
     - No case analysis on the select flops in ``func``, so their paths are
       timed at 889 ps.
     - ``func`` timing at SS and FF with the select flops free: the
       partition's whole sign-off run passes (worst setup +12.6 ps, hold
       +15.3 ps), and the top's first whole run passes setup in ``func``
       (run ``llsc_signoff``).
   * - R8
     - The top's IR share of 1.7% cannot hold with about 2.3 W/mm² of macro
       power and each rail's bumps 5,000 um² apart (scaled estimate 3.7%).
     - serious
     - The budget is split 1.9% for the top and 0.5% for a partition, and the
       M7 to M9 straps are sized from an early IR run with bump-shaped sources
       before the outline freezes.
     - Early IR at placement: partition 0.41% and 0.48%, top 1.14% and 1.35%.
       The partition's sign-off IR check reads 0.23% and 0.25%, and the top's
       passes with the bumps as sources (run ``llsc_signoff``). The sum of the
       levels is not taken yet.
   * - R9
     - A parallel 32-bit table bus to P2 and P3 takes about 90% of the strip's
       usable tracks. P1 reaches the notch's west inner edge, so the reprice
       pins cannot sit there.
     - minor
     - A narrow configuration bus, and the reprice pins on the notch's south
       inner edge at the strip's west end.
     - Global route of the top, usage by region: no overflow, the busiest
       region is the strip's west end (M2 75%, M4 76%, M6 87%, run
       ``llsc_route``).
   * - R10
     - About 3,000 hold buffers at the SRAM inputs and 8 to 24% growth after
       placement take a partition sized at 52% at global placement to 54 to
       58% on the final layout.
     - minor
     - Utilization is judged on the final layout, the estimate includes the
       SRAM-pin buffers, and the outline is sized from the first full run.
     - Final partition layout: 51.1% (sign-off run
       ``llsc_part_signoff_rebuilt`` and ``make floorplan-final``).
   * - R11
     - One BIST engine running the edge pair and then the accumulator macros
       takes 40,960 + 17,920 = 58,880 cycles, over the limit of 50,000.
     - minor
     - The accumulator macros run during the edge pair's sweep, with the
       addresses above 127 masked, for 40,960 cycles.
     - BIST simulation of the final partition netlist: 40,967 cycles, pass
       (run ``llsc_hier``). Reference model cycle counts (pass).
   * - R12
     - A saturated value of +8,388,607 against a published -8,388,608 gives -1
       in a 24-bit subtraction, so no event.
     - minor
     - The difference is formed in 25 bits.
     - ``arith`` at both saturation limits. Reference model tests
       (pass).
   * - R13
     - The reprice sequence field holds 29 of the tick's 32 sequence bits, so
       it wraps about every 0.48 s at full rate.
     - minor
     - None in the design. The field is specified as a wrapping 29-bit field,
       and the quote engine orders events by their position in the stream.
     - Interface specification, section Reprice format.

Second review
-------------

The revised plan was reviewed again in the same way, and five more cases were
found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Events repeating 3, 0, 0 per tick average one per tick, but the merge
       can retire only one zero-event tick with an event, so three ticks take
       four cycles. A tick with 16 events followed by 15 zero-event ticks holds
       more ticks in flight than 32 tags allow, and the ingress stalls.
     - serious
     - The suggested look-ahead pointer, passing one zero-event tick per
       cycle, still stalls behind 8, 8 and fourteen empty ticks (692 ticks per
       1,000 cycles in a unit simulation). The merge instead takes done records
       into a queue of runs, folds every zero-event tick into the run before
       it and releases a whole run when its tick retires. The tag pool has 64
       tags.
     - ``burst`` with both patterns, printing ticks per 1,000 cycles
      . Merge model with the run queue that replaced the look-ahead
       pointer, for order and deadlock (pass), and its two fold variants are
       caught.
   * - S2
     - ``clk`` and ``ctl_clk`` enter at separate pins, and any difference in
       their arrival eats into the paths between them, which are timed as
       synchronous.
     - serious
     - Up to 30 ps of arrival skew is specified at the pins, and it is added to
       the uncertainty between the two clocks for setup and for hold.
     - The uncertainty is in the top's constraints, and the placed top's
       worst path between the clocks has +82.9 ps at SS with ideal clocks.
       With the clock trees, the top's first whole sign-off run passes setup
       between the clocks; its one hold miss is inside ``clk`` (run
       ``llsc_signoff``).
   * - S3
     - A table access still in flight in the core when ``ctl_rst_n`` is
       asserted does not block run, BIST start or the next access after the
       control reset, so a new access can meet the old one.
     - serious
     - An access-busy flag in the core domain keeps ``STATUS.IDLE`` at 0 until
       the old access has completed, and a new table access or BIST start
       answers SLVERR until then.
     - ``ctl_reset`` with an access in the first cycle after the reset, and a
       write of ``RUN`` = 1 while the access is still in the core, which now
       answers SLVERR too. Reference model tests (pass).
   * - S4
     - With complementary moves and fixed betas, consecutive updates of a
       target almost cancel, so the power virus leaves the crossbar and the
       accumulators nearly static and the IR analysis underestimates their
       power.
     - serious
     - The virus alternates betas of opposite sign on each target, and the
       workload run checks the toggle activity of the crossbar and
       accumulator nets.
     - ``workload`` power virus with its toggle check of updates, values,
       read-back values and all event data bits.
   * - S5
     - A core reset drops the events in flight, while the accumulators have
       already set ``published`` for them, so the quote engine never sees
       those reprices.
     - serious
     - ``rst_n`` clears ``RUN`` and sets ``CORE_RESET_SEEN``. Software reloads
       ``value`` and ``published`` and resynchronises the quote engine before
       it sets ``RUN`` again.
     - ``core_reset``. Reference model tests (pass).

Review of the outline change
----------------------------

The first full run of the partition grew its outline from 86 x 164 um to
113.4 x 164.16 um, so that it stays under 52% on the final layout, and the die
from about 368 x 352 um to 479.9 x 354.8 um. The changed floorplan was
reviewed in the same way as the plan. Channels (11.976 um), pin sides, the
strip's tracks, the bump count (28 VDD and 27 VSS over the L), the broadcast,
landing and credit paths, and the latency budget were worked through again
without a fault. Two cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With the clock pins in the middle of the hub's south edge, P3's clock
       pin is 470 um away, and a feed of BUFx12 every 60 um reaches it at
       370 ps at SS. With about 270 ps inside the partition, P3's flops see the
       clock near 640 ps, while the top's registers arrive at 420 to 540 ps,
       so the 100 ps core-clock skew across the hierarchy cannot hold.
     - serious
     - The clock pins move to the hub's southeast corner, which puts the
       farthest partition pins (P0 and P3) about 350 um away. The feed runs
       north to the strip and along it with a BUFx12f at most 100 um apart,
       each partition pin is brought to the top registers' mean arrival less
       the partition's insertion delay, and the strip's late registers hang
       on the feed.
     - Top clock stage (arrivals in its log) and the flat skew check across
       the hierarchy, see the run records.
   * - O2
     - At 50.7% the partition stays 1.3 points under its 52% target, so each
       arm is about 5.6 um wider than the target needs.
     - minor
     - The 52% is kept as an upper limit. The spare area holds the setup
       margin of the partition's slowest paths, and the outline is frozen with
       the RTL at 113.4 x 164.16 um.
     - Floorplan check on the final partition layout.

Closure review
--------------

The top's closure changes the grid, the clock feed and the top's duty at the
partitions' inputs. Each change was worked through against the second top
build's reports in the same way, and each fixes a case that failed there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top's M5 VSS straps end 0.153 um below P0's and P1's pin edge. A
       partition pin in a strap pair's shadow can only be reached on M5 from
       below the edge, with no room to turn, and the router leaves 41 spacing
       and end-of-line markers on M3 to M6 there in both builds.
     - serious
     - A pin-access band 2 um deep along every partition's pin edge carries
       no M5 or M6 strap. Its minimum depth, 0.24 um, follows from the pin
       pitch and the M4 and M5 spacing rules (specification, Floorplan).
     - Router markers after detailed route on the third and fourth top
       builds (``llsc_route_third``, ``llsc_route_fourth``), and sign-off
       ``routing`` and ``drc``.
   * - C2
     - Each partition pin is brought to the top registers' mean less the
       midpoint of the view's shortest and longest clock path (267.7 ps), but
       the partition's registers sit 303 ps behind the pin on average, and
       the far copies' pins cannot be made as early as the near ones'. Flat
       timing shows the partitions 40 to 70 ps late against the top, a clk
       spread of 137.7 ps at SS against 100 ps.
     - serious
     - The views measure the partition's mean insertion on its final netlist
       and SPEF, the near pins are delayed to the latest, the top's registers
       follow at their root, and the balance is made again with global-route
       parasitics (specification, Clock distribution).
     - Flat skew check across the hierarchy at SS and FF (``make hier-skew``)
       on the third and fourth top builds (145.3 ps and 90.0 ps at SS).
   * - C3
     - The top's long wire reaches P3's scan inputs with a slew of a few
       hundred ps, while the partition's view gives one setup value taken at a
       BUFx4's slew. The partition's first hold buffer turns that slew into
       several hundred ps, and flat setup misses by 336.8 ps at SS.
     - serious
     - The partition is built for a small inverter at every data input (28 ps
       at SS), and its views carry that slew as ``max_transition`` on every
       input pin (and a BUFx4's slew on ``clk``), so the top's repair buffers long feeds near
       the pins and sign-off holds the top to it (specification, Partition
       input slew).
     - Flat timing (``make hier-timing``) with the slew at every partition
       pin, and sign-off ``electrical`` at the top.
   * - C4
     - Both resets fall together while BIST runs. A first draft of the
       interface specification kept ``ABORTED`` set after both ended
       (``BIST_STATUS`` 0x4); the RTL reads 0. No design can keep it: a reset
       of both domains cannot be told from power-up, when the core's BIST
       busy flag holds a random value, so a kept record would also report
       ``ABORTED`` after some power-ups.
     - minor
     - The interface specification defines a reset of both domains as a
       return of every register to its reset value (``ABORTED`` 0,
       ``CORE_RESET_SEEN`` 1), and software that resets both during BIST
       reloads the tables. The RTL is unchanged.
     - Testbench ``both_reset`` (four trials, either reset leading by up to
       7 cycles, both values of ``ALL``) and the reference model's tests from
       random states.
   * - C5
     - The tree builder's leaf clusters can take in a register far from the
       rest. On the third top build the ``ctl_clk`` reset synchroniser,
       placed by its port at the die's south edge, hung on a leaf 170 um
       away, and its two clock pins saw 137.5 ps of slew at TT against the
       60 ps that sign-off allows.
     - serious
     - Every register clock pin more than 40 um from its leaf driver gets a
       BUFx4 of its own at its group's centre before the tree's slew repair
       (specification, Clock distribution).
     - Sign-off ``clocks`` at the top on the fourth build and its second
       ECO round (``llsc_route_fourth``).
   * - C6
     - The top's hold repair ran before the clock trims at global route,
       which moved the partition pins and the register roots by up to
       30 ps, and the third build signed off hold at +4.3 ps against the
       flow's 25 ps margin. Partition inputs that repair left slow reached
       the partitions at up to 128 ps against 28.26 ps.
     - serious
     - Hold is repaired again after the last trim, a BUFx4 goes beside
       every partition input over 70% of its limit, and the routed
       database gets a cell ECO (slew, setup and hold repair with a route of
       the changed nets alone) before fill.
     - Sign-off ``slack`` and ``electrical`` at the top, and flat timing
       (``make hier-timing``), on the fourth build (``llsc_route_fourth``).
   * - C7
     - The cell ECO's second round sizes its repair buffers before their
       wires exist. On the clean run it put five BUFx2 on ``scan_in[33]``'s
       feed to P3, and the extraction after the round read -10.1 ps at SS.
     - serious
     - A last step after the cell ECO swaps threshold voltages against the
       extracted wires, which changes no wire (two swaps on the clean run).
       Flat timing reads that feed short through P3's hold buffers until
       the fix of C9.
     - Sign-off ``slack`` at the top (+10.2 ps) and ``make hier-timing``
       on the clean run (``llsc_release``).
   * - C8
     - Setup repair at global route takes buffers off long partition feeds
       without holding the pin to its view's limit (``scan_in[33]`` into
       P3 at 303.6 ps against 29.73 ps), and the cell ECO's repair_design,
       which saw no wire on the extracted nets, mended it with BUFx2.
       Two strip nets on the lower layers stayed at 403.6 and 342.9 ps
       once it worked on placement estimates.
     - serious
     - The ECO's repair_design works on placement estimates with the
       extracted wires read again after it, and each load that sizing
       leaves over the limit gets a BUFx6f halfway along its net. Flat
       timing reads the feed short until the fix of C9.
     - ECO logs, sign-off ``electrical`` and ``slack`` at the top, and
       ``make hier-timing`` on ``llsc_release_third``.
   * - C9
     - The top's flow times the partitions through their views, which read
       20.8 to 48.6 ps more slack than flat timing at the partition inputs
       (38.2 to 48.6 ps on the scan inputs). The ECO's setup repair worked
       to 5 ps through the views, and flat timing failed by 14.8 ps on
       ``u_part3/scan_in[1]`` (+33.8 ps through the view).
     - serious
     - The ECO's setup repair and its last Vt pass time partition captures
       with 50 ps more setup uncertainty at the partitions' clock pins;
       the repair sizes and swaps only, since its buffer removal stopped
       the global router (GRT-0703). Driver sizing now follows a load-pin
       miss and takes back a step that gains under 2% of the slew.
     - ``make hier-timing`` on a trial of the ECO on the third clean run's
       routed database and on the fourth clean run (``llsc_view_margin``,
       ``llsc_release_fourth``).
   * - C10
     - The design had two tap masters, ``TAPCELL_ASAP7_75t_L`` in the
       partition and ``TAPCELL_ASAP7_75t_R`` at the top. Sign-off counted
       1,112 untied wells, exactly the partition wells that touch a logic
       cell when only the top's master is taken as a tap, and the pending
       row blamed P1's centre line because sign-off prints only the first
       five places.
     - serious
     - The top places the partition's master, so the design has one.
       The row is gone, and ``make wells-check`` has left ``make
       signoff``.
     - Sign-off ``lvs`` at the top on the fifth clean run
       (``llsc_tap_master``, ``llsc_release_fifth``).
   * - C11
     - The top's cell ECO repaired hold at 15 ps on every endpoint, so it
       gave 445 hold cells to shift paths inside a leaf that global route
       had left at 12 ps on purpose; the top ended with 1,625 hold cells on
       scan inputs on the sixth clean run.
     - minor
     - The ECO repairs shift paths inside a leaf at 9 ps and the rest at
       15 ps.
     - Trial of the ECO stage on the sixth clean run's routed database:
       1,160 on scan inputs, ``--only timing`` and flat timing pass
       (``llsc_hold_margin``). The eighth clean run still misses the target
       of release 1.1 (``llsc_release_eighth``).
