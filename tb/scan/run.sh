#!/usr/bin/env bash
# ==========================================================================
# run.sh : scan shift simulation of the placed netlist
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "scan: FAIL $*"
    exit 1
}

selftest=0
design=build/pnr/6_place.odb
for argument in "$@"; do
    case "$argument" in
        --selftest) selftest=1 ;;
        -*)         fail "unknown option $argument" ;;
        *)          design=$argument ;;
    esac
done

# --------------------------------------------------------------------------
# Tools and models
# --------------------------------------------------------------------------
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v python3 > /dev/null || fail "python3 not found"
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
[[ -f $design ]] || fail "missing $design"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$cells/sg13g2_udp.v"
    "$cells/sg13g2_stdcell.v"
)
for file in "${models[@]}" tb/scan/scan_tb.sv; do
    [[ -f $file ]] || fail "missing $file"
done

out=build/sim/scan
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
netlist=$design
if [[ $design == *.odb ]]; then
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$out/placed.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
    timeout 300 openroad -no_init -no_splash -exit -threads 2 "$out/write_netlist.tcl" \
        > "$out/write_netlist.log" 2>&1 || fail "netlist not written from $design, see $out/write_netlist.log"
    [[ -s $netlist ]] || fail "empty netlist from $design"
fi

# Swap the scan inputs of the first and the last scan flop, which breaks
# at least one chain whatever the order.
if [[ $selftest -eq 1 ]]; then
    python3 - "$netlist" "$out/broken.v" <<'EOF' || fail "self-test netlist not made"
import re
import sys
text = open(sys.argv[1]).read()
starts = [match.start() for match in re.finditer(r"^\s*sg13g2_sdf\w+\s+(?!spare_)", text, re.M)]
if len(starts) < 2:
    sys.exit("fewer than two scan flops")
pins = []
for start in (starts[0], starts[-1]):
    match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, text.index(";", start))
    if match is None:
        sys.exit("scan flop without SCD")
    pins.append(match)
first, last = pins
if first.group(1).strip() == last.group(1).strip():
    sys.exit("both scan inputs are on one net")
text = (text[:first.start(1)] + last.group(1) + text[first.end(1):last.start(1)]
        + first.group(1) + text[last.end(1):])
open(sys.argv[2], "w").write(text)
EOF
    ! cmp -s "$netlist" "$out/broken.v" || fail "self-test netlist is unchanged"
    netlist=$out/broken.v
fi

# --------------------------------------------------------------------------
# Expected chains
# --------------------------------------------------------------------------
# The flow cuts the ordered scan flops into eight chains of N/8 each,
# rounded so that the lengths differ by at most one. The spare flops, named
# spare_*, are placed after stitching with their scan pins tied and are on
# no chain.
flops=$(grep -E '^\s*sg13g2_sdf[a-z0-9_]+\s' "$netlist" | grep -cvE '^\s*sg13g2_sdf[a-z0-9_]+\s+spare_' || true)
spares=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s+spare_' "$netlist" || true)
latches=$(grep -cE '^\s*sg13g2_dllrq_1\s' "$netlist" || true)
[[ $flops -ge 8 ]] || fail "$flops scan flops in $netlist"
lengths=()
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    length=$(( (chain + 1) * flops / 8 - chain * flops / 8 ))
    lengths+=("$length")
    plusargs+=("+length$chain=$length")
done

# --------------------------------------------------------------------------
# Build and shift
# --------------------------------------------------------------------------
if ! timeout 600 iverilog -g2012 -DFUNCTIONAL -s scan_tb -o "$out/scan.vvp" \
        tb/scan/scan_tb.sv "$netlist" "${models[@]}" > "$out/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$out/compile.log" | tail -20
    fail "compile, see $out/compile.log"
fi

status=0
timeout 600 vvp -n "$out/scan.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
[[ $status -ne 124 ]] || fail "simulation timed out, see $out/sim.log"
[[ $status -eq 0 ]] || fail "vvp exited with $status, see $out/sim.log"

last=$(grep -E "^SCAN (PASS|FAIL)" "$out/sim.log" | tail -1 || true)
seconds=$((SECONDS - start))

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if [[ $selftest -eq 1 ]]; then
    if [[ $last == "SCAN FAIL"* ]]; then
        echo "scan: PASS selftest, the netlist with two scan inputs swapped failed (${seconds} s)"
        grep -m 4 "SCAN FAIL chain" "$out/sim.log" || true
        exit 0
    fi
    fail "selftest, the netlist with two scan inputs swapped was not caught; see $out/sim.log"
fi

if [[ $last == "SCAN PASS"* ]] && ! grep -q "SCAN FAIL" "$out/sim.log"; then
    echo "scan: PASS chains 8 lengths ${lengths[*]}, $flops flops, $latches lockup latches, $spares spare flops off the chains (${seconds} s)"
    exit 0
fi
grep -m 20 "SCAN FAIL" "$out/sim.log" || true
fail "${last:-no verdict from the bench}; see $out/sim.log"
