The allocator's IR drop and flat timing at the memory ports
===========================================================

The third layout (commit 3c0fcc5) closed the allocator's timing, but its
whole sign-off failed on static IR drop, and flat timing at the memory ports
got worse than on the second layout. This record covers both mends, the
layout that followed, and the top's routed ECO that then mended the last
flat hold miss at the ports and the top's hold cells.

Static IR drop of the allocator
-------------------------------

The allocator's sign-off at eabce28 read 1.19% on VDD and 1.35% on VSS
against its 1% share:

.. code-block:: text

   fail drop/VDD: 1.1927 % (at most 1), 8.35 mV at clkbuf_leaf_183_clk (124.416, 179.55)
   fail drop/VSS: 1.3467 % (at most 1), 9.43 mV at clkbuf_5_18__f_clk (124.416, 179.82)

The clock stage had put a branch buffer and six of its leaf buffers within
4 um of each other in the rows between bank 2's memories and the top edge.
The grid there is the rails on M1 and M2 between M5 straps 4.32 um apart,
so the group's current crosses a few rail segments and via stacks.

Padding the clock buffers in the clock stage spread the group, but every
such trial built a new tree and a new routing, and the allocator's narrow
windows moved each time. In the trials below the padding applies to clock
buffers with at least the given number of others within 4 um, by 25 sites on
each side, and the ECO sized hold cells at any threshold.

===============================  =========  ==============  ====================================================
clock stage padding              buffers    routed flow     worst path
===============================  =========  ==============  ====================================================
every buffer, 10 sites, before   all        +0.84 / +0.60   IR 1.06% VDD, 1.12% VSS (``--only power,ir``)
every buffer, 25 sites, before   all        +2.03 / -3.68   IR 0.66% and 0.65%; ``lane1_lookup_qp[23]`` hold
two others                       107        -2.97 / +0.16   ``lane0_lookup_qp[7]`` into ``head_qp[7]``
three others                     60         -1.58 / +1.50   ``wr_addr[23]`` to ``scan_out[0]``, functional mode
four others                      40         -8.08 / +1.72   ``lane0_lookup_qp[4]`` into ``head_qp[4]``
five others                      21         -5.91 / +2.35   ``ar_id[7]`` to ``mem0_ar_id[7]``; IR 0.85% and 0.82%
six others                       6          -12.19 / +3.16  ``lane0_lookup_qp[5]`` into ``head_qp[5]``
===============================  =========  ==============  ====================================================

Figures are setup / hold in ps. The rows marked before come from the record
Lost table entries across the reset, and the third layout, with hold sizing
at the cell's own threshold. The lookup inputs of the allocator reach their
head registers through about 160 ps at SS, and an early head register or a
late launching register costs the whole window.

So the buffers move apart on the routed design instead, as a step of the
routed ECO (``ECO_CLOCK_CLUSTER_*``, commit a75d2fe): the clock buffers with
five others within 4 um keep 25 free sites on each side, cells within 8 um
may shift to make room, every other cell stays, and the nets of the cells
that moved are routed again. On the layout of 3c0fcc5 this moved 21 clock
buffers and 990 cells in all, and the routed flow kept setup +2.00 ps and
hold +2.26 ps, with no router marker. A first version locked every other
cell, and the legalizer then moved 20 buffers up to 70.7 um to find the
padding, so cells nearby may now shift.

Flat timing at the memory ports
-------------------------------

Flat timing counts every port of the top from the flat design's mean clock
arrival, which falls on a lane register, while the top's own constraints
count from the top's registers. On the third layout the lane register lay
about 40 ps after the top's mean at SS and 9 ps after it at FF, on another
branch of the H-tree, so a port path between the top's registers and the
lane register's clock shares only the root buffer and gets back about 2 ps
of pessimism. Two groups of paths paid for it:

* The memory ports' write-data outputs missed hold at FF by 12.1 ps. Their
  registers came out about 16 ps before the top's mean at FF, and their
  output path is only a clock-to-output, an inverter and the output buffer.
