#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
build=build/checks/mutant_proof
read_value="1'b1"
timeout=600
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build="$2"; shift 2 ;;
    --read) read_value="$2"; shift 2 ;;
    --timeout) timeout="$2"; shift 2 ;;
    *) echo "mutant_proof: unknown option $1" >&2; exit 2 ;;
  esac
done

mkdir -p "$build"
rm -f "$build/verdict.txt"

verdict() {
  echo "$1" | tee "$build/verdict.txt"
}

# TOOLS AND MODELS
for tool in yosys sby yosys-abc python3; do
  command -v "$tool" > /dev/null || { verdict "MUTANT PROOF FAIL $tool not found"; exit 1; }
done
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"
for model in fakeram7_2048x39 fakeram_256x128; do
  [ -f "$kit/$model.v" ] || { verdict "MUTANT PROOF FAIL $kit/$model.v not found"; exit 1; }
done

# MUTANT
# Sign-off's survivor inverts bit 0 of the valid index on the end-of-frame
# line, so it reads centre_valid[3], one past the array. Verilator returns a
# fixed value for that read (1 in the sign-off runs), so the copy takes the
# value given by --read instead.
sed -e 's/^module sr_window #(/module sr_window_mutant #(/' \
    -e '/window_eof   <=/s/centre_valid\[HASH_CENTRE\] & centre_bottom/`MUTANT_READ \& centre_bottom/' \
    rtl/sr_window.sv > "$build/sr_window_mutant.sv"
changed=$(diff rtl/sr_window.sv "$build/sr_window_mutant.sv" | grep -c '^>' || true)
if [ "$changed" -ne 2 ] || ! grep -q '`MUTANT_READ & centre_bottom' "$build/sr_window_mutant.sv"; then
  verdict "MUTANT PROOF FAIL the end-of-frame line of rtl/sr_window.sv has changed"
  exit 1
fi

# CONE OF THE CHANGE
# With frame_done cut, the cone of window_eof must hold no port of the block
# and no cell outside the window, hash, blend and output port. Every path
# from the change to the outputs then passes the frame_done that the proof
# compares.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
units="a:src=rtl/sr_window.sv:* a:src=rtl/sr_hash.sv:* %u a:src=rtl/sr_blend.sv:* %u a:src=rtl/sr_out_port.sv:* %u"
if ! yosys -q -l "$build/cone.log" -p "
    read_slang --ignore-timing --ignore-assertions --top mauchline_sr \
      $kit/fakeram7_2048x39.v $kit/fakeram_256x128.v tests/full_frame/ICGx1_ASAP7_75t_L.v $rtl
    proc
    flatten
    memory_collect
    opt_clean
    select -assert-any w:u_window.window_eof %co* w:u_cfg.frame_done %i
    connect -unset u_cfg.frame_done
    select -assert-none w:u_window.window_eof %co* o:* %i
    select -assert-none w:u_window.window_eof %co* t:* %i $units %d
    tee -o $build/cone.txt select -list w:u_window.window_eof %co* t:* %i" > /dev/null 2>&1; then
  verdict "MUTANT PROOF FAIL cone check: $(grep -m1 '^ERROR' "$build/cone.log" || echo 'yosys stopped'), see $build/cone.log"
  exit 1
fi

# PROOF
# The output port's own assertion is left to the bench, so that the proof
# judges the one property of the miter.
cat > "$build/eof_mutant.sby" <<EOF
[options]
mode prove
multiclock on
timeout $timeout

[engines]
abc pdr

[script]
read_slang -D MUTANT_READ=$read_value --top eof_mutant_miter ICGx1_ASAP7_75t_L.v sr_clock_gate.sv sr_window.sv sr_window_mutant.sv sr_hash.sv sr_blend.sv sr_out_port.sv eof_mutant_miter.sv
chformal -remove t:\$check a:src=sr_out_port.sv:* %i
prep -flatten -top eof_mutant_miter
memory_map
opt -full
opt_clean -purge

[files]
$root/tests/full_frame/ICGx1_ASAP7_75t_L.v
$root/rtl/sr_clock_gate.sv
$root/rtl/sr_window.sv
$(cd "$build" && pwd)/sr_window_mutant.sv
$root/rtl/sr_hash.sv
$root/rtl/sr_blend.sv
$root/rtl/sr_out_port.sv
$root/tests/cases/mutant_proof/eof_mutant_miter.sv
EOF

sby -f -d "$build/proof" "$build/eof_mutant.sby" > "$build/proof.log" 2>&1 || true
status=$(awk '{print $1}' "$build/proof/status" 2>/dev/null || echo NONE)
seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' "$build/proof.log" | head -1)

case "$status" in
  PASS)
    frame=$(sed -n 's/.*Proved output 0 in frame \([0-9]*\).*/\1/p' "$build/proof.log" | tail -1)
    verdict "MUTANT PROOF PASS frame_done equal on every cycle, unbounded (abc pdr, invariant at frame ${frame:-?}), ${seconds:-?} s"
    ;;
  FAIL)
    step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$build/proof.log" | head -1)
    verdict "MUTANT PROOF FAIL counterexample at step ${step:-?}, trace $build/proof/engine_0/trace.vcd"
    exit 1
    ;;
  *)
    verdict "MUTANT PROOF FAIL proof ended with status $status after ${seconds:-?} s, see $build/proof.log"
    exit 1
    ;;
esac
