..
   ===========================================================================
   design_review.rst   Findings of the plan review and their coverage
   ===========================================================================

=====================
vcat_rx design review
=====================


1  Findings
===========

The plan was reviewed against the requirements before design work, in
three reviews side by side, each looking for one kind of fault across the
whole design. Each finding came with a failing case, and the plan was
changed to fix it. Bench runs are
named by their plusargs (``+test=NAME``), and the runs in runs/ are the
placement, global route and clock tree records. The findings are listed in
the following table. Its last column gives the result at the commit named
in the README's status, with "open" where the covering run has not passed
or not yet been made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - With toggle signalling on the ring crossing, a ring reset alone
       makes the core see a false request and write address 0, and a core
       reset alone makes it repeat the last access. The ring side cannot
       tell that the core is in reset.
     - high
     - Four-phase request and acknowledge, low when idle, with holding
       registers outside reset. Each reset is synchronized into the other
       domain, the ring side answers not-ready while the core is in reset,
       and the core takes no request after its reset until it has seen
       the request low.
     - ``core_reset`` and ``ring_reset``, with accesses in flight and an
       access in the first cycle after each reset ends
     - passed in the RTL bench (both runs, with 36 ns and 48 ns core
       resets across ring writes) and at gate level on the synthesized
       netlist from random and all-ones starts, and on the final
       netlist of e3 in the whole sign-off run (s2)
   * - R2
     - The context SRAM survives rst_n. The first byte of a member after
       reset reads a stale state and group, updates an unconfigured
       group's reference and writes a short word. Gate-level runs from
       random and all-ones memories show it, and the four-state run reads
       X.
     - high
     - A context valid flag for each member in flip-flops, cleared by
       rst_n, so the member starts from a fresh context. The group number
       comes from the configuration registers, never from the context.
     - ``core_reset``, gate-level runs from random and all-ones starts,
       four-state Icarus check of the control outputs
     - passed in the RTL bench, in the four-state reset check
       (scripts/reset_xcheck.py) and at gate level on the synthesized
       netlist from three random starts and all ones. The clock gates
       are now open during reset. Passed on the final netlist of e3
       (s2)
   * - R3
     - 16 groups and 3 GFP streams share eight untagged channels, so only
       eight sources can be delivered and the rest overrun. The load of 64 VC-12
       and 3 VC-3 cannot exist on two STM-1 ports.
     - high
     - One source for each channel through a channel map. Unmapped groups
       are aligned and run LCAS, and their words are discarded and
       counted. The sustained load is 63 VC-12 in five groups and three
       VC-3, 0.423 payload bytes a cycle.
     - ``workload`` (at least 400 payload bytes each 1,000 cycles),
       ``unmapped``
     - passed in the RTL bench, 1,269 payload bytes a kilocycle
   * - R4
     - A byte read in cycle 0 reaches the output register only in cycle 6
       when it is captured and packed in separate stages. A group whose
       members share one bank also waits behind line writes, up to about
       14 cycles.
     - high
     - Each byte goes from the bank's data pins straight into the pack
       register within the half cycle, so the word is on the channel in
       cycle 5. The aligner owns the bank port during a burst, line writes
       wait in an 8-entry buffer for each bank, and a burst starts only
       when every buffer is empty.
     - latency assertion in the top level, active in every run for every
       burst, ``bank_burst`` and ``skip_latency``
     - passed in the RTL bench with the pack register taking all four
       bytes and the FIFO's bypass giving cycle 5. A burst that passed an
       empty rank missed cycle 5 in ``k4``, ``backpressure`` and
       ``model_cases`` once the assertion covered it, so its reads now
       start when the fourth byte is found and a group needs three free
       FIFO entries. Placed slack of the half-cycle bank read is -0.602 ns
       (r7)
   * - R5
     - With scan_en held at 0 in func and at 1 in shift, the change from
       shift to capture is timed in neither mode, and an inserted enable
       that keeps one value in every mode fails the constraint check.
     - medium
     - The shift mode holds only scan_mode at 1 and leaves scan_en free
       with a 20 ns budget. The func mode holds both at 0 and lists the
       scan ports as inserted.
     - sign-off timing in both modes, scan shift simulation of every
       chain
     - open: the constraint checks pass in both modes on the routed e3
       layout and the scan shift simulation passes on its final netlist
       (nine chains); both modes are timed there, but that layout's
       route has shorts and setup misses by 1.727 ns (s2)
   * - R6
     - One K4 word takes 16 ms, 1.33 million cycles at line rate, so a
       sustained run with LCAS groups takes millions of cycles and is
       repeated by the gate-level and mutant checks.
     - high
     - The sustained run uses fixed groups, aligned by the first K4 word,
       and offers both ports at three times line rate. Protocol runs use
       few members at up to one byte a cycle.
     - cycle count and RTL and gate-level run times of ``workload`` in
       runs/, bench, gate-level and mutant checks within their time-outs
     - open: workload takes 336,515 cycles and about 12 s on the RTL;
       the gate-level check of the synthesized netlist (all twelve runs,
       four starts) took 295 s on 6 threads; the gate-level runs of
       the final netlist pass in the whole sign-off run (s2), which
       stayed within its time-outs
   * - R7
     - A switch that selects among every group's word register needs 608
       source bits at 16 groups (864 at 24) along an east strip of about
       85 um with about 260 tracks.
     - high
     - The aligner emits at most one word a cycle with its group number,
       and each GFP stream its own word. Each channel FIFO is written
       through a small multiplexer set by the channel map, so about 150
       wires run east.
     - first placement and global route records (overflow of the east
       strip)
     - open: the global route of e3 needs 81.3 % of the met1 to met4
       capacity and leaves 106,903 overflow, in channel B above the
       context SRAM (runs/floorplan_e3.rst); the east strips are not the
       limit
   * - R8
     - From a clock pin at the middle of the west edge the farthest sinks
       lie about 2.9 mm away, about 3.9 ns of insertion with a stock tree
       at the slow corner, over the 3.5 ns limit (an estimate).
     - medium
     - clk enters at the middle of the north edge, a planned trunk runs
       down the middle gaps and along both channels, and clock gates drive
       whole branches. The farthest sink is then about 1.9 mm away.
     - trial clock tree at the first placement, insertion and skew script
       on every clock tree run
     - passed on the placement: the planned tree gives 3.455 ns and
       0.418 ns on r8 (runs/backend_r8.rst) and 3.377 ns and 0.384 ns
       on e3, against 5.727 ns and 1.527 ns for the trial tree. On the
       routed e3 layout the sign-off clock check passes but for clock
       slew at tt_025C_1v80 (172.75 ps against 150 ps at 73 sinks)
   * - R9
     - At 48% the placeable area is about 0.94 mm2. A 10 um halo cuts it
       to about 0.77 mm2 and a 40 um halo to 0.43 mm2, where the grown
       cells no longer fit. Ten port-0 pins of each bank sit on its short
       side, facing a 20 um gap.
     - medium
     - Halos of the few microns that spacing and taps need, gaps kept for
       wires, side pins reached through the gaps, and placed density
       tracked from the first placement.
     - CI floorplan check (utilization, keep-outs, pin sides, macro
       orientation), first placement and global route records
     - open: the floorplan check passes on e3 (27.6 um gaps, the middle
       row at the core edges), placed utilization 65.00 %, and no
       placement routes clean yet


