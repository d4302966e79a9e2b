#!/usr/bin/env bash
# =============================================================================
# run_clocks.sh  clocks_tb with the kit's clock-gate model
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell
work=$(mktemp -d /tmp/clocks_tb.XXXXXX)
trap 'rm -rf "$work"' EXIT

iverilog -g2005 -s clocks_tb -o "$work/sim.vvp" \
    "$root/tb/unit/clocks_tb.v" \
    "$root/tb/unit/icg_model.v" \
    "$root"/rtl/{rstgen,sync_reset,clkgen,clock_gate}.v \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" 2>&1 | { grep -v 'sorry: ifnone' || true; }

timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log"
cat "$work/sim.log"
grep -q '^clocks_tb PASS$' "$work/sim.log"
