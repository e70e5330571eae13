#!/usr/bin/env bash
# Scan shift simulation of the netlist
set -euo pipefail

netlist=${FINAL_NETLIST:-build/granville_trq/final.v}
chain_list=${SCAN_CHAIN_LIST:-build/granville_trq/6_scan_chains.txt}
out_dir=${CHECK_OUT_DIR:-build/checks/scan_shift}
python=${PYTHON_EXE:-python3}
lib_dir=${PLATFORM_DIR:?PLATFORM_DIR is not set}/lib/NLDM
mkdir -p "$out_dir"

for file in "$netlist" "$chain_list"; do
  if [[ ! -r $file ]]; then
    echo "FAIL scan_shift: $file not found"
    exit 1
  fi
done

# Read the chain lengths that the stitch wrote
plusargs=()
while read -r word chain length; do
  [[ $word == chain ]] && plusargs+=("+chain$chain=$length")
done < "$chain_list"
echo "scan_shift: ${#plusargs[@]} chains listed in $chain_list"
if [[ ${#plusargs[@]} -ne 16 ]]; then
  echo "FAIL scan_shift: expected 16 chains"
  exit 1
fi

# Model the cells from their Liberty functions. Flip-flops get a small
# clock-to-output delay so that a zero-delay clock tree cannot race them.
"$python" scripts/cell_models.py "$out_dir/cells.v" "$netlist" \
  "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_211120.lib.gz \
  "$lib_dir"/asap7sc7p5t_INVBUF_{RVT,LVT,SLVT}_TT_nldm_220122.lib.gz \
  "$lib_dir"/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_nldm_220123.lib \
  --clock-to-q 0.01

# Build and run the bench
echo "scan_shift: building $netlist"
if ! iverilog -g2012 -o "$out_dir/scan_shift.vvp" -s trq_scan_shift_tb \
    "$out_dir/cells.v" sim/fakeram7_64x256.sv "$netlist" scripts/scan_shift_tb.sv > "$out_dir/build.log" 2>&1; then
  tail -20 "$out_dir/build.log"
  echo "FAIL scan_shift: iverilog could not build the netlist"
  exit 1
fi
vvp -n "$out_dir/scan_shift.vvp" "${plusargs[@]}" | tee "$out_dir/run.log"
verdict=$(grep -E '^(PASS|FAIL) scan_shift' "$out_dir/run.log" | tail -1 || true)
if [[ $verdict != PASS* ]]; then
  [[ -n $verdict ]] || echo "FAIL scan_shift: the bench gave no verdict"
  exit 1
fi
