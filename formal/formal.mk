# Formal proofs

FORMAL := build/formal
WRITEBACK_SBY := formal/writeback_room.sby

.PHONY: proof-writeback proof-writeback-weakened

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
