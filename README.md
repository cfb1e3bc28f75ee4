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

![routed top level, fourth build: the four partitions in the two arms of the L, the index macros and top cells in the hub](runs/llsc_route.png)

**Status: not signed off.** The RTL passes its testbench at both levels and is
frozen. The partition passes its whole `signoff run` (SIGNOFF PASS, 28
checks), both on its third layout, on which the top is built, and on a
rebuild from an empty build folder at commit b7a6171, whose figures are
recorded in `runs/signoff.csv`. The top's best build, the fourth (scripts of
commit 2d07206, record `llsc_route_fourth`), routes with no marker, passes
sign-off setup and hold in every mode and corner, and passes the flat skew
check across the hierarchy (90.0 ps at SS against 100 ps). Its whole
sign-off run with `--record` (figures now in `runs/signoff.csv`) ends in
`SIGNOFF OPEN llsc (not signed off)`: every check passes but `lvs`, which is open on the wells `tool:`
row alone, so the top is not signed off. Flat timing still misses the
partition clock pins' slew limit. The one clean `make signoff` of this round (record
`llsc_release_first`) stopped in the top's detailed route and did not reach
the top's sign-off, so release 1.0 has not been made. What is open stands in
`signoff/pending` and under Open items.

The RTL is frozen at commit d181070. After it, an RTL change needs a reason
from a report, a review or a failing test; none was needed since.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/`. Bench, coverage and mutant figures are from sign-off runs on the
RTL (CI reruns them on every commit). Partition figures are from its whole
run on the third layout (`llsc_part_third`, scripts of commit 740e459),
which the top's builds use, with the rebuild of commit b7a6171
(`llsc_part_clean`) beside them. Top figures are from the fourth build
after its second ECO round (`llsc_route_fourth`, scripts of commit 2d07206),
checked with `signoff run --only timing` and the whole run on that build,
and with the project's own checks.

| target | requirement | result | run |
|---|---|---|---|
| throughput, power virus | 1,000 ticks per 1,000 cycles | 1,000 | bench `workload` |
| latency, first event | at most 22 cycles | 19 | bench `latency` |
| merge bursts (2,0), (3,0,0), 16 then 15 empty | 1,000 ticks per 1,000 cycles | 1,000 each | bench `burst` |
| partition setup, every mode | slack at least 0 at 889 ps, SS | +11.3 ps (rebuild +18.3 ps) | `llsc_part_third`, `llsc_part_clean` |
| partition hold, every mode | slack at least 0, SS and FF | +10.1 ps (rebuild +0.3 ps) | `llsc_part_third`, `llsc_part_clean` |
| top setup, every mode | slack at least 0 | +33.3 ps at SS in `func` and `mbist` (third build +30.9 ps) | `llsc_route_fourth` |
| top hold, every mode, SS and FF | slack at least 0 | +11.9 ps at SS, +12.2 ps at FF (third build +4.3 ps) | `llsc_route_fourth` |
| flat timing across the levels | slack at least 0 | setup +15.3 ps at SS, hold +9.7 ps at SS and +10.2 ps at FF | `llsc_route_fourth` (`make hier-timing`) |
| slew at the partitions' input pins (flat) | at most the views' limit (28.26 ps data, 39.17 ps clk at SS; 19.91 and 21.09 ps at FF) | 1 pin over at SS (`u_part2/clk` 39.9 ps); at FF every `clk` pin, 34.4 to 36.1 ps (third build: 44 at SS, worst 128.3 ps) | `llsc_route_fourth` |
| core-clock skew across the hierarchy | at most 100 ps | 90.0 ps at SS, 58.8 ps at FF (third build 145.3 ps) | `llsc_route_fourth` (`make hier-skew`) |
| top clock-pin slew at TT | at most 60 ps (sign-off) | none over after the second ECO round (first round: 2 pins, worst 61.7 ps; third build: 5, worst 137.5 ps); port skew within its limits | `llsc_route_fourth` |
| partition clock skew and port skew | as sign-off sets | 39.7 ps, 13.4 ps | `llsc_part_third` |
| SLVT share | at most 35% | 5.9% of the top's cells | `llsc_route_fourth` |
| static IR drop, partition | 0.5% share | 0.25% VDD, 0.26% VSS | `llsc_part_third` |
| static IR drop, top | 1.9% share | 1.23% VDD, 1.03% VSS (sign-off `ir` passes), worst at P1's supply pins | `llsc_route_fourth` (`ir`) |
| IR at power-virus activity | shares as above | partition 0.256% VDD, 0.257% VSS at the accumulator macros; top 0.935% VDD at P1's pins, 0.780% VSS at P2's; every region within its share, no strap added | `ir_virus` (`make ir-maps` on the fourth build) |
| IR drop summed over the levels | 3% at 1.25 times virus power (2.4% at its power) | 1.49% VDD, 1.30% VSS at 1.25 times virus power | `ir_virus` (fourth build) |
| partition utilization | 52% | 50.8% on the final layout | `llsc_part_third` |
| channels between partitions | at most 12 um | 11.98 um | `make floorplan-final` (second build) |
| top congestion | no overflow | 0 overflow at global route, 0 router markers after detailed route and after each ECO round | `llsc_route_fourth` |
| scan | 8 balanced chains a level | partition 8 x 623 to 624, top 8 x 808 to 809; shift simulation of all 40 chains (26,418 flops) passes on the final netlists | `llsc_route_fourth` (`make scan-sim-top`) |
| memory BIST on the final netlist | under 50,000 cycles | partition, all backgrounds: 40,967; index pair, solid: 40,984; each fault case fails as it must | `llsc_route_fourth` (`make bist-sim-part bist-sim-top`) |
| no unknown control output after reset | Icarus four-state run | passes on the RTL and on the fourth build's top netlist (236 cycles) | `llsc_route_fourth` (`make xsim-top`) |
| DRC, LVS, routing, partition | no marker beyond a stock block's | 0, LVS 7 of 7, 0 router markers | `llsc_part_third`, `llsc_part_clean` |
| DRC, LVS, routing, top | as above | DRC: no marker beyond the stock blocks' (first build: 10,595, each class fixed at its cause since); routing: 0 router markers, no open or short; LVS passes all items but wells, a `tool:` row with `make wells-check` passing | `llsc_route_fourth` |
| hand-off views read back | every view | pass: LEF, Liberty at SS, TT and FF, netlist with SPEF and SDC in nine sessions, GDS with an empty notch | `llsc_route_fourth` (`make views-check`) |
| mutants | 85% of 30, 70% of 20 | partition 90%, 90%; top 86.7%, 95% (26 of 30 and 19 of 20) | `llsc_part_clean`, top whole run |
| coverage | 90% lines and branches | partition 99.57%, 99.48%; top 99.57%, 99.29% | `llsc_part_clean`, top `--only bench,coverage` |
| gatesim on the final netlists | every run from random starts | partition 24 of 24; top 24 of 24 | `llsc_part_clean`, top whole run |

Placed instances, fill and taps left out: 37,330 in the partition's third
layout (29,674 cells from synthesis, the rest scan, clock tree, hold and
repair buffers) and 31,434 standard cells at the top's fourth build, 180,754
in all with the four copies. The specification estimated about 116,000
(25,000 a partition and 16,000 at the top); the partition's hold buffers on
scan paths and the top's 6,687 hold buffers at its clock stage account for
most of the difference.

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
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` at each level (the partition's beside the top's flow, the top's beside the own checks), then the project's own checks below on the final layouts; about six hours; `SIGNOFF_FLAGS=--record` records both runs |
| `make part-gds`, `make top-gds` | a level through synthesis, floorplan, placement, clock tree, routing, ECO, fill and GDS |
| `make part-views`, `make top-views` | hand-off views: abstract LEF, Liberty for SS, TT and FF (a session each), and at the top also netlist, SPEF, GDS and one SDC a mode |
| `make part-early`, `make top-early` | `signoff run --early` on the placed database |
| `make hier-timing`, `hier-skew`, `hier-ir`, `hier-fault` | flat timing of both levels in sta (every mode, SS and FF), core-clock skew across the hierarchy, IR drop summed over the levels, and each on its bad input |
| `make sims` | scan shift, memory BIST and four-state reset simulations, with their failing cases |
| `make ir-maps`, `ir-maps-fault` | static IR drop of both levels at power-virus activity from the bench's workload trace, with maps in `build/ir/maps` |
| `make views-check`, `views-check-fault` | reads every hand-off view back (LEF, Liberty with netlist, SPEF and SDC, GDS) |
| `make vt-share`, `vt-share-fault` | SLVT share over every instance, each partition copy counted |
| `make wells-check`, `wells-check-fault` | every n-well of the partition's and the top's GDS reaches a tap; stands in for sign-off's wells item at the top (a `tool:` row) |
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
| one clean `make signoff` | started twice from an empty build (record `llsc_release_first`); the first was stopped for a top fix found one stage ahead, the second signed the rebuilt partition off as FAIL (hold -1.5 ps, fixed since at commit b7a6171) and was stopped in the top's detailed route when it could no longer finish in the session. A run takes about six hours here, so it must start at the beginning of a session |
| release 1.0 | not made: `signoff run --release` allows nothing open |
| top on the rebuilt partition | the fourth build uses the third partition layout's views; the partition of commit b7a6171 (the one `make` now builds) has not been through the top |
| partition hold margin on inputs | the rebuild signs off hold at +0.3 ps at SS against the flow's estimate of +10.2 ps; flat timing has read hold inside a block 4 to 6 ps worse than alone |
| partition clock pins in flat timing | every partition's `clk` reads 34.4 to 36.1 ps at FF against the view's 21.09 ps, and `u_part2/clk` 39.9 ps at SS against 39.17 ps; sign-off, which reads the pins against the views, passes them. The slew hardly changes with the corner, so the wire from the top's last feed buffer into the partition sets it |
| top LVS, wells | a `tool:` row: sign-off reports 1,116 n-wells without a tap along P1's centre line, where P1 is the same GDS cell in the same orientation as P0, which reports none; `make wells-check` stands in and passes (2,796 n-wells, none without a tap) |
| clock trim at global route | each trim left the partition pins later, and the top's roots followed, about 75 ps later than the clock stage built the tree; it converged on the fourth build but the cause is not found |
| L-shaped die | works through global route in a trial (`llsc_notch_trial`); the top keeps the rectangle with the notch blocked, and the LEF view cuts its obstructions back to the L |
| CI time | 11 min 45 s (`make test` 11 min 41 s) on 10 cores from a clean clone of commit 04cc62d with an empty HOME, the machine otherwise idle, within the 20-minute aim |
| mutant survivors | top: four survivors that the ports cannot show (two partition BIST busy flags while the index engine runs longer, a sub-bank compare chunk that needs a macro fault, the index engine's start guard) and one equivalent control mutant; partition: five, listed in earlier records |
| BIST with all backgrounds on the index pair | 286,720 cycles, not simulated |
| four-state simulation | Icarus 13 does not compile the RTL's variable part-selects of packed arrays, so the reset check runs on Yosys's elaboration of the RTL and on the top netlist |

The pending list for sign-off is `signoff/pending`.
