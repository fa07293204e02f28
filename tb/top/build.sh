#!/usr/bin/env bash
# Build the top-level testbench
set -euo pipefail
cd "$(dirname "$0")/../.."

# OTFB_TB_COVERAGE=1 builds a separate bench with line coverage
coverage=${OTFB_TB_COVERAGE:-0}
out=${OTFB_TB_BENCH:-build/top/bench}
[[ $coverage == 1 ]] && out=build/coverage/bench
mkdir -p "$out"

# check the tools
for tool in verilator g++ make; do
  command -v "$tool" >/dev/null || { echo "top: $tool is not installed"; exit 1; }
done

# Check the design files. OTFB_TB_EXTRA_SOURCES adds files from outside the
# repository, for example a debug module bound into the bench.
extra=(${OTFB_TB_EXTRA_SOURCES:-})
for file in rtl/otfb_top.sv rtl/channel.sv rtl/adc_capture.sv rtl/host_bridge.sv model/otfb_model.cpp \
            model/demodulator.h model/decimator.h model/direct_path.h model/remodulator.h; do
  if [[ ! -f $file ]]; then
    if [[ ${#extra[@]} -eq 0 ]]; then
      echo "top: $file is missing"
      exit 1
    fi
    echo "top: $file is missing, building with OTFB_TB_EXTRA_SOURCES instead"
  fi
done
[[ ${#extra[@]} -eq 0 ]] || echo "top: extra sources ${extra[*]}"

# build the self-test
echo "top: building the stimulus and measurement self-test"
g++ -std=c++17 -O2 -Wall -Wextra -Werror -Itb/top -o "$out/selftest" \
  tb/top/selftest.cpp tb/top/revolution.cpp tb/top/probe.cpp tb/top/link_word.cpp tb/top/measure.cpp tb/top/figures.cpp \
  tb/top/sources.cpp tb/top/switch_figures.cpp tb/top/probe_path.cpp tb/top/plant.cpp

# list the sources, packages first
sources=(rtl/otfb_pkg.sv rtl/generated/*.sv)
for file in rtl/*_pkg.sv rtl/*.sv; do
  [[ " ${sources[*]} " == *" $file "* ]] || sources+=("$file")
done
sources+=(sim/ecp5/*.v tb/top/tb_top.sv)
cxx_extra=()
coverage_flags=()
if [[ $coverage == 1 ]]; then
  sources+=(tb/top/coverage_dump.sv)
  cxx_extra+=(tb/top/coverage_dump.cpp)
  coverage_flags=(--coverage-line)
  echo "top: line coverage build in $out"
fi
for file in "${extra[@]}"; do
  case $file in
    *.cpp) cxx_extra+=("$file") ;;
    *.h) include_extra="-I$(cd "$(dirname "$file")" && pwd)" ;;
    *) sources+=("$file") ;;
  esac
done

# take the build identifier
identifier=()
mapfile -t identifier < <(python3 scripts/build_id.py --format verilator)
[[ ${#identifier[@]} -eq 2 ]] || { echo "top: scripts/build_id.py gave no build identifier"; exit 1; }
echo "top: build identifier ${identifier[*]}"

# build the bench
echo "top: building the bench with Verilator"
cxx_sources=(tb/top/tb_main.cpp tb/top/bench.cpp tb/top/scenario.cpp tb/top/sources.cpp tb/top/revolution.cpp
             tb/top/ethernet.cpp tb/top/rgmii_host.cpp tb/top/udp_gateway.cpp
             tb/top/probe.cpp tb/top/link_word.cpp tb/top/measure.cpp tb/top/figures.cpp tb/top/switch_figures.cpp tb/top/switching.cpp
             tb/top/probe_path.cpp tb/top/procedure.cpp tb/top/plant.cpp tb/top/plant_bench.cpp model/*.cpp "${cxx_extra[@]}")
verilator --cc --exe --build --timing -j "$(nproc)" -O3 "${coverage_flags[@]}" \
  -Wall -Wno-fatal --timescale 1ps/1ps --top-module tb_top -Itb/top \
  --x-assign fast --x-initial fast \
  -CFLAGS "-std=c++17 -O2 -I$PWD/tb/top ${include_extra:-} -I$PWD/model" \
  --output-split 4000 --output-split-cfuncs 400 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
  -Mdir "$out/obj" -o tb_top "${identifier[@]}" \
  "${sources[@]}" "${cxx_sources[@]}" > "$out/build.log" 2>&1 || {
    tail -40 "$out/build.log"
    echo "top: the Verilator build failed, see $out/build.log"
    exit 1
  }
warnings=$(grep -c '^%Warning' "$out/build.log" || true)
echo "top: bench built, $warnings Verilator warnings in $out/build.log"
