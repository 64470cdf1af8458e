#!/usr/bin/env bash
# Full-size place and route of one variant on one seed
set -euo pipefail
variant=$1
seed=$2
out=$3
json=$4
floorplan=${5:-}
lpf=constraints/wcd.lpf
mkdir -p "$out"

# With a floorplan the shell sits in its regions ("unlocked", for the shell
# placement) or is locked on the sites of a sites file, with the routing of its
# internal nets with LOCK_ROUTING=1. Either way the run keeps to 1 thread, so
# four runs share four cores.
flags="--85k --package CABGA554 --speed 8 --placer ${PLACER:-static} --seed $seed"
flags_text=""
inputs=("$json" "$lpf" scripts/pnr.sh)
if [[ -n "$floorplan" ]]; then
    flags="$flags --threads 1 --pre-place constraints/shell_floorplan.py --sdf $out/routed.sdf"
    inputs+=(constraints/shell_floorplan.py scripts/shell_cells.py)
    export WCD_REGIONS_OUT="$out/regions.json"
    if [[ "$floorplan" == unlocked ]]; then
        unset WCD_SHELL_SITES
    else
        export WCD_SHELL_SITES=$floorplan
        export WCD_LOCK_ROUTING=${LOCK_ROUTING:-0}
        flags="$flags --pre-route constraints/shell_routing.py"
        inputs+=("$floorplan" constraints/shell_routing.py)
        flags_text="lock routing $WCD_LOCK_ROUTING"
    fi
fi

# skip when the netlist, constraints and settings have not changed
python3 scripts/content_stamp.py "$out/inputs.new" "${inputs[@]}" -- "$flags" "$flags_text"
if [[ -f "$out/inputs.done" && -f "$out/report.json" && -f "$out/status" ]] && cmp -s "$out/inputs.new" "$out/inputs.done"; then
    echo "pnr $variant seed $seed: unchanged inputs, keeping $out and its status $(cat "$out/status")"
    exit "$(cat "$out/status")"
fi
rm -f "$out/inputs.done" "$out/status"

status=0
start=$(date +%s)
nextpnr-ecp5 $flags --json "$json" --lpf "$lpf" \
    --textcfg "$out/wcd_top.config" --report "$out/report.json" \
    --write "$out/routed.json" --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 || status=$?
echo "$status" > "$out/exit_status"
echo $(( $(date +%s) - start )) > "$out/seconds"

if [[ -f "$out/routed.json" ]]; then
    regions=()
    [[ -f "$out/regions.json" ]] && regions=("$out/regions.json")
    python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" "$out/placement.txt" "${regions[@]}" \
        || status=$?
fi
if [[ -f "$out/wcd_top.config" ]]; then
    ecppack --compress "$out/wcd_top.config" "$out/wcd_top.bit" || status=$?
fi
echo "$status" > "$out/status"
cp "$out/inputs.new" "$out/inputs.done"
exit "$status"