2  Cases from a second reading of the plan
==========================================

A second reading of the plan against the requirements gave three more
cases. Each was turned into a directed bench phase and run on the RTL as it
stood, then on the RTL after the fix. They are listed in the following
table, with "before" for the RTL of commit de93cbe and "after" for the
RTL of commit fc78ca2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - A single reference per group accepts a new member that lies within
       the window of the reference but more than 204 bytes from a member
       already in service. The bank then overwrites the new member's
       bytes before the laggard's matching bytes arrive.
     - high
     - Each group keeps its earliest accepted position E beside R, and a
       byte that passes R is also held to the window of E (interface
       section 5.2). The reference model follows the same rule.
     - ``window`` (a newcomer 272 bytes ahead of the laggard and one 272
       bytes behind the leader), reference model tests
     - failed before (the leading newcomer was accepted and channel 1
       delivered wrong bytes), passes after
   * - S2
     - With one context valid flag for each member, a core reset in the
       middle of a member's payload would leave its K4 row trusted after
       the first payload byte rewrites another row, so a stale half word
       could decode with a good CRC-3.
     - high
     - None needed. The RTL already keeps a valid flag for each context
       word in use (the K4 history and the lock state), and a member
       restarts only at mbr_mframe. The specification now states the rule
       for each word.
     - ``core_reset`` (a stale half word that would give a CRC-valid wrong
       sequence number)
     - passed before and after. The phase fails on a scratch copy of the
       RTL with a single shared flag.
   * - S3
     - A core reset shorter than the ring side's synchronizer delay,
       during a ring write, lets the ring node raise its request again on
       a stale ready, so the core makes a write that the ring side
       answers with not-ready.
     - high
     - rst_n clears the ring side's request asynchronously and holds it
       low until the second ring_clk edge after release, and the core's
       request synchronizer resets to 1, so only a real low request
       satisfies the core (interface section 11.1).
     - ``ring_reset`` (48 ns and 36 ns rst_n pulses across six ring
       writes)
     - failed before (a write answered with status 10 changed its
       register), passes after


3  Review of the middle-row change
==================================

The move of the middle macro row to the core edges (section 7 of the
specification) changes the floorplan, so it was reviewed in the same way:
by a reading that had only the requirements, the changed plan and the SRAM
LEFs, and that computed pin positions and distances from them. Its findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - F1
     - The plan gave the farthest clock sink as 1.9 mm from the clk pin,
       but the sinks in the south-west and south-east corners lie at least
       2.85 mm away, about 3.8 ns with a stock tree. The row N west gap
       now leads onto the context SRAM, not into a gap of the middle row.
     - high
     - The clock tree section now gives the distance and the path through
       the opening. The planned tree is placed by script from the macro
       outlines and measured on every tree.
     - insertion and skew script on every tree
     - passed on e3: 3.377 ns and 0.384 ns
   * - F2
     - Bank 3 (flush east) has csb1 and addr1[6:2] of its read port on
       the east core edge, bank 7 (flush west) the same pins on the west
       edge, and clk1 and addr1[1:0] of rows N and S lie on the north and
       south core edges. They are reached only through the margin between
       core and die (11.96, 10.2 and 5.44 um).
     - medium
     - None yet. The detailed route shows whether these pins are
       reached. If not, banks 3 and 7 move in by one routing cell.
     - detailed route of e3 (unrouted nets, DRC at the macro edges)
     - open
   * - F3
     - The plan put mbr\_ on the upper part of the west edge, which is now
       bank 7, while the overhead extractor sits at the west end of
       channel A.
     - medium
     - The plan and the integration notes now place mbr\_ beside channel
       A, where flow/pins.tcl has always put them.
     - CI floorplan check (pin sides)
     - passed
   * - F4
     - The context SRAM's read port (dout1, clk1) faces channel B, while
       its reader, the overhead extractor, sits at the west end of channel
       A. The half-cycle read path runs 1.3 to 1.5 mm, partly down the
       gap west of the context SRAM.
     - medium
     - None. The path meets timing after repair on e3 (setup WNS +0.015
       ns). Turning the context SRAM to R180 would face the read port to
       channel A and is kept for a later floorplan change.
     - timing after repair and at sign-off
     - passed after repair on e3, sign-off open
   * - F5
     - The ECO limit was given as about 1,440 cells, 4 % of the planned
       36,000, where the netlist has 62,841 cells and the placed design
       about 98,000.
     - low
     - The ECO section now counts the routed base database's standard
       cells other than fill and decap, taps included.
     - ECO change count script
     - open until the ECO
   * - F6
     - The placeable area was given as 0.94 mm2 from the first estimate,
       where the outline gives 1.48 mm2. The integration notes said that
       no met5 lies over the strips, while the grid crosses every macro
       row over its whole width.
     - low
     - Both figures and the met5 rule are corrected in the documents.
     - documents
     - passed


