#!/usr/bin/env bash
set -uo pipefail
CHECK=flat_timing
source checks/common.sh
need_tool sta python3
export CHECK_SDC=${CHECK_SDC:-$TOP_SDC}
need "$BANK_NETLIST" "$TOP_NETLIST" "$CHECK_SDC"
out=$CHECKS_BUILD/flat_timing
mkdir -p "$out"
rm -f "$out"/*.log

# SESSIONS
# One corner and one mode a session, all four at once.
for corner in SS FF; do
  flat_spef $corner
done
for mode in func shift; do
  for corner in SS FF; do
    SIGNOFF_MODE=$mode CHECK_CORNER=$corner FLAT_SPEF=$CHECKS_BUILD/flat/$corner.spef TOP_NETLIST=$FLAT_NETLIST \
      run_sta checks/flat_timing.tcl "$out/${mode}_$corner.log" &
  done
done
wait

# RESULTS
failed=0
worst_setup=""
worst_hold=""
for mode in func shift; do
  for corner in SS FF; do
    log=$out/${mode}_$corner.log
    line=$(grep -E "^flat: $mode/$corner setup " "$log")
    annotation=$(grep -E "^flat: $mode/$corner annotation " "$log")
    clocking=$(grep -E "^flat: $mode/$corner endpoints " "$log")
    constants=$(grep -E "^flat: $mode/$corner constants " "$log")
    if [ -z "$line" ] || [ -z "$annotation" ] || [ -z "$clocking" ] || [ -z "$constants" ]; then
      echo "$CHECK: FAIL $mode/$corner did not finish: $(grep -E '^Error|^error' "$log" | head -1) (see $log)"
      failed=1
      continue
    fi
    read -r setup hold <<<"$(sed -E 's/.* setup (\S+) ps hold (\S+) ps/\1 \2/' <<<"$line")"
    read -r loaded partial <<<"$(sed -E 's/.* annotation ([0-9]+) loaded .*, ([0-9]+) partly .*/\1 \2/' <<<"$annotation")"
    read -r clocked total unclocked <<<"$(sed -E 's/.* endpoints ([0-9]+) of ([0-9]+) .*, ([0-9]+) not/\1 \2 \3/' <<<"$clocking")"
    read -r bank_pins held names <<<"$(sed -E 's/.* constants ([0-9]+) bank pins, .*, ([0-9]+) held ?(.*)/\1 \2 \3/' <<<"$constants")"
    verdict=PASS
    if [ "$unclocked" != 0 ] || [ "$total" = 0 ]; then verdict=FAIL; fi
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then verdict=FAIL; fi
    if [ "$loaded" != 0 ] || [ "$partial" != 0 ]; then verdict=FAIL; fi
    # A bank pin held by a case value hides paths from the endpoint count.
    if [ "$held" != 0 ] || [ "$bank_pins" = 0 ]; then verdict=FAIL; fi
    [ $verdict = FAIL ] && failed=1
    echo "$CHECK: $verdict $mode/$corner setup $setup ps, hold $hold ps, $clocked of $total flops and SRAMs timed, $loaded drivers unannotated, $partial partly, $held of $bank_pins bank pins held by a case value${names:+ ($names)}"
    if [ -z "$worst_setup" ] || awk -v a="$setup" -v b="${worst_setup%% *}" 'BEGIN { exit !(a < b) }'; then
      worst_setup="$setup ps ($mode/$corner)"
    fi
    if [ -z "$worst_hold" ] || awk -v a="$hold" -v b="${worst_hold%% *}" 'BEGIN { exit !(a < b) }'; then
      worst_hold="$hold ps ($mode/$corner)"
    fi
  done
done
if [ $failed = 0 ]; then
  echo "$CHECK: PASS worst setup $worst_setup, worst hold $worst_hold"
else
  echo "$CHECK: FAIL worst setup ${worst_setup:-none}, worst hold ${worst_hold:-none}"
fi
exit $failed
