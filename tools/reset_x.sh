#!/usr/bin/env bash
# four-state simulation of the top from an unknown start: no control output
# may be unknown after both resets; exits 1 otherwise
set -euo pipefail
work=$1
shift
mkdir -p "$work"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
{
  echo "$platform/verilog/fakeram_256x128.v"
  echo "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  for file in "$@"; do echo "$file"; done
} > "$work/files.f"
poppy sim -f "$work/files.f" --top reset_x_tb --seed 1 > "$work/sim.log" 2>&1 || { tail -20 "$work/sim.log"; exit 1; }
tail -3 "$work/sim.log"
grep -q "^RESET X PASS" "$work/sim.log"
