Lane routing and sign-off
=========================

The lane was taken through the clock stage, global and detailed routing,
fill, extraction and GDS by ``make gds-ccc_lane THREADS=8``, and signed off
by ``signoff run signoff/ccc_lane.toml -j 8`` on the result. Figures of the
flow are from ``build/ccc_lane/reports/routed_summary.txt``; WNS is setup at
SS, hold the worst of both corners, and "over capacity" the global router's
count of tracks over its adjusted capacity.

Detailed routing stopped on memory pins
---------------------------------------

The first try, at commit 1213a20, stopped in detailed routing:
1,042 pins of the two upper ``fakeram7_64x256`` lay on no M4 track. Their
pins lie 0.012 um above a multiple of the 0.048 um M4 pitch, as the tracks
do, so a macro's origin must sit on a multiple of the pitch; the macro
script had snapped it to rows alone (135.54 um). Commit 07b4937 places every
memory on a 2.16 um step and moves the M3 and M5 tracks to half-pitch
offsets, which a partition mirrored about y keeps on the top's tracks.

Runs
----

=======  =======================================  ========  ==========  ========  ========  ===  ==========
commit   change                                   WNS (ps)  TNS (ps)    hold      over cap  DRC  hold cells
=======  =======================================  ========  ==========  ========  ========  ===  ==========
07b4937  first routed lane                        -39.80    -1,047.96   -25.06    1,897     12   5.58%
b2a5f42  port registers packed beside their pins  +0.50     0           -52.92    3,757     12   4.50%
(tree)   the same, each at twice its width        -37.90    -10,766.89  -30.96    5,247     12   3.64%
=======  =======================================  ========  ==========  ========  ========  ===  ==========

The third run was a working tree on b2a5f42 whose port registers each took
twice their width in the packed rows, to leave room for hold buffers beside
them. Its routed clock skew was 58.3 ps; hold repair on the read-data ports
then went through and broke their setup (-37.90 ps on ``mem_r_data[364]``
to ``u_rdata.r_data[364]``). It was not kept.

At 07b4937 the worst setup paths ran from ``mem_r_data`` and ``cfg_wdata``
to registers that placement had pulled up to 79.5 um from their pins: the
input buffer drove 15 to 40 fF of wire with 120 to 315 ps of slew, and a
hold buffer sat in front of it. Commit b2a5f42 packs every register that a
port drives alone, or that drives a port alone, beside its pin; the
read-data registers then lay within 6.1 um of their pins and setup was met.
Hold became worse, because the packed edge rows crowded the routes: the
clock tree's skew after routing rose from 17.7 ps at the clock stage to
69.1 ps (39.1 ps in the first run), and the worst port registers were
clocked 29 ps after the mean arrival that the port budgets count from.
Hold repair on ``mem_r_data`` to ``u_rdata.r_data`` then broke setup, and
the router's repair took it back.

Sign-off of the first routed lane
---------------------------------

The whole run on the lane of commit 07b4937 took 2,745 s and ended in
SIGNOFF FAIL, with 25 checks passed (LVS, equivalence, DRC, gate-level
simulation, mutants, coverage, power, clocks, constraints among them) and
three failed (excerpt in ``runs/signoff/ccc_lane_07b4937.txt``):

- slack: setup -37.0 ps at SS (``lane_id[0]`` to ``u_config.lane_id_q[0]``,
  101 endpoints); hold -26.5 ps at FF (``cfg_wdata[19]`` to
  ``u_config.request_wdata[19]``, 589 endpoints), -19.0 ps at SS and -18.2 ps
  at TT, in both modes;
- ir: VSS drop 1.19% (8.34 mV) at ``clkbuf_leaf_116_clk`` (116.4, 42.7) um,
  against 1%; VDD passed;
- record: no row yet in ``runs/signoff.csv``.

Sign-off of the lane with packed port registers
-----------------------------------------------

The whole run with ``--record`` on the lane of commit b2a5f42 (from a second
checkout, so the lock comparison had nothing beside it; CI makes that
comparison) took 2,720 s and ended in SIGNOFF FAIL, with 24 checks passed
and two failed (excerpt in ``runs/signoff/ccc_lane_b2a5f42.txt``; its
figures are ``runs/signoff.csv``, which that run wrote):

