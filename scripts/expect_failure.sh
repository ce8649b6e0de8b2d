#!/bin/bash
# Run a check on a bad input and require it to fail for the named reasons
#   expect_failure.sh NAME LOG FAIL_COUNT PATTERN... -- COMMAND...
# FAIL_COUNT is the exact number of FAIL: lines, or - for any number.

name=$1
log=$2
fail_count=$3
shift 3
patterns=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns+=("$1")
  shift
done
shift

echo "$name: $*"
"$@" > "$log" 2>&1
status=$?
grep "FAIL" "$log" | sed "s/^/  case | /"

if [ $status -eq 0 ]; then
  echo "$name: the check passed a bad input"
  exit 1
fi
for pattern in "${patterns[@]}"; do
  if ! grep -qE -- "$pattern" "$log"; then
    echo "$name: failed, but not with: $pattern"
    exit 1
  fi
done
if [ "$fail_count" != "-" ]; then
  found=$(grep -c "FAIL:" "$log")
  if [ "$found" -ne "$fail_count" ]; then
    echo "$name: $found faults, expected exactly $fail_count"
    exit 1
  fi
fi
echo "$name: failed as expected"
