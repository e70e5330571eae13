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

# Synthesize the patched RTL as release 1.1 was synthesized. Its netlist is
# the reference of the ECO's equivalence check, and its flip-flop count is
# compared with the ECO's.
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-synth
eco-synth: eco-src
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	printf 'set_driving_cell %s\nset_load %s\n' $(SYNTH_DRIVER) $(SYNTH_LOAD_FF) > $(ECO_OUT)/abc.constr
	OUT_DIR=$(ECO_OUT) VERILOG_FILES="$(ECO_RTL_FILES)" /usr/bin/time -f 'eco synth %e s %M kB' \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_OUT)/logs/1_synth.log 2>&1
	@tail -1 $(ECO_OUT)/logs/1_synth.log

# Netlist change on release 1.1's database as its ECO fix left it: its
# finish stage then only stubs unloaded RAM pins and writes views, and does
# so again on the ECO's database
RELEASE_OUT := build/$(DESIGN)
ECO_START ?= $(RELEASE_OUT)/8_eco_fix.odb
ECO_SCAN_CHAINS ?= $(RELEASE_OUT)/6_scan_chains.txt

.PHONY: eco-function
eco-function: $(ECO_OUT)/8_route.odb

# The tree stage writes the chain list beside its database
$(ECO_SCAN_CHAINS): $(RELEASE_OUT)/6_cts.odb ;

$(ECO_OUT)/8_route.odb: $(ECO_START) $(ECO_SCAN_CHAINS) $(COMMON) flow/corners.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/eco_function.tcl
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	@echo "release 1.2 netlist change"
	OUT_DIR=$(ECO_OUT) ECO_START=$(ECO_START) ECO_SCAN_CHAINS=$(ECO_SCAN_CHAINS) NUM_THREADS=$(ROUTE_THREADS) \
	  /usr/bin/time -f 'eco function %e s %M kB' openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_function.tcl \
	  > $(ECO_OUT)/logs/8_function.log 2>&1 || { rm -f $@; exit 1; }
	@grep -E '^eco_function:' $(ECO_OUT)/logs/8_function.log

# Timing ECO of release 1.1 with every start cell kept on its site
# (flow/eco_function_timing.tcl), then the router's checker passes and the
# ECO fix on the changed nets. The netlist change's routed nets join the
# timing ECO's changed nets, so the checker sees them whether or not the
# timing ECO changes anything: the router does not hold its wires to the
# corner rule against held nets.
ECO_ENV := OUT_DIR=$(ECO_OUT) NUM_THREADS=$(ROUTE_THREADS)
ECO_OPENROAD := openroad -no_init -exit -threads $(ROUTE_THREADS)

.PHONY: eco-timing eco-timing-fix eco-finish
eco-timing: $(ECO_OUT)/8_eco.odb
eco-timing-fix: $(ECO_OUT)/8_eco_fix.odb
eco-finish: $(ECO_OUT)/final.gds

$(ECO_OUT)/8_eco.odb: $(ECO_OUT)/8_route.odb flow/eco.tcl flow/eco_function_timing.tcl flow/eco_swap.tcl
	@echo "release 1.2 timing ECO"
	rm -f $@ $(ECO_OUT)/8_eco_passes.txt $(ECO_OUT)/8_eco_status.txt
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  log=$(ECO_OUT)/logs/8_eco.log; [ $$round = 1 ] || log=$(ECO_OUT)/logs/8_eco_round$$round.log; \
	  $(ECO_ENV) ECO_ROUND=$$round /usr/bin/time -f "eco timing round $$round %e s %M kB" \
	    $(ECO_OPENROAD) flow/eco_function_timing.tcl > $$log 2>&1 \
	    || { grep -E '^(eco|ERROR)' $$log; rm -f $@; exit 1; }; \
	  grep -E '^(eco|eco_function_timing):' $$log; \
	  [ "$$(cat $(ECO_OUT)/8_eco_status.txt)" = next ] || break; \
	done; \
	[ "$$(cat $(ECO_OUT)/8_eco_status.txt)" = done ] || { echo "eco: the rounds did not end"; rm -f $@; exit 1; }
	@[ -e $(ECO_OUT)/8_eco.spef ] || cp $(ECO_OUT)/8_route.spef $(ECO_OUT)/8_eco.spef
	sort -u $(ECO_OUT)/8_eco_changed.txt $(ECO_OUT)/8_function_changed.txt > $(ECO_OUT)/8_eco_changed.new
	mv $(ECO_OUT)/8_eco_changed.new $(ECO_OUT)/8_eco_changed.txt
	@echo "eco: $$(wc -l < $(ECO_OUT)/8_eco_changed.txt) changed nets for the checker passes"

