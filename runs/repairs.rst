Repairs at the ports and the second layout
==========================================

Tests at the block's ports and registers found five faults in the RTL of
commit f825458 and three checks that passed more than they should. Each
fault was mended at its cause, each has a test that fails on f825458 and
passes on the mended RTL, and every level was then laid out again from
synthesis.

The faults
----------

========================  ============================================  ========================================
fault                     cause and mend                                test (fails on f825458)
========================  ============================================  ========================================
a drain under traffic     a drain spill could empty a class's window    run drain: three traffic variants, each
hangs                     beneath a staged two-entry push word over an  from a core reset, each must reach
                          odd top, which no rule then let out. A push   DRAINED within 5,000 cycles. On f825458
                          at an odd top over an empty window now        STATUS stays 0, and the third variant
                          writes one entry and keeps the other queued,  locks every lane
                          and the drain fetches a lone top entry only
                          for a front word of two (commits 22199f3,
                          3818eb9). A waiting STACK_COUNT write no
                          longer blocks that fetch (5e7143e)
an errored table          the victim was released on any response. The  run errors, after a core reset: fills of
write-back loses the      queue pair now goes on a lost list of four,   a lost queue pair return MISS, and in
entry                     whose table reads answer as an error, and     the second case OK with the older
                          its updates free nothing (d08594e, 15c613b)   context and a double free
the AXI4-Lite side        the delay line and the divider's run have no  make xcheck-ccc_top_stopped: the
misses its reset at       reset. The divider now runs while the bridge  AXI4-Lite outputs unknown from the sixth
power-up                  shows any ready, valid, request or            edge. make unit-ccc_top_power_tb:
                          interrupt, a core reset clears the bridge at  CONTROL reads 1 after power-up and no
                          the first lite_clk edge, and the clk side     spill is taken
                          takes a request only with core_ready
                          (2a1039a, 6ebd599)
STACK_EMPTY at the wrong  a chosen request whose grant was in flight    run stacks: STACK_EMPTY set when the
time                      still counted as waiting. It now waits only   last address is granted, clear while an
                          until its head is popped (57903f5, 3818eb9)   allocation waits
the lane misses its rate  image buffers turned over slowly, a hit       make unit-ccc_lane_64_tb and
at 64                     waited in the request register, and the       unit-ccc_lane_32_tb: fills alone at
                          address request waited for the whole image    65.2% at 64, both ways 87.6% and 61.2%,
                          (e6f5651, de5defc, 0370854, 760812f,          and 92.0% fills both ways at 32
                          c2dbe71)
========================  ============================================  ========================================

After the mends the twelve runs pass (commit 1e3a532), the bench's
``lane_rate_pct`` goes from 96.8 to 100.0 and ``lane_rate_slow_pct`` from
81.6 to 92.8. The lane's rate run, against an allocator and memory that
answer within 10 cycles:

=======  ==================  =================  =================
width    case                f825458            1e3a532
=======  ==================  =================  =================
16       both ways           100.0 / 99.2       100.0 / 100.0
32       both ways           100.0 / 92.0       100.0 / 100.0
64       fills alone         65.2               70.8
64       spills alone        99.8               100.0
64       both ways           87.6 / 61.2        94.6 / 79.6
=======  ==================  =================  =================

Both-ways figures are spills then fills, in percent of one context every
``256/LANE_BYTES`` cycles. At 64 a fill that misses needs one of two
lookup credits, which the bench's allocator returns with its answer 6 to 10
cycles later, so fills alone stop near 71%. With spills and fills together
a spill line is held 42.7 cycles and a fill line 22.3, which at one
context every 4 cycles each way needs about 17 of the 16 lines. Both stay
in ``signoff/pending`` as the bench's listed misses.

The drain variants were found by a search over traffic settings: on
f825458 about 0.3% of drains under them hang, so the run reaches the fault
through particular random streams. A second hang was seen once there and not
reproduced.

The checks
----------

