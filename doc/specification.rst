Gouveia-CCC specification
=========================

Gouveia-CCC is the queue-pair context compression codec of the NIC. It
compresses the 256-byte contexts that the context cache spills to host memory
and expands them again on fill. It is built in ASAP7 for a core clock of
1.2 GHz (833.3 ps) as three levels: four instances of the lane partition
``ccc_lane`` (``u_lane0`` to ``u_lane3``), the allocator partition
``ccc_alloc`` (``u_alloc``) and the top ``ccc_top``. The behaviour at the
block's ports and registers is given in the Gouveia-CCC interface document,
and this document gives the structure behind it.

Data flow
---------

Context-cache bank ``N`` talks only to lane ``N``. On a spill the lane's
compressor XORs each beat with the type's template, zeroes unused fields,
forms the nonzero-byte masks and writes the image once into a line of the
lane's in-flight buffer. The lane then asks the allocator for an address of
the image's size class, writes the image from the line to host memory, and
on the write response sends the allocator a pointer update. A fill of the
queue pair accepted before the acknowledgement is answered from the line
or, after the acknowledgement, by a lookup and a read from host memory,
with the same context. The line is freed once the update is acknowledged
and no fill is reading it.

On a fill request the lane searches its in-flight buffer. A hit copies the
image from the line into one of the decompressor's two image buffers. A
miss reserves a line and sends a lookup to the allocator, which issues the
read on the lane's memory port with the lane and line in the AXI ID. Read
data goes into a free image buffer when the image's first beat finds one,
and otherwise lands in the reserved line, from which it is copied into an
image buffer later. The decompressor expands an image only when all its
beats are in the buffer, so that a read error on any beat gives an ERROR
response with no data, and interleaved read data of two images never mixes.

Partitions and their ports
--------------------------

Every port of a partition is registered inside the partition, and every
port of the top that faces a partition is registered in the top. Channels
whose receiver can stall use credits: the sender starts with the credit count
below, spends one for each transfer, and the receiver returns one by a
one-cycle pulse on the channel's ``_credit`` port when it frees a buffer
entry. Channels without credits are always accepted. A field that names a
size class carries the class minus one (0 to 7).

Lane, ``ccc_lane``
~~~~~~~~~~~~~~~~~~

``spill_*``, ``fillreq_*`` and ``fill_*`` are the north-edge ports of the
interface document without the ``ccN_`` prefix.

=========================  =====  =====  ====================================================
port                       dir    bits   meaning
=========================  =====  =====  ====================================================
``clk``                    in     1
``rst_n``                  in     1      synchronous, from the top's reset synchronizer
``lane_id``                in     2      the lane's number, tied in the top
``drain``                  in     1      accept no new spill or fill request
``idle``                   out    1      no context in progress
``scan_en``                in     1
``scan_in``                in     8
``scan_out``               out    8      tied low in RTL, stitched after placement
``mem_aw_valid``           out    1      image write address, credits ``CREDITS_AW`` (2)
``mem_aw_addr``            out    58     line address, byte address bits 63:6
``mem_aw_len``             out    2      beats minus one
``mem_aw_credit``          in     1
``mem_w_valid``            out    1      image write data, credits ``CREDITS_W`` (4)
``mem_w_data``             out    512
``mem_w_strb``             out    64
``mem_w_last``             out    1
``mem_w_credit``           in     1
``mem_b_valid``            in     1      write response of this lane's ID
``mem_b_resp``             in     2
``mem_r_valid``            in     1      read data of this lane's fill IDs
``mem_r_line``             in     4      line from ID bits 3:0
``mem_r_data``             in     512
``mem_r_resp``             in     2
``mem_r_last``             in     1
``alc_alloc_valid``        out    1      address request, credits ``CREDITS_ALLOC`` (2)
``alc_alloc_class``        out    3
``alc_alloc_credit``       in     1
``alc_grant_valid``        in     1      granted address, in request order
``alc_grant_slot``         in     32
``alc_lookup_valid``       out    1      pointer lookup, credits ``CREDITS_LOOKUP`` (2)
``alc_lookup_qp``          out    24
``alc_lookup_type``        out    4
``alc_lookup_line``        out    4      line reserved for the read data
``alc_lookup_credit``      in     1
``alc_found_valid``        in     1      lookup result, any order
``alc_found_line``         in     4
``alc_found_status``       in     2      OK (read issued), MISS, TYPE or ERROR
``alc_found_class``        in     3      size class of the image, for OK
``alc_update_valid``       out    1      pointer update, credits ``CREDITS_UPDATE`` (4)
``alc_update_qp``          out    24
``alc_update_slot``        out    32
``alc_update_class``       out    3
``alc_update_type``        out    4
``alc_update_error``       out    1      the image's write response was an error
``alc_update_credit``      in     1
``alc_ack_valid``          in     1      update applied, one for each update, in order
``cfg_valid``              in     1      configuration bus
``cfg_write``              in     1
``cfg_addr``               in     14     word address (byte address bits 15:2)
``cfg_wdata``              in     32
``cfg_rvalid``             out    1      read data, two cycles after the request
``cfg_rdata``              out    32
``cfg_busy``               out    1      a template write or the template clear is not done
=========================  =====  =====  ====================================================

``alc_found_valid`` for status OK reaches the lane before the first beat
of the read data, because it leaves the allocator in the same cycle as the
read address, which still has the top's output register and the memory's
latency ahead of it.

Allocator, ``ccc_alloc``
~~~~~~~~~~~~~~~~~~~~~~~~

For each lane ``N`` the allocator has the mirror of the lane's ``alc_*``
ports, named ``laneN_*`` (``lane0_alloc_valid``, ``lane0_alloc_credit`` as an
output, and so on). For each memory port ``K`` it has:

=========================  =====  =====  ====================================================
port                       dir    bits   meaning
=========================  =====  =====  ====================================================
``memK_ar_valid``          out    1      read address, credits ``CREDITS_AR`` (4)
``memK_ar_addr``           out    58
``memK_ar_len``            out    2
``memK_ar_id``             out    8
``memK_ar_credit``         in     1
``memK_wr_valid``          out    1      one-beat write, credits ``CREDITS_WR`` (2)
``memK_wr_addr``           out    58
``memK_wr_id``             out    8
``memK_wr_data``           out    512
``memK_wr_strb``           out    64
``memK_wr_credit``         in     1
``memK_b_valid``           in     1      write response of an allocator ID
``memK_b_id``              in     6      ID bits 5:0
``memK_b_kind``            in     1      ID bit 6 (0 table, 1 stack)
``memK_b_resp``            in     2
``memK_r_valid``           in     1      read data of an allocator ID, one beat
``memK_r_id``              in     6
``memK_r_kind``            in     1
``memK_r_data``            in     512
``memK_r_resp``            in     2
``memK_done_valid``        in     1      last beat of a fill read seen by the top
``memK_done_id``           in     6      its lane and line
=========================  =====  =====  ====================================================

It also has ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
the ``cfg_*`` ports as in the lane (``cfg_busy`` while a ``STACK_COUNT``
write is not yet applied), ``drain``, ``idle``, ``drained`` and the
error events ``err_write``, ``err_read``, ``err_misaligned`` and
``err_stack_empty``, one-cycle pulses that set ``IRQ_STATUS`` in the top.

Top, ``ccc_top``
~~~~~~~~~~~~~~~~

The top's ports are those of the interface document. It holds the two memory
ports, the AXI4-Lite bridge, the top's registers, the configuration bus, the
clock divider and the reset synchronizers. Every partition decodes the
configuration bus itself and keeps its own copies of ``IMAGE_BASE`` and
``TABLE_BASE``.

Memory ports. Port ``m0`` serves lanes 0 and 1 and port ``m1`` lanes 2 and 3.
The allocator is each port's only read-address source, so its ``memK_ar_*``
output register feeds the top's AR output register directly. Write
addresses come from the port's two lanes and the allocator. The top grants
them round-robin, issues the AW and queues the source, and the W channel
then carries the bursts in AW order. Read data and write responses are
routed by ID and are always accepted. For a read of kind ``00`` with
``rlast`` the top also pulses ``memK_done_valid``.

Configuration bus. The top turns every AXI4-Lite access into one bus
request. Each partition answers a read of an address in its own window
exactly two cycles after the request reaches its port, and the lane whose
``lane_id`` matches answers in the lane window. Field-mask reads are answered
by lane 0. A partition raises ``cfg_busy`` from the second cycle after a
write reaches its port until the write is applied, so the top waits four
cycles after each write and then until every ``cfg_busy`` is low before it
sends the write response or the next request.

Memories
--------

Every memory is behind a wrapper of the project's own.

=======================  =====================  =====  =========  ==========================================
wrapper                  macro                  words  bits       use
=======================  =====================  =====  =========  ==========================================
``ccc_sram_64x256``      fakeram7_64x256        64     256        lane templates, two side by side a copy
``ccc_rf_64x64``         fakeregfile_64x64      64     64         lane in-flight buffer, eight side by side
``ccc_rf_128x64``        fakeregfile_128x64     128    64         pointer cache, one a way in each bank
``ccc_sram_256x64``      fakeram_256x64         256    64         free-stack windows
=======================  =====================  =====  =========  ==========================================

The single-port macros read with ``ce`` high and ``we`` low, write with both
high, and give read data one cycle after the read. The register files write
through ``wmask`` bit by bit and read one cycle after the read, with both
clocks on ``clk``. A register file is never read at an address that it
writes in the same cycle.

Templates. A copy is two macros side by side, a 512-bit word for each beat,
at word address ``4 * type + beat``. Words 48 to 63 are unused.

In-flight buffer. Eight register files side by side give 64 words of 512
bits. Line ``L`` holds words ``4L`` to ``4L+3``.

Pointer cache. 512 sets of 4 ways in 4 banks. The set is queue pair bits
8:0 and the bank is set bits 1:0, so a bank holds 128 sets, one word of each
of its four register files (one for each way).

Free stacks. Class ``k`` (class minus one) owns words ``32k`` to ``32k+31``
of each of the four macros. Window word ``i`` (two addresses, the lower one
first) of a class lies in macro ``i mod 4`` at word ``32k + i div 4``.

Clock gates, synchronizers and the divider
-------------------------------------------

=====================  ===================================================================
wrapper                function
=====================  ===================================================================
``ccc_icg``            clock gate, ICG cell, test enable on ``scan_en``
``ccc_sync2``          two-stage synchronizer
``ccc_reset_sync``     reset synchronizer, two stages, output used synchronously
``ccc_clk_div2``       divide-by-two, bypassed by ``scan_mode``
=====================  ===================================================================

