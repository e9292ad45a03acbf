Routing of the top
==================

The top is built by the flow at commit 1f6da98 on the same partition views
as in the record First routing of the top: the lane's from its database
routed at commit b2a5f42 and the allocator's from its clock stage. Every
figure of the top that depends on timing therefore rests on the
allocator's clock-stage views and is an estimate.

Cause
-----

The first global route of the top stopped on congestion in the south band.
A cut across the band under each inner lane shows where the wires go. On
the clock stage's database of that run, 2,041 nets cross x = 221 um and
2,131 cross x = 700 um, and 1,853 and 2,047 of them have every pin inside
the band.
They are the memory ports' flows: each port gathers the write data of two
lanes and of the allocator (577 bits each) into its write register and
returns 512 bits of read data to the same three partitions, so the allocator's
write data, the read data of the outer lanes and the allocator's channels to
lanes 0 and 3 all run along the band. The buffers that repair puts on these
buses make up most of the rest. Against this the band, 19.4 um tall, offers
M2, M4 and M6 only, about 48 tracks per micron after the router's reserve,
or some 900 tracks.

Probes
------

Each probe opens the clock stage's database, applies the stage's layer
reserve and clock layers, and runs the global router with congestion
allowed. The figures are the router's own summary and the sum of usage over
capacity in its congestion report, which lists at most 10,000 places in each
direction, so that large sums are cut short.

=====================  =======  =========  ==================================  ===========
south band             density  long nets  router's summary                    report sum
=====================  =======  =========  ==================================  ===========
19.4 um (first route)  0.60     \-         17% of die over, 75,680 edges       187,970
                                           short of free tracks
19.4 um                0.60     6,152      15% of die over, 50,958 edges       168,994
                                           short
30 um                  0.60     \-         11% of die over, 10,684 edges       111,721
                                           short
40 um                  0.60     \-         37,736 edges over the reserve by    43,321
                                           54,207 tracks, none short
40 um                  0.60     4,996      24,931 edges, 31,442 tracks         25,563
46 um                  0.50     \-         24,122 edges, 31,964 tracks         28,927
46 um                  0.50     4,581      11,843 edges, 14,810 tracks         14,038
56 um                  0.50     4,581      5,639 edges, 5,785 tracks           2,924
=====================  =======  =========  ==================================  ===========

"Long nets" are the nets whose pins lie more than 80 um apart along the
strip, kept to M6 and M7. With a limit of 40 or 50 um instead of 80, more
nets crowd the M7 tracks that rise out of the band, and the overflow grew
(a sum of 31,184 with 40 um at a 40 um band, and 19,108 with 50 um at a
46 um band). At 56 um a limit of 110 um
(427 nets) gave 5,121 edges over the reserve, so that the rule now does
little, but it keeps the longest buses off the band's M2 and M4.

The taller band alone did not halve the crossing nets, because the placer
packs the port logic to its density target near the pins. At 40 um the cut
at x = 720 um still had 2,192 nets, so the band's height had to grow with
the demand rather than with the square of it.

Fix
---

The south band is 56 um tall (``SOUTH_BAND``), the top is placed at a
density of 0.50, and the clock stage gives the router's M6 to M7 rule to
every signal net whose pins lie more than 80 um apart along the strip. The
die is 927 x 244 um, 3.8:1. The specification (Floorplan, South band)
derives the height and how the outline regains 4.5:1 at RTL freeze.

Clock stage
-----------

The H-tree follows the band: three steps of 101.2 um and legs of 117.8 um
(95.1 and 99.7 um before). The tap report on the new clock stage gave:

======================================  ========  ========  =====
figure                                  SS        FF        limit
======================================  ========  ========  =====
tap spread                              5.6       3.1       20
insertion, every register               598.6     408.5     650
insertion, divided clock                522.1     364.9     760
skew across the hierarchy               107.4     67.4      120
partition skew, ``ccc_lane``            17.7      19.9      60
partition skew, ``ccc_alloc``           12.9      17.1      60
port registers, top                     12.9      14.0      30
======================================  ========  ========  =====