# The passes work on 8_eco.odb in place; a failed pass leaves the database
# of the pass before it, and the next make goes on from there.
$(ECO_OUT)/8_eco_passes.txt: $(ECO_OUT)/8_eco.odb flow/eco_drc.tcl flow/eco_function_pass.tcl flow/eco_function_check_drc.tcl
	@for pass in $$(seq 2 $$(($(ECO_DRC_PASSES) + 1))); do \
	  $(ECO_ENV) ECO_PASS=$$pass ECO_PASS_SCRIPT=flow/eco_drc.tcl /usr/bin/time -f "eco pass $$pass %e s %M kB" \
	    $(ECO_OPENROAD) flow/eco_function_pass.tcl > $(ECO_OUT)/logs/8_eco_pass$$pass.log 2>&1 \
	    || { grep -E '^(eco|ERROR)' $(ECO_OUT)/logs/8_eco_pass$$pass.log; exit 1; }; \
	  grep -E '^eco' $(ECO_OUT)/logs/8_eco_pass$$pass.log; \
	  [ "$$(cat $(ECO_OUT)/8_eco_drc_status.txt)" = routed ] || break; \
	done
	cp $(ECO_OUT)/8_eco_drc_status.txt $@

ECO_FUNCTION_FIX_DIR := $(ECO_OUT)/eco_fix
$(ECO_OUT)/8_eco_fix.odb: $(ECO_OUT)/8_eco_passes.txt flow/eco_fix.tcl flow/eco_function_last.tcl
	@rm -rf $(ECO_FUNCTION_FIX_DIR) $@
	@if [ "$$(cat $(ECO_OUT)/8_eco_passes.txt)" != open ]; then \
	  echo "ECO fix: no marker left open by the ECO"; \
	  cp $(ECO_OUT)/8_eco.v $(ECO_OUT)/8_eco_fix.v; \
	  cp $(ECO_OUT)/8_eco.odb $@; \
	  exit 0; \
	fi; \
	echo "ECO fix of the markers left open by the ECO"; \
	mkdir -p $(ECO_FUNCTION_FIX_DIR)/logs; \
	cp $(ECO_OUT)/8_eco.odb $(ECO_OUT)/8_eco.v $(ECO_OUT)/8_eco.spef $(ECO_OUT)/8_eco_changed.txt $(ECO_FUNCTION_FIX_DIR)/; \
	for pass in $$(seq 1 $$(($(ECO_FIX_PASSES) + 1))); do \
	  OUT_DIR=$(ECO_FUNCTION_FIX_DIR) NUM_THREADS=$(ROUTE_THREADS) ECO_PASS=$$pass ECO_PASS_SCRIPT=flow/eco_fix.tcl \
	    /usr/bin/time -f "eco_fix pass $$pass %e s %M kB" \
	    $(ECO_OPENROAD) flow/eco_function_pass.tcl > $(ECO_OUT)/logs/8_eco_fix_pass$$pass.log 2>&1 \
	    || { grep -E '^(eco|ERROR)' $(ECO_OUT)/logs/8_eco_fix_pass$$pass.log; exit 1; }; \
	  grep -E '^eco' $(ECO_OUT)/logs/8_eco_fix_pass$$pass.log; \
	  [ "$$(cat $(ECO_FUNCTION_FIX_DIR)/8_eco_drc_status.txt)" = routed ] || break; \
	done; \
	if [ "$$(cat $(ECO_FUNCTION_FIX_DIR)/8_eco_drc_status.txt)" = open ]; then \
	  $(MAKE) --no-print-directory eco-last ECO_LAST_REPORT=$(ECO_FUNCTION_FIX_DIR)/reports/eco_fix_check_pass$$pass.rpt || exit 1; \
	fi; \
	cp $(ECO_FUNCTION_FIX_DIR)/8_eco.v $(ECO_OUT)/8_eco_fix.v; \
	cp $(ECO_FUNCTION_FIX_DIR)/8_eco.odb $@

