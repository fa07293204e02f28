#!/usr/bin/env bash
# Place and route of the one-turn feedback image
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
netlist=${NETLIST:-build/synth/otfb_top.json}
[[ -f $netlist ]] || { echo "pnr: netlist $netlist missing"; exit 2; }
command -v nextpnr-ecp5 >/dev/null || { echo "pnr: nextpnr-ecp5 not found"; exit 2; }

device=(--85k --package CABGA381 --speed 8 --lpf constraints/otfb.lpf --json "$netlist")

case $mode in
  pack)
    out=build/pnr/pack
    mkdir -p "$out"
    echo "pnr: packing $netlist"
    nextpnr-ecp5 "${device[@]}" --pack-only --quiet --log "$out/nextpnr.log"
    status=$?
    grep -E "^Info:[[:space:]]+(DCSC|EHXPLLL|OSCG|CLKDIVF|ECLKSYNCB|ECLKBRIDGECS|IOLOGIC|SIOLOGIC|TRELLIS_IO|MULT18X18D|DP16KD|TRELLIS_FF|TRELLIS_COMB):" \
      "$out/nextpnr.log" || true
    echo "pnr: pack exit status $status"
    exit $status
    ;;
  route)
    seed=${2:?usage: flow/pnr.sh route SEED}
    out=${PNR_DIR:-build/pnr}/seed$seed
    mkdir -p "$out"
    echo "pnr: seed $seed, placing and routing $netlist"
    # A run that has not finished in three hours is stopped and counts as failed.
    # Run nextpnr on one thread, because the static placer's threads share the
    # set-up of the first density transforms, so a seed could place differently
    # from one run to the next.
    FLOORPLAN_DIR=$out timeout "${PNR_TIMEOUT:-10800}" nextpnr-ecp5 "${device[@]}" --threads 1 \
      --placer static --router router2 --seed "$seed" --quiet \
      --pre-place flow/floorplan.py --pre-route flow/floorplan_check.py \
      --report "$out/report.json" --detailed-timing-report --placed-svg "$out/placed.svg" \
      --sdf "$out/routed.sdf" --write "$out/routed.json" --router2-heatmap "$out/heat" \
      --textcfg "$out/otfb_top.config" --log "$out/nextpnr.log"
    status=$?
    [[ $status -eq 124 ]] && echo "pnr: seed $seed timed out"
    echo "pnr: seed $seed nextpnr exit status $status"
    grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 12 || true
    if [[ $status -eq 0 ]]; then
      ecppack --compress "$out/otfb_top.config" "$out/otfb_top.bit"
      status=$?
      echo "pnr: seed $seed ecppack exit status $status"
    fi
    exit $status
    ;;
  check)
    committed=${2:?usage: flow/pnr.sh check COMMITTED_SEED SEED...}
    shift 2
    dir=${PNR_DIR:-build/pnr}
    runs=()
    for seed in "$@"; do
      runs+=("$dir/seed$seed")
      rm -f "$dir/seed$seed/crossings.txt"
    done
    rm -f "$dir/passing.txt"

    # time every seed
    python3 scripts/timing_report.py --committed-seed "$committed" --passing "$dir/passing.txt" "${runs[@]}"
    timing=$?
    [[ -f $dir/passing.txt ]] || { echo "pnr: the timing report wrote no list of passing runs"; exit 1; }

    # check the crossings of every seed that meets timing
    crossings=0
    while read -r run; do
      echo "pnr: crossing report of $run, written to $run/crossings.txt"
      python3 scripts/crossing_report.py "$run" --netlist "$netlist" --list "${CROSSING_LIST:-constraints/crossings.tsv}" \
        > "$run/crossings.txt" 2>&1
      status=$?
      grep -E "^(FAIL|    )" "$run/crossings.txt" | head -n 20 || true
      grep -E "^crossing_report: [0-9]+ problems" "$run/crossings.txt" \
        || echo "pnr: $run: the crossing report gave no result line"
      [[ $status -eq 0 ]] || crossings=$((crossings + 1))
    done < "$dir/passing.txt"
    echo "pnr: timing report exit status $timing, $crossings of $(wc -l < "$dir/passing.txt") crossing reports failed"
    [[ $timing -eq 0 && $crossings -eq 0 ]]
    exit $?
    ;;
  repeat)
    seed=${2:?usage: flow/pnr.sh repeat SEED}
    dir=build/repeat
    rm -rf "$dir"
    mkdir -p "$dir"

    # check that the netlist carries the identifier of the sources on disk
    identifier=build/synth/build_id.tcl
    python3 scripts/build_id.py --format tcl > "$dir/build_id.tcl" || { echo "pnr: no build identifier"; exit 2; }
    cmp -s "$identifier" "$dir/build_id.tcl" \
      || { echo "pnr: $identifier differs from the sources on disk, run make synth first"; exit 2; }

    # synthesize again with every bit of the identifier and the flags inverted
    # The second netlist must differ from the first in the identification
    # LUTs' INIT values alone, and its placement and routing must not change.
    inverted=$dir/inverted
    echo "pnr: synthesizing with the identifier inverted in $inverted"
    mkdir -p "$inverted/build/synth"
    cp -r rtl flow constraints "$inverted/"
    python3 scripts/build_id.py --format tcl --invert > "$inverted/build/synth/build_id.tcl" \
      || { echo "pnr: no inverted build identifier"; exit 2; }
    start=$SECONDS
    (cd "$inverted" && yosys -q -l build/synth/yosys.log -c flow/synth.tcl) > "$dir/synth.log" 2>&1
    status=$?
    echo "pnr: synthesis exit status $status after $((SECONDS - start)) s"
    [[ $status -eq 0 ]] || { tail -n 5 "$dir/synth.log"; exit 1; }
    python3 scripts/compare_routes.py --netlist "$netlist" "$inverted/build/synth/otfb_top.json" || exit 1

    # place and route the seed once from each netlist, side by side
    # Each run works in a copy of the flow and constraints, so that the paths
    # nextpnr records in routed.json (the heat map prefix) read the same.
    echo "pnr: seed $seed from each netlist, in $dir/first and $dir/second"
    for run in first second; do
      mkdir -p "$dir/$run/build/synth"
      cp -r flow constraints "$dir/$run/"
    done
    ln -s "$PWD/$netlist" "$dir/first/build/synth/otfb_top.json"
    ln -s "$PWD/$inverted/build/synth/otfb_top.json" "$dir/second/build/synth/otfb_top.json"
    pids=()
    for run in first second; do
      (cd "$dir/$run" && NETLIST=build/synth/otfb_top.json PNR_DIR=build/pnr flow/pnr.sh route "$seed") \
        > "$dir/$run.log" 2>&1 &
      pids+=($!)
    done
    routes=0
    for pid in "${pids[@]}"; do
      wait "$pid" || routes=$((routes + 1))
    done
    tail -n 3 "$dir/first.log" "$dir/second.log"

    # Compare the results apart from the identification LUTs. A run that
    # missed timing still leaves routed.json and the configuration, so the
    # comparison runs, and the target fails on the route as well.
    first=$dir/first/build/pnr/seed$seed
    second=$dir/second/build/pnr/seed$seed
    missing=0
    for file in routed.json otfb_top.config otfb_top.bit; do
      if [[ -f $first/$file && -f $second/$file ]]; then
        echo "pnr: $file $(sha256sum < "$first/$file" | cut -c1-16) and $(sha256sum < "$second/$file" | cut -c1-16)"
      else
        echo "pnr: $file missing from a run"
        missing=$((missing + 1))
      fi
    done
    python3 scripts/compare_routes.py "$first" "$second"
    status=$?
    echo "pnr: repeat of seed $seed with the identifier inverted: compare exit status $status," \
         "$routes of 2 routes failed, $missing of 3 results missing"
    [[ $status -eq 0 && $routes -eq 0 && $missing -eq 0 ]]
    exit $?
    ;;
  *)
    echo "usage: flow/pnr.sh pack | route SEED | check COMMITTED_SEED SEED... | repeat SEED"
    exit 2
    ;;
esac
