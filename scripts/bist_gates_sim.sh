#!/usr/bin/env bash
# ==========================================================================
# bist_gates_sim.sh
# BIST of all macros on the final netlists of both levels
# ==========================================================================

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_ROOT:-$repo/build}
work=${BIST_SIM_DIR:-$build/checks/bist_gates}
threads=${THREADS:-4}
time_limit=${BIST_SIM_TIMEOUT:-3600}

top_netlist=${TOP_NETLIST:-$build/rob_top/final.v}
partition_netlist=${PARTITION_NETLIST:-$build/rob_partition/final.v}
cell_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# One stuck read bit in bank 5 of partition 2, which BIST_BANKS reports as
# bit 8p+b. A star stands for the netlist's renaming between the parts.
fault=${BIST_FAULT:-u_partition2*gen_bank5*u_macro:17:1}
fault_banks=${BIST_FAULT_BANKS:-00200000}
fault_tables=${BIST_FAULT_TABLES:-0}

fail() {
  echo "BIST GATES FAIL: $*"
  exit 1
}

for file in "$top_netlist" "$partition_netlist" "$repo/tb/bist_gates_tb.sv"; do
  [[ -f $file ]] || fail "no $file"
done
for tool in verilator timeout; do
  command -v $tool >/dev/null || fail "no $tool"
done
mkdir -p "$work"

# ==========================================================================
# Cell models
# ==========================================================================

# The kit's combinational models are written for RVT only. The other
# flavours have the same functions, so their models are the RVT ones under
# the flavour's suffix.
kit_models=()
for group in AO INVBUF OA SIMPLE; do
  model=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_TT_*.v 2>/dev/null | head -1)
  [[ -n $model ]] || fail "no $group model in $cell_dir"
  kit_models+=("$model")
done
for suffix in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${suffix}/g" "${kit_models[@]}" > "$work/cells_$suffix.v"
done

# The kit's sequential models are built on UDP tables, which Verilator
# does not read, so the flops, latches and clock gates in use are written
# here from the same functions. Physical cells have no logic.
{
  for suffix in R L SL; do
    for drive in 1 2 3 4; do
      cat <<EOF
module SDFHx${drive}_ASAP7_75t_${suffix} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
    done
    for drive in 1 2 3; do
      cat <<EOF
module DLLx${drive}_ASAP7_75t_${suffix} (output reg Q, input D, input CLK);
  always @* if (!CLK) Q = D;
endmodule
EOF
    done
    for drive in 1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC; do
      cat <<EOF
module ICGx${drive}_ASAP7_75t_${suffix} (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
    done
    for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
      echo "module ${cell}_ASAP7_75t_${suffix} (); endmodule"
    done
  done
} > "$work/cells_sequential.v"

# ==========================================================================
# Build
# ==========================================================================

# The C++ is compiled at -O0: the run takes far less time than the compile
# of the optimised model.
start=$SECONDS
timeout "$time_limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
  -CFLAGS -O0 --top-module bist_gates_tb --Mdir "$work/obj" -o bist_gates_tb \
  "$repo/tb/bist_gates_tb.sv" "$top_netlist" "$partition_netlist" \
  -I"$repo/rtl/macros" "$repo"/rtl/macros/*.v "${kit_models[@]}" "$work/cells_L.v" "$work/cells_SL.v" \
  "$work/cells_sequential.v" \
  > "$work/build.log" 2>&1 || fail "verilator build, see $work/build.log"
built=$SECONDS
echo "build $((built - start)) s"

# ==========================================================================
# Runs
# ==========================================================================

# $1 name, then plusargs. The log must end in a pass, and a run with a
# fault must show that the fault reached exactly one macro model.
run() {
  local name=$1
  shift
  local log=$work/run_$name.log
  local remaining=$((time_limit - (SECONDS - start)))
  ((remaining > 0)) || fail "no time left for run $name"
  local status=0
  local began=$SECONDS
  timeout "$remaining" "$work/obj/bist_gates_tb" "$@" > "$log" 2>&1 || status=$?
  echo "run $name: $((SECONDS - began)) s, $*"
  grep -E 'stuck at|BIST done|^(ID|STATUS|BIST_BANKS|BIST_TABLES) |^FAIL|BIST GATES' "$log" | sed 's/^/  /'
  ((status == 0)) || fail "run $name stopped with status $status, see $log"
  grep -q "^BIST GATES PASS$" "$log" || fail "run $name, see $log"
}

run all_pass
if grep -q "stuck at" "$work/run_all_pass.log"; then
  fail "a fault is injected in the run without one"
fi

run one_fault "+macro_fault=$fault" "+expect_banks=$fault_banks" "+expect_tables=$fault_tables"
injected=$(grep -c "stuck at" "$work/run_one_fault.log" || true)
((injected == 1)) || fail "the fault $fault reached $injected macro models, not one"

echo "BIST GATES PASS"