The routed gate of CI passed every bad figure of a level once
``signoff/pending`` held any row ``routed-gate-LEVEL``, and the routed
check passed any miss under ``routed-check-LEVEL``. Each own row now names
one figure (``routed-gate-ccc_alloc-setup``) and starts with its bound, and
a figure is waived only while it is no worse (commit b96d1c9). The same
rule holds the unit benches' rates (7430ee3), the top's routed tap report
and flat timing (5d5502a). Fed with small reports on bad inputs, each
failed: a figure worse than its row (allocator setup -3.50 against -3.00
ps), a bad figure with no row, a row without a bound, a stale row, a row
of the old whole-level form, the sign-off command's keys in place of the
gate's, an unread figure, and for the unit gate a bench that failed on
anything but a rate. With 12 router markers, 3 antenna faults, 1 wiring
fault, -40 ps of setup and -25 ps of hold, the old gate passed and the new
one fails on all five.

The lane's first functional port entry named ``*`` and so bound every
functional port at 340 ps, and its second entry gave 625 ps on inputs. The
north ports now come first at 340 ps and every other port falls to ``*``
at 575 ps in and 625 ps out (6c0e162). On the lane of f825458, ``signoff
run --only sdc`` with the corrected entries passed, and with a copy of the
constraints that put 340 ps on the memory inputs failed on 525 of them
(``(max at least 0.575)``).

The second layout
-----------------

Every level was built again from synthesis in one build folder (``make
-j3 gds abstract THREADS=4``). The layout before the repairs was rebuilt in
another folder at f825458 and gave the figures of its signed-off databases
again.

=======================  ==================  ==================
figure (flow)            f825458             b0e64a3
=======================  ==================  ==================
lane setup, hold         +0.11, +4.81 ps     -0.61, +4.65 ps
lane hold cells          5.55%               5.30%
allocator setup, hold    -3.00, +2.06 ps     -7.98, -21.84 ps
allocator hold cells     3.40%               3.07%
top setup, hold          +0.25, +4.05 ps     +0.12, +5.24 ps
top hold cells           14.86%              13.00%
top port registers       39.7, 42.9 ps       26.2, 26.8 ps
router markers           0, 0, 0             0, 0, 0
=======================  ==================  ==================

The lane's flow miss is ``scan_out[0]`` in the functional mode, which its
own sign-off does not time that way. Its first whole sign-off on this
layout missed setup by 0.04 ps on ``mem_r_data[497]``, a memory read input
behind three hold buffers, where the flow read +0.38 ps. The routed ECO
now asks every path of the lane for 2 ps of setup (``ECO_SETUP_TARGET``,
commit b225f5f), which takes 157 buffers one threshold faster.

The top's first routing missed setup by 76.6 ps into the divider's toggle.
The toggle is clocked at the root, and its run signal comes from a register
on the top's own tree, about 600 ps later, which the bridge's busy term of
the power-up repair had pulled 450 um west. The H-tree script now places
that register beside the toggle (commit b0e64a3).

The allocator's misses lie on the spare and head registers of the lookup
channels of lanes 2 and 3. Synthesis feeds each such register from its
port both directly and through the head's mux, so one input pin carries the
short hold path and the long setup path. The clock stage's hold repair
found the rows beside these registers packed and took its buffers back
(1,659 endpoints at -52 ps), and the repair at global routing padded the
shared register input, which then missed setup. Two trials were not kept:

===============================================  ==============  ==============
trial                                            setup (flow)    hold (flow)
===============================================  ==============  ==============
as built                                         -7.98 ps        -21.84 ps
hold repair at the clock stage in the room kept  -8.81 ps        -20.95 ps
beside the port registers
a delay cell on the hold path's branch in the    no cell kept    no cell kept
routed ECO
===============================================  ==============  ==============

The delay cells that would mend hold on the direct branch cost the same
endpoint's setup by 15 to 25 ps each, because most of these registers'
setup paths pass the same pin. In flat timing, with the top's tree and the
real neighbours in place of the allocator's port budgets, these registers
meet hold and setup.

Flat timing
~~~~~~~~~~~

``make flat-timing THREADS=4`` on the layout of b0e64a3 (5 minutes, two
sessions at a time), against the layout of f825458 timed the same way:

===============================  ===================  ===================
worst slack, kind of path        f825458              b0e64a3
===============================  ===================  ===================
setup inside partitions, SS      -2.0 ps (2)          -2.5 ps (4)
setup on the ports, SS           -7.8 ps (59)         -18.3 ps (79)
hold inside partitions, FF       +5.0 ps              +5.1 ps
hold on the ports, FF            -13.5 ps (50)        +1.0 ps
hold between levels, FF          +8.3 ps              +8.4 ps
===============================  ===================  ===================

