#!/usr/bin/env bash
# ==========================================================================
# reset_x_check.sh
# Four-state reset simulation of rob_top in Icarus
# ==========================================================================
#
# Usage: scripts/reset_x_check.sh [--root DIR] [--out DIR]
#
# Icarus does not elaborate the RTL's SystemVerilog, so Yosys (read_slang)
# elaborates it first and writes it as plain Verilog, with processes and
# resets kept as written. The macro models are simulated as they are.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --out)  out=$2; shift 2 ;;
    *)      echo "reset_x_check: unknown argument $1" >&2; exit 2 ;;
  esac
done
out=${out:-$root/build/reset_x}
mkdir -p "$out"

die() { echo "reset_x_check: FAIL: $*" >&2; exit 1; }

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || die "$tool not found"
done

# RTL list
mapfile -t files < <(python3 -c '
import json, sys
for f in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/" + f)
' "$root")
[ "${#files[@]}" -gt 0 ] || die "no RTL files in design.json"
for f in "${files[@]}"; do
  [ -f "$f" ] || die "missing $f"
done
macros=("$root"/rtl/macros/*.v)
[ -f "${macros[0]}" ] || die "no macro models in $root/rtl/macros"

# Port stubs of the macro models for elaboration, since the models use
# SystemVerilog that the Verilog frontend does not read
stubs=()
for model in "${macros[@]}"; do
  stub="$out/$(basename "$model" .v)_stub.v"
  awk '/^module/ {keep = 1} keep && !header {print} keep && /^ *\);/ {header = 1; next}
       header && /^ *(input|output)/ {print} END {print "endmodule"}' "$model" > "$stub"
  stubs+=("$stub")
done

# elaboration
yosys -q -l "$out/yosys.log" -p "read_verilog -lib ${stubs[*]}; read_slang ${files[*]} --top rob_top; \
  hierarchy -top rob_top; proc; opt_clean; write_verilog -noattr $out/rob_top_rtl.v" \
  > /dev/null 2>&1 || die "yosys elaboration failed (see $out/yosys.log)"

# simulation
iverilog -g2012 -I "$root/rtl/macros" -o "$out/reset_x.vvp" -s reset_x_tb "$root/tb/reset_x_tb.sv" "${macros[@]}" "$out/rob_top_rtl.v" \
  > "$out/compile.log" 2>&1 || die "iverilog failed (see $out/compile.log)"
timeout 300 vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1 || die "vvp failed or timed out (see $out/reset_x.log)"
grep -v '\$finish' "$out/reset_x.log" | tail -4
[ "$(grep -v '\$finish' "$out/reset_x.log" | tail -n 1)" = "RESET_X PASS" ] || die "see $out/reset_x.log"
