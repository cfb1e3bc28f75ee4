# Hand-off views read back as chip integration reads them: LEF, Liberty, netlist, SPEF, SDC and GDS

VIEWS_TOP ?= $(TOP_VIEWS)
VIEWS_PART ?= $(PART_BUILD)/views
VIEWS_PART_GDS ?= $(PART_BUILD)/final.gds
VIEWS_CHECK_OUT ?= build/views_check
VIEWS_MODES := func shift mbist
VIEWS_CORNERS := SS TT FF
VIEWS_READBACK := scripts/views/readback.tcl
VIEWS_OPENROAD := timeout 600 openroad -no_init -exit $(VIEWS_READBACK)
VIEWS_STA := timeout 1800 sta -no_init -exit $(VIEWS_READBACK)

.PHONY: views-check views-check-fault

# A step passes only on a PASS line with exit status 0. A crash, a time-out or a missing line makes it fail.
# $(1) command, $(2) step name, $(3) output folder
views_step = $(1) > $(3)/$(2).log 2>&1 && status=0 || status=$$?; \
  if tail -1 $(3)/$(2).log | grep -Eq '^(PASS|FAIL) views_'; then tail -1 $(3)/$(2).log > $(3)/$(2).result; \
  else echo "FAIL views_$(2): no result line (exit $$status), see $(3)/$(2).log" > $(3)/$(2).result; fi; \
  if [ $$status -ne 0 ] && grep -q '^PASS' $(3)/$(2).result; then \
    echo "FAIL views_$(2): exit $$status after a PASS line" > $(3)/$(2).result; fi; \
  cat $(3)/$(2).result

