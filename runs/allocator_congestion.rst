Allocator congestion
====================

The allocator does not route. Its clock stage completes, and the first
global route of ``make route-ccc_alloc THREADS=6`` at commit 07b4937 stopped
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
