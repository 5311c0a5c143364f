#!/usr/bin/env bash
# ============================================================================
# stage.sh   Run a flow stage when the content of its inputs changed
# ============================================================================
# stage.sh NAME DIRECTORY INPUT... -- COMMAND...
# The stage is skipped when the hash of its input files, the settings below
# and the command matches the one stored by its last good run.
set -euo pipefail

stage=$1
directory=$2
shift 2

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "$stage: input $input is missing" >&2
    exit 1
  fi
done

key=$(
  {
    printf '%s\n' "$*"
    for name in RTL_FILES DONT_USE_CELLS FLOW_SDC FUNC_SDC PLACE_DENSITY CTS_ARGS; do
      printf '%s=%s\n' "$name" "${!name:-}"
    done
    for input in "${inputs[@]}"; do
      printf '%s\n' "$input"
      sha256sum < "$input"
    done
  } | sha256sum | cut -c1-16
)

stamp=$directory/inputs.sha256
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$stage: inputs unchanged ($key), kept"
  exit 0
fi

mkdir -p "$directory"
rm -f "$stamp"
start=$(date +%s)
echo "$stage: running, log in $directory/$stage.log"
if ! "$@" > "$directory/$stage.log" 2>&1; then
  tail -n 20 "$directory/$stage.log" >&2
  echo "$stage: failed after $(( $(date +%s) - start )) s" >&2
  exit 1
fi
echo "$key" > "$stamp"
elapsed=$(( $(date +%s) - start ))
echo "$stage: done in $elapsed s"

# One status line a finished stage, with its summary when it wrote one
summary=""
if [ -f "$directory/summary.txt" ]; then
  summary=", $(tr '\n' ' ' < "$directory/summary.txt" | sed 's/ *$//')"
fi
mkdir -p "${FLOW_BUILD:-build/flow}"
echo "$(date -u +%H:%M) UTC  $stage done in $(( elapsed / 60 )) min$summary" >> "${FLOW_BUILD:-build/flow}/STATUS.txt"
