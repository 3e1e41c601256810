#!/usr/bin/env bash
# Four-state simulation of Tarvos-ITP

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
work=build/tb/four_state
tests="reset_core init"
cells_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "four_state: $*"
  echo "FOUR STATE FAIL"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found on PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# Require Icarus 13 or later
# Older releases leave the delayed nets of the clock gate's timing checks undriven, so the
# gated clock would be X throughout.
icarus_version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$icarus_version" ] || fail "cannot read the Icarus version"
[ "$icarus_version" -ge 13 ] || fail "Icarus $icarus_version is too old, version 13 or later is needed"

for file in "$cells_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
            tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_32x46.v tb/tarvos_itp_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
for test in $tests; do
  [ -d "tests/cases/$test" ] || fail "missing case folder tests/cases/$test"
done

# List the RTL
if [ -f design.json ]; then
  rtl=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("tb/")))') \
    || fail "cannot read the file list of design.json"
  echo "four_state: RTL from design.json"
else
  rtl=$(ls rtl/*.sv rtl/*.v 2>/dev/null)
  echo "four_state: RTL from rtl/ (no design.json)"
fi
[ -n "$rtl" ] || fail "no RTL files found"
for file in $rtl; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work"

# Extract the clock gate cell and its latch
# Take only these two from the kit, because Icarus reports the edge-sensitive specify paths
# of several other cells in the same files as unsupported.
{
  echo '`timescale 1ns/1ps'
  awk '/^primitive altos_latch /,/^endprimitive/' "$cells_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$cells_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
} > "$work/cells.v"
grep -q '^endprimitive' "$work/cells.v" || fail "altos_latch not found in the kit's cell models"
grep -q '^endmodule' "$work/cells.v" || fail "ICGx1_ASAP7_75t_R not found in the kit's cell models"

# Compile
# The time-outs keep the whole script under a minute, and a case that runs out of time fails.
echo "four_state: compiling with Icarus $icarus_version"
# shellcheck disable=SC2086
if ! timeout 20 iverilog -g2012 -s tarvos_itp_tb -o "$work/tb.vvp" "$work/cells.v" \
     tb/macros/fakeregfile_128x64.v tb/macros/fakeregfile_32x46.v $rtl tb/tarvos_itp_tb.sv \
     > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  fail "iverilog failed"
fi

# Run each case
status=0
for test in $tests; do
  echo "four_state: running $test"
  log="$work/$test.log"
  timeout 18 vvp -n "$work/tb.vvp" "+test=$test" +period_ns=1.176 > "$log" 2>&1
  code=$?
  grep -E '^(tarvos_itp_tb:|clk cycle|MISMATCH|ERROR|BENCH)' "$log" | head -n 30
  verdict=$(grep -v -E '\$finish called|^VCD info' "$log" | tail -n 1)
  if [ "$code" -ne 0 ]; then
    echo "four_state: $test exited with status $code (124 is a time-out)"
    status=1
  elif [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "four_state: $test failed, see $log"
    status=1
  else
    echo "four_state: $test passed"
  fi
done

if [ "$status" -ne 0 ]; then
  echo "FOUR STATE FAIL"
  exit 1
fi
echo "FOUR STATE PASS"
