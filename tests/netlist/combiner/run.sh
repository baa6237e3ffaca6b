#!/bin/bash
# Combiner table timing test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${COMBINER_BUILD:-$root/build/netlist/combiner}
rtl=${RTL:-$root/rtl}
here=$root/tests/netlist/combiner
cells=$(yosys-config --datdir)
started=$(date +%s)
mkdir -p "$build"
cd "$root"

fail() {
    echo "combiner tables: FAILED, $1"
    exit 1
}

# Synthesize the combiner alone with the image flow's script
units=$(python3 -c "import sys; sys.path.insert(0, 'syn'); from units import COMMON, UNITS; print(' '.join(COMMON + UNITS['combiner']['files']))")
files=${units//rtl\//$rtl/}
echo "combiner tables: synthesizing the combiner from $rtl"
yosys -q -l "$build/synthesis.log" -p "read_slang -D SYNTHESIS $cells/ecp5/cells_bb.v $files --top combiner; \
    hierarchy -top combiner; synth_ecp5 -nowidelut -top combiner; write_json $build/combiner.json" \
    || fail "synthesis"

# Check the cell models and drop the parameters left at their defaults
python3 tests/netlist/check_cells.py "$build/combiner.json" "$cells/ecp5/cells_sim.v" "$cells/simcells.v" \
    rtl/sim/*.sv tests/netlist/ecp5_ebr.sv --defaults "$cells/ecp5/cells_bb.v" --write "$build/modelled.json" \
    > "$build/cells.log" || { tail -5 "$build/cells.log"; fail "the cell check"; }
ebr_cells=$(awk '$1 == "cells:" && $2 == "DP16KD" { print $3 }' "$build/cells.log")
echo "combiner tables: netlist holds $ebr_cells DP16KD"
[ "${ebr_cells:-0}" -eq 4 ] || fail "expected 4 DP16KD in the combiner netlist, found $ebr_cells"

# Write the netlist under its own name, beside the RTL of the same unit
yosys -q -p "read_json $build/modelled.json; rename combiner combiner_netlist; \
    write_verilog -noattr $build/combiner_netlist.v" || fail "write_verilog"
awk '/^\(\* *blackbox *\*\)$/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$cells/ecp5/cells_sim.v" > "$build/cells_sim.v"

# Build the testbench with the timer, front end, FFT and control's table writer
echo "combiner tables: compiling with Verilator"
sources=(
    "$rtl/common/ulc_pkg.sv" "$rtl/shell/fft/fft_pkg.sv" "$rtl/common/handshake_sync.sv"
    "$rtl/common/registered_multiplier.sv" rtl/sim/ecp5_mult.sv
    "$rtl/shell/timer/radio_timer.sv" "$rtl/shell/frontend/frontend_square.sv"
    "$rtl/shell/frontend/frontend_meter.sv" "$rtl/shell/frontend/frontend_filter.sv" "$rtl/shell/frontend/frontend.sv"
    "$rtl/shell/fft/fft_block_ram.sv" "$rtl/shell/fft/fft_delay.sv" "$rtl/shell/fft/fft_butterfly.sv"
    "$rtl/shell/fft/fft_multiplier.sv" "$rtl/shell/fft/fft_twiddle.sv" "$rtl/shell/fft/fft_twiddle_fixed.sv"
    "$rtl/shell/fft/fft_stage.sv" "$rtl/shell/fft/fft2048.sv"
    "$rtl/shell/control/control_setting_sync.sv" "$rtl/shell/control/control_tables.sv"
    "$rtl/shell/combiner/polarization_combiner.sv" "$rtl/shell/combiner/combiner.sv"
    "$here/table_check.sv" "$build/cells_sim.v" tests/netlist/ecp5_ebr.sv "$build/combiner_netlist.v"
    "$here/tables_tb.sv"
)
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module tables_tb -Mdir "$build/obj" -o tables_tb -I"$cells/ecp5" "${sources[@]}" \
    > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "the Verilator build"; }

# List the collided reads of each RAM as the checker and the DP16KD model count them
checker_counts() {
    awk '/^combiner table check: map/ {
            side = /x_combiner/ ? "x" : "y"; ram = "map"
            for (i = 1; i <= NF; i++) {
                if ($i == "weights") ram = "weights"
                if ($i == "collided,") print side, ram, $(i - 1)
            }
        }' "$1" | sort
}

cell_counts() {
    awk '/^DP16KD collision count: / {
            side = /x_combiner/ ? "x" : "y"; ram = /map_ram/ ? "map" : "weights"
            print side, ram, $NF
        }' "$1" | sort
}

# Run the plan and judge it. No collided read may be taken by a valid beat.
run_plan() {
    local name=$1
    shift
    local log=$build/$name.log
    echo "combiner tables: running $name ($*)"
    "$build/obj/tables_tb" "$@" +verilator+error+limit+1000 > "$log" 2>&1 || true
    grep -E "^(tables: |combiner table check: (map|closest)|DP16KD collision count)|datapath reset" "$log" | sed "s/^/  /"
    [ "$(grep -c '^combiner table check: map' "$log")" -eq 2 ] || fail "$name, the checker is not bound to both combiners"
    taken=$(awk '/^combiner table check: map/ { for (i = 2; i <= NF; i++) if ($i ~ /^taken/) total += $(i - 1) }
        END { print total + 0 }' "$log")
    [ "$taken" -eq 0 ] || fail "$name, $taken collided reads taken by valid beats"
    grep -qE "^tables: [0-9]+ passed, 0 failed$" "$log" \
        || fail "$name, $(grep -E '^tables: [0-9]+ passed' "$log" || echo 'no summary line')"
    ! grep -q "%Error" "$log" || fail "$name, $(grep -c '%Error' "$log") errors, first: $(grep -m1 '%Error' "$log")"
    collided=$(checker_counts "$log" | awk '{ total += $3 } END { print total + 0 }')
    cell_collisions=$(cell_counts "$log" | awk '{ total += $3 } END { print total + 0 }')
    echo "combiner tables: $name passed, $collided collided reads, none taken, $cell_collisions DP16KD collisions in the netlist"
}

# Lock the clocks with the netlist returning old data, so both count the same
# reads, then return random data, then let the control clock drift
run_plan locked_old +ebr_collision=old
[ "$collided" -gt 0 ] || fail "locked_old, no collided read, so the reset case met no write"
[ "$(checker_counts "$build/locked_old.log" | awk '$3 > 0')" = "$(cell_counts "$build/locked_old.log")" ] \
    || fail "locked_old, the checker and the DP16KD model count different collided reads"
run_plan locked_random +ebr_collision=random
[ "$collided" -gt 0 ] || fail "locked_random, no collided read"
run_plan drifting_random +ebr_collision=random +control_half_ps=8139

echo "combiner tables: passed in $(( $(date +%s) - started )) s"
