#!/usr/bin/env bash
# Bench runs with the RTL probes and checks
set -uo pipefail

design=${1:-design.json}
out_dir=${2:-build/checks/rtl_probes}
threads=${CHECK_THREADS:-4}
python=${PYTHON_EXE:-python3}
mkdir -p "$out_dir"

fail() {
  echo "FAIL rtl_probes: $1"
  exit 1
}

# Read the RTL files, the bench's folder and the bench runs
files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "cannot read the RTL files from $design"
bench_dir=$("$python" -c 'import json, os, sys
files = [name for name in json.load(open(sys.argv[1]))["bench"]["files"] if name.endswith("/granville_trq_tb.sv")]
print(os.path.dirname(files[0]))' "$design") || fail "cannot find the bench in $design"
for file in trq_ref_pkg.sv granville_trq_tb.sv trq_cell_probes.sv trq_rtl_probes.sv; do
  [[ -r $bench_dir/$file ]] || fail "$bench_dir/$file not found"
done
mapfile -t runs < <("$python" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[[ ${#runs[@]} -gt 0 ]] || fail "$design lists no bench runs"
echo "rtl_probes: $(wc -w <<< "$files") RTL files, the bench in $bench_dir and ${#runs[@]} runs from $design"

# Build the bench with the probes and checks bound into the design. They
# stay out of the sign-off bench, which may not reach inside the design, so
# only this build has them.
echo "rtl_probes: building the bench"
if ! verilator --binary --timing -j "$threads" --top-module granville_trq_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$out_dir/obj" -o bench \
    sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_L.sv $files \
    "$bench_dir"/trq_ref_pkg.sv "$bench_dir"/granville_trq_tb.sv "$bench_dir"/trq_cell_probes.sv \
    "$bench_dir"/trq_rtl_probes.sv > "$out_dir/build.log" 2>&1; then
  tail -20 "$out_dir/build.log"
  fail "verilator could not build the bench"
fi
[[ -x $out_dir/obj/bench ]] || fail "verilator gave no bench binary"

# Run every test with the probes on, a few at a time
names=()
for args in "${runs[@]}"; do
  name=$(sed 's/^ *+//; s/ *+/,/g' <<< "$args")
  names+=("$name")
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n
  done
  echo "rtl_probes: running $args"
  rm -f "$out_dir/$name.status"
  (
    # shellcheck disable=SC2086
    timeout 600 "$out_dir/obj/bench" $args +probes +period_ns=1.25 > "$out_dir/$name.log" 2>&1
    echo $? > "$out_dir/$name.status"
  ) &
done
wait

# Check each run's verdict and that its probes reported
failed=0
for name in "${names[@]}"; do
  log=$out_dir/$name.log
  status=$(cat "$out_dir/$name.status" 2>/dev/null || echo "none")
  grep -m 3 -E '^BENCH FAIL:|%Error' "$log"
  grep -E '^tb [a-z_]+: probes:' "$log"
  if [[ $status != 0 ]] || ! tail -5 "$log" | grep -q '^BENCH PASS' || grep -qE 'BENCH FAIL|%Error' "$log"; then
    echo "rtl_probes: $name failed (exit status $status, $log)"
    failed=$((failed + 1))
  elif ! grep -qE '^tb [a-z_]+: probes: .* [1-9][0-9]* admission samples checked' "$log"; then
    echo "rtl_probes: $name gave no probe counts"
    failed=$((failed + 1))
  fi
done

if [[ $failed -ne 0 ]]; then
  fail "$failed of ${#names[@]} runs failed"
fi
echo "PASS rtl_probes: ${#names[@]} runs with the clock-gate, RAM-enable and admission checks"
