#!/usr/bin/env bash
set -uo pipefail
CHECK=scan_shift
source checks/common.sh
need_tool iverilog vvp yosys python3
BANK_CHAIN=${BANK_CHAIN:-build/vma_bank/scan_chain.txt}
TOP_CHAIN=${TOP_CHAIN:-build/vma/scan_chains.txt}
need "$BANK_NETLIST" "$BANK_CHAIN"
out=$CHECKS_BUILD/scan_shift
mkdir -p "$out"

# BANK ALONE
failed=0
timeout "$CHECK_TIMEOUT" python3 checks/scan_shift.py --level vma_bank --bank "$BANK_NETLIST" --order "$BANK_CHAIN" \
  --build "$out" || failed=1

# TOP, WITH EVERY BANK COPY
top_inputs=1
for file in "$TOP_NETLIST" "$TOP_CHAIN"; do
  [ -r "$file" ] || { echo "$CHECK: FAIL vma, missing $file"; top_inputs=0; failed=1; }
done
if [ $top_inputs = 1 ]; then
  timeout "$CHECK_TIMEOUT" python3 checks/scan_shift.py --level vma --bank "$BANK_NETLIST" --top "$TOP_NETLIST" \
    --order "$TOP_CHAIN" --build "$out" || failed=1
fi
if [ $failed = 0 ]; then
  echo "$CHECK: PASS every chain of both levels"
else
  echo "$CHECK: FAIL"
fi
exit $failed
