Gouveia-CCC interface
=====================

Gouveia-CCC sits between the NIC's context cache and the host fabric. The
context cache spills queue-pair contexts into it on the north edge and asks
for them back with fill requests. The block stores each context in host
memory through two AXI4 master ports on the south edge, compressed where that
saves space, and returns it on the fill port. Software configures it through
an AXI4-Lite slave on the west edge. This document gives everything that is
visible at the ports and registers, and it is the reference for the
testbench.

Conventions
-----------

All ports of the north and south edges are sampled on the rising edge of
``clk``. A transfer takes place on a channel at every rising edge at which
its valid and ready signals are both high. Byte ``k`` of a 512-bit data bus is
carried on bits ``8k+7`` to ``8k``, and the byte with the lowest address comes
first. A context is 256 bytes, moved in four beats of 64 bytes, and beat
``b`` carries context bytes ``64b`` to ``64b+63``. A field is 4 bytes, so a
context has 64 fields and beat ``b`` holds fields ``16b`` to ``16b+15``.

``LANE_BYTES`` is the number of bytes that a lane moves through its
compressor and decompressor in one cycle. It is 16 in this version, so a
lane takes one context every 256/``LANE_BYTES`` = 16 cycles in each
direction. Spill beats pass through a two-beat input buffer into a
one-context staging register, so after an idle stretch the lane can accept
several beats in consecutive cycles. Over any stretch of cycles it accepts at
most eight beats more than one every 4 cycles. Data beats of a fill leave
through an output register and a spare register, and over any stretch the
lane offers at most four data beats more than one every 4 cycles. A one-beat
response without data can follow the beat before it in the next cycle.

Ports
-----

North edge, one set for each lane ``N`` from 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Context-cache bank ``N`` talks only to lane ``N``. A queue pair must always
use the same bank, because the lanes do not share their in-flight buffers.

=========================  =====  =====  ==================================================
port                       dir    bits   meaning
=========================  =====  =====  ==================================================
``ccN_spill_valid``        in     1      spill beat offered
``ccN_spill_ready``        out    1      spill beat accepted
``ccN_spill_qp``           in     24     queue pair, the same on all four beats
``ccN_spill_type``         in     4      context type, the same on all four beats
``ccN_spill_data``         in     512    context beat
``ccN_fillreq_valid``      in     1      fill request offered
``ccN_fillreq_ready``      out    1      fill request accepted
``ccN_fillreq_qp``         in     24     queue pair
``ccN_fillreq_type``       in     4      expected context type
``ccN_fill_valid``         out    1      fill beat offered
``ccN_fill_ready``         in     1      fill beat accepted
``ccN_fill_qp``            out    24     queue pair of the request
``ccN_fill_type``          out    4      type of the request
``ccN_fill_status``        out    2      outcome, see below
``ccN_fill_data``          out    512    context beat, zero unless the status is OK
=========================  =====  =====  ==================================================

South edge, memory port ``K`` of 0 and 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port is an AXI4 master with a 64-bit address, 512-bit data and an 8-bit
ID. Port ``m0`` carries the traffic of lanes 0 and 1, port ``m1`` that of
lanes 2 and 3, and the allocator uses both. Every burst is INCR with a beat
size of 64 bytes, and every address is 64-byte aligned, so the signals
AxSIZE, AxBURST and the six low address bits are left out or tied. Bursts
never cross a 4 KB boundary.

=====================  =====  =====  ================================================
port                   dir    bits   meaning
=====================  =====  =====  ================================================
``mK_awvalid``         out    1
``mK_awready``         in     1
``mK_awid``            out    8      see the ID table
``mK_awaddr``          out    64     bits 5:0 are zero
``mK_awlen``           out    8      beats minus one, 0 to 3
``mK_wvalid``          out    1
``mK_wready``          in     1
``mK_wdata``           out    512
``mK_wstrb``           out    64
``mK_wlast``           out    1
``mK_bvalid``          in     1
``mK_bready``          out    1      high whenever ``rst_n`` is not asserted
``mK_bid``             in     8
``mK_bresp``           in     2
``mK_arvalid``         out    1
``mK_arready``         in     1
``mK_arid``            out    8
``mK_araddr``          out    64     bits 5:0 are zero
``mK_arlen``           out    8      beats minus one, 0 to 3
``mK_rvalid``          in     1
``mK_rready``          out    1      high whenever ``rst_n`` is not asserted
``mK_rid``             in     8
``mK_rdata``           in     512
``mK_rresp``           in     2
``mK_rlast``           in     1
=====================  =====  =====  ================================================

