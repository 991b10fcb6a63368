#!/usr/bin/env bash
# ============================================================================
# eco.sh  Runs the ECO again after a pin without access
# ============================================================================

# Attempt 1 repairs and routes. Where the router stops on pins
# without an access point (DRT-1231), the next attempt starts from the
# repaired database with those pins' nets unrouted as well.

set -uo pipefail

build=$1
shift
no_access=$build/reports/eco_no_access.txt
rm -f "$no_access"

# Attempt 0 repeats a clock port net whose far load is over the slew target
# (ECO_PORT_SLEW), in a session of its own, and passes the routed database
# on to the repair, changed or not. It retries on pins without access in
# the same way as the repair below.
port_no_access=$build/reports/eco_port_no_access.txt
rm -f "$port_no_access"
for retry in 0 1 2 3; do
  log=$build/logs/8_eco_attempt_0.log
  if [[ $retry -gt 0 ]]; then
    log=$build/logs/8_eco_attempt_0_retry_$retry.log
  fi
  ECO_ATTEMPT=0 ECO_PORT_RETRY=$retry "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [[ $status -eq 0 ]]; then
    break
  fi
  pins=$(grep -o 'DRT-1231\] Pin [^ ]*' "$log" | awk '{print $3}' | sort -u)
  if [[ -z $pins || $retry -eq 3 ]]; then
    exit "$status"
  fi
  echo "eco.sh: the clock port session stopped on $(wc -w <<< "$pins") pins without access"
  echo "$pins" >> "$port_no_access"
done

for attempt in 1 2 3; do
  log=$build/logs/8_eco_attempt_$attempt.log
  ECO_ATTEMPT=$attempt "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [[ $status -eq 0 ]]; then
    exit 0
  fi
  pins=$(grep -o 'DRT-1231\] Pin [^ ]*' "$log" | awk '{print $3}' | sort -u)
  if [[ -z $pins ]]; then
    exit "$status"
  fi
  echo "eco.sh: attempt $attempt stopped on $(wc -w <<< "$pins") pins without access"
  echo "$pins" >> "$no_access"
done

echo "eco.sh: the router still finds pins without access after three attempts"
exit 1