* The read-data inputs missed setup at SS by 22.2 ps behind up to six hold
  cells (2 HB3xp67 and 4 BUFx2, 280 ps at SS), though the top's own
  sign-off read 31 to 39 ps of hold on these inputs at FF against the 8 ps
  that the routed repair asks. The repairs before routing had padded them
  with estimated wires and another reference register.

Two changes went into the top's flow (commit a75d2fe):

* ``LATE_GATES``: after the tree, root buffers behind the output registers'
  clock gates until their mean arrival at SS lies ``LATE_GATE_OFFSET``
  after the top's mean in the clock stage's estimate.
* ``ECO_TRIM_PORTS``: in the routed ECO, the cells of every path from the
  memory and north ports with less than 40 ps of the top's own setup take a
  faster threshold, and the hold repair's cells a faster hold buffer or
  buffer of no larger area, while the endpoint and the cell's output keep
  ``ECO_TRIM_HOLD`` of hold.

The first version trimmed only the hold cells, and the ready inputs into
the queues' counts (``m0_wready`` into ``u_w_queue.count``, 3.2 ps of the
top's own setup, -30.0 ps flat) then led the misses, so cells of every
threshold below the fastest came in.

The top's outcome depends on the partitions' views, and every top below was
laid out from its synthesis on. Figures are the routed flow's setup / hold,
flat timing's worst slack at the ports with failing endpoints in
parentheses, the top's hold cells, and the tap report's port registers at
SS and FF (every top register on a path to a port or a partition pin,
against 30 ps).

=====================  =========  ===================  ===============  ================  ============  ======  ============
top                    allocator  late gates, offset   flow             ports setup, SS   ports hold,   hold    port
                                                                                          FF            cells   registers
=====================  =========  ===================  ===============  ================  ============  ======  ============
third layout           3c0fcc5    none                 +8.33 / +13.12   -22.2 (223)       -12.1         9.90%   29.7 / 25.7
                                                                                          (1,146)
trial 1, hold cells    3c0fcc5    W, 30                +2.98 / +12.41   -30.0 (18)        -5.4 (37)     9.10%   \-
trimmed
trial 2                3c0fcc5    W, AW, AR, 30        +14.74 / +8.47   +0.8              +7.6          11.95%  \-
a75d2fe                a75d2fe    W, AW, AR, 30        -5.69 / -2.62    +3.6              -20.2 (323)   12.35%  58.2 / 50.2
no late gates, no      a75d2fe    none                 -466.73 /        \-                \-            20.76%  \-
trim                                                   -30.75
fc0334d                a75d2fe    W, AW, 30            +7.83 / +9.06    +12.7             -3.5 (67)     11.53%  50.9 / 40.9
W and AW at 20         a75d2fe    W, AW, 20            +9.62 / +6.04    +9.6              -3.1 (1)      12.84%  49.0 / 51.2
W, AW and AR at 20     a75d2fe    W, AW, AR, 20        +5.62 / +6.57    +8.4              -4.6 (5)      11.29%  48.3 / 51.6
9074004, trim keeps    a75d2fe    W, AW, 20            +10.08 / +5.84   +6.7              -3.6 (1)      12.83%  49.0 / 51.2
20 ps of hold
=====================  =========  ===================  ===============  ================  ============  ======  ============

W, AW and AR are the gates of the write-data, write-address and
read-address output registers of both ports.

The trials marked trial 1 and trial 2 ran on the allocator of 3c0fcc5 and
were not kept. With the read-address gates late, the top of a75d2fe put the
read-ready input ``m0_arready`` into the read-address queue's count at a
closed window (hold -2.62 ps, setup -1.10 ps in its flow), and the gate of
entry 1 of the allocator's write queue, which the third layout had moved to
the super-low threshold (``ECO_FAST_GATES``, run at commit 3c0fcc5), now
made those registers miss setup from the allocator by 5.69 ps. That gate
is no longer named, and the routed ECO's threshold swaps now take cells of
any threshold below the fastest to 2 ps of setup. Without late gates or
trim the hold repair padded the ready inputs by several hundred
picoseconds. At an offset of 30 ps the write data of port 0 came out 50.9
ps after the top's mean at SS, past the 41.7 ps that sign-off allows port
registers, so the offset is 20 ps. Keeping 20 ps of hold in the trim
instead of 15 ps moved no figure of note.

