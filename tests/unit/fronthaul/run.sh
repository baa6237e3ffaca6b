#!/usr/bin/env bash
# Fronthaul unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/test_comb}/fronthaul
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
  echo "fronthaul: keeping the vectors in $build/vectors"
else
  echo "fronthaul: generating vectors"
  python3 "$root/tests/unit/fronthaul/gen_vectors.py" "$build/vectors"
fi

echo "fronthaul: compiling with Verilator"
sources=(
  "$rtl/common/ulc_pkg.sv"
  "$rtl/common/async_fifo.sv"
  "$rtl/common/skid_buffer.sv"
  "$rtl/sim/ecp5_ddr1.sv"
  "$rtl/sim/ecp5_delay.sv"
  "$rtl/shell/fronthaul/fronthaul_frame_store.sv"
  "$rtl/shell/fronthaul/fronthaul_framer.sv"
  "$rtl/shell/fronthaul/fronthaul_rgmii_io.sv"
  "$rtl/shell/fronthaul/fronthaul_rx_mac.sv"
  "$rtl/shell/fronthaul/fronthaul_tx_mac.sv"
  "$rtl/shell/fronthaul/fronthaul.sv"
  "$root/tests/unit/fronthaul/ring_check.sv"
  "$root/tests/unit/fronthaul/fronthaul_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "fronthaul: missing $file"; exit 1; }
done
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-style --top-module fronthaul_tb "${coverage[@]}" \
  -Mdir "$build/obj" -o fronthaul_tb "${sources[@]}" > "$build/compile.log" 2>&1 || {
  tail -30 "$build/compile.log"; echo "fronthaul: compile failed"; exit 1; }

echo "fronthaul: running"
"$build/obj/fronthaul_tb" +vectors="$build/vectors" +verilator+error+limit+1000 ${UNIT_COVERAGE:+"+verilator+coverage+file+$UNIT_COVERAGE/fronthaul.dat"} | tee "$build/run.log"

# Count assertion errors from the RTL as failures too
if grep -q '%Error' "$build/run.log"; then
  echo "fronthaul: the run reported errors"
  exit 1
fi

# Fail unless the ring check saw collided reads to follow
ring_collisions=$(awk '/^ring check: / { total += $4 } END { print total + 0 }' "$build/run.log")
if [ "$ring_collisions" -eq 0 ]; then
  echo "fronthaul: the ring check saw no read meet a write"
  exit 1
fi

# Pass only on a clean summary line
summary=$(grep -E '^unit fronthaul: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" || true)
if [ -z "$summary" ]; then
  echo "fronthaul: no summary line"
  exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$failed" -eq 0 ]