Lane control
------------

The lane's control units surround the compressor (``ccc_lane_spill``) and
the decompressor (``ccc_lane_fill``). They own the in-flight buffer, the
fill path up to the decompressor's two image buffers, the writeback of spill
images and the configuration bus.

========================  ======================================================================
unit                      function
========================  ======================================================================
``ccc_lane_lines``        line states, queue-pair search, line reservation, the fill-line count
``ccc_lane_fillreq``      fill request register, search outcome, lookup output register
``ccc_lane_rdata``        read data into an image buffer or into its line, answers without data
``ccc_lane_copy``         copies from a line into an image buffer, the image-buffer port
``ccc_lane_buffer``       eight ``ccc_rf_64x64``, write and read arbitration
``ccc_lane_writeback``    address request, AW, W, B, pointer update and acknowledgement
``ccc_lane_config``       configuration bus, field masks, template staging and clear, counters
``ccc_credit``            credit counter of one channel, in ``rtl/common``
========================  ======================================================================

``rst_n`` is registered once at the lane's port before it reaches any unit,
because the port budget leaves too little of the cycle for its fanout. The
lane therefore enters and leaves reset one cycle after its ``rst_n`` port.

Lines
~~~~~

A line is in one of the states below. A free line is held for the
compressor (``line_avail``, ``line_id``), and the line held does not change
until the compressor takes it. A missed fill reserves any other free line.
While the request register holds a request that its search has not found to
hit, the compressor takes a new line only when another line stays free, so
the last free line goes to the request. The writeback holds back the updates
of a waiting miss's queue pair, and every later update with them, so the
spill lines taken after the miss are freed only once its lookup has left. If the
compressor took every freed line first, those lines would fill the buffer
and the lane would deadlock.

==============  =====================================================================
state           meaning
==============  =====================================================================
free            in the free pool
held            the compressor's next line
spill, live     taken by a spill, found by the search for its queue pair
spill, older    superseded by a newer spill of its queue pair, or acknowledged
fill            reserved by a missed fill for its read data and its answer
==============  =====================================================================

A spill line goes through the writeback whether it is live or older. It
is freed after its update is acknowledged, once no waiting hit holds it and
no copy reads it. A fill line is freed when its image or answer has gone to
an image buffer.

Fills hold at most 14 lines. The count takes every fill line, the line of a
hit from its search until its copy ends, the hit register and the request in
the request register, whichever outcome it will have. ``fillreq_ready`` rises only while the count
is below 14, so a request never waits for room after its search.

Fill requests
~~~~~~~~~~~~~

A request is accepted into the request register at edge 0, searched in the
cycle after it, and the outcome is kept for as long as the request waits,
so spills accepted later are never seen. The search compares the queue pair
with every live spill line and with the line that the compressor takes in
the same cycle, which is the newest. A miss that finds a free line beyond
the compressor's and a lookup credit leaves in the lookup output register at
edge 1, and its line is marked reserved one cycle later. Otherwise it waits
in the register, and while it waits the writeback holds back pointer updates
of the same queue pair. A returned lookup credit can be used in the cycle
after its pulse at the port.

A hit moves from the request register into a hit register, which holds its
line, queue pair and type, as soon as that register is empty, at the
earliest two cycles after acceptance. It waits there until its line's image
is complete and the copy engine takes it. While the hit register is full a
second hit waits in the request register. The lines of both are kept until
their copies end, also after their updates are acknowledged. A type
mismatch is answered TYPE without waiting for the image. The next request
is accepted no earlier than the cycle after the request register empties
and ``256/LANE_BYTES`` cycles after the last acceptance. While ``drain`` is
high no request is accepted.

A hit on a line whose write response was an error still returns the line's
context with status OK until the update is acknowledged. Later fills find
the failed entry in the allocator and get ERROR.

Read data and copies
~~~~~~~~~~~~~~~~~~~~

Read beats are registered at the port. In the next cycle the first beat of
a line claims a free image buffer, and the beat and the rest of its image
are written into the buffer from the cycle after. An image gives up its
buffer when its last chunk issues, and the buffer is free once no image
owns it and that chunk has left the place stage or leaves it by the end of
the next cycle. A read error stays with its buffer until the image's last
chunk leaves the place stage. Without a free buffer the
first beat and every later beat of that line land in the line through the
buffer's write port, which they take ahead of the compressor. After the
last beat a streamed image gets its go in the next cycle, and a landed image
waits for the copy engine.

The copy engine takes one job at a time, landed images and answers without
data first, in turn over the lines, and hits after them. A job may claim any
image buffer that no image owns, reads ``ceil(slots/2)`` words from its line
once the buffer is free and gives the go at the edge of the last word's
write. An answer without data (MISS, TYPE or ERROR from the lookup, an image
with a read error, a TYPE hit) claims a buffer and gives its go with no
read, once the buffer is free. The engine starts no job in a cycle with a
read beat in the lane's input register while a buffer is free, and reads no
word in such a cycle while a buffer is free or an image streams, from its
first beat's claim to its last beat. A beat that lands in its line never
delays the engine, and read data and copies never meet on the image-buffer
port. The
read port of the buffer alternates between the write channel and the copy
engine when both ask.

Writeback
~~~~~~~~~

Images enter the writeback in the order of their class decisions, which is
spill order, and every later step keeps that order. The address of the
image's class is requested against its credits in the cycle of the decision
when no older image waits, so the AW may be sent before the image is
written. The grant's slot gives the line address ``{IMAGE_BASE[26:0],
slot[31:1]}`` and ``ceil(slots/2)`` beats. The W beats are read from the
line from the cycle after the image's last word is written, and no earlier
than the cycle in which the AW is sent. An update is checked in the cycle
in which its write response is registered. The last beat of an
odd slot count has ``wstrb[63:32]`` low. The write response gives the
update's error bit, and the acknowledgements return the lines in the same
order.

Lanes of 64 bytes
~~~~~~~~~~~~~~~~~

At a ``LANE_BYTES`` of 64 a context is due every 4 cycles each way, and a
cycle that the compressor or the request register loses cannot be made up.
The lane then differs from the rules above as the table gives. At 16 and 32
none of it is built, and the lane at 16 synthesizes to the same netlist as
without it.

=========================  ===================================================================
item                       at 64
=========================  ===================================================================
credits                    4 lookup and 4 address credits, ``max(2, LANE_BYTES/16)``, since a
                           request answered within 10 cycles must leave every 4
fill lines                 at most 8 while the writeback holds a spill, 14 otherwise; the
                           count includes the spare hit register
fill requests              the next request can be accepted in the first cycle in which the
                           request register is empty
second hit                 waits in a spare hit register behind the hit register, and its
                           line is kept until its copy ends
compressor                 may take a free line in the cycle in which a missed fill's line
                           is marked reserved, if the two differ, and ``spill_ready`` for a
                           last beat can rise in the cycle after a line is held
spill line free            at the end of the cycle in which its acknowledgement is
                           registered, unless a hit holds it, a copy reads it or the request
                           register holds its queue pair
updates                    sent in the cycle in which the write response is registered, with
                           its error bit, and in consecutive cycles
write address              sent in the cycle in which its grant is registered, if its image
                           is the oldest without a write address
buffer read port           copies ahead of the write channel
=========================  ===================================================================

An allocator for such lanes must hold four lookups and four address
requests a lane. The allocator as built holds two of each, for lanes of 16
bytes, so a build at 64 also needs its lookup queue
(``ccc_alloc_lookup_queue``) and the arbiter's request queue deepened. The
new paths at 64 (hold to ``spill_ready``, acknowledgement to free, write
response to update, grant to write address) have not been synthesized or
timed.

Configuration
~~~~~~~~~~~~~

A request is decoded in the cycle after it reaches the lane's port, and read
data is registered at the end of that cycle, so it is on ``cfg_rdata`` in the
second cycle after the request. Writes are applied one cycle later, before
the top can send its next request.

===================  ==========================  =====================================================
window               answered by                 read data
===================  ==========================  =====================================================
0x200 + 0x40N        lane ``N``, all 16 words    ``SPILLS``, ``FILLS``, ``FILL_HITS``, ``RAW_SPILLS``,
                                                 zero above them
0x1000 to 0x1FFF     lane 0                      ``FIELD_MASK_LO`` and ``_HI``, zero elsewhere
===================  ==========================  =====================================================

Every lane snoops writes of ``IMAGE_BASE``, field masks and template words.
A ``TEMPLATE_WRITE`` of a type below 12 raises ``cfg_busy`` in the second
cycle after the request and holds it until both template copies have
signalled ``tmpl_wr_done``. ``FILL_HITS`` counts fills answered from a line,
TYPE answers included. The counters count one cycle after their events.

After reset the configuration unit clears both template copies before the
lane takes any traffic. It writes zero into words 0 to 47 through the
handshake that a ``TEMPLATE_WRITE`` uses, and steps to the next word once
both copies have signalled ``tmpl_wr_done``. With both copies idle that is
one word every two cycles, and ``tmpl_ready`` rises at the 97th edge after
the lane leaves reset. The staging register is held at zero during the clear,
so it is also zero after reset. Until ``tmpl_ready`` rises, ``cfg_busy`` is
high and the compressor and the fill-request register are held as by
``drain``, so ``spill_ready`` and ``fillreq_ready`` rise one cycle after
``tmpl_ready``. A ``TEMPLATE_DATA`` or ``TEMPLATE_WRITE`` request that is
decoded during the clear stays in the write register, with its index and
data, and is applied in the cycle in which ``tmpl_ready`` rises. No other
request can arrive meanwhile, because the top waits for ``cfg_busy`` to fall
before it ends a write.

Pointer cache
-------------

The pointer cache holds 2,048 pointer entries in four banks (``u_ptrcache``
in ``ccc_alloc``). A bank holds the sets whose queue-pair bits 1:0 equal its
number, and its four ``ccc_rf_128x64`` are its four ways, all read at the
row given by queue-pair bits 8:2. An entry has the layout of the pointer
table. The tag is queue-pair bits 23:9, and ``dirty`` is set while the entry
differs from the table. After reset each bank writes zero to all 128 rows,
which takes 128 cycles, and lookups and updates wait in their queues until
then.

Requests
~~~~~~~~

Each lane's lookups enter a head register at the port, or a spare register
behind it while the head waits, and the head is the lane's candidate. A
lookup's credit returns when it is granted. Each lane's updates enter a queue of four, are issued in order and
may complete out of order when one waits behind a miss entry. An update's
acknowledgement and its credit leave together once it and every older update
of the lane have completed, so acknowledgements keep update order.

