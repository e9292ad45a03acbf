Floorplan check on bad inputs
=============================

The floorplan and scan check (``flow/check_floorplan.py``) and the threshold
count (``flow/vt_mix.py``) were run on a placed lane and on copies of its DEF
with one fault each, to see that they fail. The lane was placed from the RTL
of the working tree at commit 43e5331, before the lane's RTL was committed, at
``LANE_BYTES`` 64.

======================================================  =============================  ======
input                                                   command                        result
======================================================  =============================  ======
placed DEF as written                                   ``make check-ccc_lane``        pass
template copy B macro turned to FN, pins to the edge    ``CHECK_DEF=bad_lane.def``     fail
the SI connection of one flop removed from its net      ``CHECK_DEF=bad_chain.def``    fail
one north pin moved onto the south edge                 ``CHECK_DEF=bad_pin.def``      fail
one flop moved into the keep-out of template copy A     ``CHECK_DEF=bad_keepout.def``  fail
routing layer set to M7 for the lane                    ``MAX_ROUTING_LAYER=M7``       fail
placed DEF, SLVT limit lowered to 4%                    ``SLVT_LIMIT=0.04``            fail
======================================================  =============================  ======

The check prints the lines below on the two bad DEFs.

::

  ccc_lane: FAIL the pins of u_fill.u_template.u_low.u_macro face the east edge of the core
  ccc_lane: floorplan check failed

  ccc_lane: FAIL chain 6 from scan_in[6] ends at None after 62 flops
  ccc_lane: FAIL 3049 scan flops in no chain, such as ['u_copy.go_qp[1]$_DFFE_PP_', ...]
  ccc_lane: FAIL chains are unequal: 62 to 3111 flops
  ccc_lane: floorplan check failed

and the threshold count::

  FAIL SLVT 5.0% is over 4%

The other faults give::

  ccc_lane: FAIL 1 pins off their edge or layer, such as ['spill_data[0] at 42.9 0.1']
  ccc_lane: FAIL 1 cells in macro keep-outs, such as ['u_rdata.beats[0]$_SDFFE_PP0P_ in the
            keep-out of u_spill.u_template.u_low.u_macro']
  ccc_lane: FAIL the flow routes up to M7, the plan to M5

Every one exits 1, which stops make. Not tried on a bad input: a supply wire
on a layer that the plan does not allow.

Routed gate
-----------

The gate on a routed level's own reports (``flow/routed_gate.py``, run by
``make routed-gate-ccc_lane`` and in CI) was run on the reports of the lane
routed at commit 3a6518a, whose router left 12 markers, setup -12.01 ps and
hold -15.39 ps, with three pending lists and one cut report.

====================================================================  ======
input                                                                 result
====================================================================  ======
pending list of commit 3a6518a, with slack rows and no routing row    fail
empty pending list                                                    fail
pending list of commit 3a6518a, the hold report's line renamed        fail
====================================================================  ======

::

  ccc_lane: router markers 12, FAILED, not listed
  ccc_lane: antenna faults 0, met
  ccc_lane: wiring faults 0, met
  ccc_lane: setup slack (ps) -12.01, listed as ccc_lane:slack:setup/func/SS
  ccc_lane: hold slack (ps) -15.39, listed as ccc_lane:slack:hold/*

With the empty list the slack lines end in ``FAILED, not listed`` too, and
with the renamed line the gate stops on ``no line for hold slack (ps) in
routed_hold.txt``. Each exits 1.

Scan ports
----------

The check's scan-port rules (the scan inputs load only SI pins, and every SE
pin hangs on ``scan_en`` behind buffers and an even number of inverters)
were run on the placed lane, allocator and top of the build at commit
3a6518a, where all three passed, and on two copies of the lane's DEF with
one fault each.

======================================================  ======
input                                                   result
======================================================  ======
``scan_in[0]`` also joined to the D pin of ``drain_q``   fail
the SE pin of ``drain_q`` taken off its net             fail
======================================================  ======

::

  ccc_lane: FAIL 1 scan input loads other than SI pins, such as ['scan_in[0] to drain_q$_DFF_P_/D']
  ccc_lane: FAIL 1 scan enables off the scan_en buffer tree, such as ['drain_q$_DFF_P_/SE']

Chain clocks
------------

The rule that a top chain holds only ``lite_clk`` registers once it has
reached one, and that the divider's toggle ends a chain of ``clk``
registers, was run on the top placed at commit 5ea534c, whose chains were
stitched by location alone. It failed with 28 faults: 27 links from a
``lite_clk`` register into a ``clk`` register and the toggle followed by
``u_reset.divider_run``. The top placed at commit 3dcc188 passed.

::

  ccc_top: FAIL the chain passes from u_lite.wready$_DFFE_PP_ on a generated clock into u_mem0.g_lane[0].u_aw_queue.g_entry[0].stored[24]$_DFF_P_
  ccc_top: FAIL the divider's register u_clk_div.toggle$_DFF_P_ is followed by u_reset.divider_run$_DFF_P_

The rule now asks that the toggle stand last but one in its chain, so that
a leaf register drives the scan output. Run on the top placed at commit
e5b883b, whose toggle ends chain 40, it fails:

::

  ccc_top: FAIL the divider's register u_clk_div.toggle$_DFF_P_ stands 0 from its chain's end, not 1

The top placed at commit 7f9af6f passes it.