- slack: setup -1.2 ps at SS on 3 endpoints (``cfg_addr[13]`` to
  ``u_config.request_addr[13]``); hold -52.5 ps at SS (72 endpoints,
  ``mem_r_data[61]`` to ``u_rdata.r_data[61]``), -47.6 ps at TT and -47.2 ps
  at FF (634 endpoints, ``cfg_addr[3]``), in both modes;
- ir: VDD drop 1.07% (7.51 mV) at ``clkbuf_leaf_30_clk`` (16.8, 42.9) um;
  VSS passed.

Both runs put the worst drop at clock leaf buffers in the rows just above
the in-flight buffer's memories (y = 42.7 to 42.9 um), which points at the
grid beside the memories' ends rather than at the strap pitch; that is the
next look. The port hold misses come from the port registers' late clock
and the 5% derate on a 380 ps tree, which together take about 70 ps of a
window that setup also needs: the next fix aims the port registers at the
mean arrival in the clock stage and keeps the edge rows clear enough for
the clock routes.

Port hold, routed skew and IR drop
----------------------------------

Three causes were found on the lane of commit b2a5f42. First, every stage
after the clock tree read the constraints before it had any wires, so the
register that the port budgets count from was picked on cell delays alone.
With wires it lay up to 24 ps after the mean at the slow corner, while
sign-off picks its register on extracted wires. Second, one trunk of a gated
tree (``clknet_0__022821_``) left the south band, went up to y = 78.7 um and
came back, because global routing after the hold repair found no M4 track
across the in-flight buffer's row. Its load rose from 21.3 to 37.7 fF, its
branch arrived 46 ps late, and the branch that feeds the south edge's port
registers (``clkbuf_7_1__f_clk``) came 18 ps late at FF. Third, the second
global placement filled the packed rows beside the port registers, so hold
repair found no room there. Because a buffer is 2.45 times slower at SS than
at FF, the hold and setup window of a 625 ps input port is only 10 to 20 ps
wide with its register at the mean arrival, and every picosecond of a late
register counts almost three times.

The IR hot spots were rows that stop 4 um short of a memory's side. The
nearest strap of the supply in the row stood 4.4 um (VDD at x = 17.28 um)
and 5.1 um (VSS at x = 115.94 um) inside the row's end, so the rail there
was fed from one side only.

The fixes, in commits 0f99e7f to 4875940:

- every stage after the tree reads the constraints again once it has its
  wires (``read_constraints`` in ``flow/open_scenes.tcl``), for every level;
- clock nets of the lane are routed first and within 1.25 times the
  spanning tree of their pins (``CLOCK_ROUTE_STRETCH``);
- registers of the lane's input ports take twice their width in the packed
  rows, and the spare half is a placement blockage until hold repair at
  global routing (``PORT_REGISTER_ROOM``); output ports stay packed tight;
- the lane's M5 straps stand 4.32 um apart at offset 0.7 um, which brings
  every row end beside a memory within 3.2 um of a strap of each supply.

The lane was built by ``make gds-ccc_lane THREADS=6`` and checked by
``signoff run signoff/ccc_lane.toml --only slack,ir,clocks -j 6``, which
ended in SIGNOFF FAIL (ir failed only on its stale pending row):

::

  fail setup/func/SS: -0.024701 ns (at least 0), mem_b_resp[1] to u_writeback.b_resp_q[1]$_DFF_P_/D; 596 of 44173 endpoints miss, by 5.96 ns in all
  fail hold/func/FF: -0.00394 ns (at least 0), cfg_wdata[15] to u_config.request_wdata[15]$_DFF_P_/D; 146 of 44173 endpoints miss, by 0.1476 ns in all
  fail hold/shift/FF: -0.00394 ns (at least 0), cfg_wdata[15] to u_config.request_wdata[15]$_DFF_P_/D; 146 of 65466 endpoints miss, by 0.1476 ns in all

=============================  ===================  ====================
figure                         b2a5f42              4875940
=============================  ===================  ====================
setup, flow (ps)               +0.50                -27.19
setup, sign-off SS (ps)        -1.2 (3 endpoints)   -24.7 (596)
hold, sign-off SS (ps)         -52.5                met
hold, sign-off TT (ps)         -47.6                met
hold, sign-off FF (ps)         -47.2 (634)          -3.9 (146)
routed skew SS, FF (ps)        69.1, 57.1           29.7, 22.7
skew at the clock stage (ps)   17.7                 15.9
hold cells                     4.50%                6.25%
global routes over capacity    3,757                4,973
router DRC markers             12                   12
IR drop VDD, VSS               1.07%, within        0.76%, 0.71%
utilization setting            57%                  57%
=============================  ===================  ====================

