# llsc top: synthesis with the partitions as black boxes, floorplan, placement, clock trees, routing, GDS and views

TOP_BUILD := build/llsc
TOP_PART_VIEWS ?= build/llsc_part/views
TOP_RTL := rtl/common/llsc_pkg.sv rtl/top/llsc_ctrl_pkg.sv \
  $(filter-out rtl/common/llsc_pkg.sv rtl/common/llsc_sram_256x128.sv rtl/common/llsc_rf_128x64.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(filter-out rtl/top/llsc_ctrl_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib $(TOP_PART_VIEWS)/llsc_part_SS.lib
# The top's stages follow the partition's abstract. A partition timing view that changes alone starts
# none of them again, since the sign-off run and the flat timing check read the views of the day.
TOP_COMMON := flow/lib/kit.tcl flow/lib/setup.tcl flow/lib/scan.tcl flow/llsc/setup.tcl flow/llsc/scan.tcl \
  $(sort $(wildcard sdc/llsc/*.sdc)) $(TOP_PART_VIEWS)/llsc_part.lef
TOP_OPENROAD := TOP_BUILD=$(TOP_BUILD) PART_VIEWS=$(TOP_PART_VIEWS) openroad -no_init -exit

# As at the partition, each stage hashes its sources, so a file rewritten with the same content starts nothing.
TOP_SYNTH_SETTINGS := SYNTH_TOP=llsc SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOX_LIBS="$(TOP_MACRO_LIBS)" \
  SYNTH_VTS="L R SL" SYNTH_PERIOD_PS=889
# Synthesis reads the partition's view only for its ports, so the partition's RTL stands for it in the hash.
TOP_SYNTH_HASH := $(call part_hash,$(TOP_RTL) rtl/part/llsc_part.sv flow/lib/synth.tcl flow/lib/abc_delay.script \
  flow/lib/kit.tcl,$(subst $(TOP_PART_VIEWS),PART_VIEWS,$(TOP_SYNTH_SETTINGS)))
TOP_FLOORPLAN_HASH := $(call part_hash,$(TOP_COMMON) flow/lib/grid.tcl flow/llsc/floorplan.tcl flow/llsc/power.tcl)
TOP_PLACE_HASH := $(call part_hash,$(TOP_COMMON) flow/llsc/place.tcl)
TOP_CLOCK_HASH := $(call part_hash,$(TOP_COMMON) flow/llsc/clock_procs.tcl flow/llsc/clock.tcl)
TOP_GROUTE_HASH := $(call part_hash,$(TOP_COMMON) flow/llsc/clock_procs.tcl flow/llsc/groute.tcl)
TOP_ROUTE_HASH := $(call part_hash,$(TOP_COMMON) flow/llsc/droute.tcl)
TOP_ECO_HASH := $(call part_hash,$(TOP_COMMON) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/llsc/eco_margin.tcl flow/llsc/eco.tcl)
TOP_ECO_VT_HASH := $(call part_hash,$(TOP_COMMON) flow/lib/eco.tcl flow/llsc/eco_margin.tcl flow/llsc/eco_vt.tcl)
TOP_FINAL_HASH := $(call part_hash,$(TOP_COMMON) flow/llsc/final.tcl)
TOP_GDS_HASH := $(call part_hash,flow/lib/stream.py flow/llsc.mk $(PART_BUILD)/final.gds)
TOP_VIEWS_HASH := $(call part_hash,$(TOP_COMMON) flow/llsc/views.tcl)

$(TOP_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_$(shell echo $* | tr a-z A-Z)_HASH) | cmp -s - $@ || echo $(TOP_$(shell echo $* | tr a-z A-Z)_HASH) > $@

.PHONY: top-synth top-floorplan top-place top-clock top-groute top-route top-eco top-final top-gds top-views \
  top-early top-image top-route-image top-ir top-congestion top-congestion-groute

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb
top-clock: $(TOP_BUILD)/clock.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

# The partition's views are no prerequisite, so that the top never starts the partition's flow; make
# signoff builds the partition first.
$(TOP_BUILD)/synth.stamp: $(TOP_BUILD)/synth.hash
	@test -f $(TOP_PART_VIEWS)/llsc_part_SS.lib || { echo "$(TOP_PART_VIEWS) has no partition views: build them first"; exit 1; }
	$(TOP_SYNTH_SETTINGS) SYNTH_OUT=$(TOP_BUILD)/synth.v.new SYNTH_REPORTS=$(TOP_BUILD)/synth \
	yosys -q -l $(TOP_BUILD)/synth.log -c flow/lib/synth.tcl
	cmp -s $(TOP_BUILD)/synth.v.new $(TOP_BUILD)/synth.v && rm $(TOP_BUILD)/synth.v.new || mv $(TOP_BUILD)/synth.v.new $(TOP_BUILD)/synth.v
	touch $@

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	@:

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/floorplan.hash
	$(TOP_OPENROAD) flow/llsc/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/floorplan.log; exit 1)

# The partition's sign-off feed points are where the top's M7 straps, as its floorplan built them, cross
# the block's M6 pins.
signoff/llsc_part.sources.toml: $(PART_BUILD)/final.odb $(TOP_BUILD)/floorplan.odb $(PART_BUILD)/sources.hash
	SOURCES_OUT=$@ TOP_DB=$(TOP_BUILD)/floorplan.odb $(PART_OPENROAD) flow/llsc_part/sources.tcl > $(PART_BUILD)/sources.log 2>&1 \
	  || (tail -20 $(PART_BUILD)/sources.log; exit 1)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/place.hash
	$(TOP_OPENROAD) flow/llsc/place.tcl > $(TOP_BUILD)/place.log 2>&1 || (tail -20 $(TOP_BUILD)/place.log; exit 1)

$(TOP_BUILD)/clock.odb: $(TOP_BUILD)/place.odb $(TOP_BUILD)/clock.hash
	$(TOP_OPENROAD) flow/llsc/clock.tcl > $(TOP_BUILD)/clock.log 2>&1 || (tail -20 $(TOP_BUILD)/clock.log; exit 1)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/clock.odb $(TOP_BUILD)/groute.hash
	$(TOP_OPENROAD) flow/llsc/groute.tcl > $(TOP_BUILD)/groute.log 2>&1 || (tail -20 $(TOP_BUILD)/groute.log; exit 1)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/groute.odb $(TOP_BUILD)/route.hash
	$(TOP_OPENROAD) flow/llsc/droute.tcl > $(TOP_BUILD)/route.log 2>&1 || (tail -20 $(TOP_BUILD)/route.log; exit 1)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco.hash
	ECO_STEP=find $(TOP_OPENROAD) flow/llsc/eco.tcl > $(TOP_BUILD)/eco.log 2>&1 || (tail -20 $(TOP_BUILD)/eco.log; exit 1)
	ECO_STEP=apply $(TOP_OPENROAD) flow/llsc/eco.tcl > $(TOP_BUILD)/eco_apply.log 2>&1 || (tail -20 $(TOP_BUILD)/eco_apply.log; exit 1)
	ECO_STEP=cells ECO_ROUND=1 $(TOP_OPENROAD) flow/llsc/eco.tcl > $(TOP_BUILD)/eco_cells.log 2>&1 || (tail -20 $(TOP_BUILD)/eco_cells.log; exit 1)
	ECO_STEP=cells ECO_ROUND=2 $(TOP_OPENROAD) flow/llsc/eco.tcl > $(TOP_BUILD)/eco_cells2.log 2>&1 || (tail -20 $(TOP_BUILD)/eco_cells2.log; exit 1)

# threshold-voltage swaps against the cell ECO's extracted wires
$(TOP_BUILD)/eco_vt.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_vt.hash
	ECO_STEP=find $(TOP_OPENROAD) flow/llsc/eco_vt.tcl > $(TOP_BUILD)/eco_vt.log 2>&1 || (tail -20 $(TOP_BUILD)/eco_vt.log; exit 1)
	ECO_STEP=apply $(TOP_OPENROAD) flow/llsc/eco_vt.tcl > $(TOP_BUILD)/eco_vt_apply.log 2>&1 || (tail -20 $(TOP_BUILD)/eco_vt_apply.log; exit 1)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco_vt.odb $(TOP_BUILD)/final.hash
	$(TOP_OPENROAD) flow/llsc/final.tcl > $(TOP_BUILD)/final.log 2>&1 || (tail -20 $(TOP_BUILD)/final.log; exit 1)

# GDS from the final DEF, with the partition's own GDS in place of its abstract
TOP_STREAM_LEFS := $(PART_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PART_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PART_KIT)/lef/fakeram7_2048x39.lef $(TOP_PART_VIEWS)/llsc_part.lef

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/gds.hash
	$(PYTHON_EXE) flow/lib/stream.py --def $(TOP_BUILD)/final.def --top llsc --tech $(PART_KIT)/KLayout/asap7.lyt \
	  --lef $(TOP_STREAM_LEFS) --gds $(PART_STREAM_GDS) $(PART_BUILD)/final.gds --allow-empty 'fake(ram|regfile).*' --blocks llsc_part \
	  --out $(TOP_BUILD)/final.tmp.gds > $(TOP_BUILD)/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/gds.log; exit 1)
	mv $(TOP_BUILD)/final.tmp.gds $@

# Hand-off views: abstract, Liberty a corner a session, netlist, parasitics and constraints
TOP_VIEWS := $(TOP_BUILD)/views
top_views = $(TOP_VIEWS)/llsc.lef $(foreach corner,$(PART_CORNERS),$(TOP_VIEWS)/llsc_$(corner).lib) \
  $(TOP_VIEWS)/llsc.v $(TOP_VIEWS)/llsc.spef $(TOP_VIEWS)/llsc.gds $(foreach mode,func shift mbist,$(TOP_VIEWS)/llsc_$(mode).sdc)

$(TOP_VIEWS)/llsc.lef: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views.hash
	@mkdir -p $(@D)
	VIEWS_OUT=$@ $(TOP_OPENROAD) flow/llsc/views.tcl > $(TOP_VIEWS)/lef.log 2>&1 || (tail -20 $(TOP_VIEWS)/lef.log; exit 1)

$(TOP_VIEWS)/llsc_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views.hash
	@mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_OUT=$@ $(TOP_OPENROAD) flow/llsc/views.tcl > $(TOP_VIEWS)/$*.log 2>&1 || (tail -20 $(TOP_VIEWS)/$*.log; exit 1)

# The netlist leaves out fill and tap cells, which have no timing and no place in an integrator's netlist.
$(TOP_VIEWS)/llsc.v: $(TOP_BUILD)/final.odb scripts/hier/netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$(TOP_BUILD)/final.odb NETLIST_TOP=llsc NETLIST_OUT=$@ $(TOP_OPENROAD) scripts/hier/netlist.tcl \
	  > $(TOP_VIEWS)/netlist.log 2>&1 || (tail -20 $(TOP_VIEWS)/netlist.log; exit 1)

$(TOP_VIEWS)/llsc.spef: $(TOP_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(TOP_BUILD)/final.spef $@

$(TOP_VIEWS)/llsc.gds: $(TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Constraints are handed off as the tool reads them on the final layout, one file a mode.
$(TOP_VIEWS)/llsc_%.sdc: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views.hash
	@mkdir -p $(@D)
	VIEWS_MODE=$* VIEWS_OUT=$@ $(TOP_OPENROAD) flow/llsc/views.tcl > $(TOP_VIEWS)/sdc_$*.log 2>&1 || (tail -20 $(TOP_VIEWS)/sdc_$*.log; exit 1)

top-views: $(top_views)

top-early: $(TOP_BUILD)/place.odb
	signoff run signoff/llsc.toml --early $(TOP_BUILD)/place.odb -D part_views=$(TOP_PART_VIEWS) --out $(TOP_BUILD)/early

top-image: $(TOP_BUILD)/place.odb
	IMAGE_DB=$(TOP_BUILD)/place.odb IMAGE_PNG=$(TOP_BUILD)/place.png $(TOP_OPENROAD) flow/lib/layout_image.tcl

top-route-image: $(TOP_BUILD)/route.odb
	IMAGE_DB=$(TOP_BUILD)/route.odb IMAGE_PNG=$(TOP_BUILD)/route.png $(TOP_OPENROAD) flow/lib/layout_image.tcl

# routing usage by region over the strip and channels, from the trial global route
top-congestion: $(TOP_BUILD)/place.odb
	$(TOP_OPENROAD) flow/llsc/congestion.tcl > $(TOP_BUILD)/congestion.log 2>&1 || (tail -20 $(TOP_BUILD)/congestion.log; exit 1)

top-congestion-groute: $(TOP_BUILD)/groute.odb
	CONGESTION_STAGE=groute $(TOP_OPENROAD) flow/llsc/congestion.tcl > $(TOP_BUILD)/congestion_groute.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/congestion_groute.log; exit 1)
	cat $(TOP_BUILD)/reports/congestion_regions_groute.txt

# early static IR drop of the placed top, fed from the bumps
top-ir: $(TOP_BUILD)/place.odb signoff/llsc.sources.toml
	$(TOP_OPENROAD) flow/llsc/ir_early.tcl > $(TOP_BUILD)/ir_early.log 2>&1 || (tail -20 $(TOP_BUILD)/ir_early.log; exit 1)
	grep -B1 -A1 "Worstcase IR drop" $(TOP_BUILD)/ir_early.log