# The views are read, never made here, since their rules would start the flow. Each step runs even
# when an earlier one failed, so that one run shows every fault.
views-check:
	rm -rf $(VIEWS_CHECK_OUT)
	mkdir -p $(VIEWS_CHECK_OUT)
	@$(call views_step,VIEWS_STEP=lef VIEWS_TOP=$(VIEWS_TOP) VIEWS_PART=$(VIEWS_PART) VIEWS_OUT=$(VIEWS_CHECK_OUT) \
	  $(VIEWS_OPENROAD),lef,$(VIEWS_CHECK_OUT))
	@for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(call views_step,VIEWS_STEP=timing VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_TOP=$(VIEWS_TOP) \
	      VIEWS_PART=$(VIEWS_PART) VIEWS_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_STA),timing_$${mode}_$$corner,$(VIEWS_CHECK_OUT)); \
	  done; \
	  $(call views_step,VIEWS_STEP=model VIEWS_CORNER=$$corner VIEWS_TOP=$(VIEWS_TOP) VIEWS_PART=$(VIEWS_PART) \
	    VIEWS_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_STA),model_$$corner,$(VIEWS_CHECK_OUT)); \
	done
	@$(call views_step,timeout 600 $(PYTHON_EXE) scripts/views/readback_gds.py --top $(VIEWS_TOP)/llsc.gds \
	  --part $(VIEWS_PART_GDS) --sizes $(VIEWS_CHECK_OUT)/sizes.txt,gds,$(VIEWS_CHECK_OUT))
	@cat $(VIEWS_CHECK_OUT)/*.result > $(VIEWS_CHECK_OUT)/summary.txt
	@echo "views-check: $$(grep -c '^PASS' $(VIEWS_CHECK_OUT)/summary.txt) steps passed," \
	  "$$(grep -c '^FAIL' $(VIEWS_CHECK_OUT)/summary.txt) failed, of $$(wc -l < $(VIEWS_CHECK_OUT)/summary.txt)"
	@! grep -q '^FAIL' $(VIEWS_CHECK_OUT)/summary.txt

# Damaged copies of good views, one kind of view in each, made at run time from the views themselves.
# Each case runs the steps that read the damaged view, which must fail for the reason given.
VIEWS_FAULT := $(VIEWS_CHECK_OUT)/fault

# $(1) case folder: links to every good view, the partition's GDS among them
views_copy = rm -rf $(1) && mkdir -p $(1)/top $(1)/part $(1)/out && \
  for file in $(abspath $(VIEWS_TOP))/*; do ln -s $$file $(1)/top/; done && \
  for file in $(abspath $(VIEWS_PART))/*; do ln -s $$file $(1)/part/; done && \
  ln -s $(abspath $(VIEWS_PART_GDS)) $(1)/part_final.gds

# $(1) case folder, $(2) step and its variables, $(3) result name, $(4) tool
views_case_step = $(call views_step,$(2) VIEWS_TOP=$(1)/top VIEWS_PART=$(1)/part VIEWS_OUT=$(1)/out $(4),$(3),$(1)/out)

# $(1) result file, $(2) expected line
views_expect = grep -Eq '$(2)' $(1) || { echo "views-check-fault: $(1) does not show the expected failure"; exit 1; }

views-check-fault:
	mkdir -p $(VIEWS_FAULT)

# top abstract cut off halfway
	$(call views_copy,$(VIEWS_FAULT)/lef)
	rm $(VIEWS_FAULT)/lef/top/llsc.lef
	head -c $$(( $$(stat -L -c %s $(VIEWS_TOP)/llsc.lef) / 2 )) $(VIEWS_TOP)/llsc.lef > $(VIEWS_FAULT)/lef/top/llsc.lef
	@$(call views_case_step,$(VIEWS_FAULT)/lef,VIEWS_STEP=lef,lef,$(VIEWS_OPENROAD))
	@$(call views_expect,$(VIEWS_FAULT)/lef/out/lef.result,^FAIL views_lef: llsc.lef does not read)

# partition Liberty at SS without its cell
	$(call views_copy,$(VIEWS_FAULT)/lib)
	rm $(VIEWS_FAULT)/lib/part/llsc_part_SS.lib
	{ sed '/^ *cell *(/,$$d' $(VIEWS_PART)/llsc_part_SS.lib; echo "}"; } > $(VIEWS_FAULT)/lib/part/llsc_part_SS.lib
	@$(call views_case_step,$(VIEWS_FAULT)/lib,VIEWS_STEP=lef,lef,$(VIEWS_OPENROAD))
	@$(call views_expect,$(VIEWS_FAULT)/lib/out/lef.result,^FAIL views_lef: .*llsc_part_SS.lib holds no cell llsc_part)
	@$(call views_case_step,$(VIEWS_FAULT)/lib,VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=SS,timing_func_SS,$(VIEWS_STA))
	@$(call views_expect,$(VIEWS_FAULT)/lib/out/timing_func_SS.result,^FAIL views_timing_func_SS: .*llsc_part has no Liberty view \(4 instances\))

# top Liberty at TT without its cell
	$(call views_copy,$(VIEWS_FAULT)/model)
	rm $(VIEWS_FAULT)/model/top/llsc_TT.lib
	{ sed '/^ *cell *(/,$$d' $(VIEWS_TOP)/llsc_TT.lib; echo "}"; } > $(VIEWS_FAULT)/model/top/llsc_TT.lib
	@$(call views_case_step,$(VIEWS_FAULT)/model,VIEWS_STEP=lef,lef,$(VIEWS_OPENROAD))
	@$(call views_expect,$(VIEWS_FAULT)/model/out/lef.result,^FAIL views_lef: .*llsc_TT.lib holds no cell llsc)
	@$(call views_case_step,$(VIEWS_FAULT)/model,VIEWS_STEP=model VIEWS_CORNER=TT,model_TT,$(VIEWS_STA))
	@$(call views_expect,$(VIEWS_FAULT)/model/out/model_TT.result,^FAIL views_model_TT: llsc_TT.lib does not link)

# netlist with one flop's cell renamed to one that no Liberty holds
	$(call views_copy,$(VIEWS_FAULT)/netlist)
	rm $(VIEWS_FAULT)/netlist/top/llsc.v
	sed '0,/^ *SDFHx[0-9]*_ASAP7_75t_R /s//  SDFHx9_ASAP7_75t_R /' $(VIEWS_TOP)/llsc.v > $(VIEWS_FAULT)/netlist/top/llsc.v
	@$(call views_case_step,$(VIEWS_FAULT)/netlist,VIEWS_STEP=lef,lef,$(VIEWS_OPENROAD))
	@$(call views_case_step,$(VIEWS_FAULT)/netlist,VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=SS,timing_func_SS,$(VIEWS_STA))
	@$(call views_expect,$(VIEWS_FAULT)/netlist/out/timing_func_SS.result,^FAIL views_timing_func_SS: .*SDFHx9_ASAP7_75t_R has no Liberty view \(1 instances\))

# SPEF without its first net, and with the second renamed to one that the netlist lacks
	$(call views_copy,$(VIEWS_FAULT)/spef)
	rm $(VIEWS_FAULT)/spef/top/llsc.spef
	awk '/^\*D_NET/ && !cut { cut = 1; skip = 1 } !cut && /^\*2 / { $$0 = $$0 "_renamed" } !skip; skip && /^\*END/ { skip = 0 }' \
	  $(VIEWS_TOP)/llsc.spef > $(VIEWS_FAULT)/spef/top/llsc.spef
	@$(call views_case_step,$(VIEWS_FAULT)/spef,VIEWS_STEP=lef,lef,$(VIEWS_OPENROAD))
	@$(call views_case_step,$(VIEWS_FAULT)/spef,VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=SS,timing_func_SS,$(VIEWS_STA))
	@$(call views_expect,$(VIEWS_FAULT)/spef/out/timing_func_SS.result,^FAIL views_timing_func_SS: llsc.spef gave [0-9]+ warnings on reading .first: Warning [0-9]+: .*net _00001__renamed not found.*2 loaded drivers without parasitics)

# func constraints without the core clock
	$(call views_copy,$(VIEWS_FAULT)/sdc)
	rm $(VIEWS_FAULT)/sdc/top/llsc_func.sdc
	grep -v '^create_clock -name clk ' $(VIEWS_TOP)/llsc_func.sdc > $(VIEWS_FAULT)/sdc/top/llsc_func.sdc
	@$(call views_case_step,$(VIEWS_FAULT)/sdc,VIEWS_STEP=lef,lef,$(VIEWS_OPENROAD))
	@$(call views_case_step,$(VIEWS_FAULT)/sdc,VIEWS_STEP=timing VIEWS_MODE=func VIEWS_CORNER=SS,timing_func_SS,$(VIEWS_STA))
	@$(call views_expect,$(VIEWS_FAULT)/sdc/out/timing_func_SS.result,^FAIL views_timing_func_SS: llsc_func.sdc gave [0-9]+ warnings on reading .*llsc_func.sdc defines the clocks \{ctl_clk\})

# top GDS whose top cell has another name
	$(call views_copy,$(VIEWS_FAULT)/gds)
	rm $(VIEWS_FAULT)/gds/top/llsc.gds
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell('llsc').name = 'llsc_renamed'; layout.write(sys.argv[2])" $(VIEWS_TOP)/llsc.gds $(VIEWS_FAULT)/gds/top/llsc.gds
	@$(call views_case_step,$(VIEWS_FAULT)/gds,VIEWS_STEP=lef,lef,$(VIEWS_OPENROAD))
	@$(call views_step,timeout 600 $(PYTHON_EXE) scripts/views/readback_gds.py --top $(VIEWS_FAULT)/gds/top/llsc.gds \
	  --part $(VIEWS_FAULT)/gds/part_final.gds --sizes $(VIEWS_FAULT)/gds/out/sizes.txt,gds,$(VIEWS_FAULT)/gds/out)
	@$(call views_expect,$(VIEWS_FAULT)/gds/out/gds.result,^FAIL views_gds: .* has the top cells \[.llsc_renamed.\]. not llsc)

	@echo "views-check-fault: every damaged view failed its read-back, as it must"
