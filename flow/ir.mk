# IR drop and maps of both levels at power-virus activity

IR_BUILD := build/ir
IR_PART_DB ?= build/llsc_part/final.odb
IR_PART_SPEF ?= build/llsc_part/final.spef
IR_TOP_DB ?= build/llsc/final.odb
IR_TOP_SPEF ?= build/llsc/final.spef
IR_PART_VIEWS ?= $(TOP_PART_VIEWS)
IR_MACRO_MODELS := $(sort $(wildcard rtl/macro_models/*.sv))
IR_CELLS := $(IR_BUILD)/cells/asap7_liberty.v
IR_PICTURES ?= $(IR_BUILD)/maps
IR_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
IR_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
IR_TIMEOUT ?= 3600

# Sign-off's own power check asks the same share of a trace, so that the pins left to OpenSTA's
# propagated estimate can move the power by a few percent at most.
IR_MIN_ANNOTATED := 95
IR_COPIES := u_part0 u_part1 u_part2 u_part3

# Each level's share of the drop is its locked sign-off limit.
ir_share = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)

.PHONY: ir-maps ir-maps-fault ir-always

ir-always:

# The databases are read, never made here, since their rules would start the flow. A netlist is written
# again on every run and replaced only when it differs, so that the trace is rebuilt only for a new layout.
$(IR_BUILD)/netlist/llsc.v $(IR_BUILD)/netlist/llsc_part.v: ir-always scripts/hier/netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(if $(findstring part,$(@F)),$(IR_PART_DB),$(IR_TOP_DB)) NETLIST_TOP=$(basename $(@F)) \
	NETLIST_OUT=$@.new $(IR_OPENROAD) scripts/hier/netlist.tcl > $(@:.v=.log) 2>&1 \
	  || { tail -5 $(@:.v=.log); echo "FAIL ir-maps: no netlist from $(if $(findstring part,$(@F)),$(IR_PART_DB),$(IR_TOP_DB))"; exit 1; }
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# workload trace
# The bench's workload run on both final netlists. The harness traces its rate window alone (4,096
# cycles from the 400th tick) into a SAIF file. Compiling takes about 40 minutes at two jobs.
IR_ACTIVITY := $(IR_BUILD)/activity
IR_TRACED := scripts/ir/activity_main.cpp scripts/ir/activity_tb.sv tb/llsc_tb.sv \
  $(IR_BUILD)/netlist/llsc.v $(IR_BUILD)/netlist/llsc_part.v $(IR_CELLS) $(IR_MACRO_MODELS)

$(IR_CELLS): scripts/sim/liberty_models.sh
	scripts/sim/liberty_models.sh $@

$(IR_ACTIVITY)/obj/activity: $(IR_TRACED) tb/llsc_tb_model.sv tb/llsc_tb_tests.sv
	@mkdir -p $(@D)
	verilator --cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps -O1 \
	  --x-assign fast --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --threads 1 -j 2 \
	  --top-module ir_activity_tb --Mdir $(@D) -o activity -Itb $(IR_TRACED) > $(IR_ACTIVITY)/build.log 2>&1 \
	  || { tail -20 $(IR_ACTIVITY)/build.log; echo "FAIL ir-maps: Verilator build failed, see $(IR_ACTIVITY)/build.log"; exit 1; }

# The run must pass the bench and trace a window at one tick a cycle.
$(IR_ACTIVITY)/workload.saif: $(IR_ACTIVITY)/obj/activity
	rm -f $@
	timeout $(IR_TIMEOUT) $< +test=workload +period_ns=0.889 +verilator+rand+reset+2 +verilator+seed+1 \
	  +saif=$@ > $(IR_ACTIVITY)/run.log 2>&1 || true
	@grep "^ACTIVITY" $(IR_ACTIVITY)/run.log || true
	@grep -q "^BENCH PASS" $(IR_ACTIVITY)/run.log && ! grep -Eq "^(BENCH FAIL|ACTIVITY FAIL|%Error)" $(IR_ACTIVITY)/run.log \
	  || { rm -f $@; echo "FAIL ir-maps: the workload run failed, see $(IR_ACTIVITY)/run.log"; exit 1; }
	@grep -Eq "^ACTIVITY window .*, ([0-9]+) cycles, \1 ticks$$" $(IR_ACTIVITY)/run.log \
	  || { rm -f $@; echo "FAIL ir-maps: the traced window did not run at one tick a cycle"; exit 1; }
	@test -s $@ || { echo "FAIL ir-maps: no trace written"; exit 1; }

$(IR_ACTIVITY)/llsc.saif: $(IR_ACTIVITY)/workload.saif scripts/ir/saif_scope.py
	$(PYTHON) scripts/ir/saif_scope.py --saif $< --scope ir_activity_tb/bench/dut --name llsc --out $@

$(IR_ACTIVITY)/u_part%.saif: $(IR_ACTIVITY)/workload.saif scripts/ir/saif_scope.py
	$(PYTHON) scripts/ir/saif_scope.py --saif $< --scope ir_activity_tb/bench/dut/u_part$* --name llsc_part --out $@

# drop and maps
# The partition comes first: each copy's power becomes that block's load on the top's grid.
# Each sign-off source becomes a square voltage source: at the partition the footprint of the top's M7
# strap (0.544 um) where it crosses an M6 strap, at the top the width of the M9 strap under a bump.
IR_SOURCE_UM_llsc_part := 0.544
IR_SOURCE_UM_llsc := strap
IR_SOURCES_llsc_part ?= signoff/llsc_part.sources.toml
IR_SOURCES_llsc ?= signoff/llsc.sources.toml

# $(call ir_session,FOLDER,LEVEL,DB,SPEF,SDC,LIBS,SAIFS,MORE)
ir_session = mkdir -p $(1)/$(2) && rm -f $(1)/$(2)/summary.tsv && IR_LEVEL=$(2) IR_OUT=$(1)/$(2) IR_DB=$(3) \
  IR_SPEF=$(4) IR_SDC=$(5) IR_SOURCES=$(IR_SOURCES_$(2)) IR_SOURCE_UM=$(IR_SOURCE_UM_$(2)) \
  IR_LIBS="$(6)" IR_SAIFS="$(7)" $(8) \
  timeout $(IR_TIMEOUT) $(IR_OPENROAD) scripts/ir/virus_ir.tcl > $(1)/$(2).log 2>&1 \
  || { grep -E "^(\[ERROR|Error|virus_ir)" $(1)/$(2).log | tail -5; echo "FAIL ir_virus_$(2): analysis failed, see $(1)/$(2).log"; exit 1; }
# $(call ir_map,FOLDER,LEVEL,PICTURES)
ir_map = $(PYTHON) scripts/ir/ir_map.py --level $(2) --dir $(1)/$(2) --limit-pct $(call ir_share,$(2)) \
  --min-annotated-pct $(IR_MIN_ANNOTATED) --png $(3)/ir_virus_$(2) > $(1)/$(2)_result.txt

IR_PART_LIBS = $(IR_KIT_LIB)/fakeram_256x128.lib $(IR_KIT_LIB)/fakeregfile_128x64.lib
IR_TOP_LIBS = $(IR_KIT_LIB)/fakeram7_2048x39.lib $(IR_PART_VIEWS)/llsc_part_TT.lib
IR_PART_SAIFS = $(foreach copy,$(IR_COPIES),$(copy) $(IR_ACTIVITY)/$(copy).saif)

$(IR_BUILD)/llsc_part/summary.tsv: $(foreach copy,$(IR_COPIES),$(IR_ACTIVITY)/$(copy).saif) scripts/ir/virus_ir.tcl ir-always
	@$(call ir_session,$(IR_BUILD),llsc_part,$(IR_PART_DB),$(IR_PART_SPEF),sdc/llsc_part/llsc_part.sdc,$(IR_PART_LIBS),$(IR_PART_SAIFS),)

$(IR_BUILD)/llsc_part/copies.txt: $(IR_BUILD)/llsc_part/summary.tsv
	awk -F'\t' '$$1 == "power" { print $$2, $$6 }' $< > $@
	@test $$(wc -l < $@) -eq $(words $(IR_COPIES)) || { echo "FAIL ir-maps: partition power missing for a copy"; exit 1; }

$(IR_BUILD)/llsc/summary.tsv: $(IR_ACTIVITY)/llsc.saif $(IR_BUILD)/llsc_part/copies.txt scripts/ir/virus_ir.tcl ir-always
	@$(call ir_session,$(IR_BUILD),llsc,$(IR_TOP_DB),$(IR_TOP_SPEF),sdc/llsc/func.sdc,$(IR_TOP_LIBS),llsc $(IR_ACTIVITY)/llsc.saif,IR_PART_POWER=$(IR_BUILD)/llsc_part/copies.txt)

# Both levels are judged, and the target fails if either does.
ir-maps: $(IR_BUILD)/llsc_part/summary.tsv $(IR_BUILD)/llsc/summary.tsv
	@mkdir -p $(IR_PICTURES)
	@status=0; \
	$(call ir_map,$(IR_BUILD),llsc_part,$(IR_PICTURES)) || status=1; \
	$(call ir_map,$(IR_BUILD),llsc,$(IR_PICTURES)) || status=1; \
	cat $(IR_BUILD)/llsc_part_result.txt $(IR_BUILD)/llsc_result.txt; \
	exit $$status

# A trace that holds the partition's clock port alone must fail on its annotated share.
IR_FAULT := $(IR_BUILD)/fault

ir-maps-fault: scripts/ir/virus_ir.tcl scripts/ir/ir_map.py tests/cases/ir_virus_clock_only.saif
	@$(call ir_session,$(IR_FAULT),llsc_part,$(IR_PART_DB),$(IR_PART_SPEF),sdc/llsc_part/llsc_part.sdc,$(IR_PART_LIBS),u_part0 tests/cases/ir_virus_clock_only.saif,)
	@$(call ir_map,$(IR_FAULT),llsc_part,$(IR_FAULT)) && status=0 || status=$$?; \
	tail -1 $(IR_FAULT)/llsc_part_result.txt; \
	[ $$status -eq 1 ] && grep -Eq "^FAIL ir_virus_llsc_part: u_part0 annotates [0-9.]+% of its pins, under $(IR_MIN_ANNOTATED)%" \
	  $(IR_FAULT)/llsc_part_result.txt || { echo "ir-maps-fault: the clock-only trace did not fail"; exit 1; }
	@echo "ir-maps-fault: the check failed on the clock-only trace, as it must"
