#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
source checks/common.sh
CASES="${CASES:-flat_timing flat_timing.held insertion_delay scan_shift scan_shift.top_order four_state slvt_share floorplan_figures floorplan_figures.pending floorplan_figures.pending_missing ir_drop_total clock_slew clock_slew.no_limit}"
export CHECKS_BUILD=$CHECKS_BUILD/cases
mkdir -p "$CHECKS_BUILD"

run_case() {
  local check=$1
  shift
  case $check in
    flat_timing)
      CHECK_SDC=tests/cases/flat_timing.sdc bash checks/flat_timing.sh ;;
    flat_timing.held)
      BANK_NETLIST=build/signoff/vma_bank_eco/layout/final.v TOP_NETLIST=build/signoff/vma_eco/layout/final.v \
        BANK_OUT=build/signoff/vma_bank_eco TOP_OUT=build/signoff/vma_eco CHECKS_BUILD=$CHECKS_BUILD/$check \
        CHECK_SDC=tests/cases/flat_timing_held.sdc bash checks/flat_timing.sh ;;
    insertion_delay)
      CHECK_SDC=tests/cases/insertion_delay.sdc bash checks/insertion_delay.sh ;;
    scan_shift)
      python3 tests/cases/scan_shift.py --level vma_bank --netlist "$BANK_NETLIST" --fault \
        --out "$CHECKS_BUILD/scan_shift/vma_bank.v" || return 0
      python3 checks/scan_shift.py --level vma_bank --bank "$CHECKS_BUILD/scan_shift/vma_bank.v" \
        --build "$CHECKS_BUILD/scan_shift/run" ;;
    scan_shift.top_order)
      python3 tests/cases/scan_chains_swap.py "${TOP_CHAIN:-build/vma/scan_chains.txt}" \
        "$CHECKS_BUILD/$check/scan_chains.txt" || return 0
      python3 checks/scan_shift.py --level vma --bank "$BANK_NETLIST" --top "$TOP_NETLIST" \
        --order "$CHECKS_BUILD/$check/scan_chains.txt" --build "$CHECKS_BUILD/$check/run" ;;
    four_state)
      python3 tests/cases/four_state.py "$CHECKS_BUILD/four_state/vma_regs.sv" || return 0
      python3 checks/four_state.py --level vma --view rtl --replace "rtl/vma_regs.sv=$CHECKS_BUILD/four_state/vma_regs.sv" \
        --build "$CHECKS_BUILD/four_state" ;;
    slvt_share)
      python3 checks/slvt_share.py vma_bank=tests/cases/slvt_share.v ;;
    floorplan_figures)
      CASE_OUT=$CHECKS_BUILD/floorplan_figures.odb openroad -no_init -no_splash -exit -threads "$CHECK_THREADS" \
        tests/cases/floorplan_figures.tcl \
        > "$CHECKS_BUILD/floorplan_figures_case.log" 2>&1 || return 0
      TOP_ODB=$CHECKS_BUILD/floorplan_figures.odb bash checks/floorplan_figures.sh ;;
    # The pending list's aspect row must excuse neither of these.
    floorplan_figures.pending)
      CASE_OUT=$CHECKS_BUILD/$check/top.odb openroad -no_init -no_splash -exit -threads "$CHECK_THREADS" \
        tests/cases/floorplan_figures.tcl > "$CHECKS_BUILD/$check/case.log" 2>&1 || return 0
      CHECKS=floorplan_figures PENDING=signoff/pending TOP_ODB=$CHECKS_BUILD/$check/top.odb \
        CHECKS_BUILD=$CHECKS_BUILD/$check bash checks/run_checks.sh ;;
    floorplan_figures.pending_missing)
      CHECKS=floorplan_figures PENDING=signoff/pending TOP_ODB=$CHECKS_BUILD/$check/missing.odb \
        CHECKS_BUILD=$CHECKS_BUILD/$check bash checks/run_checks.sh ;;
    ir_drop_total)
      python3 checks/ir_drop_total.py --bank tests/cases/ir_drop_total/vma_bank.json \
        --top tests/cases/ir_drop_total/vma.json ;;
    clock_slew)
      TOP_SDC=tests/cases/clock_slew.sdc bash checks/clock_slew.sh ;;
    clock_slew.no_limit)
      BANK_SDC=flow/sdc/vma_bank.sdc TOP_SDC=tests/cases/clock_slew_no_limit.sdc bash checks/clock_slew.sh ;;
  esac
}

# A case that does not fail, or fails without a verdict line, is an error.
# A second case of a check is named CHECK.VARIANT.
# A case listed here must instead end in N/A with exit 0, as an input with
# nothing to judge.
inapplicable_cases="clock_slew.no_limit"
broken=()
for check in $CASES; do
  mkdir -p "$CHECKS_BUILD/$check"
  run_case "$check" > "$CHECKS_BUILD/$check.log" 2>&1
  status=$?
  key=${check%%.*}
  if [[ " $inapplicable_cases " == *" $check "* ]]; then
    verdict=$(grep -E "^$key: (PASS|FAIL|N/A)" "$CHECKS_BUILD/$check.log" | tail -n 1)
    [ -z "$verdict" ] || echo "case $verdict"
    if [ $status -ne 0 ] || [[ "$verdict" != "$key: N/A"* ]]; then
      echo "case $check: did not end in N/A (exit $status, see $CHECKS_BUILD/$check.log)"
      broken+=("$check")
    fi
    continue
  fi
  grep -E "^$key: FAIL" "$CHECKS_BUILD/$check.log" | sed "s/^/case /"
  if [ $status -eq 0 ] || ! grep -qE "^$key: FAIL" "$CHECKS_BUILD/$check.log"; then
    echo "case $check: did not fail (exit $status, see $CHECKS_BUILD/$check.log)"
    broken+=("$check")
  fi
done
echo "checks-cases: ${#broken[@]} of $(wc -w <<<"$CASES") cases did not give their verdict"
[ ${#broken[@]} -eq 0 ]
