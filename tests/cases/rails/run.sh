#!/usr/bin/env bash
# Runs scripts/rail_solve.py on each small netlist and compares its exit status and figures
# with cases.txt
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${RAILS_CASES_OUT:-$root/build/supply/rails_cases}
mkdir -p "$out"
passed=0
failed=0
cd "$here"

while read -r name netlist blocks expected rest; do
  case "$name" in ''|'#'*) continue ;; esac
  options=()
  checks=()
  set -- $rest
  while [ $# -gt 0 ]; do
    case "$1" in
      --*) options+=("$1" "$2"); shift 2 ;;
      *=*) checks+=("$1"); shift ;;
      *) echo "FAIL $name: unread word $1 in cases.txt"; failed=$((failed + 1)); continue 2 ;;
    esac
  done
  rm -rf "$out/$name"
  python3 "$root/scripts/rail_solve.py" --spice "$netlist" --blocks "$blocks" --net VDD \
    --out "$out/$name" "${options[@]}" >"$out/$name.log" 2>&1
  status=$?
  if [ "$status" -ne "$expected" ]; then
    echo "FAIL $name: exit $status, $expected expected"
    tail -3 "$out/$name.log"
    failed=$((failed + 1))
    continue
  fi
  bad=""
  for check in "${checks[@]}"; do
    key=${check%%=*}
    want=${check#*=}
    if ! python3 - "$out/$name/VDD.solve.json" "$key" "$want" <<'PY'
import json, sys
figures = json.load(open(sys.argv[1]))
got, want = figures[sys.argv[2]], float(sys.argv[3])
sys.exit(0 if abs(got - want) <= 1e-3 * abs(want) + 1e-12 else 1)
PY
    then
      bad="$bad $key"
    fi
  done
  if [ -n "$bad" ]; then
    echo "FAIL $name: figures off:$bad"
    failed=$((failed + 1))
  else
    echo "ok   $name (exit $status${checks:+, ${#checks[@]} figures})"
    passed=$((passed + 1))
  fi
done <"$here/cases.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