The worst VDD drop is now 5.31 mV at ``clkbuf_leaf_20_clk`` (42.6, 42.9) um
and the worst VSS drop 4.94 mV at a pin of ``u_buffer.g_macro[5]``. The
clocks check passed. Both remaining misses are input ports against
registers beside them: the routed repair pads hold at FF and then runs out
of setup at SS (``mem_r_data[184]`` carries four hold buffers and arrives
25 ps late). Moving those registers early by a useful skew of 10 to 20 ps
is the next step. ``clock_tree_synthesis -latency_as_skew`` with a pin
latency of -15 ps did not do it on the placed lane: the tree grew 45 ps
longer and the registers ended 2 ps after the mean.

Three trials on the way were not kept:

- straps 2.7 um apart with room for every port register and no blockage
  (commit 8a0f897): global routes over capacity rose to 12,142, hold at
  global routing stayed at -43.1 ps because the room had been filled, and
  the run was stopped in detailed routing;
- the in-flight buffer's row at 22.7 um (commit baaefba): global routing
  failed between the two middle pairs of memories;
- blockages beside all 2,922 port registers (commit e30deb5): hold at
  global routing came to -3.5 ps, but setup fell to -169.7 ps on paths of
  the crowded south band, and the run was stopped in detailed routing.

Not checked: the TT corner inside the flow, and the allocator and the top
with the new reading of the constraints, whose stages will run again. The
partitions' timing views still read the constraints before the wires. A
whole sign-off run of the lane was not started.

Port buffers kept through repair
--------------------------------

A whole sign-off run of the lane at commit b2aae39 (the layout of commit
4875940) failed the electrical check, which the partial runs of commit
4875940 had left out: ``spill_valid`` met logic with no buffer between. That
run was stopped there. The input
buffer that the repair stage puts on every port had been taken out again
by that stage's setup repair, since the port fed a single gate. Commit
3a6518a marks every port's net as not to be touched before that repair. The
lane was routed again (``make gds-ccc_lane THREADS=6``) and signed off whole
(``signoff run signoff/ccc_lane.toml -j 12 --record``).

=============================  ====================  ====================
figure                         4875940               3a6518a
=============================  ====================  ====================
setup, flow (ps)               -27.19                -12.01
hold, flow (ps)                -2.98                 -15.39
setup, sign-off SS (ps)        -24.7 (596)           -3.3 (9)
hold, sign-off SS (ps)         met                   -3.0 (1)
hold, sign-off TT (ps)         met                   -9.9 (485)
hold, sign-off FF (ps)         -3.9 (146)            -16.8 (632)
hold cells                     6.25%                 5.28%
global routes over capacity    4,973                 4,086
router DRC markers             12                    12
electrical check               not run               passed
=============================  ====================  ====================

The buffer changed the placement and repair that follow it, so the misses
moved between setup and hold. They are still the input ports against the
registers beside them (``cfg_wdata``, ``mem_r_data``, ``scan_in`` and
``alc_lookup_credit`` at FF and TT), whose window between hold at FF and
setup at SS is 10 to 20 ps wide. The next fix remains a useful skew that
clocks those registers early.

The whole run took 1,976 s and ended in SIGNOFF FAIL with 26 checks passed
and only slack failed (excerpt in ``runs/signoff/ccc_lane_3a6518a.txt``,
figures in ``runs/signoff.csv``, which the run wrote). It started before the
pending list named the hold misses at SS and TT, which it now does. Its IR
drop was 0.75% (5.22 mV), its clock skew 34.4 ps and its port-register skew
20.7 ps, all within their limits.

Input budgets, pins off the straps and a setup ECO
--------------------------------------------------

The misses of commit 3a6518a were input ports against the registers beside
them. At FF the register's clock came 39 ps after the reference of the port
delay once the derates counted (231.6 ps early against 270.9 ps late, with
no common path credited), so a path from ``cfg_wdata`` needed about 57 ps,
two or three hold buffers, and these took about 2.45 times as long at SS,
more than the 208 ps inside the lane left. A useful skew does not widen
that window, because a register clocked earlier by some picoseconds at FF
loses about twice as many at SS. The inputs of both partitions now carry
575 ps outside instead of 625 ps (specification, Timing budgets), and setup
from the scan inputs is no longer timed in the functional mode, as at the
top, with the floorplan check as its proof.