4  Review of the status read ports
==================================

The read ports of specification section 3.4, a change made after the RTL
freeze, were reviewed in the same way: by a reading that had only the
requirements, the changed specification and the datasheet, and that worked
each access through cycle by cycle. It found no fault in the read ports
themselves. Its findings, several of which concern older text that the
change brought into view, are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - G1
     - A member configured with a group number of GROUPS or more (the
       field holds up to 31) is not ruled out by the datasheet, and the
       aligner's group table would be indexed out of range.
     - high
     - Interface section 5.1 now says that such a member takes part in
       no group. The aligner's byte check was read for it: the byte takes
       part only when its group exists, and the reference and earliest
       position are written only for an existing group, so the
       out-of-range reads beside the check are never used. The LCAS sink
       refuses the member too (group_exists).
     - group_range, with members at groups 12 and 31 among a running
       group's. With the aligner's range check removed by hand the run
       still passes, because an out-of-range enable bit reads 0 in
       two-state simulation. Only the gate-level run of the bench can
       show that fault.
     - passed
   * - G2
     - The member that set a group's earliest position E moves to another
       group while it stays live. The text does not say how the old
       group's E is released.
     - high
     - A fault, shown by the new test: the aligner dropped E only when
       member_live fell, and a member moved to another group stays live,
       so a newcomer stayed refused against the old E. The aligner now
       also drops E when the member that set it sends a byte in another
       group, and interface section 5.2 and the model say so.
     - group_move, which fails without the fix and passes with it, and
       the model test of a move
     - passed
   * - G3
     - The text did not say on which edge the held address loads, so the
       fields might have been selected by the previous address.
     - medium
     - Section 3.4 now says that the address loads on the edge that
       enters DECODE, and that DECODE lasts one cycle.
     - the bench's member status checks, which caught a fault injected
       by hand that selected the wrong member
     - passed
   * - G4
     - The fields of one MBR_STAT read can mix old and new state of a
       member.
     - medium
     - Section 3.4 now says that the fields are not one snapshot.
     - documents
     - passed
   * - G5
     - MBR_STAT's carrying bit includes acceptance, while GRP_STAT's count
       is the current table's count from its last change, so the count is
       not the sum of the members' bits.
     - medium
     - The datasheet gives both definitions once, beside the register
       map (interface section 10.1), and says that the count need not be
       the sum of the bits.
     - documents
     - passed
   * - G6
     - A GRP_STAT read of a group index of GROUPS or more selects past the
       end of the group arrays, and before the first access the unreset
       held address is unknown.
     - low
     - None needed. The bank answers an unmapped address with zero data
       from its decode, and the status registers drive no output.
     - registers run (unmapped), four-state reset check
     - passed
   * - G7
     - The new status and lookup registers must not sit behind a clock
       gate.
     - low
     - They are on the ungated clk, which section 3.4 now says.
     - workload run with the ring idle
     - passed
   * - G8
     - Section 3.1 had no row for register_bank.
     - low
     - Added.
     - documents
     - passed
   * - G9
     - Section 3.5 gave the earliest-member select as twelve wide, where
       it is GROUPS wide.
     - low
     - Corrected.
     - documents
     - passed
   * - G10
     - The next_* buses (768 bits) are used only while a cursor crosses
       into a new table.
     - low
     - None. The bus meets the rule, and the route is measured with it.
     - bounded global route
     - kept
   * - G11
     - The minimum rst_n pulse was given as three clk cycles in the
       datasheet and three ring_clk cycles in the integration notes.
     - low
     - The integration notes now give the datasheet's figures for each
       reset.
     - documents
     - passed


5  Review of the upright middle row
===================================

