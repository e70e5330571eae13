# Project checks beside signoff

FINAL_DB ?= $(OUT_DIR)/final.odb
FINAL_NETLIST ?= $(OUT_DIR)/final.v
FINAL_SPEF ?= $(OUT_DIR)/final.spef
SCAN_CHAIN_LIST ?= $(OUT_DIR)/6_scan_chains.txt
CHECK_THREADS ?= 4
CHECK_DESIGN ?= design.json
CHECK_ROOT ?= build/checks
CHECK_BENCH_DIR ?= tb
CHECK_OPENROAD := openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_ENV := FINAL_DB=$(FINAL_DB) FINAL_NETLIST=$(FINAL_NETLIST) FINAL_SPEF=$(FINAL_SPEF) \
  SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) CHECK_THREADS=$(CHECK_THREADS) PYTHON_EXE=$(or $(PYTHON),python3)

OWN_CHECKS := check-reset-x check-scan-shift check-slvt-share check-utilization check-clock-tree check-power
.PHONY: own-checks $(OWN_CHECKS)

# Run every check, even after a miss, and fail at the end if any missed
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all $(words $(OWN_CHECKS)) passed"

check-reset-x:
	$(CHECK_ENV) scripts/check_reset_x.sh $(CHECK_DESIGN) $(CHECK_ROOT)/reset_x

check-scan-shift:
	$(CHECK_ENV) CHECK_OUT_DIR=$(CHECK_ROOT)/scan_shift scripts/check_scan_shift.sh

check-slvt-share:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_slvt_share.tcl

check-utilization:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_utilization.tcl

check-clock-tree:
	$(CHECK_ENV) CHECK_OUT_DIR=$(CHECK_ROOT)/clock_tree scripts/check_clock_tree.sh

check-power:
	$(CHECK_ENV) CHECK_OUT_DIR=$(CHECK_ROOT)/power CHECK_BENCH_DIR=$(CHECK_BENCH_DIR) scripts/check_power.sh

# Clock insertion delay of the final block, a session per corner. It reports
# figures and judges none, so it stays out of own-checks.
.PHONY: insertion-delay
insertion-delay:
	for corner in ss ff; do \
	  $(CHECK_ENV) INSERTION_CORNER=$$corner $(CHECK_OPENROAD) scripts/report_insertion_delay.tcl || exit 1; \
	done

# Port registers' mid arrival against the reference pin that the port
# budgets count from, a session per corner. A report, out of own-checks.
.PHONY: port-registers
port-registers:
	@mkdir -p build/checks/port_registers
	for corner in ss ff; do \
	  $(CHECK_ENV) PORT_CORNER=$$corner $(CHECK_OPENROAD) \
	    scripts/report_port_registers.tcl > build/checks/port_registers/$$corner.log 2>&1 || exit 1; \
	  grep -E '^port: ([a-z_]+ reference|[a-z]+ (clk|apb_clk) |group clock|farthest|scan_en)' \
	    build/checks/port_registers/$$corner.log; \
	  grep -q '^port: done' build/checks/port_registers/$$corner.log || exit 1; \
	done
