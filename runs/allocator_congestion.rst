Allocator congestion
====================

The allocator routes to GDS with no router marker since its memories
stand in blocks along the north edge (section Memories along the north
edge, commit bd41758 onwards). Until then it did not route. Its clock stage
completed, and the first global route of ``make route-ccc_alloc THREADS=6`` at commit 07b4937 stopped
because global routing finished with congestion. The router
estimated that 60% of the die needs more tracks than detailed routing can use,
up to 728% near (69.5, 57.0) um, with 40,575 gcell edges short of free
tracks; it named the area from x = 67.8 to 110.0 um, which 7,019 nets must
cross where it counts 4,214 tracks. Worst slack after the clock stage was
-68.19 ps and hold -13.16 ps.

Reading the congestion report
-----------------------------

The congestion report of that run, binned by 10 um, puts almost all the
overflow on horizontal edges (74,614 horizontal against 12,662 vertical
track overflows). In the allocator only M4 and part of M2 run east and west,
and the memories block M1 to M4 (their LEF obstructions), so a net can cross
a row of memories only on M5, which runs north and south. The overflow sat
in three places:

- the 16 um band under the free stacks at x = 30 to 140 um, which held the
  registers of the 1,288 write-request pins of both memory ports on the south
  edge (up to 2,530 overflows in one bin);
- the 9.6 um gap between the two rows of pointer-cache memories and the
  2 um strip above the upper row, at the x of each pair of memories;
- the channels beside the inner pairs of memories, at x = 60 to 70 and
  110 to 120 um, between the stacks and the lower row of the pointer cache.

The two 512-bit read-data buses of the memory ports entered on the west and
east edges, so their bits crossed the allocator on M4 to the stacks' line
registers and the pointer cache.

Probes
------

Each probe placed the allocator with one change (``make place-ccc_alloc``
with the setting on the command line, in a separate checkout) and ran global
routing on the placed database with congestion allowed, counting the
overflowing tracks of the congestion report. Probes start from commit
07b4937.

===============================================  ==========  ========  ===========================
change                                           horizontal  vertical  router's summary
===============================================  ==========  ========  ===========================
none                                             76,557      11,644    58% of the die, up to 697%
stacks 40 um above the south edge                69,695      9,742     48%, up to 941%
placement density 0.62 (from 0.70)               75,578      10,369    54%, up to 797%
read data on the south edge                      62,307      9,911     48%, up to 591%
read data south, stacks at 40 um                 54,695      8,361     42%, up to 392%
the same, rows of the pointer cache 25 um apart  57,845      14,193    47%, up to 976%
the same as the fifth, routability-driven flag   54,695      8,361     no change: the placer
                                                                       already runs that way
===============================================  ==========  ========  ===========================

Commit d3cdbf7 keeps the fifth: both ports' read data on the south edge and
the stacks 40 um up. The overflow is 29% lower, and still far from zero.

Commit b2a5f42 then packs every register that a port drives alone, or that
drives a port alone, beside its pin (3,927 cells in the allocator), which
brought the placed worst slack from -50.71 ps to -14.07 ps. The same probe on
that placement gave 71,964 horizontal and 32,659 vertical overflows (39% of
the die, up to 418%): the registers now crowd the edges where the pins are.
The change stays, since the allocator does not route either way and its
port paths need it; the structure below has to make room for both.

Cause and next fix
------------------

The allocator has 90,300 cells against the plan's estimate of 45,000, at the
plan's 63% utilization, on four routing layers of which one runs east and
west over most of its width. The free stacks alone hold 8,152 of its 20,210
flops: each class's 512-bit line register (4,488 flops under
``u_stacks.g_line``) and the class state (3,664 under ``u_stacks.g_class``),
with eight-way selection onto each port's 512-bit write data and fan-out of
each port's read data to every line. No placement setting removes a demand
of that size. The next fix is in the free stacks' structure (fewer or
narrower line registers, or lines that meet the ports through one shared
register), checked at global route before the bench is run again, and then
the floorplan of the stacks against the write-request pins. Until the
allocator routes, the top is built on the allocator's views from its clock
stage (``ABSTRACT_FROM_ccc_alloc=cts``), whose figures are estimates.

Columns and data pins side by side
----------------------------------

The congestion report of commit b2a5f42 put the horizontal overflow in the
south band and in the gaps between the pointer cache's rows. Two causes were
read from the pins and the placement:

- each port's write and read data took its own 31 um of the south edge
  (``mem0_wr_data`` at x = 10 to 42 um, ``mem0_r_data`` at 47 to 78 um,
  ``mem1`` at 94 to 165 um), while the free stacks join bit i of both ports:
  the spill register drives bit i of both write buses and the line registers
  take bit i of either read bus, so 1,024 nets ran 85 um east and west in
  the band;
- the two rows of memories across the middle left only the 9.6 um gap
  between them and the band under them for every east-west route.

The placer also reported a minimum feasible density of 0.75 against the
plan's 63%, because rows stop at the memories' halos.

