Gouveia-CCC verification
========================

Testbench
---------

The self-checking testbench ``ccc_tb`` drives ``ccc_top`` at its ports and
was written from the interface and this specification, apart from the RTL.
The sign-off command builds it in Verilator from ``designs/ccc_top.json``
and runs it once for each of the twelve runs below, at the 833.3 ps period.
A run passes when it prints ``BENCH PASS`` as its last line. Each run has a
watchdog of 30,000 to 70,000 edges. The same bench serves the sign-off
configurations of the two partitions, whose RTL it holds inside the top.

The bench contains these models:

==========================  ==============================================================
model                       behaviour
==========================  ==============================================================
host memory (two)           AXI4 slave of each memory port, with set read and write
                            latency, reordering of responses across IDs, interleaved
                            read data, held table and stack write responses, and
                            SLVERR or DECERR on chosen transfers of each kind (fill
                            read, image write, table entry, stack line)
context cache (four)        spill and fill-request drivers and a fill-port receiver
                            with random ready, checking rates, resets and payload
                            stability
AXI4-Lite master            register reads and writes on ``lite_clk_out``, resets of
                            either domain in mid-transaction
scoreboard                  the reference rules of the interface (newest spill of a
                            queue pair, status, raw and compressed images byte by
                            byte in host memory, counters, stack contents)
==========================  ==============================================================

=============  ===========================================================================
run            content
=============  ===========================================================================
directed       registers, templates, masks, each fill status, each size class, a
               template write while every lane streams compressed images both
               ways (done within its idle time plus two contexts), and under a
               back-to-back stream of compressed images (one gap between
               answers at most one edge longer) and under answers without data
               (the same time at every release of the fill port over 16 edges),
               a TYPE hit offered with a spill's last beat (answered no later
               than one on a complete image plus four edges)
vectors        64 contexts from ``tests/cases/compress_vectors.hex``, which the
               reference model wrote, compared with the model's images
random         random spills and fills on all lanes (seed 1)
errors         error responses on every channel and kind of transfer (R7, S4), a
               table write error, then, after a core reset, table write-backs
               answered SLVERR (after six spills of one set, and after an update
               has freed the slot that the table still holds), whose queue pair
               must fill with ERROR until it is spilled again, fills of bank 1
               served from the victim buffer while two table reads hold miss
               entries of that bank and memory port 0's last read response was
               SLVERR, read errors on images that land in their lines behind a
               held fill port, fills below slow reads that take one line twice
               in a row or take a line again above a landed image with a read
               error, and four stack refills held in the four line registers
               with read errors on the two lower lines of class 6, which must
               both be reported and then refill and drain cleanly, then
               entries lost across the reset that keeps stored contexts: a
               queue pair whose table still leads to its first, freed slot
               after its newer write-back was answered SLVERR is drained, reset
               with ``rst_n`` low for 6 to 20 edges and restored, and must
               then fill with ERROR, before and after 24 class 3 spills of
               another lane, and never with its first or another queue
               pair's context, with the failed entry in the table after the
               drain, five lost entries of one set, after which ``DRAINED``
               must stay clear for 10,000 cycles and traffic must run again
               after a plain reset, and a lost entry whose write under
               ``DRAIN`` is answered SLVERR once, which must be written again
               before ``DRAINED``
order          ordering cases of the interface's table (R8, S6, M1 to M3, M5 to
               M8, B1), a slow fill read of a freed address, one set from every
               lane at random
stall          fill-port stalls across the update acknowledgement (R2), sixteen fill
               misses with fill ready low (R3), interleaved read data and hit
               pinning (S1, S2, M4)
reset_core     ``rst_n`` in mid-traffic with bursts half sent, accesses in the first
               cycle after it (R6, S3)
reset_lite     ``lite_rst_n`` alone in mid-transaction
drain          drain, then reset, then the stored contexts read back (R6), then
               drains written under gapless traffic in three variants (600 to
               699 addresses a class with 20 and 30 queue pairs a lane, 900 to
               999 with 20), each from a core reset on a random stream of its
               own, each of which must reach ``DRAINED`` within 5,000 cycles and
               then serve traffic again, and an image write answered only
               after the drain's walk, with ``DRAINED`` clear while it waits
               and set after it, then sixteen short drains of a class 6 that
               keeps one free address on chip, each ``DRAIN`` cleared an edge
               later than the last, after which the class may refill only
               behind its drain spill's write response