The ID tells the memory system nothing it must honour beyond AXI4's own
rules, and read data of different IDs may be interleaved beat by beat.

=============  =============================  =================================================
ID bits 7:6    use                            bits 5:0
=============  =============================  =================================================
``00``         fill read of an image          lane (5:4) and in-flight line (3:0)
``01``         image write                    lane (5:4), zero (3:0); one ID for each lane
``10``         pointer table read or write    allocator's own tag
``11``         free stack refill or spill     allocator's own tag, class (2:0)
=============  =============================  =================================================

West edge, registers
~~~~~~~~~~~~~~~~~~~~

An AXI4-Lite slave with a 16-bit byte address and 32-bit data, on
``lite_clk``. ``lite_clk`` is ``clk`` divided by two inside the block and is
forwarded on ``lite_clk_out``. The AXI4-Lite inputs and outputs are timed
against the rising edge of ``lite_clk_out`` at its pin.

====================  =====  =====  ==============================================
port                  dir    bits   meaning
====================  =====  =====  ==============================================
``lite_clk_out``      out    1      forwarded register clock
``lite_rst_n``        in     1      register-domain reset, asynchronous, active low
``lite_awvalid``      in     1
``lite_awready``      out    1
``lite_awaddr``       in     16
``lite_wvalid``       in     1
``lite_wready``       out    1
``lite_wdata``        in     32
``lite_wstrb``        in     4
``lite_bvalid``       out    1
``lite_bready``       in     1
``lite_bresp``        out    2      OKAY, or SLVERR outside the register windows
``lite_arvalid``      in     1
``lite_arready``      out    1
``lite_araddr``       in     16
``lite_rvalid``       out    1
``lite_rready``       in     1
``lite_rdata``        out    32
``lite_rresp``        out    2      OKAY, or SLVERR outside the register windows
``lite_irq``          out    1      level interrupt, on ``lite_clk``
====================  =====  =====  ==============================================

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

===================  =====  =====  =================================================
port                 dir    bits   meaning
===================  =====  =====  =================================================
``clk``              in     1      core clock, 1.2 GHz, south edge middle
``rst_n``            in     1      core reset, asynchronous, active low
``scan_en``          in     1      shift enable
``scan_mode``        in     1      test mode, bypasses the clock divider
``scan_in``          in     44     chain inputs
``scan_out``         out    44     chain outputs
===================  =====  =====  =================================================

In functional operation ``scan_en`` and ``scan_mode`` are low.

Spill
-----

A spill is four beats on the spill port, with the queue pair and type held
on every beat. The lane takes the queue pair and type from the first beat.
Type values 12 to 15 are reserved, and a context of such a type is stored
raw with every field taken as used.

The context is stored as an image, either compressed or raw.

#. Every beat is XORed with its type's template beat, and fields whose bit
   in the type's used-field mask is 0 are set to zero.
#. The nonzero bytes of beat ``b`` form a 64-bit mask ``M[b]``, bit ``k``
   for byte ``k`` of the beat.
#. The compressed image is a 32-byte header slot holding ``M[0]`` to
   ``M[3]`` as four little-endian 64-bit words, followed by the nonzero
   bytes of beats 0 to 3 in byte order, packed without gaps, padded with
   zero to a whole number of 32-byte slots.
#. If the compressed image would take eight slots or more, the context's
   own 256 bytes are stored instead, as they arrived.

An image's size class is its slot count, 1 to 8, and class 8 is raw. A
compressed image of ``n`` nonzero bytes takes ``1 + ceil(n/32)`` slots, so it
is stored compressed exactly when ``n`` is at most 192. An image is written
in one burst of ``ceil(class/2)`` beats, and when the class is odd the last
beat's upper 32 bytes carry zero strobes. Its address is aligned to 64
bytes for classes 1 and 2, 128 for 3 and 4, and 256 for 5 to 8, and is
``IMAGE_BASE`` times 2\ :sup:`37` plus 32 times the image's slot address.

After the write response the allocator records the image in the queue
pair's pointer entry and frees the address of the queue pair's previous
image, if it had one that did not fail.

Fill
----

A fill request names a queue pair and the type that the context cache
expects. The response comes on the fill port, with the request's queue pair
and type on every beat, and is one of the following.

==========  =====  ======================================================  =============
status      code   case                                                    beats
==========  =====  ======================================================  =============
OK          0      the newest stored context, with unused fields zero      4
MISS        1      the queue pair was never spilled                        1, data zero
TYPE        2      the stored context has another type                     1, data zero
ERROR       3      the image's write or a read of it had an error           1, data zero
==========  =====  ======================================================  =============

