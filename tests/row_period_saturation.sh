#!/bin/bash
# Row-period saturation run

set -uo pipefail
cd "$(dirname "$0")/.."
start=$(date +%s)
OUT=build/checks/saturation
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$OUT/sky130_sram_2kbyte_1rw1r_32x512_8.v
BAD_CASE=row_period_16_bits

progress() {
  echo "saturation: $1 at $(( $(date +%s) - start )) s"
}

fail() {
  echo "saturation: $1"
  echo "saturation: FAIL in $(( $(date +%s) - start )) s"
  exit 1
}

# Check the tools, the kit's models and the bad input
for tool in verilator make python3 patch; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "cell model $file not found"
done
[ -f tests/cases/$BAD_CASE.patch ] || fail "tests/cases/$BAD_CASE.patch not found"

rm -rf $OUT
mkdir -p $OUT/design $OUT/$BAD_CASE
python3 tests/sram_model.py $SRAM_MODEL || fail "no SRAM model"
mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t BENCH < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#RTL[@]} -gt 0 ] && [ ${#BENCH[@]} -gt 0 ] || fail "no RTL or bench files in design.json"

# Copy the RTL for the bad input and apply it
for file in "${RTL[@]}"; do
  mkdir -p $OUT/$BAD_CASE/$(dirname $file)
  cp $file $OUT/$BAD_CASE/$file
done
patch -s -p1 -d $OUT/$BAD_CASE <tests/cases/$BAD_CASE.patch || fail "tests/cases/$BAD_CASE.patch does not apply to the RTL"

# Build the bench against one copy of the RTL
build() {
  local name=$1
  local root=$2
  { timeout 600 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
      -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps --top-module eldorado_bac_tb --Mdir $OUT/$name/obj -o bench \
      $SRAM_MODEL "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "${RTL[@]/#/$root/}" "${BENCH[@]}" \
      >$OUT/$name/build.log 2>&1; echo $? >$OUT/$name/build.status; }
}
progress "building the bench on the RTL and on tests/cases/$BAD_CASE.patch"
build design . &
build $BAD_CASE $OUT/$BAD_CASE &
wait
for name in design $BAD_CASE; do
  if [ "$(cat $OUT/$name/build.status)" != 0 ]; then
    grep -m5 -A3 "%Error" $OUT/$name/build.log
    fail "the bench does not build on $name, see $OUT/$name/build.log"
  fi
done

# Run both side by side, one core each
progress "running +test=saturation on both, about 15 minutes"
for name in design $BAD_CASE; do
  timeout 2400 $OUT/$name/obj/bench +test=saturation >$OUT/$name/run.log 2>&1 &
done
wait
grep -E "cycle [0-9]+: (sending|virtual)|BENCH" $OUT/design/run.log

verdict=0
if grep -q "^BENCH PASS$" $OUT/design/run.log && ! grep -q "BENCH FAIL" $OUT/design/run.log; then
  echo "saturation: the RTL starts its virtual passes at the saturated row interval"
else
  echo "saturation: the RTL fails the run, log in $OUT/design/run.log"
  verdict=1
fi

# The bad input must fail
if grep -q "BENCH FAIL" $OUT/$BAD_CASE/run.log; then
  echo "saturation: tests/cases/$BAD_CASE.patch fails as it must:"
  grep -m1 "BENCH FAIL" $OUT/$BAD_CASE/run.log | sed 's/^/  /'
else
  echo "saturation: tests/cases/$BAD_CASE.patch was not caught, log in $OUT/$BAD_CASE/run.log"
  verdict=1
fi

elapsed=$(( $(date +%s) - start ))
if [ $verdict -eq 0 ]; then
  echo "saturation: PASS in $elapsed s"
else
  echo "saturation: FAIL in $elapsed s"
fi
exit $verdict
