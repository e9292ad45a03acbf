Whole sign-off of the top
=========================

Build
-----

Every level was built again from a clean build folder at commit 09b66a6,
whose flow changes are refactorings (the scan scripts' shared writer of the
chains, one procedure for the port-register packing of every level, one
opening of a corner's session): the lane and the allocator by ``make
route-ccc_lane route-ccc_alloc`` (6 threads each, as their makefiles fix), and
the top by ``make gds-ccc_top THREADS=4`` on both routed partitions, in 17.5
minutes. Every stage that the refactorings touched gave the same database
byte for byte, so the figures equal those of commits de5f9a5 (lane: setup
+0.11 ps, hold +4.81 ps, 0 markers), 8da0a6c (allocator: setup -17.30 ps,
TNS -148.3 ps, hold -4.76 ps, 0 markers) and 6e0b1f9 (top: setup +12.00 ps,
hold +6.26 ps, 0 markers, hold cells 13.78%).

Whole run
---------

``signoff run signoff/ccc_top.toml -j 8 --record`` at commit 2b34311 (the
configuration with six times the tools' time-outs) took 121.7 minutes. Its
timing audit took 32 minutes in the functional mode and 41 in shift mode,
one core each. Verdict: SIGNOFF FAIL, 20 groups passed (bench, coverage,
mutants, equiv, rtl, gatesim, design, size, placement, macros, power,
parasitics, electrical, corners, routing, exceptions, constrained, sdc,
goals, lock); failed: structure, crossings, grid, ir, drc, lvs, clocks,
levels; open: slack. Excerpt: ``runs/signoff/ccc_top_2b34311.txt``; figures
in ``runs/signoff.csv``.

==========  ========================================================  ==================================
group       finding                                                   cause and state
==========  ========================================================  ==================================
drc, lvs    ``gds/cells``: lanes 2 and 3 not at their place in the    the GDS merge placed the mirrored
            GDS; DRC markers at x = 388 and 724 um on the lanes'      lanes with the DEF's location as
            south edges (ACTIVE, LIG, LISD and M1 spacing)            their origin, so each reached 170
                                                                      um west over its neighbour; fixed
                                                                      at 20e6eea
grid, ir    VDD and VSS have no block pin and no feed points          the top had no bumps in its
                                                                      configuration; 126 a supply at
                                                                      8e0807c
structure   48 constant outputs (AXI4 address bits 5:0, length bits   as the specification says; listed
            7:2), 8 unread inputs (AXI4-Lite strobes, address bits    at 8e0807c
            1:0)
crossings   40 scan inputs into the partitions' ``scan_in``, taken    listed as a crossing of its own at
            as asynchronous since the functional mode has a setup     8e0807c (scheme other, not
            false path on them                                        verified by the command)
clocks      port skew in shift mode: ``u_clk_div.toggle`` is a port   open; see below
            register at 38.4 ps against a mean of 575.9 ps at SS
            (537.5 ps, limit 250)
slack       setup +8.5 ps; hold -0.4 ps at FF on one endpoint         open, in signoff/pending
            (``u_alloc/cfg_rdata[11]`` to
            ``u_cfgbus.rdata_q[139]``); minimum period -17.3 ps at
            ``u_alloc/clk``
levels      no run of the partitions' own judged these GDS files      the lane's and allocator's GDS
                                                                      were rebuilt here; see below
==========  ========================================================  ==================================

The divider's toggle ends a scan chain so that it launches into no register
clocked later than itself (record Routing of the top), and so drives
``scan_out[40]`` in shift mode. It is clocked at the root, about 540 ps
before every other register, so that it breaks the port-register skew of
the shift mode. Not fixed in this run: the toggle needs to leave the chains
(a register of the clock path, which shift mode bypasses anyway), or a
register clocked with the rest must stand between it and the port.

The power of the top, 12.34 mW, holds only the top's own cells: the
partitions count with what their Liberty views state, which is nothing.

Fixes checked
-------------

At commit 8e0807c the top's GDS was merged again (``make gds-ccc_top``), and
``signoff run signoff/ccc_top.toml --only
structure,crossings,grid,ir,drc,lvs -j 8`` was run on it.

The run took 49.4 minutes (excerpt ``runs/signoff/ccc_top_8e0807c.txt``).
Structure, crossings, grid, LVS and IR passed; the lanes stand at their
places in the GDS. DRC still fails, now on the grid alone:

=================  ======  ===================================================
rule               places  where
=================  ======  ===================================================
V6.S.1-2-3         11,826  the via arrays that join the partitions' M5 straps
                           to the M8 mesh (at y = 72.2 um over ``u_lane0``,
                           for one): pdngen's cuts stand closer than 45 nm
M6.W.2             179     the M6 pads of the same stacks, 1.6 um tall (the
                           M8 strap's width) against 640 nm
=================  ======  ===================================================

Both come from ``add_pdn_connect -grid partitions -layers {M5 M8}`` in
``flow/grid_top.tcl``, which has neither a cut pitch nor a bound on the
rows of its arrays; a fix changes the top's grid and needs the top routed
again, which was not run. The markers of the whole run's other rules (the
ACTIVE, LIG, LISD and M1 rules at x = 388 and 724 um) are gone with the
lanes' misplacement.

The IR group of this run drew only the top's own 12.3 mW through its grid
(1.43%, 9.99 mV), since the partitions' views state no power. With each
partition's power from its own whole run in the configuration (lane 111.16
mW, from its run at 8e0807c; allocator 183.6 mW, from 8da0a6c), ``signoff
run signoff/ccc_top.toml --only ir -j 8`` (18.4 minutes, excerpt
``runs/signoff/ccc_top_ir.txt``) drew 641 mW through the top's grid and
found a static drop of 18.87% on VDD and 19.80% on VSS (132 and 139 mV, both
over the middle of ``u_alloc``) against the top's 2%. The M8 and M9 mesh of
1.6 um straps every 21.6 um, and the via stacks from it to the partitions'
M5 straps, carry about 0.9 A; at the sign-off's 0.4 ohm a square on M9 a
21.6 um length of one strap alone is 5.4 ohm. The top's grid needs wider and
denser upper straps, more feed points, or both, which changes the top's
floorplan of M8 and M9 and needs it routed again; it was not run.

Hold cells
----------

The 18,948 hold cells of the routed top (13.78% of its cell area) are 4,930
from the clock stage, 216 from global routing and 13,802 from the repair
on extracted wires after detailed routing, whose first round found 2,263
endpoints short of hold by up to 25.2 ps and inserted 13,617 buffers. The
figure of 13,617 belongs to that round, not to global routing as the record
Routing of the top and the pending list had it. The routes' own parasitics
therefore show hold misses that the global route's estimates did not.

A trial that lets global routing's hold repair use the kit's delay cells,
as the clock stage does (``HOLD_CELLS`` freed around ``repair_timing -hold``
in the global-route stage; working tree, not kept), gave 19,406 hold cells,
13.58% of the cell area, setup +0.26 ps and hold +3.84 ps: global routing
then inserted 5,110 delay cells where it had inserted 41 buffers, and the
routed repair still added most of the rest. The share is left open.

Levels
------

The levels group asks that each partition's own run pass on the same GDS
and RTL. The lane's and the allocator's GDS were merged again in this build,
so the lane was signed off again on its own: ``signoff run
signoff/ccc_lane.toml -j 6 --record`` at commit 8e0807c, on the GDS merged
at that commit, took 40.5 minutes and gave SIGNOFF PASS with 27 checks, the
same figures as at de5f9a5 (setup +1.4 ps, hold +3.0 ps; excerpt
``runs/signoff/ccc_lane_8e0807c.txt``). The allocator has no passing run,
so the top's levels group stays open on it. A second whole run of the top
was not made.

Grid, bumps and the scan output
-------------------------------

Sign-off's drop at the top draws a partition's current at the centres of
the shapes of its supply pins. The abstracts of commit 8e0807c gave each M5
strap three such shapes, the whole strap and a stub at each end, so the
current of every strap entered at its ends and its middle and ran along
120 nm of M5 (3.9 ohm per um) to the nearest via stack, up to 16 um away.
In the run's current file (``ir/VDD.current.csv``), the M5 segment from the
stack at y = 224.2 um to the allocator's north end at 239.7 um carries
2.14 mA, 125 mV of the 132 mV. The mesh's own share was small by
comparison.

The fix gives each partition's abstract windows 0.6 um tall on its straps
as its supply pins, where the top's M8 straps of the same supply cross, and
lines the M8 mesh up with them (6.48 um pitch, VSS 3.0 um above a
partition's south edge). The stacks from the windows to M8 have seven rows
of cuts 80 nm apart. M9 has 1.8 um straps at the same pitch, and the bumps
are 16 um pads with eight feed points on each of the three straps of their
supply under them, 102 bumps a supply (``make bumps``). The divider's toggle
stands last but one in its chain, so that a leaf register drives
``scan_out[40]``.

Three steps did not stand. With the windows as new supply terminals of the
partitions' databases, every later stage saw the ports in another order,
and the lane placed differently (routed setup -11.39 ps). With the windows
replacing the shapes of the same terminals, global placement came out the
same cell for cell, but the flow's repair after the clock tree moves cells
off the rails that its estimate of the drop finds lowest, which now differs
(4 cells moved in the allocator where 5 were), and the allocator's detailed
routing ended with 27 extraction faults. The windows are therefore in the
abstracts only, and both partitions keep their databases of 8e0807c and
8da0a6c byte for byte. Sized by the M8 strap, the stacks had M6 pads 1.73 um
tall (the deck allows 640 nm), and global routing of the top overflowed by
8,446 tracks. With M8 straps 1.8 um wide, covering 56% of the top, the
extracted wires after detailed routing started the repair at setup
-103.8 ps and hold -34.7 ps, and it ended at -135.65 ps with 15.49% hold
cells. M8 now has 0.6 um straps.

======================  ============  ===========  ===========
figure                  2b34311 and   M8 1.8 um    M8 0.6 um
                        8e0807c       (8ba1cad)    (7f9af6f)
======================  ============  ===========  ===========
routed setup (flow)     +12.00 ps     -135.65 ps   +6.35 ps
routed hold (flow)      +6.26 ps      -8.05 ps     +5.74 ps
hold cells              13.78%        15.49%       13.82%
router markers          0             0            0
IR drop VDD / VSS       18.87/19.80%  1.12/1.05%   1.07/1.00%
DRC markers judged      12,005        not run      0
port skew, shift, SS    537.5 ps      not run      not finished
======================  ============  ===========  ===========

The figures of the last column come from ``make gds-ccc_top THREADS=4``
and from ``signoff run signoff/ccc_top.toml --only`` runs of the groups
that had failed, each with its own output folder, on the top routed at
commit 7f9af6f (excerpts in ``runs/signoff/ccc_top_7f9af6f.txt``).
Structure, grid, crossings, LVS, IR, macros, routing and DRC pass, the last
with no judged marker in the 460 windows that the deck ran on. The slack
group misses only the allocator's minimum period, which is listed (setup
+17.9 ps at SS, hold +2.6 ps at FF). The clocks group of the same run had
not finished when this record was written, so the port skew in shift mode
is not yet judged on this layout; the flow's routed clock report gives a
port-register offset of 29.0 ps at SS in the functional mode and 93.0 ps in
shift mode, against 534.2 ps at the toggle before. The IR figures of the middle column are from
``--only ir`` on the top routed at 8ba1cad. A whole run of the top on this
layout was not made. The floorplan check passes on the top placed at
7f9af6f, and the scan shift simulation (``make scan-sim-ccc_top``) shifts
44 chains with 4,404 shifts and 0 faults.

Rebuilt from a clean build
--------------------------

Every level was built again at commit 9f3dd3d into an empty build folder
(``make gds-ccc_top THREADS=4``). The lane and the allocator came out byte
for byte as at 8e0807c and 8da0a6c, but the top did not come out as it was
recorded at 7f9af6f, with the same content and thread count:

======================  ===========  ===========
figure                  7f9af6f      9f3dd3d,
                        (recorded)   clean build
======================  ===========  ===========
routed setup (flow)     +6.35 ps     +1.81 ps
routed hold (flow)      +5.74 ps     -7.19 ps
tracks over capacity    7,361        5,275
hold cells              13.82%       13.69%
router markers          0            0
======================  ===========  ===========

The logs of the recorded build were not kept, so the stage at which the two
parted is not known. The hold misses of the clean build are the lanes' fill
data on the north edge at FF, from a lane's fill port register through the
top's output buffer to its pin, against the top's reference register: the
repair after detailed routing ended at +5.0 ps in its session of both
corners, and the one-corner report at -7.19 ps.

The top's own clock tree
------------------------

Sign-off times the top's ports against the top register nearest the mean
arrival, so the top's own registers must arrive with the partitions' port
registers. The clock stage estimates them so, but after detailed routing
the top's own tree is late, while each partition's tree is extracted within
4 ps of its estimate:

=========================  ==========  ==========  ===========  ==========
mean register arrival, SS  clock       routed      difference   build
                           stage
=========================  ==========  ==========  ===========  ==========
top, own registers         507.6 ps    592.5 ps    +84.9 ps     9f3dd3d
top, own registers         522.0 ps    644.1 ps    +122.1 ps    (tree)
top, own registers         517.4 ps    581.6 ps    +64.2 ps     a639d96
allocator                  382.6 ps    384.0 ps    +1.4 ps      8da0a6c
lane                       370.9 ps    374.7 ps    +3.8 ps      8e0807c
=========================  ==========  ==========  ===========  ==========

The taps stay matched. The tap report now also runs on the routed top with
its extracted wires (``make -f flow/level.mk LEVEL=ccc_top routed-taps``,
commit d2d7556). On the top of fc26977, whose clock nets are those of
a639d96, it gives:

==============================  ===========  ===========  ======
figure                          clock stage  routed       limit
                                SS / FF      SS / FF
==============================  ===========  ===========  ======
tap spread                      3.9 / 2.6    9.8 / 7.8    20
insertion, every register       575.4 /      621.4 /      650
                                401.3        455.3
insertion, divided clock        506.3 /      603.2 /      760
                                350.4        428.7
skew across the hierarchy       75.6 / 61.9  71.4 / 80.8  120
port registers, top             14.4 / 18.9  39.1 / 42.3  30
port registers, allocator       9.7 / 11.4   9.7 / 11.4   30
port registers, lane            7.2 / 5.8    7.2 / 5.8    30
==============================  ===========  ===========  ======

On the routed top the partitions' registers lie from 550.0 to 596.0 ps at
SS and the top's own registers at 581.6 ps with 66.9 ps of skew, and the
spread of the top's port registers fails the specification's 30 ps, which
the clock stage met. The target fails on it, and the miss is listed. In the build of the second row, the top's own
registers came 40 ps after the lanes' at FF and the fill data outputs missed
hold by 48.4 ps in the flow.

The routed repair's hold cells land where the lanes and the top's late
registers meet. Counted by the register or pin that each chain of hold
cells ends at, on the top rebuilt at 9f3dd3d: the memory ports' write
queues, which take the lanes' write data (10,822), the lanes' spill data
inputs (2,008), the configuration bus (928), the register bridge (272) and
the rest below 200. Two trials on the allocator of this session, judged
after detailed routing and not kept:

=============================  ===========  ===========  ===========
figure                         as built     delay cells  clock nets
                                            in repairs   on M6, M7
=============================  ===========  ===========  ===========
routed setup (flow)            +0.18 ps     -40.14 ps    +1.01 ps
routed hold (flow)             -2.69 ps     +5.94 ps     -10.44 ps
hold cells                     14.40%       12.37%       13.09%
own registers, routed, SS      581.6 ps     \-           619.5 ps
insertion, every register, SS  621.4 ps     \-           652.9 ps
=============================  ===========  ===========  ===========

The delay cells (the kit's HB cells, freed around the hold repairs of global
and detailed routing as the clock stage frees them) ran on the allocator's
intermediate build, the others on a639d96. Neither cures the cause: the
top's own tree must be built, or its routes held, so that its registers
arrive where the clock stage put them, and the hold repair at the clock
stage, which uses delay cells, then covers the lanes' outputs.

The top on the closed allocator
-------------------------------

The top was built again on the allocator of commit a639d96 and the lane of
8e0807c (``make gds-ccc_top THREADS=4``): setup +0.18 ps and hold -2.69 ps
in the flow, 7,028 tracks over capacity at global routing, no router
marker, and 14.40% hold cells. Sign-off's slack group (``signoff run
signoff/ccc_top.toml --only slack``) read setup +16.3 ps and hold -6.3 ps at
FF on 8 endpoints, ``m0_arready`` into the read-address queue of ``u_mem0``,
whose count register is clocked 91 ps after the reference register at FF;
the allocator's minimum period now passes. Commit fc26977 gives the top's
routed ECO the allocator's hold passes, with a target of 4 ps: 7 cells went
one threshold slower and 69 cells took another size, most of them the
output buffers of the lanes' fill data, which became delay cells. The flow
then reads setup +0.18 ps and hold +3.97 ps, and sign-off's slack and
electrical groups (``--only slack,electrical``) read setup +8.4 ps and hold
-0.8 ps at FF on 2 endpoints, ``u_alloc/mem1_ar_id[7]`` into the queue of
``u_mem1``, with the electrical limits met. The flow and sign-off part by
4.8 ps there.

