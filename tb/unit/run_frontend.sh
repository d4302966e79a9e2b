#!/usr/bin/env bash
# =============================================================================
# run_frontend.sh  frontend_tb against fresh reference-model vectors
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cells=${FLOW_HOME:?FLOW_HOME not set}/platforms/asap7/verilog/stdcell
work=$(mktemp -d /tmp/frontend_tb.XXXXXX)
trap 'rm -rf "$work"' EXIT

python3 "$root/tb/unit/frontend_vectors.py" "$work/vectors" "${1:-1}"

iverilog -g2005 -s frontend_tb -o "$work/sim.vvp" \
    "$root/tb/unit/frontend_tb.v" \
    "$root/tb/unit/icg_model.v" \
    "$root/tb/macros/fakeregfile_32x46.v" \
    "$root"/rtl/{rstgen,sync_reset,clkgen,clock_gate,adc_if,mixer,pack_d2,hb1,pack_d4,hb2,hb3,dec4,dec5,sram_2p_32x46}.v \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" 2>&1 | { grep -v 'sorry: ifnone' || true; }

timeout 900 vvp -n "$work/sim.vvp" "+vectors=$work/vectors" > "$work/sim.log"
cat "$work/sim.log"
grep -q '^frontend_tb PASS$' "$work/sim.log"
