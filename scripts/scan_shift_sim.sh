#!/usr/bin/env bash
# ==========================================================================
# scan_shift_sim.sh
# Shift simulation of the stitched netlists of both levels
# ==========================================================================

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_ROOT:-$repo/build}
work=${SCAN_SIM_DIR:-$build/scan/sim}
threads=${THREADS:-4}
time_limit=${SCAN_SIM_TIMEOUT:-900}
seed=${SCAN_SIM_SEED:-1}

top_netlist=${TOP_NETLIST:-$build/rob_top/5_scan.v}
partition_netlist=${PARTITION_NETLIST:-$build/rob_partition/5_scan.v}
top_record=${TOP_RECORD:-$build/rob_top/5_scan_chains.tsv}
partition_record=${PARTITION_RECORD:-$build/rob_partition/5_scan_chains.tsv}
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for file in "$top_netlist" "$partition_netlist" "$top_record" "$partition_record"; do
  [[ -f $file ]] || fail "no $file"
done
for tool in yosys verilator timeout; do
  command -v $tool >/dev/null || fail "no $tool"
done
mkdir -p "$work"

# ==========================================================================
# Cell models
# ==========================================================================

# Logic and flops come from the kit's Liberty functions. read_liberty skips
# the clock gate, which has only a state table, so its model is written
# here, and the tap cell has no logic at all.
libraries=()
for vt in RVT LVT SLVT; do
  libraries+=("$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz)
  libraries+=("$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib)
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  || fail "cell models"

{
  for suffix in R L SL; do
    cat <<EOF
module ICGx1_ASAP7_75t_${suffix} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @*
    if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
module TAPCELL_ASAP7_75t_${suffix} ();
endmodule
EOF
  done
} > "$work/cells_extra.v"

# ==========================================================================
# Chain lengths
# ==========================================================================

# Chain c is segment c mod 12 of its partition and its own top share.
awk -F'\t' '
  FNR == 1 { file++; next }
  file == 1 && $2 == "flop" { segment[$1]++ }
  file == 2 && $2 == "flop" { share[$1]++ }
  END {
    for (chain = 0; chain < 48; chain++) {
      if (!((chain % 12) in segment) || !(chain in share)) exit 1
      printf "%x\n", segment[chain % 12] + share[chain]
    }
  }' "$partition_record" "$top_record" > "$work/lengths.hex" || fail "incomplete chain records"

# ==========================================================================
# Build and run
# ==========================================================================

# The C++ is compiled at -O0, because the run takes seconds and the
# compile of the optimised model took minutes.
start=$SECONDS
timeout "$time_limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -CFLAGS -O0 \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  "$repo/tb/scan_shift_tb.sv" "$top_netlist" "$partition_netlist" \
  -I"$repo/rtl/macros" "$repo"/rtl/macros/*.v "$work/cells.v" "$work/cells_extra.v" \
  > "$work/build.log" 2>&1 || fail "verilator build, see $work/build.log"
built=$SECONDS

remaining=$((time_limit - (built - start)))
((remaining > 0)) || fail "no time left after the build"
status=0
timeout "$remaining" "$work/obj/scan_shift_tb" +lengths="$work/lengths.hex" +seed="$seed" \
  > "$work/run.log" 2>&1 || status=$?
echo "build $((built - start)) s, run $((SECONDS - built)) s"
grep -E 'mismatch|shifts of|SCAN SHIFT' "$work/run.log" | head -40
((status == 0)) || fail "simulation stopped with status $status"
grep -q "^SCAN SHIFT PASS$" "$work/run.log" && ! grep -q "SCAN SHIFT FAIL" "$work/run.log" || fail "see $work/run.log"