Each probe below synthesized and placed the allocator (``make
place-ccc_alloc THREADS=4``) and ran the same global-route probe on the
placed database. Overflows are tracks over the router's adjusted capacity,
summed from its congestion report; WNS is the placed worst slack at SS.

==================================================  ==========  ========  ========
change, cumulative unless marked                    horizontal  vertical  WNS (ps)
==================================================  ==========  ========  ========
commit b2a5f42                                      71,964      32,659    -14.07
four line registers instead of eight                81,592      32,960    -85.58
data pins bit by bit, both ports side by side       47,699      7,292     -21.63
pointer cache in edge columns, stacks at the north  32,054      18,080    -5.52
the same, stacks in two rows, channels 28 um        49,938      42,454    -89.72
  (not kept)
the same, one stack row, channels 20 um (not kept)  46,464      23,946    -46.70
channels 14 um, inner columns facing the middle     29,564      13,090    -25.61
data words in stack-macro order                     24,709      7,750     -6.67
each column broken by 5.4 um                        25,209      5,596     +1.60
  (commit 0c8a45e)
halos 2 um and 1.08 um (not kept)                   33,795      17,791    +2.05
two line registers (not kept)                       28,775      10,450    -36.49
==================================================  ==========  ========  ========

Four line registers cut 7,824 cells (90,300 to 82,476) and 2,248
flip-flops, and the bench's figures did not change (``signoff run
signoff/ccc_alloc.toml --only bench``: lane rate 96.8%, port rate 100%, fill
hit 9 cycles). Alone it did not lower the overflow, since the outline
shrank with the cell area. Two line registers gave no clear gain over four,
and the probes differ by some thousands of tracks between neighbouring
placements, so only changes well beyond that were kept. A halo of 10.8 um
in each column left the lane pins 13.2 um of the west edge, too little for
149 pins on M4.

Probes from commit 0c8a45e, one change each, none kept:

==================================================  ==========  ========  ========
change                                              horizontal  vertical  WNS (ps)
==================================================  ==========  ========  ========
each bank a 2 x 2 block, pins facing its channel    27,837      5,139     +6.52
port registers of the lane channels not packed      30,802      14,435    +6.08
columns broken by 38 um, lane pins in the break     35,763      34,744    -39.68
stack row 30 um above the south edge                47,033      8,597     -13.48
pointer cache in two rows back to back at the       50,489      43,216    -48.12
  north edge, stacks under them
utilization 55% (a probe of the area only)          14,503      2,741     +0.72
==================================================  ==========  ========  ========

The last row is no change of target: it asks whether more area alone would
let the allocator route at its present wiring, and at 55% 18% of the die
still asks for more than detailed routing can fill, with 3,797 gcell edges
short of free tracks. The router's layer summary of commit 0c8a45e puts the
allocator's demand at 70% of its derated tracks (M3 and M4 at 76% and
77%), against 52% on the lane (M4 at 68%), so the allocator needs about a
quarter less wire, which only its RTL can give. By half-perimeter length
of the nets that reach each unit's named registers, the largest users are
the pointer cache's banks and miss units, the free stacks' class units, the
memory ports and the window's macros.

The allocator still does not route: 39% of the die asks for more than
detailed routing can fill, with 6,900 gcell edges short of free tracks. The
same probe on the routed lane's placement counts 5,924 horizontal and 819
vertical tracks over adjusted capacity with every edge still holding free
tracks, which gives the scale of what routes. What remains lies where the
lane channels enter below the west and east columns (x = 10 to 40 um and
120 to 150 um, y below 45 um) and in the bank channels. Bit columns under
the data pins do not yet carry the pointer table's 64-bit entries, which
are selected out of and spread into the 512-bit beats across the whole
edge. Not checked: mutants and coverage of the four-line RTL (CI runs
them), and the probes' effect on the top, whose view of the allocator's pins
changes.

Way selects of the pointer cache
--------------------------------

