#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
CHECKS="${CHECKS:-flat_timing insertion_delay scan_shift four_state slvt_share floorplan_figures ir_drop_total clock_slew}"
PENDING=signoff/pending
LOGS=${CHECKS_BUILD:-build/checks}/logs
mkdir -p "$LOGS"

passed=()
failed=()
open=()
for check in $CHECKS; do
  start=$SECONDS
  bash "checks/$check.sh" > "$LOGS/$check.log" 2>&1
  status=$?
  grep -E "^$check: " "$LOGS/$check.log"
  verdict=$(grep -E "^$check: (PASS|FAIL)" "$LOGS/$check.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ "$verdict" == "$check: PASS"* ]]; then
    passed+=("$check")
  elif [ -r "$PENDING" ] && grep -Eq "^$check[[:space:]]" "$PENDING"; then
    open+=("$check")
    echo "$check: OPEN, on the pending list: $(grep -E "^$check[[:space:]]" "$PENDING" | head -n 1 | sed -E 's/^\S+\s+//')"
  else
    failed+=("$check")
  fi
  echo "$check: exit $status after $((SECONDS - start)) s"
done

# A pending row for a check that passes must go.
if [ -r "$PENDING" ]; then
  for check in "${passed[@]}"; do
    if grep -Eq "^$check[[:space:]]" "$PENDING"; then
      echo "signoff-checks: $check passes but stands in $PENDING"
      failed+=("$check")
    fi
  done
fi

echo "signoff-checks: ${#passed[@]} passed, ${#failed[@]} failed, ${#open[@]} open"
[ ${#failed[@]} -eq 0 ] || { echo "signoff-checks: failed: ${failed[*]}"; exit 1; }
