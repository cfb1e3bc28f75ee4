# Bocholt-LLSC

Bocholt-LLSC is the lead-lag signal combiner of a market-making ASIC. It takes
market-data ticks on a 64-bit AXI4-Stream, looks up the quoted instruments that
each source instrument leads, scales the move by a per-edge beta in four
multiply lanes per partition, adds the result into a saturating per-target
accumulator, and sends a reprice event to the quote engine when a target has
moved by its threshold since it was last published. It is built in ASAP7 at
1.125 GHz as a top level, `llsc`, with four hardened copies of the partition
`llsc_part` and 26 SRAM macros, and is configured over AXI4-Lite at half the
core clock.

![routed top level of the clean run: the four partitions in the two arms of the L, the index macros and top cells in the hub](runs/llsc_route.png)

**Status: both levels signed off, release 1.0.1.** The RTL passes its
testbench at both levels and is frozen. The fifth clean `make signoff`
(record `llsc_release_fifth`, commit 8d5a4b1, 2026-12-27) built both levels
from an empty build folder in one invocation and ran both sign-offs and every
own check on that one build. It gives SIGNOFF PASS at `llsc_part` (28 checks)
and at `llsc` (29 checks), and `signoff run --release` passes at both
levels on the same build (SIGNOFF PASS, 29 and 30 checks). Every own check passes, flat timing across
the levels included (+8.5 ps at SS). The top's last open item, `lvs` wells,
came from the design's two tap masters (record `llsc_tap_master`): the top now
places the partition's `TAPCELL_ASAP7_75t_L`, and its layout is otherwise
release 1.0's. The pending list `signoff/pending` was empty for release 1.0.1;
at HEAD it lists the two release-1.1 targets that the sixth and seventh clean
runs missed.

## Releases

| release | commit | date | record | state |
|---|---|---|---|---|
| 1.0 | a37584f | 2026-12-27 | `llsc_release_fourth` | partition signed off; top SIGNOFF OPEN on the wells row, so the top went out not signed off and without a release run |
| 1.0.1 | 8d5a4b1 | 2026-12-27 | `llsc_release_fifth` | both levels SIGNOFF PASS, `--release` passes at both; the same partition as 1.0, the top with one tap master |

