#!/bin/bash
# Netlist smoke test
set -euo pipefail

variant=${1:?usage: run.sh a|b}
case $variant in
    a) variant_bit=0 ;;
    b) variant_bit=1 ;;
    *) echo "run: unknown variant $variant"; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${NETLIST_BUILD:-$root/build/netlist}/$variant
mkdir -p "$build"
cd "$root"

# Stop with the summary line at the first failing step
failed() {
    echo "netlist $variant: FAILED at $1 after $(( $(date +%s) - started )) s"
    exit 1
}
started=$(date +%s)

# Synthesize the image, or take the netlist given in NETLIST_JSON
step=$(date +%s)
if [ -n "${NETLIST_JSON:-}" ]; then
    echo "run: taking the netlist $NETLIST_JSON"
    cp "$NETLIST_JSON" "$build/image.json" || failed "copying the netlist"
else
    echo "run: synthesizing variant $variant into $build/syn"
    python3 syn/image.py synth --variant "$variant" --build "$build/syn" || failed "synthesis"
    cp "$build/syn/$variant/image.json" "$build/image.json"
fi
synthesis_seconds=$(( $(date +%s) - step ))

# Check that every cell type has exactly one simulation model
cells=$(yosys-config --datdir)
models=("$cells/ecp5/cells_sim.v" "$cells/simcells.v" rtl/sim/*.sv tests/netlist/ecp5_ebr.sv)
python3 tests/netlist/check_cells.py "$build/image.json" "${models[@]}" --defaults "$cells/ecp5/cells_bb.v" \
    --write "$build/modelled.json" || failed "the cell check"

# Leave out the black boxes of Yosys's cell library, which declare a cell
# without behaviour (DP16KD). The cell check has found a model for each.
awk '/^\(\* *blackbox *\*\)$/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$cells/ecp5/cells_sim.v" > "$build/cells_sim.v"
if grep -q "blackbox" "$build/cells_sim.v" || ! grep -q "common_sim.vh" "$build/cells_sim.v"; then
    failed "removing the black boxes from cells_sim.v"
fi

# Write the netlist as Verilog. The image has no VARIANT_B parameter, so one
# is added that the harness can set, and a run of the other variant stops.
echo "run: writing the netlist as Verilog"
yosys -q -p "read_json $build/modelled.json; write_verilog -noattr $build/netlist.v" || failed "write_verilog"
awk -v bit="$variant_bit" '
    { print }
    /^module ulc_top\(/ { header = 1 }
    header && /\);$/ {
        header = 0
        print "  parameter VARIANT_B = 1'\''b" bit ";"
        print "  initial if (VARIANT_B != 1'\''b" bit ") $fatal(1, \"netlist of variant '"$variant"' built with VARIANT_B %0d\", VARIANT_B);"
    }' "$build/netlist.v" > "$build/ulc_top_netlist.v"
grep -q "parameter VARIANT_B" "$build/ulc_top_netlist.v" || failed "adding the VARIANT_B parameter"

# Run the normal and the extended CP case on one build, with the probes left out
status_all=0
for case_name in short_$variant short_${variant}_ext; do
    step=$(date +%s)
    set +e
    TOP_SOURCE=$build/ulc_top_netlist.v TOP_PROBES=0 TOP_BUILD=$build/top VARIANT=$variant \
        TOP_VERILATOR_EXTRA="-I$cells/ecp5 $build/cells_sim.v $cells/simcells.v $root/tests/netlist/ecp5_ebr.sv" \
        TOP_TIMEOUT=${NETLIST_TIMEOUT:-5400} tests/top/run.sh "$case_name" 2>&1 | tee "$build/$case_name.log"
    status=${PIPESTATUS[0]}
    set -e
    case_seconds=$(( $(date +%s) - step ))

    # Summarize the case from its closing lines
    log=$build/$case_name.log
    built=$(sed -n 's/^run: built in \([0-9]*\) s$/\1/p' "$log")
    simulated=$(sed -n 's/^top [a-z_]*: simulated \([0-9.]*\) us in \([0-9]*\) s,.*/\1 us in \2 s/p' "$log")
    closing=$(tail -1 "$log")
    not_run=$(grep -c "^top $case_name: not run: " "$log" || true)
    collisions=$(awk '/^DP16KD collision count: / { total += $NF } END { print total + 0 }' "$log")
    collided_cells=$(grep -c "^DP16KD collision count: " "$log" || true)
    if [ "$status" -ne 0 ] || ! [[ $closing =~ ^top\ $case_name:\ ([0-9]+)\ passed,\ 0\ failed$ ]]; then
        echo "netlist $variant: $case_name FAILED (${closing:-no closing line}, $not_run checks not run," \
            "$collisions EBR collisions in $collided_cells cells) after $case_seconds s"
        status_all=1
        continue
    fi
    echo "netlist $variant: $case_name passed, ${BASH_REMATCH[1]} checks passed, $not_run not run," \
        "$collisions EBR collisions in $collided_cells cells;" \
        "simulator build ${built:-reused}${built:+ s}, simulated ${simulated:-?}, case $case_seconds s"
done

# List the block RAM cells with collided reads in either case
python3 tests/netlist/collisions.py "$build/image.json" "$build/short_$variant.log" "$build/short_${variant}_ext.log" \
    | tee "$build/collisions.md" || failed "the collision list"

# Close with one line for both cases
if [ "$status_all" -ne 0 ]; then
    failed "a case"
fi
echo "netlist $variant: passed, synthesis $synthesis_seconds s, total $(( $(date +%s) - started )) s"
