# Own checks of the final layout

include tools/sim.mk

OWN := build/own
OWN_TILE := build/vrs_tile
OWN_TOP := build/huchen_vrs
OWN_TILE_NETLIST ?= $(OWN_TILE)/final.v
OWN_TOP_NETLIST ?= $(OWN_TOP)/final.v
OWN_TILE_SYNTH ?= $(OWN_TILE)/synth.v
OWN_TOP_SYNTH ?= $(OWN_TOP)/synth.v
OWN_TILE_DEF ?= $(OWN_TILE)/final.def
OWN_TOP_DEF ?= $(OWN_TOP)/final.def
OWN_TILE_SPEF ?= $(OWN_TILE)/final.spef
OWN_TOP_SPEF ?= $(OWN_TOP)/final.spef
OWN_TILE_LEF ?= $(OWN_TILE)/vrs_tile.lef
OWN_SIGNOFF ?= build/signoff
OWN_DESIGN ?= design.json
OWN_MODES ?= func capture shift
OWN_CORNERS ?= SS FF
OWN_SETUP_MARGIN ?= 10
OWN_STEPS := own-scan own-reset own-chains own-cell-mix own-ir own-flat own-gates own-block-power

.PHONY: own-checks $(OWN_STEPS) own-scan-mutant own-estimate-spef gate-mutants decode-sweep decode-sweep-no-op

# Run every step, print each result, and fail if any step failed. A step
# that fails while signoff/pending lists it under its own name is open, as a
# pending row is in the sign-off's verdict.
own-checks:
	@mkdir -p $(OWN); failed=0; rm -f $(OWN)/results.txt; \
	for step in $(OWN_STEPS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then echo "$$step: passed" >> $(OWN)/results.txt; \
	  elif grep -q "^$$step[[:space:]]" signoff/pending; then echo "$$step: OPEN, listed in signoff/pending" >> $(OWN)/results.txt; \
	  else echo "$$step: FAILED" >> $(OWN)/results.txt; failed=1; fi; \
	done; \
	echo "Own checks:"; sed 's/^/  /' $(OWN)/results.txt; \
	exit $$failed

# Shift and capture through all 36 chains on the final netlists
own-scan:
	mkdir -p $(OWN)/scan
	python3 scripts/scan_shift.py --netlist $(OWN_TOP_NETLIST) --tile $(OWN_TILE_NETLIST) \
	  --out $(OWN)/scan --simulate '$(simulate_gates)' 2>&1 | tee $(OWN)/scan.log

# The same on a copy whose phase counter runs on in capture, which must fail
own-scan-mutant:
	mkdir -p $(OWN)/scan_mutant
	python3 scripts/scan_mutant.py $(OWN_TOP_NETLIST) $(OWN)/scan_mutant/huchen_vrs.v
	if python3 scripts/scan_shift.py --netlist $(OWN)/scan_mutant/huchen_vrs.v --tile $(OWN_TILE_NETLIST) \
	  --out $(OWN)/scan_mutant --simulate '$(simulate_gates)' > $(OWN)/scan_mutant.log 2>&1; then \
	  echo "Scan mutant: the check passed a counter that runs on in capture"; exit 1; fi
	grep '^FAIL' $(OWN)/scan_mutant.log | head -20
	echo "Scan mutant: the check failed as it must"

# Control outputs after a minimum reset from an unknown state, RTL and synthesized netlist
own-reset:
	mkdir -p $(OWN)/reset
	python3 scripts/reset_x_check.py --design $(OWN_DESIGN) --netlist $(OWN_TOP_SYNTH) --tile $(OWN_TILE_SYNTH) \
	  --out $(OWN)/reset --simulate '$(simulate_rtl)' --gate-simulate '$(simulate_gates)' 2>&1 | tee $(OWN)/reset.log

# Each new clock gate enable forced open and closed on the RTL, run through
# the testbench until a run fails. The jobs share the Makefile's threads.
GATE_MUTANT_JOBS ?= 4
GATE_MUTANT_BENCH ?= tb/huchen_vrs_tb.sv
gate-mutants: OWN_THREADS = $(shell echo $$(( $(THREADS) > $(GATE_MUTANT_JOBS) ? $(THREADS) / $(GATE_MUTANT_JOBS) : 1 )))
gate-mutants:
	mkdir -p $(OWN)
	python3 scripts/gate_mutants.py --simulate '$(simulate_rtl)' --models $(KIT_CELL_MODELS) --bench $(GATE_MUTANT_BENCH) \
	  --out build/gate_mutants --jobs $(GATE_MUTANT_JOBS) 2>&1 | tee $(OWN)/gate_mutants.log

# The group table's read decode stuck at 1 for each entry on each read port,
# one copy of the table at a time, each run through +test=reset_core, which
# must fail on every copy. It is left out of ci for its 162 runs. A run on
# one thread still keeps about two cores busy, so the jobs are half the threads.
DECODE_SWEEP_JOBS ?= $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) / 2 : 1 )))
decode-sweep decode-sweep-no-op: OWN_THREADS = 1
decode-sweep:
	mkdir -p $(OWN)
	python3 scripts/decode_sweep.py --simulate '$(simulate_rtl_jobs)' --models $(KIT_CELL_MODELS) \
	  --out build/decode_sweep --jobs $(DECODE_SWEEP_JOBS) 2>&1 | tee $(OWN)/decode_sweep.log

