#!/usr/bin/env bash
# Four-state reset check in Icarus
set -euo pipefail

design=${1:-design.json}
out_dir=${2:-build/checks/reset_x}
python=${PYTHON_EXE:-python3}
mkdir -p "$out_dir"

# Read the RTL file list
files=$("$python" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
echo "reset_x: $(wc -w <<< "$files") RTL files from $design"

# Build the bench
if ! iverilog -g2012 -o "$out_dir/reset_x.vvp" -s trq_reset_x_tb \
    sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_L.sv $files scripts/reset_x_tb.sv > "$out_dir/build.log" 2>&1; then
  cat "$out_dir/build.log"
  echo "FAIL reset_x: iverilog could not build the bench"
  exit 1
fi

# Run it and take the verdict from its last line
vvp -n "$out_dir/reset_x.vvp" | tee "$out_dir/run.log"
verdict=$(grep -E '^(PASS|FAIL) reset_x' "$out_dir/run.log" | tail -1 || true)
if [[ $verdict != PASS* ]]; then
  [[ -n $verdict ]] || echo "FAIL reset_x: the bench gave no verdict"
  exit 1
fi
