# Bocholt-LLSC
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 8
PYTHON ?= python3

# The partition's file comes first, since the top's uses its definitions.
include flow/llsc_part.mk $(filter-out flow/llsc_part.mk,$(sort $(wildcard flow/*.mk)))
-include model/model.mk

.PHONY: help test test-parts test-model ci bench bench-part bench-part-mutants bench-top early early-part top-early-synth \
  floorplan-check floorplan-check-fault

help:
	@echo "make test       what CI runs"
	@echo "make bench      signoff bench at both levels"
	@echo "make part-place partition through placement"
	@echo "make model      Murphi protocol models (needs rumur)"

# Thread counts for the parts that CI runs side by side on 15 cores. The flow's openroad sessions take the 8
# threads that the flow library sets.
TEST_JOBS ?= 10
BENCH_THREADS ?= 3
MUTANT_THREADS ?= 12
EARLY_THREADS ?= 4

# A long part writes its own log, printing the verdict line when it passes and the log's tail when it fails.
TEST_LOGS := build/ci/logs
define logged
@mkdir -p $(TEST_LOGS); start=$$(date +%s); \
if { $(COMMAND); } > $(TEST_LOGS)/$@.log 2>&1; then \
  echo "$@: $$(tail -1 $(TEST_LOGS)/$@.log | sed 's/; not run:.*//') ($$(( $$(date +%s) - start )) s)"; \
else \
  tail -40 $(TEST_LOGS)/$@.log; echo "$@ FAILED after $$(( $$(date +%s) - start )) s, log in $(TEST_LOGS)/$@.log"; exit 1; \
fi
endef

# bench at both levels, coverage since the RTL freeze, mutants at the partition
# The partition's mutants get a run of their own, so that they start with the benches and not after them.
# They take longest, so they get the most threads.
bench: bench-part bench-part-mutants bench-top

bench-part: COMMAND = signoff run signoff/llsc_part.toml --only lock,design,bench,coverage -j $(BENCH_THREADS) \
  --out build/ci/part-bench
bench-part-mutants: COMMAND = signoff run signoff/llsc_part.toml --only mutants -j $(MUTANT_THREADS) \
  --out build/ci/part-mutants
bench-top: COMMAND = signoff run signoff/llsc.toml --only lock,design,bench,coverage -j $(BENCH_THREADS) --out build/ci/top-bench

bench-part bench-part-mutants bench-top:
	$(logged)

# Constraints and taps before routing: the partition on its placed database, the top on its netlist,
# since CI places only the partition.
early: early-part top-early-synth

early-part: COMMAND = signoff run signoff/llsc_part.toml --early $(PART_BUILD)/place.odb -j $(EARLY_THREADS) \
  --out $(PART_BUILD)/early
early-part: $(PART_BUILD)/place.odb
	$(logged)

top-early-synth: COMMAND = signoff run signoff/llsc.toml --early build/llsc/synth.v -D part_views=build/llsc_part/views_place \
  -j $(EARLY_THREADS) --out build/llsc/early-synth
top-early-synth: $(call part_views,build/llsc_part/views_place)
	$(MAKE) TOP_PART_VIEWS=build/llsc_part/views_place build/llsc/synth.v
	$(logged)

# floorplan and scan targets on the placed partition
CHECK_OPENROAD := openroad -no_init -exit

floorplan-check: build/llsc_part/place.odb
	LEVEL=llsc_part DB=$< $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# the same check on a damaged copy must fail on each damage
floorplan-check-fault: build/llsc_part/place.odb
	mkdir -p build/ci
	DB=$< BAD_DB=build/ci/floorplan_bad.odb $(CHECK_OPENROAD) tests/cases/floorplan_bad.tcl > build/ci/floorplan_bad_make.log 2>&1
	! LEVEL=llsc_part DB=build/ci/floorplan_bad.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl > build/ci/floorplan_bad.log 2>&1
	grep -q "FAIL u_edge_fetch.u_even.u_macro .* away from the logic" build/ci/floorplan_bad.log
	grep -q "FAIL 1 of .* pins off their edge" build/ci/floorplan_bad.log
	grep -q "FAIL scan_out.* does not trace back" build/ci/floorplan_bad.log
	grep -q "FAIL .* cells inside a macro keep-out" build/ci/floorplan_bad.log
	@echo "floorplan check fails on the damaged partition, as it must"

# The parts run side by side, each target's output printed in one piece, and -k lets every part finish so
# that one run shows every failure.
test:
	$(MAKE) --no-print-directory -k -j $(TEST_JOBS) --output-sync=target test-parts

test-parts: test-model bench early floorplan-check floorplan-check-fault

test-model: COMMAND = $(MAKE) --no-print-directory model-test
test-model:
	$(logged)

ci: test

# Sign-off of every level from a clean checkout: partition and top to GDS and views, the sign-off command
# at each level, then the project's own checks on the final layouts. It takes hours, and keeps going past a
# failure so that one run shows every miss.
FINAL_SIMS := SIM_PART_DB=build/llsc_part/final.odb SIM_TOP_DB=build/llsc/final.odb \
  XSIM_NETLIST=build/sims/netlist/llsc.v
OWN_CHECKS := vt-share floorplan-final scan-sim-part scan-sim-part-fault scan-sim-top xsim-top bist-sim-part bist-sim-part-fault \
  bist-sim-top bist-sim-top-fault vt-share-fault hier-timing hier-skew hier-fault ir-maps ir-maps-fault \
  views-check views-check-fault

.PHONY: signoff signoff-part signoff-top own-checks vt-share vt-share-fault floorplan-final wells-check wells-check-fault

# The partition's sign-off run goes beside the top's flow, and the top's beside the own checks, two of
# which run at a time (the third clean run spent 70 minutes on them, one at a time, after the top's
# sign-off had ended). The IR sum reads both sign-off reports, so it comes last. A failed part lets
# the rest go on, and the target fails at the end. SIGNOFF_FLAGS=--record records both runs.
SIGNOFF_FLAGS ?=

signoff:
	status=0; \
	$(MAKE) -k part-gds part-views part-sources || status=1; \
	$(MAKE) -k -j 2 signoff-part top-gds top-views || status=1; \
	$(MAKE) -k -j 3 signoff-top own-checks || status=1; \
	$(MAKE) -k hier-ir || status=1; \
	exit $$status

signoff-part: part-gds part-views part-sources
	signoff run signoff/llsc_part.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-gds top-views
	signoff run signoff/llsc.toml -j $(THREADS) $(SIGNOFF_FLAGS)

own-checks: part-final top-final
	$(MAKE) -k $(FINAL_SIMS) $(OWN_CHECKS)

# SLVT share over every instance of the design, each partition copy counted
vt-share: build/sims/netlist/llsc.v build/sims/netlist/llsc_part.v
	$(PYTHON) scripts/checks/vt_share.py --top build/sims/netlist/llsc.v --part build/sims/netlist/llsc_part.v

vt-share-fault:
	! $(PYTHON) scripts/checks/vt_share.py --top tests/cases/vt_share_top.v --part tests/cases/vt_share_part.v
	@echo "SLVT share check fails on the SLVT-heavy case, as it must"

# floorplan targets on the final layouts: utilization, channels, pins, macros, chains
# The databases are no prerequisites, so that the check never starts the flow.
floorplan-final:
	@test -f build/llsc_part/final.odb -a -f build/llsc/final.odb || { echo "FAIL floorplan-final: a final database is missing"; exit 1; }
	LEVEL=llsc_part DB=build/llsc_part/final.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	LEVEL=llsc DB=build/llsc/final.odb PART_LEF=$(TOP_PART_VIEWS)/llsc_part.lef $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# n-well taps over the top's whole GDS, partitions included, taking every tap master. Run by hand; sign-off
# checks the wells at both levels. The layouts are no prerequisites, so that the check never starts the flow.
wells-check:
	@test -f build/llsc/final.gds -a -f build/llsc_part/final.gds || { echo "FAIL wells-check: a final GDS is missing"; exit 1; }
	$(PYTHON_EXE) scripts/checks/wells.py --gds build/llsc_part/final.gds --top llsc_part
	$(PYTHON_EXE) scripts/checks/wells.py --gds build/llsc/final.gds --top llsc

# the partition's GDS with the taps of its left half taken out must fail
wells-check-fault:
	@test -f build/llsc_part/final.gds || { echo "FAIL wells-check-fault: build/llsc_part/final.gds is missing"; exit 1; }
	mkdir -p build/ci
	$(PYTHON_EXE) tests/cases/wells_bad.py build/llsc_part/final.gds build/ci/wells_bad.gds
	! $(PYTHON_EXE) scripts/checks/wells.py --gds build/ci/wells_bad.gds --top llsc_part > build/ci/wells_bad.log 2>&1
	grep -q "FAIL wells: [0-9]* n-wells reach no tap" build/ci/wells_bad.log
	@echo "wells check fails on the partition without its left taps, as it must"
