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

![Routed layout of run s24, standard cells by unit](runs/layout_units_s24.png)

The picture shows the routed base of release 2.5, made in run s24, with
its standard cells coloured by unit: LCAS sink red, aligner and write
buffers blue, register ring and bank green, word switch and channel FIFOs
orange, overhead extractor purple, SRAMs grey. The north-west corner
beside bank 4, the south-west corner beside bank 0 and eight rows in
front of every SRAM pin edge are left for wires.

The specification is doc/specification.rst, the port and register datasheet
doc/interface.rst, the integration notes doc/integration.rst and the review
findings doc/design_review.rst.

## Status

vcat_rx is **not signed off**, in either revision. Release 2.5 is commit
5aa76a8. `make signoff` ran both configurations end to end on it, in a
clean clone with an empty build folder on 14 threads with the locked
limits compared (whole run s24, 15:33 to 18:43 UTC on 2026-12-26,
runs/signoff_s24.rst). The base's sign-off run of the make read SIGNOFF
FAIL (22 passed): the clock pin slew at tt, which passed in s23, missed
again with no pending row. The pending rows were renewed with s24's
figures, and the base's sign-off run, repeated on the same build with the
bench of the head (s24r), read SIGNOFF OPEN (22 passed), with routing,
antenna, DRC, LVS, slack, clocks and electrical open. The ECO revision's
sign-off run of the make read SIGNOFF FAIL (23 passed) for the same
reason; with its rows renewed it was repeated on the same build (s24s)
and read SIGNOFF OPEN (23 passed) with the same open checks. Every figure
of this section, of the picture, of the tables below and of
signoff/pending comes from s24 unless it names another run. Releases 2.4
(6a8b75b, runs/signoff_s23.rst), 2.3 (595c251), 2.2 (b6417e2), 2.1
(af01b69), 2.0 (84e8884), 1.9 (7c98d39), 1.8 (643c235), 1.7 (67e7a22),
1.6 (7b148b2), 1.5 (1658f6b), 1.4 (ac65122), 1.3 (a3f3576), 1.2
(e2bc0e9), 1.1 (cc06a4a) and 1.0 (ce4a0ba) are recorded in runs/. The
commits after 5aa76a8 change the bench, the documents and the records and
renew the pending rows; the RTL and the flow are those of 5aa76a8.

Release 2.5 keeps release 2.4's constraints, floorplan, route settings
and its clock-tree, repair, antenna-repair, finishing and ECO stages, and
changes the aligner. A member's count of completed 16-byte blocks in its
bank now carries a class of two bits, loaded with it: written behind R
(an accepted byte, or a byte of a member that takes part in no group
inside the window at or behind R), written ahead of R (such a byte inside
the window ahead of R, whose later bytes may already have reused the
addresses of reads 256 positions behind its next one), or nothing written
(such a byte outside the window or while its group has no R). At every
write of R of the group that the member's current table entry names, the
class follows R, so no block at or beyond a member's next position is
taken as complete however far R moves after its last byte (design review
section 15, finding L11; interface section 5.2; specification section
5.4; tests member_silent_outside, member_silent_ahead, member_silent_long,
member_silent_stalled and member_silent_reused). Before the mend, a member
enabled again after sending nothing was read from bank addresses that held
bytes of positions 256 or 512 earlier, and so was a silent carrying member
of a group whose channel took no words while R moved about 480 positions
on. The mend adds 3,128 cells (59,219 synthesized).

Against release 2.4 (s23) the layout is worse in its routing classes and
about as far off in timing:

- The starting utilization rose from 46.37 % to 47.87 % of the fixed
  outline, and the global route's overflow from 5,242 to 8,274 after ten
  rounds, most of it in the opening and channels A and B, and more of it
  than before over the context SRAM and banks 1 and 5. The router's
  violations after two passes rose from 116,907 to 150,231, the shorts
  from 44,289 to 54,743 and the sign-off's DRC markers from 18,224 to
  23,510. Inside the SRAMs (`make macro_drc`) the markers rose from 274
  to 1,280 (685 in the context SRAM, 313 in bank 1, 178 in bank 5), with
  via.1a at 1 and via3.1 at 2 places, and the LVS check's faults where a
  wire touches an SRAM's inner met1 from 741 to 4,973.
