CHECKS_BUILD=${CHECKS_BUILD:-build/checks}
BANK_OUT=${BANK_OUT:-build/signoff/vma_bank}
TOP_OUT=${TOP_OUT:-build/signoff/vma}
BANK_NETLIST=${BANK_NETLIST:-$BANK_OUT/layout/final.v}
TOP_NETLIST=${TOP_NETLIST:-$TOP_OUT/layout/final.v}
BANK_DESIGN=${BANK_DESIGN:-designs/vma_bank.json}
TOP_DESIGN=${TOP_DESIGN:-designs/vma.json}
BANK_SDC=${BANK_SDC:-flow/sdc/vma_bank.sdc}
TOP_SDC=${TOP_SDC:-flow/sdc/vma.sdc}
BANKS=u_bank0,u_bank1,u_bank2,u_bank3,u_bank4,u_bank5,u_bank6,u_bank7
CHECK_THREADS=${CHECK_THREADS:-4}
CHECK_TIMEOUT=${CHECK_TIMEOUT:-1800}
export BANK_NETLIST TOP_NETLIST

need() {
  local file
  for file in "$@"; do
    [ -r "$file" ] || { echo "$CHECK: FAIL missing $file"; exit 1; }
  done
}

need_tool() {
  local tool
  for tool in "$@"; do
    command -v "$tool" >/dev/null || { echo "$CHECK: FAIL $tool is not installed"; exit 1; }
  done
}

# Writes $CHECKS_BUILD/flat/CORNER.spef from both levels' extractions, and
# the top's netlist as the flat sessions read it (FLAT_NETLIST), unless they
# are newer than their inputs.
FLAT_NETLIST=$CHECKS_BUILD/flat/vma.v
flat_spef() {
  local corner=$1
  local bank_spef=$BANK_OUT/parasitics/$corner.spef
  local top_spef=$TOP_OUT/parasitics/$corner.spef
  local flat=$CHECKS_BUILD/flat/$corner.spef
  need "$bank_spef" "$top_spef" "$TOP_NETLIST"
  mkdir -p "$CHECKS_BUILD/flat"
  if [ ! "$flat" -nt "$bank_spef" ] || [ ! "$flat" -nt "$top_spef" ] || [ ! "$flat" -nt "$TOP_NETLIST" ] \
    || [ ! -r "$FLAT_NETLIST" ]; then
    python3 checks/spef_stitch.py --top "$top_spef" --bank "$bank_spef" --instances "$BANKS" --out "$flat.new" \
      --netlist "$TOP_NETLIST" --netlist-out "$FLAT_NETLIST" \
      || { echo "$CHECK: FAIL could not join the $corner parasitics"; exit 1; }
    mv -f "$flat.new" "$flat"
  fi
}

# Runs sta on a script with a time-out; the log goes to $2.
run_sta() {
  timeout "$CHECK_TIMEOUT" sta -no_init -no_splash -threads "$CHECK_THREADS" -exit "$1" > "$2" 2>&1
}
