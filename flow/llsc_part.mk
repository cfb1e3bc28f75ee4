# llsc_part: synthesis, floorplan, placement and the early sign-off run

PART_BUILD := build/llsc_part
PART_RTL := rtl/common/llsc_pkg.sv \
  $(filter-out rtl/common/llsc_pkg.sv rtl/common/llsc_sram_2048x39.sv rtl/common/llsc_reset_sync.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/part/*.sv))
PART_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
PART_COMMON := flow/lib/kit.tcl flow/lib/setup.tcl flow/lib/scan.tcl flow/llsc_part/setup.tcl sdc/llsc_part/llsc_part.sdc
PART_OPENROAD := openroad -no_init -exit

# Each stage hashes its sources (and synthesis its settings), so a touched but unchanged file starts nothing.
part_hash = $(shell (cat $(1) 2>/dev/null; echo '$(2)') | md5sum | cut -c1-32)
PART_SYNTH_SETTINGS := SYNTH_TOP=llsc_part SYNTH_FILES="$(PART_RTL)" SYNTH_BLACKBOX_LIBS="$(PART_MACRO_LIBS)" \
  SYNTH_VTS="L R SL" SYNTH_PERIOD_PS=889
PART_SYNTH_HASH := $(call part_hash,$(PART_RTL) flow/lib/synth.tcl flow/lib/abc_delay.script flow/lib/kit.tcl,$(PART_SYNTH_SETTINGS))
PART_FLOORPLAN_HASH := $(call part_hash,$(PART_COMMON) flow/lib/grid.tcl flow/llsc_part/floorplan.tcl)
PART_GLOBAL_HASH := $(call part_hash,$(PART_COMMON) flow/llsc_part/global_place.tcl)
PART_PLACE_HASH := $(call part_hash,$(PART_COMMON) flow/llsc_part/place.tcl)
PART_CLOCK_HASH := $(call part_hash,$(PART_COMMON) flow/llsc_part/clock.tcl)
PART_GROUTE_HASH := $(call part_hash,$(PART_COMMON) flow/llsc_part/groute.tcl)
PART_ROUTE_HASH := $(call part_hash,$(PART_COMMON) flow/llsc_part/droute.tcl)
PART_ECO_HASH := $(call part_hash,$(PART_COMMON) flow/lib/eco.tcl flow/llsc_part/eco.tcl)
PART_FINAL_HASH := $(call part_hash,$(PART_COMMON) flow/llsc_part/final.tcl)
PART_GDS_HASH := $(call part_hash,flow/lib/stream.py flow/llsc_part.mk)
PART_SOURCES_HASH := $(call part_hash,flow/llsc_part/sources.tcl)

$(PART_BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@echo $(PART_$(shell echo $* | tr a-z A-Z)_HASH) | cmp -s - $@ || echo $(PART_$(shell echo $* | tr a-z A-Z)_HASH) > $@

FORCE:

.PHONY: part-synth part-floorplan part-global part-place part-clock part-route part-eco part-final part-gds part-sources \
  part-early part-ir part-image part-route-image FORCE

part-synth: $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/floorplan.odb
part-global: $(PART_BUILD)/global.odb
part-place: $(PART_BUILD)/place.odb
part-clock: $(PART_BUILD)/clock.odb
part-route: $(PART_BUILD)/route.odb
part-eco: $(PART_BUILD)/eco.odb
part-final: $(PART_BUILD)/final.odb
part-gds: $(PART_BUILD)/final.gds
part-sources: signoff/llsc_part.sources.toml

# The netlist is replaced only when it differs, so later stages follow its content.
$(PART_BUILD)/synth.stamp: $(PART_BUILD)/synth.hash
	$(PART_SYNTH_SETTINGS) SYNTH_OUT=$(PART_BUILD)/synth.v.new SYNTH_REPORTS=$(PART_BUILD)/synth \
	yosys -q -l $(PART_BUILD)/synth.log -c flow/lib/synth.tcl
	cmp -s $(PART_BUILD)/synth.v.new $(PART_BUILD)/synth.v && rm $(PART_BUILD)/synth.v.new || mv $(PART_BUILD)/synth.v.new $(PART_BUILD)/synth.v
	touch $@

$(PART_BUILD)/synth.v: $(PART_BUILD)/synth.stamp
	@:

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/synth.v $(PART_BUILD)/floorplan.hash
	$(PART_OPENROAD) flow/llsc_part/floorplan.tcl > $(PART_BUILD)/floorplan.log 2>&1 || (tail -20 $(PART_BUILD)/floorplan.log; exit 1)

$(PART_BUILD)/global.odb: $(PART_BUILD)/floorplan.odb $(PART_BUILD)/global.hash
	$(PART_OPENROAD) flow/llsc_part/global_place.tcl > $(PART_BUILD)/global.log 2>&1 || (tail -20 $(PART_BUILD)/global.log; exit 1)

$(PART_BUILD)/place.odb: $(PART_BUILD)/global.odb $(PART_BUILD)/place.hash
	$(PART_OPENROAD) flow/llsc_part/place.tcl > $(PART_BUILD)/place.log 2>&1 || (tail -20 $(PART_BUILD)/place.log; exit 1)

$(PART_BUILD)/clock.odb: $(PART_BUILD)/place.odb $(PART_BUILD)/clock.hash
	$(PART_OPENROAD) flow/llsc_part/clock.tcl > $(PART_BUILD)/clock.log 2>&1 || (tail -20 $(PART_BUILD)/clock.log; exit 1)

$(PART_BUILD)/groute.odb: $(PART_BUILD)/clock.odb $(PART_BUILD)/groute.hash
	$(PART_OPENROAD) flow/llsc_part/groute.tcl > $(PART_BUILD)/groute.log 2>&1 || (tail -20 $(PART_BUILD)/groute.log; exit 1)

$(PART_BUILD)/route.odb: $(PART_BUILD)/groute.odb $(PART_BUILD)/route.hash
	$(PART_OPENROAD) flow/llsc_part/droute.tcl > $(PART_BUILD)/route.log 2>&1 || (tail -20 $(PART_BUILD)/route.log; exit 1)

$(PART_BUILD)/eco.odb: $(PART_BUILD)/route.odb $(PART_BUILD)/eco.hash
	ECO_STEP=find $(PART_OPENROAD) flow/llsc_part/eco.tcl > $(PART_BUILD)/eco.log 2>&1 || (tail -20 $(PART_BUILD)/eco.log; exit 1)
	ECO_STEP=apply $(PART_OPENROAD) flow/llsc_part/eco.tcl > $(PART_BUILD)/eco_apply.log 2>&1 || (tail -20 $(PART_BUILD)/eco_apply.log; exit 1)

$(PART_BUILD)/final.odb: $(PART_BUILD)/eco.odb $(PART_BUILD)/final.hash
	$(PART_OPENROAD) flow/llsc_part/final.tcl > $(PART_BUILD)/final.log 2>&1 || (tail -20 $(PART_BUILD)/final.log; exit 1)

# GDS from the final DEF; the fakeram macros have a LEF and no layout, so they stay empty cells.
PART_KIT := $(FLOW_HOME)/platforms/asap7
PART_STREAM_LEFS := $(PART_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PART_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PART_KIT)/lef/fakeram_256x128.lef $(PART_KIT)/lef/fakeregfile_128x64.lef
PART_STREAM_GDS := $(foreach vt,L R SL,$(PART_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PART_BUILD)/final.gds: $(PART_BUILD)/final.odb $(PART_BUILD)/gds.hash
	$(PYTHON_EXE) flow/lib/stream.py --def $(PART_BUILD)/final.def --top llsc_part --tech $(PART_KIT)/KLayout/asap7.lyt \
	  --lef $(PART_STREAM_LEFS) --gds $(PART_STREAM_GDS) --allow-empty 'fake(ram|regfile)_.*' \
	  --out $(PART_BUILD)/final.tmp.gds > $(PART_BUILD)/gds.log 2>&1 || (tail -20 $(PART_BUILD)/gds.log; exit 1)
	mv $(PART_BUILD)/final.tmp.gds $@

part-early: $(PART_BUILD)/place.odb
	signoff run signoff/llsc_part.toml --early $(PART_BUILD)/place.odb --out $(PART_BUILD)/early

part-image: $(PART_BUILD)/place.odb
	IMAGE_DB=$(PART_BUILD)/place.odb IMAGE_PNG=$(PART_BUILD)/place.png $(PART_OPENROAD) flow/lib/layout_image.tcl

# The routed picture is taken before fill, whose cells would cover the units' colours.
part-route-image: $(PART_BUILD)/route.odb
	IMAGE_DB=$(PART_BUILD)/route.odb IMAGE_PNG=$(PART_BUILD)/route.png $(PART_OPENROAD) flow/lib/layout_image.tcl

# early static IR drop of the placed partition at power-virus power
part-ir: $(PART_BUILD)/place.odb
	$(PART_OPENROAD) flow/llsc_part/ir.tcl > $(PART_BUILD)/ir.log 2>&1 || (tail -20 $(PART_BUILD)/ir.log; exit 1)
	grep -A1 "Worstcase IR drop" $(PART_BUILD)/ir.log

# Hand-off views, each written in an openroad session of its own
PART_VIEWS_HASH := $(call part_hash,$(PART_COMMON) flow/llsc_part/views.tcl)
PART_CORNERS := SS TT FF

part_views = $(1)/llsc_part.lef $(foreach corner,$(PART_CORNERS),$(1)/llsc_part_$(corner).lib)

$(PART_BUILD)/views_place/llsc_part.lef $(PART_BUILD)/views/llsc_part.lef: $(PART_BUILD)/views.hash
	@mkdir -p $(@D)
	VIEWS_STAGE=$(if $(findstring views_place,$@),place,final) VIEWS_OUT=$@ \
	$(PART_OPENROAD) flow/llsc_part/views.tcl > $(@:.lef=_lef.log) 2>&1 || (tail -20 $(@:.lef=_lef.log); exit 1)

$(PART_BUILD)/views_place/llsc_part.lef: $(PART_BUILD)/place.odb
$(PART_BUILD)/views/llsc_part.lef: $(PART_BUILD)/final.odb

$(PART_BUILD)/views_place/llsc_part_%.lib: $(PART_BUILD)/place.odb $(PART_BUILD)/views.hash
	@mkdir -p $(@D)
	VIEWS_STAGE=place VIEWS_CORNER=$* VIEWS_OUT=$@ \
	$(PART_OPENROAD) flow/llsc_part/views.tcl > $(@:.lib=.log) 2>&1 || (tail -20 $(@:.lib=.log); exit 1)

$(PART_BUILD)/views/llsc_part_%.lib: $(PART_BUILD)/final.odb $(PART_BUILD)/views.hash
	@mkdir -p $(@D)
	VIEWS_STAGE=final VIEWS_CORNER=$* VIEWS_OUT=$@ \
	$(PART_OPENROAD) flow/llsc_part/views.tcl > $(@:.lib=.log) 2>&1 || (tail -20 $(@:.lib=.log); exit 1)

# The top can start from the placed views; their clocks are ideal, so the tree's insertion delay is missing.
$(PART_BUILD)/views_place/READY: $(call part_views,$(PART_BUILD)/views_place)
	echo "llsc_part views from place.odb, ideal clocks" > $@

.PHONY: part-views-place part-views
part-views-place: $(PART_BUILD)/views_place/READY
part-views: $(call part_views,$(PART_BUILD)/views)