Whole run on the closed allocator
---------------------------------

``signoff run signoff/ccc_top.toml -j 8 --record`` on the top of commit
fc26977 took 172 minutes and ends in SIGNOFF FAIL with 26 groups passed:

==========  ================================================================
group       result
==========  ================================================================
passed      lock, size, structure, equiv, bench, design, rtl, coverage,
            gatesim, placement, crossings, mutants, LVS, grid, DRC (no judged
            marker in 460 of 2,300 windows), power (641.1 mW), parasitics,
            electrical, corners, IR drop (2,448 feed points a supply),
            macros, exceptions, constrained, SDC, routing, goals
open        slack: setup +8.4 ps, hold -0.8 ps at FF on 2 of 40,593
            endpoints in both modes, ``u_alloc/mem1_ar_id[7]`` into the
            read-address queue of ``u_mem1``, listed
failed      clocks: port skew in the shift mode, 544.4 ps at SS against 250,
            at the divider's toggle (clocked at 38.4 ps, mean 582.8 ps),
            which still counts as a port register though it stands last but
            one in its chain
failed      levels: no run of the lane's or the allocator's own has judged
            the GDS merged in this build; their passing runs judged GDS
            files merged in other build folders
==========  ================================================================

Structure, crossings, grid, IR, DRC and LVS, which had failed in the whole
run at 2b34311 (on entries the configuration lacked, on the GDS merge and on
the missing bump positions), pass. The excerpt is
``runs/signoff/ccc_top_fc26977.txt``.