Flat timing of the layout of 9074004 (``make flat-timing THREADS=4``),
against the third layout:

===============================  ===================  ===================
worst slack, kind of path        third layout         9074004
===============================  ===================  ===================
setup inside partitions, SS      -2.5 ps (4)          -2.5 ps (4)
setup on the ports, SS           -22.2 ps (223)       +6.7 ps
hold inside partitions, FF       +5.1 ps              +5.1 ps
hold on the ports, FF            -12.1 ps (1,146)     -3.6 ps (1)
hold on the ports, FF, shift     -12.8 ps (1,150)     -3.3 ps (1)
hold between levels, FF          +13.6 ps             +10.6 ps
setup between levels, SS         +9.7 ps              +14.8 ps
===============================  ===================  ===================

The one miss is ``m0_arready`` into ``u_mem0.u_ar_queue.count[0]``, whose
register hangs on a late leaf of the top's own tree (478.1 ps at FF, late
edge, against 391.0 ps for the lane register that the ports count from):

.. code-block:: text

   2.4  391.0 ^ u_lane2/u_spill.g_slot[3].raw[108]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   7.5  398.6 ^ m0_arready (in)
  30.2  490.6 v hold49585/Y (HB3xp67_ASAP7_75t_R)
   0.0  490.7 v u_mem0.u_ar_queue.count[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   2.4  478.1 ^ u_mem0.u_ar_queue.count[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   6.2  494.3   library hold time
        -3.6   slack (VIOLATED)

The same late leaf clocks ``u_mem0.lane_r_valid[0]`` and ``lane_b_valid[0]``,
49.0 ps after the top's mean at SS and 51.2 ps at FF. The tap report counts
them with the port registers because they drive lane 0's pins, and they
stand in ``signoff/pending`` with their figures, as do the flat misses and
the top's hold cells (12.83% of cell area, 9.90% before).

Sign-off
--------

The allocator of a75d2fe, in the layout of 9074004, was signed off whole
(``signoff run signoff/ccc_alloc.toml --record -j 8``). Its first run, at
a999c7a, shared the machine with two layouts of the top and four flat timing
sessions, and the kernel stopped it for want of memory after 60 minutes,
with every one of its 24 finished checks passed: slack 36 of 36, static IR
drop 0.84% on VDD and 0.82% on VSS. The second run, at 4118602, ran alone:

============  =============================================================
figure        allocator, whole run at 4118602
============  =============================================================
verdict       SIGNOFF PASS, 27 checks
setup, SS     +1.0 ps
hold, FF      +2.7 ps
IR drop       0.84% VDD at ``clkbuf_leaf_129_clk`` (18.1, 178.5 um), 0.82%
              VSS, against 1%
mutants       27 of 30, 17 of 20 (survivors 15, 19, 28, 100, 102 and 107,
              as before)
coverage      lines 99.6%, branches 98.9%
power         184.7 mW
time          90.4 minutes
============  =============================================================

The worst drop now lies at the west end of the top edge, away from the
former group. Setup at sign-off read 1.0 ps below the flow's +2.00 ps.
Excerpt: ``runs/signoff/ccc_alloc_4118602.txt``.

The lane's layout is byte for byte the one that passed at 3f121e3. The
top's whole sign-off (about 150 minutes at ``-j 12``) was not run on this
layout, so its levels check, its clocks check on the late write-data
registers and its IR drop on the new allocator are not read.

CI's clean clone of 4118602 passed ``.ci/run`` in 2,027 s.

The top's hold cells and the last flat hold miss
------------------------------------------------

The layout of 9074004 left one hold miss at the ports in flat timing,
``m0_arready`` into ``u_mem0.u_ar_queue.count[0]`` (-3.6 ps at FF, -3.3 ps
in shift), and the top's hold cells at 12.83% of its cell area (17,982
cells, 1,495.4 um2). Both are mended in the top's routed ECO
(``flow/12_eco.tcl``, commit 1355aab), on the routed database of
9074004: every stage before the top's ECO, and the partitions' layouts,
are the same byte for byte.

In the top's own session, one corner loaded, the input reached bit 0 of
the count with 5.7 ps of hold at FF, counted from the top's reference
register at 400.3 ps; flat timing counts it from a lane register at 391.0
ps. Bits 0 and 1 of the count share the input's buffer and its first gate:
bit 1 sets setup at SS, through five gates and a hold cell, and bit 0 sets
hold at FF, through three and a hold cell. Bit 1 read +6.7 ps of setup in
flat timing.

The repairs before routing pad hold on estimated wires and the clock
stage's estimated tree. On the extracted wires of 9074004 many of the top's
hold buffers had tens of picoseconds of hold to spare at their outputs, so
the ECO takes out those whose paths keep 20 ps, gives the others the
smallest cell that keeps it, and repairs hold where the rerouted nets then
miss 8 ps. Each row below is a full run of the top's ECO and finish (about
ten minutes at eight threads), with the flow's setup / hold in ps, the hold
cells' share of cell area, and flat timing's worst slack at the ports,
setup at SS / hold at FF, with failing endpoints in parentheses.

