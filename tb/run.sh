#!/bin/sh
# Builds the top-level bench with Verilator under build/tb/ and runs every entry of tb/runs.txt
cd "$(dirname "$0")/.." || exit 1
out=build/tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

{
  echo -DFUNCTIONAL
  for model in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               RM_IHPSG13_2P_256x32_c2_bm_bist.v; do
    echo "$sram/$model"
  done
  echo tb/cells/sg13g2_slgcp_1.sv
  cat rtl/files.f tb/bench.f
} > "$out/files.f"

if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rfc_tb -f "$out/files.f" \
     -Mdir "$out/obj" -j 4 -o rfc_tb > "$out/build.log" 2>&1; then
  grep Error "$out/build.log"
  exit 1
fi

status=0
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  timeout 60 "$out/obj/rfc_tb" $args +period_ns=6.666 > "$out/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH' "$out/$name.log" | tail -1)
  printf '%-28s %-40s %5.2f s\n' "$name" "${verdict:-no verdict}" "$seconds"
  case "$verdict" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done < tb/runs.txt
exit $status
