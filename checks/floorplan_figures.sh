#!/usr/bin/env bash
set -uo pipefail
CHECK=floorplan_figures
source checks/common.sh
need_tool openroad

# The final databases once they exist, else the placed ones.
latest() {
  if [ -r "build/$1/final.odb" ]; then echo "build/$1/final.odb"; else echo "build/$1/3_4_placed.odb"; fi
}
export TOP_ODB=${TOP_ODB:-$(latest vma)}
export BANK_ODB=${BANK_ODB:-$(latest vma_bank)}
export SCAN_ODB=${SCAN_ODB:-build/vma_bank/2_1_scan.odb}
need "$TOP_ODB" "$BANK_ODB" "$SCAN_ODB"
out=$CHECKS_BUILD/floorplan_figures
mkdir -p "$out"
log=$out/floorplan_figures.log
timeout "$CHECK_TIMEOUT" openroad -no_init -no_splash -exit -threads "$CHECK_THREADS" checks/floorplan_figures.tcl > "$log" 2>&1
grep -E '^floorplan_figures: (PASS|FAIL) ' "$log"
summary=$(grep -E '^floorplan_figures: [0-9]+ failures' "$log")
if [ -z "$summary" ]; then
  echo "$CHECK: FAIL the session did not finish: $(grep -E '^Error|ERROR' "$log" | head -1) (see $log)"
  exit 1
fi
echo "$CHECK: on $TOP_ODB and $BANK_ODB"
if [ "$summary" != "floorplan_figures: 0 failures" ]; then
  echo "$CHECK: FAIL ${summary#floorplan_figures: }"
  exit 1
fi
echo "$CHECK: PASS"
