..
   ===========================================================================
   index.rst   Table of the flow runs of vcat_rx
   ===========================================================================

===========
Flow runs
===========

Every run of the flow that decided something is listed in the following
table, failed ones too. Times are of 2026-12-19 to 2026-12-26 (UTC), on 8
threads unless a record gives another count. Slack is at ss_100C_1v60 in
func, with ideal clocks and placement parasitics, except that rows after a
clock tree give propagated clocks and the groute rows global-route
parasitics; hold is at ff_n40C_1v95. Figures that rest on the SRAMs'
typical-only Liberty (every slack through a bank or the context SRAM) are
estimates. A dash marks a figure the run did not produce. A bounded global
route gives its overflow after three rip-up rounds and its demand as a
share of the derated met1 to met4 capacity in the Area column.

====  =====  ===================================  ============  ========  ========  ======  ========  =======  =============================
Run   Start  Design                               Stage         WNS (ns)  TNS (ns)  Hold    Overflow  DRC      Area
====  =====  ===================================  ============  ========  ========  ======  ========  =======  =============================
r1    23:01  RTL of 23:00, GROUPS 16, area map    synthesis     --        --        --      --        --       653,633 um2, 84,276 cells
r4    00:00  RTL of 23:58, GROUPS 16, area map    floorplan     --        --        --      --        --       668,545 um2, 86,127 cells
g12   00:02  r4 with GROUPS 12, area map          synthesis     --        --        --      --        --       641,145 um2, 82,230 cells
r5    00:38  r4 RTL, speed map                    floorplan     --        --        --      --        --       678,899 um2, 61,903 cells
g1    00:37  RTL of 23:00, trial global route     global route  -11.644   -5381.6   --      GRT-0115  --       65.46 % placed
r5p   00:38  r5, GROUPS 16                        placement     -3.576    -1169.7   +0.117  --        --       65.65 % placed
c2    01:44  r5p, trial clock tree                clock tree    --        --        --      --        --       5.795 ns, 1.678 ns
r6    01:42  commit e860348, GROUPS 12            placement     -3.706    -1183.2   +0.118  --        --       66.80 % placed
c3    03:07  r6, trial clock tree                 clock tree    --        --        --      --        --       5.727 ns, 1.527 ns
ci1   02:45  commit e860348, integration place    placement     --        --        --      --        --       53.84 % placed
d1    04:00  r6, bounded global route (3 rounds)  global route  --        --        --      342,326   --       110.3 % of capacity
d2    04:09  d1 with adjustments 0.1 and 0.05     global route  --        --        --      291,677   --       98.5 % of capacity
p1    04:54  r6 netlist, new floorplan, no TD     placement     -3.555    -1559.9   +0.065  --        --       70.05 % placed
d4    05:35  p1, bounded global route (3 rounds)  global route  --        --        --      433,028   --       120.1 % of capacity
r7    05:19  commit 5231969, r6 flow              placement     -0.602    -11.82    +0.116  --        --       65.55 % placed
v14   06:44  r6, planned clock tree               clock tree    --        --        --      --        --       3.678 ns, 0.728 ns
rp1   06:45  r6, v14 tree, repair both corners    repair        -1.163    -433.1    +0.099  --        --       --
r8    07:03  commit 41750d9, new floorplan        placement     -0.412    -2.07     +0.067  --        --       65.73 % placed
c8    07:18  r8, planned clock tree               clock tree    --        --        --      --        --       3.729 ns, 1.053 ns
rp8   07:19  r8, c8 tree, repair both corners     repair        -0.026    -0.0      +0.088  --        --       --
d8    07:28  rp8, bounded global route            global route  --        --        --      199,030   --       92.4 % of capacity
c8b   08:02  r8, tree tuned to the floorplan      clock tree    --        --        --      --        --       3.455 ns, 0.418 ns
rp8b  08:06  r8, c8b tree, repair both corners    repair        -0.007    -0.0      +0.093  --        --       --
d8b   08:12  rp8b, bounded global route           global route  --        --        --      203,800   --       93.1 % of capacity
xrd   07:33  r8 with routability-driven place     placement     -7.549    -1906.3   +0.163  --        --       67.46 % placed
xpb   08:18  r8 with 50 % blockages, west         placement     --        --        --      --        --       stopped in DPL
s1    07:42  whole sign-off run, no layout        sign-off      --        --        --      --        --       7 passed, 21 failed
e8    07:55  rp8, signoff --early                 sign-off      --        --        --      --        --       5 of 5 passed
g20   10:04  rp8b, groute with 20 rounds          global route  -1.389    --        --      483,045   --       129.3 % of capacity
g3    10:33  rp8b, groute with 3 rounds           global route  -1.389    -53.24    -0.076  203,520   --       93.1 % of capacity
e2    10:00  r8 netlist, channel B 232 um         global route  -0.013    -0.0      +0.093  193,884   --       91.5 % of capacity
e3    10:33  r8 netlist, middle row at the edges  global route  +0.015    -0.0      +0.096  107,224   --       81.3 % of capacity
g3e   11:09  e3, groute with 3 rounds             global route  -0.907    -80.71    -0.057  106,903   --       81.3 % of capacity
e4    11:10  r8 netlist, opening at the west end  global route  +0.011    -0.0      +0.098  152,959   --       88.5 % of capacity
e5    11:40  e3 with channel B 211 um             repair        -0.187    -0.66     --      --        --       DPL-0036 in repair
d3e   11:13  g3e, detailed route, passes 0 and 1  detailed      --        --        --      106,903   538,518  5.94 m of wire, 12 threads
f3e   13:33  d3e, clock nets renamed, finish      GDS           -1.315    -234.9    -0.170  --        --       final checks, SPEF, GDS
s2    13:36  f3e, whole sign-off run, --record    sign-off      -1.727    -499.2    -0.087  --        129,910  FAIL on 16 stale rows, 7 open
o0    15:45  frozen RTL, outline on scan netlist  global route  +0.026    -0.0      +0.099  87,401    --       72.9 % of capacity
o1    15:37  read ports, port-1 clock held low    global route  -0.010    -0.0      +0.097  57,916    --       68.6 % of capacity
o2    16:04  o1 with routability-driven place     global route  -0.066    -0.3      +0.090  61,177    --       71.6 % of capacity
o1a   16:33  o1, adjustments .3 .3 .1 .05         global route  --        --        --      62,165    --       70.9 % of capacity
o1b   16:33  o1, adjustments .2 .3 .2 .05         global route  --        --        --      60,108    --       70.3 % of capacity
o1c   16:33  o1, adjustments .2 .2 .1 .1          global route  --        --        --      46,663    --       65.0 % of capacity
g50   16:14  o1, groute with 50 rounds            global route  -2.743    -1807.0   -0.658  115,197   --       79.5 % of capacity
o3    16:44  o1 with write-buffer strips          placement     -0.105    -1.84     +0.067  --        --       58.09 % placed, stopped
s3    17:17  make signoff, clean clone, 4f2c74e   sign-off      -3.323    -814.2    -0.180  70,927    83,246   FAIL on record, 7 open
h0    21:50  commit 18b982f                       global route  -0.063    -0.1      +0.096  68,536    --       72.6 % of capacity
d70   21:31  h0 with placement density 0.70       global route  -0.033    -0.1      +0.101  68,478    --       66.0 % of capacity
cg3   21:52  h0 with clock gates from synthesis   global route  -0.462    -3.3      +0.091  67,415    --       64.2 % of capacity
cg    21:31  h0 with clock gates, placed          global route  -0.166    -0.56     +0.108  53,486    --       60.6 %, at placement
cgp   22:01  cg, lcas pins in the row N east gap  global route  -0.188    -1.32     +0.091  49,346    --       57.6 %, at placement
cgf   22:02  cg, LCAS sink fenced                 placement     -0.617    -42.0     --      --        --       stopped in DPL
cge   22:17  cgp, openings at both row ends       global route  --        --        --      106,317   --       67.4 %, at placement
hm    22:42  h0, middle row 27.6 um lower         global route  --        --        --      58,926    --       69.7 %, at placement
hc    22:42  h0, context SRAM beside bank 3       global route  --        --        --      94,438    --       75.2 %, at placement
hy    23:19  h0, SRAM met4 cut to the GDS shapes  global route  -0.239    -2.29     +0.066  60,198    --       70.5 %, at placement
ct2   23:58  h0, trunk spines of 2, ribs 600 um   global route  -0.134    -0.1      +0.098  68,755    --       72.6 % of capacity
h1    00:16  commit 70aca6e                       global route  -0.000    -0.0      +0.100  66,285    --       71.8 % of capacity
ct3   00:47  h1, trunk spines of 2, ribs 600 um   global route  +0.009    -0.0      +0.096  66,634    --       71.8 % of capacity
eco5  23:57  s3's base, ECO by its make targets   sign-off      -3.322    --        -0.175  --        --       22 passed, 7 open, record
s4    02:35  make signoff, clean clone, 889c347   sign-off      -3.226    -1003.0   -0.004  66,816    84,115   OPEN, 21 passed, 7 open
s4e   05:08  s4's base, ECO, ce4a0ba              sign-off      -3.225    -1004.0   -0.004  --        80,918   FAIL on a stale row, 7 open
s5    08:20  make signoff, clean clone, cc06a4a   sign-off      -2.331    -636.7    -0.113  37,286    53,118   OPEN, 22 passed, 7 open
s5e   10:45  s5's base, ECO, cc06a4a              sign-off      -2.329    -636.8    -0.114  --        54,339   OPEN, 23 passed, 7 open
u1    03:13  banks 7 and 3 upright (trial)        global route  --        --        --      15,271    --       57.0 %, integration place
u1c   03:22  u1, bank 3 set in by the east strip  global route  --        --        --      23,179    --       57.8 %, integration place
u1i   03:46  u1, context SRAM 138 um east         global route  --        --        --      16,651    --       58.1 %, integration place
u1a   04:06  u1 with the upright banks' strips    global route  --        --        --      14,704    --       56.5 %, integration place
u8    04:22  only bank 7 upright                  global route  --        --        --      GRT-0229  --       stopped in global route
u1p   03:30  u1, timing-driven place              global route  -0.552    -20.6     +0.067  31,347    --       67.0 % of capacity
u1r   03:57  u1, stacked vias, tree and repair    global route  -0.283    -3.3      +0.094  38,435    --       69.5 % of capacity
u9    06:52  u2 with bank 3 lying, placed         global route  -0.071    -0.39     +0.068  63,522    --       70.2 % of capacity
u2    05:00  commit e0e8c4a, make route_trial     global route  +0.039    -0.0      +0.094  39,601    --       69.5 % of capacity
b0    07:47  u2 as committed, integration place   global route  --        --        --      17,302    --       58.0 %, integration place
t1    07:45  bank 3's end channels wire-only      global route  --        --        --      7,811     --       57.0 %, integration place
t2    07:53  all four end channels wire-only      global route  --        --        --      8,648     --       58.1 %, integration place
t3    08:12  t1 and bank 7's upper end channel    global route  --        --        --      9,513     --       58.1 %, integration place
c1    08:03  t1 as committed                      global route  --        --        --      7,811     --       57.0 %, integration place
t1r   07:57  t1, make route_trial, 14 threads     global route  +0.005    -0.0      +0.100  36,688    --       69.5 % of capacity
g30   10:09  s5's repaired base, 30 rounds        global route  --        --        --      40,084    --       76.2 % of capacity
sh2   11:02  s5's tree, scan_en hold in the flow  repair        +0.005    -0.0      +0.100  --        --       85 hold buffers
sh3   12:04  commit 55d8970, make route_trial     global route  +0.005    -0.0      +0.100  36,666    --       69.5 % of capacity
ka    13:17  sh3, timing pass not kept            global route  -0.306    -18.9     --      54,601    --       74.5 %, at placement
kb    13:17  sh3, no timing-driven placement      global route  -0.420    -1.7      +0.097  68,359    --       77.2 % of capacity
kc    13:17  sh3, no pre-placement repair         placement     --        --        --      --        --       stopped after 40 min
kg    13:52  clock gates for three table sets     global route  -0.294    -1.9      +0.092  25,573    --       64.3 %, 55,432 cells
kt1   14:21  kg, gates in place of taps           clock tree    --        --        --      --        --       3.808 ns, 1.070 ns
kt2   14:26  kt1, gated spines and delay cells    clock tree    --        --        --      --        --       4.098 ns, 0.584 ns
kh    14:07  kg and current-table gates           bench         --        --        --      --        --       54,393 cells, 27 of 30
kt3   14:39  kt2, smaller gated taps              clock tree    --        --        --      --        --       3.752 ns, 0.486 ns
kg2   14:31  kg without the next-table gate       global route  -0.016    -0.0      +0.094  36,397    --       68.5 %, 61,458 cells
kt4   14:51  kg2, no delay cells at gates         clock tree    --        --        --      --        --       3.622 ns, 0.875 ns
km    14:43  kg2, a next-table gate per member    global route  -0.074    -0.2      +0.095  42,912    --       67.6 %, 56,814 cells
ke    15:07  sh3 with enable flip-flops           global route  +0.012    -0.0      +0.095  44,884    --       70.3 %, 58,150 cells
kp    15:28  four publish gates, tree of kt3      global route  -0.193    -1.0      +0.087  30,967    --       65.9 %, 55,551 cells
kf    15:57  kp and gated FIFO entries            global route  -0.179    -0.7      +0.090  46,915    --       67.4 %, 52,477 cells
kp14  16:23  commit e95468c, make route_trial     global route  -0.193    -1.0      +0.087  30,933    --       66.0 % of capacity
g15p  16:48  kp14, groute with 15 rounds          global route  --        --        --      24,154    --       68.1 % of capacity
g40p  17:01  kp14, groute with 40 rounds          global route  --        --        --      41,342    --       73.6 % of capacity
s6    18:20  make signoff, clean clone, e2bc0e9   sign-off      -2.052    -999.7    -0.080  31,073    37,383   FAIL on a stale row, 6 open
r     18:29  kp14, member table in the LCAS sink  global route  +0.032    0.0       +0.093  32,665    --       64.6 %, 55,469 cells
r2    18:53  r with the table on the ungated clk  global route  +0.012    0.0       +0.088  26,880    --       63.1 %, 55,710 cells
s6e   20:37  s6's base, ECO, e2bc0e9              sign-off      -2.051    -1001.0   -0.080  --        40,602   FAIL on a stale row, 6 open
hm2   21:53  kp14, repair, 0.2 ns hold margin     global route  -0.193    -1.0      +0.191  33,016    --       66.6 %, 4,707 hold buffers
dp    22:38  s6's route, detailed to pass 3       detailed      --        --        --      31,073    102,011  stopped in pass 4, 14 threads
sc    23:08  b4, chains ordered by clock gate     global route  -0.223    -1.7      +0.090  32,025    --       66.3 %, 364 hold buffers
nw1   23:45  b4, north-west corner wire-only      global route  -0.102    -0.3      +0.088  35,803    --       66.8 %, 1,011 hold buffers
b4    23:46  commit ccdd69a, make route_trial     global route  -0.193    -1.0      +0.087  30,967    --       65.9 %, 4 threads
g15d  00:31  s6's repaired base, 15 rounds        detailed      --        --        --      24,232    141,868  2 passes, 68.1 % of capacity
ecw   01:48  s6's base, ECO, wires split at 300   repair        --        --        --      --        --       ch\_ -0.962 ns, 27 endpoints
ecd   02:21  s6's base, ECO, slow drivers         repair        --        --        --      --        --       ch\_ -0.099 ns, 4 endpoints
ecdr  02:30  s6's base, make eco with ecd's step  ECO stage     --        --        +0.194  --        194,504  ch\_ -0.594, sign-off -0.731
rg    03:45  s6's floorplan, region for buffer 2  placement     --        --        --      --        --       GPL-0307, region density -0.1
wb    03:49  b4, far write buffers held in boxes  global route  -0.130    -0.6      +0.092  51,985    --       68.7 %, 4 threads
wb2   04:07  wb, boxes take a first arrangement   global route  -0.166    -0.7      +0.094  34,710    --       65.4 %, 4 threads
b4g   04:28  b4, make groute (three rounds)       global route  -1.054    -186.9    -0.126  31,073    --       as s6, 4 threads
scg   04:28  sc, make groute (three rounds)       global route  -1.354    -210.6    +0.011  32,089    --       4 threads
s7    03:41  make signoff, clean clone, a3f3576   sign-off      -2.052    -999.7    -0.080  31,073    37,383   OPEN, 23 passed, 6 open
s7e   04:51  s7's base, ECO, a3f3576              sign-off      -2.049    -1002.0   -0.080  --        39,726   OPEN, 24 passed, 6 open
an1   04:44  s6's repaired base, antenna repair   global route  --        --        --      GRT-0115  --       3,881 diodes, stopped at 50 min
scr   05:07  scg, detailed route, finish, timing  sign-off      -2.349    -973.7    -0.065  32,089    197,145  3 hold misses, slew 155.43 ps
lf    06:40  s6's placement, leaf drivers fixed   sign-off      -1.900    --        -0.058  31,768    196,163  clocks pass, 114 hold misses
s8    11:38  make signoff, clean clone, ac65122   sign-off      -1.900    -863.9    -0.058  31,768    38,882   OPEN, 23 passed, 6 open
s8e   12:31  s8's base, ECO, ac65122              sign-off      -1.897    -864.1    -0.058  --        41,682   OPEN, 24 passed, 6 open
b8    17:32  commit 6978458, make route_trial     global route  -0.293    -2.2      +0.087  30,976    --       65.9 %, at placement 19,793
p1    17:36  b8, no pre-placement repair, no TD   global route  -2.934    -55.6     +0.094  37,537    --       62.7 %, at placement 18,781
p2    17:51  b8, no timing-driven placement       placement     -0.576    -50.06    +0.068  35,457    --       69.1 %, at placement
p3    17:36  b8, no pre-placement repair          global route  -0.238    -1.2      +0.089  36,040    --       63.2 %, at placement 22,241
q1    18:36  b8, one site of padding              global route  -0.000    -0.0      +0.090  45,099    --       68.0 % of capacity
q2    18:36  b8, padding each side, density 0.70  global route  -0.396    -1.9      +0.092  40,432    --       67.9 % of capacity
r1    18:54  ring pins over row N west gap        repair        --        --        --      --        --       DPL-0036 in repair
r2    18:54  ring pins over row N east gap        repair        --        --        --      --        --       DPL-0036 in repair
r3    18:54  r2, north-west corner wire-only      global route  -0.319    -2.4      +0.093  29,078    --       64.3 %, same on 5, 7, 8 threads
c1    19:47  r3 as committed (1658f6b)            global route  -0.319    -2.4      +0.093  29,078    --       64.3 % of capacity, 14 threads
s9    20:09  make signoff, clean clone, 1658f6b   sign-off      -2.210    -493.7    -0.025  28,798    37,552   FAIL on clock slew, 6 open
s9e   21:19  s9's base, ECO, 1658f6b              sign-off      -2.207    --        -0.028  --        40,006   FAIL on clock slew, 6 open
ns1   22:27  scan chains from their scan_in pins  global route  -0.280    -2.1      +0.094  29,045    --       64.3 %, 4 threads
lf12  22:27  clock leaves of 12 sinks             global route  -0.123    -0.9      +0.093  28,723    --       64.6 %, clk insertion 3.499 ns
nl12  22:27  ns1 and lf12                         global route  -0.147    -1.0      +0.094  28,811    --       64.6 %, clk insertion 3.495 ns
u40   22:38  outline at 40 %, as a diagnosis      global route  -0.694    -5.3      +0.093  12,267    --       51.4 %, die 4.5769 mm2
u35   22:38  outline at 35 %, as a diagnosis      global route  -0.614    -3.4      +0.092  11,983    --       43.6 %, clk insertion 3.697 ns
m5    22:40  s9's repair, met5 as a diagnosis     global route  -0.319    -2.4      +0.093  18,876    --       60.5 %, 2,469 on met5
h4    22:58  ns1, 4 wire-only rows at pin edges   global route  -0.207    -1.2      +0.096  25,694    --       63.7 %
h8    22:58  ns1, 8 wire-only rows at pin edges   global route  -0.476    -3.2      +0.091  18,236    --       62.6 %, clk insertion 3.594 ns
h12   22:58  ns1, 12 wire-only rows at pin edges  global route  -0.060    -0.1      +0.096  18,376    --       62.7 %, clk insertion 3.588 ns
h8c   23:20  h8 with the pad step (a0b67e5)       global route  -0.476    -3.2      +0.091  18,626    --       62.6 %, clk insertion 3.488 ns
hs    23:34  h8c, strips at bank 7, 0 controls    global route  -0.179    -0.5      +0.094  24,933    --       63.7 %, clk insertion 3.631 ns
hx    23:34  hs, strips at context side edges     global route  -0.023    -0.0      +0.093  19,898    --       64.1 %, clk insertion 3.682 ns
s10   23:30  make signoff, clean clone, a0b67e5   sign-off      -2.013    -1322.0   -0.116  18,469    25,998   FAIL on a stale row, 6 open
s10e  00:26  s10's base, ECO, a0b67e5             sign-off      -2.013    -1331.0   -0.118  --        28,885   FAIL on a stale row, 6 open
s11   01:18  make signoff, clean clone, 7b148b2   sign-off      -2.013    -1322.0   -0.116  18,469    25,998   OPEN, 23 passed, 6 open
s11e  02:11  s11's base, ECO, 7b148b2             sign-off      -2.013    -1331.0   -0.118  --        28,885   OPEN, 24 passed, 6 open
rd    03:24  h8c, routability-driven placement    repair        --        --        --      --        --       DPL-0036 after the tree, density 0.84
a1    03:31  K4 word group from the byte lookup   global route  -0.061    -0.2      +0.083  17,877    --       63.6 %, clk insertion 3.524 ns
pp    03:44  h8c, padding in h8's hot tiles       global route  -0.406    -3.1      +0.092  19,453    --       62.6 %, clk insertion 3.456 ns
dup   03:49  a1, LCAS copy of the configuration   global route  -0.008    -0.0      +0.089  32,796    --       64.1 %, clk insertion 3.630 ns
s1    04:04  search without tables, diagnosis     global route  +0.005    0.0       +0.090  7,210     --       56.3 %, 48,730 cells
s2    04:04  no rank sweep, as a diagnosis        global route  +0.042    0.0       +0.093  9,059     --       56.1 %, 48,693 cells
s3    04:04  no live OR over members, diagnosis   global route  -0.365    -2.2      +0.090  13,164    --       60.0 %, 54,687 cells
s4    04:18  search of current table, diagnosis   global route  +0.001    0.0       +0.093  14,977    --       60.7 %, 53,671 cells
s5    04:18  no second search, as a diagnosis     global route  -0.237    -0.9      +0.094  18,609    --       60.8 %, 53,523 cells
sl    04:22  h8c, max transition 1.5 ns           global route  -0.026    -0.1      +0.091  15,153    --       61.0 %, clk insertion 3.560 ns
slp   04:37  sl, clock 0.75, SRAM view, clk pin   global route  -0.199    -0.8      +0.093  15,229    --       61.2 %, clk insertion 3.059 ns
s13   05:32  make signoff, clean clone, 67e7a22   sign-off      -2.734    -2961.0   -0.072  14,926    21,453   OPEN, 23 passed, 6 open
s13e  06:29  s13's base, ECO, 67e7a22             sign-off      -2.734    -2942.0   -0.074  --        23,576   OPEN, 24 passed, 6 open
t0    07:41  37fa7cd as committed                 global route  +0.002    0.0       +0.090  14,955    --       61.3 %, 55,551 cells
ta    07:41  t0 with the next-rank flags          global route  +0.006    0.0       +0.092  12,917    --       59.8 %, 54,089 cells
tx    07:45  ta with a wrong cursor, bench        bench         --        --        --      --        --       5 of 16 items fail the assertion
tb    07:56  ta, current table behind gates       global route  -0.137    -0.3      +0.089  15,009    --       60.4 %, 53,160 cells
tc    08:09  ta, group bits copied per member     repair        --        --        --      --        --       DPL-0036 in repair
tc    08:20  tc, legal search of 1,000 sites      global route  -0.143    -0.1      +0.091  17,162    --       60.7 %, 54,310 cells
td    08:09  ta, one shared CRC incrementer       global route  -0.167    -0.6      +0.090  19,002    --       61.2 %, 54,198 cells
ta2   08:23  ta, legal search of 1,000 sites      global route  +0.006    0.0       +0.092  12,917    --       59.8 %, same as ta
tn    08:24  ta with one signal renamed           global route  +0.006    0.0       +0.092  12,917    --       59.8 %, same as ta
s14   08:28  make signoff, clean clone, 866a9d3   sign-off      -2.628    -1165.0   -0.069  12,605    21,373   OPEN, 23 passed, 6 open
s14e  09:14  s14's base, ECO, 866a9d3             sign-off      -2.629    -1166.0   -0.074  --        23,666   OPEN, 24 passed, 6 open
s15   09:10  make signoff, clean clone, 643c235   sign-off      -2.628    -1165.0   -0.069  12,605    21,373   OPEN, 23 passed, as s14
s15e  10:04  s15's base, ECO, 643c235             sign-off      -2.629    -1165.0   -0.074  --        23,796   OPEN, 24 passed, 6 open
pr    22:53  3292323 to finish, 8 threads         finish        -2.627    -1167.8   -0.043  12,605    --       as s15 at every stage
fix   23:00  d80d209, word counts with enables    synthesis     --        --        --      --        --       56,893 cells
s18a  00:22  make signoff, clean clone, 33eaaea   global route  -1.090    -218.5    +0.092  30,323    --       stopped, 56,176 cells
rs    00:42  7c98d39, read-stage compare          global route  +0.046    0.0       +0.089  34,043    --       63.5 %, 56,101 cells
s18   00:55  make signoff, clean clone, 7c98d39   sign-off      -2.180    -821.3    -0.216  34,323    36,601   FAIL on clocks, 6 open
s18e  02:01  s18's base, ECO, 7c98d39             sign-off      -2.150    -788.3    -0.217  --        38,957   FAIL on clocks, 6 open
s18r  02:47  s18 sign-off, pending of c30e0a8     sign-off      -2.180    -821.3    -0.216  34,323    36,601   OPEN, 22 passed, 7 open
s18s  02:47  s18e sign-off, pending of c30e0a8    sign-off      -2.150    -788.3    -0.217  --        38,957   OPEN, 23 passed, 7 open
bc    03:54  fc5125b, completed-block counts      global route  +0.019    0.0       +0.087  25,981    --       62.3 %, 55,845 cells, 7 threads
of    04:28  84e8884, octet prefetch of sweep     global route  -0.343    -0.7      +0.096  19,286    --       62.4 %, 56,126 cells, 7 threads
la    03:54  s18, adjustments .45 .35 .1 .1       detailed      -1.337    -166.7    -0.040  60,927    232,039  one pass, clk 4.654 ns, 7 threads
nd    03:58  s18, wide rule on the clock trunk    detailed      -1.462    -138.2    -0.069  36,499    224,873  one pass, clk 4.838 ns, 7 threads
s19   05:02  make signoff, clean clone, 84e8884   sign-off      -2.976    -2621.0   -0.028  19,584    24,756   FAIL on stale rows, 5 open
s19e  06:31  s19's base, ECO, 84e8884             sign-off      -2.992    -2023.0   -0.046  --        27,796   FAIL on stale rows, 5 open
s19r  06:40  s19 sign-off, pending of f8a613d     sign-off      -2.976    -2621.0   -0.028  19,584    24,756   OPEN, 23 passed, 6 open
s19s  07:28  s19e sign-off, pending of 221b84c    sign-off      -2.992    -2023.0   -0.046  --        27,796   OPEN, 24 passed, 6 open
n30   15:28  2580939, member state in stage 1     global route  -0.011    -0.0      +0.092  21,909    --       61.6 %, 55,921 cells, 7 threads
b30   15:40  c920d7e, release 2.0 repeated        global route  -0.343    -0.7      +0.096  19,286    --       62.4 %, 56,135 cells, 7 threads
ne    15:52  2580939, extractor change only       global route  +0.041    0.0       +0.090  24,096    --       61.5 %, 55,974 cells, 7 threads
nl    15:52  2580939, LCAS word group only        global route  +0.037    0.0       +0.089  28,443    --       61.9 %, 55,897 cells, 7 threads
rg2   16:07  c920d7e, register bank region        placement     --        --        --      --        --       GPL-0305, region density -0.5
n5t   16:08  2580939 on 5 threads                 global route  -0.011    -0.0      +0.092  22,094    --       61.5 %, placement as n30
b25   16:19  c920d7e, reweight at 25 %            global route  -0.011    -0.0      +0.091  19,788    --       62.4 %, 5 threads
b35   16:19  c920d7e, reweight at 35 %            global route  -0.006    -0.0      +0.092  18,477    --       62.5 %, 5 threads
n25   16:19  2580939, reweight at 25 %            global route  -0.014    -0.0      +0.090  22,260    --       61.2 %, 5 threads
ws    16:35  c920d7e, write buffers at banks      global route  -0.752    -3.4      +0.069  97,884    --       75.3 %, 5 threads
mc    16:56  03bed8e, MBR_CFG in the LCAS sink    global route  -0.040    -0.1      +0.088  32,507    --       64.0 %, 56,119 cells, 7 threads
sd    17:10  2580939 LCAS part, seeded from b30   global route  +0.018    0.0       +0.094  21,880    --       62.5 %, 7 threads
sb    17:19  c920d7e, seeded from b30             global route  +0.001    0.0       +0.095  30,128    --       64.2 %, 7 threads
sm    17:19  03bed8e, seeded from b30             global route  +0.008    0.0       +0.089  13,052    --       60.0 %, 56,119 cells, 7 threads
mc25  17:30  03bed8e, reweight at 25 %            global route  +0.004    0.0       +0.093  33,890    --       63.8 %, 3 threads
mc35  17:30  03bed8e, reweight at 35 %            global route  +0.002    0.0       +0.089  33,660    --       63.9 %, 3 threads
sm25  17:30  03bed8e, seeded, reweight at 25 %    global route  +0.019    0.0       +0.090  13,588    --       59.8 %, 3 threads
sm35  17:30  03bed8e, seeded, reweight at 35 %    global route  +0.006    0.0       +0.088  13,681    --       60.1 %, 3 threads
v1    17:40  af01b69, committed flow              global route  +0.008    0.0       +0.089  13,052    --       60.0 %, as sm, 7 threads
s20   17:58  make signoff, clean clone, af01b69   sign-off      -3.286    -2379.0   -0.019  12,893    23,112   FAIL on stale rows, 5 open
s20e  19:03  s20's base, ECO, af01b69             sign-off      -3.279    -2485.0   -0.018  --        27,799   FAIL on stale rows, 5 open
s20r  19:05  s20 sign-off, renewed base rows      sign-off      -3.286    -2379.0   -0.019  12,893    23,112   OPEN, 23 passed, 6 open
s20s  20:03  s20e sign-off, renewed ECO rows      sign-off      -3.279    -2485.0   -0.018  --        27,799   OPEN, 24 passed, 6 open
s21   22:37  make signoff, clean clone, b6417e2   sign-off      -4.507    -3653.0   +0.020  13,576    23,228   FAIL, rows to renew, 5 open
s21e  23:38  s21's base, ECO, b6417e2             sign-off      -4.498    -3632.0   +0.025  --        25,350   FAIL, rows to renew, 5 open
s21r  23:46  s21 sign-off, renewed base rows      sign-off      -4.507    -3653.0   +0.020  13,576    23,228   OPEN, 22 passed, 7 open
s21s  00:30  s21e sign-off, renewed ECO rows      sign-off      -4.498    -3632.0   +0.025  --        25,350   OPEN, 23 passed, 7 open
b22   20:17  4729096 flow to GDS, clean clone     GDS           -4.502    -3657.3   +0.031  13,576    136,389  979 nets over antenna ratio
an2   20:49  b22, antennas, congestion left       global route  -2.783    -1356.4   +0.046  13,576    152,484  6,053 diodes, 155 nets left
md0   20:49  floorplan GDS of b22, macro_drc      SRAM rules    --        --        --      --        0        PASS in 9 SRAMs
md1   20:53  b22's final GDS, macro_drc           SRAM rules    --        --        --      --        5,165    FAIL in 8 of 9 SRAMs
s22   21:21  make signoff, clean clone, 090bea3   sign-off      -4.994    -3733.0   +0.045  13,576    25,516   OPEN, 22 passed, 7 open
md2   22:08  s22's final GDS, macro_drc           SRAM rules    --        --        --      --        5,953    FAIL in 9 of 9 SRAMs
s22e  22:27  s22's base, ECO, 595c251             sign-off      -4.982    -3161.0   +0.046  --        28,845   OPEN, 23 passed, 7 open
md3   22:46  s22e's GDS, eco_macro_drc            SRAM rules    --        --        --      --        6,322    FAIL in 9 of 9 SRAMs
b0    00:13  32ffaa3 RTL, earlier count rule      global route  -0.015    -0.0      +0.091  17,363    --       60.6 % of capacity, 4 threads
x1    00:43  32ffaa3 RTL, make route_trial        global route  +0.011    0.0       +0.092  11,501    --       59.6 % of capacity, 4 threads
x3    00:43  x1, south-west corner wire-only      global route  -0.002    -0.0      +0.089  9,940     --       57.5 % of capacity, 4 threads
g1    00:58  x3, adjustments .2 .2 .1 .1          global route  --        --        --      5,056     --       54.0 % of capacity, 2 threads
g3    00:58  x3, ten rip-up rounds                global route  --        --        --      4,460     --       58.8 % of capacity, 2 threads
g4    01:00  g1 with 20 rounds                    global route  --        --        --      3,854     --       57.2 %, 403 over bank 3
g5    01:00  x3, 30 rounds                        global route  --        --        --      7,735     --       62.0 % of capacity, 2 threads
g6    01:00  g1 with 50 rounds                    global route  --        --        --      --        --       stopped after 25 rounds
g7    01:48  g3, adjustments .6 .45 .2 .15        global route  --        --        --      --        --       stopped before its end
g8    01:48  g3, adjustments .45 .35 .1 .1        global route  --        --        --      21,227    --       67.1 % of capacity, 2 threads
dx3   01:08  x3, ten rounds, passes 0 to 2        detailed      -2.435    -854.3    -0.261  4,316     107,367  148,921 after pass 0, 11 threads
s23   01:53  make signoff, clean clone, 6a8b75b   sign-off      -6.858    -10630    -0.208  5,242     18,224   FAIL, rows to renew, 7 open
md4   02:50  s23's final GDS, macro_drc           SRAM rules    --        --        --      --        274      FAIL in 7 of 9 SRAMs
s23r  03:28  s23 sign-off, renewed base rows      sign-off      -6.858    -10630    -0.208  5,242     18,224   OPEN, 22 passed, 7 open
s23e  03:27  s23's base, ECO, 6a8b75b             sign-off      -7.654    -11140    -0.187  --        23,620   FAIL, rows to renew, 7 open
md5   04:05  s23e's GDS, eco_macro_drc            SRAM rules    --        --        --      --        2,312    FAIL in 8 of 9 SRAMs
s23s  04:40  s23e sign-off, renewed ECO rows      sign-off      -7.654    -11140    -0.187  --        23,620   OPEN, 23 passed, 7 open
s24a  14:47  make signoff, clean clone, 3370316   global route  --        --        --      15,971    --       FAIL, DPL-0036 in antenna repair
s24   15:33  make signoff, clean clone, 5aa76a8   sign-off      -4.387    -3698     -0.320  8,274     23,510   FAIL, rows to renew, 6 open
md6   16:49  s24's final GDS, macro_drc           SRAM rules    --        --        --      --        1,280    FAIL in 8 of 9 SRAMs
s24r  17:39  s24 sign-off, renewed base rows      sign-off      -4.387    -3698     -0.320  8,274     23,510   OPEN, 22 passed, 7 open
s24e  17:24  s24's base, ECO, 5aa76a8             sign-off      -4.390    -3635     -0.320  --        26,464   FAIL, rows to renew, 6 open
md7   17:59  s24e's GDS, eco_macro_drc            SRAM rules    --        --        --      --        1,733    FAIL in 8 of 9 SRAMs
s24s  18:43  s24e sign-off, renewed ECO rows      sign-off      -4.390    -3635     -0.320  --        26,464   OPEN, 23 passed, 7 open
====  =====  ===================================  ============  ========  ========  ======  ========  =======  =============================

