#!/bin/bash
# Run a check on a bad input and require its failure message

name=$1
message=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

echo "check-negative: running $name on a bad input (log $log)"
if "$@" > "$log" 2>&1; then
  echo "check-negative: FAIL, $name passed on a bad input"
  exit 1
fi
if ! grep -q -- "$message" "$log"; then
  tail -n 5 "$log" | sed 's/^/check-negative:   /'
  echo "check-negative: FAIL, $name failed without the message '$message'"
  exit 1
fi
echo "check-negative: $name failed as expected: $(grep -- "$message" "$log" | tail -n 1)"
