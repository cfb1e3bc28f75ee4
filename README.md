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

![routed top level of the eighth clean run: the four partitions in the two arms of the L under the M9 straps, the index macros and top cells in the hub](runs/llsc_route_eighth.png)

**Status: both levels signed off (eighth clean run).** The eighth clean
`make signoff` (record `llsc_release_eighth`, commit f70d951, 2026-12-28)
built both levels from an empty build folder in one invocation and ran both
sign-offs and every own check on that build. It gives SIGNOFF PASS at
`llsc_part` (28 checks) and at `llsc` (29 checks), and `signoff run
--release` passes at both (29 and 30 checks). Every own check passes on that
build, flat timing across the levels included (+8.8 ps at SS). HEAD differs
from f70d951 in the testbench, the documents and one script whose output on
that build is unchanged, and was not built again. No release has been cut
from this build, so release 1.0.1 is the last release. The pending list
`signoff/pending` holds one target of the deferred area and power work
(release 1.1), the top's hold cells on scan inputs.

## Releases

| release | commit | date | record | state |
|---|---|---|---|---|
| 1.0 | a37584f | 2026-12-27 | `llsc_release_fourth` | partition signed off; top SIGNOFF OPEN on the wells row, so the top went out not signed off and without a release run |
| 1.0.1 | 8d5a4b1 | 2026-12-27 | `llsc_release_fifth` | both levels SIGNOFF PASS, `--release` passes at both; the same partition as 1.0, the top with one tap master |

Each release is built again by `make signoff` at its commit. HEAD differs
from release 1.0.1 in the top's RTL (the merge's run queue, 8c0fdf8, and the
control interface, abb73c9), in the partition's IR feed points, and in the
flow at both levels, which carries the area and power work towards release
1.1: scan chains along the clock tree, hold repair sized to need, partition
views with derated checks, and the top's shared clock branch delays. Release
1.1 waits for the deferred work (Open items).