A response is complete before its first beat is offered, so an error on
any beat of an image's read gives an ERROR response and no data. The order
of responses across queue pairs is free. The order is also free within a
queue pair, so a context cache that must tell two fills of one queue pair
and type apart keeps only one outstanding. A lane accepts at most one fill
request every 256/``LANE_BYTES`` cycles, and holds ``fillreq_ready`` low
between them.

A fill returns the context of the newest spill of its queue pair whose last
beat was accepted at or before the edge at which the fill request was
accepted. A spill whose last beat is accepted later is not seen by that
fill.

Fill-hit latency
~~~~~~~~~~~~~~~~

On a fill that misses the lane's in-flight buffer and hits the allocator's
pointer cache, the read address is transferred on the lane's memory port at
most 9 clock edges after the edge at which the fill request was accepted,
while ``arready`` is held high. Without other traffic it is 6 edges. The
figure ``fill_hit_cycles`` is the largest such count over the fill-hit test,
which also sends lookups from all four lanes to one bank in one cycle while
a pointer update of that bank waits.

Registers
---------

All registers are 32 bits at 4-byte aligned addresses. Reads of unused
words inside a window return zero, writes to them are ignored, and both
respond OKAY. Accesses outside the four windows respond SLVERR. Writes take
effect in the core before the write response is sent. ``lite_wstrb`` is
ignored, and every write writes the whole register.

Top window, 0x0000 to 0x00FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===================  ======  ===========================================================
address    name                 access  fields
=========  ===================  ======  ===========================================================
0x0000     ``VERSION``          RO      0x4343_0100
0x0004     ``CONTROL``          RW      bit 0 ``DRAIN``
0x0008     ``STATUS``           RO      bit 0 ``IDLE``, bit 1 ``DRAINED``
0x000C     ``IRQ_STATUS``       W1C     bit 0 ``WRITE_ERROR``, bit 1 ``READ_ERROR``, bit 2
                                        ``MISALIGNED``, bit 3 ``STACK_EMPTY``
0x0010     ``IRQ_ENABLE``       RW      bits 3:0, as ``IRQ_STATUS``
0x0014     ``IMAGE_BASE``       RW      bits 26:0, address bits 63:37 of every image
0x0018     ``TABLE_BASE_LO``    RW      bits 31:6, address bits 31:6 of the pointer table
0x001C     ``TABLE_BASE_HI``    RW      address bits 63:32 of the pointer table
=========  ===================  ======  ===========================================================

``lite_irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are
both set. ``IDLE`` is set when no spill or fill is in progress in any lane,
no burst is outstanding on either port and no request is in the allocator.
It does not wait for the template clear that follows ``rst_n``, during which
the north ports are not ready. While ``DRAIN`` is set, ``IDLE`` also stays
clear until the allocator has walked every set of its pointer cache, which
takes about 1,000 cycles even when no entry is stored.
``DRAINED`` is set when ``DRAIN`` is set, ``IDLE`` is set, every dirty pointer
entry has been written to the table, the table entry of every queue pair
still listed after a failed table write-back has been written again as a
failed entry (see Ordering), and every free-stack window has been spilled to
host memory. While ``DRAIN`` is set, the lanes accept no new spill or fill
request, and the stacks stop refilling except for a class
with an allocation waiting and nothing on chip. A refill that the stacks
chose before the write took effect may still be issued, up to about 50
cycles after the write response. Clearing ``DRAIN`` resumes normal
operation.

Allocator window, 0x0100 to 0x01FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For class ``c`` from 1 to 8, with ``k = c - 1``:

=============  ==================  ======  =======================================================
address        name                access  fields
=============  ==================  ======  =======================================================
0x100 + 16k    ``STACK_BASE_LO``   RW      bits 31:6, address bits 31:6 of the class's host stack
0x104 + 16k    ``STACK_BASE_HI``   RW      address bits 63:32
0x108 + 16k    ``STACK_COUNT``     RW      addresses held in host memory
0x10C + 16k    ``STACK_WINDOW``    RO      addresses held on chip, 0 to 256
0x180          ``ERROR_ADDR``      RO      slot address of the last logged error, the queue pair
                                           for a pointer-table read or write error, or the stack
                                           index of the line's first entry for a refill error