# The fault's copy and one whose edit names the entry past the table, which
# no slot reaches, so the sweep must fail with that copy as its survivor
decode-sweep-no-op:
	mkdir -p $(OWN)
	if python3 scripts/decode_sweep.py --simulate '$(simulate_rtl_jobs)' --models $(KIT_CELL_MODELS) \
	  --out build/decode_sweep_no_op --jobs $(DECODE_SWEEP_JOBS) --only 70:1 --no-op-copy > $(OWN)/decode_sweep_no_op.log 2>&1; then \
	  echo "Decode sweep no-op: the sweep passed a copy that changes nothing"; exit 1; fi
	grep -v '^\[' $(OWN)/decode_sweep_no_op.log
	grep -qx 'FAIL decode sweep: 1 of 2 caught (survivors: entry[0-9]*_port0)' $(OWN)/decode_sweep_no_op.log
	echo "Decode sweep no-op: the sweep failed as it must"

# Chain count, lengths, balance and coverage of both levels
own-chains:
	mkdir -p $(OWN)
	python3 scripts/check_chains.py --tile-def $(OWN_TILE_DEF) --top-def $(OWN_TOP_DEF) \
	  --tile-lef $(OWN_TILE_LEF) 2>&1 | tee $(OWN)/chains.log

# Threshold mix, hold buffers and utilization of both levels
own-cell-mix:
	mkdir -p $(OWN)
	python3 scripts/check_cell_mix.py --def $(OWN_TILE_DEF) --level tile 2>&1 | tee $(OWN)/cell_mix.log
	python3 scripts/check_cell_mix.py --def $(OWN_TOP_DEF) --lef $(OWN_TILE_LEF) --level top 2>&1 | tee -a $(OWN)/cell_mix.log

# Static drop of the functional and shift runs against each level's share
own-ir:
	mkdir -p $(OWN)
	python3 scripts/ir_split.py --reports $(OWN_SIGNOFF) $(if $(OWN_IR_MODES),--modes $(OWN_IR_MODES)) 2>&1 | tee $(OWN)/ir.log

# The tile power that the top's shift run counts, against the tile's own shift run
own-block-power:
	mkdir -p $(OWN)
	python3 scripts/check_block_power.py --config signoff/huchen_vrs_shift.toml \
	  --report $(OWN_SIGNOFF)/vrs_tile_shift/report.json 2>&1 | tee $(OWN)/block_power.log

# Setup, hold and port register arrivals across both levels in every mode
own-flat:
	mkdir -p $(OWN)/flat; failed=0; \
	for mode in $(OWN_MODES); do for corner in $(OWN_CORNERS); do \
	  log=$(OWN)/flat/$${mode}_$$corner.log; \
	  if [ $$corner = SS ]; then margin=$(OWN_SETUP_MARGIN); else margin=0; fi; \
	  env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SETUP_MARGIN=$$margin \
	    FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	    FLAT_TOP_SPEF=$(OWN_TOP_SPEF) FLAT_TILE_SPEF=$(OWN_TILE_SPEF) \
	    $(call timer,scripts/flat_timing.tcl) > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|Flat timing)' $$log || { echo "FAIL flat:$$mode:$$corner: no result, see $$log"; failed=1; }; \
	  grep -E '^Error' $$log && failed=1; \
	done; done; exit $$failed

# Enable timing of every clock gate of both levels at SS and FF, one corner a session
own-gates:
	mkdir -p $(OWN)/gates; failed=0; \
	for level in vrs_tile huchen_vrs; do for corner in SS FF; do \
	  log=$(OWN)/gates/$${level}_$$corner.log; \
	  if [ $$level = vrs_tile ]; then def=$(OWN_TILE_DEF); spef=$(OWN_TILE_SPEF); else def=$(OWN_TOP_DEF); spef=$(OWN_TOP_SPEF); fi; \
	  env LEVEL=$$level CORNER=$$corner DEF=$$def SPEF=$$spef $(call timer,scripts/gate_enables.tcl) > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|Gate enables)' $$log || { echo "FAIL gates:$$level:$$corner: no result, see $$log"; failed=1; }; \
	  grep -E '^Error' $$log && failed=1; \
	done; done; exit $$failed

