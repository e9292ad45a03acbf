Placed timing at every level
============================

Each level was built through detailed placement at the slow corner, with
scan flops, clock gates, 5% OCV and 25 ps of setup uncertainty, by ``make
place THREADS=6`` (``make abstract`` for the partitions, then the top on
their abstracts). The goal for this stage is a worst slack no worse than
-42 ps, about 5% of the 833.3 ps period.

First placement
---------------

The first placement of all three levels, before commits 26bed37 and ac4521d,
missed at two levels. Its reports were not kept, and only the figures and
the failing paths below were noted.

=========  ========  =========  ================================================
level      WNS       TNS        worst paths
=========  ========  =========  ================================================
ccc_lane   +19 ps    0
ccc_alloc  -33.6 ps  -942 ps    free stacks ``window_count`` and the register
                                read data, up to -111 ps before repair
ccc_top    -45.2 ps             ``m1_wready`` to a W queue's count, and
                                ``cfg_addr`` to ``u_lane3``
=========  ========  =========  ================================================

Causes and fixes
----------------

In the allocator the lookup queue chose its head with a priority search over
every entry and fed the bank arbiter from that search, and the free path
compared the freed slot against every quarantine entry in the same cycle.
Commit 26bed37 takes the head from a flop that the queue updates one cycle
ahead, stages the frees for one cycle, and compares twelve slot bits in the
quarantine. At the top the read-address pins of each partition stood at the
far end of its south edge from the allocator, so commit ac4521d moves them
next to the allocator.

Second placement
----------------

The second placement ran at commit 123e551 on a new machine.

=========  =========  ==========  =========  ===========  =========
level      WNS        TNS         hold       area         cells
=========  =========  ==========  =========  ===========  =========
ccc_lane   +18.80 ps  0           +12.82 ps  20,405 um2   59,179
ccc_alloc  -24.69 ps  -126.08 ps  +23.15 ps  22,988 um2   90,300
ccc_top    +32.98 ps  0           +29.08 ps  168,078 um2  30,399
=========  =========  ==========  =========  ===========  =========

Area is the placed design area that the router reports, macros and
partitions included. The allocator's worst paths are now its own memory
port's read-address valid to the ``mem0_ar_valid`` port and a lane's lookup
line into the lookup queue, both within the partition's port budgets:

::

   slack  cells  start unit -> end unit
  -24.69      7  g_memport[0].u_memport -> (port)  (ar_valid -> mem0_ar_valid)
  -23.20      2  (port) -> g_lane[0].u_lookup  (lane0_lookup_line[1] -> head_line[1])
  -11.32     23  u_stacks.g_class[5].u_class.u_head -> u_stacks.g_class[3].u_class

Every level is within the goal. The placed figures rest on placement
estimates of the wires, and on the memories' typical-only timing views, so
they are estimates. Clock trees, routing and extraction were not run for
them. The allocator's read-address output path is the first to watch after
routing, since the fill-hit budget sends it straight to the top's output
register.
