#!/usr/bin/env bash
# ============================================================================
# run_checks.sh   Run named checks and count passes and failures
# ============================================================================
# run_checks.sh NAME COMMAND [NAME COMMAND ...]
set -u

passed=0
failed=0
failed_names=""

while [ $# -ge 2 ]; do
  name=$1
  command=$2
  shift 2

  echo "=== $name: $command"
  start=$(date +%s)
  if bash -o pipefail -c "$command"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
  echo "=== $name: $result in $(( $(date +%s) - start )) s"
done

if [ $# -ne 0 ]; then
  echo "run_checks: a check name has no command" >&2
  failed=$((failed + 1))
fi

[ -n "$failed_names" ] && echo "failed:$failed_names"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