==========  =======  ================================================
channel     credits  returned when
==========  =======  ================================================
lookup      2        the lookup is granted a bank
update      4        the update is acknowledged
alloc       2        by the free stacks
==========  =======  ================================================

Bank pipeline
~~~~~~~~~~~~~

A bank takes at most one operation a cycle through three stages.

#. Grant. The arbiter picks the operation, and its row is registered into
   the four macros.
#. Compare. The four ways are compared with the tag, and the outcome is
   decided: the answer to the lane and the fill read, the new entry, a
   victim, a miss entry, a freed slot.
#. Write. The new entry of one way is held in the bank's write register and
   written into its macro at the next edge.

The operations are a lane's lookup or update, the replay, install, answer
or release of a miss entry, and a step of the drain walk. A lookup that hits a valid
entry of its type answers OK with the entry's class and places the read
address ``{IMAGE_BASE, slot[31:1]}`` with length ``class[2:1]`` and ID
``{00, lane, line}`` in the memory port's output register in the same edge
as the answer. A failed entry answers ERROR whatever its type, and an entry of another type
answers TYPE. An update writes the new entry, valid and dirty and failed
when the image's write had an error, into the hit way, or on a miss into a
victim way at once, and is then complete. It frees the previous slot when
the previous entry was valid and not failed. On a miss the previous entry is
the newest victim of the queue pair when the victim buffer holds one, and
otherwise the table entry, which a miss entry reads afterwards and then
releases through the bank.

A fill hit reaches the south edge as below, with the lookup in the lane's
output register at edge 1.

=====  ====================================================================
edge   event
=====  ====================================================================
2      lookup in the allocator's port register, candidate of the arbiter
3      bank granted, row registered into the macros
4      tag compare, read address in ``memK_ar_*``, answer in ``laneN_found_*``
5      the top's AR output register
6      read address transferred
=====  ====================================================================

Four lookups of one bank in one cycle take the bank at edges 3, 4, 5 and 6,
so the last read address is transferred at edge 9.

Arbitration
~~~~~~~~~~~

Every cycle the arbiter grants in this order, each bank to one operation:

#. Lookups, at most one for each memory port, of lanes 0 and 1 for ``m0``
   and lanes 2 and 3 for ``m1``, round robin between the two lanes. When both
   ports' lookups want one bank, the ports take turns. A lookup is a
   candidate only while its port has a read-address credit to spare, its
   bank has room for a miss entry and the previous fill read of its lane and
   line is done.
#. One miss-entry operation, round robin over the banks.
#. One lane update, round robin over the lanes, in a cycle in which no
   miss-entry operation is granted, while a victim-buffer entry and room in
   the free queue are available.
#. The drain walk, in a cycle with neither.

Lower priorities keep away from every bank and memory port that a lookup
candidate wants, whether or not that lookup wins. A miss-entry operation
that answers a lane needs its memory port free and a read-address credit,
one that updates or releases needs room in the free queue, and one that may
evict needs a free victim-buffer entry. An update waits while a lookup of
its lane is queued, because that lookup may be of the same queue pair and
arrived first.

Hazards
~~~~~~~

Every read of a set sees every update of it granted earlier. An update's
write lands in its macro two edges after the update's own read, so a read
granted in the next cycle misses it, and a read granted in the cycle after
that would read the row at the edge at which it is written. The compare
stage therefore takes each way from the newer of two bypass registers, the
write register and a copy of it from the cycle before, when their row and
way match. A way is never read from its macro at the row it writes in the
same cycle. No operation waits for a write, so the fill-hit latency is not
affected.

Two selects take an entry out of the ways in the compare stage. One follows
the hit, and the other takes the victim way of an install or the first dirty
way of a drain step, which no operation needs together. Both bypass
registers feed the selects directly, so that only the tag, type and flags
of each way pass a bypass mux, and an answer's ERROR and TYPE checks are
formed in each way ahead of the hit select. Each bit of a macro's read data
outside the tag, type and flags therefore has two loads in the bank.

A lookup or update from a lane that meets an active miss entry of its
queue pair in the compare stage does not use the ways, hit or not. It opens
a miss entry of its own that waits for the older entries of its queue pair,
so that requests of one queue pair apply in grant order. An install never
finds its queue pair in the ways, because only the oldest miss entry of a
queue pair installs it.

Misses
~~~~~~

Each bank has four miss entries. A lookup or update from a lane is granted
only while its bank has two free entries, one for the operation in the
compare stage and one for itself. An entry that waits for an older entry of
its queue pair replays its lookup or update when that one is gone or has
installed its entry. An entry that needs table data searches the victim
buffer in the compare stage and takes the entry from there when it finds its
queue pair. Otherwise it reads the pointer table: the line
``TABLE_BASE[63:6] + qp[23:3]`` on the memory port of its lane, with ID
``{10, 00, bank, entry}``, and entry ``qp[2:0]`` of the returned line.

==========================  ====================================================
table data                  outcome
==========================  ====================================================
lookup, valid entry         installed clean, then answered as for a hit
lookup, invalid entry       MISS, nothing installed
lookup, error response      ERROR, logged as a read error
update, valid or invalid    previous slot freed when the table entry was valid
                            and not failed
update, error response      nothing freed, logged as a read error
lookup or update of a       as for an error response, and not logged as a read
queue pair on the lost      error
list
==========================  ====================================================

An install takes the first invalid way of the set, or else the way named by
the bank's replacement counter, which steps at each install into a full set.

Victim buffer
~~~~~~~~~~~~~

A dirty entry that an install evicts, or that the drain walk meets, goes to
the victim buffer through a staging register. The buffer holds four entries,
each until the response of its table write. The write is one beat at the
table line with an 8-byte strobe at entry ``qp[2:0]`` and ``dirty`` clear,
with ID ``{10, 0000, entry}``, on memory port ``qp[3]``. A newer victim of a
queue pair makes the older ones stale for searches, and its write waits for
their responses, so the table ends with the newest entry. A victim's write
also waits while a miss entry of its queue pair reads the table to learn a
slot to free, because that read must return the entry from before the
update. A miss that finds
its queue pair staged or in the buffer takes that entry as its table data.
A lookup installs it clean although the table write is still outstanding,
and the way equals the table once that write lands. No table read is issued for an entry while it
is in the buffer, because AXI4 orders no read after a write.

A victim is released at its write response, whatever the response. When
the response is an error, the entry exists nowhere else and the table still
holds an older entry of the queue pair, whose slot may already be free. The
queue pair then goes onto a lost list of four, and a table read of a listed
queue pair is marked when its address is registered and answers as for an
error response. A queue pair leaves the list when a later table write of it
lands with OKAY. When the list is full, a failed write of a queue pair that
is not listed makes every later table read answer as for an error response,
until ``rst_n``. A listed queue pair that fails again, its failed-entry
write included, keeps its place.

The list lives in registers that ``rst_n`` clears, while the table keeps the
older entry. So once the drain's walk has ended, the table writes the
entry of each queue pair still listed again as a failed entry (``valid`` and ``failed`` set, the tag
of the queue pair, type, class and slot zero), which a lookup answers with
ERROR and an update frees nothing for. One such write is made at a time, the
lowest listed entry first, and only while the victim buffer is empty, no
victim is staged or in a bank's compare stage, and no write response came in
the last two cycles, so the list is current and no newer entry of the queue
pair is in flight before it. The write enters the staging register in place
of a victim and then goes through the buffer like one, so searches find it
and a newer victim of the queue pair waits for its response. It lands like
any other table write, taking the queue pair off the list, or fails and
leaves it listed to be written again. ``lost_any``, set while the list holds
an entry or has overflowed, keeps ``drained`` low.

Quarantine
~~~~~~~~~~

A fill read is recorded from its read address in the port's output register
until ``memK_done_valid`` for its lane and line, with slot bits 12:1 of its
image. Images are 64-byte aligned, so bit 0 is always zero. A slot that an
update frees waits in a queue of four and is then compared, in a check
register, with the records of the update's own lane, since a queue pair is
only ever served by one lane. A free that matches no outstanding record goes
to the stacks, and one that matches waits in one of four hold entries until
those reads are done. A match on the low bits of another image only delays
the free. The compare happens at least one cycle after the fill read of the
same queue pair was recorded, because the lookup's compare stage comes before
the update's in the bank. An update is granted only while the free queue has
room for it after the update in the compare stage.

Memory ports
~~~~~~~~~~~~

Each memory port has one read-address and one write output register, fed in
this order.

=================  ===========================================================
output             sources
=================  ===========================================================
``memK_ar_*``      the lookup-class operation in the compare stage; otherwise
                   the table reads and the stacks' refill reads, alternating,
                   each only with two credits left
``memK_wr_*``      victim writes and the stacks' spill writes, alternating
=================  ===========================================================

A lookup's credit is taken when it enters the compare stage and returned a
cycle later if no read left. Stack reads, and likewise stack writes, are
kept outstanding on one port at a time, so that their responses never reach
the stacks in the same cycle. Read data and write responses of the table
kind go to the miss entries and the victim buffer, those of the stack kind
to the stacks.

Error log and registers
~~~~~~~~~~~~~~~~~~~~~~~

The allocator keeps its own copies of ``IMAGE_BASE`` and ``TABLE_BASE`` from
the configuration writes it sees, and answers reads of 0x180 to 0x1FF other
than 0x188. ``cfg_rvalid`` and ``cfg_rdata`` are the OR of its answer and the
stacks' answer, both from flops, and the idle answer is zero. The error log
takes one event a cycle in the order below and counts every event.

===================================  ====  ====================  ==========  =====
event                                kind  ``ERROR_ADDR``        lane        class
===================================  ====  ====================  ==========  =====
update with a write error            1     the update's slot     its lane    its class
table write with an error response   1     the queue pair        0           0
table read with an error response    2     the queue pair        its lane    0
stack refill with an error response  2     from the stacks       0           from the stacks
misaligned stack address             3     from the stacks       0           from the stacks
===================================  ====  ====================  ==========  =====

``err_write`` and ``err_read`` pulse in the cycle in which the event is
logged, for the allocator's events and the stacks'.

Drain and reset
~~~~~~~~~~~~~~~

While ``drain`` is high the drain walk steps through all 512 sets and writes
back every dirty way, one a step, staying on a set until it holds no dirty
way. An update applied during the walk starts the walk again when it ends,
or at once when the walk has ended. ``drained`` is set when the walk has
ended, nothing is in flight in the allocator, every victim write has its
response, the lost list is empty and has not overflowed, and the stacks
report drained. ``idle`` is set when no request is
queued, in the pipeline, in a miss entry, in the victim buffer, in the free
path or in an output register, no stack read or write is outstanding and the
stacks are idle.

