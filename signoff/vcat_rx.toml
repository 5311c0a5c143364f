# ----------------------------------------------------------------------
# vcat_rx.toml   Sign-off configuration of the base revision
# ----------------------------------------------------------------------

include = "signoff/vcat_rx.limits.toml"
design  = "design.json"

# The routed database and GDS come from the routing and finishing stages,
# which the flow does not have yet.
[files]
synth = "build/flow/synth/vcat_rx.v"
odb   = "build/flow/final/vcat_rx.odb"
gds   = "build/flow/final/vcat_rx.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/vcat_rx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/vcat_rx_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the base floorplan
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["ch_*"]
modes     = ["func"]
input_ns  = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name     = ["gfp_*"]
modes    = ["func"]
input_ns = [0.0, 4.8]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Each SRAM's LEF is the flow's run-time copy of the kit's, which gives
# every input pin a gate area (flow/macro_views.py), so that the antenna
# check sees the nets into the macros as the flow's repair saw them.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*/addr0*", "*/wmask0*", "*/addr1*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, the last point of its tables, which no sky130hd driver meets, so these pins are held to the design-wide max transition of the constraints (1.5 ns), and the flow holds every SRAM input to 0.70 ns in its own view of the macros"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches the nine chains after placement, while the RTL leaves scan_in unread and scan_out at zero"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.access_request"]
reason = "the ring node raises its request only with the frame held still, and the core takes it through a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_bank.access_ack"]
reason = "the register bank answers with a four-phase acknowledge, taken into the ring node through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.frame"]
reason = "the frame buffer holds the write flag, address and data while the request is high, and the core loads them until the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_bank.response_mapped", "u_ring.u_bank.response_data"]
reason = "the response is loaded before the acknowledge rises and held until the next access, and the ring node takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain, and the other domain sees it through a synchronizer of its own"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the raw resets reach every register directly while the tester holds them inactive, and the scan shift simulation covers this path"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