Each release is built again by `make signoff` at its commit. HEAD carries the
work towards release 1.1 (Open items), which changes the flow at both levels:
`make` at HEAD builds a different layout from 1.0.1's. The sixth clean `make
signoff` (record `llsc_release_sixth`, commit c838788, 2026-12-27) built that
flow in one invocation: SIGNOFF PASS at both levels (28 and 29 checks),
`--release` passes at both (29 and 30), and every own check passes, with 162,311
placed instances against 182,720. No release was cut from it, since two of
its targets miss: the top keeps 1,625 hold cells on scan inputs (1,165 asked)
and its cells take 14.68 mW at virus activity (14.62 mW in release 1.0). HEAD
changes the top's ECO after that run, which a trial shows at 1,160; both
misses stand in `signoff/pending`. The seventh clean `make signoff` (record
`llsc_release_seventh`, commit ebbdefe, 2026-12-28) built the ECO change and
the top's delay chains grown at their head: the partition's layout is the
sixth run's (SIGNOFF PASS, `--release` PASS), and the top keeps 1,180 hold
cells on scan inputs and is SIGNOFF FAIL on sign-off's `electrical` check at one
partition input (28 checks pass), whose pin buffer global route's repair had
removed. HEAD fixes that
(5b556d1) and shares the top's branch delays in the clock tree (78bc25a), 197
delay buffers at the clock stage instead of 701 in a trial (record
`llsc_clock_power`); neither has been in a clean run.

The RTL is frozen at commit d181070. After it, an RTL change needs a reason
from a report, a review or a failing test; none was needed since.

## Targets and results

Every figure comes from the fifth clean run (record `llsc_release_fifth`,
commit 8d5a4b1, 2026-12-27), the build of release 1.0.1, unless its row names
another run. Its partition is release 1.0's layout, and its top differs from
release 1.0's only in the masters of the taps and fill cells, so its figures
match release 1.0's but for the wells. Sign-off figures are from `signoff run
--record` at each level (`runs/signoff.csv`), the others from the own checks
that `make signoff` ran on the same build. Bench, coverage and mutant figures
are from the sign-off runs on the RTL, which CI reruns on every commit.

| target | requirement | result | run |
|---|---|---|---|
| throughput, power virus | 1,000 ticks per 1,000 cycles | 1,000 | bench `workload` |
| latency, first event | at most 22 cycles | 19 | bench `latency` |
| merge bursts (2,0), (3,0,0), 16 then 15 empty | 1,000 ticks per 1,000 cycles | 1,000 each | bench `burst` |
| partition setup, every mode | slack at least 0 at 889 ps, SS | +18.3 ps | sign-off `slack` |
| partition hold, every mode | slack at least 0, SS and FF | +0.3 ps at SS (`scan_in[7]`, an input budget path), +2.6 ps at FF; inside the partition +34.6 ps | sign-off `slack` |
| top setup, every mode | slack at least 0 | +12.1 ps at SS in `func` and `mbist` (`head_tag[0]` to `reprice_data[58]`) | sign-off `slack` |
| top hold, every mode, SS and FF | slack at least 0 | +25.3 ps at SS, +15.6 ps at FF | sign-off `slack` |
| flat timing across the levels | slack at least 0 | setup +8.5 ps at SS in `func` and `mbist` (`scan_in[33]` into P3 through two of its hold buffers), +231.2 ps at FF; hold +33.4 ps at SS, +11.6 ps at FF | `make hier-timing` |
| slew at the partitions' input pins (flat) | at most the same first cells' slew in the partition alone | every pin within; `clk` 42.6 ps against 58.59 ps at SS, 38.7 ps against 40.98 ps at FF | `make hier-timing` |
| core-clock skew across the hierarchy | at most 100 ps | 93.2 ps at SS, 62.6 ps at FF | `make hier-skew` |
| top clock-pin slew at TT, port skew | at most 60 ps, 44.45 ps | worst clock slew 46.1 ps; port skew 31.4 ps | sign-off `clocks` |
| partition clock skew and port skew | as sign-off sets | 34.0 ps, 10.7 ps | sign-off `clocks` |
| SLVT share | at most 35% | 17.2% of all 182,720 instances | `make vt-share` |
| static IR drop, partition | 0.5% share | 0.245% VDD, 0.257% VSS | sign-off `ir` |
| static IR drop, top | 1.9% share | 1.23% VDD, 1.03% VSS, worst at P1's and P2's supply pins | sign-off `ir` |
| IR drop summed over the levels | 2.4% at virus power (3% at 1.25 times) | 1.48% VDD, 1.29% VSS | `make hier-ir` |
| IR at power-virus activity, maps | shares as above | partition 0.256% VDD, 0.257% VSS at the accumulator macros; top 0.934% VDD at P1's pins, 0.780% VSS at P2's; every pin annotated, every region within its share, no strap added | `make ir-maps` |
| partition utilization | 52% | 51.3% | sign-off `placement` |
| channels between partitions | at most 12 um | 11.98 um | `make floorplan-final` |
| top congestion | no overflow | 0 overflow at global route; 0 router markers after detailed route and after each ECO round; no slew or capacitance miss after the ECO | flow logs |
| scan | 8 balanced chains a level | partition 8 x 623 to 624, top 8 x 808 to 809; shift simulation of all 40 chains (26,418 flops) passes | `make scan-sim-top` |
| memory BIST on the final netlists | under 50,000 cycles | partition, all backgrounds: 40,967; index pair, solid: 40,984; each fault case fails as it must | `make bist-sim-part bist-sim-top` |
| no unknown control output after reset | Icarus four-state run | passes on the RTL and on the top netlist (236 cycles) | `make xsim-top` |
| DRC, LVS, routing, partition | no marker beyond a stock block's | DRC 0 beyond stock, LVS 7 of 7, router 0 | sign-off |
| DRC, LVS, routing, top | as above | DRC 0 beyond stock, router 0, LVS 7 of 7, wells included | sign-off |
| hand-off views read back | every view | pass, 14 of 14: LEF of both levels, Liberty at SS, TT and FF, netlist with SPEF and SDC in nine sessions (setup +12.1 ps, hold +22.2 ps in `func` at SS), GDS with an empty notch; each damaged view fails | `make views-check` |
| mutants | 85% of 30, 70% of 20 | partition 90%, 90%; top 86.7%, 95% | sign-off `mutants` |
| coverage | 90% lines and branches | partition 99.57%, 99.48%; top 99.57%, 99.29% | sign-off `coverage` |
| gatesim on the final netlists | every run from random starts | partition 24 of 24; top 24 of 24 | sign-off `gatesim` |

Placed instances, fill and taps left out: 37,841 in the partition and 31,356
standard cells at the top, 182,720 in all with the four copies. The
specification estimated about 116,000 (25,000 a partition and 16,000 at the
top). Hold cells account for most of the difference: counted in the final
databases, 4,707 in the partition (4,279 of them on scan inputs) and 6,898 at
the top (6,311 on scan inputs). The repair log's count of inserted hold
buffers gives far fewer (250 at the partition's clock stage, 1,165 at the
top's) than the databases hold (record `llsc_hold_margin`).

## Building and testing

The test command, which `.ci/run` calls, is

    make test

It runs the reference model's tests, `signoff run --only
lock,design,bench,coverage` on both levels, the partition's mutants in a
sign-off run of their own, the partition's flow through placement, `signoff
run --early` on each level, and the floorplan and scan check with its
damaged-input case. These parts run side by side under `make -k -j 10`. Each
sign-off run has its own output folder and thread count (`BENCH_THREADS`,
`MUTANT_THREADS`, `EARLY_THREADS`) and writes its log to `build/ci/logs/`. A
part that fails prints the tail of its log, and `make test` fails once the
other parts have finished.

Run one after another, the parts took 24 minutes at commit a9bba63. Side by
side, `.ci/run` from a clean clone of commit c259533 with an empty HOME
passed in 9 min 48 s on an otherwise idle machine, and from a clean clone of
commit 8700749 in 10 min 34 s beside a place-and-route run on four cores, from b0b97f6 in 11 min 2 s on an idle machine, from 7b82071 in 10 min 59 s, from 1731483 in 10 min 8 s, from f51ebda
in 15 min 38 s beside a top ECO trial and a top sign-off run, from ebbdefe in
10 min 52 s beside two top global-route runs, and from 0bdda01 in 11 min 51 s
beside a top clock-stage trial,
within the 20 minutes that CI aims at.

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` at each level (the partition's beside the top's flow, the top's beside the own checks), then the project's own checks below on the final layouts, two at a time; 5 h 26 min on the fourth clean run; `SIGNOFF_FLAGS=--record` records both runs |
| `make part-gds`, `make top-gds` | a level through synthesis, floorplan, placement, clock tree, routing, ECO, fill and GDS |
| `make part-views`, `make top-views` | hand-off views: abstract LEF, Liberty for SS, TT and FF (a session each), and at the top also netlist, SPEF, GDS and one SDC a mode |
| `make part-early`, `make top-early` | `signoff run --early` on the placed database |
| `make hier-timing`, `hier-skew`, `hier-ir`, `hier-fault` | flat timing of both levels in sta (every mode, SS and FF), core-clock skew across the hierarchy, IR drop summed over the levels, and each on its bad input |
| `make sims` | scan shift, memory BIST and four-state reset simulations, with their failing cases |
| `make ir-maps`, `ir-maps-fault` | static IR drop of both levels at power-virus activity from the bench's workload trace, with maps in `build/ir/maps`, and each level's cell power at that activity by group (sequential, combinational, clock, leakage) beside the macros at the specification's figures |
| `make views-check`, `views-check-fault` | reads every hand-off view back (LEF, Liberty with netlist, SPEF and SDC, GDS) |
| `make vt-share`, `vt-share-fault` | SLVT share over every instance, each partition copy counted |
| `make wells-check`, `wells-check-fault` | every n-well of the partition's and the top's GDS reaches a tap of any master; run by hand, and no longer part of `make signoff` since sign-off's own wells item passes at the top |
| `make floorplan-check`, `floorplan-final` | floorplan and scan targets (utilization, channels, pins, macros, chains) |
| `make model` | Murphi models of the merge and the sub-bank pipeline (needs rumur; outside CI) |

Build outputs go to `build/`, which may be a link to a cache folder.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and
OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, the ASAP7 platform under `$FLOW_HOME`,
Python 3 with pytest, and rumur for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | interface specification, design specification (floorplan, clocking, power), integration notes, design review |
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchroniser wrappers, BIST engines), `part/`, `top/`, `macro_models/` (own simulation models of the three macros) |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and its tests, Murphi protocol models |
| `sdc/` | constraints by level and mode |
| `flow/` | Tcl flow library and the per-level flow, driven by make |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks beside `signoff` |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs that the project's own checks are tested with |

