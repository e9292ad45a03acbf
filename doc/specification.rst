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
on the write response sends the allocator a pointer update. The line serves
fills of the queue pair until the allocator acknowledges the update and no
fill is reading it.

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
``cfg_busy``               out    1      a template write is not yet applied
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
