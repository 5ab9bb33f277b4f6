#!/usr/bin/env bash
# Spare cell check on the generated cases, each with the exit status and the line it must give
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
status=0

if ! python3 "$here/make_cases.py" "$work"; then
  echo "FAIL cases not written"
  exit 1
fi

# $1 case, $2 status expected, $3 line expected in the output
check() {
  local name=$1 expected=$2 text=$3 output got
  output=$(python3 "$root/scripts/spare_cells.py" --def "$work/$name.def" --level case \
    --list "$work/$name.csv" 2>&1)
  got=$?
  if [ "$got" -eq "$expected" ] && grep -qF -- "$text" <<< "$output"; then
    echo "pass $name: exit $got, $(grep -F -m1 -- "$text" <<< "$output")"
  else
    echo "FAIL $name: exit $got (expected $expected), no line with '$text', output:"
    sed 's/^/  /' <<< "$output"
    status=1
  fi
}

check good 0 "pass  every register within 150 um of each cell of the mix"
check far 1 "register u_core.far_q at (760.00, 247.59) is 275.5 um from the nearest mux2_1 spare"
check no_xor 1 "cluster 001 holds 0 xor2_1 of 1"
check truncated 2 "truncated.def: no END COMPONENTS"
check no_spares 1 "no spare instances (spare_*)"
check share_high 1 "spare share 3.00 % is above 2 %"
check garbled 2 "garbled.def:13: cannot read the placement of u_core.broken"

# The good case's hand-off list holds every spare, ties included.
rows=$(($(wc -l < "$work/good.csv") - 1))
if [ "$rows" -eq 120 ] && head -1 "$work/good.csv" | grep -qx "level,instance,cell,x_um,y_um,orientation"; then
  echo "pass list: $rows spares"
else
  echo "FAIL list: $rows spares, 120 expected"
  status=1
fi
exit $status
