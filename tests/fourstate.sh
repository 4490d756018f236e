#!/bin/bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."
start=$(date +%s)
OUT=build/checks/fourstate
CELLS=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL=$OUT/sky130_sram_2kbyte_1rw1r_32x512_8.v

fail() {
  echo "fourstate: $1"
  echo "fourstate: FAIL in $(( $(date +%s) - start )) s"
  exit 1
}

# Bad inputs and the output each one must show unknown
CASES=(
  "fourstate_pass_busy_reset:out_valid"
  "fourstate_port_ready_reset:reg_ack"
)

# Check the tools and the kit's models
for tool in iverilog vvp python3 patch; do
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

# Compile the harness against one copy of the RTL
compile() {
  local name=$1
  local root=$2
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s fourstate_tb -o $OUT/$name.vvp \
    $SRAM_MODEL "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "${RTL[@]/#/$root/}" tests/fourstate_tb.sv \
    >$OUT/$name.compile.log 2>&1 || { grep -v "UNIT_DELAY" $OUT/$name.compile.log | tail -20; fail "$name does not compile"; }
}

echo "fourstate: compiling the RTL with the kit's sdlclkp and SRAM models"
compile rtl .

# Apply each bad input to its own copy of the RTL
for entry in "${CASES[@]}"; do
  name=${entry%%:*}
  mkdir -p $OUT/$name
  for file in "${RTL[@]}"; do
    mkdir -p $OUT/$name/$(dirname $file)
    cp $file $OUT/$name/$file
  done
  patch -s -p1 -d $OUT/$name <tests/cases/$name.patch || fail "tests/cases/$name.patch does not apply to the RTL"
  compile $name $OUT/$name
done

# Run the bad inputs in the background and the RTL in the foreground
for entry in "${CASES[@]}"; do
  name=${entry%%:*}
  timeout 110 vvp -n $OUT/$name.vvp >$OUT/$name.log 2>&1 &
done
echo "fourstate: simulating the RTL, with ${#CASES[@]} bad inputs alongside"
timeout 110 vvp -n $OUT/rtl.vvp 2>&1 | tee $OUT/rtl.log
wait

verdict=0
if grep -q "^FOURSTATE PASS" $OUT/rtl.log && ! grep -q "FOURSTATE FAIL" $OUT/rtl.log; then
  echo "fourstate: RTL passes, log in $OUT/rtl.log"
else
  echo "fourstate: RTL fails, log in $OUT/rtl.log"
  verdict=1
fi

# Each bad input must fail on its own output
for entry in "${CASES[@]}"; do
  name=${entry%%:*}
  signal=${entry##*:}
  first=$(grep -m1 ": unknown $signal" $OUT/$name.log)
  if grep -q "FOURSTATE FAIL" $OUT/$name.log && [ -n "$first" ]; then
    echo "fourstate: tests/cases/$name.patch fails as it must: $first"
  else
    echo "fourstate: tests/cases/$name.patch was not caught, log in $OUT/$name.log"
    tail -5 $OUT/$name.log
    verdict=1
  fi
done

elapsed=$(( $(date +%s) - start ))
if [ $verdict -eq 0 ]; then
  echo "fourstate: PASS in $elapsed s"
else
  echo "fourstate: FAIL in $elapsed s"
fi
exit $verdict