Counts of failing endpoints are in parentheses. The setup misses inside
the partitions are the packer's adders of lanes 1 and 2, which each lane
alone meets. The port misses are the memory ports' read data into their
input registers, counted from the flat design's mean clock arrival, a lane
register at 622 ps, while the top's own constraints count from the top's
registers. Both stand in ``signoff/pending``.

Sign-off
~~~~~~~~

The lane and the allocator were signed off whole in the top's build folder
(``signoff run signoff/LEVEL.toml -j 8 --record``). The top's whole
sign-off was not run then (see Rebuilt, and the whole runs at 543eb5a).

===================  ==========================  ==========================
figure               lane                        allocator
===================  ==========================  ==========================
verdict              SIGNOFF PASS, 27 checks     SIGNOFF FAIL, 26 passed,
                                                 slack failed
setup, SS            +1.7 ps                     -6.9 ps (6 endpoints)
hold, FF             +3.2 ps                     -22.6 ps (10 endpoints)
IR drop              0.74% VDD, 0.71% VSS        0.73% VDD, 0.68% VSS
port-register skew   20.8 ps at SS               19.1 ps at SS
mutants caught       27 of 30, 17 of 20          26 of 30, 15 of 20
time                 42.7 minutes                93.4 minutes
===================  ==========================  ==========================

The lane's first whole run on this layout, before the ECO's setup target,
failed only its slack group (setup -0.04 ps on ``mem_r_data[497]``). The
allocator's slack misses are those of its routed flow, on the spare
registers of the lookup channel of lane 2, and stand in
``signoff/pending`` under the command's keys. Excerpts:
``runs/signoff/ccc_lane_b0e64a3.txt`` and
``runs/signoff/ccc_alloc_b0e64a3.txt``.

The allocator's lookup inputs, third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers that miss are not on early or late clock leaves. On the
routed allocator of b0e64a3 every head and spare register of the lookup
channels of lanes 2 and 3 arrives within -4.7 to +1.9 ps of the mean
arrival, at SS and at FF. The 52 ps by which ``spare_qp[20]`` seems early
at setup, and the 36 ps by which ``spare_qp[8]`` seems late at hold, are
the 5% derates: the input delays count from the reference register's late
latency at setup and its early latency at hold, with no common path
removed, against the register's own early or late latency. At SS the two
clock pins read 354.5 to 407.9 ps and 354.3 to 407.2 ps. The
specification's port budgets (Timing budgets) allow for this, so no change
of the clock tree can help.

What narrows the window is synthesis. It shared the head's mux (spare or
port) with the spare's input, so each spare register is fed by an AO32 that
takes the port both directly and through that mux:

.. code-block:: text

   input18516 43.18  _106730_ (AO32) 61.89  _136703_ (AO32) 50.23  spare_qp[8]/D  setup +1.58 ps
   input18516 43.18  _136703_ (AO32) 47.65                         spare_qp[8]/D  setup +66.05 ps
   FF: input18516 17.3  _136703_ 13.3                              hold -21.84 ps

A delay on the short leg or at D comes out of the long leg's setup. A
third attempt changed the RTL and the placement around these registers,
with the same behaviour at the ports. The spare took the port only while
empty, steered by its own valid (both credits are out whenever it is full),
and the head's selects were kept as wires so that synthesis could not
share the spare's mux again. The placed netlist was proved equal to that
RTL, and a formal comparison of the old and new queue under the lookup
credits held by induction. The bench's figures did not change. Free sites
were then kept beside the lookup registers during detailed placement, since
the clock stage's hold repair reported the rows there packed. The allocator was laid out four times:

=========================================  =================  =================  ===========================
run                                        clock stage        global routing     routed
                                           setup / hold       setup / hold
=========================================  =================  =================  ===========================
b0e64a3, as signed                         \-                 \-                 -7.98 / -21.84 ps, 0 markers
queue rewritten                            -8.80 / -17.12 ps  -0.46 / -17.28 ps  stopped in detailed routing
and port registers packed on all lookup    -10.97 / -35.29    -70.44 / +1.57,    235 shorts
inputs                                                        4,565 tracks over
queue rewritten, free sites                -15.65 / -12.09    -7.07 / -12.77     stopped in detailed routing
and the head's selects kept                -35.67 / -0.36     -24.50 / -0.68     327 markers
=========================================  =================  =================  ===========================