0x184          ``ERROR_INFO``      RO      bits 1:0 kind (1 write, 2 read, 3 misaligned),
                                           bits 5:4 lane, bits 10:8 class minus one,
                                           bits 31:16 errors logged, saturating
0x188          ``STACK_ERROR``     W1C     bit ``k`` set when a refill or spill of class ``c`` had an error
=============  ==================  ======  =======================================================

Lane window, 0x0200 to 0x02FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For lane ``N``, counters that wrap at 2\ :sup:`32` and are cleared by
``rst_n``:

================  ===============  ======  ==========================================
address           name             access  counts
================  ===============  ======  ==========================================
0x200 + 0x40N     ``SPILLS``       RO      contexts accepted on the spill port
0x204 + 0x40N     ``FILLS``        RO      fill responses sent
0x208 + 0x40N     ``FILL_HITS``    RO      fills served from the in-flight buffer
0x20C + 0x40N     ``RAW_SPILLS``   RO      contexts stored raw
================  ===============  ======  ==========================================

Template window, 0x1000 to 0x1FFF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ====================  ======  =====================================================
address          name                  access  fields
===============  ====================  ======  =====================================================
0x1000 + 4j      ``TEMPLATE_DATA[j]``  WO      bytes 4j to 4j+3 of a staged template beat, j 0 to 15
0x1040           ``TEMPLATE_WRITE``    WO      bits 3:0 type, bits 5:4 beat
0x1080 + 8t      ``FIELD_MASK_LO[t]``  RW      used-field mask of type t, fields 31:0, t 0 to 11
0x1084 + 8t      ``FIELD_MASK_HI[t]``  RW      used-field mask of type t, fields 63:32, t 0 to 11
===============  ====================  ======  =====================================================

A write to ``TEMPLATE_WRITE`` copies the staged 64 bytes into the named beat
of the type's template in every lane, in both the compressor's and the
decompressor's copy. Writes to types 12 to 15 are ignored, and the field
mask words of types 12 to 15 (0x10E0 to 0x10FC) read zero and ignore
writes. A template and a
field mask are applied between contexts, so a context never sees half of an
update. A context is stored and restored with the template that stands at
the time, so software must not change a type's template or field mask while
contexts of that type are stored. Templates and masks are zero after
``rst_n``.

After each reset every lane writes zero into the 48 template words of both
its copies, which takes 97 cycles. The lane accepts no spill beat or fill
request until the clear is done. A write to ``TEMPLATE_DATA`` or
``TEMPLATE_WRITE`` that reaches the lanes during the clear is applied after
it. Every write outside the top window, and every write of ``IMAGE_BASE``,
``TABLE_BASE_LO`` or ``TABLE_BASE_HI``, gets its response only once the
clear has ended.

Memory setup
------------

Before the first spill, software builds each class's free list in host
memory and writes its base and count, writes ``TABLE_BASE`` and
``IMAGE_BASE``, and zeroes the pointer table.

Pointer table
~~~~~~~~~~~~~

The table holds one 8-byte entry for each queue pair, at ``TABLE_BASE`` plus
8 times the queue pair. The table must be 64-byte aligned.

=======  ===========  ========================================================
bits     field        meaning
=======  ===========  ========================================================
0        ``valid``    the queue pair has a stored image
1        ``dirty``    always zero in the table
2        ``failed``   the last image's write had an error
17:3     ``tag``      queue pair bits 23:9
21:18    ``type``     context type
24:22    ``class``    size class minus one
56:25    ``slot``     slot address of the image, in 32-byte units
63:57    zero
=======  ===========  ========================================================

The block keeps up to 2,048 entries in its pointer cache and writes an
entry back to the table when it is evicted dirty or at a drain.

Free stacks
~~~~~~~~~~~

Each class has a stack of free slot addresses, 32 bits each, little-endian,
with entry ``i`` at ``STACK_BASE + 4i``. ``STACK_COUNT`` is the depth held in
host memory, so the top entry is at index ``STACK_COUNT - 1``. ``STACK_BASE``
must be 64-byte aligned, and every address on the stack of class ``c`` must
be aligned for ``c``. The block keeps up to 256 addresses of each class on
chip. It refills from the host line that holds the top entry, taking that
line's entries from its first up to the top, and it spills whole windows'
bottoms back onto the host stack up to the next line boundary, at most 16
addresses at a time. Each refill and spill updates ``STACK_COUNT``. A host
stack must have room for every address that software gave its class, which
is the most it can ever hold. At reset and after a write to ``STACK_COUNT``
the class's window is empty, and it refills from the host. A write to
``STACK_COUNT`` discards every address of the class held on chip, so
software writes it only at setup or after a drain.

