#!/usr/bin/env bash
# Variant A unit tests of the estimator, symbol buffer and equalizer
set -u -o pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/test_solver}
RTL=${RTL:-$ROOT/rtl}
export PYTHONPATH=$ROOT/model
failures=0

fail() {
  echo "variant_a run: FAIL $1"
  failures=$((failures + 1))
}

# Check a testbench log for its summary line
check_summary() {
  local unit=$1 log=$2 summary failed
  summary=$(grep -E "^unit $unit: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$summary" ]; then
    fail "no summary line from the $unit testbench"
  else
    failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed/\1/')
    [ "$failed" -eq 0 ] || fail "$failed $unit cases failed"
  fi
}

mkdir -p "$BUILD"

# Instrument for line coverage when UNIT_COVERAGE names a folder
coverage=()
if [ -n "${UNIT_COVERAGE:-}" ]; then
  mkdir -p "$UNIT_COVERAGE"
  coverage=(--coverage-line)
fi

# Estimator
echo "variant_a run: generating estimator vectors"
python3 "$HERE/gen_estimator.py" "$BUILD/estimator" || { echo "variant_a run: FAIL estimator vectors"; exit 1; }

ESTIMATOR_SOURCES=(
  "$RTL/common/ulc_pkg.sv"
  "$RTL/variant_a/estimator/estimator_tables.sv"
  "$RTL/variant_a/estimator/estimator.sv"
)
for source in "${ESTIMATOR_SOURCES[@]}"; do
  [ -f "$source" ] || { echo "variant_a run: FAIL missing $source"; exit 1; }
done

echo "variant_a run: compiling estimator_tb with Verilator"
if verilator --binary --timing -j 2 --timescale 1ps/1ps --no-sched-zero-delay \
    --top-module estimator_tb "${coverage[@]}" -Mdir "$BUILD/estimator_obj" -o estimator_tb \
    -y "$RTL/variant_a/estimator" -y "$RTL/variant_a/top" -y "$RTL/common" \
    "${ESTIMATOR_SOURCES[@]}" "$HERE/estimator_tb.sv" > "$BUILD/estimator_build.log" 2>&1; then
  echo "variant_a run: running estimator_tb"
  timeout 300 "$BUILD/estimator_obj/estimator_tb" +vectors="$BUILD/estimator" ${UNIT_COVERAGE:+"+verilator+coverage+file+$UNIT_COVERAGE/variant_a_estimator.dat"} 2>&1 | tee "$BUILD/estimator.log"
  status=$?
  [ "$status" -eq 0 ] || fail "estimator_tb exited with status $status"
  check_summary estimator "$BUILD/estimator.log"
else
  tail -30 "$BUILD/estimator_build.log"
  fail "estimator_tb build"
fi

# Symbol buffer and equalizer
echo "variant_a run: generating symbol buffer vectors"
if python3 "$HERE/gen_buffer.py" "$BUILD/buffer"; then
  BUFFER_SOURCES=(
    "$RTL/common/ulc_pkg.sv"
    "$RTL/variant_a/buffer/equalizer.sv"
    "$RTL/variant_a/buffer/symbol_buffer.sv"
  )
  echo "variant_a run: compiling buffer_tb with Verilator"

  # Waive width warnings, which the testbench's mix of cycle counts and fields raises
  if verilator --binary --timing -j 2 --timescale 1ps/1ps --no-sched-zero-delay -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
      --top-module buffer_tb "${coverage[@]}" -Mdir "$BUILD/buffer_obj" -o buffer_tb \
      -y "$RTL/variant_a/buffer" -y "$RTL/variant_a/top" -y "$RTL/common" \
      "${BUFFER_SOURCES[@]}" "$HERE/bank_check.sv" "$HERE/buffer_tb.sv" > "$BUILD/buffer_build.log" 2>&1; then
    echo "variant_a run: running buffer_tb"
    timeout 300 "$BUILD/buffer_obj/buffer_tb" +vectors="$BUILD/buffer" +verilator+error+limit+1000 ${UNIT_COVERAGE:+"+verilator+coverage+file+$UNIT_COVERAGE/variant_a_buffer.dat"} 2>&1 \
      | tee "$BUILD/buffer.log"
    status=$?
    [ "$status" -eq 0 ] || fail "buffer_tb exited with status $status"
    check_summary symbol_buffer "$BUILD/buffer.log"

    # Count the free-list messages in each case
    awk '
      /^case [a-z_0-9]+: begins/ { name = $2; sub(":", "", name) }
      /no free region/ { hits[name]++ }
      END { for (name in hits) printf "variant_a run: free-list check fired %d time(s) in %s\n", hits[name], name }
    ' "$BUILD/buffer.log" | tee "$BUILD/free_list.txt"
    grep -q 'fired 1 time(s) in free_list_assertion$' "$BUILD/free_list.txt" \
      || fail "the free-list check did not fire exactly once with every region held"
    others=$(grep -vc 'in free_list_assertion$' "$BUILD/free_list.txt")
    [ "$others" -eq 0 ] || fail "the free-list check fired on legal traffic"

    # Fail on any read in use that meets the write of its word
    collisions=$(grep -c -E 'in the cycle of its write|while it is sent' "$BUILD/buffer.log")
    echo "variant_a run: read and write collision check fired $collisions time(s)"
    [ "$collisions" -eq 0 ] || fail "a read in use met the write of its word"

    # Follow every collided bank read, and fail if one is taken or none was seen
    taken=$(grep -c 'bank_check: .* takes a collided bank word' "$BUILD/buffer.log")
    followed=$(awk '/^bank check: / { total += $4 } END { print total + 0 }' "$BUILD/buffer.log")
    echo "variant_a run: $followed collided bank reads followed, $taken taken"
    [ "$taken" -eq 0 ] || fail "a collided bank read was taken"
    [ "$followed" -gt 0 ] || fail "no bank read met a write, so the bank check showed nothing"
  else
    tail -30 "$BUILD/buffer_build.log"
    fail "buffer_tb build"
  fi
else
  fail "symbol buffer vectors"
fi

if [ "$failures" -eq 0 ]; then
  echo "variant_a run: all checks passed"
else
  echo "variant_a run: $failures check(s) failed"
fi
[ "$failures" -eq 0 ]