=====================================================  ================  ======  ================
top's ECO                                              flow              hold    flat, ports
                                                                         cells
=====================================================  ================  ======  ================
9074004                                                +10.08 / +5.84    12.83%  +6.7 / -3.6 (1)
port inputs sized towards 15 ps of hold, each          +10.08 / +7.36    12.83%  +6.7 / +0.4
endpoint keeping its setup
the same, setup kept down to 10 ps                     no change
release: each buffer tried by moving its loads to      +13.26 / -5.58    8.37%   not run
its input's net and timing them
release by each cell's own delay at the early          +13.03 / -2.54    6.69%   not run
corner, then smaller cells
hold repaired after the release                        +13.17 / -1.24    6.94%   not run
and again after the ECO's last routing                 +7.00 / +8.17     10.91%  not run
smaller cells before the repair, which pads only the   +2.36 / +8.21     6.89%   -1.2 (1) / +1.5
ends that miss
hold repairs on port inputs keep 10 ps of setup        +12.78 / +8.18    6.89%   +9.4 / -0.6 (1)
repair with the port inputs 10 ps earlier              no change
hold buffer before the count, 1355aab                  +12.12 / +8.23    6.89%   +8.4 / +6.2
repair after the release to 16 ps, smaller cells       +11.53 / +15.48   7.54%   +7.3 / +6.7
keeping 10 ps of setup, ddc788f
=====================================================  ================  ======  ================

What the rows taught:

* The port inputs' sizing took bit 0's hold cell from an HB3xp67 to an
  HB4xp67 and stopped at 9.72 ps: the gates before it are shared with bit
  1 or have no slower size.
* A load moved to a net whose extracted wires do not reach it is timed far
  off: bit 138 of port 1's write queue read 48.7 ps of wire and 166 ps of
  slew there, so each removal looked free (67.4 ps of hold became 32.4 ps)
  and the routed result missed by 5.58 ps. The release now decides from
  the timing before any change: a buffer's cost is its cell delay at the
  early corner, charged to itself, the hold buffers above it and those
  below it, each of which keeps 20 ps.
* Routing the joined nets anew moves their other loads: the write data
  into port 0's queue, hanging on the lane's pin without a hold buffer of
  its own, read 28.6 ps with 46.8 ps of wire and -2.5 ps once its net was
  routed again. Hold is therefore repaired after the release, and the
  smaller cells come before that repair, so that one repair sees both.
  Before the repair the worst hold read -21.2 ps.
