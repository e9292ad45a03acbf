Gouveia-CCC integration notes
=============================

Gouveia-CCC is delivered as one hard block, ``ccc_top``, with its two
partition types ``ccc_lane`` and ``ccc_alloc`` already placed inside it. It
is a strip between the context cache to the north and the host fabric to
the south, 927 x 244 um until its outline is set again at RTL freeze, at
about 4.5:1. This document gives what chip integration needs to place,
connect, clock, reset and test it.

Placement and pins
------------------

==========  ================================================  ===================
edge        ports                                             layers
==========  ================================================  ===================
north       ``cc0_*`` to ``cc3_*``, in bank order west to     M5 and M7
            east, above ``u_lane0`` to ``u_lane3``
south       ``m0_*`` under lanes 0 and 1, ``m1_*`` under      M5 and M7
            lanes 2 and 3, ``clk`` and ``rst_n`` at the
            middle
west        ``lite_*``, ``lite_clk_out``, ``lite_rst_n``      M5 and M7
east        ``scan_*``                                        M5 and M7
==========  ================================================  ===================

The block routes signals up to M7. M8 and M9 carry its power grid, which
the chip's grid feeds at bump positions on M9. Keep other signal wiring off
the block's area on M8 and M9.

Clocks
------

``clk`` is the only clock input, 1.2 GHz, entering at the middle of the
south edge. The register clock ``lite_clk`` is made inside the block by
dividing ``clk`` by two and is forwarded on ``lite_clk_out``. The AXI4-Lite
master must time its inputs and outputs against the rising edge of
``lite_clk_out`` at the block's pin, with 830 ps outside the block in each
direction. ``lite_clk_out`` is low while the core is in reset.

==========================  ==============================================
port group                  budget outside the block, setup
==========================  ==============================================
``cc*``                     290 ps in and out, on ``clk``
``m0_*``, ``m1_*``          375 ps in and out, on ``clk``
``lite_*``                  830 ps in and out, on ``lite_clk_out``
``scan_*``                  1 ns of the 5 ns shift period, on ``clk``
==========================  ==============================================

Resets
------

``rst_n`` and ``lite_rst_n`` are asynchronous and active low. Each is
synchronized inside the block. ``rst_n`` must be asserted together with the
reset of the memory fabric on the south ports and of the context cache's
side of the north ports, because neither interface can abandon a transfer
in progress. ``lite_rst_n`` may be asserted alone. The behaviour of each
reset is given in the Gouveia-CCC interface document, section Resets.

Test
----

All flip-flops are scan flip-flops on 44 chains: eight for each partition
instance and four for the top, ``scan_in[43:0]`` to ``scan_out[43:0]``. Shift
runs at 200 MHz on ``clk`` with ``scan_mode`` and ``scan_en`` high, and
``scan_mode`` bypasses the clock divider. The chains invert, because the
kit's scan flip-flop has only an inverted output. In functional operation
``scan_en`` and ``scan_mode`` must be low.
