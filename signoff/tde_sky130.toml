include = "signoff/tde_sky130.limits.toml"
design = "designs/tde_sky130.json"

[files]
synth = "build/tde_sky130/synth/tde.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tde_sky130.sdc"]

# CLOCKS
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.23]

# PORTS
[[timing.port]]
name = ["sym_in_valid", "sym_in_i*", "sym_in_q*"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "sym_in_ready"
output_ns = [0.0, 3.1]

[[timing.port]]
name = "eq_out_ready"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "eq_out_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ft_in*"
input_ns = [0.0, 4.2]

[[timing.port]]
name = "ft_out*"
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ring_sdi", "ring_shift", "ring_update", "ring_sdo"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each domain releases its reset through its own two-stage synchronizer, and the ring takes rst_n through one more"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.ack", "u_ring.reload", "u_ring.snap_request", "u_ring.snap_ack"]
reason = "toggles of the configuration and snapshot handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held", "u_ring.snap_config", "u_ring.snap_status"]
reason = "held words change only while request and acknowledge agree, and are loaded on a synchronized toggle"
