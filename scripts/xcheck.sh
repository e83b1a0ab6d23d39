#!/usr/bin/env bash
# Four-state simulation of cfr_top in Icarus: no control output may be X or Z
# once both resets have acted. An optional argument names a folder whose files
# replace those of rtl/ with the same name.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl_override=${1:-}
out=build/xcheck
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/compile.log" "$out/sim.log"

verdict() {
  echo "$1"
  exit "$2"
}

for tool in python3 iverilog vvp; do
  command -v $tool >/dev/null || verdict "XCHECK FAIL: $tool not found" 1
done
[ -n "${FLOW_HOME:-}" ] || verdict "XCHECK FAIL: FLOW_HOME is not set" 1
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# design files
design_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
  verdict "XCHECK FAIL: design.json could not be read" 1
sources=()
for file in $design_files; do
  if [ -n "$rtl_override" ] && [ -f "$rtl_override/$(basename "$file")" ]; then
    file=$rtl_override/$(basename "$file")
  fi
  sources+=("$file")
done
for file in tb/cfr_xcheck_tb.sv "${sources[@]}" sim/fakeram_256x64.v sim/fakeram7_64x21.v "$cell_model"; do
  [ -f "$file" ] || verdict "XCHECK FAIL: missing $file" 1
done

# build and run
# Icarus leaves out the concurrent assertions that it cannot compile. The
# Verilator testbench checks them.
iverilog -g2012 -gsupported-assertions -s cfr_xcheck_tb -o "$out/xcheck.vvp" tb/cfr_xcheck_tb.sv "${sources[@]}" \
  sim/fakeram_256x64.v sim/fakeram7_64x21.v "$cell_model" >"$out/compile.log" 2>&1 ||
  verdict "XCHECK FAIL: compile error, see $out/compile.log" 1

timeout 900 vvp -n "$out/xcheck.vvp" >"$out/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && verdict "XCHECK FAIL: simulation timed out, see $out/sim.log" 1
line=$(grep -E '^XCHECK (PASS|FAIL)' "$out/sim.log" | tail -n 1)
[ -n "$line" ] || verdict "XCHECK FAIL: no verdict from the simulation (exit $status), see $out/sim.log" 1
case $line in
  "XCHECK PASS"*)
    [ $status -eq 0 ] || verdict "XCHECK FAIL: vvp exited with $status, see $out/sim.log" 1
    verdict "$line" 0 ;;
esac
verdict "$line" 1
