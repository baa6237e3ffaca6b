#!/usr/bin/env bash
# Control unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/test_control}/control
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
  echo "control: keeping the vectors in $build/vectors"
else
  echo "control: generating vectors"
  python3 "$root/tests/unit/control/gen_vectors.py" "$build/vectors"
fi

# Check the sources
sources=(
  "$rtl/common/ulc_pkg.sv"
  "$rtl/common/handshake_sync.sv"
  "$rtl/common/setting_sync.sv"
  "$rtl/shell/control/control_setting_sync.sv"
  "$rtl/shell/control/control_qspi.sv"
  "$rtl/shell/control/control_assembler.sv"
  "$rtl/shell/control/control_tables.sv"
  "$rtl/shell/control/control_counter_store.sv"
  "$rtl/shell/control/control_counter_bank.sv"
  "$rtl/shell/control/control_mdio.sv"
  "$rtl/shell/control/control_build.sv"
  "$rtl/shell/control/control_meter_bank.sv"
  "$rtl/shell/control/control.sv"
  "$root/tests/unit/control/control_tb.sv"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "control: missing $file"; exit 1; }
done


echo "control: compiling with Verilator"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-style --no-sched-zero-delay \
  --top-module control_tb "${coverage[@]}" \
  -Mdir "$build/obj" -o control_tb "${sources[@]}" > "$build/compile.log" 2>&1 || {
  tail -30 "$build/compile.log"; echo "control: compile failed"; exit 1; }

echo "control: running"
# Run from the vectors, which hold the build word ROM's file with a test word
(cd "$build/vectors" && "$build/obj/control_tb" +vectors="$build/vectors" ${UNIT_COVERAGE:+"+verilator+coverage+file+$UNIT_COVERAGE/control.dat"}) 2>&1 | tee "$build/run.log"

# Count simulator errors and warnings, such as a short vector file, as failures too
if grep -q -E '%(Error|Warning)' "$build/run.log"; then
  echo "control: the simulator reported errors or warnings"
  exit 1
fi

# Pass only on a clean summary line
summary=$(grep -E '^unit control: [0-9]+ passed, [0-9]+ failed$' "$build/run.log" || true)
if [ -z "$summary" ]; then
  echo "control: no summary line"
  exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$failed" -eq 0 ]