# Picture of the ECO's area with the netlist change's cells filled in red
.PHONY: eco-image
eco-image:
	OUT_DIR=$(ECO_OUT) $(PYTHON) flow/eco_image.py $(ECO_OUT)/final.def $(ECO_OUT)/8_function_cells.txt \
	  $(ECO_OUT)/reports/eco_cells.png

# Every net of each marker that the ECO fix leaves open, routed in its
# folder after its last pass (flow/eco_function_last.tcl), in rounds of a
# session each that take in the nets of any new marker on the routed nets
ECO_LAST_ROUNDS ?= 4
.PHONY: eco-last
eco-last:
	@report=$(ECO_LAST_REPORT); \
	for round in $$(seq 1 $(ECO_LAST_ROUNDS)); do \
	  OUT_DIR=$(ECO_FUNCTION_FIX_DIR) NUM_THREADS=$(ROUTE_THREADS) ECO_PASS_SCRIPT=flow/eco_function_last.tcl \
	    ECO_LAST_ROUND=$$round ECO_LAST_REPORT=$$report /usr/bin/time -f "eco_last round $$round %e s %M kB" \
	    $(ECO_OPENROAD) flow/eco_function_pass.tcl > $(ECO_OUT)/logs/8_eco_last_round$$round.log 2>&1 \
	    || { grep -E '^(eco|ERROR)' $(ECO_OUT)/logs/8_eco_last_round$$round.log; exit 1; }; \
	  grep -E '^eco' $(ECO_OUT)/logs/8_eco_last_round$$round.log; \
	  [ "$$(cat $(ECO_FUNCTION_FIX_DIR)/8_eco_drc_status.txt)" = clean ] && break; \
	  report=$(ECO_FUNCTION_FIX_DIR)/reports/eco_last_check_round$$round.rpt; \
	done; \
	[ "$$(cat $(ECO_FUNCTION_FIX_DIR)/8_eco_drc_status.txt)" = clean ] || { echo "eco_last: markers left open"; exit 1; }

# Final database, views and GDS as in release 1.1
$(ECO_OUT)/final.gds: $(ECO_OUT)/8_eco_fix.odb flow/finish.tcl flow/stream_gds.py flow/layout_image.py flow/unit_image.py
	@echo "release 1.2 final database, netlists, parasitics, views and GDS"
	OUT_DIR=$(ECO_OUT) /usr/bin/time -f 'eco finish %e s %M kB' $(OPENROAD) flow/finish.tcl > $(ECO_OUT)/logs/9_finish.log 2>&1
	for corner in ss ff; do \
	  OUT_DIR=$(ECO_OUT) MODEL_CORNER=$$corner $(OPENROAD) flow/finish.tcl > $(ECO_OUT)/logs/9_model_$$corner.log 2>&1; \
	done
	OUT_DIR=$(ECO_OUT) $(PYTHON) flow/layout_image.py $(ECO_OUT)/final.def $(ECO_OUT)/reports/final.png > $(ECO_OUT)/logs/9_image.log 2>&1
	OUT_DIR=$(ECO_OUT) $(PYTHON) flow/unit_image.py $(ECO_OUT)/final.def $(ECO_OUT)/1_synth_units.txt $(ECO_OUT)/reports/final_units.png \
	  --title "$(DESIGN) release 1.2 final.def" > $(ECO_OUT)/logs/9_unit_image.log 2>&1
	OUT_DIR=$(ECO_OUT) $(PYTHON) flow/stream_gds.py $(ECO_OUT)/final.def $@.new > $(ECO_OUT)/logs/9_gds.log 2>&1
	mv $@.new $@
	@grep -E '^(finish|gds):' $(ECO_OUT)/logs/9_finish.log $(ECO_OUT)/logs/9_gds.log

# Release 1.1 from synthesis on, then the ECO, its sign-off and the own
# checks on its database. Every step runs even when an earlier one fails.
# Release 1.1's sign-off and own checks need only its final database, so
# they run beside the ECO's stages (on SIGNOFF_SIDE_CORES cores, log in
# SIGNOFF_ECO_LOG), and the ECO's own checks run beside its sign-off. By
# the stage times of runs r21 and r25 that should take about 1.1 hours off
# the 8.4 of one step after the other. The two sign-off runs never overlap,
# since each may write runs/signoff.csv.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_SIDE_CORES ?= 4
ECO_SIGNOFF_CORES ?= 11
SIGNOFF_ECO_LOG := build/signoff_eco_release_1_1.log
OWN_CHECKS_ECO_LOG := build/signoff_eco_own_checks.log
.PHONY: signoff-eco own-checks-eco
own-checks-eco:
	@failed=""; \
	$(MAKE) --no-print-directory own-checks OUT_DIR=$(ECO_OUT) CHECK_DESIGN=eco/design.json CHECK_ROOT=build/checks_eco CHECK_BENCH_DIR=$(ECO_SRC)/tb || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory check-eco-counts || failed="$$failed check-eco-counts"; \
	scripts/check_rtl_probes.sh eco/design.json build/checks_eco/rtl_probes || failed="$$failed check-rtl-probes"; \
	if [ -n "$$failed" ]; then echo "own checks on release 1.2 failed:$$failed"; exit 1; fi

