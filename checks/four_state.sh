#!/usr/bin/env bash
set -uo pipefail
CHECK=four_state
source checks/common.sh
need_tool iverilog vvp yosys python3
case "$(iverilog -V 2>&1 | head -1)" in
  *"version 13."*) ;;
  *) echo "$CHECK: FAIL the iverilog on the path is not version 13"; exit 1 ;;
esac
out=$CHECKS_BUILD/four_state
mkdir -p "$out"

# RTL, then the final netlists of the bank alone and of the top with its banks
failed=0
for level in vma_bank vma; do
  design=$BANK_DESIGN
  [ $level = vma ] && design=$TOP_DESIGN
  need "$design"
  timeout "$CHECK_TIMEOUT" python3 checks/four_state.py --level $level --view rtl --design "$design" --build "$out" \
    || failed=1
done
for level in vma_bank vma; do
  if [ ! -r "$BANK_NETLIST" ] || { [ $level = vma ] && [ ! -r "$TOP_NETLIST" ]; }; then
    echo "$CHECK: FAIL $level netlist, missing $BANK_NETLIST or $TOP_NETLIST"
    failed=1
    continue
  fi
  timeout "$CHECK_TIMEOUT" python3 checks/four_state.py --level $level --view netlist --bank "$BANK_NETLIST" \
    --top "$TOP_NETLIST" --build "$out" || failed=1
done
if [ $failed = 0 ]; then
  echo "$CHECK: PASS RTL ($BANK_DESIGN, $TOP_DESIGN) and final netlists of both levels"
else
  echo "$CHECK: FAIL"
fi
exit $failed
