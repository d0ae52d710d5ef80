# huchen-vrs build

SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include scripts/own.mk

OPENROAD := openroad -no_splash -exit

# Rewrite a stamp only when the content of its inputs or its settings change,
# so that a stage is redone for a real change and not for a touched file.
# Stamps are made as the Makefile is read, under make -n too.
stamp = $(shell mkdir -p $(dir $1); { sha256sum $2 2>&1 || true; echo '$3'; } > $1.new; \
  if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi)

.PHONY: all
all: vrs_tile

# Peak workload on the RTL, dumped for the power estimates before routing
WORKLOAD_VCD := build/workload/workload.vcd

ifneq ($(wildcard flow/top/rules.mk),)
include flow/top/rules.mk
endif
include flow/views.mk
include formal/formal.mk

# Resolver tile

TILE := build/vrs_tile
TILE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vrs_tile.json"))["files"]))')
TILE_SDC := $(wildcard constraints/vrs_tile_*.sdc)
TILE_SETUP := flow/tile/setup.tcl tools/layout_hooks.tcl $(wildcard flow/lib/*.tcl)
KIT := $(FLOW_HOME)/platforms/asap7
TILE_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(KIT)/KLayout/asap7.lyt
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py

$(call stamp,$(TILE)/synth.inputs,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl flow/lib/kit.tcl,$(synthesis_settings))
$(call stamp,$(TILE)/floorplan.inputs,$(TILE_SETUP) flow/tile/floorplan.tcl flow/tile/grid.tcl,$(layout_settings))
$(call stamp,$(TILE)/place.inputs,$(TILE_SETUP) flow/tile/place.tcl,$(layout_settings))
$(call stamp,$(TILE)/cts.inputs,$(TILE_SETUP) flow/tile/clock.tcl,$(layout_settings))
$(call stamp,$(TILE)/route.inputs,$(TILE_SETUP) flow/tile/route.tcl,$(layout_settings))
$(call stamp,$(TILE)/extract.inputs,$(TILE_SETUP) flow/tile/extract.tcl,$(layout_settings))
$(call stamp,$(TILE)/eco.inputs,$(TILE_SETUP) flow/tile/eco.tcl,$(layout_settings))
$(call stamp,$(TILE)/views.inputs,$(TILE_SETUP) $(TILE_SDC) flow/tile/views.tcl,$(layout_settings))
$(call stamp,$(TILE)/report.inputs,$(TILE_SETUP) $(TILE_SDC) flow/tile/report.tcl,$(layout_settings))
$(call stamp,$(TILE)/check.inputs,$(TILE_SETUP) scripts/check_tile_floorplan.tcl scripts/check_spares.tcl,)
$(call stamp,$(TILE)/equiv.inputs,$(TILE_RTL) flow/lib/kit.tcl tools/equiv.mk tools/equiv_job.py,$(equivalence_settings))
$(call stamp,$(TILE)/stream.inputs,$(KLAYOUT_TECH) $(STREAM_SCRIPT) flow/views/gds_fixed_time.py $(TILE_LEF) $(TILE_GDS),)

$(TILE)/synth.v: $(TILE)/synth.inputs
	$(call synthesize,vrs_tile,$(TILE_RTL),constraints/vrs_tile_flow.sdc,rst_n,,,$(TILE)) 2>&1 | tee $(TILE)/synth.log

$(TILE)/floorplan.odb: $(TILE)/synth.v $(TILE)/floorplan.inputs
	$(call layout,flow/tile/floorplan.tcl) 2>&1 | tee $(TILE)/floorplan.log

$(TILE)/place.odb: $(TILE)/floorplan.odb $(TILE)/place.inputs $(WORKLOAD_VCD)
	env WORKLOAD_VCD=$(WORKLOAD_VCD) $(call layout,flow/tile/place.tcl) 2>&1 | tee $(TILE)/place.log

$(TILE)/cts.odb: $(TILE)/place.odb $(TILE)/cts.inputs $(WORKLOAD_VCD)
	env WORKLOAD_VCD=$(WORKLOAD_VCD) $(call layout,flow/tile/clock.tcl) 2>&1 | tee $(TILE)/cts.log

$(TILE)/route.odb $(TILE)/route.def &: $(TILE)/cts.odb $(TILE)/route.inputs $(WORKLOAD_VCD)
	env WORKLOAD_VCD=$(WORKLOAD_VCD) $(call layout,flow/tile/route.tcl) 2>&1 | tee $(TILE)/route.log

$(TILE)/%.spef: $(TILE)/%.odb $(TILE)/extract.inputs
	env STAGE=$* $(call layout,flow/tile/extract.tcl) 2>&1 | tee $(TILE)/$*_extract.log

# ECO round on the routed database; it saves the final stage, rerouted only
# where the routed timing or ECO_EDITS asks for it
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/route.odb $(TILE)/route.spef $(TILE)/eco.inputs $(WORKLOAD_VCD)
	env WORKLOAD_VCD=$(WORKLOAD_VCD) $(call layout,flow/tile/eco.tcl) 2>&1 | tee $(TILE)/eco.log

# GDS from the final DEF and the kit's cell layouts, streamed by KLayout with
# a copy of the platform's technology whose LEF paths count from the DEF's
# folder, and written again with zero time stamps so that reruns compare whole
$(TILE)/klayout.lyt: $(TILE)/stream.inputs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $@ \
	  --lef-files $(TILE_LEF) --reference-dir $(TILE)

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/klayout.lyt $(TILE)/stream.inputs
	klayout -zz -rd design_name=vrs_tile -rd in_def=$(TILE)/final.def -rd 'in_files=$(TILE_GDS)' \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TILE)/klayout.lyt -rd out_file=$(TILE)/final.new.gds \
	  -r $(STREAM_SCRIPT) 2>&1 | tee $(TILE)/stream.log
	python3 flow/views/gds_fixed_time.py $(TILE)/final.new.gds $@
	rm $(TILE)/final.new.gds

# Views for the top, each corner in a session of its own; the LEF and the
# tile-buffer pin order come from the SS session
tile_view = env CORNER=$1 VIEW=$(TILE)/vrs_tile_$1.lib $(call layout,flow/tile/views.tcl) 2>&1 | tee $(TILE)/views_$1.log

$(TILE)/vrs_tile_SS.lib $(TILE)/vrs_tile_SS.spef $(TILE)/vrs_tile.lef $(TILE)/vrs_tile_tbuf_pins.txt &: $(TILE)/final.odb $(TILE)/views.inputs
	$(call tile_view,SS)

$(TILE)/vrs_tile_TT.lib $(TILE)/vrs_tile_TT.spef &: $(TILE)/final.odb $(TILE)/views.inputs
	$(call tile_view,TT)

$(TILE)/vrs_tile_FF.lib $(TILE)/vrs_tile_FF.spef &: $(TILE)/final.odb $(TILE)/views.inputs
	$(call tile_view,FF)

# Timing reports, one for each stage and mode; routed stages on extracted wires
tile_report = env STAGE=$1 MODE=$2 $(call layout,flow/tile/report.tcl) 2>&1 | tee $(TILE)/$1_$2.log

$(TILE)/%_func.rpt: $(TILE)/%.odb $(TILE)/report.inputs
	$(call tile_report,$*,func)

$(TILE)/%_capture.rpt: $(TILE)/%.odb $(TILE)/report.inputs
	$(call tile_report,$*,capture)

$(TILE)/%_shift.rpt: $(TILE)/%.odb $(TILE)/report.inputs
	$(call tile_report,$*,shift)

$(TILE)/route_func.rpt: $(TILE)/route.spef
$(foreach mode,func capture shift,$(eval $(TILE)/final_$(mode).rpt: $(TILE)/final.spef))

$(TILE)/place.checked: $(TILE)/place.odb $(TILE)/check.inputs
	env CHECK_DEF=$(TILE)/place.def $(OPENROAD) scripts/check_tile_floorplan.tcl 2>&1 | tee $(TILE)/check.log
	touch $@

# The same check on a copy of the placed tile with one spare moved to the die's
# corner and another renamed out of its cluster, which must fail on both
SPARE_FAULT := $(TILE)/spare_fault
vrs_tile-check-spare-fault: $(TILE)/place.odb
	mkdir -p $(SPARE_FAULT) && cp $(TILE)/tbuf_pin_order.txt $(SPARE_FAULT)/
	sed -e 's/^\( *- spare_fetch_1_kit0 [^ ]* + FIXED ( \)[0-9]* [0-9]*/\11080 1080/' \
	  -e 's/spare_elect_1_kit0/spare_extra_1_kit0/g' $(TILE)/place.def > $(SPARE_FAULT)/place.def
	if env CHECK_DEF=$(SPARE_FAULT)/place.def CHECK_START_DEF=$(TILE)/floorplan.def $(OPENROAD) scripts/check_tile_floorplan.tcl > $(SPARE_FAULT)/check.log 2>&1; then \
	  echo "Spare fault: the check passed a tile with a spare out of place"; exit 1; fi
	grep '^FAIL spares' $(SPARE_FAULT)/check.log
	test $$(grep -c '^FAIL spares:\(count\|places\)' $(SPARE_FAULT)/check.log) -eq 2
	echo "Spare fault: the check failed as it must"

# The same check with the floorplan's core widened to release 5.0's held core
# of 269 rows of 1,345 sites, which starts below 54% and must fail
START_FAULT := $(TILE)/start_fault
vrs_tile-check-start-fault: $(TILE)/place.odb
	mkdir -p $(START_FAULT)
	python3 tests/cases/faults/widen_core.py $(TILE)/floorplan.def $(START_FAULT)/floorplan.def --rows 269 --sites 1345
	if env CHECK_DEF=$(TILE)/place.def CHECK_START_DEF=$(START_FAULT)/floorplan.def $(OPENROAD) scripts/check_tile_floorplan.tcl > $(START_FAULT)/check.log 2>&1; then \
	  echo "Start fault: the check passed the held core"; exit 1; fi
	grep '^FAIL' $(START_FAULT)/check.log
	test $$(grep -c '^FAIL' $(START_FAULT)/check.log) -eq 1
	grep -q '^FAIL outline:start_utilization' $(START_FAULT)/check.log
	echo "Start fault: the check failed as it must"

# The cell-mix check on a copy of the placed tile with two delay cells added,
# one under the name that the top's flat ECO stage gives and one under
# another name, which it must count as two hold buffers
HOLD_COUNT := $(TILE)/hold_count
vrs_tile-check-hold-count: $(TILE)/place.odb
	mkdir -p $(HOLD_COUNT)
	awk '/^COMPONENTS / { print "COMPONENTS " $$2 + 2 " ;"; \
	    print "- hold_flat HB1xp67_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;"; \
	    print "- eco_delay HB2xp67_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;"; next } { print }' \
	  $(TILE)/place.def > $(HOLD_COUNT)/place.def
	python3 scripts/check_cell_mix.py --def $(TILE)/place.def --level tile > $(HOLD_COUNT)/before.log
	python3 scripts/check_cell_mix.py --def $(HOLD_COUNT)/place.def --level tile > $(HOLD_COUNT)/after.log
	before=$$(sed -n 's/^PASS tile:hold: \([0-9]*\) hold buffers.*/\1/p' $(HOLD_COUNT)/before.log); \
	after=$$(sed -n 's/^PASS tile:hold: \([0-9]*\) hold buffers.*/\1/p' $(HOLD_COUNT)/after.log); \
	if [ -z "$$before" ] || [ -z "$$after" ]; then echo "Hold count: no hold line in $(HOLD_COUNT)"; exit 1; fi; \
	if [ "$$after" -ne $$((before + 2)) ]; then echo "Hold count: $$before hold buffers became $$after with two delay cells added"; exit 1; fi; \
	echo "Hold count: $$before hold buffers became $$after with two delay cells added"

# Placed netlist against the RTL
$(TILE)/equiv/passed: $(TILE)/synth.v $(TILE)/place.odb $(TILE)/equiv.inputs
	mkdir -p $(TILE)/equiv && rm -f $@
	$(call equivalence,vrs_tile,$(TILE_RTL),$(TILE)/place.v,$(TILE)/stages,clk,scan_en=0,scan_out,$(TILE)/equiv) 2>&1 | tee $(TILE)/equiv/equiv.log
	touch $@

TILE_VIEWS := $(TILE)/vrs_tile.lef $(foreach corner,SS TT FF,$(TILE)/vrs_tile_$(corner).lib $(TILE)/vrs_tile_$(corner).spef) \
  $(TILE)/vrs_tile_tbuf_pins.txt $(TILE)/final.v

.PHONY: vrs_tile vrs_tile-synth vrs_tile-floorplan vrs_tile-place vrs_tile-cts vrs_tile-route vrs_tile-eco
.PHONY: vrs_tile-finish vrs_tile-views vrs_tile-report vrs_tile-check vrs_tile-check-spare-fault vrs_tile-check-start-fault vrs_tile-check-hold-count vrs_tile-equiv
.PHONY: vrs_tile-signoff vrs_tile-estimate clean-vrs_tile
vrs_tile: vrs_tile-place vrs_tile-finish vrs_tile-views vrs_tile-report vrs_tile-check
vrs_tile-synth: $(TILE)/synth.v
vrs_tile-floorplan: $(TILE)/floorplan.odb
vrs_tile-place: $(TILE)/place.odb
vrs_tile-cts: $(TILE)/cts.odb $(TILE)/cts_func.rpt
vrs_tile-route: $(TILE)/route.odb $(TILE)/route_func.rpt
vrs_tile-eco: $(TILE)/final.odb
vrs_tile-finish: $(TILE)/final.gds
vrs_tile-views: $(TILE_VIEWS)
vrs_tile-report: $(TILE)/place_func.rpt $(foreach mode,func capture shift,$(TILE)/final_$(mode).rpt)
vrs_tile-check: $(TILE)/place.checked
vrs_tile-equiv: $(TILE)/equiv/passed

# Sign-off of the final layout; it judges and builds nothing, so it runs on
# every call. SIGNOFF_ARGS = --record writes the run's figures to
# runs/signoff.csv at both levels.
vrs_tile-signoff: $(TILE)/synth.v $(TILE)/final.def $(TILE)/final.gds
	signoff run signoff/vrs_tile.toml $(SIGNOFF_ARGS) -j $(THREADS) --out build/signoff/vrs_tile
	signoff run signoff/vrs_tile_shift.toml $(SIGNOFF_ARGS) --only power,ir,placement,goals -j $(THREADS) --out build/signoff/vrs_tile_shift

# Power estimate of the clock-tree stage, before routing, with the ports'
# activity from the peak workload on the RTL. The clock gate's cell model is
# the kit's.
KIT_CELL_MODELS := $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
WORKLOAD_ARGS := +test=workload
$(call stamp,build/workload/vcd.inputs,$(TOP_RTL) tb/huchen_vrs_tb.sv,$(WORKLOAD_ARGS))

$(WORKLOAD_VCD): build/workload/vcd.inputs
	$(call dump_rtl,$@) $(KIT_CELL_MODELS) $(TOP_RTL) tb/huchen_vrs_tb.sv --top huchen_vrs_tb $(WORKLOAD_ARGS) 2>&1 \
	  | tee build/workload/workload.log | tail -n 3

vrs_tile-estimate: $(TILE)/cts.odb $(WORKLOAD_VCD)
	env STAGE=cts VCD=$(WORKLOAD_VCD) VCD_SCOPE=huchen_vrs_tb/dut/u_tile0 $(call layout,flow/tile/estimate.tcl) 2>&1 \
	  | tee $(TILE)/cts_power.log

clean-vrs_tile:
	rm -rf $(TILE)

# Continuous integration

CI := build/ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci model-check ci-function ci-early
ci: model-check ci-function gate-mutants proof-writeback proof-writeback-weakened proof-fetch-reset proof-fetch-reset-weakened proof-entry-copies proof-entry-copies-weakened proof-credit-count proof-credit-count-weakened vrs_tile-place vrs_tile-check vrs_tile-check-spare-fault vrs_tile-check-start-fault vrs_tile-check-hold-count vrs_tile-equiv ci-early huchen_vrs-check
	@echo "ci: all steps passed"

# Rerun the model's self-test and see that the committed cases are its own
model-check:
	python3 model/vrs_model.py check
	python3 model/vrs_model.py cases
	git diff --exit-code tests/cases

# Run the testbench on the RTL at both levels
ci-function:
	signoff run signoff/huchen_vrs.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI)/huchen_vrs
	signoff run signoff/vrs_tile.toml --only $(CI_CHECKS) -j $(THREADS) --out $(CI)/vrs_tile

