#!/usr/bin/env bash
# Exit report on a small build that passes, then on broken copies of it, each with the status it must give
set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# $1 case name, $2 status expected, $3 text expected in the output or the page, $4 change to the copy
check() {
  local name=$1 expected=$2 text=$3 change=$4
  rm -rf "$work/case"
  cp -r "$here/good" "$work/case"
  # Layout files older than the reports that read them, as a build leaves them
  touch -d '2000-01-01' "$work"/case/build/{lane,rfc}/final.*
  (cd "$work/case" && eval "$change")
  local output got
  output=$(cd "$work/case" && python3 "$repo/scripts/exit_report.py" --repo "$repo" --build build \
    --limits limits.toml --pending pending --design design.json --lane-design lane.json \
    --out "$work/case/signoff.rst" 2>&1)
  got=$?
  [ -f "$work/case/signoff.rst" ] && output+=$'\n'$(cat "$work/case/signoff.rst")
  if [ "$got" -eq "$expected" ] && grep -qF -- "$text" <<< "$output"; then
    echo "pass $name: exit $got, $(grep -F -m1 -- "$text" <<< "$output")"
  else
    echo "FAIL $name: exit $got (expected $expected), output:"
    sed 's/^/  /' <<< "$output"
    status=1
  fi
}

check good 0 "every criterion met or open" ":"
check missing-field 2 "no drop_VSS_pct" "cp '$here/bad_summary.txt' build/supply/rfc/summary.txt"
check missing-file 2 "missing input build/flat/skew_typ.txt" "rm build/flat/skew_typ.txt"
check zero-drop 2 "drop_VDD_pct is 0" "sed -i 's/^drop_VDD_pct .*/drop_VDD_pct 0/' build/supply/lane/summary.txt"
check stale-flat 2 "is older than" "touch -d '2001-01-01' build/flat/*; touch build/rfc/final.spef"
check other-def 2 "read another build/rfc/final.def" "echo changed >> build/rfc/final.def; touch -d '2000-01-01' build/rfc/final.def"
check over-limit 1 "not met: supply-ir-vdd" "sed -i 's/^drop_VDD_pct .*/drop_VDD_pct 1.9/' build/supply/rfc/summary.txt"
check rails-over 1 "not met: supply-ir-vdd" "echo 'drop_VDD_rails_pct 1.9' >> build/supply/rfc/summary.txt"
check open-item 0 "open (supply-ir-vdd)" "sed -i 's/^drop_VDD_pct .*/drop_VDD_pct 1.9/' build/supply/rfc/summary.txt; echo 'supply-ir-vdd case' > pending"
exit $status