- The antenna class reads 201 nets (s23 205), 40 of them into SRAM
  inputs; the worst is u_bank3.u_macro/addr0[6], 7,069.33 against 400 on
  met3.
- Setup reads -4.387 ns at 3,283 endpoints (s23 -6.858 ns), the ch\_
  outputs -0.601 ns at 27 of 358 (s23 -1.071 ns at 69). Hold misses at
  every corner in both modes (-0.320 ns at 251 endpoints at ff), the
  port-register skew reads 0.745 ns against 0.5 ns, the routed clock tree
  4.179 ns of insertion and 1.223 ns of skew, and the clock pin slew at tt
  misses again (155.86 ps at 13 pins).

Every open class still rests on the route. The global route of the block
does not converge on met1 to met4, and the detailed router leaves met1
and met2 shorts in the opening and in channels A and B, where the LCAS
sink and the aligner's group logic gather. The customer fixes the outline
at 48 % starting utilization, and the keep-outs leave the placer no white
space; the mend's cells took 1.5 points of what was left. The next steps
are a timing and hold repair on the routed database, a clock route that
the signal detours cannot lengthen, the member search over the rank
tables, without which a diagnostic trial routed with about half the
overflow (runs/overflow_drivers.rst), and the tie-offs of pins on the
SRAMs' outer edges. Earlier trials and their outcomes are listed in
runs/index.rst and the records it names.

Closed:

- The five receive faults of design review section 11, the two of
  section 14 and the two of section 15, each with its tests, and the
  eleven points of the interface document. The reviews of release 2.0's
  two changes (section 12) and of release 2.1's member configuration in
  the LCAS sink (section 13) found one wrong margin in the documents,
  corrected, and no fault.
- Bench 16 of 16 items (12 runs), coverage 100 % of lines and branches,
  mutants 29 of 30 and 20 of 20 (s24r on the bench of the head), gate-level
  simulation on the synthesized and final netlists (s24). The surviving
  mutant inverts arriving in a channel FIFO's clock-gate enable. Every
  arriving word is already counted in head_valid, so the mutant only opens
  the gate in more cycles, and no test can see it.
- The outline of the frozen RTL: core 2,478.02 x 1,672.80 um, die
  2,501.94 x 1,688.44 um (4.2244 mm2), 47.99 % starting utilization on the
  frozen netlist (specification section 6.1); the netlist of release 2.5
  starts at 47.87 %.
- The hand-off views of both revisions, each timing model and SPEF from
  its own corner's extraction, and the ECO revision's SDC read whole from
  its views folder.
- In s24: lock, design, size, bench, coverage, grid, structure,
  placement, macros, parasitics, corners, equivalence, exceptions,
  constrained, sdc, gate-level simulation, mutants, power, crossings, IR,
  RTL and the goals pass; scan shift through all nine chains of the final
  netlist, the four-state reset check and the floorplan and scan targets
  pass.
