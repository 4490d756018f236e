#!/bin/bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."
start=$(date +%s)
OUT=build/checks/scan
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$OUT/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Bad input, and the chain whose shift it must break
BAD_CASE=scan_crossed_links
BAD_CHAIN=6

progress() {
  echo "scan_shift: $1 at $(( $(date +%s) - start )) s"
}

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL in $(( $(date +%s) - start )) s"
  exit 1
}

# Take the latest database after chain stitching unless one is given
if [ $# -gt 0 ]; then
  DB=$1
else
  DB=$(ls build/flow/[0-9]_*.odb 2>/dev/null | sort -V | tail -1)
  [ -n "$DB" ] || fail "no database in build/flow"
  stage=$(basename $DB | grep -oE '^[0-9]+_[0-9]+')
  if [ "$(printf '%s\n' 3_2 ${stage:-0_0} | sort -V | head -1)" != 3_2 ]; then
    fail "$DB is older than chain stitching (3_2)"
  fi
fi
[ -f "$DB" ] || fail "database $DB not found"
echo "scan_shift: checking $DB ($(date -r $DB '+%F %T'))"

# Check the tools and the kit's models
for tool in openroad verilator make python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "cell model $file not found"
done
[ -f tests/cases/$BAD_CASE.tcl ] || fail "tests/cases/$BAD_CASE.tcl not found"

rm -rf $OUT
mkdir -p $OUT/design $OUT/$BAD_CASE
python3 tests/sram_model.py $SRAM_MODEL || fail "no SRAM model"
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
[ -n "$RTL" ] || fail "no RTL files in design.json"

# Trace the chains and write both netlists, one thread each
trace() {
  local name=$1
  local edit=$2
  SCAN_DB=$DB SCAN_OUT=$OUT/$name SCAN_RTL="$RTL" SCAN_EDIT=$edit \
    timeout 120 openroad -no_init -exit -threads 1 tests/scan_chains.tcl >$OUT/$name/chains.log 2>&1
  echo $? >$OUT/$name/chains.status
}
progress "tracing the chains of the design and of tests/cases/$BAD_CASE.tcl"
trace design "" &
trace $BAD_CASE tests/cases/$BAD_CASE.tcl &
wait
grep -E "^(scan_chains|PASS|FAIL|note|CHAINS)" $OUT/design/chains.log
chains_status=$(cat $OUT/design/chains.status)
grep -q "^CHAINS " $OUT/design/chains.log || { tail -5 $OUT/design/chains.log; fail "the chain trace did not finish"; }
[ -s $OUT/design/eldorado_bac.v ] || fail "no netlist written"
[ -s $OUT/$BAD_CASE/eldorado_bac.v ] || { tail -5 $OUT/$BAD_CASE/chains.log; fail "tests/cases/$BAD_CASE.tcl gave no netlist"; }

# Verilate both netlists side by side, then compile them one after the other
# on three jobs. The model is compiled without C++ optimization because -Os
# takes about eight minutes at this size, and the shift runs in seconds either
# way. The latches come from the kit's cell models, since Verilator hands an
# always_latch's new value to a flop clocked on the edge that opens it.
verilate() {
  local name=$1
  timeout 150 verilator --cc --exe --main --timing -j 1 --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= --x-assign 0 --x-initial 0 --top-module scan_shift_tb \
    --Mdir $OUT/$name/obj -o scan_shift \
    $SRAM_MODEL "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" $OUT/$name/eldorado_bac.v tests/scan_shift_tb.sv \
    >$OUT/$name/verilate.log 2>&1
  echo $? >$OUT/$name/verilate.status
}
progress "verilating both netlists"
verilate design &
verilate $BAD_CASE &
wait
for name in design $BAD_CASE; do
  if [ "$(cat $OUT/$name/verilate.status)" != 0 ]; then
    grep -A5 "%Error" $OUT/$name/verilate.log | head -20
    fail "$name does not verilate, see $OUT/$name/verilate.log"
  fi
  progress "compiling $name"
  timeout 150 make -j 3 -C $OUT/$name/obj -f Vscan_shift_tb.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    >$OUT/$name/compile.log 2>&1 || { grep -m5 -i "error" $OUT/$name/compile.log; fail "$name does not compile, see $OUT/$name/compile.log"; }
done

# Shift both netlists with the lengths that their own traces give
progress "shifting both netlists"
for name in design $BAD_CASE; do
  timeout 60 $OUT/$name/obj/scan_shift $(cat $OUT/$name/plusargs.txt) >$OUT/$name/shift.log 2>&1 &
done
wait
grep -E "^(scan_shift|SCAN_SHIFT)" $OUT/design/shift.log

verdict=0
if [ "$chains_status" = 0 ] && grep -q "^CHAINS PASS" $OUT/design/chains.log; then
  echo "scan_shift: the chains of $DB meet every rule"
else
  echo "scan_shift: the chains of $DB break a rule:"
  grep "^FAIL" $OUT/design/chains.log
  verdict=1
fi
if grep -q "^SCAN_SHIFT PASS" $OUT/design/shift.log; then
  echo "scan_shift: every chain shifts its traced length"
else
  echo "scan_shift: the shift fails, log in $OUT/design/shift.log"
  verdict=1
fi

# The bad input must fail on its balance and on the shift of its broken chain
echo
grep -E "^bad_chains" $OUT/$BAD_CASE/chains.log
balance=$(grep "^FAIL balance" $OUT/$BAD_CASE/chains.log)
shift_line=$(grep "^scan_shift: chain $BAD_CHAIN, .* FAIL$" $OUT/$BAD_CASE/shift.log)
if grep -q "^SCAN_SHIFT FAIL" $OUT/$BAD_CASE/shift.log && [ -n "$balance" ] && [ -n "$shift_line" ]; then
  echo "scan_shift: tests/cases/$BAD_CASE.tcl fails as it must:"
  echo "  $balance"
  echo "  ${shift_line#scan_shift: }"
else
  echo "scan_shift: tests/cases/$BAD_CASE.tcl was not caught, logs in $OUT/$BAD_CASE"
  grep -E "^(FAIL|CHAINS|SCAN_SHIFT)" $OUT/$BAD_CASE/chains.log $OUT/$BAD_CASE/shift.log
  verdict=1
fi

elapsed=$(( $(date +%s) - start ))
if [ $verdict -eq 0 ]; then
  echo "scan_shift: PASS in $elapsed s"
else
  echo "scan_shift: FAIL in $elapsed s"
fi
exit $verdict
