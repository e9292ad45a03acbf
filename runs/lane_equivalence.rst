Equivalence of the placed lane
==============================

``make equivalence`` proves each level's placed netlist equal to its RTL,
with registers free, ``scan_en`` held at 0 and the synthesis stages as
hints. The allocator and the top were proved in under a minute, but the
lane's proof ended undecided after about 15 minutes:

::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
  was found; name the reset, which may be rst_n=0

Naming the reset (4 cycles of ``rst_n`` low), letting registers without a
reset take any value after it, pairing registers by name, allowing cloned
clock gates, the settled mode, and the synthesized netlist in place of the
placed one all ended the same way. None of those settings was kept.

Cause and fix
-------------

Synthesis warned of reads that could pass the end of an array (SV-276): the
lane's write queue has three entries behind a two-bit read pointer, and the
fill unit's field-mask index could pass bit 63. Three part-selects of the
spill and fill units also passed the end of a word at a ``LANE_BYTES`` of
64, where the chunk counter is a bit that stays 0. The RTL leaves such reads
undefined, synthesis picks a value, and the checker could then relate no
registers of the two designs. Commits ddcf16b and a7f5d7a pad the write
queue's arrays to four entries with the fourth wired to the third, step the
chunk reads by 0 where a beat has one chunk, and cut the field-mask index to
six bits. Synthesis then warns of no such read.

=============  ========  ==============================  ==============
level          commit    verdict                         checker time
=============  ========  ==============================  ==============
``ccc_lane``   a2648f9   INCONCLUSIVE (exit 2)           928 s
``ccc_lane``   a7f5d7a   EQUIVALENT (exit 0)             22 s
``ccc_alloc``  a7f5d7a   EQUIVALENT (exit 0)             34 s
``ccc_top``    a7f5d7a   EQUIVALENT (exit 0)             8 s
=============  ========  ==============================  ==============

The lane went from 59,357 to 59,099 cells, and its placed worst slack from
+11.5 ps to +9.5 ps. The job was seen to fail on a copy of the lane's
netlist with the ``idle`` output buffer turned into an inverter (NOT
EQUIVALENT, exit 1). Which of the five reads alone blocked the proof was not
tried.
