#!/bin/bash
# SLVT share of a database: check_slvt.sh DATABASE LOG
set -uo pipefail

database=$1
log=$2
mkdir -p "$(dirname "$log")"

# A crash is reported by the inner shell, into the log
status=$( (openroad -python -no_splash -exit scripts/check_slvt.py "$database" > "$log" 2>&1; echo $?) 2>> "$log")

verdict=$(grep -E "^(PASS|FAIL) slvt" "$log")
if [ -z "$verdict" ]; then
  echo "FAIL slvt: openroad stopped with status $status on $database, see $log"
  exit 1
fi
echo "$verdict"
[ $status -eq 0 ] && [[ $verdict == PASS* ]]
