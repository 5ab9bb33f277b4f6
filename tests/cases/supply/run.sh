#!/usr/bin/env bash
# Runs the supply script on each small case and compares its exit status with cases.txt
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${SUPPLY_CASES_OUT:-$root/build/supply/cases}
mkdir -p "$out"
passed=0
failed=0

# Options in cases.txt name their files relative to this folder.
cd "$here"

while read -r name folder expected options; do
  case "$name" in ''|'#'*) continue ;; esac
  python3 "$root/scripts/supply.py" --run "$here/$folder" --def "$here/grid.def" \
    --tech-lef "$here/tech.lef" --fill-mw 0 --out "$out/$name" $options >"$out/$name.log" 2>&1
  status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "ok   $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, $expected expected"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done <"$here/cases.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