The records behind the table:

- synthesis.rst: the mapping script and the group count (r1, r4, g12, r5).
- placement_first.rst: r5p, the RS-Ack paths and the strap pair in the gaps.
- placement_r6.rst: r6, the half-cycle bank read into the channel FIFOs.
- clock_tree_trial.rst: the trial trees (c1, c2, c3) against 3.5 ns and 0.6 ns.
- global_route_trial.rst: g1, the congestion over the SRAM rows.
- global_route_diagnosis.rst: d1, d2, p1 and d4, the routing demand of the
  netlist against the met1 to met4 capacity.
- placement_r7.rst: r7, the registered pack word and the bypass of an
  empty channel FIFO.
- placement_r8.rst: r8, the synthesis without ABC's buffering, the new
  floorplan and the faster place stage.
- backend_r8.rst: c8, rp8 and d8, the tree, repair and congestion map of
  r8.
- floorplan_e3.rst: e2 to e5, the middle macro row, and g20 and g3,
  the rip-up rounds of a route that is carried on with overflow.
- route_e3.rst: d3e, f3e and s2, the route of e3 carried on to a GDS and
  the whole sign-off run on it.
- route_o1.rst: o0 to o3 and g50, the restated outline, the status read
  ports and the route trials that followed, on 6 threads (g50 on 2).