With all three changes the lookup registers met hold within 0.38 ps at
global routing, but 26 of them missed setup by up to 10.4 ps, over-padded
or placed up to 150 um from their pins, the memory ports' outputs missed
setup by 24.5 ps, and the router left 327 markers over the pointer cache's
bank macros. The new netlist moved the whole placement, and the cause of
the routing faults was not separated from it. None of these runs was kept,
and the layout of b0e64a3 stands with its misses listed. With the clock
stage's hold room and the routed ECO's branch delay of the second layout,
this makes three attempts on this window.

The lane at 64 bytes
~~~~~~~~~~~~~~~~~~~~

The unit bench's allocator returns a lookup credit with its answer, 6 to 10
cycles after the request, so two credits could not carry a lookup every 4
cycles. The lane's lookup and address credits are now ``max(2,
LANE_BYTES/16)``, and at 64 alone a set of changes shortens how long a line
is held (specification, Lanes of 64 bytes). A spill line went from 40.6 to
37.6 cycles from take to free, as measured by a probe outside the project.
At 16 the lane synthesizes to the signed-off netlist, hash
``907b2f73...``, at every commit of the change. The allocator was not
changed, and a build at 64 would need its queues deepened.

===========================  =====================  =====================
rate run at 64               before (95ec20b)       after (e79d2cd)
===========================  =====================  =====================
fills alone                  70.8%                  100.0%
spills alone                 100.0%                 100.0%
both ways, spills / fills    94.6% / 79.6%          96.4% / 96.4%
===========================  =====================  =====================

At 16 and 32 the benches' logs are the same as before. Of 17 seeds at
a109839, 6 missed 95% in one direction, by up to 2.2 points, since
spills and fills at 64 need about 67 line-cycles in each 4-cycle window
and the 16 lines give 64. The limit of 8 fill lines while spills are in
flight was chosen on this bench. Freeing a landed fill line when its copy
ends hung one seed and was not kept.

Checks for the surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor was worked out to its effect at the top's ports, and the
bench gained checks in its existing runs. Each kill was seen on the bench
built against the sign-off command's mutated netlist with that one mutant
switched on, and the bench passes with none. Monitors on the partitions'
own ports caught two more survivors of the b0e64a3 draw, but the sign-off
command's design check refuses a bench that reaches inside the design, so
they were taken out again. The first five rows are of the whole runs at
b0e64a3, the rest of the draws at 543eb5a, whose lane RTL changed.

==============  =====================================  ===============================================
mutant          survivor                               caught by
==============  =====================================  ===============================================
alloc 16        update round robin skips lane 2        fillhit: spills resume on every lane within
                                                       12 edges after held updates (66 on the mutant)
alloc 104       bank 1's table error follows m0        errors: bank 1 served from the victim buffer
lane 3          fill path's issue gap lost             directed: template write under fills
lane 14         TYPE hit waits for its image           directed: TYPE hit with a spill's last beat
lane 96         fill path's busy held at 0             fillhit: ``IDLE`` read during fills
top 96          same-bank test with port 0 always      fillhit: lone fill hits after the other port,
                valid                                  6 edges (7 on the mutant)
top 5, 99       line 2 loses its error state, line 3   errors: two class 6 refills fail in held line
                freed before it completes              registers, both reported, then clean refill
alloc 105       class 6 spill flag inverted            drain: sixteen short drains of class 6
top 4, lane 6   a reserved line's compare in the       errors: read errors on images landed behind a
                read-data error                        held fill port
lane 99         a line's beat count kept when taken    errors: fills below slow reads
                again
top 101         template fetched for answers without   directed: template write under answers without
                data                                   data (20 edges against 18 at 2 of 16 offsets)
lane 109        issue-gap flag held in reset           directed: gap between compressed answers (19
                                                       edges against 17)
==============  =====================================  ===============================================