One build for every level
-------------------------

The levels group takes a partition's passing run only on the very GDS that
the top's build merges. Streamed with time stamps, the same routed design
gave a new GDS at each merge. From commit cb49ec9 the merge writes no time
stamps: the lane's GDS merged twice gives one hash, and the lane and the
allocator rebuilt in another folder give the same bytes. In the build folder
that the top's run uses, the partitions were then signed off again, whole,
one after the other:

==========  =========  ===========  =============  ==========  =============
level       commit     verdict      setup / hold   minutes     checks
==========  =========  ===========  =============  ==========  =============
ccc_lane    cb49ec9    PASS         +1.4 / +3.0    49.7        27 passed
ccc_alloc   ab86c34    PASS         +2.2 / +1.4    113.7       27 passed
==========  =========  ===========  =============  ==========  =============

(``signoff run signoff/LEVEL.toml -j 8 --record``.) Both databases equal
those of their earlier passing runs (lane 8e0807c, allocator a639d96), so
the figures are the same.

The divider's toggle
~~~~~~~~~~~~~~~~~~~~

In the shift mode ``scan_en`` reaches every scan register, so sign-off
counts all 17,100 of the top's scan registers as port registers of that
mode, the divider's toggle among them, although it stands last but one in
its chain. The toggle is clocked at the root on purpose, on the early branch
that the plan gives the divider (specification, Clocking), about 540 ps
before the mean register. Commit ab86c34 lists it under ``[[timing.offset]]``
in the top's configuration with that reason; its paths from ``scan_en`` are
timed in the slack group as any.

