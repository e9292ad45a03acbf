Flat timing
===========

``make flat-timing`` times the top with its four lanes and the allocator in
place, from each level's netlist and parasitics. The top's netlist is linked
with the partitions kept as instances, each partition's SPEF is read under
every instance of it, and the top's SPEF is read last, so that a net which
crosses a partition's edge carries the wires of both files. One session runs
for each mode (functional and shift) and corner (SS and FF), because clock
latencies mix when several corners are loaded. Each session reads the top's
constraints of its mode and ``constraints/flat.sdc``, which gives the
partitions' memories the doubled derate that their own constraints set.

Sign-off times each level alone, the top on its partitions' timing views,
and does not judge flat timing, the views against the partitions' layouts,
or whether the levels' budgets agree. Paths that start in one level and end
in another are therefore seen only here. The report groups every path by
the level of its start and end point: inside each partition instance, inside
the top, top to partition, partition to top, partition to partition, and
paths from or to the top's ports. Each group gives its worst setup and hold
slack, its endpoints and the endpoints that fail, and the worst hold and
setup path in full. Reports are in ``build/flat/MODE_CORNER.txt`` and the
table below is ``build/flat/summary.txt``.

The target stops, with no report, on any of these:

=====================================================  =====================================
input                                                  where it stops
=====================================================  =====================================
a level without its netlist or SPEF                    before any session
a SPEF that does not parse                             while reading
a driver of a loaded net, not held constant, without   after reading, naming five of them
parasitics
a timed endpoint in none of the groups                 after timing
a report without its tables or its last line           in the summary
=====================================================  =====================================

Timing misses do not stop the target; they are listed in the summary.

Run on estimates
----------------

Only the lane is routed, so the run at commit 450f3f3 took the other two
levels from their clock stage with wires estimated from placement (``make
flat-timing FLAT_ESTIMATES="ccc_alloc ccc_top" THREADS=4``). Every figure
below is an estimate.

=========  =================================================================
level      inputs
=========  =================================================================
ccc_lane   routed netlist and SPEF in the build, which are those of the third
           run of the record Lane routing (port registers at twice their
           width, not kept), not of commit b2a5f42
ccc_alloc  clock stage of commit d3cdbf7 (record Allocator congestion),
           estimated
ccc_top    clock stage of the record First routing of the top, estimated
=========  =================================================================

Worst slack in ps in the functional mode, with the failing and timed
endpoints of each kind of path where any fail:

======================  ==============  ===========  ==============
paths                   setup, SS       hold, SS     hold, FF
======================  ==============  ===========  ==============
inside partitions       -94.5 (641 of   +11.7        -0.7 (2 of
                        210,716)                     210,716)
inside the top          +5.5            -45.2 (32)   -63.5 (2,181 of
                                                     20,328)
top to partition        -7.6 (5 of      +80.7        -0.6 (1 of
                        3,430)                       3,430)
partition to top        +12.6           +42.1        +5.9
partition to partition  +18.3           +173.6       +70.8
top's ports             -75.6 (527 of   -25.0 (989)  -28.9 (2,393)
                        9,426)
======================  ==============  ===========  ==============

The worst setup inside the partitions is the allocator's own (545 failing
endpoints), as at its clock stage. Inside each lane setup is -9.9 ps at SS
(``u_fill.place_position[7]`` to ``u_fill.u_expand.data_held[40]``, behind a
clock gate), and hold +13.8 ps at SS and +5.0 ps at FF. Hold inside the top
is that of a clock stage whose hold repair waits for global routing, which
the top has not finished.

In the shift mode setup has over 3.7 ns to spare between registers. The scan
enable, from its port to lane 0's clock gates, leaves only +44.7 ps at SS:
after the port's 1 ns budget it spends about 2.6 ns in the buffers of the
top and the lane. Hold repeats the functional figures, but the scan enable's
paths join the port paths (132,042 endpoints, -41.9 ps at FF), and the clock
reaches ``lite_clk_out`` as data (-40.5 ps at SS).

The one miss between levels is hold at FF from the top's reset
synchronizer into lane 0, whose clocks part at the root of the H-tree:

