#!/usr/bin/env bash
set -uo pipefail
CHECK=clock_slew
source checks/common.sh
need "$BANK_SDC" "$TOP_SDC"

# Only an SDC that sets set_max_transition -clock_path gives a limit to check.
# The text of each SDC and of the files it sources decides which levels need a
# session, and the session records the limits as the SDC sets them.
sets_limit() {
  local file
  for file in "$1" $(sed -nE 's/^\s*source\s+(\S+).*/\1/p' "$1"); do
    need "$file"
    grep -q set_max_transition "$file" && return 0
  done
  return 1
}
levels=()
sets_limit "$BANK_SDC" && levels+=(vma_bank)
sets_limit "$TOP_SDC" && levels+=(vma)
if [ ${#levels[@]} = 0 ]; then
  echo "$CHECK: N/A no SDC sets set_max_transition -clock_path ($BANK_SDC, $TOP_SDC and the files they source)"
  exit 0
fi

need_tool sta python3
need "$BANK_NETLIST" "$TOP_NETLIST"
out=$CHECKS_BUILD/clock_slew
mkdir -p "$out"
rm -f "$out"/*.log
for corner in SS FF; do
  [[ " ${levels[*]} " == *" vma "* ]] && flat_spef $corner
done
for level in "${levels[@]}"; do
  sdc=$([ $level = vma ] && echo "$TOP_SDC" || echo "$BANK_SDC")
  for mode in func shift; do
    for corner in SS FF; do
      CHECK_LEVEL=$level CHECK_SDC=$sdc SIGNOFF_MODE=$mode CHECK_CORNER=$corner TOP_NETLIST=$FLAT_NETLIST \
        FLAT_SPEF=$CHECKS_BUILD/flat/$corner.spef BANK_SPEF=$BANK_OUT/parasitics/$corner.spef \
        run_sta checks/clock_slew.tcl "$out/${level}_${mode}_$corner.log" &
    done
  done
done
wait

failed=0
judged=0
for level in "${levels[@]}"; do
  for mode in func shift; do
    for corner in SS FF; do
      label=$level/$mode/$corner
      log=$out/${level}_${mode}_$corner.log
      line=$(grep -E "^clock_slew: $label " "$log")
      if [ -z "$line" ]; then
        echo "$CHECK: FAIL $label did not finish: $(grep -E '^Error' "$log" | head -1) (see $log)"
        failed=1
      elif [ "$line" = "clock_slew: $label no limit" ]; then
        echo "$CHECK: $label sets no -clock_path limit"
      elif [[ "$line" =~ ^clock_slew:\ $label\ ([0-9]+)\ pins,\ worst\ .*\},\ ([0-9]+)\ over ]]; then
        pins=${BASH_REMATCH[1]}
        count=${BASH_REMATCH[2]}
        # A limit that reaches no pin judges nothing.
        if [ "$pins" = 0 ] || [ "$count" != 0 ]; then
          verdict=FAIL
          failed=1
        else
          verdict=PASS
          judged=1
        fi
        echo "$CHECK: $verdict ${line#clock_slew: }"
      else
        echo "$CHECK: FAIL $label unparsed line: $line"
        failed=1
      fi
    done
  done
done
if [ $failed = 1 ]; then
  echo "$CHECK: FAIL (session logs in $out)"
elif [ $judged = 0 ]; then
  echo "$CHECK: N/A set_max_transition is set but never with -clock_path (${levels[*]})"
else
  echo "$CHECK: PASS"
fi
exit $failed
