#!/usr/bin/env bash
# Standard-cell power at full, quarter and idle load
set -uo pipefail

netlist=${FINAL_NETLIST:-build/granville_trq/final.v}
export FINAL_DB=${FINAL_DB:-build/granville_trq/final.odb}
export FINAL_SPEF=${FINAL_SPEF:-build/granville_trq/final.spef}
out_dir=${CHECK_OUT_DIR:-build/checks/power}
threads=${CHECK_THREADS:-4}
python=${PYTHON_EXE:-python3}
lib_dir=${PLATFORM_DIR:?PLATFORM_DIR is not set}/lib/NLDM
mkdir -p "$out_dir"

fail() {
  echo "FAIL power: $1"
  exit 1
}

bench_dir=${CHECK_BENCH_DIR:-tb}
for file in "$netlist" "$FINAL_DB" "$bench_dir/granville_trq_tb.sv" "$bench_dir/trq_ref_pkg.sv"; do
  [[ -r $file ]] || fail "$file not found"
done
[[ $FINAL_SPEF == placement || -r $FINAL_SPEF ]] || fail "$FINAL_SPEF not found"

# Model the cells from their Liberty functions, without delay
"$python" scripts/cell_models.py "$out_dir/cells.v" "$netlist" \
  "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_211120.lib.gz \
  "$lib_dir"/asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}_TT_nldm_220122.lib.gz \
  "$lib_dir"/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_nldm_220123.lib || fail "no cell models"

# Build the testbench around the netlist with tracing on the block.
# Synthesis names most cells and nets with a leading underscore, which
# Verilator leaves out of a trace unless told. The testbench compiles to
# very large functions, so they are split and built without optimization to
# keep the compiler's time and memory down. Verilator 5.046 faults (exit 139)
# in its gate pass when this testbench and netlist are built with tracing,
# so that pass is off. It only simplifies logic, so the behaviour is the same.
echo "power: building the testbench on $netlist"
if ! verilator --binary --timing -fno-gate -j "$threads" --top-module trq_power_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-ZERODLY --trace --trace-underscore \
    --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    --Mdir "$out_dir/obj" -o trq_power_tb scripts/power_trace.vlt "$out_dir/cells.v" sim/fakeram7_64x256.sv \
    "$netlist" "$bench_dir/trq_ref_pkg.sv" "$bench_dir/granville_trq_tb.sv" scripts/power_tb.sv > "$out_dir/build.log" 2>&1; then
  tail -20 "$out_dir/build.log"
  fail "verilator could not build the testbench"
fi
[[ -x $out_dir/obj/trq_power_tb ]] || fail "verilator gave no testbench binary"

# Run the three loads side by side, one thread each. Verilator ignores
# $dumpoff, so each dump runs to the end of its test and is cut below.
declare -A pids=()
for test in workload quarter idle; do
  echo "power: running test=$test"
  rm -f "$out_dir/$test.full.vcd" "$out_dir/$test.vcd" "$out_dir/$test.accesses" "$out_dir/$test.macros"
  "$out_dir/obj/trq_power_tb" +test=$test +period_ns=1.25 +vcd="$out_dir/$test.full.vcd" \
    > "$out_dir/$test.log" 2>&1 &
  pids[$test]=$!
done
declare -A status=()
for test in workload quarter idle; do
  wait "${pids[$test]}"
  status[$test]=$?
  echo "power: test=$test finished with exit status ${status[$test]}"
done