Half-perimeter wire of the placed nets, shared out to the units whose
registers and cells each net joins, put the pointer cache's banks first at
the placement of commit 60a5f8b: 247,000 um of 944,000, against 124,000 um
for the memory ports and 133,000 um for the free stacks' class units. The
1,260 nets at the sixteen macros' pins averaged 82 um, because each bank's
compare logic stood near the middle, with most registers of banks 0 and 1
at x = 83 to 122 um against their macros at x = 1 to 32 um. Every bit of
read data passed a bypass mux in its way and fed three four-way selects
(the hit, the victim way and the drain walk's dirty way), and 319 of those
nets ran more than 50 um east or west, across the inner columns, where the
horizontal overflow was highest.

The victim and drain entries are never needed together, since a drain step
installs nothing, so commit dfa7599 takes them through one select. The two
bypass registers now feed the selects directly, so only the tag, type and
flags of each way pass a bypass mux, and an answer's ERROR and TYPE checks are
formed in each way ahead of the hit select. A first form with a single
select for all three entries gave about the same overflow, but its select
waited for the hit, and the placed worst slack fell to -46.02 ps on
``found_status`` and -41.71 ps on ``mem0_ar_addr``.

A second change, not kept, moved every table read to ``m0`` and every
victim write to ``m1``, so that one 64-bit entry is selected out of one read
beat and spread into one write beat. The horizontal overflow at the
south-west corner (x = 20 to 50 um, y below 40 um) rose from 2,400 to
10,300 tracks, most likely because the single read pick, which gathers the
queue pairs of all sixteen miss entries, was placed beside ``m0``'s
control there.

Each probe placed the allocator (``make place-ccc_alloc THREADS=4``) and ran
global routing on the placed database with congestion allowed, as before.
Overflows are tracks over the router's adjusted capacity, short the gcell
edges with no free track, crowded the share of the die that the router finds
beyond what detailed routing can fill, and WNS the placed worst slack at SS.

====================================  ========  ==========  ========  =====  =======  ========
change                                commit    horizontal  vertical  short  crowded  WNS (ps)
====================================  ========  ==========  ========  =====  =======  ========
none                                  60a5f8b   24,820      5,654     7,205  39%      +8.12
one select for all, not kept          (tree)    14,159      4,960     1,660  31%      -46.02
hit select, one for victim, drain     dfa7599   15,144      3,483     1,838  27%      -21.13
the same, select loop reversed        (tree)    16,799      4,329     806    31%      -55.31
table by port kind, not kept          (tree)    26,108      7,041     5,287  28%      +6.90
stacks on ``m0`` alone, not kept      (tree)    21,653      8,220     1,179  38%      -25.60
clock gates, not kept                 (tree)    20,436      7,046     1,790  33%      -33.20
lookup spare without the port valid   4fa4e33   18,104      4,320     674    30%      -15.67
====================================  ========  ==========  ========  =====  =======  ========

For commit dfa7599 the router finds 27% of the die asking for more than
detailed routing can fill, up to 204% near (25.1, 132.2) um, with 1,838
gcell edges short of free tracks, against 39%, up to 212%, and 7,205 edges
before.

The fourth row is a check of the noise: the hit select's loop runs from
the last way down, which changes the netlist and not the function. It moved
the overflow by 2,500 tracks and halved the short edges, so differences
below about 3,000 tracks are not read as effects. The same content places
and probes identically.

The worst placed paths of commit dfa7599 were the lane inputs into the
lookup queues (``lane0_lookup_valid`` to ``spare_qp``, 7 cells), at -55 ps in
the noise check. The spare register's enable waited for the port's valid,
which arrives 625 ps into the cycle and then fanned out to 32 enable muxes.
Commit 4fa4e33 loads the spare whenever it holds nothing that must stay,
whether or not a lookup arrives, so the valid steers no enable. The lookup
inputs then came out at +0.19 ps and above, and the placed TNS went from
-507.6 to -38.8 ps. What is left is the class units' window count, an
adder chain of 21 cells (``complete_class`` to ``window_count``, -15.67 ps).

The bench passed on every kept change with unchanged figures (``signoff run
signoff/ccc_alloc.toml --only design,bench`` at commits 66668d4 and
4fa4e33: lane rate 96.8%, slow lane rate 81.6%, port rate 100%, fill hit 9
edges), and so did the unit benches of the allocator and the free stacks.
Synthesis gives 83,649 cells (19,046 um2) at commit dfa7599 and 84,049
(19,037 um2) at 4fa4e33, against 82,476 (18,887 um2) before.

The overflow of commit dfa7599, shared out to the nets that the router
names at each crowded gcell edge, falls on the class units (3,800 tracks),
the memory ports (3,400), the banks (3,300) and the lanes' update queues
(2,700). Two places hold most of it. The south band below the inner columns
(x = 110 to 160 um, y below 45 um) carries 6,300, from the class units'
head entries, the memory ports' write registers and the update port
registers of lanes 2 and 3. The inner columns (x = 20 to 30 and 130 to
150 um) carry about 5,000 horizontal tracks. The placer fills the channels
between the outer and inner columns with cells of other units, such as the
update queue of lane 1 at x = 18 um, whose nets then cross an inner column.
Keeping those channels for the outer banks' own logic is a placement step
and was not tried here. At commit 4fa4e33 the same units lead, and the
crowded corner of the south band is the south-west one (x = 20 to 50 um,
8,500 tracks).

Two more changes were probed and not kept. Moving every stack read and
write to ``m0`` removed the port choice of the line registers and half of
the spill register's loads, but the middle of the south band (x = 50 to
110 um) then filled, and the overflow rose to 29,873 tracks. Clock gates on
the line, spill, update-queue and quarantine registers, through the
project's clock-gate wrapper with its test enable on ``scan_en``, removed
8,054 cells (75,595) and 3.4% of the area, but the outline shrank with the
area and the overflow rose to 27,482 tracks. The bench could not run on that
form, since the allocator's design sources do not yet list the clock gate
cell's model. The clock gating that the requirements ask for therefore
still waits.

