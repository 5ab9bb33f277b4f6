#!/usr/bin/env bash
# Integration checks, from the repository's root: function checks of both
# levels in the background while the flow runs at full size, the checks on the
# placed levels, then the top routed too and the checks on both final layouts.
set -u
out=build/ci
mkdir -p "$out"
threads=${THREADS:-4}
summary="$out/summary.txt"
: > "$summary"

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))s" | tee -a "$summary"
  else
    echo "FAIL $name $((SECONDS - start))s" | tee -a "$summary"
    tail -25 "$out/$name.log" | sed 's/^/  /'
  fi
}

# Function checks: lock, design, bench and mutants of each level
function_checks() {
  run_step function-rfc signoff run signoff/rfc.toml --only lock,design,bench,coverage,mutants --out "$out/function-rfc"
  run_step function-lane signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants --out "$out/function-lane"
}
function_checks &
function_pid=$!

# Flow at full size, then the checks on its results. The layout stages run at the thread
# count that flow/threads.mk pins, whatever THREADS says. The top reads the lane's final
# views, so the lane is routed here.
run_step flow make ci-flow THREADS="$threads"
run_step check-floorplan-lane make check-lane THREADS="$threads"
run_step check-floorplan-rfc make check-rfc THREADS="$threads"
run_step check-flow-lane make check-flow-lane THREADS="$threads"
run_step check-flow-rfc make check-flow-rfc THREADS="$threads"
run_step check-taps python3 scripts/check_taps.py signoff/rfc.toml build/rfc/power_taps.txt
run_step early-lane make early-lane THREADS="$threads"
run_step early-rfc make early-rfc THREADS="$threads"
run_step equivalence-lane make equivalence-lane THREADS="$threads"
run_step equivalence-rfc make equivalence-rfc THREADS="$threads"
run_step four-state-rtl make four-state-rtl
run_step bench-all sh tb/run.sh
run_step reset-split make reset-split
run_step reset-split-before make reset-split-before
run_step edge-ranges make edge-ranges
run_step edge-ranges-damaged make edge-ranges-damaged

# Both levels through clock tree, global and detailed route, fill and GDS (the
# lane is routed by ci-flow already, since the top reads its final views). Each
# level's configuration lets its open global-route item through, and the stage
# checks judge the figures against signoff/pending.
run_step route-rfc make final-rfc THREADS="$threads"
for level in lane rfc; do
  run_step check-grt-$level python3 scripts/check_stage.py build/$level/grt_summary.txt flow-$level-grt signoff/pending
  run_step check-route-$level python3 scripts/check_stage.py build/$level/final_summary.txt flow-$level-final signoff/pending
  run_step trunks-$level make trunks-$level THREADS="$threads"
  run_step spares-$level make spares-$level
done
run_step trunks-cases make trunks-test-lane THREADS="$threads"
run_step spares-cases make spares-cases
run_step equivalence-final-lane make equivalence-final-lane THREADS="$threads"
run_step equivalence-final-rfc make equivalence-final-rfc THREADS="$threads"

# A metal-only fix on the routed lane: an inverter pair from the nearest spare cluster on one
# net, which sign-off's frozen check (base layers kept) and equivalence check must pass, and
# the edit lists that the stage must refuse
run_step metal-only-lane bash -c "python3 tests/cases/metal_only/make_inverter_pair.py --def build/lane/final.def \
  --net 'u_resampler.g_unit\[3\].u_filter.outer_right_q\[7\]' --out build/lane/metal_only_edits.list \
  && make -f tools/metal_only.mk metal-only-lane METAL_ONLY_EDITS=build/lane/metal_only_edits.list"
run_step metal-only-signoff signoff run signoff/lane_metal_only.toml --only frozen,equiv --out "$out/metal-only"
run_step metal-only-cases make -f tools/metal_only.mk metal-only-cases-lane

# Hand-off views of both levels and their read-back, with the top built here. The tap
# table needs a whole sign-off run's drop results, which CI has none of, so it is left
# out here and the manifest says so.
run_step handoff make handoff HANDOFF_WITH_TAPS=0 THREADS="$threads"
run_step handoff-cases make handoff-test THREADS="$threads"

# The goals: the bench's figures, the outline that the placement check measures and the
# period that the slack check reads
run_step goals-lane signoff run signoff/lane.toml --only placement,slack,goals --out "$out/goals-lane"
run_step goals-rfc signoff run signoff/rfc.toml --only bench,placement,slack,goals --out "$out/goals-rfc"

# Checks on the final netlists and parasitics
run_step scan-shift-lane make scan-shift-lane
run_step scan-shift-rfc make scan-shift-rfc
run_step scan-shift-damaged make scan-shift-damaged
run_step four-state-final make four-state-final
run_step flat-timing make flat-timing THREADS="$threads"
run_step flat-skew make flat-skew THREADS="$threads"
run_step flat-clock-parts make flat-clock-parts THREADS="$threads"
run_step flat-cases make flat-bad-input THREADS="$threads"
run_step supply-cases make supply-cases
run_step exit-report-cases make exit-report-cases

wait "$function_pid"

passed=$(grep -c '^pass' "$summary")
failed=$(grep -c '^FAIL' "$summary")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