Turning banks 7 and 3 upright (specification section 7.1) was reviewed in
the same way as the middle-row change: by a reading that had only the
requirements, the changed specification sections 6 to 9, the integration
notes, the SRAM LEFs and the placement scripts, and that computed pin
positions, free widths and track counts from them. Its findings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - U1
     - The first grid joined the upright banks by stacked via3 and via4
       where the met5 band crosses their met3 ring sides. The LEF
       obstructs met4 under every such crossing (at most 0.30 um free), so
       the stacks short to the macro while pdngen and check_power_grid
       pass.
     - high
     - The upright banks leave the macro grid. A met5 strip over each of
       their four met4 ring sides, off the top's pitch inside the middle
       band, runs to the two nearest core met4 straps of its net, with
       via4 cuts on the ring side and on the straps.
     - pdngen log (FLW-0043), check_power_grid, via count, met5 spacing;
       DRC, LVS and IR at sign-off
     - fixed, sign-off open
   * - U2
     - Every net between the opening and the east corners passes the end
       channels beside bank 3: channel B (81.0 um, 119 met3 tracks) takes
       at least 222 (lcas\_, channels 0 to 3, bank 3's controls), channel
       A (75.6 um, 111 met3 tracks) 136 (channels 4 to 7).
     - high
     - The end channels beside bank 3 carry wires only (hard blockage,
       rows cut), so that met1 as well as met3 is free for the nets through
       them. Laying bank 3 down again (an opening of about 760 um) had
       doubled the overflow at the timing-driven placement, from 31,707 to
       63,522 (u9), so bank 3 stays upright.
     - bounded global route (t1, runs/end_channels.rst); floorplan check
       halos_and_gaps
     - fixed, route open
   * - U3
     - Bank 7's 57 used data pins and four of the context SRAM's pins face
       the 27.6 um gap between them, about 90 vertical tracks, against 14
       pins with the lying bank 7.
     - medium
     - The context SRAM stands 138 um east of bank 7, and the cells of
       bank 7's paths stand between them. With the wire-only gap the
       half-cycle read from bank 7 missed setup by 0.283 ns after repair
       (u1r). Now setup reads +0.039 ns (u2), for 1,166 more overflow.
     - bounded global route, timing after repair
     - passed after repair
   * - U4
     - The integration notes gave the mbr\_ order as valid, frame, mframe,
       member, data and every bus from its highest bit, where pins.tcl
       places mbr_member between mbr_mframe and mbr_frame and the north
       buses from bit 0 at the west.
     - medium
     - The integration notes now give the order that pins.tcl places.
     - pin order read from the placed database
     - passed
   * - U5
     - The plan had the context SRAM's port 0 controls facing the gap
       (they face the opening), the upright banks' whole port 1 facing the
       core edge (csb1 faces an end channel), and one strip width for both
       sides (the east strips are 185.4 um).
     - low
     - Corrected in the placement script's comments and in sections 7.1
       and 7.2.
     - documents
     - passed
   * - U6
     - Section 8 put the farthest clock sinks about 2.9 mm from the pin,
       where the south-east corner lies about 3.4 mm away.
     - low
     - Corrected. The planned tree reads 3.500 ns, at the limit, and
       0.340 ns of skew on u1r's placement, and 3.351 ns and 0.358 ns on
       u2's.
     - insertion and skew script on every tree
     - passed on u2


6  Review of the clock gates for the LCAS tables and write buffers
==================================================================

Gating the registers that load under one enable (specification section
10) was read like the plan, with only the requirements and the changed
specification sections 8 and 10, at the stage where the LCAS sink's
current table was gated as well (run kh). Its findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - K1
     - A gate in place of a tap is a slower stage than the clkbuf_16 it
       replaces (0.25 to 0.70 ns with its leaf, from the Liberty tables),
       so its registers would pass the 3.5 ns insertion limit.
     - high
     - Measured on kg's placement, the gates in place of a tap came out
       0.7 ns early rather than late, because each drives one to four
       nearby leaves. They get delay cells like the taps.
     - insertion and skew script on every tree
     - passed on kp
   * - K2
     - A gate in place of a tap sees its clock one tap and leaf ahead of
       its registers, so table_change, late from the aligner, could not
       reach the 128 current-table gate enables in time.
     - high
     - The current table stays on load multiplexers. The remaining
       enables come from registers: the K4 word register, the write
       pointer and push, and the sweep counter.
     - setup after repair
     - passed after repair
   * - K3
     - A member leaving a group would stay carrying in it if the leave
       loaded the next table's carrying bit.
     - medium
     - Not applicable, since the current table is not gated.
     - --
     - --
   * - K4
     - While a gate is held open through reset, each register takes the
       value on its input at the first edge after reset, not its own.
     - medium
     - Received CTRL and SQ take zero in that edge through the hold
       itself, not through the K4 word register. The publish gates open in
       reset because sweep_publish is high then, and that edge is a
       publish in the ungated design as well. Only rst_n holds the gates.
     - four-state reset check, reset tests of the bench
     - passed
   * - K5
     - The current entry's group, rank and SQ are 17 bits, not 16.
     - low
     - Not applicable, since the current table is not gated.
     - --
     - --
   * - K6
     - Gate clock pins must not count as sinks for the skew limit.
     - low
     - The clock report counts register and SRAM clock pins only (14,628
       sinks).
     - clock report
     - passed


7  Review of the ring pins and the north-west corner
====================================================

Moving the ring and scan pins over the gap between banks 5 and 6 and
making the north-west corner wire-only (specification sections 7.2, 7.3
and 8, integration notes sections 3 and 5) was read like the plan, with
only the requirements and the changed sections, against the trial
databases of b8 and c1. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - N1
     - The cells that left the north-west corner went to the south-west
       corner, 41,177 um2 with 245 nets to the block (16,229 um2 and 103
       in b8), whose one way out is the lower end channel, 75.6 um high,
       which also carries the mbr\_ pins and bank 7's port-0 controls.
       The overflow over banks 0 and 3 and that channel rose from 1,651
       to 4,867. The GFP input registers stand in the same corner.
     - medium
     - The south-west corner carries wires only since release 2.4
       (specification section 7.2): in the bounded route of x3 no net
       crosses banks 0 and 7 any more. The gfp\_ pins still enter beside
       it, and their wires run up through it. A region for the register
       bank was not tried.
     - bounded route (runs/route_corner.rst), gfp\_ slack of both
       revisions in the sign-off run
     - open
   * - N2
     - doc/interface.rst still gave the west end of the north edge for
       the 40 ring and scan ports.
     - medium
     - Changed to the gap between banks 5 and 6.
     - --
     - fixed
   * - N3
     - The floorplan drawing of specification section 7.1 still showed
       ring\_ and scan\_ at the west end.
     - low
     - Changed.
     - --
     - fixed
   * - N4
     - scan_stitch.tcl starts each chain at the flip-flop nearest the
       north-west corner, which was the corner nearest the scan ports. In
       c1 the nine first flip-flops are 12.5 mm of wire from their pins,
       chain 0's 2.81 mm.
     - low
     - Each chain now starts at the flip-flop nearest its scan_in pin.
       On the same placement flow, the wire from the nine scan_in pins
       to their first flip-flops, input buffers included, fell from
       13.3 to 8.8 mm and three of its sixteen repeaters went (trial ns1 against
       s9, runs/scan_and_leaves.rst); the bounded route's overflow was
       unchanged (29,045 against 29,078).
     - scan chain check, shift simulation, shift-mode timing of the
       sign-off run
     - fixed
   * - N5
     - The floorplan check took the ring and scan pins anywhere from 0.63
       to 0.66 of the die width, which reaches 17.7 um over bank 5 and
       29.8 um over bank 6.
     - low
     - The window is now taken from bank 5's east edge and bank 6's west
       edge. The check fails the old floorplan's pins.
     - floorplan check
     - fixed

The reading also worked these cases without a fault: 59 nets down the
gap at its worst cut against about 67 met2 and met4 tracks after the
adjustment, with no overflow in the gap in c1; bank 4's port-0 controls,
driven from the upper end channel with at most 230 um of wire; bank 7's
port-1 ties in the upper end channel, below the corner; the ring_clk pin
buffer at the gap's foot, clear of bank 6's halo, with 1.335 ns of
insertion delay; the ring and scan ports, whose 430 um wire down the gap
adds about 15 ps to their 20 ns budgets; and the 77,845 um2 of rows the
corner takes, which leave the outline and its 47.99 % starting
utilization unchanged.

8  Review of the pin-edge strips
================================

The wire-only rows in front of the SRAMs' pin edges (specification
sections 7.2 and 7.4) and the clock tree's pad step (flow/cts.tcl) were
read like the plan, with only the requirements and the changed sections,
against the trial databases of ns1 and h8. Its findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - P1
     - With the strips, the delay pads chosen before the tree's cells
       were legal left an LCAS clock gate's registers at 3.592 ns, past
       the 3.5 ns limit, while the latest tap without a pad stood at
       3.486 ns.
     - high
     - flow/cts.tcl measures the taps again on the legal placement and
       steps each pad past the latest unpadded tap down to the next
       shorter delay cell. h8 then gave 3.488 ns.
     - clock report, clocks check of the sign-off run
     - fixed
   * - P2
     - Specification section 7.4 still reasoned from 1.48 mm2 of
       placeable area, which the strips cut to 1.336 mm2 of rows.
     - low
     - Section 7.2 gives the rows left, and 7.4 names the strips.
     - --
     - fixed

