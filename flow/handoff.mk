# Granville-TRQ hand-off views for chip integration

HANDOFF_RELEASE ?= 1.1
# Folder of the final views that the hand-off copies and reads back
HANDOFF_FROM ?= $(OUT_DIR)
HANDOFF_DIR := $(HANDOFF_FROM)/handoff
HANDOFF_CHECK_DIR := $(HANDOFF_FROM)/handoff_checks
HANDOFF_LOG_DIR := $(HANDOFF_FROM)/logs
HANDOFF_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
export HANDOFF_CHECK_DIR
HANDOFF_RUN := scripts/handoff_run.sh
# Pins of the release that the chip was drawn for
HANDOFF_PIN_REFERENCE := doc/pins_release_1_0.txt
STA := sta -no_init -exit -threads $(NUM_THREADS)

HANDOFF_GDS := $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_PHYSICAL := $(HANDOFF_DIR)/$(DESIGN)_physical.v
HANDOFF_SPEF := $(HANDOFF_DIR)/$(DESIGN).spef
HANDOFF_FUNC_SDC := $(HANDOFF_DIR)/$(DESIGN).func.sdc
HANDOFF_SHIFT_SDC := $(HANDOFF_DIR)/$(DESIGN).shift.sdc
HANDOFF_SS_LIB := $(HANDOFF_DIR)/$(DESIGN)_ss.lib
HANDOFF_FF_LIB := $(HANDOFF_DIR)/$(DESIGN)_ff.lib
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL) $(HANDOFF_SPEF) \
  $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) $(HANDOFF_SS_LIB) $(HANDOFF_FF_LIB)
HANDOFF_CHECKS := $(foreach view,netlist sdc_func sdc_shift physical lef gds liberty_ss liberty_ff,$(HANDOFF_CHECK_DIR)/$(view).txt)

.PHONY: handoff
handoff: finish $(HANDOFF_DIR)/manifest.rst
	@echo "handoff: release $(HANDOFF_RELEASE) in $(HANDOFF_DIR)"

# Views from the finish stage. Every one is written in the recipe of
# final.gds, which comes last, so that file stands for them all.
define handoff_copy
$(1): $(HANDOFF_FROM)/final.gds
	@mkdir -p $$(@D)
	cp $(HANDOFF_FROM)/$(2) $$@
endef
$(eval $(call handoff_copy,$(HANDOFF_GDS),final.gds))
$(eval $(call handoff_copy,$(HANDOFF_LEF),$(DESIGN).lef))
$(eval $(call handoff_copy,$(HANDOFF_NETLIST),final.v))
$(eval $(call handoff_copy,$(HANDOFF_PHYSICAL),final_physical.v))
$(eval $(call handoff_copy,$(HANDOFF_SPEF),final.spef))
$(eval $(call handoff_copy,$(HANDOFF_FUNC_SDC),final.sdc))
$(eval $(call handoff_copy,$(HANDOFF_SS_LIB),$(DESIGN)_ss.lib))
$(eval $(call handoff_copy,$(HANDOFF_FF_LIB),$(DESIGN)_ff.lib))

# Shift-mode constraints, which the finish stage does not write
$(HANDOFF_SHIFT_SDC): $(HANDOFF_FROM)/final.gds $(HANDOFF_FROM)/6_scan_chains.txt $(SHIFT_SDC) scripts/handoff_shift_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_LOG_DIR)
	OUT_DIR=$(HANDOFF_FROM) HANDOFF_SHIFT_SDC=$@ SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) scripts/handoff_shift_sdc.tcl > $(HANDOFF_LOG_DIR)/handoff_shift_sdc.log 2>&1
	@grep '^handoff:' $(HANDOFF_LOG_DIR)/handoff_shift_sdc.log

# Read-backs, each in the tool that integration uses for the view
HANDOFF_SHARED := scripts/handoff_common.tcl scripts/handoff_run.sh

$(HANDOFF_CHECK_DIR)/netlist.txt: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) scripts/handoff_netlist.tcl scripts/corner_liberty.tcl $(HANDOFF_SHARED)
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(HANDOFF_RUN) $(HANDOFF_LOG_DIR)/handoff_netlist.log $@ $(STA) scripts/handoff_netlist.tcl

