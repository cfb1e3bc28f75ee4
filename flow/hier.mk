# Checks across the hierarchy: flat timing, core-clock skew and IR drop summed over the levels

HIER_TOP_DB ?= build/llsc/final.odb
HIER_TOP_SPEF ?= build/llsc/final.spef
HIER_PART_DB ?= build/llsc_part/final.odb
HIER_PART_SPEF ?= build/llsc_part/final.spef
HIER_PART_VIEWS ?= build/llsc_part/views
HIER_TOP_REPORT ?= build/signoff/llsc/report.json
HIER_PART_REPORT ?= build/signoff/llsc_part/report.json
HIER_BUILD := build/hier

# Development only: HIER_DEVELOPMENT=1 times the placed top without its SPEF. Every session then fails,
# so that such a run can never pass.
ifeq ($(HIER_DEVELOPMENT),1)
HIER_TOP_DB := build/llsc/place.odb
HIER_TOP_SPEF :=
HIER_OUT := $(HIER_BUILD)/development
else
HIER_OUT := $(HIER_BUILD)/signoff
endif

HIER_SESSIONS := func_SS func_FF shift_SS shift_FF mbist_SS mbist_FF
HIER_RESULTS := $(foreach session,$(HIER_SESSIONS),$(HIER_OUT)/flat/$(session)/result)
HIER_OPENROAD := openroad -no_init -exit
# One lock for each corner, so that no more than two sta sessions run at a time, whatever make's -j.
HIER_STA = flock $(HIER_BUILD)/sta_$(1).lock sta -no_init -exit scripts/hier/flat_timing.tcl

.PHONY: hier-timing hier-skew hier-ir hier-fault hier-fault-timing hier-fault-skew hier-fault-pin-slew hier-fault-ir \
  hier-netlists \
  hier-always

# The databases and SPEF files are read, never made here, since their rules would start the flow. Each
# netlist is written again on every run and replaced only when it differs.
hier-always:

hier-netlists: $(HIER_OUT)/llsc.v $(HIER_OUT)/llsc_part.v

$(HIER_OUT)/llsc.v $(HIER_OUT)/llsc_part.v: hier-always scripts/hier/netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(if $(findstring part,$(@F)),$(HIER_PART_DB),$(HIER_TOP_DB)) NETLIST_TOP=$(basename $(@F)) \
	NETLIST_OUT=$@.new $(HIER_OPENROAD) scripts/hier/netlist.tcl > $(@:.v=_netlist.log) 2>&1 \
	  || (tail -20 $(@:.v=_netlist.log); exit 1)
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# One sta session for each mode and corner, run afresh every time. Its result holds the session's PASS
# or FAIL line; a session that cannot run leaves no result and stops make.
$(HIER_OUT)/flat/%/result: $(HIER_OUT)/llsc.v $(HIER_OUT)/llsc_part.v hier-always
	@mkdir -p $(@D)
	rm -f $@ $(@D)/skew_result
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(@D) \
	FLAT_SDC=sdc/llsc/$(word 1,$(subst _, ,$*)).sdc FLAT_DEVELOPMENT=$(HIER_DEVELOPMENT) \
	FLAT_TOP_NETLIST=$(HIER_OUT)/llsc.v FLAT_PART_NETLIST=$(HIER_OUT)/llsc_part.v \
	FLAT_TOP_SPEF=$(HIER_TOP_SPEF) FLAT_PART_SPEF=$(HIER_PART_SPEF) \
	FLAT_PART_LIB=$(HIER_PART_VIEWS)/llsc_part_$(word 2,$(subst _, ,$*)).lib \
	$(call HIER_STA,$(word 2,$(subst _, ,$*))) > $(@D)/sta.log 2>&1 && status=0 || status=$$?; \
	tail -1 $(@D)/sta.log; \
	if [ $$status -le 1 ] && tail -1 $(@D)/sta.log | grep -Eq '^(PASS|FAIL) flat_$*:'; then \
	  tail -1 $(@D)/sta.log > $@; else exit 1; fi

hier-timing: $(HIER_RESULTS)
	@for session in $(HIER_SESSIONS); do \
	  echo "$$session"; grep -E '^(setup|hold):' $(HIER_OUT)/flat/$$session/summary.txt; \
	done > $(HIER_OUT)/timing.txt
	@cat $(HIER_OUT)/timing.txt $^
	@! grep -q '^FAIL' $^

# Skew is measured in the func sessions, which the timing target shares.
hier-skew: $(HIER_OUT)/flat/func_SS/result $(HIER_OUT)/flat/func_FF/result
	@tail -q -n 1 $(HIER_OUT)/flat/func_SS/skew_result $(HIER_OUT)/flat/func_FF/skew_result \
	  | tee $(HIER_OUT)/skew.txt
	@! grep -q '^FAIL' $(HIER_OUT)/skew.txt

hier-ir:
	@mkdir -p $(HIER_BUILD)
	$(PYTHON) scripts/hier/ir_sum.py --top $(HIER_TOP_REPORT) --part $(HIER_PART_REPORT) --out $(HIER_BUILD)/ir_sum.txt

# Each check on bad inputs must fail, for the reason given.
HIER_FAULT := $(HIER_OUT)/fault

hier-fault: hier-fault-timing hier-fault-skew hier-fault-pin-slew hier-fault-ir
	@echo "hier-fault: every check failed on its bad input"

