#!/usr/bin/env bash
# ==========================================================================
# run.sh : memory BIST simulation of a timed netlist
# ==========================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
    echo "bist-final: FAIL $*"
    exit 1
}

selftest=0
design=build/pnr/9_final.odb
delays=extracted
corners=(slow fast)
while [[ $# -gt 0 ]]; do
    case "$1" in
        --selftest) selftest=1 ;;
        --corner)   shift; corners=("${1:-}") ;;
        --delays)   shift; delays=${1:-} ;;
        -*)         fail "unknown option $1" ;;
        *)          design=$1 ;;
    esac
    shift
done
for corner in "${corners[@]}"; do
    [[ $corner == slow || $corner == fast ]] || fail "unknown corner '$corner'"
done

# --------------------------------------------------------------------------
# Tools and inputs
# --------------------------------------------------------------------------
for tool in openroad iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
[[ -n "${FLOW_HOME:-}" ]] || fail "FLOW_HOME is not set"

# The wire delays come from the final stage's extraction of each corner,
# the flow's estimate on a placed database, or none on a netlist. A unit
# run has no corners.
[[ -s $design ]] || fail "missing $design"
[[ $delays == unit ]] && corners=(unit)
case "$delays" in
    extracted)
        [[ $design == *.odb ]] || fail "extracted delays need a database, not $design"
        for corner in slow fast; do
            [[ -s ${design%.odb}_$corner.spef ]] || fail "missing ${design%.odb}_$corner.spef"
        done ;;
    placement)
        [[ $design == *.odb ]] || fail "placement delays need a database, not $design" ;;
    loads|unit) ;;
    *) fail "unknown delays '$delays'" ;;
esac

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macros=(
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
)
core=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
bench=(tb/tb_apb_master.sv tb/tb_fe_driver.sv tb/bist/bist_final_tb.sv)
burst=tests/cases/bist/burst_1_0.hex
for file in "${macros[@]}" "$core" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$liberty" "${bench[@]}" \
            tb/bist/delay_netlist.py flow/sdf.tcl flow/setup.tcl flow/wire_rc.tcl "$burst"; do
    [[ -f $file ]] || fail "missing $file"
done

out=build/sim/bist_final
[[ $selftest -eq 1 ]] && out=build/sim/bist_final_bad
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# --------------------------------------------------------------------------
# Stuck-bit model
# --------------------------------------------------------------------------
# A run-time copy of the kit's SRAM core in which the bench can make one
# bit of one word read a fixed value. Every other access is unchanged.
python3 - "$core" "$out/core_stuck.v" <<'EOF' || fail "stuck-bit model not made"
import sys
text = open(sys.argv[1]).read()
declaration = "reg [P_DATA_WIDTH-1:0]    dr_r;"
read = "dr_r<=memory[ADDR_MUX];"
if text.count(declaration) != 1 or text.count(read) != 1:
    sys.exit("the kit's SRAM core no longer has the expected read")
text = text.replace(declaration, declaration + """
reg     stuck_enable = 1'b0;
integer stuck_address = 0;
integer stuck_bit = 0;
reg     stuck_value = 1'b1;
wire [P_DATA_WIDTH-1:0] stuck_mask = {{(P_DATA_WIDTH-1){1'b0}}, 1'b1} << stuck_bit;
""")
text = text.replace(read, "dr_r <= (stuck_enable && ADDR_MUX == stuck_address) ? "
                          "((memory[ADDR_MUX] & ~stuck_mask) | ({P_DATA_WIDTH{stuck_value}} & stuck_mask)) : "
                          "memory[ADDR_MUX];")
open(sys.argv[2], "w").write(text)
EOF

# --------------------------------------------------------------------------
# Netlist and SDF
# --------------------------------------------------------------------------
# One OpenSTA run writes the netlist and both corners' SDF.
BUILD_DIR=$out SDF_DESIGN=$design SDF_DELAYS=$delays SDF_OUT=$out \
    timeout 1800 openroad -no_init -no_splash -exit -threads 2 flow/sdf.tcl > "$out/sdf.log" 2>&1 \
    || { tail -5 "$out/sdf.log"; fail "netlist and SDF not written from $design, see $out/sdf.log"; }
summary=$(grep "^sdf delays:" "$out/sdf.log" || true)
[[ -n $summary ]] || fail "no summary line in $out/sdf.log"
for corner in "${corners[@]}"; do
    [[ $corner == unit || -s $out/$corner.sdf ]] || fail "no $corner SDF in $out"
done
[[ -s $out/netlist.v ]] || fail "no netlist in $out"

# A design without a clock tree is simulated with ideal clocks.
clock_option=()
if [[ $summary == *"clock buffers 0" ]]; then
    clock_option=(--ideal-clocks clk_core clk_fe clk_apb)
fi

