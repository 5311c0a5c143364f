# ----------------------------------------------------------------------
# vcat_rx_eco.toml   Sign-off configuration of the ECO revision
# ----------------------------------------------------------------------

include = "signoff/vcat_rx.limits.toml"
design  = "design.json"

# The ECO folder can be moved for a trial: -D eco=build/eco_trial.
[vars]
eco = "build/eco"

# The RTL is unchanged, so the base's synthesized netlist stays the
# reference of the equivalence check.
[files]
synth = "build/flow/synth/vcat_rx.v"
odb   = "$eco/vcat_rx.odb"
gds   = "$eco/vcat_rx.gds"

# ----------------------------------------------------------------------
# Against the routed base
# ----------------------------------------------------------------------

[frozen]
start  = "build/flow/final/vcat_rx.odb"
keep   = ["ports", "logic", "clock_tree", "outline"]
reason = "the ECO moves the gfp_ pins to the south edge, so pin shapes and pin order are not kept, and it adds, resizes and legalizes standard cells on the gfp_ and ch_ paths and reroutes their nets, so placement, netlist and layers are not kept either"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["eco/constraints/vcat_rx_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/constraints/vcat_rx_eco_shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets of the revised floorplan
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["ch_*"]
modes     = ["func"]
input_ns  = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name     = ["gfp_*"]
modes    = ["func"]
input_ns = [0.0, 6.0]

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
