#!/usr/bin/env bash
# Exit report on a small build that passes, then on broken copies of it, each with the status it must give
#
# The good build's layout records (*.inputs, sha256sum's format, which has no room for a header) were
# written by hand from each record's own folder under good/build, as the producers write them:
#   flat:  sha256sum ../rfc/final.v ../rfc/final.spef ../lane/final.v ../lane/final.spef > skew_CORNER.txt.inputs
#   lane:  sha256sum final.odb final.spef > rfc_lane_CORNER_latency.txt.inputs
#   lane, rfc:  sha256sum final.odb > clock_trunks.txt.inputs
# Write them again in the same way after changing a layout file of the case.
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
check changed-spef 2 "made from another build/rfc/final.spef" "echo changed >> build/rfc/final.spef"
check changed-lane-db 2 "rfc_lane_slow_latency.txt was made from another build/lane/final.odb" \
  "echo changed >> build/lane/final.odb"
# A rebuild that gives the same files, years after the reports were written, changes nothing.
check same-layout 0 "every criterion met or open" \
  "touch -d '2000-01-01' build/flat/* build/{lane,rfc}/*.txt*; for file in build/{lane,rfc}/final.*; do cp \$file x; mv x \$file; done"
check missing-record 2 "no record of the layout it read" "rm build/lane/rfc_lane_slow_latency.txt.inputs"
check record-without-spef 2 "no digest of build/rfc/final.spef" "sed -i '/final.spef/d' build/flat/skew_fast.txt.inputs"
check bad-record 2 "clock_trunks.txt.inputs:2: not 'sha256  path'" "echo 'final.odb' >> build/rfc/clock_trunks.txt.inputs"
check other-def 2 "read another build/rfc/final.def" "echo changed >> build/rfc/final.def"
check over-limit 1 "not met: supply-ir-vdd" "sed -i 's/^drop_VDD_pct .*/drop_VDD_pct 1.9/' build/supply/rfc/summary.txt"
check rails-over 1 "not met: supply-ir-vdd" "echo 'drop_VDD_rails_pct 1.9' >> build/supply/rfc/summary.txt"
check open-item 0 "open (supply-ir-vdd)" "sed -i 's/^drop_VDD_pct .*/drop_VDD_pct 1.9/' build/supply/rfc/summary.txt; echo 'supply-ir-vdd case' > pending"
exit $status