* The detailed-routing repair, run after the ECO's last routing, put in
  5,890 hold buffers for 30 ends under 8 ps, since it pads ends that meet
  the margin as well. The ECO's repair pads only the ends that miss
  (``tools/hooks/release_repair.tcl``).
* The ECO's hold swaps made the read-ready input's buffer slower for bit
  0 and left bit 1 with 2.36 ps of the top's setup, -1.2 ps flat. On port
  inputs no hold repair now leaves a cell's output under 10 ps of setup.
* The routed repair with the port inputs' least delay 10 ps earlier, as
  flat timing counts them, undid each of its three rounds: none moved the
  worst end, bit 0 of the count.
* A buffer before bit 0's register, tried from the fastest up and each try
  placed, routed and extracted before it is timed: BUFx2 at the super-low
  threshold gave 16.07 ps of the top's hold and left 12.12 ps of setup.
* The top's whole sign-off of 1355aab (``signoff run signoff/ccc_top.toml
  --record -j 12``, stopped after its slack, corners and IR checks, all
  earlier checks passed) missed hold at FF by 0.28 ps on one end in both
  modes, ``u_alloc/err_write`` into ``u_regs.alloc_error_q[0]``, which the
  flow read at +10.4 ps. Its extraction puts the top's own tree about
  3.5% later: 471.3 ps at that register against the flow's 456.3 ps, and
  160.6 ps at the allocator's clock pin against 156.4 ps. The next four
  ends, lanes' write data into port 1's queues and the allocator's read
  address into port 1's, read 7.5 to 13.4 ps below the flow, at +0.8 to
  +2.3 ps. The repair after the release now asks 16 ps, and the smaller
  hold cells keep 10 ps of setup in place of 20 (ddc788f). The repair put
  back 1,442 hold buffers where the one of 1355aab put back 385, and the
  share rose from 6.89% to 7.54%.

The layout of ddc788f, top's ECO: 6,819 hold buffers out (581.5 um2),
8,323 smaller (191.4 um2), 1,442 put back by the repair and one before the
count. Its figures, with those of 1355aab:

=================================  ===================  ===================  ===================
figure                             9074004              1355aab              ddc788f
=================================  ===================  ===================  ===================
top's flow, setup / hold           +10.08 / +5.84 ps    +12.12 / +8.23 ps    +11.53 / +15.48 ps
router markers                     0                    0                    0
hold cells                         12.83% (17,982)      6.89% (11,549)       7.54% (12,392)
SLVT share                         18.0%                18.6%                18.4%
flat, ports setup, SS              +6.7 ps              +8.4 ps              +7.3 ps
flat, ports hold, FF               -3.6 ps (1)          +6.2 ps              +6.7 ps
flat, ports hold, FF, shift        -3.3 ps (1)          +4.2 ps              +5.8 ps
flat, inside partitions, setup     -2.5 ps (4)          -2.5 ps (4)          -2.5 ps (4)
flat, between levels, hold FF      +10.6 ps             +8.5 ps              +15.7 ps
flat, between levels, setup SS     +14.8 ps             +14.0 ps             +14.1 ps
tap report, port registers         49.0 / 51.2 ps       48.8 / 51.1 ps       48.8 / 51.1 ps
insertion delay, SS                646.0 ps             645.5 ps             645.5 ps
=================================  ===================  ===================  ===================

The flow figures come from ``make route`` (eight threads for the top's
ECO, six for the partitions', which gave the partitions' layouts of
9074004 again; the top's ECO of 1355aab at four threads gave the same
layout byte for byte), flat timing from ``make flat-timing THREADS=4``,
and the tap report from ``make routed-taps-ccc_top``. The routed netlist of
the top is equivalent to the RTL at both commits (``make
routed-equivalence-ccc_top``). The hold cells stay over 7%, and with the
two registers behind the late leaf that the tap report counts with the
port registers, unchanged, they stay listed.