The reading also worked these cases without a fault: bank 7's read into
the space beside the context SRAM, which keeps 112 um for cells between
the strip and the context SRAM's halo, at +0.156 ns of setup after
repair (+0.273 ns in ns1, an estimate on the SRAMs' typical-only
Liberty); the ring_clk pin buffer at the foot of the gap between banks 5
and 6, outside bank 5's and bank 6's strips; the clk pocket at the top of
the gap between banks 4 and 5, which the strips do not reach; the rows'
density, which rises from 62.6 % to 68.3 % of the rows (912,883 um2 of
cells and taps), the final density that section 7.4 names; and the ECO,
whose buffers are legalized outside the strips like any other cell.

9  Review of the slew limits and the clock pin
==============================================

The design limit of 1.5 ns with clock nets at 0.75 ns, the 0.75 ns limit
that the flow's macro view gives every SRAM input, and the move of clk
and rst_n over the gap between banks 4 and 5 (specification sections
4.4, 7.3 and 8, integration notes sections 3 and 5, the common SDC,
flow/macro_views.py, flow/pins.tcl and the macro pin entries of both
sign-off configurations) were read like the plan, with only the
requirements and the changed files, against the repaired trial
databases of slp and h8. The figures come from short timer sessions on
those databases, on placement parasitics. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - S1
     - The line set_max_transition -clock_path 0.75 [all_clocks] holds
       no pin. In slp at the slow corner, 283 pins of clock nets have
       edges over 0.30 ns (worst 0.607 ns at clock_rib_1522/A). With the
       clock-path limit lowered to 0.30 ns, report_check_types
       -max_slew still lists only one data pin, while 0.30 ns given as a
       data-path limit of ring_clk alone lists 16,672 pins. The timer
       applies a clock-path limit only at pins of an ideal clock, and it
       leaves those pins out of the slew check. The clock trees and the
       clk and ring_clk port nets are therefore held only to the 1.5 ns
       design limit, in repair's report and in the electrical check of
       sign-off, which reads the same report. Before the change the
       design limit of 0.75 ns held them. No clock pin of slp is over
       0.75 ns yet.
     - medium
     - Remove the clock-path line. set_max_transition 0.75 on the clk
       and ring_clk ports holds the port nets, because the timer checks
       a port's own limit (a 0.10 ns port limit flagged clk at 0.74 ns
       in h8 and 0.29 ns in slp, and ring_clk at 0.63 ns in both).
       scripts/clock_report.tcl fails on any pin of a clock net over
       0.75 ns at the slow corner. Specification section 4.4 and the
       SDC comment then say where the clock limit is checked. On slp's
       tree the new check reads 18,327 pins on 1,880 clock nets, worst
       0.627 ns at ring_clk_pin/A, and fails with 284 pins over a
       0.30 ns limit.
     - clock report, electrical check of the sign-off run
     - fixed
   * - S2
     - The flow's macro view limits every SRAM input to 0.75 ns, but
       slp's repair report lists u_bank0.u_macro/addr0[4] at 0.77 ns
       after legal placement. Sign-off reads the kit's SRAM Liberty,
       which holds the listed address and mask pins to the 1.5 ns design
       limit and gives din0, csb0, web0 and clk0 no limit of their own,
       so neither stage fails on it. Specification section 4.4 states a
       limit that no check holds.
     - low
     - flow/macro_views.py gives the SRAM inputs 0.70 ns, so that legal
       placement leaves them under 0.75 ns, and the repair summary gives
       the worst SRAM input edge. Section 4.4 says that sign-off holds
       these pins to the 1.5 ns design limit only. In whole run s13 the
       repair stage left 0.712 ns at u_bank0.u_macro/addr0[2] at worst,
       over the view's 0.70 ns and under 0.75 ns.
     - repair stage electrical report
     - fixed
   * - S3
     - scripts/check_floorplan.tcl still held clk and rst_n to 0.4 to
       0.6 of the north edge. The new pins stand at 894.79 and
       898.93 um of the 2,502 um die (0.36), so the floorplan check of
       CI fails this change.
     - low
     - Commit ac04919 takes the window from bank 4's east edge and bank
       5's west edge.
     - floorplan check
     - fixed