Setup at the clock stage is -66.0 ps (+1.79 ps before), on the read data
of the configuration bus from ``u_lane3`` to the registers of ``u_cfgbus``
at the west end, 800 um away. Hold is -85.2 ps (-70.0 ps before), on the
``cc*`` inputs of the north edge, which pass through a buffer to the lanes'
pins: the lanes' port registers are clocked about 90 ps after the top's
mean arrival at FF, which the input delays count from.

Global route
------------

The stage's first global route finished: 5,441 gcell edges over the
reserve by 5,559 tracks, none short of free tracks. Repair on the global
routes then inserted 31,508 buffers for slew into the partitions' pins and
for wires over them, of which setup repair removed 17,241, and hold repair
inserted 13,909 hold buffers, 13,840 of them for 6,220 endpoints in its
last pass. The incremental route
after these cells stopped with 8 gcell edges short of free tracks and 5% of
the die over what detailed routing can fill, up to 147% near (179.0,
53.6) um. That overflow lies along the partitions' south edges, at the
top of the band, where the new buffers stand at the partitions' pins.

A second run of the stage on the same commit, with the router's reserve
set to 0.20 instead of 0.25, did worse: hold repair inserted 18,144 buffers, and the route stopped with
9,508 gcell edges short of free tracks and 9% of the die over, up to 231%
near (164.2, 55.9) um. The reserve stays at 0.25.

The hold endpoints of the clock stage, counted once for both modes, are
of three kinds: the lanes' spill inputs of the north edge, which pass
through one buffer to the lanes (about 1,450), the read data of both AXI4
ports into the ports' input registers (1,024), and paths inside the
memory ports from the queue entries onwards (about 750), whose registers
stand behind different clock gates. The port registers are clocked apart
from the instant that the port delays count from. At FF an input register
of ``m1_rdata`` is clocked at 381.9 ps against 322.2 ps for the input delay
(slack -50.8 ps), and the lanes' port registers about 90 ps after it.
Timed as sign-off times, with the fast corner alone loaded, the worst hold
slack of the clock stage is -43.9 ps on 3,273 endpoints of the functional
mode (that input register -36.6 ps against 336.4 ps), so the stage's
session of four scenes makes hold about 40 ps worse than it is. The
route overflows at the top of the band, along the partitions' south edges,
where the queues and the repair's buffers for the partitions' pins stand.

======================  ================  ====================  ==================
figure                  first route       56 um band, 0.25      56 um band, 0.20
======================  ================  ====================  ==================
first global route      stopped, 75,680   passed, 5,441 edges   passed, 735 edges
                        edges short       over the reserve      over the reserve
clock stage, setup      +1.79 ps          -66.0 ps              -66.0 ps
clock stage, hold       -70.0 ps          -85.2 ps              -85.2 ps
buffers of repair       not reached       31,508 in,            29,671 in,
                                          17,241 out            15,504 out
hold buffers            not reached       13,909                18,144
route after repair      not reached       stopped, 8 edges      stopped, 9,508
                                          short, 5% of die      edges short, 9%
======================  ================  ====================  ==================

Not run: detailed routing, GDS, the routed picture and sign-off of the top.

Next
----

The band routes before repair, so the top's next limit is hold. The
instant that the port delays count from must agree with the clock of the
port registers at every corner, on the top's AXI4 inputs and at the lanes'
north-edge inputs, and the queues' gated registers need their skew to the
write register checked, before hold repair can stay clear of the
partitions' pins. The long nets' rule should then be judged again, since at
56 um it moves few nets.

Clock stage on the allocator's column floorplan
-----------------------------------------------

At commit b2aae39 the top's clock stage was built again on the lane routed
at commit 4875940 and the allocator's clock-stage views of its column
floorplan (``make cts-ccc_top ABSTRACT_FROM_ccc_alloc=cts THREADS=4``, then
``make -f flow/level.mk LEVEL=ccc_top BUILD_DIR=build RTL_DIR=rtl
ABSTRACT_FROM_ccc_alloc=cts taps``). Its worst setup slack is
-8.84 ps and its hold -76.99 ps, before the hold repair of global routing.
The tap report, an estimate since the allocator is not routed:

======================================  =====  =====  =====
figure                                  SS     FF     limit
======================================  =====  =====  =====
tap spread                              4.7    2.1    20
insertion, every register               586.8  398.6  650
insertion, divided clock                510.5  353.0  760
skew across the hierarchy               84.5   53.2   120
partition skew, ``ccc_alloc``           13.2   15.9   60
partition skew, ``ccc_lane``            15.9   19.8   60
port registers, top                     11.2   12.7   30
port registers, ``ccc_alloc``           7.4    8.8    30
port registers, ``ccc_lane``            6.0    7.3    30
======================================  =====  =====  =====

Global routing of the top was not run again on this commit.

Routing to GDS
--------------

The top was routed to GDS by ``make gds-ccc_top ABSTRACT_FROM_ccc_alloc=cts
THREADS=4`` at commit ca29824 (GDS merge at f0fb44a), on the lane routed at
commit 3a6518a and the allocator's clock-stage views. Every figure that rests
on the allocator's views is an estimate, and the allocator stands in the GDS
as an empty cell drawn by its LEF.

Cause
~~~~~

Three faults of the clock stage and the repair made the earlier routes
overflow.

The clock stage timed its fast scenes with the partitions' slow views. There
the lanes' outputs left about 300 ps late (clock to ``spill_ready`` 727 ps
against 392 to 518 ps in the fast view) and their inputs were held to slow
hold times, so the stage reported setup -34.6 ps and hold -77.4 ps. Timed
with the fast corner alone, as sign-off times, the same database gave
-58.3 ps of hold on 2,747 endpoints against -59.0 ps on 2,770 in the routing
stages' four-scene session, so that once the views are right the scenes no
longer mix by more than a picosecond.

The repair's cures against crosstalk buffered every net into a partition
and every wire over one. No limit of sign-off asks for them, and they made
most of the 31,508 slew buffers at global routing, along the partitions'
south edges.

The hold that remains is real. With the fast views, the endpoints that
missed after the clock stage's repair were the memory ports' south input
registers (1,070, mean -51 ps, worst -58.3 ps) and the lanes' spill inputs
(1,542, mean -7 ps). The south input registers are the latest registers of
the top at FF (18.4 ps after the mean), and the input delay counts from the
early arrival of the reference register while the capture takes the late
one:

::

   332.58  u_mem1.g_lane[0].u_w_queue.g_entry[0].stored[180]$_DFF_P_/CLK (reference)
   359.14  data arrival time
   397.93  u_mem1.r_in_data[169]$_DFF_P_/CLK
   414.80  data required time
   -55.67  slack (VIOLATED)

Fix
~~~

The fast scenes of the clock stage take the partitions' fast views, and its
constraints are read again once the wires are estimated. The crosstalk cures
are off (``tools/hooks/noise_cures.tcl``), which took repair at global
routing from 31,508 buffers to 2,451. The clock stage repairs hold with the
kit's delay cells (``HOLD_CELLS``, lifted from the platform's bar for that
repair alone) in the room kept beside the port registers, whose blockages it
now removes. In the shift mode ``lite_clk_out`` is a forwarded clock, as in
the functional mode, because it carries ``clk`` there. Timed as data it
missed hold by 37 ps, which no repair can mend.

The clock stage repairs hold to 15 ps (``CTS_HOLD_MARGIN``). At 5 ps the
global route found 2,179 endpoints short again and added 15,558 buffers,
which crowded the band and left setup at -228 ps. Global routes put the
clock 44 ps later at FF than the placement's estimate (mean 355.8 against
399.8 ps), 37 ps of it in the H-tree. On those wires 2,484 queue entries
behind the clock gates miss hold against the lanes' write channels, by up to
17.6 ps, where the placement's estimate had every endpoint 12.8 ps clear.

======================  ===============  ===============  ===============
figure                  56 um band       hold to 5 ps     hold to 15 ps
                        (1f6da98)        (b3469c0)        (ca29824)
======================  ===============  ===============  ===============
clock stage, setup      -66.0 ps         +3.42 ps         +3.42 ps
clock stage, hold       -85.2 ps         +7.41 ps         +13.22 ps
hold cells, clock       \-               9,442            13,558
stage
repair buffers, global  31,508 in,       2,452            2,451
route                   17,241 out
hold buffers, global    13,909           15,943           16,869
route
global route            8 edges short,   4,848 edges      4,426 edges
                        5% of die over   over reserve,    over reserve,
                                         none short       none short