# Hold each level's constraints to its limits before routing
ci-early: vrs_tile-place vrs_tile-views huchen_vrs-synth
	signoff run signoff/vrs_tile.toml --early $(TILE)/place.def -j $(THREADS) --out $(CI)/vrs_tile.early
	signoff run signoff/huchen_vrs.toml --early $(TOP)/synth.v -j $(THREADS) --out $(CI)/huchen_vrs.early

# Sign-off of every level, the tile first, then the views and the own checks.
# A whole run writes about 6 GB under build/, and the sign-off's tools need
# several times that while they run, so it starts only with 30 GB free.
SIGNOFF_FREE_GB ?= 30

.PHONY: signoff disk-check
disk-check:
	@mkdir -p build; free=$$(df -P -BG build/ | awk 'NR == 2 { sub("G", "", $$4); print $$4 }'); \
	if [ -z "$$free" ]; then echo "FAIL disk: no free space read for build/"; exit 1; fi; \
	if [ "$$free" -lt $(SIGNOFF_FREE_GB) ]; then echo "FAIL disk: $$free GB free under build/, $(SIGNOFF_FREE_GB) GB needed"; exit 1; fi; \
	echo "PASS disk: $$free GB free under build/, $(SIGNOFF_FREE_GB) GB needed"

signoff: disk-check
	$(MAKE) vrs_tile vrs_tile-route vrs_tile-eco vrs_tile-views vrs_tile-finish vrs_tile-signoff
	$(MAKE) huchen_vrs huchen_vrs-route huchen_vrs-eco huchen_vrs-finish huchen_vrs-signoff
	$(MAKE) views views-check
	$(MAKE) own-checks
