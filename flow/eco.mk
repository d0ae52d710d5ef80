# Release 2.1: reserved combine operations refused, as a metal-only ECO on the
# released 2.0 top

ECO_SRC := build/eco_src
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch
ECO_BASE := $(wildcard rtl/*.sv) tb/huchen_vrs_tb.sv model/vrs_model.py $(wildcard tests/cases/*.memh)

$(call stamp,build/eco_src.inputs,$(ECO_BASE) $(ECO_PATCHES),$(ECO_PATCHES))

# Copy the released sources and apply the patches in order; the patched model
# must write exactly the patched cases
$(ECO_SRC)/patched: build/eco_src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch; \
	done
	cp -r $(ECO_SRC)/tests/cases $(ECO_SRC)/cases_patched
	python3 $(ECO_SRC)/model/vrs_model.py check
	python3 $(ECO_SRC)/model/vrs_model.py cases
	diff -r $(ECO_SRC)/cases_patched $(ECO_SRC)/tests/cases
	rm -rf $(ECO_SRC)/cases_patched
	touch $@

.PHONY: eco-sources ci-eco
eco-sources: $(ECO_SRC)/patched

# Run the testbench of release 2.1 on its patched RTL
ci-eco: eco-sources
	signoff run signoff/huchen_vrs_eco.toml --only lock,design,bench -j $(THREADS) --out $(CI)/huchen_vrs_eco

# The edit: spare gates rewired, worked out on the released netlist and DEF.
# The committed file is the one applied; a rebuilt release must give it again.
ECO_TOP := build/huchen_vrs_eco
ECO_EDITS := eco/refuse_edits.tcl

$(ECO_TOP)/edits.checked: build/huchen_vrs/final.v build/huchen_vrs/final.def scripts/eco_refuse_edits.py scripts/netlist.py $(ECO_EDITS)
	mkdir -p $(@D)
	python3 scripts/eco_refuse_edits.py --netlist build/huchen_vrs/final.v --def build/huchen_vrs/final.def \
	  -o $(ECO_TOP)/refuse_edits.tcl 2>&1 | tee $(ECO_TOP)/edits.log
	diff $(ECO_EDITS) $(ECO_TOP)/refuse_edits.tcl
	touch $@

# The ECO stage on the released top's final database
$(call stamp,$(ECO_TOP)/eco.inputs,$(TOP_SETUP) $(TOP_CORNER_VIEWS) tools/eco_hooks.tcl flow/top/eco_spares.tcl $(ECO_EDITS),$(layout_settings))

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef &: build/huchen_vrs/final.odb \
    build/huchen_vrs/final.spef $(ECO_TOP)/edits.checked $(ECO_TOP)/eco.inputs
	env ECO_BUILD=$(ECO_TOP) ECO_EDITS=$(ECO_EDITS) $(call layout,flow/top/eco_spares.tcl) 2>&1 | tee $(ECO_TOP)/eco.log

.PHONY: huchen_vrs_eco-edits huchen_vrs_eco-eco
huchen_vrs_eco-edits: $(ECO_TOP)/edits.checked
huchen_vrs_eco-eco: $(ECO_TOP)/final.odb

# The patched RTL synthesized as the release's top was, for the equivalence check
ECO_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/huchen_vrs_eco.json"))["files"]))')
$(call stamp,$(ECO_TOP)/synth.inputs,build/eco_src.inputs $(TOP_SDC) $(TOP_VIEWS)/vrs_tile_SS.lib tools/synth.tcl flow/lib/kit.tcl,$(synthesis_settings) $(ECO_RTL))

$(ECO_TOP)/synth.v: $(ECO_SRC)/patched $(ECO_TOP)/synth.inputs
	$(call synthesize,huchen_vrs,$(ECO_RTL),constraints/huchen_vrs_flow.sdc,rst_n axi_rst_n,vrs_tile,$(TOP_VIEWS)/vrs_tile_SS.lib,$(ECO_TOP)) 2>&1 | tee $(ECO_TOP)/synth.log

# GDS of the ECO's final DEF with the release's tile merged
$(call stamp,$(ECO_TOP)/stream.inputs,$(TOP_STREAM) $(TOP_TILE)/vrs_tile.lef $(TOP_TILE)/final.gds,)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_TOP)/stream.inputs
	python3 flow/top/stream.py --def $(ECO_TOP)/final.def --tile $(TOP_TILE) -o $(ECO_TOP)/final.new.gds 2>&1 | tee $(ECO_TOP)/stream.log
	mv $(ECO_TOP)/final.new.gds $@

# Floorplan check of the ECO layout: channels, orientations, pin sides and
# order, and the spares, which keep their places and ties but for the pins
# that the edit connects
$(ECO_TOP)/final.checked: $(ECO_TOP)/final.def scripts/check_top_floorplan.tcl scripts/check_spares.tcl $(TOP_SETUP) $(ECO_EDITS)
	env CHECK_DEF=$(ECO_TOP)/final.def CHECK_SPARE_EDITS=$(ECO_EDITS) $(OPENROAD) scripts/check_top_floorplan.tcl 2>&1 | tee $(ECO_TOP)/check.log
	touch $@

# Picture of the ECO layout
$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/top/image.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$(ECO_TOP)/final.def IMAGE=$@ IMAGE_WIDTH=760 $(OPENROAD) flow/top/image.tcl

.PHONY: huchen_vrs_eco-synth huchen_vrs_eco-finish huchen_vrs_eco-check
huchen_vrs_eco-synth: $(ECO_TOP)/synth.v
huchen_vrs_eco-finish: $(ECO_TOP)/final.gds
huchen_vrs_eco-check: $(ECO_TOP)/final.checked

# Sign-off of the ECO layout, and of its power in shift mode; it judges and
# builds nothing, so it runs on every call
.PHONY: huchen_vrs_eco-signoff
huchen_vrs_eco-signoff: $(ECO_SRC)/patched $(ECO_TOP)/synth.v $(ECO_TOP)/final.def $(ECO_TOP)/final.gds
	signoff run signoff/huchen_vrs_eco.toml -j $(THREADS) --out build/signoff/huchen_vrs_eco
	signoff run signoff/huchen_vrs_eco_shift.toml --only power,ir,faults -j $(THREADS) --out build/signoff/huchen_vrs_eco_shift

# Layers of the ECO's GDS that differ from the release's
.PHONY: eco-masks
eco-masks: $(ECO_TOP)/masks.log
$(ECO_TOP)/masks.log: build/huchen_vrs/final.gds $(ECO_TOP)/final.gds scripts/mask_diff.py
	python3 scripts/mask_diff.py build/huchen_vrs/final.gds $(ECO_TOP)/final.gds --top huchen_vrs \
	  --threads $(THREADS) > $@.new
	mv $@.new $@
	tail -1 $@

# Hand-off views of release 2.1, their checks, and their pins against release
# 2.0's; the tile's views must be equal file by file
ECO_VIEWS := build/views_2.1
.PHONY: eco-views eco-own-checks eco-release
eco-views:
	$(MAKE) views views-check VIEWS=$(ECO_VIEWS) VIEWS_WORK=build/views_2.1_work VIEWS_TOP=$(ECO_TOP)
	$(MAKE) views-compare VIEWS_BASE=build/views VIEWS=$(ECO_VIEWS) VIEWS_UNCHANGED=vrs_tile

# Own checks of the ECO layout, the tile being release 2.0's
eco-own-checks:
	$(MAKE) own-checks OWN=build/own_eco OWN_TOP=$(ECO_TOP) OWN_DESIGN=designs/huchen_vrs_eco.json \
	  OWN_IR_MODES=func:vrs_tile:huchen_vrs_eco,shift:vrs_tile_shift:huchen_vrs_eco_shift

# Release 2.1 on top of a rebuilt release 2.0: the edit, its layout, sign-off,
# views and own checks
eco-release:
	$(MAKE) huchen_vrs_eco-finish huchen_vrs_eco-check $(ECO_TOP)/final.png huchen_vrs_eco-signoff eco-masks
	$(MAKE) eco-views
	$(MAKE) eco-own-checks
