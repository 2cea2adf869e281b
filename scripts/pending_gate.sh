#!/bin/sh
# Runs one of the project's own checks. A failure passes only when signoff/pending lists the check's key (a key
# without a colon) with its reason; a listed check that passes fails, so that the row is removed.
set -u
key=$1
shift
pending=signoff/pending
listed=""
if [ -f "$pending" ]; then
  listed=$(awk -v key="$key" '$1 == key' "$pending")
fi
if "$@"; then
  if [ -n "$listed" ]; then
    echo "$key: passes but is still listed in $pending; remove the row"
    exit 1
  fi
  echo "$key: PASS"
  exit 0
fi
if [ -n "$listed" ]; then
  echo "$key: FAIL, listed as open: $listed"
  exit 0
fi
echo "$key: FAIL"
exit 1
