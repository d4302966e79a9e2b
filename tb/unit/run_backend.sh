#!/bin/bash
# =============================================================================
# run_backend.sh  runs the bkest, lms, chf and farrow unit benches
# =============================================================================
# Usage: tb/unit/run_backend.sh [SEED]
# Vectors are written from the reference model into a scratch folder, which
# is removed afterwards. Any bench that does not print its PASS line fails.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
work=$(mktemp -d "${TMPDIR:-/tmp}/backend.XXXXXX")
trap 'rm -rf "$work"' EXIT

for tool in python3 iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL run_backend: $tool not found"
        exit 1
    fi
done

if ! python3 "$root/tb/unit/backend_vectors.py" "$work/vectors" "$seed"; then
    echo "FAIL run_backend: vector generation"
    exit 1
fi

rtl="$root/rtl"
macros="$root/tb/macros"
status=0

run_bench() {
    local bench=$1
    local vectors=$2
    shift 2
    if ! iverilog -g2005 -o "$work/$bench.vvp" -P "$bench.VECTORS=\"$vectors\"" \
            "$root/tb/unit/$bench.v" "$@" > "$work/$bench.build.log" 2>&1; then
        cat "$work/$bench.build.log"
        echo "FAIL $bench: build"
        status=1
        return
    fi
    timeout 600 vvp -n "$work/$bench.vvp" > "$work/$bench.log" 2>&1
    grep -v "^WARNING" "$work/$bench.log" | grep -v "\$finish called"
    if ! grep -q "^PASS $bench" "$work/$bench.log"; then
        echo "FAIL $bench: no PASS line"
        status=1
    fi
}

run_bench cancel_tb "$work/vectors/cancel" \
    "$rtl/bkest.v" "$rtl/lms.v" "$rtl/sram_1p_128x64.v" "$macros/fakeram7_128x64.v"
run_bench chf_tb "$work/vectors/chf" \
    "$rtl/chf.v" "$rtl/chf_slice.v" "$rtl/sram_1p_64x21.v" "$rtl/sram_2p_32x46.v" \
    "$macros/fakeram7_64x21.v" "$macros/fakeregfile_32x46.v"
run_bench farrow_tb "$work/vectors/farrow" "$rtl/farrow.v"

exit $status
