#!/usr/bin/env bash
# ============================================================================
# stage.sh  Runs one flow stage when its inputs' content changed
# ============================================================================

set -euo pipefail

build=$1
stage=$2
shift 2

inputs=()
outputs=()
variables=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  case $1 in
    -i) inputs+=("$2"); shift 2 ;;
    -o) outputs+=("$2"); shift 2 ;;
    -v) variables+=("$2"); shift 2 ;;
    *)  echo "stage.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
shift

mkdir -p "$build/stamps" "$build/logs"
stamp=$build/stamps/$stage.sha
log=$build/logs/$stage.log

# Inputs by content, settings by value
digest=$(
  {
    for file in "${inputs[@]}"; do
      if [[ ! -f $file ]]; then
        echo "stage.sh: $stage needs $file, which is missing" >&2
        exit 1
      fi
      printf '%s ' "$file"
      sha256sum < "$file"
    done
    for name in "${variables[@]}"; do
      printf '%s=%s\n' "$name" "${!name-}"
    done
    printf '%s\n' "$*"
  } | sha256sum | cut -d' ' -f1
)

complete=1
for file in "${outputs[@]}"; do
  [[ -e $file ]] || complete=0
done
if [[ $complete -eq 1 && -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  echo "$stage: up to date"
  exit 0
fi

# Run
rm -f "$stamp"
echo "$stage: running, log in $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
printf '%s %d s\n' "$stage" "$elapsed" > "$build/logs/$stage.time"

if [[ $status -ne 0 ]]; then
  tail -n 30 "$log"
  echo "$stage: FAILED after $elapsed s (exit $status)"
  exit "$status"
fi
for file in "${outputs[@]}"; do
  if [[ ! -e $file ]]; then
    echo "$stage: FAILED, $file was not written"
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "$stage: done in $elapsed s"