The reading also worked these cases without a fault. Every setup, hold
and clock-to-output table of the kit's SRAM Liberty holds one value
along its slew axes (setup 0.103 ns and hold -0.056 ns on every input),
so an input edge of 0.04, 0.75 or 1.5 ns gives the same checks in the
flow's view and in sign-off's, and the two views differ only in the
limit. No other sign-off check can be changed by the clock-path line,
because set_max_transition is no exception, the limits set no
max_slew_ns, both clocks exist before the common SDC is read in every
mode and in the ECO, and the clocks check holds clock pins to its own
150 ps at typical. At typical the worst register or macro clock pin
reads 146.9 ps in slp (clk0 of bank 6) against 146.7 ps in h8, an
estimate on the typical-only SRAM view that the pin move leaves as it
was. The wire of the clk port net fell from 0.066 to 0.005 pF, and its
edge at the port from 0.74 to 0.29 ns at the slow corner. Port
registers lie within -0.167 to +0.118 ns of the mean clock arrival at
the slow corner and -0.057 to +0.093 ns at the fast corner (-0.199 to
+0.142 and -0.069 to +0.101 ns in h8), inside the narrowest reading of
the sign-off window, 2 % of 12 ns (240 ps). The ring_clk port still
drives 431 um of wire down the east gap to its pin buffer, with the
same 0.63 ns port edge as in h8. rst_n's input buffer stands in the
pocket beside the clock's pin buffers, and its worst path, to
u_ring.u_core_reset_hold.second_stage, takes 0.997 ns of its 12 ns
bound (1.322 ns in h8). The ECO revision reads the common SDC and the
flow's macro view as they are and moves only the gfp\_ pins, so S1
applies to its configuration in the same way and nothing else changes
for it. Hold at the fast corner is +0.093 ns after repair (+0.091 ns in
h8). A vectorless power estimate at the slow corner falls from 152 to
137 mW, the combinational part from 69.0 to 53.3 mW, so the slower
edges add no load to the static IR budget. Integration notes sections 3
and 5 match flow/pins.tcl and the pins of slp, with clk west of rst_n
over the gap. No routed database of slp exists, so every figure here
rests on placement parasitics, and neither sign-off nor the IR analysis
was run.

10  Review of the next-rank flags
=================================

The change that sends two flags of each member's next rank in place of
the rank (specification sections 3.3 and 3.4, rtl/lcas_sink.sv,
rtl/group_aligner.sv, rtl/vcat_rx.sv) was read like the plan, with only
the requirements, the specification and the changed files. Every cursor
write of the group table was worked through against the claim that a
group waiting for its table change stands at rank 0, and every member
search against the ranks at which it can read the next table.

Cursor writes, each with the rank and the pending flag it leaves:

- Reset and group_clear: rank 0 with pending clear, or pending clear.
- A lookup that finds the group's count not zero: the rank steps, and
  pending is set only by step_enters, which needs the rank wrap, and the
  wrap sets rank 0.
- A lookup with a zero count while a change is pending: the change is
  made and pending clears, the rank is unchanged.
- A lookup with a zero count and no change pending: no write.
- START: rank 0, pending set. OVERRUN: rank 0, pending kept or set by the
  lag entering a new multiframe. SKIP: rank 0 on both branches, pending
  set when the lag enters a new multiframe and kept otherwise. CHANGE:
  pending clear, rank unchanged.

No write sets pending with a rank other than 0, and no write moves the
rank while pending stays set without also setting rank 0. The next
table is read by the first search (cursor_pending, at the cursor's rank,
so rank 0), by the wrap search (wrap_use_next, always at rank 0) and by
the step search (cursor_pending, at the rank after the cursor's, so rank
1). A member that does not carry can hold rank 0 or 1 as well, as
before, and next_live still leaves it out. At reset every next rank is 0
and every next carrying flag is clear, so no member is found, as before.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - N1
     - The claim rests on the cursor writes as they stand. A later change
       that marks a table change pending at another rank would make the
       first and the step search read the next table at ranks 0 and 1
       while the cursor stands elsewhere, with no failure in the tables'
       own logic.
     - medium
     - An assertion in the aligner fails any simulation in which a group
       waits for its table change at a rank other than 0. With the step
       made to set pending on the position wrap alone (a deliberately
       wrong cursor), 5 of the bench's 16 items fail on it (lcas with
       k4_boundary, k4 with skip_latency, bank_burst with rank_zero,
       backpressure with group_move, model_cases).
     - bench, every run
     - fixed

The bench passed 16 of 16 items on the changed RTL, line and branch
coverage stayed complete, and the mutants passed 2 of 2 items with the
known survivor only (the arriving term of a channel FIFO's clock-gate
enable), and the four-state reset check passed. In the bounded route
(trial ta against t0, runs/overflow_drivers.rst section 5) the change
took 1,462 cells out of the synthesized netlist and the overflow from
14,955 to 12,917.


11  Review of the receive faults found after layout
===================================================

Five faults of the laid-out RTL were found by working concrete inputs
through the interface document, and each was reproduced by a bench test
before the change. The changes (rtl/overhead_extractor.sv,
rtl/group_aligner.sv, rtl/lcas_sink.sv, rtl/vcat_rx.sv) were read against
interface sections 2.2, 5.2, 5.3 and 8.2 and specification section 5.4,
and the cases below were worked through against the changed code. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - L1
     - A payload byte with mbr_mframe and without mbr_frame restarted the
       member's framing, so a member with such a byte in every frame never
       locked.
     - high
     - mbr_mframe is registered only together with mbr_frame.
     - stray_mframe
     - fixed
   * - L2
     - A burst picked in the last lookup of the one before it waited for
       the write buffers while R moved on, and began with R - Q up to 257.
       Its word held bytes of a bank row already written again.
     - high
     - The limit is checked again at the first bank read, with the R of
       that cycle and the position at which the burst began. A burst
       beyond it drops its word and realigns its group.
     - read_limit
     - fixed
   * - L3
     - A group whose members all lost their lock kept its R, and every
       byte after the relock lay beyond the window of it, so the group
       never carried again until it was disabled.
     - high
     - The LCAS sink flags a group with no accepted member at the end of
       its sweep, and the aligner clears the group's R, E and read
       position.
     - group_outage
     - fixed
   * - L4
     - A carrying member that stopped sending was never refused, and the
       reader took its bank bytes of 256 positions earlier.
     - high
     - The aligner counts each member's completed 16-byte blocks. A
       carrying member read in a block it has not completed is refused,
       and the word is dropped.
     - silent_member
     - fixed
   * - L5
     - A legal map change that moved a group to another channel during its
       burst failed the read-to-channel assertion.
     - low
     - The assertion follows a burst only while the map gives its group
       the same channel up to cycle 3, and skips a dropped word.
     - map_move
     - fixed
   * - L6
     - A member that does not carry and sends nothing keeps MST OK until
       its next byte, and a table change can make it carrying later.
     - low
     - None. It is refused by the reader at its first incomplete block.
       The block count is compared modulo 32, so a member made carrying
       when more than 256 positions behind the reader is not seen there.
     - none
     - open
   * - L7
     - A group's last member that leaves is seen by the sweep up to 133
       cycles later, and a member that returns in that time is judged
       against the old R until then.
     - low
     - None. The member's bytes are refused for that time and the group
       restarts at the sweep's end.
     - group_outage (no return within the sweep)
     - open