::

   2.9  328.8 ^ u_reset.partition_rst_n[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  41.3  370.0 ^ u_reset.partition_rst_n[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  ...
   0.1  431.1 v u_lane0/local_rst_n$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
   ...
   2.2  417.2 ^ u_lane0/local_rst_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
  10.0  427.2   clock uncertainty
  -2.3  424.9   clock reconvergence pessimism
   6.7  431.7   library hold time
        -0.6   slack (VIOLATED)

The lane's register is clocked 88 ps after the top's, and only 2.3 ps of
pessimism is given back, because the two branches share only the root
buffer. This is the risk that the requirements name for paths between
partitions, and it has to be judged again once the top's hold repair has run
and both the top and the allocator are routed.

Port delays in a flat session count from the register nearest the mean
clock arrival of every register of the design (one in ``u_lane2`` in this
run), and not from the top's own registers as in the top's sign-off. The
port groups are listed for completeness, and the top's sign-off judges them.

=====  ======  ========  ===========
mode   corner  time (s)  memory (MB)
=====  ======  ========  ===========
func   SS      77        6,937
func   FF      76        6,929
shift  SS      91        9,699
shift  FF      100       9,695
=====  ======  ========  ===========

Each session ran on 4 threads. The estimates of the allocator and the top
took about 5 s together.

Run on the routed lane
----------------------

At commit b2aae39 the lane was routed to GDS (``make gds-ccc_lane
THREADS=6``, the lane of commit 4875940) and the allocator and the top were
taken to their clock stages on the allocator's column floorplan of commit
0c8a45e (``make cts-ccc_top ABSTRACT_FROM_ccc_alloc=cts THREADS=4``). ``make
flat-timing FLAT_ESTIMATES="ccc_alloc ccc_top" THREADS=4`` then gave, in ps,
with the allocator's and the top's wires estimated:

=======================  ========  =======  =======
paths, func              setup SS  hold SS  hold FF
=======================  ========  =======  =======
inside partitions        -27.2     +9.2     +4.1
inside the top           +37.1     -13.7    -29.2
top to partition         +12.9     +50.9    +16.5
partition to top         +57.2     +52.8    +12.4
partition to partition   +104.8    +107.4   +43.2
top's ports              -24.9     -14.3    -29.2
=======================  ========  =======  =======

Hold between the levels is met at both corners in both modes, with at least
12.4 ps at FF (``u_lane3`` to the top). The earlier miss from the top's reset
synchronizer into ``u_lane0`` does not appear on this clock stage, which
has the taller south band's H-tree and the allocator's new views. Setup inside the partitions is the
routed lane's input ports (536 endpoints, as its own sign-off finds), and
hold inside the top waits for the top's hold repair, which the clock stage
does not run. The sessions took 64 to 81 s and 6.9 to 9.7 GB each.

Run on the routed lane and allocator
------------------------------------

At commit 4c5cc57 (the allocator routed as at 8da0a6c, the lane as signed
off at de5f9a5) the top was built to its clock stage on both partitions'
routed views (``make cts-ccc_top THREADS=4``) and timed flat with only the
top estimated (``make flat-timing FLAT_ESTIMATES=ccc_top THREADS=4``).

=======================  ========  =======  =======
paths, func              setup SS  hold SS  hold FF
=======================  ========  =======  =======
inside partitions        -17.3     +10.7    +5.0
inside the top           +42.5     +42.0    +14.9
top to partition         +51.6     +80.4    +19.5
partition to top         +69.6     +66.4    +17.5
partition to partition   +133.2    +144.0   +52.5
top's ports              -53.5     -6.5     -47.9
=======================  ========  =======  =======

Hold between the levels is met at both corners in both modes, with at least
17.5 ps at FF (the allocator to the top) and 19.5 ps from the top into the
allocator. The setup miss inside the partitions is the allocator's own
(8 endpoints, the path that its routed flow reports). Inside the top hold
is met (+14.9 ps at FF) on this clock stage, which repairs hold and keeps
each clock net's registers in chains of their own. The ports miss
in both directions. At FF 1,367 of 9,514 output checks miss hold, the worst
the divider's toggle, which now ends chain 40 and drives ``scan_out[40]``
from the clock root at 22 ps, while the output delay counts from a register
of ``u_lane3`` clocked at 394 ps, so that six buffers of 38 ps still leave
-47.9 ps. At SS 42 input paths miss setup (-53.5 ps). The shift mode gives
nearly the same hold figures (-47.5 ps at FF on 1,366 outputs). The sessions took 93 to 188 s and 7.0 to 9.7 GB
each.

Routed top
----------

``make flat-timing THREADS=4`` on every level routed and extracted: the
lane and the allocator as at de5f9a5 and 8da0a6c and the top as at 6e0b1f9,
all rebuilt byte for byte at commit 09b66a6 (record Whole sign-off of the
top). Worst slack in ps, from ``build/flat/summary.txt``:

========================  ===========  ===========  ===========  ===========
paths                     setup SS     hold SS      setup FF     hold FF
========================  ===========  ===========  ===========  ===========
inside partitions         -17.3 (8,    +10.7        +103.4       +5.0
                          u_alloc)
top                       +15.1        +27.8        +249.0       +9.1
top to partition          +12.0        +129.5       +269.2       +52.5
partition to top          +22.6        +61.9        +249.1       +7.3
partition to partition    +25.5        +140.6       +346.2       +46.0
ports                     -6.8 (50)    +29.6        +183.4       +4.3
========================  ===========  ===========  ===========  ===========

These are the functional mode's figures; the shift mode's hold figures are
the same, and its setup has 358 ps or more. Hold between the levels is met
at both corners, at +7.3 ps at the least (the allocator's outputs into the
top at FF). The misses are the allocator's own setup miss (record Allocator
congestion) and setup at SS on 50 of the top's inputs: 44 into the top's
own registers (-6.2 ps) and two in each of lanes 0, 1 and 3, where
``ccN_spill_valid`` passes two AND gates to the enable of a spill entry's
clock gate (-6.8 ps). The top's own sign-off, which times the lanes by their
views, meets setup on those paths. The output hold miss of the run on
estimates (``u_clk_div.toggle`` to ``scan_out[40]``) is gone: the top's
outputs keep +29.6 ps of hold at SS and +4.3 ps at FF. The four sessions
took 129 to 151 s and 7.7 to 10.5 GB each.

On the closed allocator
-----------------------

``make flat-timing THREADS=4`` on every level routed and extracted: the lane
as at 8e0807c, the allocator with its last ECO (commit a639d96) and the top
rebuilt on it with its own hold ECO (record Whole sign-off of the top,
section The top on the closed allocator). Worst slack in ps, from
``build/flat/summary.txt``:

========================  ===========  ===========  ===========  ===========
paths                     setup SS     hold SS      setup FF     hold FF
========================  ===========  ===========  ===========  ===========
inside partitions         -2.0 (2,     +10.7        +103.4       +5.0
                          u_lane0)
top                       +11.6        +26.4        +264.7       +5.3
top to partition          +12.2        +130.2       +258.1       +59.3
partition to top          +2.8         +50.5        +244.6       +4.8
partition to partition    +13.1        +128.8       +305.0       +51.5
ports                     -7.4 (27)    +42.6        +209.3       -13.0 (51)
========================  ===========  ===========  ===========  ===========

Hold between the levels is met at both corners, at +4.8 ps at the least
(the allocator's outputs into the top at FF), and the allocator's own miss
is gone. Inside ``u_lane0`` two paths from ``u_spill.count_mask[24]`` to
``u_spill.context_raw[1]`` miss setup by 2.0 ps, where the lane alone, on the
same database, has +1.4 ps at sign-off. The ports miss setup at SS on 27 of
lane 3's fill data outputs (-7.4 ps) and hold at FF on 51 inputs of the
memory ports (-13.0 ps), counted from the mean register of the whole design,
not from the top's own registers as the top's sign-off counts them. The
shift mode's hold figures are the same (-13.4 ps at FF on the ports), and
its setup has 564.7 ps or more. Before the top's hold ECO the same run gave
-20.2 ps of hold at FF on 54 port inputs and the same figures elsewhere. The
four sessions took 83 to 100 s and 7.8 to 10.6 GB each.

Checks seen to fail
-------------------

``make flat-timing THREADS=4``, without estimates, stopped at once, since
the top has no routed netlist. On a copy of the build whose lane SPEF was cut
in the middle of a net, the reader stopped at the end of the file and the
target failed. Cut after 39,999 of its 77,364 nets, where a net ends, the
file read without error, and the annotation check stopped the session with
34,456 drivers without parasitics in each lane instance and 4,808 in the
top, whose nets run into the lanes. The summary refused a report cut after
its first 30 lines and one with a garbled group line.

Not checked
-----------

Only the sections Routed top and On the closed allocator rest on a routed
top. In the first run the
lane's files were not those of the lane's last kept run; in the second they
are. One set of extraction rules serves
both corners. The flat run is not part of CI, since it needs every level
routed.
