# Formal proofs

FORMAL := build/formal
WRITEBACK_SBY := formal/writeback_room.sby

.PHONY: proof-writeback proof-writeback-weakened proof-fetch-reset proof-fetch-reset-weakened
.PHONY: proof-entry-copies proof-entry-copies-weakened proof-credit-count proof-credit-count-weakened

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

RELEASE_3 := 26e38a3
RELEASE_3_RTL := $(FORMAL)/release3
ENTRY_COPIES := $(FORMAL)/entry_copies
ENTRY_COPIES_SBY := formal/entry_copies.sby
CREDIT_COUNT := $(FORMAL)/credit_count
CREDIT_COUNT_SBY := formal/credit_count.sby

# Take a unit from release 3.0 and rename its module, so that it can be read
# beside the unit of the same name in rtl/
$(RELEASE_3_RTL)/%_release3.sv:
	mkdir -p $(@D)
	git show $(RELEASE_3):rtl/$*.sv > $(@D)/$*.sv
	sed 's/\<$*\>/$*_release3/' $(@D)/$*.sv > $@
	changed=$$(diff $(@D)/$*.sv $@ | grep -c '^>' || true); \
	  if [ "$$changed" != 1 ]; then echo "FAIL release 3.0 copy: renaming $* changed $$changed lines, not 1"; exit 1; fi

# Prove by k-induction that the block fetch and tag capture, with a copy of
# the entry flag for each pixel, drive every output as release 3.0's do
proof-entry-copies: $(RELEASE_3_RTL)/vrs_block_fetch_release3.sv $(RELEASE_3_RTL)/vrs_tag_capture_release3.sv
	@echo "Proof: entry flag copies in rtl/vrs_block_fetch.sv and rtl/vrs_tag_capture.sv against release 3.0"
	rm -rf $(ENTRY_COPIES)/proof
	mkdir -p $(ENTRY_COPIES)
	sby -f -d $(ENTRY_COPIES)/proof $(ENTRY_COPIES_SBY) proof 2>&1 | tee $(ENTRY_COPIES)/proof.log || true
	python3 formal/proof_result.py $(ENTRY_COPIES)/proof.log --expect pass

# The same proof with the last pixel's copy held when a tag lands in the cycle
# of a pop, which must fail on the tags
proof-entry-copies-weakened: $(RELEASE_3_RTL)/vrs_block_fetch_release3.sv $(RELEASE_3_RTL)/vrs_tag_capture_release3.sv
	@echo "Negative run: entry flag copies with pixel 15's copy held when a tag lands"
	rm -rf $(ENTRY_COPIES)/weakened
	mkdir -p $(ENTRY_COPIES)/weakened
	sed "s/tag_entry <= ~tag_entry;/tag_entry <= ~tag_entry ^ {land, 15'd0};/" rtl/vrs_block_fetch.sv > $(ENTRY_COPIES)/weakened/vrs_block_fetch.sv
	changed=$$(diff rtl/vrs_block_fetch.sv $(ENTRY_COPIES)/weakened/vrs_block_fetch.sv | grep -c '^>' || true); \
	  if [ "$$changed" != 1 ]; then echo "FAIL negative run: the copy edit changed $$changed lines, not 1"; exit 1; fi
	sby -f -d $(ENTRY_COPIES)/weakened/run $(ENTRY_COPIES_SBY) weakened 2>&1 | tee $(ENTRY_COPIES)/weakened.log || true
	python3 formal/proof_result.py $(ENTRY_COPIES)/weakened.log --expect fail --property tags_equal

# Prove by k-induction that the writeback, with its credit count's next value
# picked late by the returned credit, drives every output as release 3.0's does
proof-credit-count: $(RELEASE_3_RTL)/vrs_writeback_release3.sv
	@echo "Proof: write credit count in rtl/vrs_writeback.sv against release 3.0"
	rm -rf $(CREDIT_COUNT)/proof
	mkdir -p $(CREDIT_COUNT)
	sby -f -d $(CREDIT_COUNT)/proof $(CREDIT_COUNT_SBY) proof 2>&1 | tee $(CREDIT_COUNT)/proof.log || true
	python3 formal/proof_result.py $(CREDIT_COUNT)/proof.log --expect pass

# The same proof with the credit's two arms swapped, which must fail on an
# output
proof-credit-count-weakened: $(RELEASE_3_RTL)/vrs_writeback_release3.sv
	@echo "Negative run: write credit count with the returned and kept counts swapped"
	rm -rf $(CREDIT_COUNT)/weakened
	mkdir -p $(CREDIT_COUNT)/weakened
	sed "s/tbuf_wr_credit ? credit_returned : credit_kept;/tbuf_wr_credit ? credit_kept : credit_returned;/" rtl/vrs_writeback.sv > $(CREDIT_COUNT)/weakened/vrs_writeback.sv
	changed=$$(diff rtl/vrs_writeback.sv $(CREDIT_COUNT)/weakened/vrs_writeback.sv | grep -c '^>' || true); \
	  if [ "$$changed" != 1 ]; then echo "FAIL negative run: the credit edit changed $$changed lines, not 1"; exit 1; fi
	sby -f -d $(CREDIT_COUNT)/weakened/run $(CREDIT_COUNT_SBY) weakened 2>&1 | tee $(CREDIT_COUNT)/weakened.log || true
	python3 formal/proof_result.py $(CREDIT_COUNT)/weakened.log --expect fail --property outputs_equal
