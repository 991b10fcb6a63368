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

# Attempt 1 of round 0 repairs the routed database. Each later round
# repairs setup and hold again on the round before's extracted wires, while
# they leave either short (ECO_RECHECK).
repair() {
  local round=$1
  shift
  local suffix=""
  if [[ $round -gt 0 ]]; then
    suffix=_round_$round
  fi
  rm -f "$no_access"
  for attempt in 1 2 3; do
    log=$build/logs/8_eco_attempt_$attempt$suffix.log
    ECO_ATTEMPT=$attempt ECO_RECHECK=$round "$@" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    if [[ $status -eq 0 ]]; then
      return 0
    fi
    pins=$(grep -o 'DRT-1231\] Pin [^ ]*' "$log" | awk '{print $3}' | sort -u)
    if [[ -z $pins ]]; then
      return "$status"
    fi
    echo "eco.sh: attempt $attempt stopped on $(wc -w <<< "$pins") pins without access"
    echo "$pins" >> "$no_access"
  done
  echo "eco.sh: the router still finds pins without access after three attempts"
  return 1
}

slack_file=$build/reports/eco_slack.txt
for round in 0 1 2 3; do
  rm -f "$slack_file"
  repair "$round" "$@" || exit $?
  setup=$(sed -n 's/^setup WNS on the extracted wires (ps) //p' "$slack_file" 2>/dev/null)
  hold=$(sed -n 's/^hold WNS on the extracted wires (ps) //p' "$slack_file" 2>/dev/null)
  if [[ -z $setup || -z $hold ]]; then
    echo "eco.sh: no setup or hold figure in $slack_file"
    exit 1
  fi
  if awk -v setup="$setup" -v hold="$hold" 'BEGIN { exit !(setup >= 0 && hold >= 0) }'; then
    exit 0
  fi
  echo "eco.sh: setup WNS $setup ps and hold WNS $hold ps on the extracted wires after round $round"
done

# The sign-off judges what three rounds leave
echo "eco.sh: setup or hold still short after three re-check rounds"
exit 0
