#!/bin/sh
# Scan shift simulation

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

[ -n "${FINAL_ODB:-}" ] || fail "FINAL_ODB names no database"
[ -n "${SCAN_DIR:-}" ] || fail "SCAN_DIR names no folder"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad python3 iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
mkdir -p "$SCAN_DIR" || fail "cannot make $SCAN_DIR"

# Trace the chains and write the netlist
echo "scan_shift: tracing the chains of $FINAL_ODB"
FINAL_ODB=$FINAL_ODB SCAN_DIR=$SCAN_DIR openroad -no_init -exit "$root/scripts/scan_chains.tcl" \
  > "$SCAN_DIR/trace.log" 2>&1
status=$?
grep '^scan_chains:' "$SCAN_DIR/trace.log"
[ $status -eq 0 ] || fail "chain trace, see $SCAN_DIR/trace.log"

# Build the cell models from the slow corner's Liberty
libs=""
for vt in L R SL; do
  for name in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
      SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$name"
  done
done
python3 "$root/scripts/liberty_models.py" "$SCAN_DIR/masters.txt" "$SCAN_DIR/cells.v" $libs \
  > "$SCAN_DIR/models.log" 2>&1
status=$?
tail -n 1 "$SCAN_DIR/models.log"
[ $status -eq 0 ] || fail "cell models, see $SCAN_DIR/models.log"

# Compile the netlist with the models and the bench's macro models
echo "scan_shift: compiling"
iverilog -g2012 -s scan_shift_tb -o "$SCAN_DIR/scan_shift.vvp" "$root/scripts/scan_shift_tb.v" \
  "$SCAN_DIR/cells.v" "$SCAN_DIR/tarvos_itp.v" "$root"/tb/macros/fakeregfile_*.v > "$SCAN_DIR/compile.log" 2>&1 \
  || fail "compile, see $SCAN_DIR/compile.log"

# Shift and read the verdict
# Every line must be the bench's own or the simulator's closing note.
vvp -n "$SCAN_DIR/scan_shift.vvp" $(cat "$SCAN_DIR/plusargs.txt") > "$SCAN_DIR/shift.log" 2>&1
status=$?
cat "$SCAN_DIR/shift.log"
[ $status -eq 0 ] || fail "simulator exit $status"
unknown=$(grep -v -e '^scan_shift_tb: ' -e '\$finish called at' "$SCAN_DIR/shift.log" | head -n 1)
[ -z "$unknown" ] || fail "unparsed line: $unknown"
grep -q '^scan_shift_tb: 8 passed, 0 failed$' "$SCAN_DIR/shift.log" || fail "not every chain shifted right"
echo "scan_shift: PASS 8 chains"
