Lost table entries across the reset, and the third layout
=========================================================

A queue pair whose pointer-table write-back failed answered correctly only
until ``rst_n``. After the reset that keeps stored contexts, a fill of it
read its older table entry, whose slot its later update had freed, and
returned OK with the older context, or with another queue pair's image once
a spill had taken that slot again. The mend changed the allocator, so every
level was laid out again, and the allocator's lookup inputs, which had
missed setup and hold on the second layout, were closed on the way.

The fault
---------

The lost list of four queue pairs in the table unit lived in registers that
``rst_n`` clears, and ``DRAINED`` did not depend on it. The table in host
memory kept the older entry of each listed queue pair, so after the reset
nothing marked it as stale.

The allocator now writes the table entry of each queue pair still on the
list as a failed entry once the drain's walk has written back every dirty
entry (commits aabedd8, 2ddd6d3). A failed entry, with type, class and slot
zero, answers ERROR and frees nothing, so the outcome of the interface's
Ordering row holds across the reset. The write goes through the victim
buffer, one at a time and only with the buffer empty, so no newer entry of
the queue pair can be in flight before it. It takes the queue pair off the
list when it lands, and a failed write leaves it listed to be written again.
``drained`` waits until the list is empty, and stays low after the list has
overflowed, since the table may then lead to freed slots of queue pairs
that no register names. Software that resets then rebuilds the table and
the stacks.

The errors run gained three cases at its end (commit eacd80d): the case of
the fault, drained, reset with ``rst_n`` low for 6 to 20 edges and restored;
five lost entries of one set, after which ``DRAINED`` must stay clear for
10,000 cycles; and a lost entry whose failed-entry write is answered SLVERR
once. After each drain the host-state check now also reads every table
entry, and no valid entry that has not failed may lead to an address on a
host stack (52552c0). On the RTL of 1ee5a12 the run fails with 19 checks,
the first of them:

.. code-block:: text

   BENCH FAIL edge 23887: lost entry drained: table entry of 2d30d5 is 0058d404b084b4c1, expected 000000000000b4c5
   ... fill of a lost queue pair after the reset: the fill of 2d30d5 returned OK with its first context,
       whose slot 2c6a0258 was freed before its newer table entry was lost
   ... STATUS is 00000003 1050 cycles after DRAIN with five table write-backs lost, one more than the lost list holds

At d1d41fa all twelve runs pass with the figures they had (``signoff run
signoff/ccc_top.toml --only design,bench -j 6``), and the errors run takes
53,695 cycles. The first version wrote the failed entries as soon as
``DRAIN`` was set, before the walk had written a listed queue pair's newer
entry, which the host-memory model refused (``table entry of a18eb3 points
at slot 00000000``), so the writes now wait for the walk.

The third layout
----------------

The new logic made the allocator 0.432 um wider (172.368 um), which moved
its pins and the top's floorplan, so every level went through the flow
again (``make -j3 gds abstract THREADS=4``). The lane's layout came out
byte for byte as before.

The allocator's misses moved from the lookup registers of lanes 2 and 3 to
those of lanes 0 and 1, and hold was met: -3.62 ps setup on eight endpoints
and +1.37 ps hold in the routed flow. The worst path was an input that a
small buffer carried over a long wire:

.. code-block:: text

   lane1_lookup_line[2]  575.00  rebuffer12884 (BUFx4f, SL) 26.16  load_slew24560 (BUFx3, SL, 27.06 fF, slew 106) 51.24
   _146954_ (AO331x1, SL) 81.04  head_line[2]/D   slack -3.62 ps

Every cell of that path was at the fastest threshold, so the routed ECO's
threshold swaps could not help. The ECO now grows such cells to a larger
size of their family (``ECO_SETUP_SIZING``), places only them again and
routes their nets anew:

==================================================  ==============  ==============  ================
trial                                               estimate        routed          cells resized
==================================================  ==============  ==============  ================
before resizing (commit 2ddd6d3)                    \-              -3.62 / +1.37   0
smallest size that meets 2 ps, from the path's      +1.56           -4.04 / +1.37   16
start
the change that gains most, repeated, to 2 ps       +1.56           -1.68 / +1.38   16
the same, to 5 ps                                   +1.56           -29.38 / -4.16  652
to 2 ps, then the threshold swaps again on the      +1.56           +2.00 / +1.38   16, then 3 swaps
new wires (commit 3f121e3)
==================================================  ==============  ==============  ================

Figures are setup / hold of the routed flow in ps. A resized cell is placed
again and its wires are new, so the estimate on the old wires was up to 3.7
ps too kind on a path that resizing had touched. Aiming at 5 ps resized 652
cells, whose moves cost far more than they gained. The kept version reads
the new wires back and runs the threshold swaps once more, which took the
last miss, a memory read input behind hold buffers, to +2.00 ps.

The top then met setup and hold with margin, but one subtree of its own
tree came out late: the registers behind the clock gate of entry 1 of the
allocator write queue on memory port 0 arrived 31.9 ps after the top's mean
arrival at FF, against 30 ps for port registers. That gate now goes to the
super-low threshold in its own footprint (``ECO_FAST_GATES``, commit
3c0fcc5), which brought the worst port register to 25.7 ps at FF and 29.7
ps at SS.

=======================  ==================  ==================
figure (flow)            second layout       third layout
                         (543eb5a)
