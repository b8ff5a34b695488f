#!/usr/bin/env bash
# ==========================================================================
# run.sh : build and run the unit benches
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "unit: FAIL $*"
    exit 1
}

usage="usage: tb/unit/run.sh [--runs FILE] [--out DIR] [-j N]"
runs_file=tb/unit/runs.txt
out=build/unit
jobs=2
while [[ $# -gt 0 ]]; do
    case "$1" in
        --runs) runs_file=${2:?$usage}; shift 2 ;;
        --out)  out=${2:?$usage}; shift 2 ;;
        -j)     jobs=${2:?$usage}; shift 2 ;;
        *)      fail "unknown argument $1; $usage" ;;
    esac
done

# --------------------------------------------------------------------------
# Tools and sources
# --------------------------------------------------------------------------
for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
[[ -f $runs_file ]] || fail "missing $runs_file"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
core=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Top module and sources of each bench
declare -A top files
top[capture]=capture_tb
files[capture]="tb/unit/infra/capture_tb.sv rtl/eq_capture.sv rtl/eq_sample_bank.sv rtl/eq_sync.sv
    rtl/eq_reset_sync.sv rtl/eq_sram_256x48.sv $core $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
top[extrinsic]=extrinsic_tb
files[extrinsic]="tb/unit/infra/extrinsic_tb.sv rtl/eq_extrinsic.sv rtl/eq_reset_sync.sv rtl/eq_sram_512x32.sv
    $core $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
top[mbist]=mbist_tb
files[mbist]="tb/unit/infra/mbist_tb.sv rtl/eq_mbist.sv rtl/eq_sample_bank.sv rtl/eq_extrinsic.sv
    rtl/eq_param_bank.sv rtl/eq_reset_sync.sv rtl/eq_sram_256x48.sv rtl/eq_sram_512x32.sv rtl/eq_sram_64x64.sv
    rtl/eq_sram_256x64.sv $core tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v
    tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
top[front]=eq_front_tb
files[front]="tb/unit/front/eq_front_tb.sv rtl/eq_sram_64x64.sv rtl/eq_param_bank.sv rtl/eq_chest_training.sv
    rtl/eq_whiten_rotate.sv rtl/eq_whiten_rsqrt.sv rtl/eq_whiten.sv rtl/eq_chest.sv
    $core $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
top[trellis]=tb_eq_trellis
files[trellis]="tb/unit/trellis/tb_eq_trellis.sv rtl/eq_trellis.sv rtl/eq_trellis_lane.sv
    rtl/eq_trellis_forward.sv rtl/eq_trellis_backward.sv rtl/eq_sram_256x64.sv
    $core $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# One run a line: bench name, then its plusargs
mapfile -t runs < <(grep -v '^\s*\(#\|$\)' "$runs_file")
[[ ${#runs[@]} -gt 0 ]] || fail "no runs in $runs_file"
benches=()
for run in "${runs[@]}"; do
    bench=${run%% *}
    [[ -n ${top[$bench]:-} ]] || fail "unknown bench $bench in $runs_file"
    [[ " ${benches[*]} " == *" $bench "* ]] || benches+=("$bench")
done

# --------------------------------------------------------------------------
# Vectors and builds
# --------------------------------------------------------------------------
mkdir -p "$out"
start=$SECONDS
declare -A built
for bench in "${benches[@]}"; do
    case $bench in
        front)   python3 tb/unit/front/make_front_vectors.py build/front/vectors > "$out/front.vectors.log" 2>&1 ||
                     { tail -5 "$out/front.vectors.log"; fail "front vectors"; } ;;
        trellis) python3 tb/unit/trellis/make_vectors.py build/trellis > "$out/trellis.vectors.log" 2>&1 ||
                     { tail -5 "$out/trellis.vectors.log"; fail "trellis vectors"; } ;;
    esac

    # shellcheck disable=SC2086
    for file in ${files[$bench]}; do
        [[ -f $file ]] || fail "missing $file"
    done
    built[$bench]=0
    # shellcheck disable=SC2086
    if timeout 900 verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
            --top-module "${top[$bench]}" --Mdir "$out/$bench" -o "$bench" ${files[$bench]} \
            > "$out/$bench.build.log" 2>&1; then
        built[$bench]=1
    else
        grep -m 10 "%Error" "$out/$bench.build.log" || tail -10 "$out/$bench.build.log"
    fi
done
echo "unit: built ${benches[*]} in $((SECONDS - start)) s"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
# A run passes when the bench exits cleanly, prints no failure and ends on
# BENCH PASS ahead of the simulator's closing report. A bench that did not build, hangs or ends without a verdict
# fails.
results=$out/results.txt
: > "$results"
for run in "${runs[@]}"; do
    bench=${run%% *}
    args=$(sed 's/^[^ ]*//; s/^ *//' <<< "$run")
    name=$(sed 's/+vectors=[^ ]*//' <<< "$bench $args" | tr -s ' +=/' '_' | sed 's/_*$//')
    log=$out/$name.log
    if [[ ${built[$bench]} -ne 1 ]]; then
        echo "FAIL $name: build failed, see $out/$bench.build.log" | tee -a "$results"
        continue
    fi
    status=0
    # shellcheck disable=SC2086
    timeout 600 "$out/$bench/$bench" $args > "$log" 2>&1 || status=$?
    last=$(grep -v '^- \|^\s*$' "$log" | tail -1 || true)
    if [[ $status -eq 124 ]]; then
        echo "FAIL $name: no verdict after 600 s" | tee -a "$results"
    elif grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        echo "FAIL $name: $(grep -m 1 "BENCH FAIL\|%Error\|Assertion failed" "$log")" | tee -a "$results"
    elif [[ $status -ne 0 ]]; then
        echo "FAIL $name: exit status $status, see $log" | tee -a "$results"
    elif [[ $last != "BENCH PASS" ]]; then
        echo "FAIL $name: ends without BENCH PASS (${last:-empty log})" | tee -a "$results"
    else
        echo "PASS $name$(grep -m 1 '^FIGURE' "$log" | sed 's/^FIGURE/,/' || true)" | tee -a "$results"
    fi
done

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
passed=$(grep -c "^PASS" "$results" || true)
if [[ $passed -eq ${#runs[@]} ]]; then
    echo "unit: PASS $passed of ${#runs[@]} runs ($((SECONDS - start)) s)"
    exit 0
fi
fail "$passed of ${#runs[@]} runs passed; logs in $out"
