#!/bin/sh
# Scan shift simulation of the final database, from which the hand-off netlist is written. Hold repair
# in shift mode, design repair and the ECO's rerouting all change chain nets after stitching, so the
# stitched database is not enough. SCAN_DB and SCAN_REPORT override the database and the stitch
# report, and SCAN_EDIT names a Tcl script that alters the design before the netlist is written.
set -eu
BUILD_DIR=${BUILD_DIR:-build/patuxent_pb}
SCAN_DB=${SCAN_DB:-$BUILD_DIR/6_final.odb}
SCAN_REPORT=${SCAN_REPORT:-$BUILD_DIR/reports/scan_chains.txt}
SCAN_WORK=${SCAN_WORK:-$BUILD_DIR/scan_shift}
export SCAN_DB SCAN_REPORT SCAN_WORK

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

for file in "$SCAN_DB" "$SCAN_REPORT"; do
  [ -f "$file" ] || fail "$file not found"
done
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set, so the kit's cell models cannot be found"
rm -rf "$SCAN_WORK"
mkdir -p "$SCAN_WORK"

# Netlist and chain table
openroad -no_init -no_splash -exit scripts/scan_shift_netlist.tcl > "$SCAN_WORK/netlist.log" 2>&1 ||
  { grep -i 'error' "$SCAN_WORK/netlist.log" | tail -3; fail "netlist not written (see $SCAN_WORK/netlist.log)"; }
grep "^scan flops" "$SCAN_WORK/netlist.log" || fail "no flop count in $SCAN_WORK/netlist.log"

# The kit ships its cell models for RVT only. The other flavours get a copy with their suffix,
# the user-defined primitives kept in the first copy only.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
flavours=$(grep -o '_ASAP7_75t_[A-Z]*' "$SCAN_WORK/netlist.v" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavours" ] || fail "no kit cells in the netlist"
models=
primitives=keep
for flavour in $flavours; do
  model=$SCAN_WORK/cells_$flavour.v
  cat "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v" | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$model"
  if [ $primitives = drop ]; then
    sed -i '/^primitive /,/^endprimitive/d' "$model"
  fi
  primitives=drop
  models="$models $model"
done

# The simulation itself
iverilog -g2005 -o "$SCAN_WORK/scan_shift.vvp" -I "$SCAN_WORK" -s scan_shift_tb \
  scripts/scan_shift_tb.v "$SCAN_WORK/netlist.v" $models sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
  > "$SCAN_WORK/compile.log" 2>&1 || { tail -20 "$SCAN_WORK/compile.log"; fail "netlist does not compile"; }
status=0
timeout 900 vvp -n "$SCAN_WORK/scan_shift.vvp" > "$SCAN_WORK/scan_shift.log" 2>&1 || status=$?
if [ $status != 0 ]; then
  tail -20 "$SCAN_WORK/scan_shift.log"
  fail "simulation stopped with status $status"
fi
grep -v '^VCD\|finish called' "$SCAN_WORK/scan_shift.log"
tail -n 3 "$SCAN_WORK/scan_shift.log" | grep -q '^SCAN-SHIFT PASS' || exit 1