## Open items

| item | state |
|---|---|
| flat timing | closed on the fourth and fifth clean runs (+8.5 ps at SS). The top's flow times the partitions through their views, which read 20.8 to 48.6 ps more slack than flat timing at the partition inputs; the ECO's setup repair therefore works with 50 ps more uncertainty at the partitions' clock pins (record `llsc_view_margin`). The views' own error is not fixed on release 1.0.1; record `llsc_view_error` finds it in the derates that the timing model leaves out and, on the scan inputs, in the launch reference. At HEAD the views carry derated checks on slew tables and the ECO's margin is 4 ps at the clock pins plus 21 ps on the scan feeds (record `llsc_view_error`). On the sixth clean run with them, view less flat slack lies within 5 ps at all 244 partition inputs compared in `func` at SS and FF, and flat timing passes at +9.2 ps (record `llsc_release_sixth`); in `shift` the probe compared 52 inputs only |
| release 1.1, area and power | in progress. Chains along the clock tree, hold repair sized to need, views with derated checks and the ECO margin cut to 4 ps plus 21 ps on the scan feeds were built through both levels on the sixth clean run (record `llsc_release_sixth`, commit c838788): SIGNOFF PASS at both levels, `--release` PASS at both, all own checks PASS; partition 33,710 placed (575 hold cells, 75 on scan inputs), top 27,471 (2,850, 1,625 on scan inputs), setup +12.3 / +13.6 ps, partition input hold +5.7 ps, flat +9.2 ps, skew 84.9 ps; view less flat slack within 5 ps at every partition input in `func` at SS and FF. Two targets miss on that run: top hold cells on scan inputs (1,625, fewer than 1,165 asked) and top cell power at virus activity (14.68 mW against 14.62 mW). The power lies in the top's clock delay buffers, 2.13 mW against 2.02 mW; they come from the clock stage's branch balancing, which put a chain in front of every early branch (record `llsc_clock_power`; the earlier reading, the partition's later insertion, moved the target but not the count). The seventh clean run (record `llsc_release_seventh`, commit ebbdefe) built the ECO's leaf split (attempt 2 on the hold cells, 1,160 in a trial on the sixth run's route) and the delay chains grown at their head (attempt 2 on power): 1,180 hold cells on scan inputs, since its clock stage left the `clk` registers 16.3 ps past their target, top cells at 14.61 mW at virus activity (0.01 mW under release 1.0), and a sign-off `electrical` FAIL at `u_part3/scan_in[5]` (26.9 ps against 24.1 ps at SS), whose pin buffer global route's setup repair had removed. HEAD (attempt 3) keeps the pin buffers from repair (5b556d1), stops the roots within half a step of the target, and puts each round's branch delay in front of the highest tree buffer whose branches are all early (78bc25a): in a trial on the sixth run's placement, 197 delay buffers instead of 701 and 1.05 mW less clock power at the clock stage, and 1.13 mW less and 1,087 hold cells on scan inputs against the seventh run's 1,180 at global route; the trial stopped at detailed route, so its final figures were not read. The leaf margin of 9 ps at the clock and global-route stages saved seven hold cells in a trial and was not kept. Both misses stand in `signoff/pending` with their figures. Release 1.1 waits for a clean run at HEAD |
| partition input slew at the top | the seventh clean run fails sign-off's `electrical` check and the flat check's slew item at `u_part3/scan_in[5]`; fixed at HEAD (5b556d1) by keeping global route's partition input buffers from its repair, not yet in a clean run. The ECO's partition-input step did not catch the pin (record `llsc_release_seventh`), and why was not found |
| clean `make signoff` in one piece | done on the fourth and fifth clean runs, each in one invocation from an empty build folder; the fifth ran without a stop (record `llsc_release_fifth`). `make wells-check` has left `make signoff` since, so `make signoff` at HEAD runs one own check and its fault case fewer |
| own checks under `make signoff` | run two at a time beside the top's sign-off since commit a37584f; the IR sum comes last and read both reports on the fourth clean run |
| cell ECO's repair_design | works on placement estimates, with the extracted wires read again after it; the routed source stops on the router's guides (RSZ-0074). Nets whose routed wire is much longer or more resistive than the estimate are caught only by the sizing and repeater steps after it. Setup repair at global route still takes buffers off long partition feeds. The ECO's setup repair sizes and swaps threshold voltages only, since its buffer removal stopped the global router (GRT-0703) in a trial; a path that needs a new buffer after the route goes back upstream (record `llsc_view_margin`). The ECO's own slack reports keep its 50 ps margin on partition captures, since the SDC read again does not clear a pin's uncertainty; sign-off and the flat check do not have it |
| partition input hold at sign-off | +0.3 ps at SS on `scan_in[7]` in release 1.0.1 and +5.7 ps on the sixth clean run at HEAD's flow, an input budget path against a BUFx4 driver; inside the partition hold is +34.6 ps in 1.0.1, and flat timing reads the real top driver |
| clock trim at global route | each trim leaves the partition pins later and the top's roots follow; it converges, but the cause is not found |
| L-shaped die | works through global route in a trial (`llsc_notch_trial`); the top keeps the rectangle with the notch blocked, and the LEF view cuts its obstructions back to the L |
| CI time | 9 min 48 s from a clean clone of commit c259533 with an empty HOME on an otherwise idle machine, 10 min 34 s at 8700749 beside a place-and-route run, 11 min 2 s at b0b97f6 on an idle machine, 10 min 59 s at 7b82071 beside the top's release run, 10 min 8 s at 1731483 on an idle machine, 15 min 38 s at f51ebda beside a top ECO trial and a top sign-off run, 10 min 52 s at ebbdefe and 11 min 51 s at 0bdda01, within the 20-minute aim |
| mutant survivors | top: four survivors that the ports cannot show (two partition BIST busy flags while the index engine runs longer, a sub-bank compare chunk that needs a macro fault, the index engine's start guard) and one equivalent control mutant; partition: five, listed in earlier records |
| BIST with all backgrounds on the index pair | 286,720 cycles, not simulated |
| four-state simulation | Icarus 13 does not compile the RTL's variable part-selects of packed arrays, so the reset check runs on Yosys's elaboration of the RTL and on the top netlist |

The pending list for sign-off is `signoff/pending`.
