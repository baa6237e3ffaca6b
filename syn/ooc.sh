#!/usr/bin/env bash
# Out-of-context timing of one unit
# usage: syn/ooc.sh OUTDIR TOP FREQ_MHZ SEED FILE...
set -euo pipefail
out=$1; top=$2; freq=$3; seed=$4; shift 4
mkdir -p "$out"
export TMPDIR=/tmp

# synthesize with hierarchy kept
echo "ooc: synthesizing $top"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
synth=${ULC_SYNTH:-synth_ecp5 -nowidelut -top $top}
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS $cells $* --top $top; hierarchy -top $top; $synth; write_json $out/$top.json; tee -o $out/utilization.txt stat"

# place and route without I/O, with the blocks of a small unit fixed
echo "ooc: placing and routing $top at $freq MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/$top.json" --freq "$freq" --seed "$seed" --placer static \
  --pre-place "$(dirname "$0")/ooc/block_sites.py" \
  --report "$out/report.json" -l "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 || {
  grep "^ooc:" "$out/nextpnr.out" || true
  echo "ooc: nextpnr failed, see $out/nextpnr.log"
  grep -E "ERROR|Max frequency" "$out/nextpnr.log" | tail -5
  [ -f "$out/report.json" ] && python3 "$(dirname "$0")/fmax.py" "$out/report.json" "$freq"
  exit 1; }

grep "^ooc:" "$out/nextpnr.out" || true
python3 "$(dirname "$0")/fmax.py" "$out/report.json" "$freq"
