# Granville-TRQ release 1.2: the evaluate command as a functional ECO

ECO_OUT := build/$(DESIGN)_eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)

.PHONY: eco-src

# Copy release 1.1's RTL, model and bench, then apply the ECO's patches
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch; done
	@echo "eco-src: $(ECO_SRC) with $(notdir $(ECO_PATCHES))"
