#!/bin/bash
# Clock-gate activity during blanking

set -uo pipefail
cd "$(dirname "$0")/.."
start=$(date +%s)
OUT=build/checks/gate_activity
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$OUT/sky130_sram_2kbyte_1rw1r_32x512_8.v

fail() {
  echo "gate_activity: $1"
  echo "gate_activity: FAIL in $(( $(date +%s) - start )) s"
  exit 1
}

# Bad input and the gate it must show open in blanking
BAD_CASE=gate_read_port_open
BAD_GATE=line_sram.read_gate

# Check the tools and the kit's models
for tool in verilator python3 patch; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "cell model $file not found"
done

rm -rf $OUT
mkdir -p $OUT
python3 tests/sram_model.py $SRAM_MODEL || fail "no SRAM model"
mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#RTL[@]} -gt 0 ] || fail "no RTL files in design.json"

# Build the harness against one copy of the RTL
build() {
  local name=$1
  local root=$2
  echo "gate_activity: building $name with Verilator"
  verilator --binary --timing -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= --x-assign 0 --x-initial 0 --top-module gate_activity_tb \
    --Mdir $OUT/$name -o gate_activity \
    $SRAM_MODEL "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "${RTL[@]/#/$root/}" \
    tests/gate_activity_tb.sv tests/gate_probe.sv >$OUT/$name.build.log 2>&1 \
    || { grep -A5 "%Error" $OUT/$name.build.log | head -30; fail "$name does not build"; }
}

# Simulate the workload and judge every gate
build rtl .
echo "gate_activity: simulating the workload"
timeout 60 $OUT/rtl/gate_activity 2>&1 | tee $OUT/rtl.log | grep -v "^GATE \|^STREAM \|^SRAM "
echo
python3 tests/gate_activity_report.py $OUT/rtl.log | tee $OUT/rtl.report
verdict=${PIPESTATUS[0]}

# Apply the bad input to a copy of the RTL; it must fail on its gate
echo
mkdir -p $OUT/$BAD_CASE
for file in "${RTL[@]}"; do
  mkdir -p $OUT/$BAD_CASE/$(dirname $file)
  cp $file $OUT/$BAD_CASE/$file
done
patch -s -p1 -d $OUT/$BAD_CASE <tests/cases/$BAD_CASE.patch || fail "tests/cases/$BAD_CASE.patch does not apply to the RTL"
build $BAD_CASE $OUT/$BAD_CASE
timeout 60 $OUT/$BAD_CASE/gate_activity >$OUT/$BAD_CASE.log 2>&1
python3 tests/gate_activity_report.py $OUT/$BAD_CASE.log >$OUT/$BAD_CASE.report
bad_status=$?
caught=$(grep -c "^gate_activity: .*$BAD_GATE has [0-9]* edges in blank windows" $OUT/$BAD_CASE.report)
if [ $bad_status -ne 0 ] && [ "$caught" -gt 0 ]; then
  echo "gate_activity: tests/cases/$BAD_CASE.patch fails as it must, $caught gates open in blanking:"
  grep "^gate_activity: " $OUT/$BAD_CASE.report | head -3
else
  echo "gate_activity: tests/cases/$BAD_CASE.patch was not caught, report in $OUT/$BAD_CASE.report"
  verdict=1
fi

elapsed=$(( $(date +%s) - start ))
if [ $verdict -eq 0 ]; then
  echo "gate_activity: PASS in $elapsed s"
else
  echo "gate_activity: FAIL in $elapsed s"
fi
exit $verdict
