#!/usr/bin/env bash
# Full-size place and route of one variant on one seed
set -euo pipefail
variant=$1
seed=$2
out=$3
json=$4
lpf=constraints/wcd.lpf
mkdir -p "$out"

# skip when the netlist, constraints and settings have not changed
flags="--85k --package CABGA554 --speed 8 --placer static --seed $seed"
python3 scripts/content_stamp.py "$out/inputs.new" "$json" "$lpf" scripts/pnr.sh -- "$flags"
if [[ -f "$out/inputs.done" && -f "$out/report.json" ]] && cmp -s "$out/inputs.new" "$out/inputs.done"; then
    echo "pnr $variant seed $seed: unchanged inputs, keeping $out"
    exit 0
fi
rm -f "$out/inputs.done"

status=0
nextpnr-ecp5 $flags --json "$json" --lpf "$lpf" \
    --textcfg "$out/wcd_top.config" --report "$out/report.json" \
    --write "$out/routed.json" --log "$out/nextpnr.log" || status=$?
echo "$status" > "$out/exit_status"

if [[ -f "$out/routed.json" ]]; then
    python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" "$out/placement.txt" || status=$?
fi
if [[ -f "$out/wcd_top.config" ]]; then
    ecppack --compress "$out/wcd_top.config" "$out/wcd_top.bit" || status=$?
fi
cp "$out/inputs.new" "$out/inputs.done"
exit "$status"
