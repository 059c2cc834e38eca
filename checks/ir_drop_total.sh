#!/usr/bin/env bash
set -uo pipefail
CHECK=ir_drop_total
source checks/common.sh
need_tool python3
need "$BANK_OUT/report.json" "$TOP_OUT/report.json"
python3 checks/ir_drop_total.py --bank "$BANK_OUT/report.json" --top "$TOP_OUT/report.json"