The others were not caught. Allocator mutant 18 (``drained`` without the
allocator's own idle) differs at the top only in a cycle in which a lane is
busy too, so the top's ``DRAINED`` follows the same transitions, edge by
edge, as the design's. Lane mutant 98 (the configuration read valid raised
without a read) shows nothing at the ports, because the lane's read data is
zero without a read answer and the top combines the partitions' answers by
OR. Mutants 100 and 102 of the allocator change the order among classes of
the host operations, which the specification leaves open. Mutant 106 (the
reset of the read-error flag) shows only if an error reaches the allocator
at exactly its first reset edge, which the top's memory-port registers,
reset a cycle earlier, prevent. Top mutants 18 and 97 only delay a push
word or a class's pair-to-head transfer by a cycle. Top mutant 94 differs
only when a ``STACK_COUNT`` write meets a class 5 host operation's commit,
which the interface allows only at set-up or after a drain, where no spill
runs; a sweep of a second set-up write over 24 offsets passed on both. Top
mutant 3 needs more entries in a head than the head and its fetches in
flight can hold, by a reading of the fetch rules. Allocator mutant 15
(entry 7 of the class 7 head) can be reached in principle, with two fetch
grants back to back at a head of 2 or 3 and a free on the second, but the
bench makes frees only through whole spill and update round trips and
cannot place one on that cycle. Allocator mutant 28 (a class 6 push during
its hold) was judged invisible by a reading of the RTL, without a tool.
Twenty to forty seeds of the random run against top mutants 3, 18, 94 and
97 and allocator mutants 15 and 28 passed, so random traffic does not reach
them either.

Rebuilt, and the whole runs at 543eb5a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was lost with its machine, so every level was built again
from synthesis in an empty folder at commit 543eb5a (``make -j3 gds
abstract THREADS=4``, 25 minutes), with the lane RTL for 64 bytes, which
synthesizes at 16 to the same netlist. Every flow figure of b0e64a3 came
out again: the lane -0.61 / +4.65 ps with 5.30% hold cells, the allocator
-7.98 / -21.84 ps with 3.07%, the top +0.12 / +5.24 ps with 13.00%, no
router marker, and the same tap report. ``make flat-timing THREADS=4``
gave the same figures as before. CI's clean clone of 3a741ff (``.ci/run``,
2,447 s, passed) gave the same routed DEFs at every level, byte for byte.

Each level was then signed off whole in this folder, one run at a time
(``signoff run signoff/LEVEL.toml -j 8 --record``). The lane and the
allocator ran at 543eb5a, the top at 3a741ff, whose bench holds the new
checks of the previous section. The lane and the allocator ran the checks
that use the bench again on 3a741ff (``--only
design,bench,coverage,mutants,gatesim -j 4``), and all passed.

===================  ==================  ==================  ==================
figure               lane                allocator           top
===================  ==================  ==================  ==================
verdict              SIGNOFF PASS,       SIGNOFF OPEN, 26    SIGNOFF OPEN, 28
                     27 checks           passed, slack open  passed, levels open
setup, SS            +1.7 ps             -6.9 ps (6)         +3.0 ps
hold, FF             +3.2 ps             -22.6 ps (10)       +0.01 ps
IR drop              0.74% VDD           0.73% VDD           1.21% VDD
mutants, 3a741ff     30 of 30, 19 of 20  27 of 30, 17 of 20  28 of 30, 18 of 20
time                 29.2 minutes        88.4 minutes        177.9 minutes
===================  ==================  ==================  ==================

The allocator's run is OPEN where its run at b0e64a3 failed, since its
slack misses, the same to the tenth of a ps, are now listed under the
command's keys. The top's levels check is open because the allocator's run
is, and every other check of the top passes. Its hold margin is 0.01 ps at
FF on ``m1_arready`` into the read-address queue's count of memory port 1,
the path that held +0.1 ps at 93eb83b, and its setup margin is 3.0 ps at SS
on ``m1_rdata[493]``. Excerpts: ``runs/signoff/ccc_lane_543eb5a.txt``,
``runs/signoff/ccc_alloc_543eb5a.txt`` and
``runs/signoff/ccc_top_3a741ff.txt``.

What is open
~~~~~~~~~~~~

* The allocator's lookup inputs: a window between setup at SS and hold at
  FF that the routed repairs cannot widen on this layout.
* The top's levels check, open while the allocator's slack is, and the
  top's thin hold margin of 0.01 ps at FF on the memory ports' read-ready
  inputs.
* The top's hold cells, 13.00% of its cell area against 7%.
* Flat timing's setup misses inside lanes 1 and 2 and on the memory
  ports' read data.
* At a ``LANE_BYTES`` of 64, the allocator's side (four lookups and four
  address requests a lane in flight) is not built, the lane's new paths
  at that width are not timed, and its rate has about one point of
  margin on the unit bench's seed and none across seeds.
* The mutants that survive the bench, listed in the verification
  document (Mutants).