# Check each load, cut its dump to the window and read the power
failed=0
declare -A cell_mw=()
declare -A split_mw=()
for test in workload quarter idle; do
  log=$out_dir/$test.log
  grep -E '^(power|FIGURE|BENCH)' "$log"
  if [[ ${status[$test]} -ne 0 ]] || ! tail -5 "$log" | grep -q '^BENCH PASS' || grep -q 'BENCH FAIL' "$log"; then
    echo "power: test=$test did not pass on the netlist"
    failed=$((failed + 1))
  fi

  # Keep the RAM access counts of the window
  grep '^FIGURE ram_accesses' "$log" | cut -d' ' -f3- > "$out_dir/$test.accesses"

  start=$(awk '/^FIGURE power_window_start_ns/ {print $3}' "$log")
  end=$(awk '/^FIGURE power_window_end_ns/ {print $3}' "$log")
  if [[ -z $start || -z $end ]]; then
    echo "power: test=$test gave no window"
    failed=$((failed + 1))
    continue
  fi
  "$python" scripts/vcd_window.py "$out_dir/$test.full.vcd" "$out_dir/$test.vcd" "$start" "$end" || {
    failed=$((failed + 1))
    continue
  }
  rm -f "$out_dir/$test.full.vcd"

  POWER_TEST=$test POWER_VCD=$out_dir/$test.vcd openroad -exit -no_init -threads "$threads" scripts/check_power.tcl \
    > "$out_dir/$test.power.log" 2>&1
  grep -E '^(power|FAIL)' "$out_dir/$test.power.log"
  grep '^power_macro' "$out_dir/$test.power.log" | cut -d' ' -f3- > "$out_dir/$test.macros"
  read -r _ _ mw annotated_pct clock_mw register_mw logic_mw leakage_mw \
    < <(grep '^power_figures' "$out_dir/$test.power.log") || true
  if [[ -z ${mw:-} || -z ${leakage_mw:-} ]]; then
    echo "power: no power figure for test=$test"
    failed=$((failed + 1))
    continue
  fi
  if (( $(echo "$annotated_pct < 95" | bc) )); then
    echo "power: only $annotated_pct% of the pins have activity from test=$test"
    failed=$((failed + 1))
  fi
  cell_mw[$test]=$mw
  split_mw[$test]="$clock_mw $register_mw $logic_mw $leakage_mw"
  unset mw annotated_pct clock_mw register_mw logic_mw leakage_mw
