# Hand-off views of both levels

VIEWS := build/views
VIEWS_WORK := build/views_work
VIEWS_LEVELS := vrs_tile huchen_vrs
VIEWS_MODES := func capture shift
VIEWS_CORNERS := SS TT FF

# Layouts that the views come from, VIEWS_TOP for another release's top
VIEWS_TILE := build/vrs_tile
VIEWS_TOP := build/huchen_vrs
VIEWS_BUILD_vrs_tile = $(VIEWS_TILE)
VIEWS_BUILD_huchen_vrs = $(VIEWS_TOP)

# Pin layers and placed blocks of each level
VIEWS_SUPPLY_vrs_tile := M6
VIEWS_SUPPLY_huchen_vrs := M9
VIEWS_SIGNAL_LAYERS := M3,M4,M5,M6
VIEWS_BLOCKS_huchen_vrs := --block vrs_tile:8

# Spare cells that the plan gives each level
VIEWS_SPARES_vrs_tile := 385
VIEWS_SPARES_huchen_vrs := 405

VIEWS_CHECK_SCRIPTS := flow/views/port_slack.tcl flow/views/port_delays.tcl flow/views/wrapper.py \
  flow/views/model_check.py flow/views/sdc_check.py
$(call stamp,$(VIEWS_WORK)/views.inputs,$(filter-out $(VIEWS_CHECK_SCRIPTS) flow/views/compare.py,$(wildcard flow/views/*)) \
  flow/views/port_delays.tcl scripts/tbuf_pin_order.py $(wildcard constraints/*.sdc) $(wildcard flow/lib/*.tcl) \
  flow/tile/setup.tcl flow/top/setup.tcl flow/top/channels.tcl flow/top/reports.tcl tools/layout_hooks.tcl,$(layout_settings))
$(call stamp,$(VIEWS_WORK)/check.inputs,$(VIEWS_CHECK_SCRIPTS) flow/lib/kit.tcl $(wildcard constraints/*.sdc),$(layout_settings))

# Copies of the layouts, netlists and constraints. The models' constraints
# have no port drivers, because a driver on clk would add its delay to every arc.
define views_level
$(VIEWS)/$(1)/gds/$(1).gds: $(VIEWS_BUILD_$(1))/final.gds $(VIEWS_WORK)/views.inputs
	python3 flow/views/check_gds.py $$< --top $(1) $(VIEWS_BLOCKS_$(1))
	mkdir -p $$(@D) && cp $$< $$@

$(VIEWS)/$(1)/netlist/$(1).v: $(VIEWS_BUILD_$(1))/final.v
	mkdir -p $$(@D) && cp $$< $$@

$(VIEWS_WORK)/$(1)_%_inline.sdc: constraints/$(1)_%.sdc $(VIEWS_WORK)/views.inputs
	python3 flow/views/sdc_copy.py $$< -o $$@

$(VIEWS_WORK)/$(1)_%_views.sdc: constraints/$(1)_%.sdc $(VIEWS_WORK)/views.inputs
	python3 flow/views/sdc_copy.py $$< -o $$@ --no-drivers

$(VIEWS_WORK)/$(1)_wrapper.v: $(VIEWS)/$(1)/netlist/$(1).v $(VIEWS_WORK)/check.inputs
	python3 flow/views/wrapper.py --netlist $$< --design $(1) -o $$@

$(VIEWS)/$(1)/$(1)_spares.csv: $(VIEWS_BUILD_$(1))/final.def $(VIEWS_WORK)/views.inputs
	mkdir -p $$(@D) && python3 flow/views/spares.py --def $$< --expect $(VIEWS_SPARES_$(1)) -o $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# The tile's abstract, parasitics and pin order, as its views stage wrote them
$(VIEWS)/vrs_tile/lef/vrs_tile.lef: $(VIEWS_TILE)/vrs_tile.lef $(VIEWS_TILE)/final.v $(VIEWS_WORK)/views.inputs
	python3 flow/views/check_lef.py $< --design vrs_tile --netlist $(VIEWS_TILE)/final.v \
	  --supply-layer $(VIEWS_SUPPLY_vrs_tile) --signal-layers $(VIEWS_SIGNAL_LAYERS)
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/vrs_tile/spef/vrs_tile_%.spef: $(VIEWS_TILE)/vrs_tile_%.spef
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/vrs_tile/vrs_tile_tbuf_pins.txt: $(VIEWS_TILE)/vrs_tile_tbuf_pins.txt
	mkdir -p $(@D) && cp $< $@

# The top's abstract with its supply pins on M9, and its parasitics at each corner
$(VIEWS)/huchen_vrs/lef/huchen_vrs.lef: $(VIEWS_TOP)/final.odb $(VIEWS_WORK)/views.inputs
	mkdir -p $(@D) $(VIEWS_WORK)
	env FLOW=top DATABASE=$< LEF=$@ $(call layout,flow/views/abstract.tcl) 2>&1 | tee $(VIEWS_WORK)/huchen_vrs_abstract.log
	python3 flow/views/check_lef.py $@ --design huchen_vrs --netlist $(VIEWS_TOP)/final.v \
	  --supply-layer $(VIEWS_SUPPLY_huchen_vrs) --signal-layers $(VIEWS_SIGNAL_LAYERS)

$(VIEWS)/huchen_vrs/spef/huchen_vrs_%.spef: $(VIEWS_TOP)/final.odb $(VIEWS_WORK)/views.inputs
	mkdir -p $(@D)
	env FLOW=top DATABASE=$< CORNER=$* SPEF=$@ $(call layout,flow/views/extract.tcl) 2>&1 | tee $(VIEWS_WORK)/huchen_vrs_$*_extract.log

# The top's tile-buffer pins from its final DEF
$(VIEWS)/huchen_vrs/huchen_vrs_tbuf_pins.csv: $(VIEWS_TOP)/final.odb $(VIEWS_TILE)/vrs_tile_tbuf_pins.txt $(VIEWS_WORK)/views.inputs
	mkdir -p $(@D)
	python3 scripts/tbuf_pin_order.py --def $(VIEWS_TOP)/final.def --tile-order $(VIEWS_TILE)/vrs_tile_tbuf_pins.txt \
	  -o $@ 2>&1 | tee $(VIEWS_WORK)/huchen_vrs_tbuf_pins.log

# Timing models, one session for each level, mode and corner; the top's
# session reads the tile's model of the same mode and corner
define views_model
$(VIEWS)/$(1)/lib/$(1)_$(2)_$(3).lib: $(VIEWS_BUILD_$(1))/final.odb $(VIEWS)/$(1)/spef/$(1)_$(3).spef \
    $(VIEWS_WORK)/$(1)_$(2)_views.sdc $(if $(filter huchen_vrs,$(1)),$(VIEWS)/vrs_tile/lib/vrs_tile_$(2)_$(3).lib) \
    $(VIEWS_WORK)/views.inputs
	mkdir -p $$(@D)
	env LEVEL=$(1) MODE=$(2) CORNER=$(3) DATABASE=$(VIEWS_BUILD_$(1))/final.odb SDC=$(VIEWS_WORK)/$(1)_$(2)_views.sdc \
	  SPEF=$(VIEWS)/$(1)/spef/$(1)_$(3).spef TILE_MODEL=$(VIEWS)/vrs_tile/lib/vrs_tile_$(2)_$(3).lib \
	  WORK=$(VIEWS_WORK)/$(1)_$(2)_$(3) $$(call layout,flow/views/model.tcl) 2>&1 | tee $(VIEWS_WORK)/$(1)_$(2)_$(3).log
	python3 flow/views/model_clocks.py --model $(VIEWS_WORK)/$(1)_$(2)_$(3).raw.lib \
	  --constraints $(VIEWS_WORK)/$(1)_$(2)_$(3).constraints.sdc --insertion $(VIEWS_WORK)/$(1)_$(2)_$(3).insertion.tsv \
	  --bounds $(VIEWS_WORK)/$(1)_$(2)_$(3).bounds.tsv -o $$@

# Mean clock arrivals and the mode's port delays, from the final database
$(VIEWS_WORK)/$(1)_$(2)_$(3).arrivals.tsv: $(VIEWS_BUILD_$(1))/final.odb $(VIEWS)/$(1)/spef/$(1)_$(3).spef \
    $(VIEWS_WORK)/$(1)_$(2)_inline.sdc $(if $(filter huchen_vrs,$(1)),$(VIEWS)/vrs_tile/lib/vrs_tile_$(2)_$(3).lib) \
    $(VIEWS_WORK)/views.inputs
	env LEVEL=$(1) MODE=$(2) CORNER=$(3) DATABASE=$(VIEWS_BUILD_$(1))/final.odb SDC=$(VIEWS_WORK)/$(1)_$(2)_inline.sdc \
	  SPEF=$(VIEWS)/$(1)/spef/$(1)_$(3).spef TILE_MODEL=$(VIEWS)/vrs_tile/lib/vrs_tile_$(2)_$(3).lib OUT=$$@ \
	  $$(call layout,flow/views/arrivals.tcl) 2>&1 | tee $(VIEWS_WORK)/$(1)_$(2)_$(3)_arrivals.log

# View constraints of the mode and corner, every port delay a number
$(VIEWS)/$(1)/sdc/$(1)_$(2)_$(3).sdc: constraints/$(1)_$(2).sdc $(VIEWS_WORK)/$(1)_$(2)_$(3).arrivals.tsv
	mkdir -p $$(@D) && python3 flow/views/sdc_copy.py $$< -o $$@ --arrivals $(VIEWS_WORK)/$(1)_$(2)_$(3).arrivals.tsv \
	  --corner $(3)
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_model,$(level),$(mode),$(corner))))))

# Constraints to load with the top's models, whose clock gates are pins of
# the model, with the same port delays as the top's own at each corner
define views_model_sdc
$(VIEWS)/huchen_vrs/sdc/huchen_vrs_$(1)_model_$(2).sdc: constraints/huchen_vrs_$(1).sdc \
    $(VIEWS)/huchen_vrs/lib/huchen_vrs_$(1)_SS.lib $(VIEWS_WORK)/huchen_vrs_$(1)_$(2).arrivals.tsv
	mkdir -p $$(@D) && python3 flow/views/sdc_copy.py $$< -o $$@ --model huchen_vrs \
	  --model-clocks $(VIEWS_WORK)/huchen_vrs_$(1)_SS.constraints.sdc \
	  --arrivals $(VIEWS_WORK)/huchen_vrs_$(1)_$(2).arrivals.tsv --corner $(2)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_sdc,$(mode),$(corner)))))

VIEWS_FILES := $(foreach level,$(VIEWS_LEVELS),$(VIEWS)/$(level)/gds/$(level).gds $(VIEWS)/$(level)/lef/$(level).lef \
  $(VIEWS)/$(level)/netlist/$(level).v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(level)/spef/$(level)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(level)/sdc/$(level)_$(mode)_$(corner).sdc \
    $(VIEWS)/$(level)/lib/$(level)_$(mode)_$(corner).lib))) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/huchen_vrs/sdc/huchen_vrs_$(mode)_model_$(corner).sdc)) \
  $(VIEWS)/huchen_vrs/huchen_vrs_tbuf_pins.csv $(VIEWS)/vrs_tile/vrs_tile_tbuf_pins.txt \
  $(foreach level,$(VIEWS_LEVELS),$(VIEWS)/$(level)/$(level)_spares.csv)

# List every view, and stop if one is missing or names the sign-off's files
$(VIEWS)/MANIFEST.csv: $(VIEWS_FILES)
	python3 flow/views/manifest.py --root $(VIEWS) -o $@ $(VIEWS_FILES)

# Model check: the worst port slacks of each model against its netlist, in
# sessions of their own with the view's constraints of the mode and corner.
# Constraints check: each port's slacks on the netlist with the view's
# constraints against those with the project's own, in a third session.
# VIEWS_CHECK_MODELS and VIEWS_CHECK_SDCS point at other models and view
# constraints to try the checks.
VIEWS_CHECK_MODELS ?= $(VIEWS)
VIEWS_CHECK_SDCS ?= $(VIEWS)
VIEWS_CHECK_OUT ?= $(VIEWS_WORK)/check
VIEWS_CHECK_REPORT ?= $(VIEWS)/model_check.txt
VIEWS_SDC_REPORT ?= $(VIEWS)/sdc_check.txt
VIEWS_MODEL_SDC_vrs_tile = $(VIEWS_CHECK_SDCS)/vrs_tile/sdc/vrs_tile_$(1)_$(2).sdc
VIEWS_MODEL_SDC_huchen_vrs = $(VIEWS_CHECK_SDCS)/huchen_vrs/sdc/huchen_vrs_$(1)_model_$(2).sdc
views_slack = $(call layout,flow/views/port_slack.tcl) > $(basename $1).log 2>&1 || { tail -5 $(basename $1).log; exit 1; }; \
  grep '^Port slack' $(basename $1).log

define views_check
$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_model.tsv: $(VIEWS_CHECK_MODELS)/$(1)/lib/$(1)_$(2)_$(3).lib $(VIEWS_WORK)/$(1)_wrapper.v \
    $(call VIEWS_MODEL_SDC_$(1),$(2),$(3)) $(VIEWS_WORK)/check.inputs
	mkdir -p $$(@D)
	env LEVEL=$(1) MODE=$(2) CORNER=$(3) SOURCE=model MODEL=$$< WRAPPER=$(VIEWS_WORK)/$(1)_wrapper.v \
	  SDC=$(call VIEWS_MODEL_SDC_$(1),$(2),$(3)) OUT=$$@ $$(call views_slack,$$@)

$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_netlist.tsv $(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_netlist.ports.tsv &: \
    $(VIEWS)/$(1)/netlist/$(1).v $(VIEWS)/$(1)/spef/$(1)_$(3).spef $(VIEWS_CHECK_SDCS)/$(1)/sdc/$(1)_$(2)_$(3).sdc \
    $(if $(filter huchen_vrs,$(1)),$(VIEWS)/vrs_tile/lib/vrs_tile_$(2)_$(3).lib) $(VIEWS_WORK)/check.inputs
	mkdir -p $$(@D)
	env LEVEL=$(1) MODE=$(2) CORNER=$(3) SOURCE=netlist NETLIST=$$< SPEF=$(VIEWS)/$(1)/spef/$(1)_$(3).spef \
	  SDC=$(VIEWS_CHECK_SDCS)/$(1)/sdc/$(1)_$(2)_$(3).sdc TILE_MODEL=$(VIEWS)/vrs_tile/lib/vrs_tile_$(2)_$(3).lib \
	  OUT=$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_netlist.tsv PORTS=$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_netlist.ports.tsv \
	  $$(call views_slack,$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_netlist.tsv)

$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_constraints.tsv $(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_constraints.ports.tsv \
    $(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_constraints.reference.tsv &: \
    $(VIEWS)/$(1)/netlist/$(1).v $(VIEWS)/$(1)/spef/$(1)_$(3).spef \
    $(if $(filter huchen_vrs,$(1)),$(VIEWS)/vrs_tile/lib/vrs_tile_$(2)_$(3).lib) $(VIEWS_WORK)/check.inputs
	mkdir -p $$(@D)
	env LEVEL=$(1) MODE=$(2) CORNER=$(3) SOURCE=netlist NETLIST=$$< SPEF=$(VIEWS)/$(1)/spef/$(1)_$(3).spef \
	  SDC=constraints/$(1)_$(2).sdc TILE_MODEL=$(VIEWS)/vrs_tile/lib/vrs_tile_$(2)_$(3).lib \
	  OUT=$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_constraints.tsv PORTS=$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_constraints.ports.tsv \
	  REFERENCE=$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_constraints.reference.tsv \
	  $$(call views_slack,$(VIEWS_CHECK_OUT)/$(1)_$(2)_$(3)_constraints.tsv)
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_check,$(level),$(mode),$(corner))))))

VIEWS_CHECK_FILES := $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(foreach source,model netlist constraints,$(VIEWS_CHECK_OUT)/$(level)_$(mode)_$(corner)_$(source).tsv))))

.PHONY: views views-check views-compare clean-views
views: $(VIEWS)/MANIFEST.csv

# Run both checks, and fail if either fails
views-check: $(VIEWS_CHECK_FILES)
	status=0; \
	python3 flow/views/model_check.py --dir $(VIEWS_CHECK_OUT) --levels '$(VIEWS_LEVELS)' --modes '$(VIEWS_MODES)' \
	  --corners '$(VIEWS_CORNERS)' -o $(VIEWS_CHECK_REPORT) || status=1; \
	python3 flow/views/sdc_check.py --dir $(VIEWS_CHECK_OUT) --levels '$(VIEWS_LEVELS)' --modes '$(VIEWS_MODES)' \
	  --corners '$(VIEWS_CORNERS)' -o $(VIEWS_SDC_REPORT) || status=1; \
	exit $$status

# Top pins and tile-buffer pin order of two views folders
VIEWS_BASE ?= build/views
VIEWS_UNCHANGED ?=
views-compare:
	python3 flow/views/compare.py --base $(VIEWS_BASE) --views $(VIEWS) $(foreach level,$(VIEWS_UNCHANGED),--unchanged $(level)) \
	  $(if $(VIEWS_OUTLINE_CHANGED),--outline-changed)

clean-views:
	rm -rf $(VIEWS) $(VIEWS_WORK)