The placement also leaves some port registers far from their pins. The
packing beside the pins takes an input port whose only load is a register,
but the first timing-driven global placement has by then put a buffer
between some pins and their registers, so those are skipped: at commit
4fa4e33 3,554 cells were packed, and the update port registers of lanes 0
and 1 stood at x = 90 to 120 um, about 100 um from their pins on the west
edge. Looking through one buffer, as the packing already does for outputs,
packed 4,034 cells and gave a placed WNS of -4.97 ps (TNS -4.97 ps), with
19,733 horizontal and 4,445 vertical tracks over capacity and 1,790 short
edges, which is within the noise. The packing is shared by every level, so
that change was left out of this branch, to be made and checked on all
three levels at once.

Not checked: detailed routing, since the probe stays short of the lane's
routable level; equivalence, coverage and gate simulation of the new bank
and lookup-queue logic; the top's view of the allocator, which was not
rebuilt.

Channels and data pins
----------------------

At commit 4fa4e33 the channels between the outer and inner bank columns
(x = 9.4 to 23.4 um and 146.3 to 160.3 um) held cells of other units, and
their nets crossed the inner columns, which leave no horizontal track. The
first idea was to fence each bank's logic into the channel that its
memories' pins face. The netlist is flat, so only registers and memories
carry a bank's name. Every other cell was given the bank of all the named
cells and ports that its nets reach, ring by ring, which gave 2,787 to 3,451
cells (487 to 564 um2) a bank. Each such group, however, has 1,408 to 1,785
nets to the rest of the allocator, against 373 to 454 at its memories'
pins. Fenced into the channels, those nets crossed the inner columns and
ran the length of the channels, the overflow more than tripled and the
banks' own paths lost up to 327 ps. A fence of only the cells within two
rings of the outer banks' memories (1,197 and 1,121 cells) still had more
nets to the rest (460 and 611) than the memory pins, and was worse too.

The outer channels therefore stay empty in global placement, by a soft
placement blockage over each. The outer banks' logic is placed in the
middle with the rest, and the channels carry the outer memories' wires to
the break in the inner column and under its foot. The short edges fell
from 674 to 20. The blockage is made by ``flow/keepouts.tcl``, which the
global placement script sources only where a level names the units beside
whose memories a channel is kept (``KEEPOUT_UNITS``, with
``KEEPOUT_WIDTH``). Only the allocator sets them, and the lane's global
placement, run again with the changed scripts, gave the same layout.

The packing of port registers looks through one buffer before an input's
register where a level sets ``PORT_REGISTER_THROUGH``, which only the
allocator does. On top of the blockages it packed 3,835 cells (3,554 at
commit 4fa4e33), and took 4,000 horizontal and 1,500 vertical tracks off
the overflow.

The overflow of that placement, shared out as before, fell on the banks'
memory pins (4,500 tracks, at the break and foot of each inner column) and,
in the south band, on the memory ports' write and read data registers
(3,600). There, each of the 128 bits of the pointer table's two write
entries drove one AND-OR gate in each of the eight words, from x = 38 to
137 um, and the table's read pick gathered each bit from eight words as far
apart. The table's format puts an entry in any word of its beat, so this was
cut in the pin order rather than in the RTL. Bit i of the eight words now
stand side by side (words 0, 4, 1, 5, 2, 6, 3, 7, in the order of the stack
macros), bits 0 to 31 west of ``clk`` and 32 to 63 east of it. The stacks'
paths to their macros now fan out along the edge instead, but they run
through the open middle rather than the band. No RTL change was made.

Each probe placed the allocator and ran the same global-route probe, as in
the section above. Crowded is the share of the die that the router finds
beyond what detailed routing can fill.

==========================================  ========  ==========  ========  ======  =======  ========
change, cumulative unless marked            commit    horizontal  vertical  short   crowded  WNS (ps)
==========================================  ========  ==========  ========  ======  =======  ========
none                                        4fa4e33   18,104      4,320     674     30%      -15.67
each bank fenced, not kept                  (tree)    72,130      21,653    21,678  53%      -327.16
soft blockages in the outer channels        d7a6fa6   17,695      8,698     20      44%      -0.10
packing through one buffer                  db077a4   13,685      7,179     16      43%      -6.92
two rings of outer banks fenced, not kept   (tree)    29,282      10,302    4,622   43%      -207.75
bit i of the eight words side by side       745ac4d   8,471       3,708     0       37%      -22.15
==========================================  ========  ==========  ========  ======  =======  ========

The whole-bank fences held each bank's cells, found as above, in a 14 um
strip on its memories' side. The two-ring fences held the outer banks'
cells within two rings of their memories in the outer channels, with no
blockage.

The placed TNS at commit 745ac4d is -308.0 ps. Its worst paths run from way
2 of bank 0, in the west column, through the hit compare to the read
address register of ``m0`` (``mem0_ar_addr``, 14 cells) and to
``found_class``.

