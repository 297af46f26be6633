#!/bin/sh
# ============================================================================
# verdict.sh  Pass or fail of one simulation run from its log
# ============================================================================

log=${1:?log}
status=${2:?exit status}

if [ "$status" -eq 0 ] && [ -s "$log" ] && [ "$(tail -n 1 "$log")" = "TEST PASS" ]; then
  echo "   pass  $log"
  exit 0
fi
tail -n 20 "$log" 2>/dev/null
echo "   FAIL  $log (exit status $status)"
exit 1