- signoff_s3.rst: s3, the first whole make signoff in a clean clone, on
  14 threads, and its checks one by one.
- route_h.rst: h0 and the trials after it (d70 to hy), the routing
  demand of commit 18b982f, clock gates from synthesis, the SRAMs' met4
  and the clock trunk (ct2, h1, ct3), on 2 to 6 threads. The h0 row at placement reads 59,753.
- signoff_s4.rst: s4 and s4e, the whole make signoff of both revisions
  on 14 threads, release 1.0.
- signoff_s5.rst: s5 and s5e, the whole make signoff of both revisions on
  the upright middle row, on 14 threads, release 1.1, and g30.
- signoff_s6.rst: s6 and s6e, the whole make signoff of both revisions
  with the clock gates and the scan_en hold, on 14 threads, release 1.2.
- floorplan_upright.rst: u1 to u9, the upright banks of the middle row and
  their met5 strips, on 1 to 6 threads.
- end_channels.rst: b0, t1 to t3, c1 and t1r, the wire-only end channels
  beside bank 3, on 1 thread (t1r on 14).
- clock_gates.rst: ka to kc, the placement flow's variants, kg to kt4
  and ke, clock gates in place of load multiplexers and their clock trees,
  kp and kp14, the change taken, kf, and g15p and g40p,
  the rip-up rounds on kp14.