=======================  ==================  ==================
lane setup, hold         -0.61, +4.65 ps     -0.61, +4.65 ps
lane hold cells          5.30%               5.30%
allocator setup, hold    -7.98, -21.84 ps    +2.00, +1.38 ps
allocator hold cells     3.07%               3.40%
allocator SLVT share     17.3%               17.7%
top setup, hold          +0.12, +5.24 ps     +8.33, +13.12 ps
top hold cells           13.00%              9.90%
top port registers       26.2, 26.8 ps       29.7, 25.7 ps
skew across the          75.5, 47.4 ps       94.6, 50.9 ps
hierarchy, SS and FF
router markers           0, 0, 0             0, 0, 0
=======================  ==================  ==================

The top's first routing on the allocator of 2ddd6d3, before the resizing,
missed setup by 84 ps after its routed repair, where global routing had
read -153 ps on the configuration bus's broadcast to the lanes. On the
next allocator the top met setup by 1.15 ps, and on the kept one by 8.33
ps. The top's outcome thus depends on the partitions' timing views in ways
that these runs did not trace.

Flat timing
~~~~~~~~~~~

``make flat-timing THREADS=4`` on the third layout, against the second
layout of commit 543eb5a timed the same way:

===============================  ===================  ===================
worst slack, kind of path        second layout        third layout
===============================  ===================  ===================
setup inside partitions, SS      -2.5 ps (4)          -2.5 ps (4)
setup on the ports, SS           -18.3 ps (79)        -22.2 ps (223)
hold inside partitions, FF       +5.1 ps              +5.1 ps
hold on the ports, FF            +1.0 ps              -12.1 ps (1,146)
hold between levels, FF          +8.4 ps              +13.6 ps
===============================  ===================  ===================

Counts of failing endpoints are in parentheses. The misses inside the
partitions are the same four paths through the packer's adders of lanes 1
and 2. Both port misses are counted from the flat design's mean clock
arrival, a lane register, while the top's own constraints count from the
top's registers, and they moved together: the top's own registers arrive
18.6 ps earlier at FF than on the second layout (mean 387.2 ps against
405.8 ps, in the routed tap report), though its clock stage gave the same
latencies to within 3 ps, so the shift comes with the routed clock wires.
The setup misses are the memory ports' read data into the top's input
registers. The hold misses are ``m0_wdata`` and ``m1_wdata`` from the
write-data output registers, the worst launched at 353.1 ps behind the
clock gate of ``u_mem1.w_out``. Each stands in ``signoff/pending`` with its
figure, and the shift mode's hold at FF misses by 12.8 ps on the same
outputs.

Sign-off
~~~~~~~~

Each level was signed off whole in the build folder, one run at a time
(``signoff run signoff/LEVEL.toml --record``, with ``-j 8`` for the
partitions and ``-j 12`` for the top).

===================  ==================  ==================  ==================
figure               lane                allocator           top
===================  ==================  ==================  ==================
commit               3f121e3             eabce28             2333807
verdict              SIGNOFF PASS,       SIGNOFF FAIL, 26    SIGNOFF FAIL, 28
                     27 checks           passed, ir failed   passed, levels
                                                             failed
setup, SS            +1.7 ps             +2.3 ps             +7.1 ps
hold, FF             +3.2 ps             +2.2 ps             +2.3 ps
IR drop              0.74% VDD           1.19% VDD, 1.35%    1.44% VDD, 1.36%
                                         VSS                 VSS (of 2%)
mutants              30 of 30, 19 of 20  27 of 30, 17 of 20  28 of 30, 18 of 20
time                 31.0 minutes        102.8 minutes       148.0 minutes
===================  ==================  ==================  ==================

The lane's layout is the one signed off at 543eb5a, and it passed again
with the same figures on the new bench. The allocator met timing at every
corner, with its worst setup on ``lane2_update_slot[22]`` and its worst
hold on ``mem1_r_data[483]``, and every check passed but the static IR
drop. Its worst drop lies under a group of seven clock buffers that the
tree put within 4 um of each other (a BUFx24, five BUFx12f and a BUFx10,
about 165 uW) in the rows between bank 2's memories and the top edge,
where the second layout had read 0.73%. The clock tree there was not
changed, and the two figures stand in ``signoff/pending``
under the command's keys. A trial in a build folder of its own padded every
clock buffer by 10 sites on each side before the clock stage's last
legalization (``set_placement_padding -masters`` with the tree's buffers),
and the allocator then routed with +0.84 ps setup and +0.60 ps hold. The
sign-off command's power and IR checks alone on it (``--only power,ir``)
read 1.06% on VDD and 1.12% on VSS at the same buffers. With 25 sites the
drop fell to 0.66% on VDD and 0.65% on VSS, but the routed flow then
missed hold by 3.68 ps (setup +2.03 ps). Neither trial was kept, since
either would need the allocator and the top laid out and signed off again. Its first run stopped after the slack check had
failed on the two rows that still listed the second layout's slack misses,
which were then removed. The top passed every check of its own, with setup +7.1 ps on
``cc3_fill_ready`` and hold +2.3 ps at FF on ``u_lane3/mem_w_data[430]``
into memory port 1's write queue, 640.8 mW and its worst drop at the
H-tree's first branch buffer, and its levels check failed because the
allocator's run did. Excerpts: ``runs/signoff/ccc_lane_3f121e3.txt``,
``runs/signoff/ccc_alloc_eabce28.txt`` and ``runs/signoff/ccc_top_2333807.txt``.

CI's clean clone of 2333807 (``.ci/run``, 2,309 s, passed) gave the same
routed DEFs at every level, byte for byte. Its first clone, of 3c0fcc5,
failed the top's floorplan check: the repair after placement had strung
the top's ``scan_en`` through 43 buffers to its farthest SE pins, and the
check's walk along the tree stopped at 32 buffers, a guard against loops,
so 4,102 enables counted as off the tree. The guard is now 256 (2333807).