- The ECO revision's own targets in s24: 696 changed cells (0.921 % of
  the base, limit 4 %), no flip-flop added, the clock cells and macros
  equal to the base's, equivalence and the frozen check passing, and the
  gfp\_ inputs (+0.783 ns after the ECO's route) within their budget.

Open, each with its rows in signoff/pending (figures of s24):

- Routing: 8,274 overflow after ten rounds, 150,231 violations after two
  detailed-route passes, 35,205 checker markers and 54,743 shorts.
- Antennas: 201 nets over the ratio, 40 of them into SRAM inputs (worst
  at u_bank3.u_macro/addr0[6], 7,069.33 against 400 on met3).
- DRC (23,510 markers, via.1a_b and via3.1_b at 6 places each in the core
  among them) and LVS (1,216 shorts, and 4,973 faults where a wire touches
  an SRAM's inner met1 at its edge).
- The kit's rules inside the SRAMs (make macro_drc, a row whose reason
  starts with 'tool:', since signoff 1.6d still reads the kit's SRAMs as
  black boxes): 1,280 markers in 8 of the 9 SRAMs, via.1a 1 and via3.1 2
  among them.
- Setup -4.387 ns at 3,283 endpoints (+0.029 ns after repair, before the
  route), the ch\_ outputs 0.601 ns short of the base budget at 27 of
  358, and 3,029 slew and 523 capacitance misses at ss_100C_1v60, 54 slew
  and 23 capacitance misses at ff_n40C_1v95.
- Hold at every corner in both modes: -0.456 ns at ss (86 endpoints),
  -0.415 ns at tt (134) and -0.320 ns at ff (251), on the routed clock
  tree; +0.091 ns after repair, before the route.
- The port-register skew of clk at ss: 0.745 ns against 0.5 ns at 258 of
  2,487 port registers; the clock pin slew at tt: 155.86 ps against 150 ps
  at 13 of 15,304 pins.
- The project's clock report on the routed database: insertion 4.179 ns
  and skew 1.223 ns against 3.5 and 0.6 ns, and 23 clock-net pins over
  0.75 ns.
- The ECO revision: the ch\_ outputs miss their 6.6 ns budget by 0.946
  ns at 104 of 358 at sign-off (+0.196 ns after the ECO's placement,
  -0.955 ns at 108 of 264 after its route), ch_ready misses its budget by
  0.320 ns at 99 of 2,192 after the ECO's route (+0.222 ns after its
  placement; the sign-off run does not time it apart), the route left
  1,411 internal endpoints worse than the base's with no repair after it
  (setup -4.390 ns at 3,125), the base's hold misses stay (-0.320 ns at
  238 endpoints at ff), the clock pin slew at tt misses as in the base,
  and the base's open classes remain: 232 antenna nets, 62,377 shorts,
  26,464 DRC markers, 1,733 markers inside the SRAMs.