- member_config.rst: the channel overflow of kp14 by unit, and r and r2,
  the member configuration moved into the LCAS sink, not taken, on 4
  threads beside s6.
- scan_enable_hold.rst: sh2 and sh3, the hold of scan_en that the shift
  mode signs off, brought into the flow's constraints, on 4 and 6 threads,
  hm2, a larger hold margin in repair, on 6 threads, and sc, the chains
  ordered by clock gate, with b4, the committed flow on 4 threads, both
  through the global route (b4g, scg), and sc's route and sign-off timing
  (scr).
- eco_slow_drivers.rst: ecw, ecd and ecdr, the ch\_ outputs of the
  ECO on s6's base with long wires split and with slow drivers buffered.
- signoff_s9.rst: s9 and s9e, the whole make signoff of both revisions
  with the ring pins over row N's east gap, on 14 threads, release 1.5.
- route_capacity.rst: u40, u35 and m5 (outline and met5 as diagnosis),
  the nets across the SRAMs, and h4, h8, h12 and h8c, the wire-only rows at
  the pin edges, and hs and hx at the control edges.
- signoff_s10.rst: whole runs s10 and s11 and their ECOs (s10e, s11e).
- overflow_drivers.rst: the overflow by driving register, a1, dup, pp and
  rd on the patch where the register bank meets the LCAS sink, s1 to s5
  (structures taken out as a diagnosis), sl and slp, the slew limits
  and the clock pin, and t0, ta, tx, tb, tc, td, ta2 and tn, the next-rank
  flags and three further exact changes, on 3 to 4 threads.
