# huchen_vrs top level

TOP := build/huchen_vrs
TOP_TILE := build/vrs_tile

# The tile's views, from TILE_VIEW_DIR for trials
TOP_VIEWS := $(or $(TILE_VIEW_DIR),$(TOP_TILE))
ifdef TILE_VIEW_DIR
export TILE_VIEW_DIR
endif

# The tile's engineer builds its views: the top only reads them, and their
# content stamps redo the top's stages when they change
$(foreach view,$(TOP_CORNER_VIEWS) $(TOP_VIEWS)/vrs_tile.lef,\
  $(if $(wildcard $(view)),,$(warning huchen_vrs: no tile view $(view))))
TOP_TILE_VIEWS := $(TOP_VIEWS)/vrs_tile.lef $(TOP_VIEWS)/vrs_tile_SS.lib
TOP_CORNER_VIEWS := $(TOP_VIEWS)/vrs_tile_SS.lib $(TOP_VIEWS)/vrs_tile_FF.lib
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := $(wildcard constraints/huchen_vrs_*.sdc)
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_STREAM := flow/top/stream.py $(TOP_KIT)/KLayout/asap7.lyt $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef $(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_SETUP := flow/top/setup.tcl flow/top/channels.tcl flow/top/reports.tcl tools/layout_hooks.tcl $(wildcard flow/lib/*.tcl)

$(call stamp,$(TOP)/synth.inputs,$(TOP_RTL) $(TOP_SDC) $(TOP_VIEWS)/vrs_tile_SS.lib tools/synth.tcl flow/lib/kit.tcl,$(synthesis_settings))
$(call stamp,$(TOP)/floorplan.inputs,$(TOP_SETUP) $(TOP_TILE_VIEWS) flow/top/floorplan.tcl,$(layout_settings))
$(call stamp,$(TOP)/place.inputs,$(TOP_SETUP) flow/top/place.tcl,$(layout_settings))
$(call stamp,$(TOP)/cts.inputs,$(TOP_SETUP) $(TOP_CORNER_VIEWS) flow/top/clock.tcl,$(layout_settings))
$(call stamp,$(TOP)/route.inputs,$(TOP_SETUP) $(TOP_CORNER_VIEWS) flow/top/route.tcl,$(layout_settings))
$(call stamp,$(TOP)/flat_eco.inputs,$(TOP_SETUP) $(TOP_CORNER_VIEWS) flow/top/flat_eco.tcl,$(layout_settings))
TOP_FLAT_HOLD_TARGET ?= 1.0
$(call stamp,$(TOP)/flat.inputs,scripts/flat_hold_edits.tcl flow/lib/kit.tcl $(TOP_SDC),$(layout_settings) $(TOP_FLAT_HOLD_TARGET))
$(call stamp,$(TOP)/eco.inputs,$(TOP_SETUP) $(TOP_CORNER_VIEWS) $(TOP_SDC) flow/top/eco.tcl,$(layout_settings))
$(call stamp,$(TOP)/stream.inputs,$(TOP_STREAM) $(TOP_TILE)/vrs_tile.lef $(TOP_TILE)/final.gds,)
$(call stamp,$(TOP)/report.inputs,$(TOP_SETUP) $(TOP_SDC) flow/top/report.tcl,$(layout_settings))

# Stages
$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call synthesize,huchen_vrs,$(TOP_RTL),constraints/huchen_vrs_flow.sdc,rst_n axi_rst_n,vrs_tile,$(TOP_VIEWS)/vrs_tile_SS.lib,$(TOP)) 2>&1 | tee $(TOP)/synth.log

$(TOP)/floorplan.odb: $(TOP)/synth.v $(TOP)/floorplan.inputs
	$(call layout,flow/top/floorplan.tcl) 2>&1 | tee $(TOP)/floorplan.log

$(TOP)/place.odb: $(TOP)/floorplan.odb $(TOP)/place.inputs
	$(call layout,flow/top/place.tcl) 2>&1 | tee $(TOP)/place.log

$(TOP)/cts.odb: $(TOP)/place.odb $(TOP)/cts.inputs
	$(call layout,flow/top/clock.tcl) 2>&1 | tee $(TOP)/cts.log

$(TOP)/route.odb: $(TOP)/cts.odb $(TOP)/route.inputs
	$(call layout,flow/top/route.tcl) 2>&1 | tee $(TOP)/route.log

# ECO round on the routed database, which saves the ECO stage; ECO_SPEF and
# ECO_EDITS bring the sign-off's parasitics and edits of a round
$(TOP)/eco.odb: $(TOP)/route.odb $(TOP)/eco.inputs
	$(call layout,flow/top/eco.tcl) 2>&1 | tee $(TOP)/eco.log

$(TOP)/eco.spef: $(TOP)/eco.odb flow/views/extract.tcl
	env FLOW=top CORNER=SS DATABASE=$(TOP)/eco.odb SPEF=$@ $(call layout,flow/views/extract.tcl) 2>&1 | tee $(TOP)/eco_extract.log

# Flat timing of the ECO stage with the tiles, one mode a session, for the
# tile input pins under the hold target at FF
$(TOP)/flat_edits_%.tsv: $(TOP)/eco.spef $(TOP_TILE)/final.v $(TOP_TILE)/final.spef $(TOP)/flat.inputs
	env FLAT_MODE=$* FLAT_HOLD_TARGET=$(TOP_FLAT_HOLD_TARGET) FLAT_EDITS=$@ FLAT_TOP_NETLIST=$(TOP)/eco.v \
	  FLAT_TOP_SPEF=$(TOP)/eco.spef FLAT_TILE_NETLIST=$(TOP_TILE)/final.v FLAT_TILE_SPEF=$(TOP_TILE)/final.spef \
	  $(call layout,scripts/flat_hold_edits.tcl) 2>&1 | tee $(TOP)/flat_edits_$*.log

# Flat hold ECO, which slows those pins and saves the final stage
$(TOP)/final.odb: $(TOP)/eco.odb $(TOP)/flat_eco.inputs $(foreach mode,func capture shift,$(TOP)/flat_edits_$(mode).tsv)
	$(call layout,flow/top/flat_eco.tcl) 2>&1 | tee $(TOP)/flat_eco.log

# GDS of the final DEF with the tile's and the kit's layouts as instances
$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/stream.inputs
	python3 flow/top/stream.py --def $(TOP)/final.def --tile $(TOP_TILE) -o $(TOP)/final.new.gds 2>&1 | tee $(TOP)/stream.log
	mv $(TOP)/final.new.gds $@

# Parasitics of the final stage, for the own checks
$(TOP)/final.spef: $(TOP)/final.odb flow/views/extract.tcl
	env FLOW=top CORNER=SS SPEF=$@ $(call layout,flow/views/extract.tcl) 2>&1 | tee $(TOP)/final_extract.log

# Flat setup of the final stage at SS in every mode, on the flow's
# extraction, so that the flat ECO's hold cells are timed again; it fails
# below the margin rule
TOP_FLAT_SETUP_MARGIN ?= 10
$(TOP)/flat_setup.passed: $(TOP)/final.spef $(TOP_TILE)/final.v $(TOP_TILE)/final.spef scripts/flat_timing.tcl
	rm -f $@
	for mode in func capture shift; do \
	  env FLAT_MODE=$$mode FLAT_CORNER=SS FLAT_SETUP_MARGIN=$(TOP_FLAT_SETUP_MARGIN) \
	    FLAT_TOP_NETLIST=$(TOP)/final.v FLAT_TOP_SPEF=$(TOP)/final.spef \
	    FLAT_TILE_NETLIST=$(TOP_TILE)/final.v FLAT_TILE_SPEF=$(TOP_TILE)/final.spef \
	    $(call timer,scripts/flat_timing.tcl) > $(TOP)/flat_setup_$$mode.log 2>&1 || true; \
	  grep -E '^(PASS|FAIL) flat:'"$$mode"':SS:setup' $(TOP)/flat_setup_$$mode.log \
	    || { echo "FAIL flat setup: no result for $$mode, see $(TOP)/flat_setup_$$mode.log"; exit 1; }; \
	done
	! grep -h '^FAIL flat:[a-z]*:SS:setup' $(TOP)/flat_setup_*.log
	touch $@

# Reports, one for each stage and mode
$(TOP)/place_%.rpt: $(TOP)/place.odb $(TOP)/report.inputs
	env STAGE=place MODE=$* $(call layout,flow/top/report.tcl) 2>&1 | tee $(TOP)/place_$*.log

$(TOP)/cts_%.rpt: $(TOP)/cts.odb $(TOP)/report.inputs
	env STAGE=cts MODE=$* $(call layout,flow/top/report.tcl) 2>&1 | tee $(TOP)/cts_$*.log

# Floorplan check, bump feed points and picture
$(TOP)/place.checked: $(TOP)/place.odb scripts/check_top_floorplan.tcl scripts/check_spares.tcl $(TOP_SETUP)
	env CHECK_DEF=$(TOP)/place.def $(OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP)/check.log
	touch $@

$(TOP)/power_sources.toml: $(TOP)/floorplan.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(TOP)/floorplan.def -o $@

$(TOP)/%.png: $(TOP)/%.odb flow/top/image.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(TOP)/$*.def IMAGE=$@ $(OPENROAD) flow/top/image.tcl

# Picture of the final layout for the documents, about 800 pixels wide with its margin
$(TOP)/final.png: $(TOP)/final.odb flow/top/image.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(TOP)/final.def IMAGE=$@ IMAGE_WIDTH=760 $(OPENROAD) flow/top/image.tcl

# Sign-off of the final layout, and of its power in shift mode; it judges and
# builds nothing, so it runs on every call
huchen_vrs-signoff: $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds
	signoff run signoff/huchen_vrs.toml $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/huchen_vrs
	signoff run signoff/huchen_vrs_shift.toml $(SIGNOFF_ARGS) --only power,ir,placement,bench,goals,faults -j $(THREADS) --out build/signoff/huchen_vrs_shift

# Power estimate of the clock-tree stage, as for the tile
huchen_vrs-estimate: $(TOP)/cts.odb $(WORKLOAD_VCD)
	env STAGE=cts VCD=$(WORKLOAD_VCD) VCD_SCOPE=huchen_vrs_tb/dut $(call layout,flow/top/estimate.tcl) 2>&1 \
	  | tee $(TOP)/cts_power.log

.PHONY: huchen_vrs huchen_vrs-synth huchen_vrs-floorplan huchen_vrs-place huchen_vrs-cts
.PHONY: huchen_vrs-report huchen_vrs-check huchen_vrs-bumps huchen_vrs-image clean-huchen_vrs
.PHONY: huchen_vrs-route huchen_vrs-eco huchen_vrs-finish huchen_vrs-signoff huchen_vrs-estimate
all: huchen_vrs
huchen_vrs: huchen_vrs-place huchen_vrs-report huchen_vrs-check huchen_vrs-bumps huchen_vrs-image
huchen_vrs-synth: $(TOP)/synth.v
huchen_vrs-floorplan: $(TOP)/floorplan.odb
huchen_vrs-place: $(TOP)/place.odb
huchen_vrs-cts: $(TOP)/cts.odb $(TOP)/cts_func.rpt
huchen_vrs-report: $(TOP)/place_func.rpt $(TOP)/place_capture.rpt $(TOP)/place_shift.rpt
huchen_vrs-check: $(TOP)/place.checked
huchen_vrs-bumps: $(TOP)/power_sources.toml
huchen_vrs-image: $(TOP)/place.png
huchen_vrs-route: $(TOP)/route.odb
huchen_vrs-eco: $(TOP)/final.odb
huchen_vrs-finish: $(TOP)/final.gds $(TOP)/final.png $(TOP)/final.spef $(TOP)/flat_setup.passed

clean-huchen_vrs:
	rm -rf $(TOP)
