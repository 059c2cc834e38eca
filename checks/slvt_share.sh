#!/usr/bin/env bash
set -uo pipefail
CHECK=slvt_share
source checks/common.sh
need_tool python3
need "$BANK_NETLIST" "$TOP_NETLIST"
python3 checks/slvt_share.py vma_bank="$BANK_NETLIST" vma="$TOP_NETLIST"
