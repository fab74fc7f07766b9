#!/bin/sh
# ============================================================================
# expect_pass.sh  A check on a good input must pass with its verdict
# ============================================================================
# Usage: expect_pass.sh NAME PATTERN COMMAND...
# Passes when COMMAND exits 0 and prints a line matching PATTERN.
set -u

name=$1
pattern=$2
shift 2

output=$("$@" 2>&1)
status=$?
line=$(echo "$output" | grep -E "$pattern" | tail -n 1)
if [ $status -eq 0 ] && [ -n "$line" ]; then
    echo "selftest $name ok: $line"
    exit 0
fi
echo "$output" | tail -n 15
echo "selftest $name FAIL: exit $status, no line matching '$pattern'"
exit 1