signoff-eco:
	@failed=""; \
	$(MAKE) --no-print-directory finish || failed="$$failed release-1.1-flow"; \
	echo "make signoff-eco: release 1.1's sign-off and own checks run beside the ECO ($(SIGNOFF_ECO_LOG))"; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS) -j $(SIGNOFF_SIDE_CORES)" > $(SIGNOFF_ECO_LOG) 2>&1 & \
	release=$$!; \
	$(MAKE) --no-print-directory eco-synth eco-finish || failed="$$failed eco-flow"; \
	wait $$release || failed="$$failed release-1.1"; \
	grep -E '^(SIGNOFF|own checks|make signoff)' $(SIGNOFF_ECO_LOG); \
	echo "make signoff-eco: release 1.2's own checks run beside its sign-off ($(OWN_CHECKS_ECO_LOG))"; \
	$(MAKE) --no-print-directory own-checks-eco > $(OWN_CHECKS_ECO_LOG) 2>&1 & \
	checks=$$!; \
	signoff run signoff/$(DESIGN)_eco.toml $(ECO_SIGNOFF_ARGS) -j $(ECO_SIGNOFF_CORES) || failed="$$failed eco-signoff"; \
	wait $$checks || failed="$$failed eco-own-checks"; \
	grep -E '^(PASS|FAIL|own checks)' $(OWN_CHECKS_ECO_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff-eco failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: release 1.1 and release 1.2 signed off, own checks passed"

# ECO counts against eco/expected.toml, with the patched RTL's synthesis
.PHONY: check-eco-counts
check-eco-counts:
	$(PYTHON) scripts/check_eco_counts.py --expected eco/expected.toml --cells $(ECO_OUT)/8_function_cells.txt \
	  --start-netlist $(RELEASE_OUT)/final.v --final-netlist $(ECO_OUT)/final.v \
	  --start-synth $(RELEASE_OUT)/1_synth.v --eco-synth $(ECO_OUT)/1_synth.v

# Hand-off views of release 1.2, each read back as release 1.1's are, and
# its LEF's pins against release 1.1's: the ECO may change none
.PHONY: handoff-eco
handoff-eco: $(ECO_OUT)/final.gds
	$(MAKE) --no-print-directory $(ECO_OUT)/handoff/manifest.rst HANDOFF_FROM=$(ECO_OUT) HANDOFF_RELEASE=1.2 \
	  HANDOFF_SIGNOFF_REPORT=build/signoff/$(DESIGN)_eco/report.json
	$(PYTHON) scripts/lef_pins_equal.py $(RELEASE_OUT)/$(DESIGN).lef $(ECO_OUT)/handoff/$(DESIGN).lef
	@echo "handoff: release 1.2 in $(ECO_OUT)/handoff"

# Scan shift timing of a release's hand-off views at SS and FF, a session
# per corner, for the integration notes
SHIFT_TIMING_FROM ?= $(ECO_OUT)
.PHONY: shift-timing
shift-timing:
	@for corner in ss ff; do \
	  SHIFT_CORNER=$$corner HANDOFF_NETLIST=$(SHIFT_TIMING_FROM)/handoff/$(DESIGN).v \
	    HANDOFF_SPEF=$(SHIFT_TIMING_FROM)/handoff/$(DESIGN).spef HANDOFF_SHIFT_SDC=$(SHIFT_TIMING_FROM)/handoff/$(DESIGN).shift.sdc \
	    $(STA) scripts/report_shift_timing.tcl > $(SHIFT_TIMING_FROM)/logs/shift_timing_$$corner.log 2>&1; \
	  status=$$?; \
	  grep -E '^(shift_timing|FAIL)' $(SHIFT_TIMING_FROM)/logs/shift_timing_$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