global route, setup     \-               -228.3 ps        -134.4 ps
detailed route          not run          53 markers       53 markers
routed, setup (SS)      \-               -250.4 ps        -116.7 ps
routed, TNS             \-               -74,217 ps       -4,225 ps
routed, hold            \-               -35.0 ps         +7.3 ps
hold cells, share of    \-               16.5%            19.0%
cell area
======================  ===============  ===============  ===============

A trial with the clock stage's repairs on the wires of a trial global route
(at b3469c0 content) was not kept: hold repair there resized the long band
paths down, and setup fell to -412.6 ps.

Routed design
~~~~~~~~~~~~~

The 53 markers of the router are all metal spacing on M8, each a strip the
width of the die at the mesh pitch of 21.6 um, so they lie in the power
grid and not in the signal wiring. The global route leaves no edge short of
free tracks.

Sign-off's slack group on the routed top failed 9 of its 36 items:

======================  =========  ==================================================
item                    slack      worst path
======================  =========  ==================================================
setup, func, SS         -137.1 ps  ``u_clk_div.toggle`` to the scan input of
                                   ``u_mem0.r_resp[0]``, 173 endpoints
hold, func, FF          -67.8 ps   ``u_lite.rdata[12]`` to the scan input of
                                   ``u_regs.table_base_low[8]``, 57 endpoints
hold, func, TT          -46.4 ps   ``u_reset.u_lite_sync.stage1`` to the scan input
                                   of a queue entry of ``u_mem0``, 42 endpoints
hold, func, SS          -20.6 ps   the same path, 16 endpoints
hold, shift             as func    the same paths
output hold, shift, FF  -17.3 ps   ``u_lite.arready`` to ``lite_arready``
minimum period, SS      -63.5 ps   ``u_alloc/clk``, from the allocator's views
======================  =========  ==================================================

Failed and not checked
~~~~~~~~~~~~~~~~~~~~~~

Hold cells take 19.0% of the cell area against the limit of 7%. Every hold
miss is a scan input where a chain passes from a ``lite_clk`` register or the
``lite_clk`` reset synchronizer into a ``clk`` register. The router's
four-scene session sees these as met, while sign-off, one corner at a time,
finds them up to 68 ps short, so the divided clock's latency still mixes the
corners there. The scan chain also puts
the divider's toggle, which is clocked at the root, ahead of a register
clocked some 330 ps later, so that hold repair in the shift mode filled its
scan input with 1.2 ns of delay cells, which setup in the functional mode
then misses. The configuration bus from ``u_lane3`` to ``u_cfgbus``, 800 um
long, misses setup by 111 ps. Not run: the whole sign-off, DRC with the
kit's deck, LVS and the clocks check of the routed top.

Routing on the signed-off lane
------------------------------

The top was built again from commit 5ea534c on, on the lane routed at
commit de5f9a5 and the allocator's clock-stage views, with
``make gds-ccc_top ABSTRACT_FROM_ccc_alloc=cts THREADS=4``. The clock stage
and global route were judged after each change, and sign-off's timing was
stood in for by ``stage-slack``, one mode and corner a session. Every figure
that rests on the allocator's views is an estimate.

Cause
~~~~~

The top's chains were stitched by location alone, so that 11,960 of their
17,096 links joined registers on two clock nets of the placement (``clk``,
``lite_clk`` and the 46 gated nets). A link between two trees carries their
skew, and of the 10,006 scan links that hold repair padded at commit
ca29824, 9,595 were such links. The same order put the divider's toggle,
which is clocked at the root, ahead of a leaf register, and ``lite_clk``
registers ahead of ``clk`` registers.

