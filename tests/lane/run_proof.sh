#!/usr/bin/env bash
# Proof of the uplink lane against the lane that takes up_tready straight
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?usage: run_proof.sh WORK_DIR [LANE_FILE]}
lane=${2:-$root/rtl/spb_uplink_lane.sv}

# copy the lanes, without the concurrent assertions that the reader can't parse
rm -rf "$work"
mkdir -p "$work"
sed '/^  property /,/^  assert property/d' "$lane" > "$work/spb_uplink_lane.sv"
cp "$root"/tests/lane/spb_uplink_lane_direct.sv "$root"/tests/lane/lane_bound.sv \
  "$root"/tests/lane/lane_bound.sby "$root"/tests/lane/lane_equiv.ys \
  "$root"/tests/lane/lane_match.sv "$root"/tests/lane/lane_match.sby "$work/"
cd "$work"

# prove the count bound that the equivalence assumes
echo "lane proof: count bound"
sby -f lane_bound.sby > bound.log 2>&1 || { tail -5 bound.log; echo "lane proof: count bound FAILED"; exit 1; }
grep -q "DONE (PASS" bound.log || { tail -5 bound.log; echo "lane proof: count bound not proven"; exit 1; }

# prove the ports and registers equal with the heads read from the store
echo "lane proof: equivalence, heads read from the store"
yosys -q -l equiv.log lane_equiv.ys > /dev/null 2>&1 || { grep -A3 "Unproven\|ERROR" equiv.log | head -20; echo "lane proof: equivalence FAILED"; exit 1; }
grep "Of those cells" equiv.log

# Prove the registered heads by induction on a miter, because the
# equivalence can't match them to registers of the direct lane. The user
# lane's size clears every bit, so a size with data bits is proven too.
for task in user partial; do
  echo "lane proof: registered heads, $task"
  sby -f lane_match.sby "$task" > "match_$task.log" 2>&1 || true
  grep -q "DONE (PASS" "match_$task.log" || {
    grep "failed assertion\|DONE" "match_$task.log" | head -6
    echo "lane proof: registered heads, $task FAILED"
    exit 1
  }
  grep "summary: successful" "match_$task.log"
done
echo "lane proof: PASS"