- Design review findings L6 and L7 (a silent member that does not carry,
  the vacancy seen up to one sweep late), F2 (pins reached through the
  core-die margin), F4 (the context SRAM's read port facing channel B),
  N1 (the GFP pins beside the south-west corner, now wire-only), and what
  section 15 leaves open: a member enabled again together with a change
  of its group is judged against the new group's R while its current
  table entry may still place it in the old one; the refusal at the
  first position of the block holding a member's next position drops up
  to 15 positions of bytes its bank holds; the bench has no GROUPS 24
  build, so the tests of sections 14 and 15 ran in the default
  configuration only.

## Targets and results

Each target of the specification is listed in the following table with
the measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C with 5 % OCV | 12.0 ns (83.33 MHz) | +0.029 ns after the tree and repair, -4.387 ns at 3,283 endpoints at sign-off on the layout with shorts | s24 |
| Hold, ff -40 C 1.95 V | no violation | +0.091 ns after repair; -0.320 ns at 251 endpoints at sign-off (func and shift), -0.415 ns at tt and -0.456 ns at ss, on the routed clock tree | s24 |
| Ring clock | 50.0 ns, asynchronous | constrained, crossings check passes | s24 |
| Modes | func and shift | both timed at three corners; sdc, constrained and exceptions pass | s24 |
| Clock insertion delay | under 3.5 ns | 4.179 ns (clk) and 1.629 ns (ring_clk) on the routed database build/flow/final/vcat_rx.odb with its maximum-RC SPEF and the derates (`make clock_report`); `make clock_estimate` not run on this tree | s24 |
| Clock skew | under 0.6 ns | 1.223 ns (clk), 0.059 ns (ring_clk) on the routed database; port-register skew 0.745 ns against 0.5 ns (func, ss) at sign-off | s24 |
| Clock pin slew at tt | 150 ps | 155.86 ps at 13 of 15,304 pins | s24 |
| Clock net slew at ss | 0.75 ns (specification 4.4) | 1.493 ns at worst, 23 pins over, on the routed clock report | s24 |
| Port budgets | mbr 5.4, gfp 4.8, ch 5.4, lcas 4.8, ring 20 ns | in the SDC, held by the sdc and constrained checks; ch\_ outputs -0.601 ns at 27 of 358 | s24 |
| Outline | 3:2, 48 % of the scan-mapped frozen netlist | core 2,478.02 x 1,672.80 um (1.481:1), 47.99 % | o0 |
| Die | under 4.24 mm2 | 2,501.94 x 1,688.44 um, 4.2244 mm2 | s24 |
| Placed utilization | about 68 % final | 52.63 % of the core less macros after placement | s24 |
| Routing | met1 to met4, no overflow, no violation | 8,274 overflow after ten rounds; 150,231 violations after two passes | s24 |
| Signal layers | met1 to met4 | no signal wire above met4 | s24 |
| Scan | every flip-flop, 8 clk chains and 1 ring_clk chain | nine chains, every flip-flop on one; shift simulation of the final netlist passes | s24 |
| Equivalence | final netlist equal to the RTL | passes (scan held off) | s24 |
| Cells | about 63,000 (planned 36,000), ceiling 72,000 | 59,219 synthesized | s24 |
| Throughput | at least 400 payload bytes a kilocycle | 1,269 | s24 |
| Bench | every run passes | 16 of 16 items | s24, s24r, CI |
| Coverage | 90 % of lines and branches | 100 % and 100 % | s24, s24r, CI |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30 (the survivor cannot be seen at the ports), 20 of 20 on the bench of the head; 28 of 30 and 19 of 20 in the make's run, on the bench of 5aa76a8 | s24r, s24, CI |
| Power | estimate of about 68 mW | 119.4 mW in the sustained run at tt_025C_1v80: 64.8 mW SRAMs (from their Liberty and the stated per-macro figure), 22.5 mW clock tree cells, the rest other logic (an estimate) | s24 |
| Static IR drop | 3 % per rail | 0.42 % (7.5 mV, an estimate) | s24 |
| DRC and LVS | clean | 23,510 DRC markers; 1,216 shorts and 4,973 faults where a wire touches an SRAM's inner met1; inside the SRAMs (make macro_drc) 1,280 markers | s24 |

## ECO revision

The timing ECO moves the gfp\_ pins to the west end of the south edge and
repairs the block at the ECO budgets (gfp\_ 6.0 ns, ch\_ 6.6 ns) on the
routed base, with the RTL unchanged. Besides resizing and buffering on
failing paths, it puts a buffer beside each driver of a failing ch\_ path
whose slew exceeds 0.5 ns and repairs again (runs/eco_slow_drivers.rst).
It then compares the register-to-register and register-to-clock-gate
endpoints of both corners with the base's and repairs those its placement
made worse, with no flop or clock cell touched. In s24 `make signoff` ran
it on the base of the same run, with its views, change count, clock-cell
comparison, SRAM rule check and sign-off run (runs/signoff_s24.rst,
section 5). The ECO places no antenna diodes of its own; the nets it
routes again keep the base's. It does not repair the base's own hold
misses. Its own figures are listed in the following table.

| Figure | Limit | s24 |
|---|---|---|
| gfp\_ inputs, setup at ss | 6.0 ns budget | +0.317 ns before the ECO, +0.783 ns after its route; not timed apart in the sign-off run, whose worst setup path is internal |
| ch_ready, setup at ss | 6.6 ns budget | -2.563 ns at 759 of 2,192 before the ECO, +0.222 ns after its placement, -0.320 ns at 99 after its route; not timed apart in the sign-off run |
| ch\_ outputs, setup at ss | 6.6 ns budget | -1.792 ns at 238 of 264 before the ECO, +0.196 ns after placement, -0.955 ns at 108 after its route; -0.946 ns at 104 of 358 at sign-off |
| Internal endpoints against the base | none made worse | 20 after placement, 0 after the internal repair, 1,411 after the route (not repaired) |
| Hold at ff, these ports | no violation | +0.253 ns (ch\_ outputs), +0.200 ns (ch_ready), +0.270 ns (gfp\_; -0.075 ns at 2 of 27 before the ECO) after the ECO's route |
| Changed cells | 4 % of the base's cells less taps, fill and decap | 696 of 75,562 (0.921 %): 218 added, none a flip-flop, 478 resized |
| Clock cells and macros | equal to the base | equal (2,330 clock cells, 9 macros) |
| Frozen logic, clock tree, outline | kept | frozen check passes (ports, logic, clock tree, outline) |
| Equivalence | final netlist equal to the RTL | passes (scan held off) |
| The kit's rules inside the SRAMs | none broken | 1,733 markers in 8 of the 9 SRAMs (`make eco_macro_drc`), the base's 1,280 and more in banks 2, 6 and 3, where the ECO's route crosses them; via.1a 1 and via3.1 2 among them |

The ch\_ and ch_ready misses that remain run through the base's chains of
wire buffers across the detoured channels; the ECO's moves do not shorten
those wires, so a base whose route converges is their likely cure.

## Tools

The sign-off tool `signoff` (version 1.6d) is required: the project's
sign-off is its verdict on signoff/vcat_rx.toml, and only SIGNOFF PASS is
signed off. The flow uses Yosys with read_slang, OpenROAD, OpenSTA, KLayout,
Verilator and Icarus Verilog (Debian package iverilog, which .ci/run
installs where it is missing) as installed on the machine, the sky130A kit in $PDK_ROOT
(sky130_fd_sc_hd and sky130_sram_macros) and $FLOW_HOME for the platform's
technology files. The SRAM rule check runs KLayout's Python module
(klayout.db and klayout.rdb, in the machine's python3 and $PYTHON_EXE)
and the kit's KLayout deck. `make model` needs rumur (Debian package
rumur), and the model tests need pytest, which .ci/run installs.

## Commands

The test command is `make check`, which .ci/run calls.

| Command | What it does |
|---|---|
| `make check` | The test command, run by CI: sign-off of lock, design, bench, coverage and mutants, the model tests and the tests of the SRAM rule check, the four-state reset check, the flow through global placement and scan stitching, `signoff run --early` on the placed database and the floorplan and scan target check |
| `make synth`, `make floorplan`, `make place` | Flow stages; each keeps its database under build/flow/ and reruns only when the content of its inputs changed |
| `make cts`, `make clock_estimate`, `make repair`, `make route_trial`, `make groute`, `make droute`, `make finish`, `make clock_report`, `make views` | The clock tree with an estimate of its insertion and skew on placement parasitics, repair at both corners, a bounded global route with a congestion picture, global and detailed routing, fill and the GDS, the insertion and skew report on the routed database with its slow-corner SPEF and the constraints' derates, and the hand-off views in build/flow/views (timing model for each corner, abstract LEF, netlist, SPEF for each corner, GDS, constraints) |
| `make signoff` | Every stage down to the GDS and the views, with the route carried on while it overflows, the scan shift simulation of the final netlist, the four-state check, the target check, the SRAM rule check and the whole `signoff run` of the base, then the ECO, its views, its two checks, its SRAM rule check and `signoff run signoff/vcat_rx_eco.toml`, with a summary in build/signoff/summary.txt (hours, outside CI) |
| `make eco`, `make eco_views`, `make eco_count`, `make clock_cells` | The timing ECO on the routed base (gfp_ pins to the south edge, repair by resizing and buffering, incremental route, netlist, SPEF for each corner, GDS and SDC in build/eco), the ECO revision's hand-off views in build/eco/views from the base's view script, its change count against 4 % of the base's standard cells, and the comparison of both databases' clock cells and macros |
| `make macro_drc`, `make eco_macro_drc` | The kit's sky130A_mr.drc back-end rules on each SRAM's area of the base's or the ECO's GDS, pin and fill shapes counted as metal, against the same rules on the macro alone; fails on every new marker inside a macro (report in build/flow/final/macro_drc or build/eco/macro_drc; minutes) |
| `make scan_shift`, `make reset_xcheck` | The scan shift simulation of a stitched netlist and the four-state reset check |
| `make global_place` | Global placement and scan stitching with the macro and supply checks |
| `make model` | The two Murphi models (outside CI) |

build/ is the scratch area and is never committed.