``rst_n`` is registered at the partition port like every other input, so
the allocator leaves reset one cycle after its neighbours. Every partition
output is low from the second cycle of reset.

Differences from the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL keeps the model's order of arbitration and its rules on miss entries
and the victim buffer, with these differences of form, which the unit bench
``tb/unit/ccc_alloc_tb.sv`` checks against a grant-order reference.

* The compare stage bypasses two writes, because the write register lands a
  cycle after the compare.
* A request of a queue pair with an open miss entry is granted and waits in
  a miss entry of its own, instead of waiting at the arbiter.
* A miss served from the victim buffer installs the entry clean while its
  table write is outstanding, so a queue pair can be held both in a way and
  in the victim buffer, and the buffer holds four entries.
* An update that misses installs its entry and is acknowledged without
  waiting for the table. Only the freeing of its previous slot waits for the
  table read, and the queue pair's next table write waits for that read.

Free stacks
-----------

The free stacks (``u_stacks`` in ``ccc_alloc``, module ``ccc_alloc_stacks``)
keep for each size class a window of free slot addresses in the four
``ccc_sram_256x64``, a head of entries in flip-flops from which the lanes
are served, and the class's registers. Between the window and the host stack
the addresses pass through four line registers for refills and one spill
register for spills.

==========================  ===============================================================
unit                        function
==========================  ===============================================================
``ccc_alloc_stacks``        ports, registers, host operations, completions, error events
``ccc_alloc_arbiter``       lane port registers, request queues, round robin, grants
``ccc_alloc_class``         one class: counts, window pointers, pair register, requests
``ccc_alloc_head``          one class's head of eight entries
``ccc_alloc_window``        the four macros and the choice of their accesses
``ccc_alloc_line``          one refill line register
``ccc_alloc_spill``         the spill register, which is also the write data register
==========================  ===============================================================

Window layout
~~~~~~~~~~~~~

Stack entry ``i`` of a class, counted from the bottom of its host stack,
has window position ``i mod 256``. Position ``p`` is half ``p mod 2`` of
window word ``p div 2``, the lower half first, and window word ``w`` of
class ``k`` lies in macro ``w mod 4`` at word ``32k + w div 4``. The window
holds the positions from its bottom to its top, and its bottom is
``STACK_COUNT`` mod 256 while no line of the class is in flight. A host
line ``L`` therefore fills window words ``8 (L mod 16)`` to
``8 (L mod 16) + 7``, two in each macro, and a line register's word ``j``
always goes to macro ``j mod 4``. The window takes at most 242 entries, so
that ``STACK_WINDOW``, which also counts the head, fetches in flight, the
pair register and waiting push words, stays at or below 256.

Head and pushes
~~~~~~~~~~~~~~~

An allocation pops the top of its class's head. A free goes into the head
while the head and its fetches in flight hold at most three entries, and
otherwise into the class's pair register, where the next free of the class
joins it to form a push word. Push words wait in a queue of two shared by
all classes, and each is written to its class's window top. A head with at
most five entries, fetches in flight included, fetches the top word of its
window. A waiting lane whose head is empty takes the pair register's entry
through the head.

Pushes and fetches move whole words, so the top is kept even. After a
``STACK_COUNT`` write of an odd value the window is empty and its top odd,
and a push writes only the high half of the top word, which evens it. A
push word of two entries then writes one entry and stays queued as a word
of one. A refill from an odd count lands below an empty window and leaves
a lone entry in the low half of the top word, which is fetched before the
next push. A refill from an odd count waits for an empty window with no
push word of the class, and the class takes no push until it has joined.

Macro accesses
~~~~~~~~~~~~~~

Each cycle the macros take at most one fetch, one push and one line word
on each macro. A fetch is chosen among the classes a cycle ahead and
checked again when it meets the push. A fetch and a push on the same macro
or of the same class do not go together: a fetch for a head of at most one
entry goes first, and otherwise the two take turns. Line words use the
macros that neither claims, the spill register's two words first and then
those of line registers 0 to 3. Macro inputs come from registers, and read
data is taken a cycle after the access.

=====  ==============================================================
edge   fetch
=====  ==============================================================
0      class chosen
1      checked, granted, macro inputs registered, window top moved
2      macro read
3      entries in the head, ready to pop
=====  ==============================================================

With an allocation of one class and a free of another every cycle, the
demand is half a word a cycle each for fetches, pushes, refill writes and
spill reads, two of the four macros' accesses.

Refills and spills
~~~~~~~~~~~~~~~~~~

A class refills from the host line that holds its top entry, taking the
line's entries from its first up to the top, when these all hold:

* the head, fetches in flight, window and lines in flight hold fewer than
  96 entries, or, while ``drain`` is high, an allocation of the class waits
  and nothing of the class is on chip
* the issue count, ``STACK_COUNT`` less the lines in flight, is not zero
* the class's ``STACK_ERROR`` bit is clear
* fewer than three of its lines are in flight
* no spill of the class is in progress and none of its spill writes is
  outstanding

The last rule keeps a refill from reading a line whose spill write has no
response yet, because while a spill write is outstanding the top entry lies
in the last line spilled. A refill read carries the tag ``{line register,
class}``, so responses may return in any order, and a line joins the window
once its end meets the window bottom, at which point ``STACK_COUNT`` drops
to the line's first entry.

A class spills when its window holds 192 entries or more, or, while
``drain`` is high, whenever its window holds any and no allocation of the
class waits. No line of the class may be in flight, and one spill is
gathered at a time. The spill takes entries from the window bottom onto the
host stack from index ``STACK_COUNT`` up to the next line boundary, at most
16 and no more than the window holds, and raises ``STACK_COUNT`` by their
number when it starts. The write carries the tag ``{000, class}``, and a
class has at most 15 spill writes outstanding. Reads and writes use
memory port ``c mod 2`` for class ``c``, so classes 1, 3, 5 and 7 use
``m1``.

While ``drain`` is high the heads empty through their pair registers into
the windows, which spill completely. A class with no allocation waiting
fetches the lone entry at an odd window top only when its push word at the
front of the queue has two entries, so that word is the class's next push.
A queued word of one over an odd top waits until the class's spills have
emptied the window. Every push word can therefore leave, and once frees
stop the drain's fetches are bounded by the entries in the heads, pair
registers and queue. ``drained`` is set when every head, pair register and
window is empty and no line, spill, write or request is in flight.

An allocation counts as waiting from its request until the cycle in which
its class's head is popped for it. The drain's rules and the empty-stack
event use this definition, so the grant of the last address is not a
wait.

A ``STACK_COUNT`` write raises ``cfg_busy`` until the class has no line,
spill, spill write, fetch or push word in flight. Meanwhile the class makes
no fetch except of the lone entry at an odd window top beneath a queued word
of the class, which lets that word leave. The write then applies: the
host and issue counts take the value, and the window, head and pair register
are emptied. Frees of the class that arrive meanwhile are emptied with them.

Errors and empty stacks
~~~~~~~~~~~~~~~~~~~~~~~

===============================  ====================================================================
event                            outcome
===============================  ====================================================================
refill read error response       line dropped, the issue count set back to the line's end so that
                                 it is read again once ``STACK_ERROR`` is cleared, later lines of the
                                 class discarded, ``STACK_ERROR`` set, ``err_read`` with ``err_addr``
                                 the stack index of the line's first entry
spill write error response       ``STACK_ERROR`` set, because the host line may not hold the
                                 addresses, and no event
misaligned address               found when popped, dropped, ``err_misaligned`` with the slot and
                                 class, and the lane's request served from the next entry
stack empty                      an allocation waits with nothing of its class on chip and a host
                                 count of zero, and ``err_stack_empty`` pulses once for each such
                                 episode with ``err_addr`` zero. A free of the class or a
                                 ``STACK_COUNT`` write ends the episode
===============================  ====================================================================

The error outputs take one event a cycle. A misaligned address goes first,
a read error waits a cycle behind it, and empty reports wait behind both.

Lanes
~~~~~

Each lane's requests enter its port register and a queue of two, and a
round robin over the lanes whose class has a head entry chooses one a
cycle. The class's head is popped in the next cycle, and the grant and the
credit leave a cycle later from registers, so a grant follows its request
at the port by four edges when the head holds an entry. A lane is not
chosen again until its grant has left, which keeps its grants in request
order.

Unit bench
~~~~~~~~~~

``tb/unit/ccc_alloc_stacks_tb.sv`` drives the unit with four lane models
that check every grant against its request's class and against the slots
held, a free model and a host memory model. The memory model writes a spill
into memory only when it answers, flags a refill read of a line whose write
has no answer yet, and answers refill reads in any order. Every test ends
with a drain, after which every slot must be on its host stack, held by a
lane or reported misaligned. It runs in Verilator with
``-f tb/unit/ccc_alloc_stacks_tb.f`` and in the simulator, and prints
``PASS``.

=============================  ==================================================================
test                           result
=============================  ==================================================================
refill and request order       240 grants of two classes, in request order
spill                          400 frees into a stack of 20, 27 spill writes
migration, latency 10 and 24   1.000 allocations of class 2 and 1.000 frees of class 1 a cycle
stack empty                    one report for each of two episodes, resumed by a free and a write
misaligned                     every bad slot of classes 1, 4 and 7 dropped or left on the stack
refill read error              16 grants, ``STACK_ERROR`` set, ``STACK_COUNT`` 64, all 80 after
                               the bit is cleared
spill then refill of one line  the refill waits for a write answered after 600 cycles
count write during traffic     the new stack's 101 slots granted, then an empty report
odd host counts                refill from 37, frees while refills from odd counts are in flight,
                               frees and partial spills into an odd count while draining
random traffic and drain       all classes, ready 70%, read latency 17 to 37 in any order
=============================  ==================================================================

Allocations of one class stay at one a cycle up to a read latency of 36
cycles at the unit's ports, from the read handshake to the response, and
fall to 0.86 at 44, because three lines are in flight at most.

Top level
---------

The top's own logic is placed in the south band. It holds the two memory
ports, the register path from the AXI4-Lite port to the configuration bus,
the clock divider and the reset synchronizers. Every port of the top toward
a partition is driven from a register, and every partition output that the
top uses lands in a register of the top.

====================  =======================================================
unit                  function
====================  =======================================================
``ccc_top_memport``   one memory port (``u_mem0``, ``u_mem1``)
``ccc_top_queue``     queue sized to a channel's credits, each entry behind a
                      clock gate