Sign-off timed the H-tree and the ``lite_clk`` branch almost without wire.
htree.tcl named each net after the buffer that drives it, and sign-off's
reader of its own parasitics took the nets' nodes for pins of those buffers.
Its log at ca29824 lists 615 H-tree and 336 branch nodes as pins that it
cannot find, before it stops listing at 1,000. A branch stage drives 2.39 fF in sign-off's path report, while the
extracted net holds 19.2 fF. Sign-off therefore clocked the ``lite_clk``
registers at 180 ps at FF against 336 ps for the top's registers, where the
clock stage puts them 3 ps after the top's mean. Every scan link from
``lite_clk`` into ``clk`` and ``lite_arready`` in the shift mode missed hold
by that skew, which the router, timing the wires that it extracted itself,
never saw.

The configuration bus missed setup on its wiring. Global placement had put
``u_cfgbus.rdata_q[120]`` at x = 315 um, 500 um from the pins of
``u_lane3``, and the read data, which leaves the lane 524 ps after its
clock pin, then crossed six repeaters (INVx2 to INVx6, BUFx3) to arrive at
1,270 ps against 1,158 ps. The broadcast registers stood beside the register
block at the west end, 750 um from ``u_lane3``. The top's share of a
partition path is 367 ps, which covers about 330 um.

The 53 router markers were the kit's spacing for wide metal on M8. Metal
1 um wide or more needs 1 um to a neighbour that runs beside it for 1.8 um,
and the straps, 1.6 um wide, stood 0.8 um apart.

Fix
~~~

=======  ===============================================================
commit   change
=======  ===============================================================
e0549cd  ``flow/scan_clocks.py`` stitches the top's chains by location
         within each clock net, puts the ``lite_clk`` registers last on
         their chain and the toggle last on another, and never ends a chain
         on a synchronizer's first stage (73 changes of clock net in all).
         The floorplan check holds the order.
4ade256  The toggle ends a chain without ``lite_clk`` registers. After
         them its scan input came 400 um in half a ``lite_clk`` period and
         missed setup by 6.9 ps at the clock stage.
7fecac6  The top's register of a partition output stands under its pin
         (200 cells, placed before global placement).
44a8c23  The registers of ``u_cfgbus`` stand at the centre of the five
         partitions (84 registers at x = 456 to 462 um).
06e8c81  The H-tree's nets are named apart from their buffers.
40170c5  The M8 and M9 straps of a pair stand 1 um apart.
824c0e0  ``stage-slack`` times a stage one mode and corner a session.
=======  ===============================================================

No lockup latch was inserted, because no chain passes from ``lite_clk``
into ``clk`` any more. At the clock stage the two clocks arrive within 8 ps
of each other, and whether sign-off agrees once the nets carry names of
their own is unchecked, since no routed top exists yet.

Results
~~~~~~~

On the clock stage of commit 40170c5, timed one corner a session, every
mode and corner met: setup +1.80 ps at SS, hold +14.45 ps in the functional
mode and +6.55 ps in shift at FF. The tap report gave a tap spread of 3.3 and
2.1 ps, insertion of 576.6 and 397.6 ps, and skew across the hierarchy of
89.2 and 58.7 ps at SS and FF, with the ``lite_clk`` registers at 508.9 and
357.4 ps against the top's mean of 501.0 and 352.0 ps.

=====================  =========================  ========================
figure                 ca29824, lane at 3a6518a   c951bcd, lane at de5f9a5
=====================  =========================  ========================
clock stage, setup     +3.42 ps                   +1.44 ps
clock stage, hold      +13.22 ps                  +14.55 ps
hold cells, clock      13,558 (13,369 at 5ea534c  4,759, 4.24% of cell
stage                  on the new lane views)     area
long nets on M6, M7    3,907 (5ea534c)            3,758
global route, setup    -134.4 ps                  -71.92 ps
global route, TNS      \-                         -2,319 ps
global route, hold     \-                         +6.31 ps
hold buffers, global   16,869                     7,666
route
global route           4,426 edges over the       5,841 edges over the
                       reserve, none short        reserve, none short
detailed route         53 markers                 stopped, 334,909
                                                  violations
=====================  =========================  ========================

The global-route probes, each from placement on:

============================  =========  ========  ========  =======  ========  ================
content                       setup      TNS       hold      edges    hold      detailed route,
                                                             over     buffers   first pass, left