# a 300 ps core clock
hier-fault-timing: $(HIER_OUT)/llsc.v $(HIER_OUT)/llsc_part.v
	@mkdir -p $(HIER_FAULT)
	FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(HIER_FAULT)/timing FLAT_SDC=tests/cases/hier_func_300ps.sdc \
	FLAT_DEVELOPMENT=$(HIER_DEVELOPMENT) FLAT_TOP_NETLIST=$(HIER_OUT)/llsc.v FLAT_PART_NETLIST=$(HIER_OUT)/llsc_part.v \
	FLAT_TOP_SPEF=$(HIER_TOP_SPEF) FLAT_PART_SPEF=$(HIER_PART_SPEF) FLAT_PART_LIB=$(HIER_PART_VIEWS)/llsc_part_SS.lib \
	$(call HIER_STA,SS) > $(HIER_FAULT)/timing.log 2>&1 && status=0 || status=$$?; \
	tail -1 $(HIER_FAULT)/timing.log; \
	[ $$status -eq 1 ] && tail -1 $(HIER_FAULT)/timing.log | grep -Eq '^FAIL flat_func_SS:.* setup WNS -[0-9.]+ ps at' \
	  || { echo "hier-fault: the 300 ps clock did not fail setup"; exit 1; }

# u_part2's clock pin behind 60 buffers
hier-fault-skew: $(HIER_OUT)/llsc.v $(HIER_OUT)/llsc_part.v
	@mkdir -p $(HIER_FAULT)
	tclsh tests/cases/hier_skew_chain.tcl $(HIER_OUT)/llsc.v $(HIER_FAULT)/llsc_skew.v u_part2 60
	rm -f $(HIER_FAULT)/skew/skew_result
	FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$(HIER_FAULT)/skew FLAT_SDC=sdc/llsc/func.sdc \
	FLAT_DEVELOPMENT=$(HIER_DEVELOPMENT) FLAT_TOP_NETLIST=$(HIER_FAULT)/llsc_skew.v FLAT_PART_NETLIST=$(HIER_OUT)/llsc_part.v \
	FLAT_TOP_SPEF=$(HIER_TOP_SPEF) FLAT_PART_SPEF=$(HIER_PART_SPEF) FLAT_PART_LIB=$(HIER_PART_VIEWS)/llsc_part_FF.lib \
	$(call HIER_STA,FF) > $(HIER_FAULT)/skew.log 2>&1 && status=0 || status=$$?; \
	tail -1 $(HIER_FAULT)/skew.log; \
	[ $$status -eq 1 ] && grep -Eq '^FAIL skew_func_FF:.* skew [0-9.]+ ps over 100 ps, earliest .*, latest u_part2/' \
	  $(HIER_FAULT)/skew/skew_result || { echo "hier-fault: the delayed partition clock did not fail skew"; exit 1; }

# u_part2's clock pin driven by two of the smallest inverters
hier-fault-pin-slew: $(HIER_OUT)/llsc.v $(HIER_OUT)/llsc_part.v
	@mkdir -p $(HIER_FAULT)
	tclsh tests/cases/hier_skew_chain.tcl $(HIER_OUT)/llsc.v $(HIER_FAULT)/llsc_weak.v u_part2 2 INVxp33_ASAP7_75t_R
	FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(HIER_FAULT)/pin_slew FLAT_SDC=sdc/llsc/func.sdc \
	FLAT_DEVELOPMENT=$(HIER_DEVELOPMENT) FLAT_TOP_NETLIST=$(HIER_FAULT)/llsc_weak.v FLAT_PART_NETLIST=$(HIER_OUT)/llsc_part.v \
	FLAT_TOP_SPEF=$(HIER_TOP_SPEF) FLAT_PART_SPEF=$(HIER_PART_SPEF) FLAT_PART_LIB=$(HIER_PART_VIEWS)/llsc_part_SS.lib \
	$(call HIER_STA,SS) > $(HIER_FAULT)/pin_slew.log 2>&1 && status=0 || status=$$?; \
	tail -1 $(HIER_FAULT)/pin_slew.log; \
	[ $$status -eq 1 ] && tail -1 $(HIER_FAULT)/pin_slew.log | grep -Eq '^FAIL flat_func_SS:.* input pins over their first-cell slew .* worst u_part2/clk at' \
	  || { echo "hier-fault: the weakly driven partition clock pin did not fail the pin slew"; exit 1; }

# IR reports over the limit, without the check, with the check not run and without a rail; the last
# case is a passing pair, so that the script is seen to pass as well
hier-fault-ir:
	@mkdir -p $(HIER_FAULT)
	for case in top_over:1:'FAIL ir_sum: VSS [0-9.]+ % over 2.4 %' top_no_check:2:'has no ir check' \
	  top_error:2:'did not run' top_no_vss:2:'has no drop for VSS' top:0:'^PASS ir_sum'; do \
	  IFS=: read name expected pattern <<< "$$case"; \
	  $(PYTHON) scripts/hier/ir_sum.py --top tests/cases/hier_ir_$$name.json --part tests/cases/hier_ir_part.json \
	    > $(HIER_FAULT)/ir_$$name.log && status=0 || status=$$?; \
	  tail -1 $(HIER_FAULT)/ir_$$name.log; \
	  [ $$status -eq $$expected ] && grep -Eq "$$pattern" $(HIER_FAULT)/ir_$$name.log \
	    || { echo "hier-fault: hier_ir_$$name.json gave status $$status, not $$expected"; exit 1; }; \
	done
