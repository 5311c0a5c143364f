..
   ===========================================================================
   placement_balance.rst   Run record: member selects and placement seeds
   ===========================================================================

========================================================
Member selects, member configuration and placement seeds
========================================================

Release 2.0's worst routed path (s19, runs/signoff_s19.rst) runs from the
overhead extractor's stage-2 member number through the 64-way select of
that member's position and MFI registers into the context SRAM's write
data. The trials below took that select and the LCAS sink's own select of
the member configuration out of the RTL, tried two ways of holding units
in place during global placement, moved the member configuration into the
LCAS sink, and started global placement from release 2.0's register
positions. Every trial ran ``make route_trial`` (placement, tree, repair
and the bounded global route of three rounds) in a clean clone on 3, 5 or
7 threads, from 15:28 to 17:56 UTC on 2026-12-24, and is judged at the
bounded global route.

1  Release 2.0 on a new machine (b30, b25, b35)
===============================================

Trial b30 is the committed flow on release 2.0's RTL (c920d7e, the same
RTL as 84e8884) on 7 threads. It repeated trial of of runs/sweep_fetch.rst
exactly (19,286 overflow), and its placement and repair slacks (-0.614
and -0.343 ns) equal s19's on 14 threads, whose route read 19,584. Trials b25 and b35 changed only the
overflow at which the timing-driven placer reweights nets, from 30 % to
25 % and 35 % (flow/place.tcl), to see how far the bounded route moves
with the placement alone.

2  Member state registered in stage 1 (n30, ne, nl, n25)
========================================================

Commit 2580939 made two changes. The extractor selects the member's lock
flag, MFI valid flag, MFI and position in stage 1 and registers them for
stage 2, and an update that stage 2 makes to the same member in that
cycle is bypassed in. The LCAS sink marks a K4 word's group stale by the
register bank's byte_group, which is loaded with the word's byte event, in
place of its own select of cfg_member_group by word_member. The bench
passed 16 of 16 items, coverage 3 of 3 and the mutants 2 of 2 with the
known channel FIFO survivor only, and the four-state reset check passed.
An induction proof (b9cb546, SymbiYosys with yices, depth 2) showed the
registered state equal to the state registers of s2_member in every cycle
after reset, and failed at its assertion on a copy of the RTL without the
bypass.

Trial n30 took both changes, ne the extractor's alone and nl the LCAS
sink's alone, on the committed flow. n25 took both with the reweight of
b25, and n5t repeated n30 on 5 threads.

=============================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                         b30       b25       b35       n30       n5t       n25       ne        nl
=============================  ========  ========  ========  ========  ========  ========  ========  ========
Synthesized cells              56,135    56,135    56,135    55,921    55,921    55,921    55,974    55,897
Setup after repair (ns)        -0.343    -0.011    -0.006    -0.011    -0.011    -0.014    +0.041    +0.037
Hold after repair (ns)         +0.096    +0.091    +0.092    +0.092    +0.092    +0.090    +0.090    +0.089
Bounded route demand           62.41 %   62.38 %   62.45 %   61.55 %   61.47 %   61.24 %   61.51 %   61.88 %
Overflow                       19,286    19,788    18,477    21,909    22,094    22,260    24,096    28,443
Overflow over the macros       9,608     10,168    8,985     9,858     9,933     9,625     10,358    13,597
Overflow in the opening        3,286     3,292     3,420     4,988     5,123     5,283     5,820     4,433
=============================  ========  ========  ========  ========  ========  ========  ========  ========

The three placements of release 2.0's RTL left 18,477 to 19,788, and
the four placements with one or both changes 21,909 to 28,443, although
the changes lower the demand. The placements differ most in where the
register bank goes. In b30 it lies in one block along channel B north of
the LCAS sink, with 9 of its 1,612 flip-flops below y = 800 um. In nl,
584 of them lie below y = 800 um, most between the context SRAM and
channel A, among them all the discard, overrun and drop counters (432
flip-flops), the channel configuration and the group enables, and the
overflow over the macros rose by 3,989. The word select that nl removed
tied 320 configuration wires to the LCAS sink's word logic, which is the
likely reason why the bank held together without the change.
The gain in setup is not the changes' own either: b25 and b35 reached
-0.011 and -0.006 ns after repair on release 2.0's RTL. Commit 7994bb6
takes both changes and the proof back.

Two facts of the flow came out on the way. The placement does not depend
on the thread count (n30 on 7 threads and n5t on 5 place and repair to
the same slack), but the global route does (21,909 against 22,094). The
placement density has no effect at 0.60 or 0.62: the placer finds both
too low for the free area left between the keep-outs and raises the
target to a uniform 0.68 (GPL-0302), so no placement of this floorplan
leaves white space.

3  Register bank in a placement region (rg2)
============================================

Trial rg2 gave the register bank's 1,612 flip-flops a placement region
in the north of the opening (x 990 to 2,020 um, y 1,000 to 1,240 um,
where b30 had put them), as an odb region of type INCLUSIVE with a
group, before global placement. The placer stopped at once::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.5000.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer counted 335,815 um2 of fixed area against the region's 247,200
um2, which is more than the region holds, so its density came out
negative. The same happened with a region of type EXCLUSIVE. The
placer's region support cannot hold the bank in this flow, and no route
ran.