Two other forms failed before the probe. A partial blockage, which lets
cells fill 40% of the channels, stopped detailed placement, whose check
counts the fixed tap cells under a blockage that is not soft. A column break
of 10.8 um left the lane pins 13.2 um of the west edge, as before.

The floorplan check reported scan chain 6 broken after 883 flops at the
first placement with the new pins. Repair had put a clock inverter
(``CKINVDCx20``) after the bank's ``write_row[5]``, which also feeds the
next flop's scan input, and the check followed plain inverters only. It now
follows clock inverters too, and the chains pass (8 chains of 2,240 to
2,246 flops).

Routing at commit 745ac4d
-------------------------

With no short edge left and the placed WNS near -20 ps, the allocator was
routed (``make gds-ccc_alloc THREADS=4``). The clock stage ended at -40.44 ps
setup (TNS -1,494.4 ps) and -38.40 ps hold at SS, with 457 hold buffers and
about 1,600 input-port endpoints still short of hold, whose registers see
the clock up to 68 ps after the mean arrival and whose rows were full.

Global routing then stopped on congestion: 40% of the die crowded, up to
143% near (136.8, 34.2) um, and two gcell edges without a free track. The
router counted 2,901 nets that must cross the sides of the area between the
inner columns (x = 23.9 to 138.5 um) against 2,572 tracks. Only the break of
each inner column and the band under its foot let a net cross it, and those
nets are the outer banks' memory wires, the lane ports and the cells placed
under the columns.

A second run, not kept, left detailed routing 20% of each layer instead of
25% (``ROUTE_ADJUSTMENT`` 0.20). Global routing then passed, and after its
repairs three edges were short again. Its setup slack was -212.81 ps (TNS
-6,706 ps), from one long net on the paths from ``u_quarantine.reading``
to every bank's ``compare_op`` (an ``OA22x2`` driving 41.6 fF), and hold
-49.20 ps at SS. Detailed routing went from 62,530 violations after its
first pass to 4,825 when it stopped, and the extraction then refused the
layout for 1,258 opens and touching nets.

Most of the violations were end-of-line keep-out and spacing faults on M4
and M2 (2,893), shorts on M2 and M4 (759) and cut spacing on V3 and V4
(378). The router's report places them as follows.

=====================================  =====================  ==========
place                                  x, y (um)              violations
=====================================  =====================  ==========
foot of the east inner column          120 to 160, below 40   2,682
foot of the west inner column          20 to 40, below 40     1,096
break of the west inner column         20 to 40, 100 to 120   589
elsewhere                                                     458
=====================================  =====================  ==========

The violations lie where the global router found the crossing short, so the
column floorplan, not the router's settings, sets the limit. As a probe only,
placing and probing with M6 as a routing layer (``MAX_ROUTING_LAYER=M6``),
which runs east and west over the memories, left 89 horizontal and 71
vertical tracks over capacity with every edge holding free tracks, and a
placed WNS of +9.01 ps. Partitions keep M6 and M7 for the top's wires and
H-tree, so that is a change of the layer budget between the levels.

The same placement was routed as a trial, not kept. Global routing passed
with 880 tracks over capacity and every edge holding free tracks, at
-45.55 ps setup (TNS -1,770 ps) and -39.40 ps hold. Detailed routing went
from 32,357 violations after its first pass to 3,545, and stopped there
because it judged that the layout would not close. Most were spacing and
end-of-line faults on M4 (2,851), along the pin faces of bank 0's column
(x = 0 to 20 um, 1,915) and bank 2's (x = 120 to 140 um, 1,262), and the
extraction refused the layout for 285 faults. Why the pins of those two
columns and not the other two were hard to reach was not found.

Hold is short at every stage of these runs (-36 to -49 ps). The
input-port registers whose clock comes late need hold cells beside them,
and the allocator's packing leaves no room for them (the lane keeps twice
a register's width for each). Not checked: the bench and equivalence, since
no RTL changed; the top's view of the allocator, whose south pins are now
in another order; a noise check of the interleaved pins' probe.

Memories along the north edge
-----------------------------

Every trial of the column floorplan failed where nets had to cross a
column from east to west, at its foot and its break, and over a column
only M5 runs, north and south. A memory row along the north edge turns
that crossing into a vertical one, which M5 can carry over the memories,
so the memories were moved to the north edge in blocks whose channels open
to the south. Each probe placed the allocator and ran the global-route
probe of the earlier sections. All but the first row are commit 5ea534c
with the change in the working tree.

==============================================  ==========  ========  ======  =======  ========
floorplan                                       horizontal  vertical  short   crowded  WNS (ps)
==============================================  ==========  ========  ======  =======  ========
columns, at commit 745ac4d                      8,471       3,708     0       37%      -22.15
banks 0 and 3 in edge columns, banks 1 and 2    4,990       15,897    21      18%      +7.47
as two columns of two, stacks between them
five blocks of two columns of two, 13.3 um      2,300       4,496     486     6%       -9.74
channels
bank channels 10 um, stacks' channel 26.6 um,   12,964      24,510    2,418   23%      -39.20
room for hold cells
bank channels 11.5 um, stacks' channel 20.6 um  15,320      16,668    6,322   20%      -100.16
five blocks, stacks' channel kept free, room    491         29        0       \-       +11.12
for hold cells
the same, every bank's channel kept free too    866         63        0       \-       +13.08
==============================================  ==========  ========  ======  =======  ========

