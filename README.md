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

**Status: not signed off.** The full RTL passes its testbench at both levels and is
frozen. The partition is routed to GDS and signed off: its whole `signoff run`
passes all 27 checks that apply. The top is routed to GDS and views. Its first
build's whole sign-off run passed 20 checks, IR among them, and failed on
clock-pin slew, one hold path, DRC markers of the top's grid and routing, and
the flipped partitions' place in its GDS. The second build (a tree behind every
clock gate, commit 9cfbf09) passes sign-off timing in every mode and corner
(setup +17.5 ps, hold +1.9 ps) and leaves 66 clock pins over the slew limit;
it has not had a whole run. Flat timing across the levels still misses setup on
P3's scan inputs, and the core-clock spread is 137.7 ps at SS (see Open items).

The RTL is frozen at commit d181070. After it, an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/`. Bench figures are from the top's whole sign-off run (`llsc_signoff`,
commit cc2a2e8, the RTL of the freeze); CI reruns the bench on every commit. Partition figures are from its
second whole sign-off run on the layout of commit ea0723a. Top figures are from
the second build (commit 9cfbf09, run `llsc_route_second`) where it was checked,
and otherwise from the first build (commit cc2a2e8) and its whole run.

| target | requirement | result | run |
|---|---|---|---|
| throughput, power virus | 1,000 ticks per 1,000 cycles | 1,000 | bench `workload` |
| latency, first event | at most 22 cycles | 19 | bench `latency` |
| merge bursts (2,0), (3,0,0), 16 then 15 empty | 1,000 ticks per 1,000 cycles | 1,000 each | bench `burst` |
| partition setup, every mode | slack at least 0 at 889 ps, SS | +12.6 ps | `llsc_part_signoff_rebuilt` |
| partition hold, every mode | slack at least 0, SS and FF | +15.3 ps | `llsc_part_signoff_rebuilt` |
| top setup, every mode (top's own timing) | slack at least 0 | +17.5 ps | `llsc_route_second` |
| top hold, every mode, SS and FF | slack at least 0 | +1.9 ps | `llsc_route_second` |
| flat timing across the levels | slack at least 0 | setup -336.8 ps at SS on 5 scan inputs of P3; hold +21.1 ps at SS, +3.0 ps at FF | `llsc_route_second` |
| core-clock skew across the hierarchy | at most 100 ps | 137.7 ps at SS, 92.5 ps at FF (spread over all 26,310 sinks) | `llsc_route_second` |
| top clock-pin slew at TT | at most 60 ps (sign-off) | 66 of 6,471 pins over, worst 152.6 ps | `llsc_route_second` |
| partition clock skew and port skew | as sign-off sets | 35.1 ps, 8.4 ps | `llsc_part_signoff_rebuilt` |
| SLVT share | at most 35% | 17.4% of 178,206 instances (partition 19.6%, top 5.9%) | `llsc_hier` (`make vt-share`) |
| static IR drop, partition | 0.5% share | 0.25% VSS, 0.23% VDD | `llsc_part_signoff_rebuilt` |
| static IR drop, top | 1.9% share | 0.97% VDD, 1.15% VSS (bumps as sources) | `llsc_signoff` (`ir`) |
| IR drop summed over the levels | 3% at 1.25 times virus power (2.4% at its power) | 1.21% VDD, 1.40% VSS | `llsc_hier` (`make hier-ir`) |
| partition utilization | 52% | 51.1% on the final layout | `llsc_part_signoff_rebuilt`, `make floorplan-final` |
| channels between partitions | at most 12 um | 11.98 um | `make floorplan-final` |
| top congestion over the strip | no overflow | none; busiest region the strip's west end (M6 87%) | `llsc_route` |
| scan | 8 balanced chains a level | partition 8 x 623 to 624, top 8 x 808 to 809; shift simulation of all 40 chains passes on the final netlists | `llsc_hier` |
| memory BIST on the final netlist | under 50,000 cycles | partition, all backgrounds: 40,967; index pair, solid: 40,984 | `llsc_hier` |
| no unknown control output after reset | Icarus four-state run | passes on the RTL and on the top's final netlist | `llsc_hier` (`make xsim-top`) |
| DRC, LVS, routing, partition | no marker beyond a stock block's | 0, LVS 7 of 7, 0 router markers | `llsc_part_signoff_rebuilt` |
| DRC, LVS, routing, top | as above | 10,595 DRC markers (M4 width 10,347, M7 and M9 strap width 244), 41 router markers at P0's and P1's pin edge; LVS failed on the flipped partitions (stream since fixed) | `llsc_route`, `llsc_signoff` |
| mutants | 85% of 30, 70% of 20 | partition 90%, 90%; top 83.3% | `llsc_part_signoff_rebuilt`, `llsc_signoff` |
| coverage | 90% lines and branches | partition 99.6%, 99.5%; passes at the top | both sign-off runs, CI |
| gatesim on the final netlists | every run from random starts | 24 of 24 at each level | both sign-off runs |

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
(12 minutes) and the mutants (17.5 minutes) took longest there. The parallel
test has not been timed on an idle machine, so the 20 minutes that CI aims at
is not yet shown to hold.

| target | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` at each level, then the project's own checks below on the final layouts (hours) |
| `make part-gds`, `make top-gds` | a level through synthesis, floorplan, placement, clock tree, routing, ECO, fill and GDS |
| `make part-views`, `make top-views` | hand-off views: abstract LEF, Liberty for SS, TT and FF (a session each), and at the top also netlist, SPEF, GDS and one SDC a mode |
| `make part-early`, `make top-early` | `signoff run --early` on the placed database |
| `make hier-timing`, `hier-skew`, `hier-ir`, `hier-fault` | flat timing of both levels in sta (every mode, SS and FF), core-clock skew across the hierarchy, IR drop summed over the levels, and each on its bad input |
| `make sims` | scan shift, memory BIST and four-state reset simulations, with their failing cases |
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
| top clock slew | the second build's tree behind every gate leaves 66 clock pins over 60 ps at TT (worst 152.6 ps at the `ctl_clk` reset synchroniser); the first build had 5,150 |
| core-clock skew across the hierarchy | 137.7 ps at SS on the second build (92.5 ps at FF): the partitions' flops sit 40 to 70 ps later than the top's mean, more than the views foretold, so the feed's target needs that offset |
| flat timing | P3's scan inputs arrive with a slew that the partition was not built for (-336.8 ps in `func` at SS on the second build); the top must drive the partitions' inputs harder. Hold passes |
| top routing and DRC | 41 spacing markers at P0's and P1's pin edge next to the top's VSS on M5, which the grid must keep further from the edge; 10,347 M4 width markers and 244 M7 and M9 strap-width markers from the top's grid, seen in the first deck run of the top |
| top LVS | the first GDS had P2 and P3 164.16 um too low; with the stream fixed, the second build's lvs fails only on 1,128 n-wells without a tap inside P1's outline, not diagnosed |
| top whole run | the second build has had sign-off timing and LVS only; DRC, IR and the rest ran on the first build |
| top mutants | 83.3% of 30: BIST busy and compare flags that the top's bench cannot see (listed in `signoff/pending`) |
| mutant survivors at the partition | five partition mutants survive that cannot be seen at the top's ports: a configuration response register loading in extra cycles, the partition BIST busy flag's reset (the index engine always runs longer), a BIST write enable stuck at 1 (it rewrites the word already held), and two extra sub-bank macro reads whose data is never used |
| four-state simulation | Icarus 13 does not compile the RTL's variable part-selects of packed arrays, so the reset check runs on Yosys's elaboration of the RTL and on the top netlist |
| BIST with all backgrounds on the index pair | 286,720 cycles, not simulated |
| scan chain order | most hold buffers at both levels sit on scan inputs; reordering the chains along the clock tree would remove most of them |
| ECO stage | it can only swap threshold voltages; an incremental reroute after repair ripped up every net, so a fix that needs a new cell goes upstream |
| `make signoff` | written, and each part run on its own in this session; it has not run from a clean checkout in one piece |

The pending list for sign-off is `signoff/pending`.
