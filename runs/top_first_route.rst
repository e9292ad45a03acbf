First routing of the top
========================

The top was built by ``make route-ccc_top ABSTRACT_FROM_ccc_alloc=cts
THREADS=8`` on the working tree that became commit b2a5f42, without its
port-register packing: the lane's views came from its routed database (commit
07b4937) and the allocator's from its clock stage (commit d3cdbf7), since the
allocator does not route (record Allocator congestion). Every figure that
rests on the allocator's views is an estimate.

A first try read the allocator's views from placement. Its clock pin then
carried every register's clock pin, 10.6 ns of slew at the tap, and the
top's worst slack after the clock stage was -3,865 ps; views from the clock
stage replaced it.

Clock stage
-----------

=====================  =========
figure                 value
=====================  =========
placed worst slack     +44.21 ps
clock stage, setup     +1.79 ps
clock stage, hold      -70.00 ps
=====================  =========

The tap report (``make -f flow/level.mk LEVEL=ccc_top taps``) on that clock
stage's database, with the partitions' trees aimed at a mean arrival of
370 ps at SS (commit 1213a20), gave:

======================================  =====  =====  =====
figure                                  SS     FF     limit
======================================  =====  =====  =====
tap spread                              10.5   7.5    20
top registers, skew                     36.0   37.2
insertion, divided clock                554.4  385.9  760
partition skew, ``ccc_alloc``           13.2   17.5   60
partition skew, ``ccc_lane``            16.8   20.7   60
insertion, every register               601.2  407.3  650
skew across the hierarchy               103.4  68.2   120
port registers, top                     18.6   23.8   30
port registers, ``ccc_alloc``           7.6    7.8    30
port registers, ``ccc_lane``            9.2    7.8    30
======================================  =====  =====  =====

The skew across the hierarchy, 152.3 ps at SS and 124.0 ps at FF on the
estimates of commit 1eb7a07, is now within its limit at both corners.

Global route
------------

Global routing stopped on congestion. The router found 17% of the die over
what detailed routing can use, up to 260% near (221.2, 19.4) um, with
69,844 gcell edges short of free tracks, and 3,458 nets crossing the south
band under ``u_lane2`` (x = 607 to 692.5 um) where it counts 2,427 tracks.
The overflow lies in the south band, 19.4 um tall, where each lane's memory
channel (512-bit read and write data) and the allocator's two ports meet
the port logic, and along the partitions' south edges, where their pins are.
The partitions block M1 to M5, so the band's horizontal routes have M2, M4
and M6 within its height.

Next: the band's height against the strip's 4.5:1, and which buses can rise
to M6 and M7 over the partitions, judged at global route; the top's hold
(-70 ps at the clock stage) is repaired in the global-route stage, which
this run did not reach.
