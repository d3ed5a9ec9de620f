#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
limit=9300000
build=build/checks/full_frame
rtl_dir=""
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) limit="$2"; shift 2 ;;
    --build) build="$2"; shift 2 ;;
    --rtl) rtl_dir="$2"; shift 2 ;;
    *) echo "full_frame: unknown option $1" >&2; exit 2 ;;
  esac
done

# TOOLS AND MODELS
kit_verilog="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
for model in fakeram7_2048x39 fakeram_256x128; do
  if [ ! -f "$kit_verilog/$model.v" ]; then
    echo "full_frame: $kit_verilog/$model.v not found" >&2
    exit 1
  fi
done
command -v verilator > /dev/null || { echo "full_frame: verilator not found" >&2; exit 1; }

# BUILD
mkdir -p "$build"
rtl=$(python3 -c "
import json, os, sys
files = json.load(open('design.json'))['files']
folder = sys.argv[1]
print(' '.join(os.path.join(folder, os.path.basename(f)) if folder else f for f in files))
" "$rtl_dir")
verilator --binary --timing -j 4 --timescale 1ns/1ps -O3 -CFLAGS -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-MODDUP \
  --top-module tb_full_frame --Mdir "$build/obj" -o sim \
  tests/full_frame/ICGx1_ASAP7_75t_L.v "$kit_verilog/fakeram7_2048x39.v" "$kit_verilog/fakeram_256x128.v" \
  $rtl tests/full_frame/tb_full_frame.sv > "$build/build.log" 2>&1 || {
  grep -E "%Error" "$build/build.log" | head -20 >&2
  echo "full_frame: build failed, see $build/build.log" >&2
  exit 1
}

# RUN
start=$(date +%s)
status=0
"$build/obj/sim" +limit="$limit" > "$build/run.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "^(ERROR|FIGURE|full frame|FULL FRAME)" "$build/run.log" || true
echo "full_frame: simulation took ${elapsed} s"

if [ "$status" -ne 0 ] || ! grep -q "^FULL FRAME PASS" "$build/run.log"; then
  echo "full_frame: FAIL (exit $status), see $build/run.log" >&2
  exit 1
fi
if ! grep -qE "^FIGURE full_frame_cycles [0-9]+$" "$build/run.log"; then
  echo "full_frame: no cycle figure in $build/run.log" >&2
  exit 1
fi