In the first form the channel between bank 0 and bank 1 held the pins of
four ways of two banks, so each bank's read data had to leave its channel
before the ways could be selected, and the mouths of the channels
overflowed. With a bank's four ways facing one channel the bank's own
logic stands there and the banks' channels showed no overflow. The stacks'
channel then overflowed at its mouth (up to 30 wires on a gcell edge with
capacity for 21). A wider stacks' channel made it worse, because the placer
filled the extra room with the stacks' line registers, whose wires to the
memory ports' data pins then left the channel too. Kept free of cells, the
channel carries only the 556 signal pins of the stack macros, and the probe found
every gcell edge with free tracks.

The room for hold cells beside the input registers (twice a register's
width, as in the lane) needs up to 43 rows on the south edge. The packing of
port registers had stopped at 40, and at the east end a register wider than
twice its distance to the edge found no row at all. The packing now goes up
to 80 rows in the allocator, and no register starts further east than the
row allows. The lane's global placement with the changed script is the same
to the byte.

Pin faces and the router
~~~~~~~~~~~~~~~~~~~~~~~~

The first route of the new floorplan reached 65 router markers and stopped
at extraction on a short. All 65 lay on M4 at the pin faces of three of the
ten columns of ways (x = 9.44, 52.81 and 116.52 um), where signal wires met
the ends of the memories' own M4 supply pins. For each face, the distance
from the face outward to the first M5 track was 40, 36 and 46 nm there,
and 0 to 30 nm at the seven faces without markers. The same split holds for
the two columns with faults in the M6 trial above (40 and 42 nm) and the two
without (4 and 30 nm). Each column now moves into its channel by whole sites
until an M5 track lies within 16 nm of its pin face (at most 4 sites).

Routing at commit bd41758
~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds-ccc_alloc`` (6 threads) then routed the allocator to GDS.

======================  ============  ============  ============  ============
figure                  placed        clock stage   global route  routed
======================  ============  ============  ============  ============
setup WNS, SS           +11.97 ps     -11.92 ps     -11.44 ps     -28.47 ps
setup TNS               \-            -237.1 ps     -58.8 ps      -169.1 ps
hold WNS                \-            -34.94 ps     -22.87 ps     -7.92 ps
hold cells              \-            1.97%         \-            3.10%
tracks over capacity    \-            \-            518, none     \-
                                                    short
router markers          \-            \-            \-            0
======================  ============  ============  ============  ============

Detailed routing went from 29,693 violations after its first pass to none,
and the ECO stage moved 45 buffers to the low threshold. The check of the
wiring counts 9 loops. The clock skew of the routed allocator is 43.4 ps at
SS (60 ps allowed). The worst setup path runs from way 3 of bank 1, whose
clock comes 72 ps after the capturing register's, through a long net that a
BUFx2 drives (32 fF, 139 ps of slew) to ``write_data[29]`` of the bank.
Most of the rest are inputs of lane 3's lookup channel on the east edge
(-17 ps), and the hold misses are inputs of lanes 2 and 3 too (-7.92 ps).

The whole sign-off of that layout (``signoff run signoff/ccc_alloc.toml -j 8
--record``) passed LVS, DRC, routing, equivalence, gate-level simulation,
the bench, coverage, mutants, power and the electrical limits, and failed
three groups before it was stopped in its timing audit:

=========  ==================================================================
group      miss
=========  ==================================================================
slack      setup -17.8 ps at SS (18 endpoints), the path above; hold -8.7 ps
           at FF in both modes (4 endpoints), inputs of lane 2's lookup
           channel to their spare registers
ir         1.39% on VDD and 1.33% on VSS (limit 1%), at a clock buffer in
           bank 0's channel, 14.3 um from the west edge and 4 um below the
           north edge
structure  the write responses' ID bits 5:3 unread
=========  ==================================================================

The channels' rows are 5.1 um long between the memories' halos, and at a
strap pitch of 5.4 um bank 0's rows had one strap pair, 4 um from the row's
east end. The straps now stand 4.32 um apart as in the lane, M5 pins move
off them as in the lane, and the ECO stage may move any cell of a missing
path one threshold faster (``ECO_CELLS``). The allocator's own write IDs
carry a victim index or a size class in bits 2:0 and zeros above, so the
unread ID bits are listed in the sign-off configuration with that reason.