done
[[ ${#cell_mw[@]} -eq 3 ]] || fail "$failed problems, and power is missing for some loads"

# Compare the loads and add the RAMs. The specification counts each RAM at
# 3 mW at full load and 0.3 mW idle. The idle part is drawn at any rate, and
# the rest scales with the RAM's accesses against those of the full-load run.
"$python" - "$out_dir" "${cell_mw[workload]}" "${cell_mw[quarter]}" "${cell_mw[idle]}" "$failed" \
  "${split_mw[workload]}" "${split_mw[quarter]}" "${split_mw[idle]}" <<'PYTHON'
import os
import sys

RAM_MASTER = "fakeram7_64x256"
RAM_FULL_MW = 3.0
RAM_IDLE_MW = 0.3
PROBE_PREFIX = "trq_power_tb.bench.dut."
PROBE_SUFFIX = ".ram_access_probe"
loads = ("workload", "quarter", "idle")

out_dir = sys.argv[1]
cells = {load: float(value) for load, value in zip(loads, sys.argv[2:5])}
failed = int(sys.argv[5])
split = {load: [float(value) for value in sys.argv[6 + index].split()] for index, load in enumerate(loads)}
problems = []


def read_lines(path):
    if not os.path.isfile(path):
        problems.append("%s is missing" % path)
        return []
    return [line.split() for line in open(path) if line.strip()]


# Split the standard cells
print("power: %-9s %12s %12s %12s %12s" % ("load", "clock_mw", "register_mw", "logic_mw", "leakage_mw"))
for load in loads:
    print("power: %-9s %12.3f %12.3f %12.3f %12.3f" % (load, *split[load]))

# Take the RAM instances from the database
rams = []
for fields in read_lines(os.path.join(out_dir, "workload.macros")):
    if len(fields) != 2:
        problems.append("unparsed macro line: %s" % " ".join(fields))
    elif fields[0] != RAM_MASTER:
        problems.append("macro %s is a %s, which has no power figure" % (fields[1], fields[0]))
    else:
        rams.append(fields[1].replace("\\", ""))
if not rams:
    problems.append("the database lists no %s" % RAM_MASTER)
print("power: %d %s in the database" % (len(rams), RAM_MASTER))

# Read each load's access counts from the probes
accesses = {}
for load in loads:
    accesses[load] = {}
    for fields in read_lines(os.path.join(out_dir, load + ".accesses")):
        scope = fields[0] if fields else ""
        if (len(fields) != 3 or not scope.startswith(PROBE_PREFIX) or not scope.endswith(PROBE_SUFFIX)
                or not fields[1].isdigit() or not fields[2].isdigit()):
            problems.append("unparsed access line of test=%s: %s" % (load, " ".join(fields)))
            continue
        name = scope[len(PROBE_PREFIX):-len(PROBE_SUFFIX)].replace("\\", "")
        if name in accesses[load]:
            problems.append("two access counts for %s in test=%s" % (name, load))
        accesses[load][name] = (int(fields[1]), int(fields[2]))
    for name in sorted(set(accesses[load]) - set(rams)):
        problems.append("test=%s counted %s, which the database does not list" % (load, name))

# Scale each RAM by its accesses. A missing count fails, never counts as zero.
ram_mw = {load: {} for load in loads}
print("power: %-40s %-9s %7s %7s %9s %8s %7s" % ("ram", "load", "reads", "writes", "accesses", "of_full", "mw"))
for ram in rams:
    full_reads, full_writes = accesses["workload"].get(ram, (None, None))
    full_count = None if full_reads is None else full_reads + full_writes
    for load in loads:
        if ram not in accesses[load]:
            problems.append("no access count for %s in test=%s" % (ram, load))
            continue
        reads, writes = accesses[load][ram]
        if not full_count:
            if full_count == 0 and load == "workload":
                problems.append("%s has no access at full load, so its share is undefined" % ram)
            continue
        share = (reads + writes) / full_count
        ram_mw[load][ram] = RAM_IDLE_MW + (RAM_FULL_MW - RAM_IDLE_MW) * share
        print("power: %-40s %-9s %7d %7d %9d %8.3f %7.3f" % (ram, load, reads, writes, reads + writes, share,
                                                               ram_mw[load][ram]))

# Add the loads up
complete = not problems and all(len(ram_mw[load]) == len(rams) for load in loads)
if complete:
    rams_mw = {load: sum(ram_mw[load].values()) for load in loads}
    total = {load: cells[load] + rams_mw[load] for load in loads}
    print("power: each RAM counts %.1f mW idle plus %.1f mW times its accesses over those at full load" %
          (RAM_IDLE_MW, RAM_FULL_MW - RAM_IDLE_MW))
    print("power: %-9s %12s %10s %12s" % ("load", "cells_mw", "rams_mw", "total_mw"))
    for load in loads:
        print("power: %-9s %12.3f %10.3f %12.3f" % (load, cells[load], rams_mw[load], total[load]))
    print("power: with the RAMs, idle %.1f%% and quarter %.1f%% of %.3f mW (reported, not judged)" %
          (100.0 * total["idle"] / total["workload"], 100.0 * total["quarter"] / total["workload"],
           total["workload"]))
for problem in problems:
    print("power: %s" % problem)

# Judge the standard cells against the specification's limits
idle_pct = 100.0 * cells["idle"] / cells["workload"]
quarter_pct = 100.0 * cells["quarter"] / cells["workload"]
print("power: standard cells idle %.1f%% of full load (limit 15%%), quarter %.1f%% (limit 40%%)" %
      (idle_pct, quarter_pct))
if idle_pct <= 15.0 and quarter_pct <= 40.0 and failed == 0 and complete:
    print("PASS power: idle %.1f%%, quarter %.1f%% of %.3f mW at full load, %.3f mW with the RAMs" %
          (idle_pct, quarter_pct, cells["workload"], total["workload"]))
    sys.exit(0)
print("FAIL power: idle %.1f%%, quarter %.1f%% of %.3f mW at full load, %d run problems, %d RAM count problems" %
      (idle_pct, quarter_pct, cells["workload"], failed, len(problems)))
sys.exit(1)
PYTHON
