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

![routed top level: the four partitions in the two arms of the L, the index macros and top cells in the hub](runs/llsc_route.png)

**Status: not signed off.** The RTL passes its testbench at both levels and is
frozen. The partition's third layout (rebuilt for the top's DRC and input
slew) passes its whole `signoff run`: SIGNOFF PASS, 28 checks. The top's third
build (commit 480916c) routes with no router marker and passes sign-off
setup and hold in every mode and corner; it has not had a whole sign-off run.
It still misses the partitions' input slew limits on 44 pins, the core-clock
spread across the hierarchy (145.3 ps at SS against 100 ps) and one flat hold
path by 0.8 ps, and its DRC and LVS runs are listed below. One clean `make
signoff` in one piece has not been run. The misses stand in `signoff/pending`
and under Open items.

The RTL is frozen at commit d181070. After it, an RTL change needs a reason
from a report, a review or a failing test; none was needed since.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/`. Bench, coverage and mutant figures are from sign-off runs on the RTL
at commit 88d5995 (CI reruns them on every commit). Partition
figures are from its whole run on the third layout (`llsc_part_third`, scripts
of commit 740e459). Top figures are from the third build (`llsc_route_third`,
scripts of commit 480916c) with the third partition layout's views, checked
with `signoff run --only` by group and the project's flat checks, since a
whole top run did not fit the session. Figures marked second build come from `llsc_route_second`.

| target | requirement | result | run |
|---|---|---|---|
| throughput, power virus | 1,000 ticks per 1,000 cycles | 1,000 | bench `workload` |
| latency, first event | at most 22 cycles | 19 | bench `latency` |
| merge bursts (2,0), (3,0,0), 16 then 15 empty | 1,000 ticks per 1,000 cycles | 1,000 each | bench `burst` |
| partition setup, every mode | slack at least 0 at 889 ps, SS | +11.3 ps | `llsc_part_third` |
| partition hold, every mode | slack at least 0, SS and FF | +10.1 ps | `llsc_part_third` |
| top setup, every mode (top's own timing) | slack at least 0 | +30.9 ps (second build +17.5 ps) | `llsc_route_third` |
| top hold, every mode, SS and FF | slack at least 0 | +4.3 ps (second build +1.9 ps) | `llsc_route_third` |
| flat timing across the levels | slack at least 0 | setup +15.3 ps at SS; hold -0.8 ps at SS on one path (scan input into the sequence table), +4.3 ps at FF | `llsc_route_third` (`make hier-timing`) |
| slew at the partitions' input pins (flat) | at most the views' limit (28.26 ps data, 39.17 ps clk at SS) | 44 of 260 pins over at SS, worst 128.3 ps at P3's `scan_in[7]` (second build: 251, worst 945.7 ps) | `llsc_route_third` |
| core-clock skew across the hierarchy | at most 100 ps | 145.3 ps at SS, 89.1 ps at FF; level means within 17 ps, the miss is top branches hung on the partition feed | `llsc_route_third` (`make hier-skew`) |
| top clock-pin slew at TT | at most 60 ps (sign-off) | 5 of 6,471 pins over, worst 137.5 ps at the `ctl_clk` reset synchroniser (second build: 66, worst 152.6 ps); port skew 33.0 ps within its 44.45 ps | `llsc_route_third` |
| partition clock skew and port skew | as sign-off sets | 39.7 ps, 13.4 ps | `llsc_part_third` |
| SLVT share | at most 35% | top 5.8% of the top's cells at the clock stage; 17.4% of 178,206 instances on the second build | `llsc_route_third`, `llsc_hier` |
| static IR drop, partition | 0.5% share | 0.26% | `llsc_part_third` |
| static IR drop, top | 1.9% share | 1.23% and 1.03% on the two rails, worst at P1's supply pins (M7 and M9 narrower, same metal) | `llsc_route_third` (`ir`) |
| IR at power-virus activity | shares as above | partition 0.245% VDD, 0.249% VSS; top 0.736%, 0.869% (previous partition layout, second top build) | `ir_virus` (`make ir-maps`) |
| IR drop summed over the levels | 3% at 1.25 times virus power (2.4% at its power) | 1.23% VDD, 1.40% VSS at 1.25 times virus power | `ir_virus` |
| partition utilization | 52% | 50.8% on the final layout | `llsc_part_third` |
| channels between partitions | at most 12 um | 11.98 um | `make floorplan-final` (second build) |
| top congestion | no overflow | 0 overflow at global route, 0 router markers after detailed route | `llsc_route_third` |
| scan | 8 balanced chains a level | partition 8 x 623 to 624, top 8 x 808 to 809; shift simulation of all 40 chains passes on the second build's netlists | `llsc_hier` |
| memory BIST on the final netlist | under 50,000 cycles | partition, all backgrounds: 40,967; index pair, solid: 40,984 (second build's netlists) | `llsc_hier` |
| no unknown control output after reset | Icarus four-state run | passes on the RTL and on the second build's top netlist | `llsc_hier` (`make xsim-top`) |
| DRC, LVS, routing, partition | no marker beyond a stock block's | 0, LVS 7 of 7, 0 router markers | `llsc_part_third` |
| DRC, LVS, routing, top | as above | 0 router markers (41 before); LVS passes all but wells: 1,116 n-wells reported without a tap along P1's centre line, not diagnosed; the DRC run did not finish in the session | `llsc_route_third` |
| mutants | 85% of 30, 70% of 20 | partition 90%, 90%; top 86.7%, 95% | `llsc_part_third`, top `--only mutants` on the bench of commit 88d5995 |
| coverage | 90% lines and branches | partition 99.57%, 99.48%; top 99.57%, 99.29% | `llsc_part_third`, top `--only bench,coverage` |
| gatesim on the final netlists | every run from random starts | partition 24 of 24; top not run on the third build | `llsc_part_third` |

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

Run one after another, the parts took 24 minutes at commit a9bba63 from a
clean clone with an empty HOME on an otherwise idle machine. Side by side,
from a clean clone of commit 157b65a with this Makefile and an empty HOME,
they took 21 min 22 s on 7 of the 15 cores while place-and-route runs kept
the machine busy (load average about 25). The partition's global placement
(12 minutes) and the mutants (17.5 minutes) took longest there. From a clean
clone of commit f02c341 with an empty HOME, `.ci/run` passed in 11 min 49 s on
10 of the 15 cores, with one other place-and-route job on the machine, within
the 20 minutes that CI aims at. It has not been timed on a wholly idle
machine.

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` at each level, then the project's own checks below on the final layouts (hours) |
| `make part-gds`, `make top-gds` | a level through synthesis, floorplan, placement, clock tree, routing, ECO, fill and GDS |
| `make part-views`, `make top-views` | hand-off views: abstract LEF, Liberty for SS, TT and FF (a session each), and at the top also netlist, SPEF, GDS and one SDC a mode |
| `make part-early`, `make top-early` | `signoff run --early` on the placed database |
| `make hier-timing`, `hier-skew`, `hier-ir`, `hier-fault` | flat timing of both levels in sta (every mode, SS and FF), core-clock skew across the hierarchy, IR drop summed over the levels, and each on its bad input |
| `make sims` | scan shift, memory BIST and four-state reset simulations, with their failing cases |
| `make ir-maps`, `ir-maps-fault` | static IR drop of both levels at power-virus activity from the bench's workload trace, with maps in `build/ir/maps` |
| `make views-check`, `views-check-fault` | reads every hand-off view back (LEF, Liberty with netlist, SPEF and SDC, GDS) |
| `make vt-share`, `vt-share-fault` | SLVT share over every instance, each partition copy counted |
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
| one clean `make signoff` | not run in one piece; the partition's layout and the top's third build were made stage by stage in one session, and the top had sign-off by groups only |
| top whole sign-off run | the third build had `--only timing`, `--only lvs,routing,ir,grid,power,placement,macros` and `--only drc` (the last did not finish: 134 of its 500 windows had run when this commit was made) |
| partition input slew at the top | 44 partition input pins over the views' limit at SS on the third build (worst 128.3 ps against 28.26 ps at P3's `scan_in[7]`); the buffer step beside each slow pin is in the global-route stage, tried on this build's database only |
| core-clock skew across the hierarchy | 145.3 ps at SS (89.1 ps at FF) on the third build: level means within 17 ps, but branches moved onto the partition feed missed the roots' trim, and P2's pin sits 32 ps behind P0's; the trim now follows moved branches and runs again after repair, not yet in a build |
| flat hold | -0.8 ps at SS on one scan input into the sequence table; sign-off hold at the top is +4.3 ps, under the aimed margin because the clock trims came after hold repair |
| top clock slew | 5 clock pins of the `ctl_clk` reset synchroniser at up to 137.5 ps at TT |
| top LVS | wells: 1,116 n-wells reported without a tap, all at x = 183.18 um (P1's centre line) on P1's rows, in the second and third builds alike; the merged GDS shows P1's rows with continuous n-wells that hold the partition's taps, and P1 passes alone; not diagnosed |
| ECO stage | it still only swaps threshold voltages in the flow; procedures that insert and resize cells and reroute only the changed nets are being developed (`flow/lib/eco_route.tcl`, not yet in the flow) |
| L-shaped die | works through global route in a trial (`llsc_notch_trial`); the top keeps the rectangle with the notch blocked, and the LEF view cuts its obstructions back to the L |
| hand-off views | `make views-check` reads every view back; on the second build it found four faults, fixed since (the top Liberty's clock insertion, a blockage shape in the notch of the GDS, fill cells in the netlist, the LEF's notch); not yet run on the third build |
| IR at virus activity | `make ir-maps` ran on the previous partition layout and the second build (all within the shares, no strap added); not yet on the third build, whose M7 and M9 straps changed |
| BIST, scan and four-state runs | passed on the second build's netlists; not rerun on the third build |
| CI time | 11 min 49 s on 10 cores from a clean clone of commit f02c341 (one other job running); not timed on a wholly idle machine |
| mutant survivors | top: four survivors that the ports cannot show (two partition BIST busy flags while the index engine runs longer, a sub-bank compare chunk that needs a macro fault, the index engine's start guard) and one equivalent control mutant; partition: five, listed in earlier records |
| BIST with all backgrounds on the index pair | 286,720 cycles, not simulated |
| four-state simulation | Icarus 13 does not compile the RTL's variable part-selects of packed arrays, so the reset check runs on Yosys's elaboration of the RTL and on the top netlist |

The pending list for sign-off is `signoff/pending`.