============================  =========  ========  ========  =======  ========  ================
40170c5                       -160.58    -23,157   -0.74     5,776    1,593     not run
44a8c23                       -170.87    -33,384   +4.65     4,487    9,412     not run
3dcc188, area priced for      -51.91     -1,475    -1.20     6,802    634       1,029,958,
a core with room                                                                506,527
c951bcd                       -71.92     -2,319    +6.31     5,841    7,666     547,898, 334,909
c951bcd, placement as at      -212.23    -77,751   -14.92    7,059    8,736     451,014, 296,489
5ea534c
c951bcd, chains by location   -33.64     -710.0    -2.58     4,607    936       666,307, 58,502
c951bcd, grid as at ca29824   -63.73     \-        \-        5,711    \-        1,106,266,
                                                                                519,321
the same, H-tree nets named   -63.73     \-        \-        5,711    \-        1,106,266,
as their buffers                                                                519,321
5ea534c (main)                -80.00     -3,021    -0.62     5,116    \-        428,773, 23,030
============================  =========  ========  ========  =======  ========  ================

With the configuration bus's registers in the middle, its worst path at
global route was ``u_cfgbus.rdata_q[19]`` to ``u_cfgbus.rdata[19]`` at
-51.5 ps. Without the placement of commits 7fecac6 and 44a8c23 the bus
missed by 212 ps there. The path from ``u_cfgbus.rdata_q`` to
``u_cfgbus.rdata`` lies between two registers of the top and needs no RTL
change. The worst paths left are the allocator's outputs into the memory
ports' queues, which rest on its clock-stage views, and ``u_mem0.r_data``
and ``u_mem1.r_data`` into the lanes, each register driving three
partitions up to 350 um apart.

Repair with area priced for a core with room (commit 3dcc188, taken back
at c951bcd) closed most of the setup at global route, but it left 5,495
nets for the M6 and M7 rule instead of 3,758, and detailed routing gave up
after its first pass.

Failed and not checked
~~~~~~~~~~~~~~~~~~~~~~

Detailed routing failed in every run of this pass: the router stopped
after two or three rounds with 58,502 to 506,527 violations, mostly shorts
and cut spacing on M6 and V6 in the south band between y = 20 and 50 um,
where it reported some 80,000 nets that it could not part. It failed with
the chains by location, with the placement of commit 5ea534c, with the grid
as at ca29824 and with the H-tree's old net names alike, and the last two
left exactly the same violations. The flow of commit 5ea534c, which routed
the top at ca29824 to 53 markers, stopped the same way on these views: its
first call rested at 285,649 violations and its second at 23,030 after
three rounds. The cause therefore lies in the partitions' views, taken
afresh from the lane routed at de5f9a5 and the allocator's present clock
stage, and not in this pass's changes. There is therefore no
routed top, GDS, routed picture or sign-off slack of this pass, and the
hold-buffer share of the routed top was not measured. The scan shift
simulation of all 44 chains (4,403 shifts, 0 faults) and the floorplan
check passed on the placed top of commit 6b956fc, and the equivalence
checker proved that placed netlist equal to the RTL. The sign-off command's
early checks and its slack group were not run in this pass.

Routing on the routed allocator
-------------------------------

The top was built again (``make gds-ccc_top THREADS=4``) on the lane routed
at de5f9a5 and the allocator routed at bd41758, with the top's flow of
commit 5ea534c. Global route passed with 5,687 gcell edges over the reserve
by 6,312 tracks and none short, at -263.0 ps of setup and +6.5 ps of hold.
Detailed routing stopped after three rounds at 69,950 violations, and the
extraction refused the layout. Of these, 13,515 are shorts on M6, 4,759 shorts
on M7, 6,299 cut-spacing faults on V6 and 14,301 end-of-line faults on M6, and
68,253 of all the violations lie between y = 12 and 56 um, most under
lanes 1 and 2 and the ends of the allocator.

