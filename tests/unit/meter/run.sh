#!/usr/bin/env bash
# Power meter unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/test_meter}/meter
rtl=${RTL:-$root/rtl}
mkdir -p "$build"

# Instrument for line coverage when UNIT_COVERAGE names a folder
coverage=()
if [ -n "${UNIT_COVERAGE:-}" ]; then
  mkdir -p "$UNIT_COVERAGE"
  coverage=(--coverage-line)
fi

# Keep vectors that a planted-fault run has edited
if [ "${KEEP_VECTORS:-0}" = 1 ] && [ -d "$build/vectors" ]; then
  echo "meter: keeping the vectors in $build/vectors"
else
  echo "meter: generating vectors"
  python3 "$root/tests/unit/meter/gen_vectors.py" "$build/vectors"

  # The front end registers the samples twice before its meter, and the
  # shift, the requests and the threshold once, so its windows are one cycle
  # later
  echo "meter: generating vectors for the front end"
  METER_SHIFT_DELAY=13 METER_END_DELAY=13 METER_THRESHOLD_BEAT=2 python3 "$root/tests/unit/meter/gen_vectors.py" "$build/vectors_frontend"
fi

# Check the sources, the meter alone and inside both front ends
sources=(
  "$rtl/common/ulc_pkg.sv"
  "$rtl/shell/frontend/frontend_square.sv"
  "$rtl/shell/frontend/frontend_meter.sv"
  "$rtl/shell/frontend/frontend_filter.sv"
  "$root/tests/unit/meter/meter_tb.sv"
)
frontend=(
  "$rtl/sim/ecp5_mult.sv"
  "$rtl/common/registered_multiplier.sv"
  "$rtl/shell/frontend/frontend.sv"
)
for file in "${sources[@]}" "${frontend[@]}" "$rtl/rom/rot.hex"; do
  [ -f "$file" ] || { echo "meter: missing $file"; exit 1; }
done

echo "meter: compiling the meter alone with Verilator"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-style --top-module meter_tb "${coverage[@]}" \
  -Mdir "$build/obj" -o meter_tb "${sources[@]}" > "$build/compile.log" 2>&1 || {
  tail -30 "$build/compile.log"; echo "meter: compile failed"; exit 1; }

echo "meter: compiling both front ends with Verilator"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-style --top-module meter_tb "${coverage[@]}" \
  +define+FRONTEND +define+ROTATION_FILE="\"$rtl/rom/rot.hex\"" \
  -Mdir "$build/obj_frontend" -o meter_tb "${sources[@]}" "${frontend[@]}" > "$build/compile_frontend.log" 2>&1 || {
  tail -30 "$build/compile_frontend.log"; echo "meter: front end compile failed"; exit 1; }

echo "meter: running the meter alone"
"$build/obj/meter_tb" +vectors="$build/vectors" ${UNIT_COVERAGE:+"+verilator+coverage+file+$UNIT_COVERAGE/meter.dat"} 2>&1 | tee "$build/run.log"

echo "meter: running both front ends"
"$build/obj_frontend/meter_tb" +vectors="$build/vectors_frontend" ${UNIT_COVERAGE:+"+verilator+coverage+file+$UNIT_COVERAGE/meter_frontend.dat"} 2>&1 | tee -a "$build/run.log"

# Count simulator errors and warnings, such as a short vector file, as failures too
if grep -q -E '%(Error|Warning)' "$build/run.log"; then
  echo "meter: the simulator reported errors or warnings"
  exit 1
fi

# Pass only on a clean summary line from each run
failed=0
for run in meter meter_frontend; do
  summary=$(grep -E "^unit $run: [0-9]+ passed, [0-9]+ failed\$" "$build/run.log" || true)
  if [ -z "$summary" ]; then
    echo "meter: no summary line from $run"
    exit 1
  fi
  failed=$((failed + $(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')))
done
[ "$failed" -eq 0 ]
