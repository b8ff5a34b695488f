#!/usr/bin/env bash
# ==========================================================================
# run.sh : top-level bench with the bound unit checkers
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "bench-checks: FAIL $*"
    exit 1
}

usage="usage: tb/checks/run.sh [--rtl DIR] [--only RUN,...] [--out DIR] [-j N] [--without-checkers]"
rtl_dir=rtl
only=""
out=build/sim/checks
jobs=2
bound=1
while [[ $# -gt 0 ]]; do
    case "$1" in
        --rtl)  rtl_dir=${2:?$usage}; shift 2 ;;
        --only) only=${2:?$usage}; shift 2 ;;
        --out)  out=${2:?$usage}; shift 2 ;;
        -j)     jobs=${2:?$usage}; shift 2 ;;
        --without-checkers) bound=0; shift ;;
        *)      fail "unknown argument $1; $usage" ;;
    esac
done

# --------------------------------------------------------------------------
# Tools and sources
# --------------------------------------------------------------------------
for tool in verilator make python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/*.v)
libraries=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
library_args=(-v "${libraries[0]}" -v "${libraries[1]}")
checkers=(tb/checks/tb_gate_check.sv tb/checks/tb_whiten_check.sv tb/checks/tb_trellis_check.sv
          tb/checks/tb_apriori_check.sv tb/checks/tb_binds.sv)
[[ $bound -eq 1 ]] || checkers=()

read_design() {
    python3 -c 'import json, sys
design = json.load(open("design.json"))
for item in eval(sys.argv[1]):
    print(item)' "$1"
}
mapfile -t rtl < <(read_design 'design["files"]')
mapfile -t bench < <(read_design 'design["bench"]["files"]')
mapfile -t runs < <(read_design 'design["bench"]["plusargs"]')
top=$(read_design '[design["bench"]["top"]]')
period=$(read_design '[design["clocks"][0]["period_ns"]]')
[[ ${#rtl[@]} -gt 0 && ${#bench[@]} -gt 0 && ${#runs[@]} -gt 0 ]] || fail "design.json lacks RTL, bench files or runs"

rtl=("${rtl[@]/#rtl\//$rtl_dir/}")
for file in "${models[@]}" "${libraries[@]}" "${rtl[@]}" "${bench[@]}" "${checkers[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
# The bench's main process becomes one coroutine of over 10 MB of C++, which
# takes minutes to optimize, so its file is compiled without optimization.
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --output-groups "$jobs" --output-split-cfuncs 1000 \
        --top-module "$top" --prefix Vbench -o bench --Mdir "$out/obj" \
        "${models[@]}" "${library_args[@]}" "${rtl[@]}" "${bench[@]}" "${checkers[@]}" \
        > "$out/verilate.log" 2>&1; then
    grep -m 10 "%Error" "$out/verilate.log" || tail -20 "$out/verilate.log"
    fail "verilator, see $out/verilate.log"
fi
largest=$(cd "$out/obj" && ls -S Vbench___024root__[0-9]*.cpp | head -1)
sed -i "/^VM_CLASSES_FAST/,/^\$/{/${largest%.cpp} \\\\/d}" "$out/obj/Vbench_classes.mk"
echo "VM_CLASSES_SLOW += ${largest%.cpp}" >> "$out/obj/Vbench_classes.mk"
if ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 \
        > "$out/make.log" 2>&1; then
    tail -20 "$out/make.log"
    fail "C++ build, see $out/make.log"
fi
echo "bench-checks: built in $((SECONDS - start)) s"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------
selected=()
for run in "${runs[@]}"; do
    name=$(sed 's/^+test=\([^ ]*\).*/\1/' <<< "$run")
    if [[ -z $only || ",$only," == *",$name,"* ]]; then
        selected+=("$run")
    fi
done
[[ ${#selected[@]} -gt 0 ]] || fail "no run matches --only $only"

one_run() {
    local name log status
    name=$(sed 's/^+test=\([^ ]*\).*/\1/' <<< "$1")
    log=$out/run.$name.log
    status=0
    # shellcheck disable=SC2086
    timeout 600 "$out/obj/bench" $1 "+period_ns=$period" > "$log" 2>&1 || status=$?
    if [[ $status -eq 124 ]]; then
        echo "FAIL $name: no verdict after 600 s"
    elif grep -q "BENCH FAIL\|%Error" "$log" || [[ $(grep -v "^- \|^ *\$" "$log" | tail -1) != "BENCH PASS" ]]; then
        echo "FAIL $name: $(grep -m 1 "BENCH FAIL\|%Error" "$log" || tail -1 "$log")"
    else
        echo "PASS $name"
    fi
}

results=$out/results.txt
: > "$results"
for run in "${selected[@]}"; do
    while [[ $(jobs -r | wc -l) -ge $jobs ]]; do
        wait -n
    done
    one_run "$run" >> "$results" &
done
wait

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
sort "$results"
passed=$(grep -c "^PASS" "$results" || true)
if [[ $passed -eq ${#selected[@]} ]]; then
    echo "bench-checks: PASS $passed of ${#selected[@]} runs ($((SECONDS - start)) s)"
    exit 0
fi
fail "$passed of ${#selected[@]} runs passed; logs in $out"