- signoff_s13.rst: whole run s13 and its ECO (s13e), release 1.7.
- signoff_s15.rst: whole runs s14 and s15 and their ECOs (s14e, s15e),
  release 1.8, and the ECO stage's figures against sign-off's.
- signoff_s18.rst: pr, fix, s18a, rs and whole run s18 with its ECO
  (s18e) and the repeated sign-off runs (s18r, s18s), release 1.9, with
  the clock tree on the routed database.
- sweep_fetch.rst: bc and of, the completed-block counts and the octet
  prefetch of the LCAS sink's rank sweep, and la and nd, layer adjustments
  and a wide clock-trunk rule on s18's route, on 7 threads.
- signoff_s19.rst: whole run s19 with its ECO (s19e) and the repeated
  sign-off runs (s19r, s19s), release 2.0.
- placement_balance.rst: b30, b25 and b35, release 2.0's placement and
  its spread, n30, n5t, n25, ne and nl, the member state registered in
  stage 1 and the LCAS sink's word group (taken back), rg2, a placement
  region for the register bank, ws, the write buffers seated at their
  banks, mc, mc25 and mc35, MBR_CFG in the LCAS sink, and sd, sb, sm,
  sm25, sm35 and v1, global placement seeded with release 2.0's register
  positions, on 3 to 7 threads.
