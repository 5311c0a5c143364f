# ----------------------------------------------------------------------
# vcat_rx.limits.toml   Sign-off limits of the VCAT receive block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0 }

[timing]
max_delay_ns = 12.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.36]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Floor for every port. The channel and GFP budgets of each revision
# stand in that revision's own configuration.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name     = ["mbr_*"]
modes    = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name      = ["lcas_*"]
modes     = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------
# Outline and throughput
# ----------------------------------------------------------------------

# Outline fixed at RTL freeze: 48 % starting utilization of the netlist as
# placed (scan flip-flops and taps counted) over the core less the macros,
# at 3:2, which gives a die of about 4.21 mm2.
[[goal]]
figure = "die_area_um2"
max    = 4240000

[[goal]]
figure = "bench_payload_bytes_per_kcycle"
min    = 400