4  Write buffers seated in front of their banks (ws)
====================================================

In b30 all eight write buffers lie in the west, beside the write gather
that loads them: those of banks 0 to 2 in the strip beside bank 0 (x about
100 um), those of banks 3, 5, 6 and 7 beside the context SRAM (x 450 to
620 um). Bank 3 stands at x 2,073 um and bank 6 at 1,622 um, so their
data, address and controls cross the channels and the macros, as the
guide study of runs/route_capacity.rst section 2 found. Trial ws held
each buffer's 346 cells (328 data flip-flops, 10 pointer flip-flops and 8
entry clock gates) FIRM in a seat of 12 rows by 560 um in front of its
bank's data pins during global placement and released them for repair and
legalisation.

The demand rose from 62.41 to 75.26 % and the overflow from 19,286 to
97,884 (24,070 of it over the macros), with setup -0.752 ns after repair.
Each buffer's empty flag and head entry go to the aligner's burst control
and bank port multiplexers, which stayed in the west, so seating the
buffers at the banks most likely lengthened more wires than it
shortened. The nets of ws were not traced. The seat script was not
taken.

5  Member configuration in the LCAS sink (mc, mc25, mc35)
=========================================================

In b30 the nets between the register bank and the LCAS sink carry 12.5 %
of the overflow, led by the member configuration (cfg_member_group, 9.6 %
of the overflow by driving register). Commit 03bed8e moves MBR_CFG's 384
flip-flops into the LCAS sink, which reads every member of it in every
cycle, together with the byte lookup of byte_group and byte_enable. The
bank writes it through member_config_write with the member in
status_index and reads it back through the sink's status port
(specification section 3.4, design review section 13). The bench passed
16 of 16 items, coverage 3 of 3 and the mutants 2 of 2 with the known
survivor only, and the four-state reset check passed. A read-back from
member 0 in place of the addressed member (a deliberate fault) failed
the registers test (``register 0041 reads 0000001c, expected 0000001b``).

On the committed flow the change left 32,507, 33,890 and 33,660 overflow
at reweights of 30, 25 and 35 % (mc, mc25, mc35), with the demand at
63.8 to 64.0 %. Its placements put the LCAS sink's member logic and the
remaining register bank in yet another arrangement, and the overflow
within the LCAS sink rose to 28 % of the total.

6  Registers seeded from release 2.0's placement (sd, sb, sm, sm25, sm35, v1)
=============================================================================

Trials of this group wrote the place of every named flip-flop and clock
gate of b30's global placement (15,358 registers) and, before global
placement, put each register of the same name there and ran the placer
with -skip_initial_place. Every other cell starts at the core's centre.

=============================  ========  ========  ========  ========  ========  ========
Figure                         sd        sb        sm        sm25      sm35      v1
=============================  ========  ========  ========  ========  ========  ========
RTL                            nl        2.0       mc        mc        mc        mc
Reweight overflow              30 %      30 %      30 %      25 %      35 %      30 %
Setup after repair (ns)        +0.018    +0.001    +0.008    +0.019    +0.006    +0.008
Hold after repair (ns)         +0.094    +0.095    +0.089    +0.090    +0.088    +0.089
Bounded route demand           62.53 %   64.16 %   60.01 %   59.81 %   60.12 %   60.01 %
Overflow                       21,880    30,128    13,052    13,588    13,681    13,052
Overflow over the macros       12,049    14,626    7,774     7,781     7,893     7,774
Overflow in the opening        2,106     2,865     1,170     1,353     1,252     1,170
Overflow in channels A and B   3,931     4,980     1,548     1,721     1,725     1,548
=============================  ========  ========  ========  ========  ========  ========

The seeds moved nl from 28,443 to 21,880 and release 2.0's RTL from
19,286 to 30,128, so they are no cure by themselves. With MBR_CFG in the
LCAS sink they gave 13,052 to 13,681 at all three reweights, against
32,507 to 33,890 without them, with the demand down to 60 % and the
opening and both channels nearly clear. v1 is the committed flow of
af01b69 (flow/seeds.tcl, flow/seeds/release_2_0_registers.txt written by
flow/seed_dump.tcl) and repeated sm exactly. The 390 registers that
release 2.0 did not have, MBR_CFG's in the LCAS sink among them, start
at the centre. The remaining overflow in sm lies over bank 0 (2,641), the
context SRAM (2,389) and bank 7 (2,366), and in the lower end channel
west (763), where the gfp\_ inputs and the aligner's strip beside bank 0
cross to the rest of the block. The seeds were
taken in af01b69, and whole run s20 was started on that commit.

7  Outcome and what did not run
===============================

The member-state change (2580939) was taken back (7994bb6). MBR_CFG in
the LCAS sink (03bed8e) and the seeded global placement (af01b69) were
taken together, since only the pair lowered the overflow in every
placement tried. Three placements of one RTL on the unseeded flow spread
by 7 % (b25 against b35), placements of slightly changed RTL by up to
76 % (b30 against mc25), and the seeds moved two of the three RTL tried
by over 50 %, so the outcome of a placement is only known once it has
run. Where the register bank and the LCAS sink's member logic go decides
much of it, and the placer's regions could not hold them. No detailed
route or sign-off run was made on any trial of this record.