fillhit        fill-hit latency, isolated and with four lanes on one bank (R4),
               ``IDLE`` clear whenever ``STATUS`` is read during a fill, from
               twelve staggered starts, and updates of all four lanes to one
               bank held and released together, after which every lane must
               resume spilling within 12 edges of the others, and lone fill
               hits, one lane at a time after a fill of the same bank on the
               other memory port, each of which must issue its read address
               within 6 edges, as a fill hit without other traffic does
workload       sustained traffic for ``lane_rate_pct``, ``lane_rate_slow_pct`` and
               ``port_rate_pct`` (R1, R14)
stacks         class migration at full spill rate (R5), a stack spill then a refill
               of the same line (R8), a misaligned stack address (R12), stack
               empty and full, ``STACK_EMPTY`` on a class of one address (clear
               when its last address goes with nothing waiting, set while an
               allocation waits), a stack spill error
=============  ===========================================================================

Results
~~~~~~~

At commit 1e3a532 all twelve runs pass (``signoff run signoff/ccc_top.toml
--only design,bench -j 4``, 58 s) and print the figures below.

=========================  ======  ========
figure                     goal    measured
=========================  ======  ========
``lane_rate_pct``          >= 95   100.0
``port_rate_pct``          >= 90   100.0
``fill_hit_cycles``        <= 9    9
``lane_rate_slow_pct``             92.8
``migration_rate_pct``             101.7
=========================  ======  ========

At commit eacd80d all twelve runs pass with the same figures (``signoff run
signoff/ccc_top.toml --only design,bench -j 8``, 52 s). The errors run then
takes 53,695 cycles, the most of any run. Its steps on lost table entries
come after all its earlier steps, which keep their timing.

The run ``order`` found the line deadlock B1 of the design review, which the
message model had not shown.

Beyond the scoreboard's checks of every fill, the bench drains the block at
the end of seven runs and then compares every table entry in host memory,
every stack window and count, and the free lists, which must hold each free
address once. No valid table entry that has not failed may lead to an
address on a host stack, and a stored queue pair whose last table
write-back was lost, with no later one landed, must hold the failed entry. The host-memory model refuses a table write
to an entry whose earlier write has no response yet.

Mutants
~~~~~~~

The sign-off command's mutant check runs the twelve runs against 30 mutants
drawn over all modules of a level and 20 more in its control logic. The bars
are 26 of 30 and 14 of 20 caught. The draw follows the RTL, and the bench's
changes leave it as it is. The scores below are of the latest whole
sign-off runs: the lane at commit 3f121e3, the allocator at 4118602 and the
top at 2333807. The allocator's RTL changed at aabedd8, which renumbered its
draw, and its survivors are the same mutants as on the bench of 3a741ff.

=============  ========  ============  ============  =====================
level          commit    all           control       survivors
=============  ========  ============  ============  =====================
``ccc_lane``   3f121e3   30 of 30      19 of 20      98
``ccc_alloc``  4118602   27 of 30      17 of 20      15, 19, 28, 100, 102,
                                                     107
``ccc_top``    2333807   28 of 30      18 of 20      3, 18, 94, 97
=============  ========  ============  ============  =====================

The survivors are known gaps of the bench:

=============  =======  ==============================================================
level          mutant   change
=============  =======  ==============================================================
``ccc_lane``   98       the configuration read valid raised without a read
``ccc_alloc``  15       the landing compare of entry 7 of the class 7 head
               19       ``drained`` without the allocator's own idle
               28       a class 6 push during its hold
               100      the class choice's round robin after reset
               102      the class choice of the host operations
               107      the reset of the read-error flag
``ccc_top``    3        entry 7 of the class 1 head popped while it lands
               18       a bit of the push word in the window's busy flag
               94       the class 5 count update with a host operation
               97       the class 7 free offer
=============  =======  ==============================================================

Lane mutant 98 shows nothing at the ports, because the lane's read data is
zero in every cycle without a read answer and the top combines the
partitions' answers by OR. Allocator mutant 19 differs at the top only in a
cycle in which a lane is busy too, so the top's ``DRAINED`` follows the
design's edge by edge. Mutants 100 and 102 change only the order among
classes, which the specification leaves open, and 107 shows only if an
error reaches the allocator at its first reset edge, which the top's
memory-port registers, reset a cycle earlier, prevent. Top mutants 18 and
97 delay a push word or a class's transfer into its head by a cycle. Top
mutant 94 differs only when a ``STACK_COUNT`` write meets the commit of a
class 5 host operation, which the interface allows only at set-up or after
a drain. Top mutant 3 needs more entries in a head than the head and its
fetches in flight can hold, and allocator mutant 28 was judged invisible,
both by reading the RTL. Allocator mutant 15 can be reached, with two
fetch grants back to back and a free on the second, but the bench makes
frees only through whole spill and update round trips and cannot place one
on that cycle.