Flow and sign-off apart on hold
-------------------------------

At fc26977 the flow read +5.9 ps on ``u_alloc/mem1_ar_id[7]`` into
``u_mem1.u_ar_queue.g_entry[2].stored[67]`` where sign-off read -0.8 ps. A
session of one corner (FF) on the routed top, with the flow's own
extraction, gives the path point by point: sign-off's extraction loads the
allocator's output with 22.0 fF where the flow's has 24.0 fF, and clocks the
queue register 6.3 ps later (481.6 against 475.3 ps). The kit's via
resistances, which the technology LEF lacks, set on the cut layers before a
fresh extraction, left the flow's figure at +5.9 ps, so they are not the
cause. Over the 175 endpoints that both read below 8 ps, sign-off is 0.6 ps
below the flow at the median and 6.7 ps at the most, the largest on the
memory ports' read-address queues.

Trials, each built from the routed top of fc26977 in a folder of its own:

=====================================  ==========  ==========  ===============
trial                                  flow setup  flow hold   kept
=====================================  ==========  ==========  ===============
ECO: delay cell before each endpoint   -0.29 ps    -25.77 ps   no
with no cell to change (target 8 ps)
ECO: delay cell at the net's driver    -0.10 ps    -30.19 ps   no
(target 8 ps)
repair after detailed routing at 8 ps  +0.25 ps    -0.09 ps    yes
(``ROUTED_HOLD_MARGIN``)
ECO sizing at any threshold            +0.25 ps    +2.57 ps    yes
(``ECO_HOLD_SIZING = 2``)
and up to 1.6 times the cell's area    +0.25 ps    +4.05 ps    yes
(``ECO_HOLD_SIZING_AREA``)
=====================================  ==========  ==========  ===============