- signoff_s20.rst: whole run s20 with its ECO (s20e) and the repeated
  sign-off runs (s20r, s20s), release 2.1.
- signoff_s21.rst: whole run s21 with its ECO (s21e) and the repeated
  sign-off runs (s21r, s21s), release 2.2.
- signoff_s22.rst: whole run s22 with its ECO (s22e) and the SRAM rule
  checks of both revisions (md2, md3), release 2.3.
- signoff_s23.rst: whole run s23 with its ECO (s23e), the SRAM rule
  checks of both revisions and the repeated sign-off runs, release 2.4.
- signoff_s24.rst: whole run s24a of the mend's first form, stopped in
  its global route, and whole run s24 with its ECO (s24e), the SRAM rule
  checks of both revisions and the repeated sign-off runs, release 2.5.
- route_corner.rst: b0, x1 and x3, the overflow over the SRAMs and the
  south-west corner wire-only, g1 to g8, rip-up rounds and layer
  adjustments on x3's placement, and dx3, its detailed route, on 2 to 11
  threads.
- scan_and_leaves.rst: ns1, lf12 and nl12, the scan chain starts and the
  clock slew at tt.
- placement_flow.rst: b8 and p1 to p3, the placement flow without the
  fanout trees or the timing-driven placement, q1 and q2, cell padding, and
  r1 to r3 and c1, the ring pins over a gap of row N and the north-west
  corner wire-only, on 3 to 14 threads.
