# vcat_rx

vcat_rx is the receive half of a VC-12 virtual-concatenation path for two
STM-1 line ports, in sky130hd at 83.33 MHz with nine SRAM macros of the kit.
It takes up to 64 VC-12 members as one tagged byte stream, decodes the K4
overhead of each, writes their payload into eight delay banks that absorb
750 us of differential delay, realigns the members of each group and reads
them in sequence order. An LCAS sink adds and removes members hitlessly, and
a word switch places the groups and three VC-3 GFP streams onto eight 32-bit
valid/ready channels. Configuration is reached over a daisy-chained register
ring on its own 20 MHz clock.

![Placed layout](runs/layout_place.png)

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**. The trial netlist is built at full size and
placed on the planned floorplan, but placed timing and the clock tree miss
their targets, so no routed database or GDS exists yet.

Closed: the specification and interface datasheet, the Python reference
model (61 tests), both Murphi models (no error found; the LCAS model
corrected the RS-Ack rule), the full-size RTL (64 members, 8 banks and the
context SRAM, 8 channels, 3 GFP streams, GROUPS 12), the self-checking
testbench (12 runs, all passing), the mutant check, the constraints for
func and shift, and the flow through placement with scan stitching and the
floorplan and scan target check.

Open, with their records in runs/:

- Placed timing in func misses by 3.7 ns (target: within 0.60 ns). The
  half-cycle path from the bank data pins into the channel FIFOs cannot be
  met across the die; the aligner's member search and the LCAS rank sweep
  need a further stage (runs/placement_r6.rst).
- The trial clock tree on r6 gives 5.727 ns of insertion and 1.527 ns of
  skew on clk against 3.5 ns and 0.6 ns (runs/clock_tree_trial.rst).
- A trial global route congested over the SRAM rows
  (runs/global_route_trial.rst).
- The synthesized netlist has 65,539 cells against the planned 36,000
  (runs/synthesis.rst); it is within the 72,000 ceiling.
- With random start-up values, the gated group registers miss the core
  reset in simulation when the reset synchronizer starts at 0, which the
  gate-level check will show.
- Routing, the whole sign-off run, gate-level simulation, coverage, the scan
  shift simulation, the four-state check, IR drop and the ECO revision
  have not been run.

Figures come from commit a58734e. The flow runs r6 and ci1 used the RTL of
commit e860348, which is unchanged since. vcat_rx is one hardened level,
so flat timing across a hierarchy does not apply.

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz), slack within 0.60 ns when placed | WNS -3.706 ns, TNS -1183.2 ns (no timing repair yet) | r6 |
| Hold, ff -40 C 1.95 V | no violation | +0.118 ns with ideal clocks | r6 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings bounded at 12 ns | early on ci1 |
| Modes | func and shift | both constrained, sdc and exceptions checks pass | early on ci1 |
| Clock insertion delay | under 3.5 ns | 5.727 ns (clk); 1.164 ns (ring_clk) | c3 |
| Clock skew | under 0.6 ns | 1.527 ns (clk); 0.013 ns (ring_clk) | c3 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc check; slack not yet judged | early on ci1 |
| Outline | 3:2, 48 % starting utilization | core 2431.10 x 1623.84 um (1.497), 47.98 % | ci1 |
| Die | from the outline | 2455.02 x 1639.48 um, 4.025 mm2 | ci1 |
| Placed utilization | about 68 % final | 66.80 % after placement | r6 |
| Signal layers | met1 to met4 | met1 to met4 | ci1 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | 13,763 scan flip-flops in chains of 1,709 (seven), 1,708 and 92 | ci1 |
| Cells | about 36,000, ceiling 72,000 | 65,539 synthesized | r6 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 (three times line rate) | m2, workload run |
| Bench | every run passes | 12 of 12 pass, 34 s in all | m2 |
| Mutants | 85 % of 30, 70 % of 20 in control | 30 of 30, 19 of 20 | m2 |
| Static IR drop | 3 % per rail | not yet run | -- |

## Tools

The sign-off tool `signoff` (version 1.6d) is required: the project's
sign-off is its verdict on signoff/vcat_rx.toml, and only SIGNOFF PASS is
signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, KLayout
and Verilator as installed on the machine, the sky130A kit in $PDK_ROOT
(sky130_fd_sc_hd and sky130_sram_macros) and $FLOW_HOME for the platform's
technology files. `make model` needs rumur (Debian package rumur), and the
model tests need pytest, which .ci/run installs.

## Commands

The test command is `make check`, which .ci/run calls.

| Command | What it does |
|---|---|
| `make check` | The test command, run by CI: sign-off of lock, design, bench and mutants, the model tests, the flow through global placement and scan stitching, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make synth`, `make floorplan`, `make place`, `make cts_trial` | Flow stages; each keeps its database under build/flow/ and reruns only when the content of its inputs changed |
| `make global_place` | Global placement and scan stitching with the macro and supply checks |
| `make model` | The two Murphi models (outside CI) |
| `signoff run signoff/vcat_rx.toml` | The whole sign-off run |

build/ is the scratch area and is never committed.