The top of ddc788f was signed off whole at b53bfe7 (``signoff run
signoff/ccc_top.toml --record -j 12``, 144.5 minutes, alone on the
machine, with the allocator's run of 4118602 and the lane's of 3f121e3 in
the same build for its levels check):

============  =============================================================
figure        top, whole run at b53bfe7
============  =============================================================
verdict       SIGNOFF PASS, 29 checks
setup, SS     +6.4 ps
hold, FF      +7.3 ps
IR drop       1.25% VDD at ``htree_branch2_0``, 1.32% VSS at
              ``htree_branch0_0``, against 2%
mutants       28 of 30, 18 of 20 (survivors 3, 18, 94 and 97, as before)
coverage      lines 99.6%, branches 98.7%
power         641.1 mW
============  =============================================================

Setup read 5.1 ps below the flow's +11.53 ps and hold 8.2 ps below its
+15.48 ps. Excerpt: ``runs/signoff/ccc_top_b53bfe7.txt``.

The port registers behind the top's late branch
-----------------------------------------------

The tap report's row for the top's port registers, which counts the
registers on paths to the partitions' pins with those of the top's ports,
reads 48.8 ps at SS and 51.1 ps at FF on the layout of ddc788f, against 30.
The registers were read one corner a session from the routed database and
its extracted wires, each with the leaf buffer that clocks it, and the tree
below the top's tap was traced from those leaves (17,005 registers, 16,607
of them on port paths).

All 337 port registers past 30 ps at FF, and 392 of the 464 at SS, lie below
one branch of 1,625 registers, 14 to 51 ps after the mean at FF and 14 to 49
ps at SS. The other 72 at SS are memory port 0's write-data registers, which
the clock stage sets 20 ps late on purpose, at up to 31.4 ps. The branch's
buffers run from the first level, at x = 332 um, 138 um west, through three
buffers that drive one cell each, 90 um back east to x = 272 um, then about
145 um east to a single-load buffer at x = 413 um, and from the next buffer
80 um and 90 um back west to leaves near x = 240 um. In the clock stage's
estimate the top's own port registers lay within 26.0 ps at SS and 22.3 ps
at FF; routed and extracted, within 35.5 ps and 40.9 ps (``make route``,
routed clock report). The other end of the spread is the write queues of
memory port 1, behind their clock gates, down to 21.8 ps before the mean at
SS and 16.9 ps at FF.

A trial step in the top's routed ECO, not kept, took out single-load buffers
below the tap whose registers lie late at both corners, choosing each time
the buffer whose own delay, counted at SS and FF with the mean's shift,
brings the farthest port register closest to the mean. It chose the buffer
at x = 194 um (1,625 registers, 22.1 ps at SS, 14.3 ps at FF), the one at x
= 413 um (1,035 registers, 22.3 / 13.8 ps) and the one at the head of memory
port 0's branch (1,015 registers, 18.2 / 11.4 ps), for a predicted 26.1 ps.
Routed and extracted, the farthest port register still lay 51.1 ps from the
mean, with the router held to M4 and above for the joined nets or not.
Without the buffer at x = 413 um, the long net ends on the next buffer's
input with 139 ps of slew at FF, where the buffer taken out had given it 9.4
ps, and the net's wire delay rose from 24 to 46 ps, so that the next
buffer's output kept its arrival; ``u_mem0.lane_r_valid[0]`` came 15.9 ps
earlier at SS and 3.0 ps at FF. The trial stopped in the ECO's port hold
step: bits 0 and 1 of port 0's read-address queue count lie in the same
branch, 19 to 21 ps after the mean, and the read-ready input, whose setup at
SS through five gates set the ports' worst flat setup on the layout of
9074004, came to -2.58 ps of hold at bit 0 with 25.78 ps of setup, where the
fastest buffer before the register would have left 7.75 ps of setup.

So the mend is a tree whose branch to this part of the strip does not turn
back on itself, with the read-address queue's count registers kept at their
arrival or their input path made shorter. It needs the clock stage and every
later stage of the top again, and the row stays listed.
