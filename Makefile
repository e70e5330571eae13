# Granville-TRQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/config.mk

PYTHON ?= $(or $(PYTHON_EXE),python3)
export OUT_DIR := build/$(DESIGN)
LOG_DIR := $(OUT_DIR)/logs
REPORT_DIR := $(OUT_DIR)/reports
HASH_DIR := $(OUT_DIR)/hash

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES := $(RTL_FILES)
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
export FLOW_SDC := $(FUNC_SDC)

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
YOSYS := yosys

# A stage reruns when the content of its committed inputs or the value of
# its settings changes, since checkout dates say nothing. Each stamp is
# rewritten only on a change.
define stamp
$(HASH_DIR)/$(1): FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

SYNTH_SETTINGS := DESIGN SYNTH_SEQ_LIB SYNTH_LOGIC_LIBS SYNTH_CLOCK_PERIOD SYNTH_DONT_USE SYNTH_DRIVER \
  SYNTH_LOAD_FF SYNTH_GATE_CELL SYNTH_GATE_MIN_FLOPS TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT BUF_CELL_AND_PORTS RAM_LIB
KIT_SETTINGS := TECH_LEF CELL_LEFS RAM_LEF RAM_LIB SS_SEQ_LIB SS_RVT_LIBS SS_LVT_LIBS SS_SLVT_LIBS DONT_USE_CELLS FLOW_MAX_SLEW_PS
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT PIN_REFERENCE_CORE CORE_ASPECT CORE_MARGIN MACRO_HALO TAP_CELL TAP_DISTANCE \
  PIN_LAYER_EDGE PIN_LAYER_MACRO PIN_LAYER_NORTH_SOUTH PDN_STRAP_M5 PDN_STRAP_M6 PDN_STRAP_M7 PDN_STRAP_M8 PDN_STRAP_M9
COMMON := flow/common.tcl
$(eval $(call stamp,synth,flow/synth.tcl flow/abc.script $(RTL_FILES),$(SYNTH_SETTINGS)))
$(eval $(call stamp,floorplan,$(COMMON) flow/floorplan.tcl flow/pdn.tcl,$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS)))
$(eval $(call stamp,scan,$(COMMON) flow/scan_swap.tcl,$(KIT_SETTINGS) SCAN_CELL GATE_AND_CELL))
$(eval $(call stamp,gpl,$(COMMON) $(FUNC_SDC) flow/global_place.tcl,$(KIT_SETTINGS) PLACE_DENSITY GPL_TIMING_DRIVEN))
$(eval $(call stamp,stitch,$(COMMON) $(FUNC_SDC) flow/scan_stitch.tcl,$(KIT_SETTINGS) SCAN_CELL SCAN_CORE_CHAINS))
$(eval $(call stamp,place,$(COMMON) $(FUNC_SDC) flow/place.tcl flow/layout_image.py,$(KIT_SETTINGS) SLVT_LIMIT_PCT))

.PHONY: all synth floorplan scan gpl stitch place ci-flow check-floorplan early clean-flow FORCE
all: place

synth: $(OUT_DIR)/1_synth.v
floorplan: $(OUT_DIR)/2_floorplan.odb
scan: $(OUT_DIR)/3_scan.odb
gpl: $(OUT_DIR)/4_gpl.odb
stitch: $(OUT_DIR)/4_stitched.odb
place: $(OUT_DIR)/5_place.odb

$(OUT_DIR)/1_synth.v: $(HASH_DIR)/synth
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "synth: $(DESIGN), $(words $(RTL_FILES)) files"
	printf 'set_driving_cell %s\nset_load %s\n' $(SYNTH_DRIVER) $(SYNTH_LOAD_FF) > $(OUT_DIR)/abc.constr
	/usr/bin/time -f 'synth %e s %M kB' $(YOSYS) -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1
	@tail -1 $(LOG_DIR)/1_synth.log

$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/1_synth.v $(HASH_DIR)/floorplan
	@echo "floorplan"
	/usr/bin/time -f 'floorplan %e s %M kB' $(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1

$(OUT_DIR)/3_scan.odb: $(OUT_DIR)/2_floorplan.odb $(HASH_DIR)/scan
	@echo "scan swap"
	/usr/bin/time -f 'scan %e s %M kB' $(OPENROAD) flow/scan_swap.tcl > $(LOG_DIR)/3_scan.log 2>&1

$(OUT_DIR)/4_gpl.odb: $(OUT_DIR)/3_scan.odb $(HASH_DIR)/gpl
	@echo "global placement"
	/usr/bin/time -f 'gpl %e s %M kB' $(OPENROAD) flow/global_place.tcl > $(LOG_DIR)/4_gpl.log 2>&1

$(OUT_DIR)/4_stitched.odb: $(OUT_DIR)/4_gpl.odb $(HASH_DIR)/stitch
	@echo "scan stitch"
	/usr/bin/time -f 'stitch %e s %M kB' $(OPENROAD) flow/scan_stitch.tcl > $(LOG_DIR)/4_stitch.log 2>&1

$(OUT_DIR)/5_place.odb: $(OUT_DIR)/4_stitched.odb $(HASH_DIR)/place
	@echo "placement and timing repair"
	/usr/bin/time -f 'place %e s %M kB' $(OPENROAD) flow/place.tcl > $(LOG_DIR)/5_place.log 2>&1
	$(PYTHON) flow/layout_image.py $(OUT_DIR)/5_place.def $(REPORT_DIR)/place.png > $(LOG_DIR)/5_image.log 2>&1

# CI: synthesis through the stitched placement in a folder of its own,
# placed without timing weights to keep within its time, then a search for
# SDC names that match nothing, the early sign-off and the floorplan check
CI_DIR := build/$(DESIGN)_ci
CI_MAKE := $(MAKE) OUT_DIR=$(CI_DIR) GPL_TIMING_DRIVEN=0
ci-flow:
	$(CI_MAKE) stitch
	! grep -HE "STA-[0-9]+\] .*(not found|no valid objects)" $(CI_DIR)/logs/*.log
	signoff run signoff/$(DESIGN).toml --early $(CI_DIR)/4_stitched.odb
	$(CI_MAKE) check-floorplan

CHECK_DB ?= $(OUT_DIR)/4_stitched.odb
check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(OUT_DIR)
include flow/backend.mk
include flow/handoff.mk
include flow/ci.mk
include flow/eco_function.mk