# Placed parasitics of both levels, for trials before the final extraction
own-estimate-spef:
	mkdir -p $(OWN)/spef
	env ESTIMATE_DEF=$(OWN_TILE)/cts.def ESTIMATE_SPEF=$(OWN)/spef/vrs_tile.spef \
	  $(call timer,scripts/estimate_spef.tcl) > $(OWN)/spef/vrs_tile.log 2>&1
	env ESTIMATE_DEF=$(OWN_TOP)/cts.def ESTIMATE_SPEF=$(OWN)/spef/huchen_vrs.spef \
	  ESTIMATE_LEF=$(OWN_TILE_LEF) ESTIMATE_LIB=$(OWN_TILE)/vrs_tile_SS.lib \
	  $(call timer,scripts/estimate_spef.tcl) > $(OWN)/spef/huchen_vrs.log 2>&1

# Ten worst setup and hold endpoints of each level, mode and corner, one
# corner a session, and their table for the run record
OWN_PATHS_RECORD ?= runs/worst_paths.rst
own-paths:
	mkdir -p $(OWN)/paths; \
	for mode in $(OWN_MODES); do for corner in SS FF; do \
	  env PATHS_LEVEL=vrs_tile PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_NETLIST=$(OWN_TILE_NETLIST) \
	    PATHS_SPEF=$(OWN_TILE)/vrs_tile_$$corner.spef \
	    $(call timer,scripts/worst_paths.tcl) > $(OWN)/paths/vrs_tile_$${mode}_$$corner.log 2>&1; \
	  env PATHS_LEVEL=huchen_vrs PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_NETLIST=$(OWN_TOP_NETLIST) \
	    PATHS_SPEF=$(OWN_TOP_SPEF) PATHS_TILE_LIB=$(OWN_TILE)/vrs_tile_$$corner.lib \
	    $(call timer,scripts/worst_paths.tcl) > $(OWN)/paths/huchen_vrs_$${mode}_$$corner.log 2>&1; \
	done; done
	python3 scripts/paths_table.py --logs $(OWN)/paths --commit "$$(git rev-parse --short HEAD)" -o $(OWN_PATHS_RECORD)

# Tile-buffer input paths through the tile's timing view against flat timing,
# on the sign-off's parasitics, at SS (setup) and FF (hold)
.PHONY: view-against-flat
view-against-flat:
	mkdir -p $(OWN)/compare; failed=0; \
	for level in view flat; do for corner in SS FF; do \
	  log=$(OWN)/compare/$${level}_$$corner.log; \
	  if [ $$level = view ]; then tile=$(OWN_TILE)/vrs_tile_$$corner.lib; else tile=$(OWN_TILE_NETLIST); fi; \
	  env COMPARE_LEVEL=$$level COMPARE_CORNER=$$corner COMPARE_TILE=$$tile COMPARE_TOP_DB=$(OWN_TOP)/final.odb \
	    COMPARE_TOP_NETLIST=$(OWN_TOP_NETLIST) COMPARE_TOP_SPEF=$(OWN_SIGNOFF)/huchen_vrs/parasitics/$$corner.spef \
	    COMPARE_TILE_SPEF=$(OWN_SIGNOFF)/vrs_tile/parasitics/$$corner.spef COMPARE_PATHS="$(COMPARE_PATHS)" \
	    $(call timer,scripts/view_against_flat.tcl) > $$log 2>&1 || failed=1; \
	  grep -E '^(REFERENCE|CLASS|FAIL)' $$log || { echo "FAIL compare:$$level:$$corner: no result, see $$log"; failed=1; }; \
	done; done; exit $$failed
COMPARE_PATHS ?= 6 tbuf_rd_data* 7 tbuf_wr_credit

# Power of each level broken down by cell class, unit and clock, from the
# sign-off's power runs; POWER_PERIOD is the workload's clock period in ns
POWER_PERIOD ?= 1.0
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(OWN)/power
	python3 scripts/power_table.py --run $(OWN_SIGNOFF)/vrs_tile --def $(OWN_TILE_DEF) --synth $(OWN_TILE_SYNTH) \
	  --level vrs_tile --period $(POWER_PERIOD) --json $(OWN)/power/vrs_tile.json > $(OWN)/power/vrs_tile.txt
	python3 scripts/power_table.py --run $(OWN_SIGNOFF)/huchen_vrs --def $(OWN_TOP_DEF) --synth $(OWN_TOP_SYNTH) \
	  --level huchen_vrs --block-lef $(OWN_TILE_LEF) --period $(POWER_PERIOD) --json $(OWN)/power/huchen_vrs.json \
	  > $(OWN)/power/huchen_vrs.txt
	grep -h '^power:' $(OWN)/power/vrs_tile.txt $(OWN)/power/huchen_vrs.txt
