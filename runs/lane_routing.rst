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
