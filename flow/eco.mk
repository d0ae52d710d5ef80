# Release 1.1: combine operation 5 as an ECO on the released top

ECO_SRC := build/eco_src
ECO_PATCHES ?= eco/rtl.patch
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

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched
