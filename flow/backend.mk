# Granville-TRQ clock tree, routing and hand-off views

# Clock tree. The hold margin covers the step from placement estimates to
# extracted wires and a few ps of flat timing at the top; the 20 ps of run
# r04 took 13,464 hold buffers and still stopped short (RSZ-0064).
export HOLD_MARGIN_PS ?= 10

# Hold repair at the tree and at global route inserts the kit's delay cells
# first, since the repair takes the buffer of most delay per area and one
# HB4xp67 gives 35 ps at FF against 14 ps for the BUFx2 that release 1.0
# used (6,099 of them). The DONT_USE_CELLS pattern *xp* bars them in every
# other repair, where a weak output would cost setup. Paths without the
# setup slack for a delay cell get BUFx2 in a second pass.
export HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Clock branches are balanced to within this of the latest branch's mean
# arrival at SS, about one delay buffer.
export CLOCK_BALANCE_PS ?= 10

# Routing. Global-route capacity taken off each layer: r04, at 0.25 on every
# layer, used 51% of M2 and 12% of M5, and the detailed router's markers were
# mostly on M2, so demand is moved up from M2 and M3.
export MIN_CLOCK_LAYER ?= M4
export GRT_ADJUSTMENTS ?= M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15 M7 0.15
ROUTE_THREADS ?= 8

# Timing ECO on extracted wires. Its hold margin covers the step from the
# flow's two-corner session to sign-off's session for each corner, which
# was 9 ps on an input port path in run r07.
export ECO_HOLD_MARGIN_PS ?= 10
export ECO_SLEW_MARGIN_PCT ?= 0
export ECO_CLOCK_SLEW_PS ?= 64
# Hold that the ECO must leave at FF in the flow's session: its swaps aim
# at it, buffers follow where they fall short, and a round that ends below
# it is followed by another. The flow's session and sign-off's have read
# up to 1.1 ps apart on the same path (run r14: -3.6 and -2.5 ps), and two
# detailed routes of one netlist ended 0.8 ps apart at sign-off (+1.8 and
# +1.0 ps). Each build's ECO works on its own route, so 5 ps leaves about
# 4 ps at sign-off whatever the route. Release 1.0 stopped at +0.3 ps.
export ECO_SWAP_HOLD_MARGIN_PS ?= 5
# 0 keeps the ECO to threshold-voltage swaps: no new cell and no detailed
# route, and what the swaps leave stays open. With 1, new cells are routed
# with every other net held (flow/eco_route.tcl): about two minutes for a
# few nets on run r14's database, against hours for the block's reroute.
export ECO_NEW_CELLS ?= 1
# Rounds of the ECO at most, each extracted before the next and each a
# session of its own (flow/eco.tcl)
export ECO_ROUNDS ?= 3
# Iterations of each detailed route of the ECO's changed nets, in its
# rounds, checker passes, fix passes and last stage. With every other net
# held, the router's count stops falling early and then swings: in run
# r23's second checker pass it fell to 15 by the 12th iteration and stayed
# between 13 and 26 up to the 64th, half an hour later; in run r28's it
# fell from 133 to 6 by the 6th and swung between 6 and 12 up to the 51st,
# 40 minutes later. What a route leaves is the next check's to find.
export ECO_ROUTE_ITERATIONS ?= 16
# Passes of the router's checker around the changed nets after the ECO's
# rounds (flow/eco_drc.tcl), each a session of its own that routes the
# changed nets of any marker again around it. The router does not apply the
# corner-to-corner rule between its wires and the held nets (run r15), and
# in one session it keeps its design from the first route, so every pass
# is a session of its own. From the third pass, the held nets that a marker
# names join the changed nets (run r20: a short to a held net stayed through
# two passes of the changed net alone). Markers left after the last pass are
# printed as open and go to the ECO fix below (run r21: the passes moved
# two markers from net to net and left two open). The passes, the ECO fix
# and its last stage run their scripts through flow/eco_function_pass.tcl,
# whose checker session checks 5 um tiles along the changed nets' wires
# (flow/eco_function_check_drc.tcl) instead of boxes over their pins
# (flow/eco_check_drc.tcl), as release 1.2's passes do: in run r28 the
# boxes of release 1.1's 174 changed nets took each checker pass to about
# 1,500 s and 46.3 GB, on a machine of 47 GB, where release 1.2's tiled
# passes of run r25 took about 740 s and at most 15.4 GB. Both keep only
# the markers on a changed net's shapes.
export ECO_DRC_PASSES ?= 5
# Passes of the ECO fix (flow/eco_fix.tcl) when the checker passes leave
# markers open: each routes one net of each marker that is not a short,
# the one of fewer pins, and both nets of a short. It works in a folder of
# its own on a copy of the ECO's database, so that it starts from the same
# database whenever it runs again.
export ECO_FIX_PASSES ?= 3
ECO_FIX_DIR := $(OUT_DIR)/eco_fix
# Rounds of the ECO fix's last stage (flow/eco_function_last.tcl), which
# runs only when markers remain after the fix's passes. The passes route
# one net of a marker, and in run r26 both passes that finished routed the
# 3-pin _040657_ and drew its M2 corner-spacing marker with the 6-pin
# _033652_ again, as release 1.2's ECO fix had in runs r24 and r25. Each round routes every signal net
# of each open marker again, with the nets and obstructions of the rounds
# before, in the ECO fix's folder, with release 1.1's checker. In run r21
# the fix closed its markers in one pass, so the stage did not run there.
export ECO_FIX_LAST_ROUNDS ?= 4

$(eval $(call stamp,cts,$(COMMON) flow/corners.tcl $(FUNC_SDC) flow/cts.tcl flow/clock_balance.tcl flow/scan_reorder.tcl scripts/report_clock_skew.tcl,$(KIT_SETTINGS) RAM_MASTER HOLD_MARGIN_PS HOLD_CELLS CLOCK_BALANCE_PS))
$(eval $(call stamp,grt,$(COMMON) flow/corners.tcl $(FUNC_SDC) flow/route.tcl,$(KIT_SETTINGS) MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER MIN_CLOCK_LAYER GRT_ADJUSTMENTS HOLD_MARGIN_PS HOLD_CELLS))
$(eval $(call stamp,route,$(COMMON) flow/corners.tcl $(FUNC_SDC) flow/route.tcl,$(KIT_SETTINGS) MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER MIN_CLOCK_LAYER))
$(eval $(call stamp,fill,$(COMMON) flow/corners.tcl $(FUNC_SDC) flow/fill.tcl,$(KIT_SETTINGS)))
$(eval $(call stamp,eco,$(COMMON) flow/corners.tcl $(FUNC_SDC) flow/eco.tcl flow/eco_swap.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/eco_check_drc.tcl flow/eco_drc.tcl flow/eco_function_pass.tcl flow/eco_function_check_drc.tcl,$(KIT_SETTINGS) MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER MIN_CLOCK_LAYER GRT_ADJUSTMENTS ECO_HOLD_MARGIN_PS ECO_SLEW_MARGIN_PCT ECO_CLOCK_SLEW_PS ECO_SWAP_HOLD_MARGIN_PS ECO_NEW_CELLS ECO_ROUNDS ECO_DRC_PASSES ECO_ROUTE_ITERATIONS))
$(eval $(call stamp,eco_fix,$(COMMON) flow/corners.tcl $(FUNC_SDC) flow/eco_swap.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/eco_check_drc.tcl flow/eco_fix.tcl flow/eco_function_last.tcl flow/eco_function_pass.tcl flow/eco_function_check_drc.tcl,$(KIT_SETTINGS) MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER MIN_CLOCK_LAYER ECO_CLOCK_SLEW_PS ECO_FIX_PASSES ECO_FIX_LAST_ROUNDS ECO_ROUTE_ITERATIONS))
$(eval $(call stamp,finish,$(COMMON) $(FUNC_SDC) flow/finish.tcl flow/stream_gds.py flow/layout_image.py flow/unit_image.py,$(KIT_SETTINGS)))

.PHONY: cts grt route eco eco-fix finish signoff
cts: $(OUT_DIR)/6_cts.odb
grt: $(OUT_DIR)/7_grt.odb
route: $(OUT_DIR)/8_route.odb
eco: $(OUT_DIR)/8_eco.odb
eco-fix: $(OUT_DIR)/8_eco_fix.odb
finish: $(OUT_DIR)/final.gds

$(OUT_DIR)/6_cts.odb: $(OUT_DIR)/5_place.odb $(HASH_DIR)/cts
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "clock tree and timing repair"
	/usr/bin/time -f 'cts %e s %M kB' $(OPENROAD) flow/cts.tcl > $(LOG_DIR)/6_cts.log 2>&1
	@grep -E '^cts:' $(LOG_DIR)/6_cts.log

$(OUT_DIR)/7_grt.odb: $(OUT_DIR)/6_cts.odb $(HASH_DIR)/grt
	@echo "global route"
	ROUTE_STEP=global /usr/bin/time -f 'grt %e s %M kB' $(OPENROAD) flow/route.tcl > $(LOG_DIR)/7_grt.log 2>&1
	@grep -E '^grt:' $(LOG_DIR)/7_grt.log

$(OUT_DIR)/8_drt.odb: $(OUT_DIR)/7_grt.odb $(HASH_DIR)/route
	@echo "detailed route"
	NUM_THREADS=$(ROUTE_THREADS) ROUTE_STEP=detailed /usr/bin/time -f 'route %e s %M kB' \
	  openroad -no_init -exit -threads $(ROUTE_THREADS) flow/route.tcl > $(LOG_DIR)/8_drt.log 2>&1

$(OUT_DIR)/8_route.odb: $(OUT_DIR)/8_drt.odb $(HASH_DIR)/fill
	@echo "fill, extraction and routed timing"
	/usr/bin/time -f 'fill %e s %M kB' $(OPENROAD) flow/fill.tcl > $(LOG_DIR)/8_route.log 2>&1
	@grep -E '^route:' $(LOG_DIR)/8_route.log

$(OUT_DIR)/8_eco.odb: $(OUT_DIR)/8_route.odb $(HASH_DIR)/eco
	@echo "timing ECO"
	@rm -f $@ $(OUT_DIR)/8_eco_status.txt
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  log=$(LOG_DIR)/8_eco.log; [ $$round = 1 ] || log=$(LOG_DIR)/8_eco_round$$round.log; \
	  NUM_THREADS=$(ROUTE_THREADS) ECO_ROUND=$$round /usr/bin/time -f "eco round $$round %e s %M kB" \
	    openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco.tcl > $$log 2>&1 \
	    || { grep -E '^(eco|ERROR)' $$log; rm -f $@; exit 1; }; \
	  grep -E '^eco:' $$log; \
	  [ "$$(cat $(OUT_DIR)/8_eco_status.txt)" = next ] || break; \
	done; \
	[ "$$(cat $(OUT_DIR)/8_eco_status.txt)" = done ] || { echo "eco: the rounds did not end"; rm -f $@; exit 1; }
	@if [ -s $(OUT_DIR)/8_eco_changed.txt ]; then \
	  for pass in $$(seq 2 $$(($(ECO_DRC_PASSES) + 1))); do \
	    NUM_THREADS=$(ROUTE_THREADS) ECO_PASS=$$pass ECO_PASS_SCRIPT=flow/eco_drc.tcl /usr/bin/time -f "eco pass $$pass %e s %M kB" \
	      openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_function_pass.tcl > $(LOG_DIR)/8_eco_pass$$pass.log 2>&1 \
	      || { grep -E '^(eco|ERROR)' $(LOG_DIR)/8_eco_pass$$pass.log; rm -f $@; exit 1; }; \
	    grep -E '^eco' $(LOG_DIR)/8_eco_pass$$pass.log; \
	    [ "$$(cat $(OUT_DIR)/8_eco_drc_status.txt)" = routed ] || break; \
	  done; \
	fi

# The ECO fix runs only when the checker passes ended open; otherwise its
# database is the ECO's.
$(OUT_DIR)/8_eco_fix.odb: $(OUT_DIR)/8_eco.odb $(HASH_DIR)/eco_fix
	@rm -rf $(ECO_FIX_DIR) $@
	@if [ "$$(cat $(OUT_DIR)/8_eco_drc_status.txt 2>/dev/null)" != open ]; then \
	  echo "ECO fix: no marker left open by the ECO"; \
	  cp $(OUT_DIR)/8_eco.v $(OUT_DIR)/8_eco_fix.v; \
	  cp $(OUT_DIR)/8_eco.odb $@; \
	  exit 0; \
	fi; \
	echo "ECO fix of the markers left open by the ECO"; \
	mkdir -p $(ECO_FIX_DIR)/logs; \
	cp $(OUT_DIR)/8_eco.odb $(OUT_DIR)/8_eco.v $(OUT_DIR)/8_eco.spef $(OUT_DIR)/8_eco_changed.txt $(ECO_FIX_DIR)/; \
	for pass in $$(seq 1 $$(($(ECO_FIX_PASSES) + 1))); do \
	  OUT_DIR=$(ECO_FIX_DIR) NUM_THREADS=$(ROUTE_THREADS) ECO_PASS=$$pass ECO_PASS_SCRIPT=flow/eco_fix.tcl \
	    /usr/bin/time -f "eco_fix pass $$pass %e s %M kB" \
	    openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_function_pass.tcl > $(LOG_DIR)/8_eco_fix_pass$$pass.log 2>&1 \
	    || { grep -E '^(eco|ERROR)' $(LOG_DIR)/8_eco_fix_pass$$pass.log; exit 1; }; \
	  grep -E '^eco' $(LOG_DIR)/8_eco_fix_pass$$pass.log; \
	  [ "$$(cat $(ECO_FIX_DIR)/8_eco_drc_status.txt)" = routed ] || break; \
	done; \
	if [ "$$(cat $(ECO_FIX_DIR)/8_eco_drc_status.txt)" = open ]; then \
	  report=$(ECO_FIX_DIR)/reports/eco_fix_check_pass$$pass.rpt; \
	  for round in $$(seq 1 $(ECO_FIX_LAST_ROUNDS)); do \
	    OUT_DIR=$(ECO_FIX_DIR) NUM_THREADS=$(ROUTE_THREADS) ECO_LAST_ROUND=$$round ECO_LAST_REPORT=$$report \
	      ECO_PASS_SCRIPT=flow/eco_function_last.tcl /usr/bin/time -f "eco_fix last round $$round %e s %M kB" \
	      openroad -no_init -exit -threads $(ROUTE_THREADS) flow/eco_function_pass.tcl > $(LOG_DIR)/8_eco_fix_last_round$$round.log 2>&1 \
	      || { grep -E '^(eco|ERROR)' $(LOG_DIR)/8_eco_fix_last_round$$round.log; exit 1; }; \
	    grep -E '^eco' $(LOG_DIR)/8_eco_fix_last_round$$round.log; \
	    [ "$$(cat $(ECO_FIX_DIR)/8_eco_drc_status.txt)" = clean ] && break; \
	    report=$(ECO_FIX_DIR)/reports/eco_last_check_round$$round.rpt; \
	  done; \
	  [ "$$(cat $(ECO_FIX_DIR)/8_eco_drc_status.txt)" = clean ] || echo "eco_fix: open: markers remain after the last stage; the DRC draws judge them"; \
	fi; \
	cp $(ECO_FIX_DIR)/8_eco.v $(OUT_DIR)/8_eco_fix.v; \
	cp $(ECO_FIX_DIR)/8_eco.odb $@

# Write each timing model in a session of its own, since with both corners
# loaded the fast model takes the slow clock-to-output delays.
$(OUT_DIR)/final.gds: $(OUT_DIR)/8_eco_fix.odb $(HASH_DIR)/finish
	@echo "final database, netlists, parasitics, views and GDS"
	/usr/bin/time -f 'finish %e s %M kB' $(OPENROAD) flow/finish.tcl > $(LOG_DIR)/9_finish.log 2>&1
	for corner in ss ff; do \
	  MODEL_CORNER=$$corner $(OPENROAD) flow/finish.tcl > $(LOG_DIR)/9_model_$$corner.log 2>&1; \
	done
	$(PYTHON) flow/layout_image.py $(OUT_DIR)/final.def $(REPORT_DIR)/final.png > $(LOG_DIR)/9_image.log 2>&1
	$(PYTHON) flow/unit_image.py $(OUT_DIR)/final.def $(OUT_DIR)/1_synth_units.txt $(REPORT_DIR)/final_units.png \
	  --title "$(DESIGN) final.def" > $(LOG_DIR)/9_unit_image.log 2>&1
	$(PYTHON) flow/stream_gds.py $(OUT_DIR)/final.def $@.new \
	  > $(LOG_DIR)/9_gds.log 2>&1
	mv $@.new $@
	@grep -E '^(finish|gds):' $(LOG_DIR)/9_finish.log $(LOG_DIR)/9_gds.log

# Sign-off: build to GDS, then every check. Each step runs even when an
# earlier one fails, and the target fails at the end if any did.
ifeq ($(filter flow/checks.mk,$(MAKEFILE_LIST)),)
include flow/checks.mk
endif

# SIGNOFF_ARGS=--record writes runs/signoff.csv from the run, to be committed.
SIGNOFF_ARGS ?=
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory finish || failed="$$failed flow"; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: flow, signoff and own checks passed"
