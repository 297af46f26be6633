#!/bin/sh
# ============================================================================
# latency_compare.sh  Latency equal in hi and lo and within its limit
# ============================================================================

hi_log=${1:?hi log}
lo_log=${2:?lo log}
limit=${3:?limit in clocks}

hi=$(sed -n 's/^FIGURE hi_latency_clocks \([0-9]*\)$/\1/p' "$hi_log" 2>/dev/null | tail -n 1)
lo=$(sed -n 's/^FIGURE lo_latency_clocks \([0-9]*\)$/\1/p' "$lo_log" 2>/dev/null | tail -n 1)

if [ -z "$hi" ] || [ -z "$lo" ]; then
  echo "   FAIL  latency figure missing (hi '$hi', lo '$lo')"
  exit 1
fi
if [ "$hi" -ne "$lo" ] || [ "$hi" -gt "$limit" ]; then
  echo "   FAIL  latency $hi clocks in hi and $lo in lo, limit $limit"
  exit 1
fi
echo "   pass  latency $hi clocks in hi and lo, limit $limit"
