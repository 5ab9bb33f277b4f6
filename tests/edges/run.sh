#!/bin/sh
# Runs the edge testbenches in the simulator command given as arguments. With --damaged it runs
# them on copies of the RTL with one width narrowed instead, and passes only if each copy fails.
cd "$(dirname "$0")/../.." || exit 1
damaged=0
if [ "$1" = "--damaged" ]; then
  damaged=1
  shift
fi
if [ $# -eq 0 ]; then
  echo "usage: tests/edges/run.sh [--damaged] SIMULATOR-COMMAND..."
  exit 2
fi
out=build/edges
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out/damaged"

# Sources of each testbench
sources() {
  case $1 in
    resampler)
      echo -DFUNCTIONAL "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
      echo tb/cells/sg13g2_slgcp_1.sv rtl/common/rfc_pkg.sv rtl/common/rfc_clock_gate.sv rtl/common/rfc_sram_2p_256x32.sv
      echo rtl/lane/rfc_coefficient_row.sv rtl/lane/rfc_column_filter.sv rtl/lane/rfc_line_buffer.sv
      echo rtl/lane/rfc_resample_setup.sv rtl/lane/rfc_resample_walker.sv rtl/lane/rfc_resample_window.sv
      echo rtl/lane/rfc_result_output.sv rtl/lane/rfc_resampler.sv tests/edges/resampler_edges_tb.sv ;;
    setup)
      echo tb/cells/sg13g2_slgcp_1.sv rtl/common/rfc_pkg.sv rtl/common/rfc_clock_gate.sv
      echo rtl/lane/rfc_coefficient_row.sv rtl/lane/rfc_resample_setup.sv tests/edges/setup_exhaustive_tb.sv ;;
    front)
      echo tb/cells/sg13g2_slgcp_1.sv rtl/common/rfc_pkg.sv rtl/common/rfc_clock_gate.sv
      echo rtl/top/rfc_footprint_mapper.sv rtl/top/rfc_block_sequencer.sv rtl/top/rfc_lane_dispatcher.sv
      echo tests/edges/front_edges_tb.sv ;;
  esac
}

top() {
  case $1 in
    resampler) echo resampler_edges_tb ;;
    setup) echo setup_exhaustive_tb ;;
    front) echo front_edges_tb ;;
  esac
}

# run NAME BENCH FILE COPY SIMULATOR...: the bench with COPY in place of FILE (- for none);
# prints the simulator's exit code and the bench's closing line
run() {
  name=$1
  bench=$2
  file=$3
  copy=$4
  shift 4
  sources "$bench" | tr ' ' '\n' | sed "s#^$file\$#$copy#" > "$out/$name.f"
  "$@" -f "$out/$name.f" --top "$(top "$bench")" > "$out/$name.log" 2>&1
  code=$?
  summary=$(grep -E '^[a-z ]+: [0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
  echo "$code ${summary:-no summary}"
}

status=0
if [ $damaged -eq 0 ]; then
  for bench in setup resampler front; do
    result=$(run "$bench" "$bench" - - "$@")
    case "$result" in
      "0 "*" 0 failed") verdict=pass ;;
      *) verdict=FAIL; status=1 ;;
    esac
    printf '%-24s %-52s %s\n' "$bench" "${result#* }" "$verdict"
  done
  exit $status
fi

# Damaged copies: NAME BENCH FILE EXPRESSION
while read -r name bench file expression; do
  [ -z "$name" ] && continue
  copy=$out/damaged/$name.sv
  sed -e "$expression" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    printf '%-24s %-52s %s\n' "$name" "the damage did not apply to $file" FAIL
    status=1
    continue
  fi
  result=$(run "$name" "$bench" "$file" "$copy" "$@")
  case "$result" in
    0\ *|*" 0 failed"|*"no summary") verdict=FAIL; status=1 ;;
    *) verdict="pass (fails as it must)" ;;
  esac
  printf '%-24s %-52s %s\n' "$name" "${result#* }" "$verdict"
done <<'DAMAGES'
right_distance_16 setup rtl/lane/rfc_resample_setup.sv s/logic signed \[16:0\] right_distance;/logic signed [15:0] right_distance;/
right_distance_16_lane resampler rtl/lane/rfc_resample_setup.sv s/logic signed \[16:0\] right_distance;/logic signed [15:0] right_distance;/
advance_12 resampler rtl/lane/rfc_resample_walker.sv s/({2'b00, row_q\[11:0\]} <= {last_block_row_q, 2'b10})/(row_q[11:0] <= 12'({last_block_row_q, 2'b10}))/
position_high_16 front rtl/top/rfc_footprint_mapper.sv s/logic signed \[16:0\] position_high_next \[4\];/logic signed [15:0] position_high_next [4];/
multiplier_8 front rtl/top/rfc_footprint_mapper.sv s/logic \[11:0\] multiplier;/logic [7:0]  multiplier;/
x0_16 front rtl/top/rfc_lane_dispatcher.sv s/17'(signed'(record_head.x)) + 17'(/16'(signed'(record_head.x)) + 16'(/
DAMAGES
exit $status
