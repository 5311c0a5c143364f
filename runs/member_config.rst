..
   ===========================================================================
   member_config.rst   Run record: channel overflow by unit, member table
   ===========================================================================

=====================================================
Channel overflow by unit and the member table (r, r2)
=====================================================

1  Overflow by unit
===================

The bounded route of kp14 (commit e95468c) leaves 30,933 overflow. Of the
tiles that its congestion report lists, 12,331 lie over the SRAMs, where
no track is free and every wire is a detour, and 4,331 lie in the
channels with 8,245 overflow. flow/overflow_units.tcl shares each channel
tile's overflow evenly over the nets listed in it, and classes each net by
the units of the named registers, SRAMs and ports that it joins through
buffers and logic, because the flat netlist names only the registers by
unit. `make route_trial` now writes this table beside the congestion map.
The largest classes on kp14's repaired database were as follows.

=====================================  ========  =====
Nets                                   Overflow  Share
=====================================  ========  =====
u_ring to u_lcas                       1,257.4   15.2 %
within u_ring                          1,136.2   13.8 %
within u_aligner                       695.7     8.4 %
clock                                  485.0     5.9 %
within u_lcas                          471.7     5.7 %
u_lcas to u_aligner                    329.1     4.0 %
within u_extractor                     261.8     3.2 %
=====================================  ========  =====

The register bank (u_ring.u_bank) takes part in about a third of the
channel overflow. Traced to their registers, its largest nets are the
member configuration (cfg_member_group 771 and cfg_member_enable 137 on
their own, more with other sources), the one-hot member decode
member_hit (477), the extractor's stage-2 member into the bank's byte
lookup (280) and the held address that selects the units' status (230).
The CRC counters carry 91.

2  Member table in the LCAS sink (r, r2)
========================================

The member configuration (384 flip-flops) was moved in a trial copy from
the register bank into the LCAS sink, whose per-member logic reads every
entry in every cycle. The bank wrote one entry through a write port at
its held address in EXECUTE, read it back through the LCAS sink's status
port, and the byte lookup moved with the table. Trial r kept the table
behind one clock gate, r2 put it on the ungated clock. A review of the
change, a reading of the requirements and the changed specification
sections 3.1, 3.4, 3.5 and 10 with the RTL difference, found no
functional failure. It predicted that one gate over the table would spread
over the LCAS area and cost insertion delay (M1), noted that the gate
kept every entry's load multiplexer (M2), and that the bench never read
MBR_CFG back after read-only and unmapped writes whose low bits select a
member (M4). On r's RTL the bench passed 16 of 16 items, coverage
100/100 and mutants 29 of 30 and 19 of 20, and the four-state reset check
and the model tests passed. Both trials ran `make route_trial` on 4
threads beside a whole run, so their times are not comparable.

The trials compare with kp14 as follows.

===========================  ==============  ==============  ==============
Figure                       kp14            r               r2
===========================  ==============  ==============  ==============
Cells                        55,551          55,469          55,710
Starting utilization         45.78 %         45.67 %         45.78 %
Placed setup (func)          -0.338 ns       -0.058 ns       -0.043 ns
Clock insertion, skew        3.431, 0.375    3.589, 0.413    3.726, 0.505
Setup, hold after repair     -0.193, +0.087  +0.032, +0.093  +0.012, +0.088
Demand                       66.02 %         64.62 %         63.08 %
Overflow                     30,933          32,665          26,880
Channel tiles, overflow      4,331, 8,245    4,581, 9,041    3,987, 7,188
Tiles over the SRAMs         12,331          11,255          11,131
===========================  ==============  ==============  ==============

In r the bank's share fell (u_ring to u_lcas 316.8, within u_ring
968.4), but within u_lcas rose from 471.7 to 1,887.2, so the classes
that hold the configuration's nets sum to 3,413 against 3,006 in kp14.
The configuration's loads are the LCAS sink's per-member logic, spread
over its whole area, and the three 64-way selects over the table (status
read, byte lookup and the stale mark of a word's group), so the table's
wires are as long in either unit. The placement had already put the
registers near their loads.

r2's classes that hold the configuration's nets sum to 3,158, so both
trials leave the configuration's share where it was, while the totals
differ by a fifth between them.

3  Decision
===========

The change is not taken. Demand fell in both trials, by 1.4 and 2.9
points, but the overflow rose by 6 % in r and fell by 13 % in r2, within
the spread of close netlists, and both trees failed the 3.5 ns insertion
limit (3.589 and 3.726 ns, against 3.431 ns on kp14) with the same tree
script. The next step on the bank's share is fewer selects over the whole
table, not a new place for it, and the tree needs margin before any
netlist change that moves the LCAS registers.

The review's finding M4 is taken on its own. The registers test now reads
every configuration register back after the read-only and unmapped writes
(0x1045 added to them), and it failed on r's bank with unmapped writes let
through to the member table. A mutant of r's draw, the
enable and group check of a member's sequence code stuck at 1, survived,
and the same logic is in the committed LCAS sink. The new test
disabled_code keeps a disabled member in an LCAS group while it steps
from IDLE to NORM. It fails on that mutant (RS-Ack of group 3 toggled
twice) and passes on the RTL.

The bench, coverage and mutants were run on the committed RTL with both
test changes (trial t, beside the whole run s6): 16 of 16 items, 100 % of
1,276 lines and 417 branches, 29 of 30 and 20 of 20 mutants, with the runs
taking 63 s in all.

4  Not checked
==============

No sequential equivalence of r against the committed RTL was run, and r
and r2 had no gate-level simulation or scan shift. The spread of the
bounded route between close netlists (runs/clock_gates.rst) is larger
than the difference between kp14 and r.