The two delay-cell trials failed after routing, on the lanes' write data
into ``u_mem1``'s write queue: the nets of every resized or inserted cell
are routed again, and a net that had held its loads' hold by a detour lost
it (the lane's ``mem_w_data[151]`` went from 29.3 fF and 38.5 ps of wire to
15.1 fF and 9.9 ps). The ECO decides on the old wires, so it does not see
this.

With the repair after detailed routing asking 8 ps of hold, sign-off's slack
group (``--only slack,electrical``) read setup +6.6 ps and hold -3.9 ps at
FF on 2 endpoints: the allocator's outputs into the read-address queues now
have +2.1 ps and more, and what misses are the read-ready inputs
``m1_arready`` and ``m0_arready`` into the queues' count registers (-3.9 and
-1.2 ps), whose setup at SS is +15.8 and +22.6 ps. Their window between
setup and hold is 12 ps wide, and the flow reads it about 5 ps to the setup
side, so no cell of the same threshold and area steps into it. The ECO's
sizing may now take a cell of any threshold and, for the top, up to 1.6
times the area: 4 cells changed (a hold buffer to HB3xp67_SL, the first OR
gate of ``m0_arready``'s path to OR2x4_SL and the two input buffers), and
the flow reads setup +0.25 ps and hold +4.05 ps with no router marker and
14.86% hold cells. Sign-off's slack group on this layout (``--only
slack,electrical``, stopped once the functional mode's corners were timed,
to free the machine; its timing files read) gives setup +11.3 ps at SS and
hold +0.1 ps at FF, the count register of ``m0_arready`` the closest, then
``m1_arready``'s at +0.4 ps.

