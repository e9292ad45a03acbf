First synthesis and the lane width
==================================

The lane's width ``LANE_BYTES`` is set from its first synthesis to the value,
from 16 to 64, whose synthesized lane is nearest 60,000 cells. Synthesis ran
on each level at full size with every register kept, from the slow-corner
libraries of all three thresholds, before scan insertion.

The first counts were taken from the working tree before the lane's datapath
was committed, and their logs were not kept. The lane was synthesized again
at each width from commit 123e551, with ``make -f flow/level.mk
LEVEL=ccc_lane synth PARAMETERS=LANE_BYTES=N``, and those are the counts
below.

==========  ==============  ====================  ===========================
level       ``LANE_BYTES``  first count           count at commit 123e551
==========  ==============  ====================  ===========================
ccc_lane    64              79,610                79,584 (20,824 um2)
ccc_lane    32              65,610                65,417 (18,868 um2)
ccc_lane    16              58,776                59,179 (17,937 um2)
ccc_alloc                   about 87,000 to       90,300 (20,116 um2)
                            90,000
ccc_top     own cells       30,400                30,399
==========  ==============  ====================  ===========================

``LANE_BYTES`` is 16, the width whose lane is nearest 60,000 cells at both
counts (commit d11446d). A lane then takes a context every 16 cycles in each
direction, and the rate figures of the testbench are taken relative to that
rate.

The allocator is about twice its estimate of 45,000 cells. Most of the
excess is in the free stacks, which hold each class's head entries, two line
registers and the refill and spill state for eight classes (about 45,000
cells alone), and in the pointer cache's victim buffer and quarantine. The
planned size is corrected in the specification (Sizes), and the allocator is
neither padded nor cut. The top's own cells match their estimate of 30,000.
The whole design is then about 4 x 59,179 + 90,300 + 30,399 = 357,415 cells
before scan and repair, against the plan's 315,000.