$(HANDOFF_CHECK_DIR)/sdc_func.txt: $(HANDOFF_FUNC_SDC) $(HANDOFF_CHECK_DIR)/netlist.txt scripts/handoff_sdc.tcl \
  scripts/corner_liberty.tcl $(HANDOFF_SHARED)
	HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_SOURCE_SDC=$(FUNC_SDC) HANDOFF_ALL_ENDPOINTS=1 \
	  HANDOFF_RAM_PORTS=$(HANDOFF_CHECK_DIR)/ram_ports.txt HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(HANDOFF_RUN) $(HANDOFF_LOG_DIR)/handoff_sdc_func.log $@ $(STA) scripts/handoff_sdc.tcl

$(HANDOFF_CHECK_DIR)/sdc_shift.txt: $(HANDOFF_SHIFT_SDC) $(HANDOFF_CHECK_DIR)/netlist.txt scripts/handoff_sdc.tcl \
  scripts/corner_liberty.tcl $(HANDOFF_SHARED)
	HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_SOURCE_SDC=$(SHIFT_SDC) HANDOFF_ALL_ENDPOINTS=1 \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  $(HANDOFF_RUN) $(HANDOFF_LOG_DIR)/handoff_sdc_shift.log $@ $(STA) scripts/handoff_sdc.tcl

$(HANDOFF_CHECK_DIR)/physical.txt: $(HANDOFF_PHYSICAL) $(HANDOFF_CHECK_DIR)/netlist.txt scripts/handoff_physical.tcl $(HANDOFF_SHARED)
	HANDOFF_PHYSICAL=$(HANDOFF_PHYSICAL) \
	  $(HANDOFF_RUN) $(HANDOFF_LOG_DIR)/handoff_physical.log $@ $(OPENROAD) scripts/handoff_physical.tcl

$(HANDOFF_CHECK_DIR)/lef.txt: $(HANDOFF_LEF) $(HANDOFF_CHECK_DIR)/netlist.txt scripts/handoff_lef.tcl $(HANDOFF_PIN_REFERENCE) $(HANDOFF_SHARED)
	HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PIN_REFERENCE=$(HANDOFF_PIN_REFERENCE) \
	  $(HANDOFF_RUN) $(HANDOFF_LOG_DIR)/handoff_lef.log $@ $(OPENROAD) scripts/handoff_lef.tcl

$(HANDOFF_CHECK_DIR)/gds.txt: $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_CHECK_DIR)/lef.txt scripts/handoff_gds.py $(HANDOFF_SHARED)
	$(HANDOFF_RUN) $(HANDOFF_LOG_DIR)/handoff_gds.log $@ $(PYTHON) scripts/handoff_gds.py $(HANDOFF_GDS) $(HANDOFF_LEF)

$(HANDOFF_CHECK_DIR)/liberty_ss.txt: $(HANDOFF_SS_LIB) $(HANDOFF_CHECK_DIR)/netlist.txt scripts/handoff_liberty.tcl $(HANDOFF_SHARED)
	HANDOFF_LIBERTY=$(HANDOFF_SS_LIB) HANDOFF_CORNER=ss \
	  $(HANDOFF_RUN) $(HANDOFF_LOG_DIR)/handoff_liberty_ss.log $@ $(STA) scripts/handoff_liberty.tcl

# The fast model is held against the slow one, so it is read second
$(HANDOFF_CHECK_DIR)/liberty_ff.txt: $(HANDOFF_FF_LIB) $(HANDOFF_CHECK_DIR)/liberty_ss.txt scripts/handoff_liberty.tcl $(HANDOFF_SHARED)
	HANDOFF_LIBERTY=$(HANDOFF_FF_LIB) HANDOFF_CORNER=ff HANDOFF_SLOWER_CORNER=ss \
	  $(HANDOFF_RUN) $(HANDOFF_LOG_DIR)/handoff_liberty_ff.log $@ $(STA) scripts/handoff_liberty.tcl

# Manifest. Power is taken from the sign-off report only when that report
# was made on this final database.
$(HANDOFF_DIR)/manifest.rst: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py --release $(HANDOFF_RELEASE) --design $(DESIGN) \
	  --views $(HANDOFF_DIR) --checks $(HANDOFF_CHECK_DIR) --database $(HANDOFF_FROM)/final.odb \
	  --signoff-report $(HANDOFF_SIGNOFF_REPORT) --output $@
