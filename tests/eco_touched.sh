#!/bin/bash
# ECO change count

set -uo pipefail
cd "$(dirname "$0")/.."
start=$(date +%s)
OUT=build/checks/eco_touched
START_DB=${1:-build/flow/6_final.odb}
FINAL_DB=${2:-build/eco/eldorado_bac_82.odb}
LIMIT=4.0

fail() {
  echo "eco_touched: $1"
  echo "eco_touched: FAIL in $(( $(date +%s) - start )) s"
  exit 1
}

# Check the tools and databases
for tool in openroad python3; do
  command -v $tool >/dev/null || fail "$tool is missing"
done
for db in "$START_DB" "$FINAL_DB"; do
  [ -f "$db" ] || fail "database $db not found"
done
mkdir -p $OUT

# List the cells of both databases
for pair in start:$START_DB final:$FINAL_DB; do
  CELL_LIST_DB=${pair#*:} CELL_LIST_OUT=$OUT/${pair%%:*}.txt \
    openroad -no_init -exit -threads 1 tests/cell_list.tcl >$OUT/${pair%%:*}.log 2>&1 \
    || fail "listing ${pair#*:} failed, see $OUT/${pair%%:*}.log"
  grep "^cell_list:" $OUT/${pair%%:*}.log
done

# Count the changes against the budget
python3 tests/eco_touched.py $OUT/start.txt $OUT/final.txt $LIMIT || fail "$FINAL_DB is over the budget or changed a flop or an SRAM"

# Bad input: the count must fail on it
python3 tests/cases/eco_bad_changes.py $OUT/start.txt $OUT/bad.txt
if python3 tests/eco_touched.py $OUT/start.txt $OUT/bad.txt $LIMIT >$OUT/bad.log 2>&1; then
  cat $OUT/bad.log
  fail "the bad cell list passed"
fi
grep -q "sequential cells added 0 removed 1" $OUT/bad.log || fail "the removed sequential cell of the bad list was not caught"
grep -q "over $LIMIT%" $OUT/bad.log || fail "the bad list's resized cells were not caught"
sed 's/^/  /' $OUT/bad.log
echo "eco_touched: tests/cases/eco_bad_changes.py fails as it must"
echo "eco_touched: PASS in $(( $(date +%s) - start )) s"
