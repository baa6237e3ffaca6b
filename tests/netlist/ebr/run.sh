#!/bin/bash
# Block RAM model test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/netlist/ebr
build=${EBR_BUILD:-$root/build/netlist/ebr}
model=${EBR_MODEL:-$root/tests/netlist/ecp5_ebr.sv}
cells=$(yosys-config --datdir)
mkdir -p "$build"

# Synthesize the shapes as the image flow does
echo "ebr: synthesizing the block RAM shapes"
yosys -q -l "$build/synthesis.log" -p "read_slang -D SYNTHESIS $cells/ecp5/cells_bb.v $here/shapes.sv --top ebr_shapes; \
    hierarchy -top ebr_shapes; synth_ecp5 -nowidelut -top ebr_shapes; tee -o $build/cells.txt stat; \
    rename ebr_shapes ebr_shapes_netlist; write_verilog -noattr $build/shapes_netlist.v"
blocks=$(awk '$2 == "DP16KD" {print $1}' "$build/cells.txt")
if [ "${blocks:-0}" -ne 10 ]; then
    echo "ebr: expected 10 DP16KD cells, synthesis gave ${blocks:-none}"
    echo "ebr: FAILED"
    exit 1
fi

# Leave out the DP16KD black box of the cell library
awk '/^\(\* *blackbox *\*\)$/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$cells/ecp5/cells_sim.v" > "$build/cells_sim.v"

# Run the RTL and the netlist side by side
echo "ebr: compiling with Verilator, model $model"
rm -rf "$build/obj"
verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module ebr_tb -Mdir "$build/obj" \
    -I"$cells/ecp5" "$build/cells_sim.v" "$model" "$here/shapes.sv" "$build/shapes_netlist.v" "$here/ebr_tb.sv" \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "ebr: FAILED"; exit 1; }
# Run once for each kind of data that a collided read returns. Every RAM
# written and read on one clock must see collisions, or the run shows nothing.
status=0
for data in random old new; do
    echo "ebr: running with $data data on a collided read"
    "$build/obj/Vebr_tb" +verilator+seed+5 +ebr_collision=$data > "$build/run_$data.log" 2>&1 || true
    grep -v "^DP16KD collision: " "$build/run_$data.log" | grep "^ebr: \|^DP16KD collision count: "
    grep -q "^ebr: passed$" "$build/run_$data.log" || status=1
    for memory in table_memory bytes nibbles pairs words wide; do
        if ! grep -q "^DP16KD collision count: ebr_tb\.netlist\.$memory[.\\]" "$build/run_$data.log"; then
            echo "ebr: no collision in $memory"
            status=1
        fi
    done
done
if [ "$status" -ne 0 ]; then
    echo "ebr: FAILED"
    exit 1
fi
echo "ebr: passed"
