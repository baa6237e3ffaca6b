#!/usr/bin/env bash
# Front end unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/test_fft}/frontend
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

# Instrument for line coverage when UNIT_COVERAGE names a folder
coverage=()
if [ -n "${UNIT_COVERAGE:-}" ]; then
  mkdir -p "$UNIT_COVERAGE"
  coverage=(--coverage-line)
fi
export PYTHONPATH=$root/model

# Keep vectors that a planted-fault run has edited
if [ "${KEEP_VECTORS:-0}" = 1 ] && [ -d "$build/vectors" ]; then
  echo "frontend: keeping the vectors in $build/vectors"
else
  echo "frontend: generating vectors"
  python3 "$root/tests/unit/frontend/gen_vectors.py" "$build/vectors"
fi

# Check the sources
sources=(
  "$rtl/common/ulc_pkg.sv"
  "$rtl/sim/ecp5_mult.sv"
  "$rtl/common/registered_multiplier.sv"
  "$rtl/shell/frontend/frontend_square.sv"
  "$rtl/shell/frontend/frontend_meter.sv"
  "$rtl/shell/frontend/frontend_filter.sv"
  "$rtl/shell/frontend/frontend.sv"
  "$rtl/shell/timer/radio_timer.sv"
  "$root/tests/unit/frontend/frontend_tb.sv"
)
for file in "${sources[@]}" "$rtl/rom/rot.hex"; do
  [ -f "$file" ] || { echo "frontend: missing $file"; exit 1; }
done

echo "frontend: compiling with Verilator"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-style --top-module frontend_tb "${coverage[@]}" \
  +define+ROTATION_FILE="\"$rtl/rom/rot.hex\"" \
  -Mdir "$build/obj" -o frontend_tb "${sources[@]}" > "$build/compile.log" 2>&1 || {
  tail -30 "$build/compile.log"; echo "frontend: compile failed"; exit 1; }

echo "frontend: running"
"$build/obj/frontend_tb" +vectors="$build/vectors" ${UNIT_COVERAGE:+"+verilator+coverage+file+$UNIT_COVERAGE/frontend.dat"} 2>&1 | tee "$build/run.log"

# Count simulator errors and warnings, such as a short vector file, as failures too
if grep -q -E '%(Error|Warning)' "$build/run.log"; then
  echo "frontend: the simulator reported errors or warnings"
  exit 1
fi

# Pass only on a clean summary line
summary=$(grep -E '^unit frontend: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" || true)
if [ -z "$summary" ]; then
  echo "frontend: no summary line"
  exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$failed" -eq 0 ]
