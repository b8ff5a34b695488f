# ==========================================================================
# bhaktapur_eq.toml : sign-off configuration of the block
# ==========================================================================

include = "signoff/bhaktapur_eq.limits.toml"
design  = "design.json"

# DRC of the full block takes close to an hour, past the default time-outs.
patience = 3

[vars]
final = "9_final"

[files]
synth = "build/synth/results/ihp-sg13g2/bhaktapur_eq/base/1_2_yosys.v"
odb   = "build/pnr/$final.odb"
gds   = "build/pnr/bhaktapur_eq.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/ports.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc", "constraints/ports.sdc"]

# --------------------------------------------------------------------------
# Port budgets beyond the locked ones
# --------------------------------------------------------------------------
# Test ports are timed against clk_core in every mode.
[[timing.port]]
name      = "test_*"
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name   = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name   = "rst_*"
driver = "sg13g2_buf_4"

# Shift mode keeps the functional budgets on the slower shift clock.
[[timing.port]]
name      = "fe_*"
modes     = ["shift"]
input_ns  = [0.0, 17.0]
output_ns = [0.0, 17.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["*wr_gray", "*rd_gray", "*wr_ptr[3]", "*rd_ptr[3]"]
reason = "capture FIFO pointers, Gray coded, each through an eq_sync in the other domain; bit 3 of each binary pointer equals Gray bit 3, and synthesis may keep either name for the merged register"

[[crossing]]
scheme = "qualified"
from   = ["*fifo_word"]
reason = "capture FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["*clear_request", "*clear_ack", "*quiesce_q"]
reason = "reset carry handshake and quiesce request between the two sides of the capture FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["*apb*request", "*core_acknowledge", "*core_ready"]
reason = "four-phase APB handshake between clk_apb and clk_core"

[[crossing]]
scheme = "qualified"
from   = ["*hold_write", "*hold_index", "*hold_wdata", "*core_rdata"]
reason = "APB address, write data and read data, held while the handshake request or acknowledge is up"

[[crossing]]
scheme = "synchroniser"
from   = ["*core_irq"]
reason = "interrupt level carried into clk_apb"

[[crossing]]
scheme = "synchroniser"
from   = ["test_bist_en"]
reason = "asynchronous BIST request pin, synchronized into clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n", "rst_apb_n"]
modes  = ["func", "bist"]
reason = "each reset is released through eq_reset_sync in its own domain and carried to the other FIFO and APB side"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fe_n", "rst_apb_n"]
modes  = ["shift"]
reason = "with test_mode set the reset ports drive the flops past their synchronizers, under tester control"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { test_scan_en = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties the scan outputs low"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and 24 bits wide, so the byte offset and the top write byte are ignored"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
[power]
workload = "test=workload"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------
# make views writes them from the final layout; the committed copies must
# equal what it built.
[[rebuilt]]
committed = "views/bhaktapur_eq.lef"
built     = "build/pnr/views/bhaktapur_eq.lef"

[[rebuilt]]
committed = "views/bhaktapur_eq_*.lib"
built     = "build/pnr/views/bhaktapur_eq_*.lib"

[[rebuilt]]
committed = "doc/integration_pins.rst"
built     = "build/pnr/views/integration_pins.rst"
