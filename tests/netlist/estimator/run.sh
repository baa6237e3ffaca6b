#!/bin/bash
# Estimator netlist collision test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${ESTIMATOR_BUILD:-$root/build/netlist/estimator}
rtl=${RTL:-$root/rtl}
cells=$(yosys-config --datdir)
mkdir -p "$build"
cd "$root"

fail() {
    echo "estimator netlist: FAILED, $1"
    exit 1
}

# Synthesize the estimator alone as the image flow does
echo "estimator netlist: synthesizing from $rtl"
yosys -q -l "$build/synthesis.log" -p "read_slang -D SYNTHESIS $cells/ecp5/cells_bb.v $rtl/common/ulc_pkg.sv \
    $rtl/common/handshake_sync.sv $rtl/common/registered_multiplier.sv $rtl/variant_a/top/variant_multiply.sv \
    $rtl/variant_a/estimator/estimator_tables.sv $rtl/variant_a/estimator/estimator.sv --top estimator; \
    hierarchy -top estimator; synth_ecp5 -nowidelut -top estimator; write_json $build/estimator.json" \
    || fail "synthesis"

# Drop the parameters that the models leave at their defaults, and the DP16KD black box
python3 tests/netlist/check_cells.py "$build/estimator.json" "$cells/ecp5/cells_sim.v" "$cells/simcells.v" \
    rtl/sim/*.sv tests/netlist/ecp5_ebr.sv --defaults "$cells/ecp5/cells_bb.v" --write "$build/modelled.json" \
    > "$build/cells.log" || { tail -5 "$build/cells.log"; fail "the cell check"; }
yosys -q -p "read_json $build/modelled.json; write_verilog -noattr $build/estimator_netlist.v" || fail "write_verilog"
awk '/^\(\* *blackbox *\*\)$/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$cells/ecp5/cells_sim.v" > "$build/cells_sim.v"

# Run the unit testbench on the netlist with the two clocks locked
echo "estimator netlist: compiling with Verilator"
verilator --binary --timing -j 2 --timescale 1ps/1ps --no-sched-zero-delay -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --top-module estimator_tb -Mdir "$build/obj" -o estimator_tb -I"$cells/ecp5" \
    "$build/cells_sim.v" tests/netlist/ecp5_ebr.sv rtl/sim/ecp5_mult.sv rtl/common/ulc_pkg.sv \
    "$build/estimator_netlist.v" tests/unit/variant_a/estimator_tb.sv > "$build/compile.log" 2>&1 \
    || { tail -20 "$build/compile.log"; fail "the Verilator build"; }
echo "estimator netlist: generating vectors and running"
PYTHONPATH=$root/model python3 tests/unit/variant_a/gen_estimator.py "$build/vectors" > "$build/vectors.log" || fail "the vectors"
"$build/obj/estimator_tb" +vectors="$build/vectors" +locked_clocks > "$build/run.log" 2>&1 || true

# Fail on a collided read or a failed case
grep "^DP16KD collision" "$build/run.log" || true
collisions=$(awk '/^DP16KD collision count: / { total += $NF } END { print total + 0 }' "$build/run.log")
summary=$(grep -E "^unit estimator: [0-9]+ passed, 0 failed$" "$build/run.log" || true)
[ -n "$summary" ] || fail "$(grep -E '^unit estimator:' "$build/run.log" || echo 'no summary line')"
[ "$collisions" -eq 0 ] || fail "$collisions collided reads"
echo "estimator netlist: passed, $summary, no collided read"
