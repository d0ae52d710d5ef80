# Formal proofs

FORMAL := build/formal
WRITEBACK_SBY := formal/writeback_room.sby

.PHONY: proof-writeback proof-writeback-weakened proof-fetch-reset proof-fetch-reset-weakened

# Prove by k-induction that no color arrives while three stay in the queue
proof-writeback:
	@echo "Proof: return queue room on rtl/vrs_writeback.sv"
	mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/writeback_room $(WRITEBACK_SBY) room 2>&1 | tee $(FORMAL)/writeback_room.log || true
	python3 formal/proof_result.py $(FORMAL)/writeback_room.log --expect pass

# The same proof with ready raised while only one more color fits, which must
# fail with a counterexample
proof-writeback-weakened:
	@echo "Negative run: return queue room with ready at a backlog of three"
	rm -rf $(FORMAL)/weakened
	mkdir -p $(FORMAL)/weakened
	sed "s/(backlog <= 3'd2)/(backlog <= 3'd3)/" rtl/vrs_writeback.sv > $(FORMAL)/weakened/vrs_writeback.sv
	changed=$$(diff rtl/vrs_writeback.sv $(FORMAL)/weakened/vrs_writeback.sv | grep -c '^>' || true); \
	  if [ "$$changed" != 1 ]; then echo "FAIL negative run: the ready edit changed $$changed lines, not 1"; exit 1; fi
	sby -f -d $(FORMAL)/weakened/run $(WRITEBACK_SBY) weakened 2>&1 | tee $(FORMAL)/weakened.log || true
	python3 formal/proof_result.py $(FORMAL)/weakened.log --expect fail --property fourth_entry_unused

FETCH_RESET_SBY := formal/fetch_reset.sby
FETCH_RESET_PATCH := tests/cases/faults/fetch_read_pointer_unreset.patch
FETCH_RESET_FUNC_STEPS := 41
FETCH_RESET_CAPTURE_STEPS := 37

# Prove by BMC from any state that 16 cycles of rst_n clear the read pointer
# of every tile's block fetch, on a copy whose pointer has no reset, through
# the reset synchronizer, the group registers and the tiles' own registers
proof-fetch-reset:
	@echo "Proof: block fetch read pointer after a 16-cycle rst_n, with the pointer's reset removed"
	rm -rf $(FORMAL)/fetch_reset/proof
	mkdir -p $(FORMAL)/fetch_reset/proof/rtl
	cp rtl/vrs_block_fetch.sv $(FORMAL)/fetch_reset/proof/rtl/
	patch -p1 --fuzz=0 -d $(FORMAL)/fetch_reset/proof < $(FETCH_RESET_PATCH)
	@echo "Func, test_mode low"
	sby -f -d $(FORMAL)/fetch_reset/proof/func $(FETCH_RESET_SBY) func_proof 2>&1 | tee $(FORMAL)/fetch_reset_func.log || true
	python3 formal/proof_result.py $(FORMAL)/fetch_reset_func.log --expect pass --bounded $(FETCH_RESET_FUNC_STEPS)
	@echo "Capture, test_mode high"
	sby -f -d $(FORMAL)/fetch_reset/proof/capture $(FETCH_RESET_SBY) capture_proof 2>&1 | tee $(FORMAL)/fetch_reset_capture.log || true
	python3 formal/proof_result.py $(FORMAL)/fetch_reset_capture.log --expect pass --bounded $(FETCH_RESET_CAPTURE_STEPS)

# The same proof with a 15-cycle rst_n, which must fail with a counterexample
# in both modes
proof-fetch-reset-weakened:
	@echo "Negative run: block fetch read pointer after a 15-cycle rst_n, with the pointer's reset removed"
	rm -rf $(FORMAL)/fetch_reset/weakened
	mkdir -p $(FORMAL)/fetch_reset/weakened/rtl
	cp rtl/vrs_block_fetch.sv $(FORMAL)/fetch_reset/weakened/rtl/
	patch -p1 --fuzz=0 -d $(FORMAL)/fetch_reset/weakened < $(FETCH_RESET_PATCH)
	@echo "Func, test_mode low"
	sby -f -d $(FORMAL)/fetch_reset/weakened/func $(FETCH_RESET_SBY) func_weakened 2>&1 | tee $(FORMAL)/fetch_reset_func_weakened.log || true
	python3 formal/proof_result.py $(FORMAL)/fetch_reset_func_weakened.log --expect fail --property read_pointer_cleared --bounded $(FETCH_RESET_FUNC_STEPS)
	@echo "Capture, test_mode high"
	sby -f -d $(FORMAL)/fetch_reset/weakened/capture $(FETCH_RESET_SBY) capture_weakened 2>&1 | tee $(FORMAL)/fetch_reset_capture_weakened.log || true
	python3 formal/proof_result.py $(FORMAL)/fetch_reset_capture_weakened.log --expect fail --property read_pointer_cleared --bounded $(FETCH_RESET_CAPTURE_STEPS)