# --------------------------------------------------------------------------
# Delays and bench for each corner
# --------------------------------------------------------------------------
# Icarus cannot annotate this SDF itself (bit-selects in IOPATH ports,
# escaped dots in instance names, and an annotation that had not finished
# after 30 minutes), so delay_netlist.py writes the SDF's cell and wire
# delays into a copy of the netlist. Timing checks are not simulated.
prepare() {
    local corner=$1
    local folder=$out/$corner
    mkdir -p "$folder"
    local timing=(--unit 0.1)
    if [[ $corner != unit ]]; then
        timing=(--sdf "$out/$corner.sdf" --corner "$corner" --liberty "$liberty" "${clock_option[@]}")
    fi
    if [[ $delays == extracted || $delays == placement ]]; then
        timing+=(--wires)
    fi
    python3 tb/bist/delay_netlist.py "$out/netlist.v" "$folder/netlist.v" \
        --models "$cells/sg13g2_stdcell.v" "${macros[@]}" "${timing[@]}" \
        > "$folder/delays.log" 2>&1 || { cat "$folder/delays.log"; return 1; }
    cat "$folder/delays.log"
    for variant in clean stuck; do
        local defines=() model=$core
        if [[ $variant == stuck ]]; then
            defines=(-DSTUCK_BIT)
            model=$out/core_stuck.v
        fi
        timeout 900 iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s bist_final_tb -o "$folder/$variant.vvp" \
            "${bench[@]}" "$folder/netlist.v" "$model" "${macros[@]}" "$cells/sg13g2_udp.v" \
            "$cells/sg13g2_stdcell.v" > "$folder/compile_$variant.log" 2>&1 \
            || { grep -v "sorry: ifnone" "$folder/compile_$variant.log" | tail -20; return 1; }
    done
}

# The verdict is the bench's last BIST_FINAL line. A failure line or a
# missing verdict fails the log.
verdict() {
    local log=$1
    local last
    last=$(grep "^BIST_FINAL \(PASS\|FAIL\)" "$log" | tail -1 || true)
    if [[ $last == "BIST_FINAL PASS"* ]] && ! grep -q "^BIST_FINAL FAIL" "$log"; then
        return 0
    fi
    grep -m 8 "^BIST_FINAL FAIL" "$log" || true
    echo "$log: ${last:-no verdict from the bench}"
    return 1
}

simulate() {
    local corner=$1 variant=$2
    shift 2
    local folder=$out/$corner
    local begin=$SECONDS status=0
    timeout 5400 vvp -n "$folder/$variant.vvp" +corner=$corner +netlist=$design +burst=$burst "$@" \
        > "$folder/$variant.log" 2>&1 || status=$?
    local seconds=$((SECONDS - begin))
    echo "$corner $variant: vvp exit $status, $seconds s" > "$folder/$variant.time"
    [[ $status -ne 124 ]] || { echo "$corner $variant: timed out after $seconds s"; return 1; }
    [[ $status -eq 0 ]] || { echo "$corner $variant: vvp exited with $status"; return 1; }
    verdict "$folder/$variant.log"
}

echo "bist-final: $design; $summary"

# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------
# The stuck bit run with the expectation of a clean result must fail on
# BIST_RESULT, and its log cut before the verdict must fail too.
if [[ $selftest -eq 1 ]]; then
    corner=${corners[0]}
    prepare "$corner" || fail "$corner corner not prepared, see $out/$corner"
    if simulate "$corner" stuck +expect_result=0000; then
        fail "selftest, the stuck bit with a clean expectation passed; see $out/$corner/stuck.log"
    fi
    grep -q "BIST_RESULT reads 0x00000020, expected 0x0000" "$out/$corner/stuck.log" \
        || fail "selftest, the bench failed for another reason; see $out/$corner/stuck.log"
    grep -v "^BIST_FINAL \(PASS\|FAIL\) $corner" "$out/$corner/stuck.log" \
        | grep -v "^BIST_FINAL FAIL \[" > "$out/$corner/cut.log"
    if verdict "$out/$corner/cut.log" > /dev/null; then
        fail "selftest, a log without a verdict passed"
    fi
    echo "bist-final: PASS selftest, the stuck bit with a clean expectation failed ($((SECONDS - start)) s)"
    grep -m 3 "^BIST_FINAL FAIL" "$out/$corner/stuck.log"
    exit 0
fi

# --------------------------------------------------------------------------
# Both runs at each corner
# --------------------------------------------------------------------------
# The clean and stuck runs of a corner run side by side, two threads.
failed=()
for corner in "${corners[@]}"; do
    if ! prepare "$corner"; then
        failed+=("$corner:prepare")
        continue
    fi
    simulate "$corner" clean & clean_job=$!
    simulate "$corner" stuck & stuck_job=$!
    wait $clean_job || failed+=("$corner:clean")
    wait $stuck_job || failed+=("$corner:stuck")
done

# --------------------------------------------------------------------------
# Excerpt and verdict
# --------------------------------------------------------------------------
{
    echo "$design; $summary"
    for corner in "${corners[@]}"; do
        [[ -f $out/$corner/delays.log ]] && cat "$out/$corner/delays.log"
        for variant in clean stuck; do
            [[ -f $out/$corner/$variant.time ]] && cat "$out/$corner/$variant.time"
            [[ -f $out/$corner/$variant.log ]] && grep "^BIST_FINAL" "$out/$corner/$variant.log"
        done
    done
} > "$out/excerpt.txt" || true
cat "$out/excerpt.txt"

if [[ ${#failed[@]} -gt 0 ]]; then
    fail "${failed[*]} ($((SECONDS - start)) s); see $out"
fi
echo "bist-final: PASS ${corners[*]}, clean and stuck-bit runs ($((SECONDS - start)) s)"
