#!/bin/bash
# PLACEMENT TRIAL (not a stage of the flow)
# placement_trial.sh BUILD NAME THREADS [VAR=value ...]
# The top's floorplan, grid and placement stages, run from the build's synthesized netlist in a
# folder of their own (BUILD/trials/placement/NAME) with the given settings (PLACE_KEEPOUTS,
# PLACE_DENSITY, PLACE_TIMING_DRIVEN, PLACE_ROUTABILITY), then the global route probe's first
# form on the placed database (flow/trials/global_route_probe.tcl). Prints the legalized
# half-perimeter wirelength, the probe's total overflow and the placement's flow-mode WNS, and
# fails if any of them is missing. Global placement gave the same result at four threads as the
# flow's eight (r48).
set -euo pipefail
build=$(cd "$1" && pwd); name=$2; threads=$3; shift 3
dir=$build/trials/placement/$name
rm -rf "$dir"; mkdir -p "$dir/probe"
cp "$build/efex_top/1_synth.v" "$dir/"
export LEVEL=efex_top SDC_FILE=constraints/efex_top.sdc SIGNOFF_MODE=flow FLOW_THREADS=$threads OUT_DIR=$dir
export PARTITION_LEF_FILE=$build/efex_scorer/8_eco_efex_scorer.lef
export PARTITION_LIB_FILE=$build/efex_scorer/8_eco_efex_scorer_ss.lib
export BUILD_DIR=$build
for setting in "$@"; do export "$setting"; done
for stage in floorplan pdn place; do
  openroad -no_init -exit flow/scripts/$stage.tcl > "$dir/$stage.log" 2>&1 \
    || { echo "placement-trial $name: FAIL in $stage"; tail -5 "$dir/$stage.log"; exit 1; }
done
OUT_DIR=$dir/probe CTS_ODB=$dir/4_place.odb PROBE_FORM=flow \
  openroad -no_init -exit flow/trials/global_route_probe.tcl > "$dir/probe/probe.log" 2>&1 \
  || { echo "placement-trial $name: FAIL in the global route probe"; tail -5 "$dir/probe/probe.log"; exit 1; }
hpwl=$(grep -m1 'legalized HPWL' "$dir/place.log" | awk '{print $3}')
overflow=$(grep -E '^Total ' "$dir/probe/probe.log" | tail -n 1 | awk '{print $NF}')
wns=$(grep -m1 '^wns_ps' "$dir/4_place.rpt" | awk '{print $2}')
if [ -z "$hpwl" ] || [ -z "$overflow" ] || [ -z "$wns" ]; then
  echo "placement-trial $name: FAIL, a figure is missing (hpwl '$hpwl', overflow '$overflow', wns '$wns')"
  exit 1
fi
echo "placement-trial $name: legalized HPWL $hpwl um, global overflow $overflow, flow WNS $wns ps ($*)"
