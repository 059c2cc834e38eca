#!/usr/bin/env bash
set -uo pipefail
CHECK=insertion_delay
source checks/common.sh
need_tool sta python3
export CHECK_SDC=${CHECK_SDC:-$TOP_SDC}
need "$BANK_NETLIST" "$TOP_NETLIST" "$CHECK_SDC"
out=$CHECKS_BUILD/insertion_delay
mkdir -p "$out"
log=$out/func_SS.log

# The specification's limits, from each clock port to the sinks.
export CLK_LIMIT_PS=595 CLK_REG_LIMIT_PS=714

flat_spef SS
SIGNOFF_MODE=func CHECK_CORNER=SS FLAT_SPEF=$CHECKS_BUILD/flat/SS.spef TOP_NETLIST=$FLAT_NETLIST run_sta checks/insertion_delay.tcl "$log"
summary=$(grep -E '^insertion: [0-9]+ sinks,' "$log")
unclocked=$(grep -E '^insertion: [0-9]+ sinks without' "$log")
if [ -z "$summary" ] || [ -z "$unclocked" ]; then
  echo "$CHECK: FAIL the session did not finish: $(grep -E '^Error' "$log" | head -1) (see $log)"
  exit 1
fi
failed=0
read -r sinks expected <<<"$(sed -E 's/^insertion: ([0-9]+) sinks, ([0-9]+) .*/\1 \2/' <<<"$summary")"
if [ "$sinks" != "$expected" ] || [ "$sinks" = 0 ]; then
  echo "$CHECK: FAIL $sinks clock pins found for $expected flops and SRAMs"
  failed=1
fi
if [ "${unclocked#insertion: 0 }" = "$unclocked" ]; then
  echo "$CHECK: FAIL ${unclocked#insertion: }"
  failed=1
fi
for clock in clk clk_reg; do
  line=$(grep -E "^insertion: $clock [0-9]+ sinks" "$log")
  if [ -z "$line" ]; then
    echo "$CHECK: FAIL no result for $clock"
    failed=1
    continue
  fi
  read -r count latest pin over <<<"$(sed -E 's/^insertion: \S+ ([0-9]+) sinks, latest (\S+) ps at (\S*), limit .* ([0-9]+) over$/\1 \2 \3 \4/' <<<"$line")"
  limit=$([ $clock = clk ] && echo $CLK_LIMIT_PS || echo $CLK_REG_LIMIT_PS)
  if [ "$count" = 0 ]; then
    echo "$CHECK: FAIL $clock reaches none of the sinks"
    failed=1
    continue
  fi
  verdict=PASS
  if [ "$over" != 0 ]; then verdict=FAIL; failed=1; fi
  echo "$CHECK: $verdict $clock latest $latest ps of $limit at $pin, $over of $count sinks over"
done
if [ $failed = 0 ]; then
  echo "$CHECK: PASS $sinks sinks at SS, func mode"
else
  echo "$CHECK: FAIL at SS, func mode (see $log)"
fi
exit $failed
