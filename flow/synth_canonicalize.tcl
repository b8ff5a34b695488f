# ==========================================================================
# synth_canonicalize.tcl : register arrays to flip-flops before synthesis
# ==========================================================================

# Unpacked register arrays are mapped to flip-flops word by word here. The
# memory passes of the coarse synthesis would merge neighbouring words into
# wide ones, and the flip-flops would then carry another word index than the
# RTL (row_q[1] holding entries 4 to 7), which the comparison with the RTL
# pairs by name. Every SRAM is a macro, and no array needs to stay a memory.
yosys proc -norom
memory_collect
memory_map
opt_clean