Two trials of the south pins were routed and not kept. With each port's data
on its own side of ``clk``, which would shorten the top's wires, global
routing stopped: 3,380 nets had to cross the allocator's middle, where the
router counts 2,883 tracks, since the stacks' line registers take bit i of
either port. With the data bits in their natural order (word by word), as
the lanes have them, global routing left 5,381 gcell edges over capacity by
6,789 tracks and setup at -68.5 ps, and detailed routing left shorts that the
extraction refused.

Routing at commits 6b6738f and 8da0a6c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole sign-off at 6b6738f passed the IR group on VDD and read 1.12% on VSS
at a clock buffer in bank 0's channel (18.0, 143.6 um), and was stopped in
its timing audit after its other groups. At the offset of 0.7 um the rows of
bank 0's channel ended 4.05 um past their only VSS strap. The offset of
1.468 um, the best for the five bank channels at this pitch, leaves at most
3.26 um, and sign-off's IR group on that layout (``--only ir``) read 0.74%
on VDD and 0.69% on VSS.

=========================  ==============  ==============
figure                     6b6738f         8da0a6c
=========================  ==============  ==============
setup WNS, SS (flow)       -11.29 ps       -17.30 ps
setup TNS (flow)           -136.4 ps       -148.3 ps
hold WNS (flow)            -2.42 ps        -4.76 ps
hold cells                 3.29%           3.15%
clock skew, SS             25.3 ps         17.5 ps
cells moved by the ECO     34              102
router markers             0               0
wiring loops               2               3
sign-off setup, SS         -10.5 ps        -15.3 ps
sign-off hold, FF          -1.4 ps         -3.4 ps
sign-off IR, VDD / VSS     pass / 1.12%    0.74% / 0.69%
=========================  ==============  ==============

The whole sign-off at 8da0a6c (``signoff run signoff/ccc_alloc.toml -j 8
--record``, 4,262 s, excerpt ``runs/signoff/ccc_alloc_8da0a6c.txt``) ends
in SIGNOFF FAIL. Its 22 passing groups include LVS, DRC, routing, IR drop,
equivalence, RTL match, gate-level simulation, the bench, coverage, mutants
and power (183.6 mW). The slack group misses setup by 15.3 ps on 13
endpoints and hold by 3.4 ps on 7, all inputs of the lanes' lookup
channels, which each load a head and a spare register through their
enables, so that the port-register packing leaves them where global
placement put them. The groups clocks, constrained, exceptions and SDC rest
on the command's timing audit, which visits each of the 3,210 ports twice
and had not finished after the time-out of 60 minutes. The configuration now
sets ``patience = 6``, and those groups have not been run again. They are
not listed in ``signoff/pending``: the command's early run in CI passes the
same groups on the placed design, and a pending row with nothing under it
fails that run.

Lookup inputs with their muxes
------------------------------

Each bit of a lane's lookup channel reaches a head and a spare register
through one or two muxes (the enables and the choice between the port and
the spare), so the packing of port registers, which takes a register that a
port drives alone, left them where global placement had put them: the
registers of ``lane0_lookup_qp[6]`` stood 140 um from their pin. The
packing can now take such a cone whole, the registers with their muxes and
the buffers that timing-driven placement put on the way
(``PORT_REGISTER_CONES``, commit 4066523 gives its present form).
Two trials on the allocator named ``lane*_lookup_*`` for it (working trees,
``make route-ccc_alloc``, 6 threads), against the routed allocator of
8da0a6c, which CI rebuilt byte for byte at 6949093:

==========================  ===========  ==============  ==================
figure                      8da0a6c      cones of two    cones through
                                         gates           buffers
==========================  ===========  ==============  ==================
cells packed at the pins    4,180        4,622           4,785
setup WNS, SS (flow)        -17.30 ps    -22.13 ps       -6.32 ps
setup TNS (flow)            -148.3 ps    -277.1 ps       -100.1 ps
hold WNS, FF (flow)         -4.76 ps     -0.47 ps        -18.75 ps
clock skew, SS              17.5 ps      19.7 ps         31.7 ps
hold cells                  3.15%        3.35%           3.35%
router markers              0            0               0
==========================  ===========  ==============  ==================

Without buffers the cone of any bit that had one was not taken, and the
memory ports' outputs and ``scan_out[0]`` led the misses instead (the chain
of scan output 0 ends 140 um west of its pin). Through buffers the setup
misses fell to the memory ports' and configuration outputs, but the packed
lookup registers were the tree's latest at FF, 272 ps against a reference
of 239 ps, and hold on their inputs missed by 18.75 ps: a 19 ps delay at FF
costs some 30 ps at SS, where those paths keep 12.6 to 23.5 ps of setup.
Neither trial was kept: the allocator stays as at 8da0a6c, and the setting
names no port. The window of these inputs needs the packed registers
clocked at the reference arrival, which the tree builder does not aim at.

Closing the allocator's timing
------------------------------