With the new budget the hold repair could pad the inputs, and the south
band ran out of room near x = 71 to 76 um. Five runs were needed to find
why, each with the lane's usual ``make gds-ccc_lane THREADS=6``:

=============================================  ===========  =========  ========  ===============================
change                                         GR overflow  GR setup   GR hold   detailed route
=============================================  ===========  =========  ========  ===============================
575 ps, pairs abutting, row 16.2 um            stopped,     \-         \-        not run
                                               3 edges
                                               short
the same, row 18.4 um                          9,565        -32.70     +2.93     72 markers, shorts
row 18.4 um, density 0.60 (not kept)           6,057        -83.23     -16.60    stopped at 249
row 16.2 um, density 0.60 (not kept)           4,853        -144.22    +4.89     16 markers, shorts
pairs one site apart, density 0.65             6,327        -86.51     -4.23     5 markers, shorts
the same, the kit's delay cells for hold       6,473        -219.43    -4.53     49, then 59
(not kept)
M5 pins off the M5 straps (commit 2eeb933)     5,098        -361.79    +1.24     0 markers
=============================================  ===========  =========  ========  ===============================

Every run that routed left its markers at one place, x = 74.7 to 75.9 um
and y = 4 to 17 um, where a VDD and VSS pair of M5 straps (x = 75.22 and
75.41 um) stands over the pins of ``mem_b_resp``, ``cfg_valid``,
``cfg_write`` and ``cfg_addr[0]``. An M5 pin under a strap can leave only on
M4 along the die's edge, which the new hold buffers crowded. The pin script
now puts such a pin on M3 (147 of the lane's 2,534 pins), and a second call
of the router follows one that leaves markers. Abutting the memory pairs,
which removed the 12 markers of their 10 nm sliver, moved the second memory
of each pair off the site grid, so the pairs now stand one site apart
instead. The setup misses at global routing are those of the clock stage's
estimates; the routed repair removes them.

The routed lane at commit 2eeb933 had no router marker, setup -0.82 ps on
four ``mem_r_data`` inputs whose hold kept 16 to 21 ps at FF, and hold
+4.81 ps. Its whole sign-off (``signoff run signoff/ccc_lane.toml -j 7
--record``) failed on setup alone, -0.08 ps on ``mem_r_data[177]`` at SS, and
hold met at every corner. The new ECO stage (``flow/12_eco.tcl``) moves the
buffers of such paths to the low threshold, from the start of the path,
while each endpoint keeps the 5 ps hold margin. Both flavours share one
layout, so no wire changes. At commit ae0a37d it moved four input buffers.

=============================  ====================  ====================  ====================
figure                         3a6518a               2eeb933               ae0a37d
=============================  ====================  ====================  ====================
setup, flow (ps)               -12.01                -0.82                 +0.11
hold, flow (ps)                -15.39                +4.81                 +4.81
setup, sign-off SS (ps)        -3.3 (9)              -0.08 (1)             +1.4
hold, sign-off FF (ps)         -16.8 (632)           +3.0                  +3.0
router markers                 12                    0                     0
hold cells                     5.28%                 5.55%                 5.55%
global routes over capacity    4,086                 5,098                 5,098
=============================  ====================  ====================  ====================

The whole sign-off of the lane with the ECO stage, run at commit de5f9a5
(``signoff run signoff/ccc_lane.toml -j 8 --record``, 2,594 s), gave SIGNOFF
PASS with 27 checks passed: setup +1.4 ps and hold +3.0 ps at every mode and
corner, IR drop 0.75% (5.23 mV), clock skew 26.9 ps, port-register skew
17.6 ps, insertion 374.8 ps and clock slew 39.2 ps (excerpt in
``runs/signoff/ccc_lane_de5f9a5.txt``, figures in ``runs/signoff.csv``). A run
started at 11dd1b7 on the same layout failed only because the pending list
still named the two slack misses that no longer occur. The figures rest on
the memories' typical views, so their paths are estimates. Not checked
here: the lane inside flat timing with routed neighbours, since the
allocator does not route.