``ccc_top_lite``      AXI4-Lite slave on ``lite_clk``
``ccc_top_regs``      top registers, window decode and access sequence on
                      ``clk``
``ccc_top_cfgbus``    configuration bus master and read collection
``ccc_top_reset``     reset synchronizers, partition reset registers and the
                      divider's run signal
``ccc_clk_div2``      divide-by-two clock gate, in ``rtl/common``
====================  =======================================================

Memory ports
~~~~~~~~~~~~

Port ``mK`` has three write sources, which are lane ``2K``, lane ``2K+1``
and the allocator. Each source writes straight into queues sized to its
credits, and a queue entry is the top's input register for that channel.

====================  =======  =============================================
queue                 entries  credit returned when
====================  =======  =============================================
lane write address    2        the address is granted
lane write data       4        the beat is loaded into the W output register
allocator address     2        (no credit of its own)
allocator data        2        the beat is loaded into the W output register
read address          3        the address is transferred on the port
====================  =======  =============================================

The allocator's one-beat write is split into an address queue and a data
queue that are written together, so that its address can be granted while
earlier bursts still occupy the W channel. Its credit returns with the data,
which always leaves after the address.

Write addresses are granted round robin over the two lanes and the
allocator. A grant needs room in the four-entry write order and a free skid
register. The granted address goes into the AW output register, or into the
skid register while the output register is stalled. The grant, the queue
pops and the credits therefore depend on registers only, and ``awready``
selects between holding and loading the output stage. A lane's ID is
{01, lane, 0000} and the allocator's is ``memK_wr_id``. ``awaddr`` is the
line address followed by six zero bits, and ``awlen`` is the source's length
(zero for the allocator).

The W channel sends whole bursts in grant order. It takes beats from the
source at the head of the write order until the beat that carries the
lane's ``mem_w_last``, and every allocator beat is last. A burst's data can
be offered before its address when the address waits in the skid register.
Data therefore leads its address on the port by at most one burst. AXI4
allows this, and it cannot deadlock, because the address side never waits
for the data side.

The allocator is the only read-address source. Its ``memK_ar_*`` output
register loads the AR output register directly whenever that register is
free or being transferred. A fill read spends one cycle in the top.

=====  ==============================================================
edge   read address of a fill hit
=====  ==============================================================
4      in the allocator's output register
5      in the ``mK_ar*`` output register
6      transferred, with ``arready`` high
=====  ==============================================================

Read addresses queue only behind a stalled ``arready``. The queue holds
three, and with the output register it takes the allocator's four credits.

Read data and write responses pass two registers. The first samples the
south inputs, and the second holds a valid for each destination with data,
ID and response fields shared by the port's lanes and the allocator.

================  ===========================  ==============================
ID bits 7:6       R goes to                    B goes to
================  ===========================  ==============================
``00``            the lane in ID bits 5:4,     dropped
                  line ID bits 3:0, and with
                  ``rlast`` a pulse of
                  ``memK_done_valid``, with
                  ``memK_done_id`` ID bits
                  5:0
``01``            dropped                      the lane in ID bits 5:4
``10``, ``11``    the allocator, kind ID bit   the allocator, kind ID bit 6,
                  6, ``memK_r_id`` ID bits     ``memK_b_id`` ID bits 5:0
                  5:0
================  ===========================  ==============================

A lane ID of the other port's lanes is dropped as well. ``rready`` and
``bready`` are driven from one register that is low in reset and high from
the first cycle after it. Read data and write responses are always
accepted. A port is idle when every queue, the write order, the output and
skid registers and the response registers are empty, and that idle state
takes part in ``STATUS.IDLE``.

The ready inputs are the only south inputs that reach logic before a
register. Each selects between holding and loading its channel's output
stage and pops the queue that feeds it, through a few gates.

Register path
~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``lite_clk`` and handles one transaction at a
time. It takes a write only when the address and the data are both offered,
by raising ``awready`` and ``wready`` together for one cycle. It takes a read
by raising ``arready`` for one cycle. When a write and a read are offered
together, the one that did not go last goes first. ``lite_wstrb`` is not
used, and address bits 1:0 are ignored.

The accepted request crosses to ``clk`` as a level with its write flag,
word address and data, all held in ``lite_clk`` registers until the clk side
acknowledges it. The clk side takes the whole request into its own
registers in one cycle, then decodes it, and holds its acknowledge, error
flag and read data until the request falls. The bridge then sends the write
response or the read data from its own registers. A new request is raised
only while the clk side reports idle. The paths between the two clocks are
timed as single-cycle ``clk`` paths and start and end in registers.

==================  =========================================================
byte address        access
==================  =========================================================
0x0000 to 0x00FF    the top's registers, and writes of ``IMAGE_BASE``,
                    ``TABLE_BASE_LO`` and ``TABLE_BASE_HI`` also go on the bus
0x0100 to 0x02FF    one bus request
0x1000 to 0x1FFF    one bus request
any other           SLVERR, with no bus request
==================  =========================================================

A bus request is one cycle of ``cfg_valid`` broadcast to all five
partitions, with ``cfg_addr`` holding byte address bits 15:2. The bus master
counts cycles from the cycle in which the request is at the partition ports.

