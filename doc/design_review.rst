Gouveia-CCC design review
=========================

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Only
faults shown by a failing case were kept. A second review of the interface
and specification followed, and the Murphi models of the protocol added
their counterexamples. Each finding below gives its failing case, its
severity, the fix now in the interface or specification (or the reason for
none), and the testbench run or flow run that covers it. Testbench runs are
named by their ``test=`` argument.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - At 64 bytes a cycle with raw images both ways, the spill write, the
       W read, landing read data and the decompressor's read need eight
       writes and eight reads per four cycles on a 1R1W buffer, so the lane
       runs at half rate with its port half idle.
     - serious
     - Read data goes to an image buffer and lands in its line only when no
       image buffer is free. An image is written into a line once and read
       once for W.
     - ``test=workload`` (``lane_rate_pct`` per size class)
   * - R2
     - A fill hits a line, fill ready drops, and the update's
       acknowledgement frees the line. Another queue pair's data lands there
       and the fill sends those bytes with status OK.
     - serious
     - A line is freed only when its update is acknowledged and no fill
       copies from it.
     - ``test=stall``
   * - R3
     - Sixteen fill misses take every line while the context cache holds
       fill ready low until it has spilled a victim. The spill finds no
       line and the two sides deadlock.
     - serious
     - Fills hold at most 14 lines, and a waiting spill gets the next free
       line ahead of a new fill, except the last free line while a missed
       fill request waits (B1).
     - ``test=stall``
   * - R4
     - The edge count was one short, and an update read with four lookups
       on one bank, or a table read on the read-address output, put lane
       0's read address at edge 10.
     - serious
     - Edges are defined from acceptance to transfer. The top has no
       read-address arbiter, lookups win the bank over updates and installs,
       fill reads win the allocator's read-address output, and a lane takes
       one fill request every 4 cycles.
     - ``test=fillhit`` (``fill_hit_cycles``)
   * - R5
     - Classes 1 and 2 shared a single-port stack macro. A class-2 allocate
       and a class-1 free every cycle, with refill and spill, need two
       accesses a cycle, so the allocator runs at half rate.
     - serious
     - Each class's window is striped across the four macros, with refill
       and spill through a line register per class.
     - ``test=stacks``, ``test=workload``
   * - R6
     - ``rst_n`` falls with a write address accepted, two of four W beats
       sent and a read outstanding. Ready high in reset accepts transfers,
       and ready low leaves stale read data under a reused ID and a cut
       write burst.
     - serious
     - ``rst_n`` resets the block together with its memory fabric, ready
       and valid outputs are low in reset, and ``DRAIN`` comes first when
       stored contexts must survive.
     - ``test=reset_core``, ``test=drain``
   * - R7
     - A write error still updated the pointer and freed the good copy, a
       read error decompressed garbage with status OK, and DECERR refill
       data put address 0 into a window sixteen times.
     - serious
     - Write errors mark the entry failed and are logged, read errors give
       ERROR and no data, and error data on the allocator's own reads is
       dropped and logged.
     - ``test=errors``
   * - R8
     - Two spills of one queue pair under different write IDs completed out
       of order, so the pointer ended at the older image and the newer one
       was freed. A table read overtook a victim's write, and a stack refill
       overtook a spill of its line.
     - serious
     - One write ID per lane keeps updates in spill order, and a newer spill
       supersedes the older line. The victim buffer is held until its write
       response and serves table reads, and a refill waits for the spill's
       write response.
     - ``test=order``, ``test=stacks``
   * - R9
     - A divider at the west end of the top's tree gave a divided-clock
       insertion delay of 763 to 850 ps against 760 ps.
     - serious
     - The divider is placed beside the clock root on an early branch, and
       ``lite_clk`` runs west on a matched branch (100, 150 and 450 ps).
     - clock run (``lite_clk`` insertion at SS and FF)
   * - R10
     - Port registers at 640 ps in a lane and 530 ps in the top meet the
       skew limits but miss sign-off's limit of 30 ps about their mean.
     - serious
     - Port-register arrival is a target for every level at SS and FF, and
       every tree aims its port registers at one arrival.
     - clock run (tap report), sign-off clock check
   * - R11
     - The plan stored template-XORed bytes for incompressible contexts,
       where the requirements ask for raw storage.
     - minor
     - Staging keeps each beat with its template word, and class 8 holds the
       context's own bytes.
     - ``test=vectors``, ``test=random``
   * - R12
     - A class-8 image at 32 mod 64 spans five beats, and one 64 bytes below
       a 4 KB boundary crosses it.
     - minor
     - Images are aligned to 64, 128 or 256 bytes by class, and a
       misaligned address popped from a stack is dropped and logged.
     - ``test=stacks``
   * - R13
     - A 750 um row left 1.4 um for end logic and no halos, and sign-off's
       utilisation figure counts macros.
     - minor
     - End logic moves to the south band, the die is about 800 by 175 um,
       and utilization is measured over the core less its macros.
     - floorplan run
   * - R14
     - Lanes 0 and 1 busy with raw images saturate ``m0`` while ``m1`` is
       idle, so each runs at half rate.
     - minor
     - None. Each port caps its own pair of lanes, as the interface states.
     - ``test=workload`` (``port_rate_pct``)
   * - R15
     - Choosing the width whose lane count is nearest 60,000 cells may pick
       32 bytes where 64 fits the machine.
     - minor
     - None, because the requirements set this rule. Rate targets are taken
       relative to 256/``LANE_BYTES``.
     - first synthesis run

