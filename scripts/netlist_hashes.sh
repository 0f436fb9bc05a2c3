#!/usr/bin/env bash
set -uo pipefail

list=$1     # as sha256sum writes it, with names relative to the folder
folder=$2
shift 2     # the netlists to compare

if [ ! -s "$list" ]; then
  echo "netlists: no list $list"
  exit 1
fi

# Every line a comment or an entry
unread=$(grep -n -v -E -e '^#' -e '^[0-9a-f]{64}  [^ ]+$' "$list")
if [ -n "$unread" ]; then
  echo "netlists: lines of $list that are not entries:"
  echo "$unread"
  exit 1
fi

passed=0
failed=0
for netlist in "$@"; do
  recorded=$(awk -v name="$netlist" '$1 !~ /^#/ && $2 == name { print $1 }' "$list")
  if [ -z "$recorded" ]; then
    echo "$netlist: FAILS, no entry in $list"
    failed=$((failed + 1))
    continue
  fi
  if [ "$(wc -l <<< "$recorded")" -ne 1 ]; then
    echo "$netlist: FAILS, $(wc -l <<< "$recorded") entries in $list"
    failed=$((failed + 1))
    continue
  fi
  if [ ! -f "$folder/$netlist" ]; then
    echo "$netlist: FAILS, no $folder/$netlist"
    failed=$((failed + 1))
    continue
  fi
  built=$(sha256sum < "$folder/$netlist" | cut -d ' ' -f 1)
  if [ "$built" != "$recorded" ]; then
    echo "$netlist: FAILS, sha256 $built where the list has $recorded"
    failed=$((failed + 1))
  else
    echo "$netlist: passes, sha256 $built"
    passed=$((passed + 1))
  fi
done

echo "netlists: $passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -gt 0