The RTL is frozen at commit abb73c9, and the partition's RTL has not changed
since commit d181070. Any further RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Every figure comes from the eighth clean run (record `llsc_release_eighth`,
commit f70d951, 2026-12-28), the build of the mended RTL. Sign-off figures are
from `signoff run --record` at each level (`runs/signoff.csv`), the others
from the own checks that `make signoff` ran on the same build. Bench,
coverage and mutant figures are from the sign-off runs on the RTL, which CI
reruns on every commit (coverage and the partition's mutants).

| target | requirement | result | run |
|---|---|---|---|
| throughput, power virus | 1,000 ticks per 1,000 cycles | 1,000 | bench `workload` |
| latency, first event | at most 22 cycles | 19 | bench `latency` |
| merge bursts (2,0), (3,0,0), 16 then 15 empty | 1,000 ticks per 1,000 cycles | 1,000 each | bench `burst` |
| full rate under the interface specification's rule: 16 two-event then 16 empty ticks (6,144 ticks), random 0-, 1- and 2-event ticks held to the rule (6,000), and the deepest run queue the rule allows (17 runs ahead of a push) | `tick_tready` never falls, 1,000 ticks per 1,000 cycles | 1,000 each | bench `burst` |
| partition setup, every mode | slack at least 0 at 889 ps, SS | +12.3 ps | sign-off `slack` |
| partition hold, every mode | slack at least 0, SS and FF | +5.7 ps at SS (`scan_in[7]`, an input budget path), +9.4 ps at FF; inside the partition +34.6 ps at SS (flat check) | sign-off `slack` |
| top setup, every mode | slack at least 0 | +9.3 ps at SS in `func` and `mbist` (`u_part3/scan_out[1]` to `scan_out[33]`, an output budget path), +36.7 ps between registers (`head_tag[0]` to `reprice_data[40]`) | sign-off `slack` |
| top hold, every mode, SS and FF | slack at least 0 | +3.0 ps at SS (`scan_in[6]` into the merge's run queue, an input budget path), +10.0 ps at FF | sign-off `slack` |
| flat timing across the levels | slack at least 0 | setup +8.8 ps at SS in `func` and `mbist`, +231.5 ps at FF; hold +1.7 ps at SS, +9.8 ps at FF | `make hier-timing` |
| slew at the partitions' input pins (flat) | at most the same first cells' slew in the partition alone | every pin within; `clk` 55.9 ps against 74.34 ps at SS, 51.2 ps against 53.35 ps at FF | `make hier-timing` |
| core-clock skew across the hierarchy | at most 100 ps | 88.6 ps at SS, 66.2 ps at FF | `make hier-skew` |
| top clock-pin slew at TT, port skew | at most 60 ps, 44.45 ps | worst clock slew 32.0 ps; port skew 32.7 ps | sign-off `clocks` |
| partition clock skew and port skew | as sign-off sets | 31.5 ps, 11.8 ps | sign-off `clocks` |
| SLVT share | at most 35% | 19.6% of all 163,529 instances | `make vt-share` |
| static IR drop, partition | 0.5% share | 0.187% VDD, 0.198% VSS, fed at the 2,460 points of each net where the top's M7 straps cross its M6 pins | sign-off `ir` |
| static IR drop, top | 1.9% share | 1.23% VDD at P1's supply pins, 1.03% VSS at P2's | sign-off `ir` |
| IR drop summed over the levels | 2.4% at virus power (3% at 1.25 times) | 1.42% VDD, 1.23% VSS | `make hier-ir` |
| IR at power-virus activity, maps | shares as above | partition 0.257% VDD, 0.200% VSS; top 0.930% VDD at P1's pins, 0.928% VSS in the strip under the notch; every pin annotated, every region within its share, no strap added | `make ir-maps` |
| partition utilization | 52% | 48.8% | sign-off `placement`, `make floorplan-final` |
| channels between partitions | at most 12 um | 11.98 um | `make floorplan-final` |
| top congestion | no overflow | 0 overflow at global route; 0 router markers after detailed route and after each ECO round | flow logs |
| scan | 8 balanced chains a level | partition 8 x 623 to 624, top 8 x 851 to 852; shift simulation of all 40 chains (26,761 flops) passes | `make scan-sim-top` |
| memory BIST on the final netlists | under 50,000 cycles | partition, all backgrounds: 40,967; index pair, solid: 40,984; each fault case fails as it must | `make bist-sim-part bist-sim-top` |
| no unknown control output after reset | Icarus four-state run | passes on the RTL and on the top netlist (236 cycles) | `make xsim-top` |
| DRC, LVS, routing, partition | no marker beyond a stock block's | DRC 0 beyond stock, LVS 7 of 7, router 0 | sign-off |
| DRC, LVS, routing, top | as above | DRC 0 beyond stock, LVS 7 of 7 (wells included), router 0 | sign-off |
| hand-off views read back | every view | pass, 14 of 14: LEF of both levels, Liberty at SS, TT and FF, netlist with SPEF and SDC in nine sessions (setup +28.3 ps, hold +22.1 ps in `func` at SS), GDS with an empty notch; each damaged view fails | `make views-check` |
| mutants | 85% of 30, 70% of 20 | partition 90%, 90%; top 86.7%, 95% | sign-off `mutants` |
| coverage | 90% lines and branches | partition 99.57%, 99.48%; top 99.57%, 99.29% | sign-off `coverage` |
| gatesim on the final netlists | every run from random starts | partition 24 of 24; top 24 of 24 | sign-off `gatesim` |

Placed instances, fill and taps left out: 33,710 in the partition and 28,689
standard cells at the top, 163,529 in all with the four copies (`make
vt-share` counts the same). The specification estimated about 116,000
(25,000 a partition and 16,000 at the top). Hold cells account for much of
the difference: 575 in the partition and 2,520 at the top, counted by name in
the final databases.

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

`.ci/run` from a clean clone of commit aacdff9 with an empty HOME passed in
7 min 27 s on an otherwise idle machine, within the 20 minutes that CI aims
at.

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` at each level (the partition's beside the top's flow, the top's beside the own checks), then the project's own checks below on the final layouts, two at a time; 3 h 14 min on the eighth clean run; `SIGNOFF_FLAGS=--record` records both runs |
| `make part-gds`, `make top-gds` | a level through synthesis, floorplan, placement, clock tree, routing, ECO, fill and GDS |
| `make part-views`, `make top-views` | hand-off views: abstract LEF, Liberty for SS, TT and FF (a session each), and at the top also netlist, SPEF, GDS and one SDC a mode |
| `make part-early`, `make top-early` | `signoff run --early` on the placed database |
| `make hier-timing`, `hier-skew`, `hier-ir`, `hier-fault` | flat timing of both levels in sta (every mode, SS and FF), core-clock skew across the hierarchy, IR drop summed over the levels, and each on its bad input |
| `make sims` | scan shift, memory BIST and four-state reset simulations, with their failing cases |
| `make ir-maps`, `ir-maps-fault` | static IR drop of both levels at power-virus activity from the bench's workload trace, with maps in `build/ir/maps`, and each level's cell power at that activity by group (sequential, combinational, clock, leakage) beside the macros at the specification's figures |
| `make views-check`, `views-check-fault` | reads every hand-off view back (LEF, Liberty with netlist, SPEF and SDC, GDS) |
| `make vt-share`, `vt-share-fault` | SLVT share over every instance, each partition copy counted |
| `make wells-check`, `wells-check-fault` | every n-well of the partition's and the top's GDS reaches a tap of any master; run by hand, outside `make signoff` |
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
| release 1.1, area and power | deferred. The flow at HEAD carries the work (records `llsc_release_sixth`, `llsc_release_seventh`, `llsc_clock_power`, `llsc_release_eighth`). On the eighth clean run the top's cells take 14.46 mW at virus activity, under release 1.0's 14.62 mW. Of its 2,520 hold cells at the top, 1,275 lie in chains that end at a scan input, counted by a probe session (78 in the partition by the same count), against fewer than 1,165 asked, so that target misses (`signoff/pending`) |
| partition views against flat timing | the top's flow times the partitions through their views, which carry derated checks on slew tables. View less flat slack lay within 5 ps at all 244 partition inputs compared in `func` at SS and FF (record `llsc_release_sixth`), but only 52 inputs were compared in `shift`. The ECO keeps a margin of 4 ps at the partitions' clock pins plus 21 ps on the scan feeds (record `llsc_view_error`) |
| partition input slew at the top | global route keeps its partition input buffers from repair (5b556d1), and sign-off's `electrical` check and the flat check pass on the eighth clean run. Why the ECO's partition-input step did not catch `u_part3/scan_in[5]` on the seventh clean run is not known |
| cell ECO's repair_design | works on placement estimates, with the extracted wires read again after it; the routed source stops on the router's guides (RSZ-0074). Nets whose routed wire is much longer or more resistive than the estimate are caught only by the sizing and repeater steps after it. Setup repair at global route still takes buffers off long partition feeds. The ECO's setup repair sizes and swaps threshold voltages only, since its buffer removal stopped the global router (GRT-0703) in a trial; a path that needs a new buffer after the route goes back upstream (record `llsc_view_margin`). The ECO's own slack reports keep its 50 ps margin on partition captures, since the SDC read again does not clear a pin's uncertainty; sign-off and the flat check do not have it |
| input hold at sign-off | the partition's worst hold is +5.7 ps at SS on `scan_in[7]`, an input budget path against a BUFx4 driver; inside the partition hold is +34.6 ps, and flat timing reads the real top driver. The top's worst hold is +3.0 ps at SS, also an input budget path (`scan_in[6]` into the merge's run queue) |
| clock trim at global route | each trim leaves the partition pins later and the top's roots follow; it converges, but the cause is not found |
| partition IR feed points | sign-off takes u_part0's points, whose outermost feed lies farthest from the partition's edge; the other three copies' points were not analysed |
| L-shaped die | works through global route in a trial (`llsc_notch_trial`); the top keeps the rectangle with the notch blocked, and the LEF view cuts its obstructions back to the L |
| mutant survivors | top, on the eighth clean run: four survivors that the ports cannot show (a partition port's BIST busy flag and a partition's BIST busy flag while the index engine runs longer, a sub-bank compare chunk that needs a macro fault, the index engine's start guard) and one control mutant that changes nothing (`if (start_access)` held true in the logic of `run_clear_q`, whose value needs a write that starts), which the proof did not decide; partition: five, listed in earlier records |
| reset of both domains in the testbench | in the `both_reset` cases where one reset leads by 8 cycles and the control reset lasts 4 cycles, the two resets touch without overlapping, which the interface specification's "low at the same time" does not strictly cover; the design gives `FLAGS` = 1 there too |
| BIST with all backgrounds on the index pair | 286,720 cycles, not simulated |
| Murphi models | the merge model is kept at a reduced size (3 runs); `make model` needs rumur, which this machine lacks, so it was not run |
| four-state simulation | Icarus 13 does not compile the RTL's variable part-selects of packed arrays, so the reset check runs on Yosys's elaboration of the RTL and on the top netlist |

The pending list for sign-off is `signoff/pending`.