Review of the interface and specification
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Read data of two fills of one lane arrive interleaved beat by beat.
       A decompressor that expands beats as they come mixes the two images.
     - serious
     - Each image is collected whole, in an image buffer or in its own
       line, before it is expanded.
     - ``test=stall``
   * - S2
     - Hits that wait with the fill port stalled hold the last two lines, so
       a spill finds none and the lane deadlocks.
     - serious
     - Lines being read for hits count in the 14-line limit, and a hit holds
       a line only while it copies into an image buffer.
     - ``test=stall``
   * - S3
     - A core reset in the middle of a context leaves the context cache at
       beat 2 and the lane at beat 0, and the two stay out of step.
     - serious
     - ``rst_n`` also resets the context cache's side of the north ports,
       which restarts at beat 0 and reissues unanswered fills and
       interrupted spills.
     - ``test=reset_core``
   * - S4
     - A read error on beat 3 of a fill read arrives after beats 0 to 2 were
       sent with status OK.
     - serious
     - Only complete images are expanded, so an error on any beat gives
       ERROR and no data.
     - ``test=errors``
   * - S5
     - With ``scan_mode`` set and the divider bypassed, capture cycles
       (``scan_en`` low) were timed in no mode, so their hold was unchecked.
     - serious
     - The shift constraints set ``scan_mode`` and leave ``scan_en`` free.
     - shift mode timing run
   * - S6
     - A fill read is issued from the old pointer of a queue pair. A newer
       spill frees that address, which is granted again and written, and
       the memory may order the write before the read.
     - serious
     - A freed address is quarantined while a fill read of it is
       outstanding.
     - ``test=order``

Protocol model
--------------

These are the counterexamples of the message model and the pipeline model.
Each fix is a rule of the Gouveia-CCC specification, section Protocol
model, and both models pass with all of them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - A fill of queue pair A misses and its read of address X is issued. A
       newer spill of A updates the pointer and frees X, which is granted to
       the next spill while the read is outstanding.
     - serious
     - Quarantine, counted from the cycle in which the lookup reads the
       entry until the allocator sees the read's last beat.
     - ``test=order``
   * - M2
     - A fill of a queue pair never spilled is accepted, and then a spill of
       it. The spill's update is applied before the fill's lookup, and the
       fill returns that spill's context instead of MISS.
     - serious
     - A fill's lookup reaches the allocator ahead of the update of any
       later spill. A missed fill waiting in the lane holds back the lane's
       updates, and the allocator grants no update of a queue pair while a
       lookup of it waits.
     - ``test=order``
   * - M3
     - The lane frees a line at the last beat of its read and reuses it for
       the next miss. The new lookup reaches the allocator before the old
       read's done, which then clears the record of the new read.
     - serious
     - The allocator issues no fill read with a lane and line whose previous
       read's done it has not seen.
     - ``test=order``
   * - M4
     - Two fill lines are held, and a hit waiting for an image buffer pins
       the spill line outside the limit. A spill is offered with fill ready
       low, and no line can be freed.
     - serious
     - As S2. A hit's line counts in the limit from the search until its
       copy ends, also while the hit waits for an image buffer.
     - ``test=stall``
   * - M5
     - An update of A writes its way in the compare stage while a lookup of
       A is granted. The lookup's macro read returns the entry from before
       the update.
     - serious
     - A request granted while the compare stage holds an update or install
       of its set takes the compare stage's result instead of reading the
       macros.
     - ``test=order``
   * - M6
     - A lookup of A misses in the compare stage while an update of A is
       granted. The update misses too, a second table read is issued, and
       its install puts the entry from before the update back.
     - serious
     - A request of the queue pair of a lookup or update in the compare
       stage waits one cycle.
     - ``test=order``
   * - M7
     - An install evicts A's dirty entry while an update of A is granted.
       The update misses, and its table read returns the old entry before the
       victim's write lands.
     - serious
     - A table read of an entry in the victim buffer waits for the victim's
       write response, and a lookup that finds its entry there is answered
       from it.
     - ``test=order``
   * - M8
     - A lookup is granted with one miss entry free while the update in the
       compare stage takes that entry.
     - serious
     - A lookup or update is granted only while a miss entry is free for it
       after the compare stage's request has taken one.
     - ``test=order``

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A fill of queue pair A misses and waits in the lane's request
       register for a line. The compressor takes each freed line for new
       spills of A, and every pointer update of A is held while the fill of
       A waits. All 16 lines end as spill lines waiting for updates that
       never go out. The message model did not show it, because it reserves
       a missed fill's line in the step that accepts the fill.
     - serious
     - While the request register holds a request that its search has not
       found to hit, the compressor takes a new line only if another line
       stays free, so the waiting fill always gets one.
     - ``test=order`` (one set from every lane at random)
   * - B2
     - The lane never cleared its template copies. After power-up the
       compressor's and decompressor's copies hold different unknown words,
       so a context of a type whose template software has not written
       compresses against one and expands against the other. The lane's unit
       bench stopped at its first context on an unknown template word.
     - serious
     - The lane writes zero into all 48 words of both copies after every
       ``rst_n`` and holds its north ports until the clear ends (97 cycles).
     - lane unit bench ``reset_templates``, ``test=reset_core``
   * - B3
     - The fill unit assembled each beat by writing a chunk at a variable
       part-select. The RTL as the mutant check rewrites it selects below bit
       zero, which the simulator reads as offset zero, so bytes 16 to 47 of
       every beat were lost in that form and the mutant check could not
       start.
     - minor
     - Each chunk is written into its own fixed slice of the beat register.
     - the mutant check of ``ccc_lane``, every run with no mutant on
