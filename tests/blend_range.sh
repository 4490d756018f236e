#!/bin/bash
# Blend weight and range checks

set -uo pipefail
cd "$(dirname "$0")/.."
start=$(date +%s)
OUT=build/checks/blend_range
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
JOBS=8

fail() {
  echo "blend_range: $1"
  echo "blend_range: FAIL in $(( $(date +%s) - start )) s"
  exit 1
}

# Check the tools and the kit's models
for tool in sby yosys yices-smt2 verilator patch; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "cell model $file not found"
done

rm -rf $OUT
mkdir -p $OUT

# Copy the RTL and apply a bad input to it
copy_rtl() {
  local name=$1
  mkdir -p $OUT/$name/rtl
  cp rtl/*.sv $OUT/$name/rtl/
  patch -s -p1 -d $OUT/$name <tests/cases/$name.patch || fail "tests/cases/$name.patch does not apply to the RTL"
}

# Prove the detector's weight bound on one copy of the RTL
prove() {
  local name=$1
  local root=$2
  local files="$root/rtl/bac_pkg.sv $root/rtl/bac_detector.sv $root/rtl/bac_clock_gate.sv tests/proof_clock_gate.sv tests/detector_weight_proof.sv"
  mkdir -p $OUT/proof
  {
    echo "[options]"
    echo "mode prove"
    echo "depth 6"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang --top detector_weight_proof $(for file in $files; do basename $file; done | tr '\n' ' ')"
    echo "prep -top detector_weight_proof"
    echo
    echo "[files]"
    for file in $files; do
      realpath $file
    done
  } >$OUT/proof/$name.sby
  timeout 300 sby -f -d $OUT/proof/$name $OUT/proof/$name.sby >$OUT/proof/$name.log 2>&1
  tail -1 $OUT/proof/$name.log
}

# Build the sweep harness on one copy of the RTL
build() {
  local name=$1
  local root=$2
  verilator --binary --timing -O3 -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DUNIT_DELAY= --x-assign 0 --x-initial 0 --top-module blend_range_tb \
    --Mdir $OUT/$name -o blend_range \
    "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" $root/rtl/bac_pkg.sv $root/rtl/bac_clock_gate.sv $root/rtl/bac_blend.sv \
    tests/blend_range_tb.sv >$OUT/$name.build.log 2>&1 \
    || { grep -A5 "%Error" $OUT/$name.build.log | head -30; fail "$name does not build"; }
}

# Sweep weights from high down to low in parallel runs of one weight each
sweep() {
  local name=$1
  local high=$2
  local low=$3
  local options=$4
  local w
  for (( w = high; w >= low; w-- )); do
    while [ $(jobs -rp | wc -l) -ge $JOBS ]; do
      wait -n
    done
    timeout 300 $OUT/$name/blend_range +weight_high=$w +weight_low=$w $options >$OUT/$name.sweep_$w.log 2>&1 &
  done
  wait
  for (( w = high; w >= low; w-- )); do
    if grep -q "^BLEND RANGE FAIL" $OUT/$name.sweep_$w.log; then
      echo "weight $w"
      return
    fi
    grep -q "^BLEND RANGE PASS" $OUT/$name.sweep_$w.log || { echo "no verdict at weight $w"; return; }
  done
  echo "pass"
}

verdict=0
report() {
  if [ "$2" = "$3" ]; then
    echo "blend_range: $1: $2 as it must"
  else
    echo "blend_range: $1: $2, must be $3"
    verdict=1
  fi
}

# Detector: the weight is at most 16, and the bad input breaks the proof
echo "blend_range: proving the detector's weight bound"
copy_rtl detector_weight_17
result=$(prove rtl .)
report "weight proof on the RTL" "$(echo "$result" | grep -o 'DONE ([A-Z]*' | cut -c7-)" "PASS"
result=$(prove detector_weight_17 $OUT/detector_weight_17)
report "weight proof on tests/cases/detector_weight_17.patch" "$(echo "$result" | grep -o 'DONE ([A-Z]*' | cut -c7-)" "FAIL"

# Blend: for weights 0 to 16 no guard fires and the result is the unclipped blend
echo "blend_range: building the sweep on the RTL and on tests/cases/blend_overflow_removed.patch"
copy_rtl blend_overflow_removed
build rtl .
build blend_overflow_removed $OUT/blend_overflow_removed
echo "blend_range: sweeping weights 16 to 0 on the RTL, $JOBS runs at a time"
report "unclipped sweep of weights 16 to 0" "$(sweep rtl 16 0 '')" "pass"

# Check that the sweep fails on a weight of 17
report "unclipped sweep of weight 17" "$(sweep rtl 17 17 '')" "weight 17"

# Clip: weights 17 to 31 reach the guards at the blend's own ports
echo "blend_range: sweeping weights 31 to 17 with the clip"
report "clipped sweep of weights 31 to 17 on the RTL" "$(sweep rtl 31 17 +clipped)" "pass"
report "clipped sweep of weight 31 on tests/cases/blend_overflow_removed.patch" \
  "$(sweep blend_overflow_removed 31 31 +clipped)" "weight 31"
grep -m2 "^blend_range: w [0-9]" $OUT/blend_overflow_removed.sweep_31.log

elapsed=$(( $(date +%s) - start ))
if [ $verdict -eq 0 ]; then
  echo "blend_range: PASS in $elapsed s"
else
  echo "blend_range: FAIL in $elapsed s"
fi
exit $verdict
