# MODES
# Each release names its functional constraints, since the speed grade runs the main clock faster.
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tde_shift.sdc"]

# PORTS
[[timing.port]]
name = "sym_in_ready"
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "eq_out_ready"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.08]
output_ns = [0.0, 3.08]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The platform's Liberty of this SRAM gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 0.064 pF at which its tables end. Each pin drives a few microns of wire into its capture flop.
[[timing.macro_pin]]
name = ["u_fbuf.u_fb_bank*.u_macro/A_DOUT*", "u_tc.u_rep_bank*.u_macro/A_DOUT*"]
reason = "A_DOUT of RM_IHPSG13_1P_512x64_c2_bm_bist has a max_capacitance of 6.4e-14 pF in the platform's Liberty, which no wire meets"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain releases its reset through its own two-stage synchronizer, and the ring takes rst_n through one more"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester holds both resets high while it shifts"

[[crossing]]
scheme = "other"
from = ["scan_lockup"]
modes = ["shift"]
reason = "both clocks come from one tester source in shift, and the lockup latch hands chain 11 over from ring_clk to clk half a cycle late"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack", "u_ring.reload", "u_ring.snap_request", "u_ring.snap_ack"]
reason = "toggles of the configuration and snapshot handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held", "u_ring.snap_config", "u_ring.snap_status"]
reason = "held words change only while request and acknowledge agree, and are loaded on a synchronized toggle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches 12 chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the ring_clk head of chain 11 and its clk flops"

# DECKS
# A release of a block over 10,000 cells leaves the kit's extra rules out, so the whole run does too.
[decks]
extra_rules = false
