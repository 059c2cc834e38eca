#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
CHECKS="${CHECKS:-flat_timing insertion_delay scan_shift four_state slvt_share floorplan_figures ir_drop_total clock_slew}"
PENDING=${PENDING-signoff/pending}
LOGS=${CHECKS_BUILD:-build/checks}/logs
mkdir -p "$LOGS"

# PENDING ROWS
# A row excuses a failed check only if the check finished and counted its
# failed items ("NAME: FAIL 1 failures", exit 1), and the check's rows name
# each failed item line "NAME: FAIL ITEM FIGURE ..." as "ITEM FIGURE" (aspect
# 1.39:1). The figure must begin with a digit, so that no row excuses an item
# whatever its figure.
excused() {
  local check=$1 status=$2 log=$LOGS/$1.log
  [ -r "$PENDING" ] || return 1
  local rows
  rows=$(grep -E "^$check[[:space:]]" "$PENDING" | sed -E 's/^\S+\s+//')
  [ -n "$rows" ] || return 1
  local last
  last=$(grep -E "^$check: (PASS|FAIL|N/A)" "$log" | tail -n 1)
  if [ "$status" != 1 ] || ! [[ "$last" =~ ^$check:\ FAIL\ ([0-9]+)\ failures$ ]]; then
    echo "$check: not excused by its pending row, since it did not finish its items (exit $status${last:+, $last})"
    return 1
  fi
  local count=${BASH_REMATCH[1]}
  local items
  items=$(grep -E "^$check: FAIL " "$log" | sed '$d')
  if [ "$(grep -c . <<<"$items")" != "$count" ]; then
    echo "$check: not excused by its pending row, since $count failures were counted and $(grep -c . <<<"$items") printed"
    return 1
  fi
  local line item figure unexcused=0
  while read -r line; do
    if [[ "$line" =~ ^$check:\ FAIL\ ([^[:space:]]+)\ ([0-9][^[:space:]]*) ]]; then
      item=${BASH_REMATCH[1]}
      figure=${BASH_REMATCH[2]}
      sed -E 's/[[:space:]]+/ /g; s/.*/ & /' <<<"$rows" | grep -qF " $item $figure " && continue
    fi
    echo "$check: not on the pending list: ${line#"$check: FAIL "}"
    unexcused=1
  done <<<"$items"
  [ $unexcused = 0 ] || return 1
  echo "$rows" | head -n 1
}

passed=()
failed=()
open=()
inapplicable=()
reasons=()
for check in $CHECKS; do
  start=$SECONDS
  bash "checks/$check.sh" > "$LOGS/$check.log" 2>&1
  status=$?
  grep -E "^$check: " "$LOGS/$check.log"
  verdict=$(grep -E "^$check: (PASS|FAIL|N/A)" "$LOGS/$check.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ "$verdict" == "$check: PASS"* ]]; then
    passed+=("$check")
  elif [ $status -eq 0 ] && [[ "$verdict" == "$check: N/A"* ]]; then
    inapplicable+=("$check")
    reasons+=("${verdict#"$check: N/A "}")
  elif reason=$(excused "$check" $status); then
    open+=("$check")
    echo "$check: OPEN, on the pending list: $reason"
  else
    [ -z "$reason" ] || echo "$reason"
    failed+=("$check")
  fi
  echo "$check: exit $status after $((SECONDS - start)) s"
done

# A pending row for a check that passes or judges nothing must go.
if [ -r "$PENDING" ]; then
  for check in "${passed[@]}" "${inapplicable[@]}"; do
    if grep -Eq "^$check[[:space:]]" "$PENDING"; then
      echo "signoff-checks: $check does not fail but stands in $PENDING"
      failed+=("$check")
    fi
  done
fi

summary="$(wc -w <<<"$CHECKS") checks: ${#passed[@]} passed, ${#failed[@]} failed, ${#open[@]} open, ${#inapplicable[@]} not applicable"
notes=""
for index in "${!inapplicable[@]}"; do
  notes+="${notes:+; }${inapplicable[$index]}: ${reasons[$index]}"
done
[ -z "$notes" ] || summary+=" ($notes)"
echo "signoff-checks: $summary"
[ ${#failed[@]} -eq 0 ] || { echo "signoff-checks: failed: ${failed[*]}"; exit 1; }