=====  ======================================================================
cycle  event
=====  ======================================================================
0      ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` at the
       partition ports
2      the answering partition's ``cfg_rvalid`` and ``cfg_rdata``, and
       ``cfg_busy`` of every partition after a write
3      these in the top's input registers
4      a read completes with the OR of the ``cfg_rdata`` whose
       ``cfg_rvalid`` is high, or zero if none is. A write completes in
       the first cycle from 4 on in which every registered ``cfg_busy`` is
       low.
=====  ======================================================================

The write response and the next request wait for completion, so a write
has taken effect in every partition before it is acknowledged.

``IRQ_STATUS`` is set by the allocator's error pulses after one register.
A set and a write-one-to-clear of the same bit in one cycle leave it set.
The interrupt level is registered on ``clk`` and then on ``lite_clk``, which
drives ``lite_irq``, because the port is timed against ``lite_clk_out``
like every other ``lite_*`` port. ``STATUS.IDLE`` is the AND of the four
lanes' and the allocator's registered ``idle`` and the two memory ports'
idle states. ``STATUS.DRAINED`` is ``DRAIN`` and ``IDLE`` and the
allocator's registered ``drained``. ``CONTROL.DRAIN`` drives ``drain`` of
every partition from its register.

Clocking and reset
~~~~~~~~~~~~~~~~~~

``lite_clk`` is ``clk`` through a clock-gate cell, ``u_clk_div.u_gate``
(ICGx2_ASAP7_75t_R), whose enable is a flip-flop that toggles every cycle.
The clock is high for the first half of every other ``clk`` cycle, and its
rising edges coincide with every other rising edge of ``clk``. Because the
gate passes ``clk`` itself, a ``lite_clk`` register samples ``clk``
registers at a shared edge before they change, both in simulation and in
the cells. A divider that drives the clock from a flip-flop's output would
let simulation see the new values there. The generated clock is defined on
``u_clk_div.u_gate/GCLK`` with edges 1, 2 and 5 of ``clk``, and
``lite_clk_out`` is the same net. With ``scan_mode`` high the gate's SE pin
passes every ``clk`` pulse, and every chain shifts on ``clk``.

``rst_n`` is synchronized by ``ccc_reset_sync`` and then registered once for
the top's own logic and once for each partition (``partition_rst_n``), so
that each of these registers can be placed beside its load. The divider's
toggle is held at zero while its run signal is low. The lite domain's
synchronizer samples ``lite_rst_n`` ANDed with ``core_ready``, a ``clk``
register that is low while the core is in reset and for several cycles
after. The table counts rising edges of ``clk`` after ``rst_n`` rises.

=====  ======================================================================
edge   event
=====  ======================================================================
2      synchronized core reset released
3      the top's and the partitions' reset registers released
4      divider running, ``rready`` and ``bready`` high
6      first rising edge of ``lite_clk``
8      ``core_ready`` high
12     lite domain reset released (fourth ``lite_clk`` edge)
16     first AXI4-Lite transfer accepted (sixth ``lite_clk`` edge)
=====  ======================================================================

The lite domain therefore sees four ``lite_clk`` edges in reset after a core
reset. After ``lite_rst_n`` alone rises, the first transfer is accepted at
the fourth ``lite_clk`` edge.

When the core reset is asserted, ``core_ready`` falls with the core's reset
registers, and the divider keeps running for nine more cycles, so that the
lite domain is reset before its clock stops. ``lite_clk_out`` is then low
until the core leaves reset. The delay line has no reset of its own and
can hold any value at power-up, so the divider also runs while any
AXI4-Lite ready or valid output, ``lite_irq`` or the bridge's request is
high. Its last ``lite_clk`` edge in a reset comes no later than the 13th
rising edge of ``clk`` after ``rst_n`` falls, at power-up as in
mid-traffic. A core reset clears the bridge's registers at the first
``lite_clk`` edge after ``core_ready`` falls, without waiting for the lite
domain's synchronizer, so the AXI4-Lite outputs are low from the sixth
rising edge of ``clk`` after ``rst_n`` falls. The clk side takes a bridge
request only while ``core_ready`` is high, so a request left from power-up
or from before the reset is never executed. ``core_ready`` spans all four
taps of the delay line, but the lanes see ``rst_n`` through the
synchronizer and two registers, so a pulse on ``rst_n`` shorter than six
``clk`` cycles can reset a lane after the context cache has restarted
(interface, Resets).

A ``lite_rst_n`` reset alone abandons the transaction in progress. If the
clk side has already taken the request, it completes it and the write is
applied whole. Its acknowledge then goes unanswered. The bridge raises its
next request only when the clk side is idle again.

Protocol model
--------------

The spill, fill, writeback and pointer-update protocol and the pointer
cache's bank pipeline are model-checked in Murphi. ``make model`` translates
the two models in ``murphi/`` with Rumur, compiles them with ``-O2 -mcx16``
and runs each on four threads with a limit of five minutes. It is not part of
CI.

========================  ============================================  =======  ===========  =====  ========
model                     size                                          states   rules fired  time   result
========================  ============================================  =======  ===========  =====  ========
``spill_fill.m``          1 lane, 2 queue pairs, 3 lines, fill limit    841,663  3,814,475    43 s   no error
                          2, 3 addresses, 2 read beats, 1 image buffer
``pointer_pipeline.m``    1 bank, 2 sets of 1 way, 3 queue pairs, 2     53,956   445,249      3 s    no error
                          miss entries, 1 victim buffer
========================  ============================================  =======  ===========  =====  ========

Every rule below has a constant at the top of its model. Setting the
constant to its other value brings back the counterexample listed under
Counterexamples, and the run then fails.

Message model
~~~~~~~~~~~~~

The message model holds the context cache, one lane, the allocator and a
memory that reorders. Writes land in any order and their responses return
in issue order, reads sample memory when each beat is sent, and read beats
of different IDs interleave. Data is tracked as the age of a context, which
is the number of spills of its queue pair accepted since, so the check is
exact and the state space stays finite. The context cache may offer a spill
at any time, and it holds fill ready low while it has a spill to make.

The model checks these properties:

* Ownership. Every address is exactly one of free, quarantined, held by a
  spill being written or updated, or held by a pointer. No address is
  allocated or written while a pointer or an outstanding fill read refers to
  it.
* Data. A fill returns the newest spill of its queue pair accepted at or
  before the fill request, with both read beats from one image, or MISS if
  the queue pair was never spilled.
* Order. Every pointer update is newer than the entry that it replaces.
  Acknowledgements return in update order.
* Deadlock. From every state a state with no spill waiting can be reached
  without the fill port moving, and so can the empty lane.

The model needed the following rules, which the RTL must keep.

#. A fill request is searched, and its line is reserved on a miss, in the
   cycle after it is accepted, before any later spill can reach a line. The
   search must also see a spill whose last beat was accepted earlier but
   which is still in the compressor or staging. The model takes a spill into
   its line in the step in which it is accepted.
#. A fill's lookup reaches the allocator ahead of the pointer update of any
   spill accepted after that fill. A missed fill that waits in the lane for
   a line, for room under the fill limit or for a lookup credit therefore
   holds back the lane's pointer updates. In the allocator a lookup is
   granted ahead of updates of its set, and no update of a queue pair is
   granted while a lookup of that queue pair waits.
#. A freed address is quarantined while any fill read of it is
   outstanding. A fill read counts as outstanding from the cycle in which
   its lookup reads the entry, also while its read address waits for the
   port, until the allocator sees the read's last beat (``memK_done_valid``).
#. The allocator issues no fill read with a lane and line whose previous
   read's last beat it has not yet seen. The lookup waits. Without this
   rule the done of the old read clears the record of the new one.
#. A hit's line counts against the fill limit from the search until the
   copy into an image buffer ends. The model lets a hit start only when an
   image buffer is free. A variant in which one hit waits for an image
   buffer while it holds its line, counted in the same way, also passed
   (1,568,058 states, 100 s), and without the count it deadlocks.
#. Addresses are granted, images written, write responses taken, updates
   sent and acknowledgements returned in spill order. A line is freed when
   its update is acknowledged and no copy from it is in progress.
#. A missed fill holds its line, which is also its read ID, until the read's
   last beat, even when the beats go to an image buffer. A MISS, TYPE or
   ERROR answer holds the line until the fill port takes it.

The message model reserves a missed fill's line in the step in which the
fill is accepted, so it has no miss that waits for a line while later spills
take lines (see Lines). It also leaves out the beats of a spill, staging and
the compressor pipeline, types and the TYPE status, size classes and
alignment, write and read errors and failed entries, the pointer cache and
the pointer table (the entry is always present), the other lanes, credits,
the second image buffer, the free stacks in host memory, drain, resets and
template writes. The context cache spills a queue pair at most twice while
a fill of it is outstanding, which keeps every age exact.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps one bank of the pointer cache a clock cycle at a
time. In the grant cycle the bank arbiter picks one request and reads the
set from the macros. In the next cycle the compare stage compares tags,
writes the way and opens a miss entry, installs table data or moves a dirty
victim into the victim buffer. The victim buffer is held until the
victim's write response. Lookups and updates arrive at any cycle, table
reads return after any delay, and the victim's write lands and responds at
any time.

The model checks these properties:

* A lookup finds the entry of the newest update of its queue pair granted
  before it.
* An update replaces the entry of the update just before it, so the
  address that it frees is the right one.
* A table read returns the newest entry of its queue pair, never a stale
  one.
* A queue pair is held at most once in the ways and the victim buffer, and a
  clean way equals its table entry.
* Deadlock. From every state the bank can drain.

The model needed the following rules.

#. Arbitration grants lookups first, then installs, then updates.
#. A request granted while the compare stage holds an update or install of
   its set does not read the macros. It takes the compare stage's result
   instead (bypass). No cycle is lost, so the fill-hit budget holds.
#. A request of the queue pair of a lookup or update in the compare stage
   waits one cycle, because a miss entry opened there is not yet visible. A
   request of a queue pair with an open miss entry waits until the entry is
   installed.
#. A lookup or update is granted only while a miss entry is free for it
   after the request in the compare stage has taken one.
#. An install is granted only while the victim buffer is free. A lookup
   that misses the ways but finds its entry in the victim buffer is answered
   from it. A table read of an entry in the victim buffer is issued only
   after the victim's write response.

The pipeline model leaves out three of the four ways (the victim is always
the set's one way), all but two sets, the other banks, the four lanes'
lookup sources (one stands for them), the read-address output and its
credits, the freeing of old addresses (covered by the message model), the
drain walk, stack traffic and errors.

Counterexamples
~~~~~~~~~~~~~~~

========================  ============================================================  ==============
constant                  failing case                                                  test
========================  ============================================================  ==============
``QUARANTINE``            A fill of queue pair A misses and its read of address X is    ``test=order``
                          issued. A newer spill of A updates the pointer and frees X,
                          which is granted to the next spill while the read is
                          outstanding.
``LOOKUP_BEFORE_UPDATE``  A fill of queue pair A, never spilled, is accepted. A spill   ``test=order``
                          of A is accepted after it, is written, and its update is
                          applied before the fill's lookup. The fill returns that
                          spill's context instead of MISS.
``WAIT_READ_DONE``        The last beat of a fill read on line 2 arrives, the lane      ``test=order``
                          reuses line 2 for the next miss, and its lookup reaches the
                          allocator before the done of the first read. That done then
                          clears the record of the second read.
``HIT_PINS_LINE``         Two fill lines are held, and a hit that waits for an image    ``test=stall``
                          buffer pins the spill line outside the limit. The context
                          cache offers a spill and holds fill ready low. No line can
                          be freed.
``WRITE_BYPASS``          An update of A hits and writes its way while a lookup of A    ``test=order``
                          is granted in the same cycle. The lookup's macro read
                          returns the entry before the update.
``MISS_STALL``            A lookup of A misses in the compare stage while an update of  ``test=order``
                          A is granted. The update misses too, a second table read of
                          A is issued, and its install puts the entry from before the
                          update back into the way.
``VICTIM_BYPASS``         An install evicts A's dirty entry while an update of A is     ``test=order``
                          granted. The update misses and its table read returns before
                          the victim's write lands, with the old entry.
(none)                    A lookup is granted with one miss entry free while the        ``test=order``
                          update in the compare stage takes that entry. Found while
                          the pipeline model was written, and fixed by rule 4.
========================  ============================================================  ==============

Timing budgets
--------------

Every path between two levels starts and ends in a register, one on each
side, so it consists of a port path inside each level and the top's wiring
between them. Port delays count from the mean clock arrival at the registers
of the level that they constrain, at the slow corner, with the 5% derates and
the 25 ps setup uncertainty of the limits.

A partition's output path may use a quarter of the period (208 ps) and its
input path 258 ps, and the top's wiring between two port registers gets the
rest (367 ps). An input needs the larger share because its register stands
beside the pin with a least delay of 0 outside. The top's register of a
partition output stands in the rows under the partition's pin, so that the
top's share is spent between two of its own registers. The configuration
bus, which broadcasts to all five partitions and collects their answers,
keeps its other registers at the middle of the strip, which puts every
partition within about 370 um of it. At the west end, beside the register
block, its wires ran 750 um to ``u_lane3``. At the fast corner the
register's clock comes up to 39 ps after the mean arrival once the 5%
derates are counted on branches that share nothing, so the input path
carries two or three hold buffers, and these take about 2.45 times as long
at the slow corner. With 208 ps that left a window of 10 to 20 ps between
hold at FF and setup at SS (runs/ record Lane routing). A partition's
constraints therefore put 575 ps outside each input and 625 ps outside each
output. The longest wire between port registers runs about 330 um, from
lane 0 to the allocator.

The lane's north ports are not registered in the top. Outside them lie the
context cache's 290 ps at the top's port and the north-band buffer that drives
the lane's pin, a BUFx4 with a few microns of wire, which takes 47 ps at the
slow corner with its derate. That buffer is budgeted at 50 ps, so the lane's
north ports carry 340 ps outside and leave 493 ps inside.

In shift every port of every level carries 1 ns of the 5 ns period. Every
input is driven by a BUFx4_ASAP7_75t_R and every output drives 4 fF, and 8 fF
on the top's ``m0_`` and ``m1_`` ports. The least delay is 0 at every port.

In the functional mode no level times setup from its scan inputs, and the
top none to its scan outputs, since their chains shift only at 5 ns. This
exception holds because ``scan_en`` is low in that mode and the floorplan
check proves on every placed level that each SE pin, and each partition's
``scan_en``, hangs on the ``scan_en`` port behind buffers and an even number
of inverters, and that the scan inputs load nothing but SI pins and the
partitions' scan inputs. No scan input can therefore change a register while
``scan_en`` is low. Hold from the scan inputs stays timed in both modes.

==========  ===================================  ===================  =================
level       ports                                outside, ``func``    outside, ``shift``
==========  ===================================  ===================  =================
ccc_lane    ``spill_*``, ``fillreq_*``,          340 ps               1,000 ps
            ``fill_*``
ccc_lane    every other input                    575 ps               1,000 ps
ccc_lane    every other output                   625 ps               1,000 ps
ccc_alloc   every input                          575 ps               1,000 ps
ccc_alloc   every output                         625 ps               1,000 ps
ccc_top     ``cc*``                              290 ps               1,000 ps
ccc_top     ``m0_*``, ``m1_*``                   375 ps               1,000 ps
ccc_top     ``lite_*``                           830 ps against       1,000 ps
                                                 ``lite_clk_out``
ccc_top     every other port                     290 ps               1,000 ps
==========  ===================================  ===================  =================

Sizes
-----

The sizes below are counted after synthesis at full size, before scan
insertion and repair. ``LANE_BYTES`` is 16, the width in its range whose lane
is nearest the planned 60,000 cells (79,584 cells at 64 and 65,417 at 32).
The allocator is nearly twice its planned 45,000 cells, mainly because the
free stacks keep head entries and refill and spill state for each of the
eight classes (3,664 flip-flops in the class units), and the plan's figure
is corrected here.

==============  ==============  ==================  =========================================
level           planned cells   synthesized cells   macros
==============  ==============  ==================  =========================================
``ccc_lane``    60,000          59,179              4 ``fakeram7_64x256``, 8 ``fakeregfile_64x64``
``ccc_alloc``   45,000          84,049              16 ``fakeregfile_128x64``, 4 ``fakeram_256x64``
``ccc_top``     30,000          30,399 own cells
whole           315,000         351,164             68
==============  ==============  ==================  =========================================

The lane's and the top's counts are those of commit 123e551, recorded in the
run table with the widths that were tried. The allocator had 90,300 cells
there, with eight line registers. The count above is that of commit
4fa4e33, with four line registers and the pointer cache's two way selects
(runs/ record Allocator congestion).

Floorplan
---------

The die is a strip of 927 x 244 um, 3.8:1. From west to east the
partitions ``u_lane0``, ``u_lane1``, ``u_alloc``, ``u_lane2`` and ``u_lane3``
stand in one row with their south edges 56 um above the die's, 10.8 um apart
and 10.8 um from the die's ends. Lanes 2 and 3 are mirrored (MY), so that
their allocator pins face the allocator. A north band of 4 um holds the top's
buffers for the ``cc*`` ports, and the south band of 56 um holds the memory
port logic (``m0`` under lanes 0 and 1, ``m1`` under lanes 2 and 3), the clock
root at the middle, the AXI4-Lite bridge and registers at the west end and
the scan port buffers at the east end.

Outline
~~~~~~~

Utilization is the area of the placed standard cells, taps included and fill
left out, over the core area less the macros' area. ``flow/check_floorplan.py``
measures it on the placed design and holds it within 5 points of the target.
A partition's core area is its macros' area plus its placed cell area over
the target, where the placed cell area is the synthesized area with every
flop replaced by its scan flop (0.073 um2 more each) and grown by a tenth for
port buffers, taps and repair.

===========================  =============  =============
figure                       ``ccc_lane``   ``ccc_alloc``
===========================  =============  =============
synthesized cells            59,224         90,280
flip-flops                   21,261         20,210
synthesized cell area        10,028 um2     12,961 um2
placed cell area, estimate   12,735 um2     15,878 um2
utilization target           57%            63%
macro area                   8,097 um2      7,303 um2
core area                    30,440 um2     32,506 um2
core, width x height         168.0 x 181.4  179.3 x 181.4
outline with 1.08 um margin  170.2 x 183.6  181.4 x 183.6
===========================  =============  =============

All partitions share one height, so that the row is level. The height sets
the strip's shape: with partition outlines of 158,400 um2 in all, the die's
width is that area over the height plus 65 um of channels and ends, and its
height is the partitions' plus the bands and margins. With the 24 um of the
first plan a ratio of 4.5 gave a core height of 181.44 um (672 rows). The
figures are those of the first synthesis, and the outline is fixed again at
RTL freeze.

The south band later grew to 56.16 um, so at that core height the die is
913.7 x 244.1 um, 3.7:1. Derived again from the cell areas of commits
2eeb933 (lane) and 745ac4d (allocator), a partition's core is its macro
area plus its estimated placed cell area over the target: 30,446 um2 for a
lane (8,097 um2 of macros, 12,739 um2 of cells at 57%) and 30,336 um2 for
the allocator (7,303 um2, 14,511 um2 at 63%), 152,120 um2 in all. With a
core height h in um, the die is 75.6 + 152,120/h wide (two ends and four
channels of 10.8 um, and 2.16 um of margins for each partition) and
h + 62.4 high (the south band, the north band of 4.05 um and the margins).
A ratio of 4.5 then asks for h = 162.5 um, or 162.54 um on the pairs of
rows, which gives partition outlines of 189.5 x 164.7 um (lane) and
188.8 x 164.7 um (allocator) and a die of 1,011.6 x 224.9 um
(0.228 mm2). At 162.54 um the allocator's memory blocks, 84 um tall at
most, leave 78 um of its core open below them.

At commit 4840ee1 synthesis gave the lane 10,031 um2 of
standard cells and 21,262 flops (a placed estimate of 12,741 um2, 2 um2
above that of 2eeb933) and the allocator 11,899 um2 and 17,966 flops
(14,532 um2, 21 um2 above that of 745ac4d). The partitions' cores then total 152,169 um2, the
ratio of 4.5 asks for the same height of 162.54 um, and the outlines are
189.5 x 164.7 um (lane) and 189.0 x 164.7 um (allocator) in a die of
1,011.8 x 224.9 um (0.228 mm2). This outline is not applied, since it
moves every level, and the RTL is not frozen.

South band
~~~~~~~~~~

The south band is sized by the wires that run along it, not by its cells.
Each memory port gathers the write data of two lanes and of the allocator
(577 bits each) into one write register, and sends its read data (512 bits)
back to the same three partitions, whose pins lie up to 350 um apart. With
the allocator's channels to lanes 0 and 3, which pass under lanes 1 and 2,
about 2,000 nets cross the band under each inner lane, and the band's
horizontal layers (M2, M4 and M6, since the partitions block M1 to M5) give
about 48 tracks per micron of height after the router's reserve. At 20 um
the band held less than half of that demand. At 56 um it holds it, with a
placement density of 0.50 in the top (record Routing of the top in
``runs/``). The router may take every layer from M2 to M7 for these nets.
Kept to M6 and M7 once their pins lay more than 80 um apart, the buses
between the memory ports and the allocator could not change their bit
order at the allocator's pins (bit i of the eight words side by side,
against whole words at the lanes), and detailed routing did not close.

The taller band costs the strip its 4.5:1. At RTL freeze the partition
height is derived again with the 60.5 um of bands and margins: the same
158,400 um2 of partition outlines then give outlines about 166 um tall and
a die of about 1,020 x 227 um, which is 4.5:1 again.

Lane
~~~~

The spill path runs down the west side and the fill path up the east side.
Template copy A (the spill unit's two ``fakeram7_64x256``) stands in a
column against the north-west corner, mirrored so that its pins face the
lane's middle, and copy B (the fill unit's) against the north-east corner.
The eight ``fakeregfile_64x64`` of the in-flight buffer form one row 16 um
above the south edge, in four pairs placed back to back one site apart with
their pins outward and equal channels between them. The band under the row holds the
registers of the south-edge ports and their routes to the channels. The north edge carries the spill
and fill ports between the two template columns, spill to the west. The
south edge carries, from west to east, the memory write channel, the
configuration bus, ``clk`` at the middle, reset and scan, the read data and
the allocator channel at the east end.

Allocator
~~~~~~~~~

The memories block both of a partition's horizontal layers, and only M5
runs over them, so no net of the allocator may have to cross a memory from
east to west. The memories therefore stand in five blocks along the north
edge, back to back one site apart: from west to east the four ways of
bank 0, those of bank 1, the four ``fakeram_256x64`` of the free stacks,
and the ways of banks 2 and 3. Each block is two columns of two macros
whose pins face each other across a channel that opens to the south. A
bank's channel is 13.3 um wide and holds the bank's own logic (address,
write data, compare and way select), so that few of its nets leave the
channel. The stacks' channel (13.2 um, the rest of the width) carries
their macros' pins south to the line registers in the middle, and global
placement keeps cells out of it, since any cell there adds nets that must
leave the same way. The banks' blocks are 67.2 um tall and the stacks'
84 um, so the middle and the south band stay open from edge to edge. The
lane channels enter on the west edge (lanes 0 and 1) and the east edge
(lanes 2 and 3), low on the edge. The south edge carries ``mem0``'s
control to the west, ``mem1``'s to the east and ``clk`` at the middle, and
between them the data of both ports bit by bit. For each bit,
``mem0_wr_data``, ``mem1_wr_data``, ``mem0_r_data`` and ``mem1_r_data``
stand side by side, since the stacks' line and spill registers take that
bit of either port. Bit i of the eight 64-bit words stand together too, in
the order of the stack macros that hold them (words 0, 4, 1, 5, 2, 6, 3
and 7), because the pointer table writes its entry into every word of a
beat and picks it out of any one. Bits 0 to 31 lie west of ``clk`` and
bits 32 to 63 east of it. The south-edge registers are packed up to 80
rows deep, with room beside each input register for its hold cells.

Keep-outs, grid and scan
~~~~~~~~~~~~~~~~~~~~~~~~

Rows stop 4 um short of a macro's sides and 2 um short of its ends, which
keeps cells off its pins. In the allocator, global placement keeps out of
the free stacks' channel.
Partitions route on M2 to M5 and keep power on M1, M2 and M5, with M5
straps running over the memories and joined to their M4 supply pins. The
straps of both partitions stand 4.32 um apart, at an offset of 0.7 um in the
lane and 1.468 um in the allocator, so that every row that stops beside a
memory ends within 3.3 um of a strap of each supply. At 5.4 um such a row
could end 5.3 um past its last strap, fed from one side, and its static drop
reached 1.07% in the lane and 1.39% in the allocator against the limit of
1%. In the allocator's bank channels the offset of 0.7 um left 4.05 um, and
the drop was 1.12%. M5 pins that would lie under a pair of straps move to
M3. Clock buffers that stand with five others within 4 um move apart on the
routed allocator, to keep 25 free sites on each side, because such a group
draws more current than the rails between two straps carry within the
share. The allocator's tree once put seven buffers in the rows between bank
2's memories and the top edge, and the drop there read 1.19% on VDD and
1.35% on VSS. The top routes on M2 to M7; its rows are joined by
M7 straps 10.8 um apart to a mesh of M8 and M9, both in pairs every 6.48 um
with 1 um between the VDD and VSS straps of a pair, the kit's spacing for
wide metal. M9 carries the current sideways, since its resistance in
sign-off's extraction is 0.4 ohm a square, so its straps are 1.8 um wide
and cover 56% of the layer. M8 takes the current only from the partitions'
windows and the M7 straps to the nearest M9 strap, so its straps are 0.6 um
wide (19%), which keeps the capacitance of the top's M7 wires below them
near that of a sparse grid.

A partition's abstract declares as its supply pins windows 0.6 um tall on
its M5 straps, one wherever an M8 strap of the same supply crosses, 1,092 of
each supply in a lane and in the allocator. The M8 straps of VSS cross every
partition 3.0 um above its south edge and every 6.48 um after that, and
those of VDD 1.6 um above them, so the windows of every partition line up
with the top's mesh (flow/strip.mk). The top joins each window to M8 by a
via stack 0.6 um tall, under the deck's 640 nm limit on M6, with its cuts
80 nm apart for the 45 nm that V6 and V7 need. Sign-off's drop at the top
draws each partition's current at the pins of its abstract. With whole
straps as pins it drew the current at their ends and middle, up to 16 um of
120 nm M5 from the nearest via, which alone gave 125 mV. The partition's own
database keeps its whole straps as pins, so its own drop is taken as if fed
over them. The M5 between two windows carries the current of 6.48 um of
strap, which adds an estimated 0.1% in the allocator (0.7 mV at 37 uA per um
of strap and 3.9 ohm per um) and 0.06% in a lane. Sign-off does not measure
that share.

The top is fed at bump pads on its M9 straps, not over whole straps. A pad
is 16 um square and lands on the three straps of its supply that lie
wholly under it. Along a row, VDD and VSS bumps alternate every four strap
pairs (25.92 um), in six rows 40.7 um apart, so each supply has a bump every
51.84 um by 40.7 um, 102 in all. ``make bumps`` writes eight feed points
along each strap under each pad into the top's sign-off configuration
(``flow/bumps.py``), and sign-off's static drop at the top is taken from
them.

Every partition has 8 scan chains on its own ``scan_in`` and ``scan_out``,
and the top 4 on ``scan_in[43:40]`` and ``scan_out[43:40]``, stitched by
location after global placement. The top's chains are cut into four strips
along the die, and within a strip each clock net of the placement (``clk``,
``lite_clk`` and the nets behind the 46 clock gates) forms one segment, so
that the four chains change clock net 73 times in all. Stitched by location
alone they changed it at 11,960 of their 17,096 links, and hold repair
padded most of those links for the skew between the trees. The ``lite_clk``
registers form the last segment of their chain, so that none launches into
a register clocked later than itself. The divider's toggle, which is clocked
at the root, stands last but one in the chain nearest to it. A leaf register
then drives the scan output, since sign-off holds a level's port registers
near one arrival, and the toggle's one link into that later register takes
hold cells in shift mode. Since ``scan_en`` reaches every scan register,
sign-off counts them all as port registers of the shift mode, the toggle
too, so the top's configuration lists the toggle as a register clocked
apart (``[[timing.offset]]``). No chain ends on a synchronizer's first stage.

Clocking
--------

``clk`` enters on M5 at the middle of the south edge (x = 463.5 um), and a
root buffer stands beside the port. From the root a scripted H-tree on M6 and
M7 reaches six taps: the ``clk`` pin of each partition, at the middle of its
south edge, and the input of the top's own tree. Every cell of the H-tree and
of the ``lite_clk`` branch is a BUFx12f_ASAP7_75t_SL, which gave the earliest
taps of the sizes tried (BUFx8, BUFx10, BUFx12f, BUFx16f and BUFx24). The
builder is ``flow/htree.tcl``, run by the top's clock stage
``flow/10_cts_top.tcl``, and it finds the port, the partitions and the
divider from the clocks of the constraints.

H-tree
~~~~~~

The taps form three pairs, and each pair shares a junction buffer. Lanes 0
and 1 form the west pair, lanes 2 and 3 the east pair, and the allocator,
which stands over the root, pairs with the top's tap. Every branch starts
with a buffer beside the root, so that the root's own net stays a few
microns long and loads no branch more than another. From there a branch
takes three steps of 101.2 um to its junction, and the junction drives two
legs of 117.8 um to tap buffers three rows under the partition pins. Every
path from the root to a tap therefore passes six cells and 421 um of wire.

==========  ==================  =========================================================
branch      taps                path
==========  ==================  =========================================================
west        ``u_lane0``,        along the trunk row (y = 28.1 um) to the junction at
            ``u_lane1``         x = 186.4 um, midway between the two pins (95.9, 276.9 um)
east        ``u_lane2``,        the mirror image, junction at x = 740.7 um, pins at
            ``u_lane3``         650.1 and 831.2 um
middle      ``u_alloc``, top    along a row of its own (y = 20.3 um) two steps west to
                                x = 279.7 um, back one step to the junction at 381.8 um,
                                legs to the allocator's pin (463.5 um) and to the top's
                                tap (298.2 um)
==========  ==================  =========================================================

The step is the longest trunk, 277.1 um across and 26.3 um up from the
root's row, divided by the three stages that a 95 um target gives. The leg
is half the distance between the two pins of a pair, 90.5 um, plus the rise
of 27.3 um to the tap row. The west and east trunks are equal by the strip's symmetry.
The middle branch is lengthened by a detour: it runs out and folds back, and
its row is chosen so that the fold falls on a stage buffer. Every stage then
spans one step between two buffers, so that the wire cannot cut the detour
short. The top's tap lies one leg beyond the middle junction, on the side of
the middle of the top's registers, so that its leg shares no wire with the
allocator's. With both taps at the middle the two legs ran together, and
those taps came out 8 ps late at SS.

Every stage net carries the router's rule for M6 and M7 and for equal length
within 1 um across the three branches, kept with the nets for the routing
stages. The H-tree's cells and nets are held against the later repairs.

Divider and ``lite_clk``
~~~~~~~~~~~~~~~~~~~~~~~~

A buffer beside the root, on a branch of its own, clocks the divider's
toggle and its clock gate, which are moved beside the root together with
the gates between them. ``lite_clk`` leaves the gate on a branch of twelve
stages of the H-tree's step and cell. The branch first runs east for four
stages to x = 850 um and then west to the middle of the ``lite_clk``
registers at x = 73.5 um, where their tree starts. The stage count is the one
that puts the ``lite_clk`` registers at the core registers' arrival, so that
the paths between the two clocks need no hold repair for skew.

The top's own trees
~~~~~~~~~~~~~~~~~~~

The tree builder grows the top's tree below its tap and the ``lite_clk``
tree below the end of the branch, with BUFx6f, BUFx8 and BUFx12f in the
SLVT threshold and a skew bound of 30 ps. The nets behind the top's 46 clock
gates get their trees first, so that the trees at the taps see the gates'
insertion delay and balance the gated registers against the rest. No tree
looks at the data paths, so that the arrival follows from the structure
alone. The trees are built with the slow corner alone loaded. With both
corners loaded the builder balanced neither, with 51 ps of skew at SS and
63 ps at FF against 21 ps and 27 ps. Setup and hold are then repaired at both
corners and in both modes.

Behind the gates of the memory ports' write-data and write-address output
registers, root buffers are then added until those registers' mean arrival
at SS lies 20 ps after that of the top's registers in the clock stage's
estimate. The ports' budgets count from the block's mean arrival, which in
the flat design falls on a lane register on another branch of the H-tree,
later than the top's own mean. These outputs are a clock-to-output, an
inverter and a buffer long, and without the delay they missed hold at FF
there by 12.1 ps.

The repairs before routing pad hold on estimated wires and the clock
stage's estimated tree, and leave the top with more hold buffers than its
extracted wires need. The routed ECO therefore takes hold buffers out of
the top where the paths through them keep 20 ps of hold, counting for
each buffer its own delay at the early corner, gives the remaining ones
the smallest cell that keeps the same, routes the nets that these changes
touch and repairs hold on the extracted wires where it then misses 16 ps.
The repair asks that much because sign-off's extraction puts the top's own
tree about 3.5% later than the flow's, and reads the hold of paths from the
partitions' pins into the top's registers 7.5 to 13.4 ps below the flow.
Flat timing counts the inputs from a register of the whole design, which
lies earlier at FF than the top's own reference, so the inputs from the
memory and north ports are sized towards 15 ps of the top's own hold
while they keep 10 ps of setup, and an input that stays under 12 ps gets a
hold buffer before its register.

Budgets
~~~~~~~

Arrivals are taken midway between early and late, as the constraints count
port delays, on the placed top with wires estimated by the extraction
rules. Partition registers are the tap's arrival plus the clock tree paths
of the partition's timing view at the tap's slew, memories included. The
skew and port registers of a partition come from its own clock report. The
divider's toggle, which is clocked at the root on purpose, is left out of
the top's figures.

======================================  =========  ======================  ===========  ===========
figure                                  limit      planned share           SS           FF
======================================  =========  ======================  ===========  ===========
tap arrivals, root to tap               within 20  300 ps                  180.6-188.9  126.6-132.6
tap spread                              20 ps                              8.3          5.9
top's tree, tap to registers (mean)                300 ps                  373          259
insertion, every register               650 ps                             574.9        404.5
root to divider                                    100 ps                  38.7         24.4
divider and gate                                   150 ps                  25.3         13.2
branch and ``lite_clk`` tree (mean)                450 ps                  492.9        349.2
insertion, divided clock                760 ps                             557.6        387.4
``lite_clk`` registers against core                                        -2.5         -1.9
skew within ``ccc_lane``                60 ps                              16.9         23.7
skew within ``ccc_alloc``               60 ps                              18.3         20.8
skew within the top                                                        27.6         28.5
skew across the hierarchy               120 ps                             152.3        124.0
port registers of the top               30 ps                              15.1         13.9
port registers of ``ccc_lane``          30 ps                              6.8          7.2
port registers of ``ccc_alloc``         30 ps                              5.5          7.9
======================================  =========  ======================  ===========  ===========

========  ===========  ===========  ===========  ===========  ===========  ===========
corner    ``u_lane0``  ``u_lane1``  ``u_alloc``  ``u_lane2``  ``u_lane3``  top
========  ===========  ===========  ===========  ===========  ===========  ===========
SS        188.9        188.6        180.6        183.6        183.3        186.0
FF        132.6        132.2        126.6        128.6        128.3        129.3
========  ===========  ===========  ===========  ===========  ===========  ===========

The figures are those of the scripts at commit 1eb7a07, on the placed top
with the partitions' trees built by hand for the measurement before the
partitions' own clock stage existed, so they are estimates. The west taps
come out 4 to 6 ps later than the east ones, and the folded middle branch 2
to 8 ps earlier than the outer ones. The top's tree needs 373 ps from its tap
at SS, because it spans the whole south band, 927 um wide, and pads its
ungated registers to the gated ones behind their gates. The hand-built
partition trees reached their registers 242 to 318 ps after their taps, so
the skew across the hierarchy missed its limit at both corners. The
partitions' trees must therefore aim their port registers at the top's
arrival, 373 ps after the tap at SS, which keeps the insertion delay near
580 ps.

The tap report ``flow/tap_report.tcl`` measures these figures on the clock
stage's database, one corner a session, and exits non-zero when a figure
misses its limit or cannot be read. ``make -f flow/level.mk LEVEL=ccc_top
taps`` runs it at SS and FF. It was seen to fail on a tap buffer moved 150 um
from its pin (tap spread 44.0 ps) and on a missing partition clock report
(two figures unread).