A clean build of the top of commit 71c42fb (the repair at 8 ps), in an empty
folder for the top with the partitions copied in, gave the same DEF, netlist,
SPEF and GDS, byte for byte, as the incremental build of the same content
(45.8 minutes). The top thus rebuilds exactly from its committed files. Why
7f9af6f had recorded other figures was not tested; a likely cause is that
the keys of the stages up to detailed placement hold their scripts, the
constraints and the netlist but not the partitions' timing views that their
repairs read, so that a build which kept those stages across a change of
the views kept stages timed on the old views. From commit 97a1669 the top's
stage keys hold the partitions' slow views as well (``OPEN_VIEWS``); the top
rebuilt from its floorplan with these keys gave the same DEF, netlist, SPEF
and GDS again.

CI (``.ci/run`` on a clean clone, empty HOME) now routes every level, the
top on the routed partitions, and passed at commit 93eb83b in 3,397 s; the
top it built has the same DEF, netlist and SPEF, byte for byte, as the one
signed off.

Whole run in the partitions' folder
-----------------------------------

``signoff run signoff/ccc_top.toml -j 8 --record`` on the top of 8f50cf0,
run at commit 93eb83b in the build folder where the lane and the allocator
had just passed, took 170 minutes and ends in SIGNOFF PASS with 29 groups
passed: setup +11.3 ps at SS and hold +0.1 ps at FF in both modes, clocks
(the toggle listed as clocked apart), levels (both partitions' runs on the
very GDS merged), LVS, DRC, IR drop, crossings, routing, electrical, power
641.2 mW and the rest. The excerpt is ``runs/signoff/ccc_top_93eb83b.txt``.
The own checks that the command does not hold still miss: the top's
hold-cell share (14.86% against 7%) and its routed port-register spread
(39.7 ps at SS, 42.9 ps at FF, against 30), both listed.
