#!/usr/bin/env bash
# Reset crossing listing on rdc_pair, each run with the status and the line it must give
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# $1 run name, $2 status expected, $3 line expected in the output, then the script's own options
check() {
  local name=$1 expected=$2 text=$3 output got
  shift 3
  output=$(python3 "$root/scripts/reset_crossings.py" --source "$here" --files files.f --top rdc_pair --no-kit \
    --root rst_a_n=a --root rst_b_n=b --out "$work/$name" "$@" 2>&1)
  got=$?
  if [ "$got" -eq "$expected" ] && grep -qF -- "$text" <<< "$output"; then
    echo "pass $name: exit $got, $(grep -F -m1 -- "$text" <<< "$output")"
  else
    echo "FAIL $name: exit $got (expected $expected), no line with '$text', output:"
    sed 's/^/  /' <<< "$output"
    status=1
  fi
}

check functional 0 "crossings as expected: 1" --expect "$here/expected.tsv"
# In scan mode both flops take rst_a_n, so the crossing is gone and must be missed.
check scan-mode 1 "missing crossing: source_q | target_q" --tie test_mode=1 --expect "$here/expected.tsv"
check none-expected 1 "unexpected crossing: source_q | target_q" --expect "$here/expected_none.tsv"
exit $status
