#!/bin/bash
set -u
pattern=$1
shift

output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output"

if [ "$status" -eq 0 ]; then
    echo "expected failure: the check passed"
    exit 1
fi
if ! grep -q -F -- "$pattern" <<< "$output"; then
    echo "the check failed, but not on: $pattern"
    exit 1
fi
echo "failed as expected: $pattern"