The routed allocator of 8da0a6c, rebuilt byte for byte by ``make
gds-ccc_top THREADS=4`` on a clean build, missed setup by 17.30 ps on 23
cells from a miss entry's state of bank 1 to the read address of that bank's
ways. The entry states fed a count of free entries, ``miss_ok`` compared it
with two, and the lookup grant that it gates chose the address in front of
the memories. Commit 4840ee1 loads ``miss_ok`` into a register from the
entries' next states, so that it holds the same value in the same cycle and
the grant starts from a flop. Routed again, the allocator's worst paths were
then the read data of the configuration bus (-12.1 ps, ``own_rvalid``
steering 32 AND gates in front of the ``cfg_rdata`` port), the memory
ports' outputs and the lookup inputs. The same commit holds the allocator's
own read data at zero unless it answers a read, so that ``cfg_rdata`` is an
OR of two flops. The unit bench of the allocator and the command's bench,
coverage and mutant groups pass on it (``signoff run
signoff/ccc_alloc.toml --only lock,design,bench,coverage,mutants``), and
the routed netlist is proved equal to the RTL (``make
routed-equivalence-ccc_alloc``).

What was left were the lookup inputs, whose window between setup at SS and
hold at FF is narrower than the flow's hold margin of 5 ps. The routed ECO
(commit a639d96) now runs two rounds for the allocator, asks 2 ps of hold of
each swapped cell's own output instead of stopping a path's walk at the
first swap that costs its endpoint the margin, moves the cells of a hold
miss one threshold slower where their outputs keep 1 ps of setup, and, for a
hold miss whose cells are all at the regular threshold, gives one cell of
the path the smallest other size of its family, or a delay cell for a
buffer, that fits in its place, brings the endpoint to 3 ps and leaves the
design's worst setup and hold as they were. Only the resized cells move,
with the others locked, and only their nets are routed again. A first
version without the bound on size chose BUFx24 for some input buffers,
whose larger input load slowed the modelled driver, and legalisation moved
9 cells up to 44.5 um from their nets, so that setup fell to -67.63 ps; it
was not kept.

==========================  ===========  ===========  ===========  ===========
figure                      8da0a6c      miss_ok      both RTL     with sizing
                                         register     changes      (a639d96)
==========================  ===========  ===========  ===========  ===========
setup WNS, SS (flow)        -17.30 ps    -12.15 ps    -3.00 ps     -3.00 ps
setup TNS (flow)            -148.3 ps    \-           -4.91 ps     -4.91 ps
hold WNS, FF (flow)         -4.76 ps     -1.39 ps     +0.59 ps     +2.06 ps
cells faster / slower       102 / 0      215 / 0      0 / 2        0 / 26
cells resized               \-           \-           \-           12
hold cells                  3.15%        \-           3.40%        3.40%
wiring loops                3            \-           2            0
tracks over capacity        887          \-           497          497
sign-off setup, SS          -15.3 ps     \-           +2.8 ps      +2.2 ps
sign-off hold, FF           -3.4 ps      \-           -0.2 ps      +1.4 ps
==========================  ===========  ===========  ===========  ===========

The middle columns are working trees between the commits: the second with
the first RTL change and the earlier ECO, the third with both RTL changes
and the ECO's rounds, output margin and slower thresholds. The sign-off
figures come from ``signoff run signoff/ccc_alloc.toml --only slack``, each
with its own output folder. At the third column sign-off's hold missed by
0.22 ps on ``lane2_lookup_qp[17]``, where the flow read +0.52 ps at FF, and
its path's three cells were all at the regular threshold. The sizing ECO
gave that path's hold buffer the delay cell HB2xp67 and eleven other inputs
a delay cell. The two remaining setup misses of the flow, ``lane0_found_valid``
and ``mem1_ar_addr[10]`` at -3.00 and -1.91 ps, are output paths whose
cells are all at the fastest threshold; sign-off reads them with slack. The
super-low share of cells is 15.2%, the clock skew 17.9 ps at SS, and the
detailed routing of the resized cells' nets left no marker and no loop.

The flow's own reports still read -3.00 ps of setup on those two outputs,
so the routed gate of CI would fail on them, while a sign-off key listing
them would fail the sign-off, which has nothing failing under it. The gate
(``flow/routed_gate.py``) therefore also takes a row under
``routed-gate-ccc_alloc`` for a miss that only the flow shows. Run on this
allocator's reports with that row left out, it fails with ``setup slack
(ps) -3.00, FAILED, not listed``, and with the row it passes.

The whole sign-off run on this allocator (``signoff run
signoff/ccc_alloc.toml -j 8 --record``, content of commit a639d96 with its
pending rows removed, 5,396 s, excerpt ``runs/signoff/ccc_alloc_a639d96.txt``)
gives SIGNOFF PASS with 27 checks: setup +2.2 ps at SS and hold +1.4 ps at
FF, IR drop within 1%, DRC with no judged marker in 65 of 323 windows, LVS,
routing, equivalence, gate-level simulation, bench, coverage, mutants and
power (183.8 mW). The timing audit's groups (clocks, constrained,
exceptions, SDC), which had stopped at the time-out before, passed after
90 minutes. The mutant group passes with the survivors that the
verification document lists.