On the changed RTL the bench passed 16 of 16 items on commit 74776e3, line
and branch coverage stayed complete, the mutants passed with the known
survivor only (the arriving term of a channel FIFO's clock-gate enable),
and the four-state reset check passed. A mutant of the vacancy flag of
group 7 survived the first mutant run and is caught since the
group_outage test puts member 63, the last of the sweep, alone in group 7.
The stalled-channel part of read_limit meets the old fault by timing, in
about 2 of its 48 channel stops. Synthesis gave 56,185 cells against
54,089 before the change.

12  Review of the block counts and the sweep prefetch
=====================================================

Two changes of release 2.0 were reviewed by working cases through the
RTL: each member's count of completed 16-byte blocks in the aligner
(specification section 5.4) and the octet prefetch of the LCAS sink's
rank sweep (specification section 3.5). For the block counts the cases
were realignment, the first-read limit check, a group restarted after
vacancy, a newcomer passing R, a member's position jumping at relock, a
table change that makes a member carrying, the count selected two cycles
before its compare, and positions modulo 512. For the prefetch, the old
and new LCAS sink were simulated side by side with Verilator for 200,000
cycles of random inputs, with resets in mid-sweep and a K4 word in the
first cycle after each, comparing the fetch registers and every output
in each cycle. That simulation ran outside the repository with scan_en
held low, found no difference, and found 9 and 15,088 differences with
two deliberate faults of the prefetch. The finding is listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - B1
     - A group picked again in the last lookup of its own burst uses lag
       flags two positions old, so its next burst can start at R - Q =
       226 and read at R - 223. The documents gave every read at least
       225 positions behind R and 5 positions to spare for the block
       counts, and Q at least 224 behind R after a burst.
     - low
     - Documents corrected: the margin is 3 positions, and the word of
       every read was completed at least 15 cycles earlier, which covers
       the 12-cycle write wait. No refusal of an accepted member follows.
     - reading only
     - fixed

13  Review of the member configuration in the LCAS sink
=======================================================

The member configuration (MBR_CFG, 384 flip-flops) moved from the register
bank into the LCAS sink, which reads every member of it in every cycle,
together with the byte lookup that returns byte_group and byte_enable
(specification sections 3.4 and 3.5). The changed RTL (rtl/lcas_sink.sv,
rtl/register_bank.sv, rtl/register_ring.sv, rtl/vcat_rx.sv) was read
against interface section 9 and specification section 3.4, and the
following cases were worked through it.

- A write of MBR_CFG[m] loads the sink's registers on the edge that ends
  EXECUTE, as the bank's did, with the member taken from status_index,
  which equals the held address bits that the bank's member decode used.
- A read of MBR_CFG[m] in the next access takes the sink's status
  registers, loaded from status_index on the edge that enters EXECUTE. No
  write of MBR_CFG can fall between that edge and the response, because
  the bank serves one access at a time.
- A byte of member m in stage 2 in the cycle of a write of MBR_CFG[m]
  gets the old group and enable, as before the change.
- An access to another register range with the same low address bits
  does not write, because member_config_write needs the MBR_CFG range.
- Reset clears the registers through their own clock gate, which runs
  while rst_n is low, like the bank's configuration gate.
- A write of MBR_STAT[m] still clears the member's CRC count in the bank.

No fault was found. On the changed RTL the bench passed 16 of 16 items,
coverage 3 of 3, the mutants with the known channel FIFO survivor only,
and the four-state reset check passed.

14  Review of the block counts after a late burst or a refused byte
===================================================================

Two more faults of the block counts of section 12 were found by working
concrete inputs through the interface document, and each was reproduced
by a bench test before the change. The changed RTL (rtl/group_aligner.sv)
was read against interface section 5.2 and specification section 5.4,
and the cases below were worked through it. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - L8
     - A burst that began beyond the read limit, and the burst picked in
       its last lookup, read more than 256 positions behind the member
       that set R. Its block count then showed a lead of 17 blocks, and
       the member was refused with MST FAIL although no byte of it lay
       outside the window.
     - high
     - The reads of a burst whose first read lies beyond the limit judge
       no member. Its word is dropped and the group realigned as before.
     - burst_pause
     - fixed
   * - L9
     - A refused byte loaded its member's block count. After a K4 word
       moved a carrying member's MFI one 16 ms multiframe ahead, its first
       refused byte set the count 256 positions off, and a read of that
       member's bank looked up before the refusal reached the reader took
       the block as not written and dropped the word of the group.
     - high
     - A refused byte leaves its member's block count as it is, so the
       count of a member that takes part never lies ahead of R.
     - mfi_jump
     - fixed

The following cases were worked through the changed aligner.

- A read of a burst whose first read lies within the limit lies at most
  255 positions behind R, because the later reads are at or after the
  first and R moves at most three positions in the three cycles between
  them. The block count of every accepted member lies at or behind R, so
  such a read is never judged more than 256 positions behind a member.
- The late flag of slot 0 is that cycle's read limit check, and slots 1
  to 3 take the flag registered at slot 0, so all four reads of a late
  burst are left unjudged and the word is still dropped by the late flag.
- A byte refused behind the window leaves its member's count at the last
  accepted byte, which lies behind the read, so the member is still
  refused by the reader if it carries.
- A refused byte is still written to its member's bank. Frame counts jump
  only by whole 16 ms multiframes (4,352 positions, a multiple of the 256
  bank addresses of a member), so a refused byte lands in the address of
  its own position, which holds that member's byte of 256 positions
  earlier, already read, and never a byte that the reader has still to
  take.
- A member refused by its bytes and back inside the window loads its count
  again with its first accepted byte, which lies at most 205 positions
  behind R and so ahead of every read.

On the changed RTL the bench passed 16 of 16 items, each new test having
failed on the RTL without its change (burst_pause with lcas_mst of the
member at FAIL, mfi_jump with a lost word of the group), coverage 3 of 3,
the mutants with the known channel FIFO survivor only, and the four-state
reset check passed.

15  Block counts of a member that takes part again
==================================================

Two faults of the block counts of section 12 were reproduced by bench
tests before the changes. The changed RTL (rtl/group_aligner.sv) was read
against interface sections 5.1, 5.2, 6.1 and 10.2 and specification
section 5.4, and the cases below were worked through it. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - L10
     - A member of a fixed group was disabled by MBR_CFG and enabled
       again before its group's next table change, with its stream going
       on and its bank written meanwhile. Its block count had been loaded
       only by accepted bytes, so it still held the block after its last
       byte before the disable. The first read after the enable took the
       member as carrying from its current table entry, judged that block,
       more than 16 blocks ahead of the read, as not written, set the
       member's alarm
       (MST FAIL) and dropped the word that needed its byte, although the
       member lay inside the window and its bank held the positions read.
     - high
     - Every byte of a member that takes part in no group loads its count
       too, with the class of L11.
     - member_return, member_return_lead
     - fixed
   * - L11
     - A member that takes part in no group sent its last byte and then
       nothing, and was enabled again while its current table entry held
       it as carrying. Its count was fixed against R at that byte and kept
       while R moved on. After a last byte outside the window, the reads
       took the member as written once R had moved about 230 positions on,
       and the words carried bytes of positions 512 earlier from its bank.
       After a last byte inside the window ahead of R, the block holding
       its next position was taken as written, and the words carried bytes
       of positions 256 earlier. The same count reached the reads again
       for any member that sent nothing while R moved about 480 positions
       on, also for an accepted member of a group whose channel took no
       words meanwhile.
     - high
     - Beside its count, each member keeps a class loaded with it:
       accepted, or behind R inside the window; ahead of R inside the
       window, where a read 16 blocks behind the count is not written
       either; no block written, after a byte outside the window or with
       no R. At every write of R of the group that the member's current
       table entry names, the class follows R: from 16 to 28 blocks
       behind R no block is written, an ahead class that R has passed
       becomes the first, and an R set afresh after the group had none
       leaves no block written for any member of the group.
     - member_silent_outside, member_silent_ahead, member_silent_long,
       member_silent_stalled, member_silent_reused
     - fixed

The following cases were worked through the changed aligner.

- A member disabled and enabled again whose stream lies inside the window
  at or behind R loads the block of its next position with each byte, so
  its count follows its bank as an accepted member's does, and the first
  read after the enable finds the block complete (member_return: no word
  lost, MST OK).
- A member that comes back ahead of R has written its bank up to its own
  position, so the bank addresses of reads 256 or more positions behind
  its next position hold its later bytes. With the ahead class, the block
  16 behind the count, which holds such addresses, and every block further
  behind are taken as not written, and the member is refused with its word
  dropped, never read from a reused address (member_return_lead, about 100
  positions ahead of R: refused at the first read, 6 bytes of one word
  dropped, carrying again from its next byte). Reads of that block that
  lie within 256 positions of the next position are refused as well,
  although their addresses still hold the right bytes.
- A member whose last byte lay ahead of R and which then sends nothing is
  refused when the reader reaches the block of its next position
  (member_silent_ahead: 150 positions ahead, enabled 10 positions short of
  its last byte, refused at the first position of that block, 10 positions
  before its next position, with two words dropped). Enabled when the
  reads come to the block 16 behind that one, whose first addresses it
  has written again, it is refused at the first read
  (member_silent_reused).
- A member whose last byte lay outside the window carries no written block
  until its next byte, so it is refused by the first read after the enable
  however far R has moved (member_silent_outside: R 300 positions on).
- A write of R moves R on by at most 205 positions, 13 blocks, so a count
  that is 15 or fewer blocks behind R before a write is at most 28 behind
  after it, inside the band of 16 to 28 that sets the class to no block
  written. Reads within the limit lie at most 255 positions behind R, so
  with R 16 blocks past the count every read lies at or past the member's
  next position. The reads lie at least 13 blocks behind R, so they would
  take the count as 16 blocks ahead, and so as written, only with R 29
  blocks past it; until the class changes, one cycle after the write, a
  read lies at or past the count's block and is not written. An ahead
  count lies at most 13 blocks ahead of R, so 1 to 15 blocks behind R can
  only mean R has passed it (member_silent_long: R 700 positions on;
  member_silent_stalled: R 700 positions on while the channel took no
  words, then refused at the first read after the realignment).
- A byte of the member itself in the same cycle as a class change by R
  wins. The member whose byte sets R afresh loses its written blocks with
  the others and loads its count again with its next byte, long before
  its group reads.
- A refused byte of a member that takes part still leaves count and class
  as they are (L9, mfi_jump), and a member that does not carry is judged
  by its bytes alone, so the cases of section 14 are unchanged.
- A member that loses its lock or MFI valid flag is not written into its
  bank, and its count is not loaded, so it is refused if it carries again
  over the positions it did not write.

Left open: the bytes of a member that takes part in no group are compared
with R of its configured group, and its class follows R of the group that
its current table entry names. A member enabled again together with a
change of its group is therefore judged against the new group's R while
its current table entry may still place it in the old one until the next
table change. The refusal comes at the first position of the block that
holds the next position, so a member that sent part of that block loses
up to 15 positions of bytes that its bank holds. The bench has no GROUPS
24 build, so the new tests ran in the default configuration only.

On the changed RTL the bench passed 16 of 16 items, each test of L11
but member_silent_reused having failed on the RTL before the change
(member_silent_long and member_silent_stalled also on an RTL with the
class but without its following R); member_silent_reused passes on both
and fails on a mutant that lets an ahead count pass to the first class
up to 3 blocks before R reaches it. Coverage 3 of 3 (100 % of lines and
branches), the mutants with the known channel FIFO survivor only (29 of
30, 20 of 20, in ``signoff run --only lock,design,bench,coverage,mutants``
on 4b5c4d6), and the four-state reset check passed.