The read-data and fill-path mutants that the new checks catch rely on the
lanes' choice of lines (fills from the highest free line, spills from the
lowest), which the interface leaves open. The template timing under
answers without data sweeps the release of the fill port over 16 edges and
catches its mutant at 2 of them, and in a trial of 40 short drains the
allocator's mutant showed in rounds 3, 15 and 16, of which the run keeps
the first 16, so a change of timing can move
these tests off the mutants that they catch. The errors run's held stack
refills assume that held reads are answered oldest first, as the memory
model does by default.

Other known weaknesses of the bench:

* The drain run's traffic variants reach the hang of a drain under traffic
  only through random streams that hit it, about 0.3% of drains on the RTL
  of commit f825458, so a change of timing elsewhere can move them off it.
  A second hang seen once there (900 to 999 addresses a class, the second
  drain, a push word of one entry over an empty window) was not reproduced.
* The scoreboard never frees a lost entry's slot. The design frees it when
  an update of the queue pair finds that entry in the pointer cache or the
  victim buffer (the interface's Ordering table), and a later spill may then
  take the slot, which the scoreboard would report as an image or stack
  write of an address that is not free. Every run passes, so no run has had
  a spill take such a slot. For the same reason the errors run's first steps
  with lost table entries leave class 5, whose slots those entries used, out
  of their stack checks; the last steps of the run, on entries lost across
  the reset, check every class.
* The lane bench's rate figures depend on its models' latencies (lookups 6
  to 10 cycles, its lookup credit returned with the answer, write
  responses 1 to 10), and its seed does not change them.
* At a ``LANE_BYTES`` of 64 the limit of eight fill lines while spills are
  in flight was chosen on ``ccc_lane_64_tb`` itself, and no other
  workload was run against it.

Coverage
~~~~~~~~

All twelve runs together cover the RTL of each level as below, taken in
the whole sign-off runs of the third layout (the lane at commit 3f121e3,
the allocator at eabce28, the top at 2333807). The bar is 90% of lines and of
branches, and no exclusion is used.

=============  =======  ========
level          lines    branches
=============  =======  ========
``ccc_lane``   99.7%    98.4%
``ccc_alloc``  99.6%    98.9%
``ccc_top``    99.6%    98.7%
=============  =======  ========

Gate simulation and equivalence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's synthesized netlist, at commit a7f5d7a, passed all twelve runs in
place of the four lanes' RTL, from three random power-up states and from all
ones (``signoff run signoff/ccc_lane.toml --only gatesim``). The routed half
of that check was not run then, because no level had been routed. In the
whole sign-off runs of each level in one build folder the check passed all
24 of its items, synthesized and routed netlists both: the lane at commit
cb49ec9, the allocator at ab86c34 and the top at 93eb83b, and again on the
rebuilt layout, the lane and the allocator at 543eb5a and on the bench of
3a741ff, and the top at 3a741ff, and on the third layout, the lane at
3f121e3, the allocator at eabce28 and the top at 2333807. ``make equivalence`` proves each level's placed netlist equal to its
RTL, with ``scan_en`` held at 0, in 22 s for the lane, 34 s for the
allocator and 8 s for the top at that commit. The lane's proof stayed
undecided until the lane's RTL stopped reading past the ends of arrays.

Unit benches
~~~~~~~~~~~~

The unit benches under ``tb/unit``, run by ``make unit``, exercise the units
of each level alone and run in CI, outside sign-off. ``ccc_top_power_tb``
starts the top with the reset unit's delay line and the divider stopped and
the AXI4-Lite bridge holding a write that the port never took (of
``CONTROL``, then of ``STACK_BASE_LO`` of class 1), and after both resets
requires every register at its reset value and one spill and its fill to
complete. The lane bench's run ``rate`` stores 40 queue pairs with images
of classes 1 to 3 and offers fills alone, spills alone and both back to
back, against an allocator and memory that answer within 10 cycles, and
requires 95% of one context every ``256/LANE_BYTES`` cycles each way. It
runs at 16 in ``ccc_lane_tb`` and at 32 and 64 in ``ccc_lane_32_tb`` and
``ccc_lane_64_tb``.

A failing bench fails ``make unit`` unless its only errors are rates below
their goal, each listed in ``signoff/pending`` as
``unit-BENCH-CASE-DIRECTION`` with a bound that the rate is no worse than.
At commit e79d2cd every bench passes. ``ccc_lane_64_tb`` measures 100.0%
for fills alone and 96.4% each way for spills and fills together. That
margin of about one point holds for this bench's seed. Run with 17 seeds
at commit a109839, which has the same logic, 6 missed 95% in one
direction, by up to 2.2 points (spills 92.8% to 96.4%, fills 94.0% to
96.8%), so the rate at 64 stands without margin.

Reset and scan checks
---------------------

Two short simulations back the sign-off benches. The four-state reset check
shows that no control output is unknown once the block is out of reset, and
the scan shift check shows that every chain of every placed netlist shifts
with the length and polarity that the flow reported. Both run in the
four-state simulator from ``tests/checks.mk``, whose simulator commands are
in ``tools/checks.mk``.

=======================  ===============================================================
target                   check
=======================  ===============================================================
``make xcheck``          reset check of the RTL of ``ccc_lane``, ``ccc_alloc`` and ``ccc_top``
``make xcheck-LEVEL``    reset check of one level
``make scan-sim``        scan shift through the chains of all three placed netlists
``make scan-sim-LEVEL``  scan shift of one level, after ``make place-LEVEL``
=======================  ===============================================================

Logs and generated files are written to ``build/checks/``.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

Each level's RTL is simulated from the file list in ``designs/LEVEL.json``
with the memory models of ``tb/macros`` and the kit's clock-gate model.
Every register and memory starts at X, and every input of the level is
driven to a known value for the whole run. A monitor is bound into every
instance of ``ccc_top``, ``ccc_lane`` and ``ccc_alloc``. It is armed at the
16th rising edge of ``clk`` at which the level's resets have been high
(``rst_n``, and ``lite_rst_n`` at the top), stays armed to the end of the run,
and samples its outputs 100 ps after every rising and every falling edge of
``clk``. The high phase is sampled because ``lite_clk_out`` is ``clk``
through a clock gate, so an unknown gate enable shows only while ``clk`` is
high. Any X or Z on a monitored output fails the run.

=============  =====================================================================================
level          monitored outputs
=============  =====================================================================================
``ccc_top``    ``ccN_spill_ready``, ``ccN_fillreq_ready``, ``ccN_fill_valid``, ``mK_awvalid``,
               ``mK_wvalid``, ``mK_wlast``, ``mK_bready``, ``mK_arvalid``, ``mK_rready``,
               ``lite_awready``, ``lite_wready``, ``lite_bvalid``, ``lite_arready``, ``lite_rvalid``,
               ``lite_irq`` and ``lite_clk_out`` (31)
``ccc_lane``   ``spill_ready``, ``fillreq_ready``, ``fill_valid``, ``mem_aw_valid``, ``mem_w_valid``,
               ``mem_w_last`` while ``mem_w_valid`` is high, ``alc_alloc_valid``,
               ``alc_lookup_valid``, ``alc_update_valid``, ``cfg_rvalid``, ``cfg_busy``, ``idle`` (12)
``ccc_alloc``  ``laneN_alloc_credit``, ``laneN_grant_valid``, ``laneN_lookup_credit``,
               ``laneN_found_valid``, ``laneN_update_credit``, ``laneN_ack_valid``,
               ``memK_ar_valid``, ``memK_wr_valid``, ``cfg_rvalid``, ``cfg_busy``, ``idle``,
               ``drained`` and the four ``err_*`` events (36)
=============  =====================================================================================

The lane's ``mem_w_last`` is a datapath register without reset, qualified by
``mem_w_valid``, and it is unknown until the first write beat. It is
therefore monitored only with its valid. The top's ``mK_wlast`` is monitored
in every cycle.

A second monitor at the top checks its 27 ready and valid outputs
(``ccN_spill_ready``, ``ccN_fillreq_ready``, ``ccN_fill_valid``,
``mK_awvalid``, ``mK_wvalid``, ``mK_bready``, ``mK_arvalid``, ``mK_rready``
and the five AXI4-Lite handshake outputs) while ``rst_n`` is low: from the sixth rising
edge of ``clk`` after ``rst_n`` falls, and at power-up, each must be known
and low. The top runs twice. The first run starts with every register
unknown, which is optimistic at power-up, because an unknown clock enable
still gives the lite domain rising edges in simulation and those reset it.
The second (``make xcheck-ccc_top_stopped``) starts with the reset unit's
synchronizer, its delay line, its core reset and the divider's run signal
at zero and every other register unknown, the state in which the divider
does not run.

The top's bench (``ccc_xcheck_top_tb``) holds both resets low for 40 cycles,
writes the top and allocator registers, every field mask and the template of
type 1, and then spills four contexts and sends six fill requests on every
lane, with a drain set and cleared while they run. Two small AXI4 memories
answer on ``m0`` and ``m1`` with each ready high in about three cycles of
four. Table reads return empty entries and stack refills return slot
addresses. The run ends with a ``lite_rst_n`` reset alone and then a core
reset, each followed by register reads. The partition benches drive the
configuration bus as the top does and answer every request at once. The
lane's bench spills four contexts and asks for five fills, of spilled and
unspilled queue pairs and one with the wrong type. The allocator's bench
sends allocations, updates and lookups from all four lanes against the
credits it holds, then drains. A bench that sees no traffic, or does not
finish within its time limit, fails.

=============  ==============  ========================  ===================
level          cycles checked  monitors                  result
=============  ==============  ========================  ===================
``ccc_top``    3,350           top, 4 lanes, allocator   no unknown output
``ccc_lane``   1,008           lane                      no unknown output
``ccc_alloc``  1,750           allocator                 no unknown output
=============  ==============  ========================  ===================

The four runs took 2.5 s together at commit c88e488.

The check was seen to fail on two faulty copies of the RTL. With the reset
of ``ccc_credit`` removed, ``fillreq_ready``, ``mem_aw_valid``,
``alc_alloc_valid`` and ``alc_lookup_valid`` of the lane became unknown at
the first credit spent. With the reset of the divider's toggle removed,
``lite_clk_out`` was unknown in every high-phase sample and known in every
low-phase one.

Scan shift
~~~~~~~~~~

The check reads the netlist that the flow writes after detailed placement
(``build/LEVEL/layout/9_detail.v``) and the flow's chain report
(``build/LEVEL/plan/chains.json``), which lists the flops of each chain
from ``scan_in`` to ``scan_out``. ``tests/scan/scan_chains.py`` first traces
every ``scan_out`` bit back through buffers, inverters and the ``SI`` pins
of the scan flops to a ``scan_in`` bit. The trace must end at the
``scan_in`` bit of the same index and pass the report's flops in the
report's order. An even number of inverters is accepted, because the repair
after placement can buffer a chain net with a pair of inverters. Every flop of
the level must be on one of its chains. At the top, the chains on
``scan_in[39:0]`` pass through a partition instance, and port ``8n+j``
(``n`` from 0 to 3) must reach chain ``j`` of ``u_laneN`` and port ``32+j``
chain ``j`` of ``u_alloc``. The top's own chains are on ports 40 to 43.

The netlist is then simulated with the kit's cell models, one copy of them
for each threshold voltage, and the memory models of ``tb/macros``. At the
top the partitions' own placed netlists are linked in, so each of the 44
chains is shifted through the real cells of both levels. ``scan_en`` and
``scan_mode`` are high, every other input is low, and every flop starts at
X. A pseudo-random bit is shifted into each chain on every cycle for the
longest chain's length plus 128 cycles. A chain of ``L`` flops passes when
its output stays unknown for exactly ``L`` shifts and then repeats the bits
shifted in, inverted when ``L`` is odd, since the scan flop has only an
inverted output. A chain that is broken, too short, too long or crossed
with another fails, whether or not the trace found it.

=============  ======  =======================  ======================  =====================
level          chains  flops on a chain         flops on own chains     result
=============  ======  =======================  ======================  =====================
``ccc_lane``   8       3,130 to 3,136           25,082                  every chain shifts
``ccc_alloc``  8       2,542 to 2,544           20,350                  every chain shifts
``ccc_top``    44      2,542 to 4,275           17,100                  every chain shifts
=============  ======  =======================  ======================  =====================

The three levels took 21 s together, after a run of the flow from synthesis
to detailed placement at every level. The check was seen to fail on faulty
copies of those netlists and reports.

=================================================  ===========================================================
fault                                              seen
=================================================  ===========================================================
``SI`` of a flop in lane chain 0 left open         output never known, trace ends at an undriven net
flop of lane chain 1 skipped                       first bit after 3,135 of 3,136 shifts, 64 of 128 bits right
lane chain 7 started after the end of chain 6      output never known within the run
one flop left out of the report of lane chain 2    first bit after 3,136 of 3,135 shifts
``scan_in[8]`` and ``scan_in[9]`` crossed at the   about half the bits of both chains wrong
top's ``u_lane1``
=================================================  ===========================================================

The simulation has no delays, so it shows the connection of the chains and
not their hold timing, which the shift-mode timing runs cover. It shifts
only and does not check capture. The placed netlist comes before clock tree
synthesis and routing, and the check must be run again on the final netlist
by setting ``SCAN_STAGE`` to that stage's name.
