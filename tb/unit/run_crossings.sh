#!/usr/bin/env bash
# =============================================================================
# run_crossings.sh  unit benches of retune, out_fifo and axi_regs
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNIT_BUILD:-$root/build/rtl_units}
seeds=${UNIT_SEEDS:-"1 2 3"}
command -v verilator >/dev/null || { echo "UNIT FAIL: verilator not found"; exit 1; }
mkdir -p "$work"
cd "$root"

# -----------------------------------------------------------------------------
# Benches and their design files
# -----------------------------------------------------------------------------
declare -A sources
sources[retune]="rtl/retune.v rtl/hop_capture.v rtl/sram_1p_128x64.v tb/macros/fakeram7_128x64.v"
sources[out_fifo]="rtl/out_fifo.v"
sources[axi_regs]="rtl/axi_regs.v rtl/axi_regs_d4.v"

declare -A plusargs
plusargs[retune]="+late_sync"
plusargs[out_fifo]=""
plusargs[axi_regs]=""

failed=0

# one run: its last line must be the pass line
check() {
    local log=$1 unit=$2
    if [ "$(tail -n 1 "$log")" != "UNIT PASS $unit" ]; then
        echo "FAIL  $unit ($log)"
        grep -m 5 -E "ERROR|UNIT" "$log" || true
        failed=1
    else
        echo "PASS  $unit ($log)"
    fi
}

# -----------------------------------------------------------------------------
# Build and run, with the project's synchronizer and with random late capture
# -----------------------------------------------------------------------------
for unit in retune out_fifo axi_regs; do
    for sync in exact random; do
        if [ "$sync" = exact ]; then
            model=rtl/sync_2ff.v
        else
            model=tb/unit/sync_2ff_random.v
        fi
        dir=$work/$unit.$sync
        verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module "${unit}_tb" \
            -Mdir "$dir" "tb/unit/${unit}_tb.sv" ${sources[$unit]} "$model" > "$dir.build.log" 2>&1 \
            || { echo "FAIL  $unit: build, see $dir.build.log"; failed=1; continue; }
        if [ "$sync" = exact ]; then
            "$dir/V${unit}_tb" +verilator+seed+1 | grep -v '^- ' > "$dir.log" || true
            check "$dir.log" "$unit"
        else
            for seed in $seeds; do
                "$dir/V${unit}_tb" ${plusargs[$unit]} +verilator+seed+$seed | grep -v '^- ' > "$dir.$seed.log" || true
                check "$dir.$seed.log" "$unit"
            done
        fi
    done
done

# -----------------------------------------------------------------------------
# Register file with four channel-filter slices
# -----------------------------------------------------------------------------
dir=$work/axi_regs.slices4
if verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module axi_regs_tb -GCF_MACS=4 \
        -Mdir "$dir" tb/unit/axi_regs_tb.sv ${sources[axi_regs]} rtl/sync_2ff.v > "$dir.build.log" 2>&1; then
    "$dir/Vaxi_regs_tb" +verilator+seed+1 | grep -v '^- ' > "$dir.log" || true
    check "$dir.log" axi_regs
else
    echo "FAIL  axi_regs: build, see $dir.build.log"
    failed=1
fi

exit $failed