Ordering and shared resources
-----------------------------

These outcomes hold wherever requests meet on one queue pair, address or
resource.

===================================================  ==================================================================
case                                                 outcome
===================================================  ==================================================================
spill, then fill of one queue pair                   a fill accepted at or after the spill's last beat returns that
                                                     spill's context, whether it is in staging, in a line, being
                                                     written or stored
two spills of one queue pair in flight               the newer one supersedes the older line, and fills return the
                                                     newer one; pointer updates apply in spill order, so the entry
                                                     ends at the newer image and the older image's address is freed
fill, then spill of one queue pair                   a fill accepted before the spill's last beat returns the
                                                     context as it was before that spill
pointer update and lookup of one set                 applied in the allocator's arbitration order; every read of a
                                                     set sees every update of it granted earlier
evicted dirty entry and a table read of it           the read is served from the victim buffer until the entry's
                                                     write response
stack spill and a refill of the same host line       the refill waits for the spill's write response
free and allocate of one address                     a freed address returns to its stack only when no fill read of
                                                     it is outstanding; which free address an allocation gets is free
template or mask write during traffic                applied between contexts
stack empty                                          the allocation waits and ``STACK_EMPTY`` is set; it resumes when an
                                                     address of the class is freed or software adds to the host stack
stack window full                                    the window's bottom spills to the host stack, up to a
                                                     line boundary and at most 16 addresses at a time
write error on an image                              the entry is marked failed, later fills return ERROR, the failed
                                                     address is logged and never reused, the previous address is
                                                     freed, ``WRITE_ERROR`` is set
read error on any beat of a fill read                the fill returns ERROR and no data
read error on a table read                           the fill returns ERROR, the error is logged, ``READ_ERROR`` is set
read error on a stack refill                         the line is dropped and logged, ``STACK_ERROR`` and ``READ_ERROR``
                                                     are set, ``STACK_COUNT`` is left as it was, and the class reads
                                                     the line again once software clears its ``STACK_ERROR`` bit
write error on a pointer-table write-back            the queue pair is logged and ``WRITE_ERROR`` is set. Until a
                                                     later write-back of the queue pair lands, a fill of it that is
                                                     not served from the pointer cache returns ERROR. An update of it
                                                     frees the lost entry's slot only if it finds that entry in the
                                                     pointer cache or the victim buffer, and frees nothing if it
                                                     reads the table. The older table entry is neither installed nor
                                                     freed. A fill served from the pointer cache returns the newest
                                                     context. While ``DRAIN`` is set, once every dirty entry has been
                                                     written back, the table entry of a queue pair still listed is
                                                     written again as a failed entry, with type, class and slot zero,
                                                     until that write lands, and ``DRAINED`` waits for it; a failed
                                                     entry answers ERROR and frees nothing, so this holds across
                                                     ``rst_n`` too. After four queue pairs are listed, a failed
                                                     write-back of a fifth makes every fill that reads the table
                                                     return ERROR and keeps ``DRAINED`` clear until ``rst_n``: the
                                                     table may then lead to freed addresses, so stored contexts
                                                     cannot be kept across the reset, and software that resets
                                                     rebuilds the table and the stacks
write error on a stack spill                         ``STACK_ERROR`` of the class is set. No interrupt or log entry
                                                     marks it. ``STACK_COUNT`` already counts the spilled entries,
                                                     and the class does not refill while the bit is set. Software
                                                     sets ``DRAIN``, waits for ``DRAINED``, rebuilds the class's host
                                                     stack and writes its ``STACK_COUNT``, and only then clears
                                                     ``STACK_ERROR``, because a refill reads whatever the failed
                                                     write left in the host line
misaligned address on a stack                        dropped and logged when it is popped, ``MISALIGNED`` is set
fill that hits a line whose image write failed       returns the context, until the allocator has recorded the failure
fill accepted before a spill's write response        answered from the spill's line, or, once the pointer update is
                                                     acknowledged, from host memory after a lookup, with the same
                                                     context. ``FILL_HITS`` counts only the first kind
read data of two fills interleaved                   each image is collected whole, in its own line where needed,
                                                     before it is expanded
fill port held not ready                             fills that hold lines are limited to 14 lines, counting lines
                                                     reserved for a miss and lines being read for a hit, so spills
                                                     always find a line
fill of a queue pair in a failed entry               ERROR
===================================================  ==================================================================

Resets
------