- route_passes.rst: dp and g15d, detailed-route passes on s6's route and
  after fifteen global-route rounds, the nets across the SRAMs by unit,
  and nw1, the north-west corner wire-only.
- write_buffers.rst: rg, wb and wb2, the write buffers of the far banks
  held beside their banks, on 4 threads.
- signoff_s7.rst: s7 and s7e, the whole make signoff of both revisions
  on 14 threads with the ECO's slow-driver step, release 1.3.
- signoff_s8.rst: s8 and s8e, the whole make signoff of release 1.4.
- clock_slew.rst: lf and s8, leaf drivers beside the macros.
- antenna_repair.rst: an1, antenna repair on the carried-on route, on 2
  threads, and an2, the repair with the congestion left, on b22's
  database (b22: the flow of release 2.2's tree to the GDS).
- macro_drc.rst: md0 and md1, the kit's rules inside the SRAMs of the
  floorplan's and b22's GDS.
- eco_trial.rst: the timing ECO tried in two rounds on e3's routed base,
  on 4 threads, and once by its make targets on s3's (eco5, 6 threads).
- signoff_first.rst: s1 and e8, the first whole sign-off run and an
  early run on the repaired r8 database.
- clock_tree_and_repair.rst: the planned clock tree (v2 to v14), repair
  at both corners on it, and the route, finish and GDS stages on a small
  design and on the unrouted layout.
- bench_and_mutants.rst: the bench runs' cycles and times, and the mutant
  runs m1 and m2.

The clock tree row gives insertion delay and skew in the Area column. The
integration placement (ci1) has no timing repair or timing-driven
placement, so its utilization is lower than r6's.

A whole ``make check`` in a clean clone with an empty HOME, as CI runs it,
passed on commit 5e97170 in 18 minutes 18 seconds on 8 threads, beside
other runs on the machine, as listed in the following table. The function
step now holds the coverage check, and the xcheck step is the four-state
reset check.

========  ========  ======
Check     Result    Time
========  ========  ======
function  PASS      409 s
model     PASS      7 s
xcheck    PASS      2 s
place     PASS      534 s
early     PASS      130 s
targets   PASS      16 s
========  ========  ======

The same run on commit 76154b5 (the e3 floorplan) passed in 22 minutes 50
seconds, started with nice beside the detailed route of d3e on 12
threads: function 671 s, model 7 s, xcheck 2 s, place 525 s, early 149 s
and targets 12 s.

On commit 9f791cd, with the records of s2, it passed in 14 minutes 13
seconds on an idle machine: function 334 s, model 7 s, xcheck 2 s, place
388 s, early 112 s and targets 10 s.

The first such run, on commit 0fce2ef, failed its placement step because
the chain report was written to a folder that only a placed build has; the
fix is in commit 2fc980f.

On commit 0785101, with the read ports, the functional fixes, the timing
fix and the ECO scripts, it passed in 13 minutes 57 seconds beside other
runs: function 330 s (bench 16 of 16 items, coverage 1,264 of 1,264 lines
and 412 of 412 branches, mutants 30 of 30 and 20 of 20), model 5 s, xcheck
2 s, place 385 s, early 106 s and targets 9 s.

On the content of commit 70aca6e, with the tests group_range and
group_move, the E fix of the aligner and the FIFO gate enable, it passed in
16 minutes 23 seconds
beside other runs: function 376 s (bench 16 of 16 items, coverage 1,267
of 1,267 lines and 412 of 412 branches, mutants 29 of 30 and 20 of 20,
the survivor being the FIFO gate enable's redundant term), model 6 s, xcheck 1 s, place 474 s, early 115 s and targets
11 s. An earlier state with the group_range test alone passed in 15
minutes 36 seconds the same way.

On commit 889c347 it passed in 15 minutes 36 seconds beside the whole run
s4: function 338 s, model 10 s, xcheck 2 s, place 458 s, early 117 s and
targets 10 s.
Commit e0e8c4a, the upright middle row, passed in 21 minutes 5 seconds
beside the ECO's sign-off run, and commit 51765c9 in 14 minutes 20
seconds: function 362 s, model 9 s, xcheck 2 s, early 90 s and targets
9 s.

Commit cc06a4a, the wire-only end channels, passed in 14 minutes 29
seconds beside the whole run s5: function 328 s, model 5 s, xcheck 2 s,
place 406 s, early 116 s and targets 12 s. Commit 38d7924, the flow's
hold of scan_en, passed in 14 minutes 34 seconds beside the ECO's sign-off
run of s5: function 360 s, model 8 s, xcheck 2 s, place 400 s, early 94 s
and targets 9 s.
Commit 55d8970, with the records of s5, passed in 16 minutes 55 seconds
beside run sh3: function 382 s, model 10 s, xcheck 2 s, place 469 s,
early 136 s and targets 16 s.
Commit 330f969, with the test disabled_code and the read-back, passed in
21 minutes 30 seconds at low priority beside the whole run s6: function
747 s, model 9 s, xcheck 2 s, place 406 s, early 115 s and targets 11 s.
Commit 0e3b987, with the records of s6, passed in 14 minutes 57 seconds
beside trial hm2: function 418 s, model 9 s, xcheck 2 s, place 359 s,
early 100 s and targets 8 s.
Commit 6140848, with the records of dp, g15d, sc, nw1 and b4, passed in
13 minutes 37 seconds beside trial ecw: function 360 s, model 6 s, xcheck
2 s, place 330 s, early 109 s and targets 9 s. Commit 9a3aab6, with the
ECO's buffers beside slow drivers, passed in 11 minutes 7 seconds on an
idle machine: function 299 s, model 5 s, xcheck 2 s, place 272 s, early
80 s and targets 8 s.
Commit 50f7854, with the scan chains ordered by clock gate, passed in 15
minutes 14 seconds on an otherwise idle machine: function 378 s,
model 8 s, xcheck 3 s, place 393 s (the chains stitched in the new order),
early 121 s and targets 10 s (nine chains, every flip-flop on one).
Commit 2a628f4, with the order taken out again, passed in 17 minutes 39
seconds beside trial lf's tree and repair: function 447 s, model 12 s,
xcheck 2 s, place 455 s, early 129 s and targets 13 s.
Commit 2a91764, release 2.2 with its renewed pending rows, passed in 10
minutes 16 seconds beside the repeated ECO sign-off run s21s: function
346 s, model 5 s, xcheck 2 s, place 194 s, early 61 s and targets 8 s.
Commit 824141a, release 2.3 with the records of s22, passed in 8 minutes
34 seconds on an otherwise idle machine: function 275 s, model 16 s (72
tests, the five of the SRAM rule check among them), xcheck 1 s, place
165 s, early 50 s and targets 6 s.
Commit 6501b18, with the aligner's block counts, the south-west corner
wire-only and the record of its trials, passed in 9 minutes 46 seconds
beside the placement of the whole run s23: function 318 s, model 17 s,
xcheck 2 s, place 185 s, early 57 s and targets 6 s (the south-west
corner's blockage among the required ones).
Commit 22f5a89, release 2.4 with the records of s23, passed in 12 minutes
11 seconds on an otherwise idle machine: function 385 s, model 22 s,
xcheck 2 s, place 236 s, early 75 s and targets 10 s.
Commit 69befa1, with the mend of release 2.5, the tests of the silent
members and the base's renewed pending rows, passed in 16 minutes 35
seconds beside the ECO's sign-off run of s24 and the repeated base run
s24r: function 640 s, model 18 s, xcheck 2 s, place 239 s, early 79 s and
targets 12 s.
Commit 5196395, release 2.5 with the records of s24, passed in 17 minutes
38 seconds on an otherwise idle machine: function 620 s, model 26 s,
xcheck 3 s, place 305 s, early 93 s and targets 10 s.
