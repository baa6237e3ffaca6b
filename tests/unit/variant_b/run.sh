#!/usr/bin/env bash
# Variant B unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/test_variant_b}/variant_b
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
  echo "variant_b: keeping the vectors in $build/vectors"
else
  echo "variant_b: generating vectors"
  python3 "$root/tests/unit/variant_b/gen_vectors.py" "$build/vectors"
fi

echo "variant_b: compiling with Verilator"
sources=(
  "$rtl/common/ulc_pkg.sv"
  "$rtl/common/handshake_sync.sv"
  "$rtl/sim/ecp5_mult.sv"
  "$rtl/common/registered_multiplier.sv"
  "$rtl/shell/combiner/polarization_combiner.sv"
  "$rtl/shell/combiner/combiner.sv"
  "$rtl/variant_b/reorder_channel.sv"
  "$rtl/variant_b/beam_reorder.sv"
  "$rtl/variant_b/variant_b_status.sv"
  "$rtl/variant_b/variant_b.sv"
  "$root/tests/unit/variant_b/reorder_check.sv"
  "$root/tests/unit/variant_b/variant_b_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "variant_b: missing $file"; exit 1; }
done
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-style --top-module variant_b_tb "${coverage[@]}" \
  -Mdir "$build/obj" -o variant_b_tb "${sources[@]}" > "$build/compile.log" 2>&1 || {
  tail -30 "$build/compile.log"; echo "variant_b: compile failed"; exit 1; }

echo "variant_b: running"
"$build/obj/variant_b_tb" +vectors="$build/vectors" +verilator+error+limit+1000 ${UNIT_COVERAGE:+"+verilator+coverage+file+$UNIT_COVERAGE/variant_b.dat"} | tee "$build/run.log"

# Count assertion errors from the RTL as failures too
if grep -q '%Error' "$build/run.log"; then
  echo "variant_b: the run reported errors"
  exit 1
fi

# Fail unless the reorder check saw collided reads to follow
followed=$(awk '/^reorder check: / { total += $4 } END { print total + 0 }' "$build/run.log")
echo "variant_b: $followed collided bank reads followed"
if [ "$followed" -eq 0 ]; then
  echo "variant_b: no bank read met a write, so the reorder check showed nothing"
  exit 1
fi

# Pass only on a clean summary line
summary=$(grep -E '^unit variant_b: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" || true)
if [ -z "$summary" ]; then
  echo "variant_b: no summary line"
  exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$failed" -eq 0 ]