``rst_n`` resets the core, and it must be asserted together with a reset of
the memory fabric on the south edge and of the context cache's side of the
north ports, because AXI4 has no way to abandon an outstanding burst and
the north ports have no beat markers. Both sides of every north port restart
at beat 0, and the context cache discards partial contexts and reissues
unanswered fills and interrupted spills. ``rst_n`` loses the pointer cache,
the stack windows, the in-flight lines, the templates, the masks and the
registers. Software that must keep stored contexts sets ``DRAIN``, waits for
``DRAINED``, reads each class's ``STACK_COUNT``, and restores the registers,
templates and masks after the reset. ``DRAINED`` is never set once the list
of the Ordering row has overflowed, and stored contexts cannot then be
kept.

``rst_n`` must be held low for at least six rising edges of ``clk``. From
the sixth rising edge of ``clk`` after ``rst_n`` falls, every ready and
valid output is low, the AXI4-Lite outputs, ``bready`` and ``rready``
included, at power-up from any state as well as in mid-traffic, because the
reset passes through the synchronizer and two reset registers before it
reaches the port registers. From then until the ports are ready again, no
port accepts a transfer. After the reset the core executes no register
access that the AXI4-Lite port did not accept. The south ports are ready again by
the eighth rising edge of ``clk`` after ``rst_n`` rises, and the north ports
by the 104th, once the lanes have cleared their templates. The AXI4-Lite
port is ready again by the twentieth, because its domain is held in reset
until ``lite_clk`` has run for two of its own cycles.

``lite_clk_out`` stops low a few cycles after ``rst_n`` is asserted, once
the AXI4-Lite interface has been reset with the core, and starts again with
the core. It is high for a quarter of its period. ``lite_rst_n``
alone resets only the AXI4-Lite interface, and must be held low across at
least three rising edges of ``lite_clk_out``. It abandons the
transaction in progress, whose write response or read data is then not
sent. A write is applied whole or not at all. The registers and the core
are not affected. The AXI4-Lite port is ready again by the eighth rising edge
of ``lite_clk`` after ``lite_rst_n`` rises.

Throughput
----------

Each lane takes a context every 256/``LANE_BYTES`` cycles on the spill port
and returns one at the same rate on the fill port, which is 16 cycles at a
``LANE_BYTES`` of 16. The lane's unit bench, whose allocator answers within
10 cycles and returns a lookup credit with its answer, measures this full
rate at 16, 32 and 64. At 64 the margin is about one point, with spills and
fills together at 96.4% each, and the lane needs an allocator that holds
four lookups and four address requests for it. Each memory port moves 64 bytes a cycle on each of its
read and write channels, shared by its two lanes and the allocator, so the
port caps its two lanes only where they offer more than that, which at a
``LANE_BYTES`` of 16 never happens. A spill holds its line through the
lane's pipeline, the allocation, the write burst, the write response and the
pointer update's acknowledgement, and a missed fill holds its line through
the lookup and the read. The 16 lines therefore cap the lane's rate as the
memory latency grows. Full rate in both directions holds at a read latency
and write-response latency of 10 cycles each. At 100 cycles each the lines
cap the lane below full rate. The testbench prints the rate at that latency
as ``lane_rate_slow_pct``, which is informative and has no bound.

Measured figures
~~~~~~~~~~~~~~~~

The testbench prints three figures from its workload runs.

===================  ================================================================================
figure               definition
===================  ================================================================================
``lane_rate_pct``    The four lanes spill and fill together for 4,000 cycles, with images of classes
                     1 to 3, read and write-response latency of 10 cycles, and no stall from the
                     context cache. For each lane and direction, contexts completed in the window
                     times 256/``LANE_BYTES``, over the window's cycles, times 100. The figure is the
                     lowest of the eight. Every queue pair of the window was spilled once before
                     it. The same run with every read, table and stack reads included, and every
                     write response at 100 cycles of latency is printed as ``lane_rate_slow_pct``,
                     which is informative.
``port_rate_pct``    Lanes 0 and 1 spill raw contexts for 2,000 cycles with lanes 2 and 3 idle. The
                     beats that ``m0``'s W channel transfers in the window, over the lesser of the
                     window's cycles and the beats that the two lanes offer at full rate (four a
                     context, one context every 256/``LANE_BYTES`` cycles each), times 100. At a
                     ``LANE_BYTES`` of 16 the two lanes offer one beat every two cycles.
``fill_hit_cycles``  The largest fill-hit latency over the fill-hit test, in clock edges, as defined
                     above.
===================  ================================================================================