Each net of a violation on M6, M7 or V6 was followed through the buffers
that repair put on it to the cells and pins that it joins. Of the 80,055
counts on the 3,000 nets with the most, 34,544 lie on nets between the
allocator and a memory port (its write data, addresses and read data) and
27,672 on the read data of ``u_mem0`` or ``u_mem1``, which reaches two
lanes and the allocator. The configuration bus and the lanes' own channels
make up most of the rest. These are the nets whose order changed since the
route of commit ca29824: the allocator's pins give bit i of all eight
64-bit words side by side (commit 745ac4d), while the lanes keep each word
whole, so every such bus must be reordered in the band, on the two layers
that the long-net rule leaves it.

Both orders were tried inside the allocator (record Allocator congestion).
Each port's data on its own side of ``clk`` stopped its global routing,
and the natural order of the lanes left it 6,789 tracks over and shorts in
detailed routing. The allocator keeps the interleaved order, and the top
reorders the buses.

Fix
~~~

The long-net rule is off (``LONG_NET_SPAN`` longer than the die), so that
the buses may take every layer from M2 to M7. The top was built so at commit
6e0b1f9 on the lane routed at de5f9a5 and the allocator routed at 8da0a6c
(``make gds-ccc_top THREADS=4``), with the chains by clock net and the
registers of partition outputs under their pins.

=========================  ===================  ====================
figure                     flow of 5ea534c,     rule off (6e0b1f9)
                           rule at 80 um
=========================  ===================  ====================
clock stage, setup / hold  \-                   +6.24 / +15.00 ps
hold cells, clock stage    13,252               4,930 (4.45%)
global route, overflow     6,312 tracks, none   7,071 tracks, none
                           short                short
global route, setup        -263.0 ps            -146.3 ps
hold buffers, global       12,508               14,018
route
detailed routing           stopped, 69,950      0 router markers
routed setup, SS           \-                   +12.00 ps, TNS 0
routed hold                \-                   +6.26 ps
hold cells, routed         \-                   18,948 (13.78%)
wiring and antenna faults  \-                   0 and 0
=========================  ===================  ====================

The left column is the run above. With the flow of this commit and the
rule at 80 um (commit c951bcd), detailed routing had stopped at 334,909
violations. Detailed routing took 15 minutes. The routed netlist is proved equal to the
RTL (``make routed-equivalence-ccc_top``), and the routed gate finds no
marker, fault or negative slack. The GDS holds the routed partitions'
layouts (``make gds-ccc_top``), and the routed picture is
``runs/pictures/ccc_top_routed.png``. The hold cells take 13.78% of the
top's cell area against the limit of 7%: global routing added 13,617 hold
buffers in one pass. The skew figures of the routed report count the
divider's toggle, which is clocked at the root, as a register.

The tap report of this clock stage (``make -f flow/level.mk LEVEL=ccc_top
taps``), now on both partitions' routed views:

======================================  =====  =====  =====
figure                                  SS     FF     limit
======================================  =====  =====  =====
tap spread                              3.4    2.5    20
insertion, every register               575.1  400.3  650
insertion, divided clock                513.9  355.4  760
skew across the hierarchy               103.3  79.0   120
partition skew, ``ccc_alloc``           15.1   15.3   60
partition skew, ``ccc_lane``            15.8   15.7   60
port registers, top                     15.8   18.7   30
port registers, ``ccc_alloc``           10.4   9.7    30
port registers, ``ccc_lane``            7.2    5.8    30
======================================  =====  =====  =====

Sign-off's slack group on this routed top (``signoff run
signoff/ccc_top.toml --only slack -j 4``, 1,536 s, excerpt
``runs/signoff/ccc_top_6e0b1f9_slack.txt``) found setup met in every mode
and corner (+8.5 ps), and three misses:

=====================  ========  ==============================================
item                   slack     where
=====================  ========  ==============================================
hold, func and shift,  -0.4 ps   ``u_alloc/cfg_rdata[11]`` to
FF                               ``u_cfgbus.rdata_q[139]``, one endpoint
minimum period, SS     -17.3 ps  ``u_alloc/clk``, the allocator's own setup
                                 miss in its routed timing view
=====================  ========  ==============================================

The misses of the earlier routed top (setup -137.1 ps, hold -67.8 ps at the
scan links between the clocks, output hold at ``lite_arready``) are gone.
Not run on this top: the other groups of a whole sign-off (DRC, LVS, IR,
power, clocks and the rest), and CI does not route it.
