R22: a slew limit at the slice pins, and timing repair on the top's global routes
===================================================================================

R21 left the top 510 ps short on its global routes, with the south-row broadcast pins of `u_slice_4` and `u_slice_6` worst. Before another full run, each idea was judged on a trial: the placed top, two passes of the global router with the flow's layer settings, and setup at SS on the routes' parasitics with ideal clocks. The trial script lived outside the repository; its settings are those of the flow's global-route stage with two overflow passes instead of ten.

Baseline and cause
------------------

On R19's placement the trial gave 5,528 overflowing gcells and a worst slack of -199.8 ps (-82.3 ps on the placement estimate), TNS -5,758 ps. Its worst path:

::

  g_trunk[0].u_trunk.slice_bcast_data[115]_reg/QN (SDFHx1)        73.98
  _24028_/Y (INVx3)                                               29.51
  place9653/Y (BUFx6f)   fanout 4, 106.78 fF                       62.39
  u_slice_6/bcast_data[115] (corr_slice)   slew 2288.72           762.67
  slack (VIOLATED)                                               -199.75

One buffer drives the pin of all four south-row slices, over about 480 um of wire, and the pin at `u_slice_6` sees 2.3 ns of slew. No repair touched it, because the slice's timing model gives its pins no slew limit, and the kit's cells check slew only at their own pins (320 ps). So the repair saw nothing wrong on any net whose far end is a slice pin.

Trials
------

.. list-table:: Trials on the placed top (two global-route passes, ideal clocks)
   :header-rows: 1

   * - Trial
     - Change
     - Cells
     - Overflow
     - WNS (ps)
     - TNS (ps)
   * - baseline
     - R19's placement
     - 27,071
     - 5,528
     - -199.8
     - -5,758
   * - anchors
     - each trunk register fixed during global placement at the middle of its four slice pins (south strip and middle channel)
     - 27,660
     - 89,842
     - -331.1
     - -38,433
   * - slew 150
     - MAX_SLEW 150 ps at every pin
     - stopped: 15,894 buffers in 5,869 nets in the first repair
     -
     -
     -
   * - slew 250
     - MAX_SLEW 250 ps
     - 31,219
     - not read
     - -363.8
     - -17,561
   * - slew 320
     - MAX_SLEW 320 ps, the kit's own limit
     - 27,910
     - 8,114
     - -193.5
     - -6,121

The anchors put the registers where their outputs are short, but then all 570 trunk inputs ran 250 um from the ingress logic in the west notch to the middle of the rows, and the router overflowed around the piles; the paths into the trunk registers failed instead. The anchors were dropped.

With a slew limit of 320 ps, the kit's own, at every pin of the level, the first repair found 634 slew violations instead of 609 and the broadcast paths left the list: one slice pin remains among the violating endpoints. Tighter limits added thousands of buffers and made timing worse on the routes. What remains at 320 ps are paths inside the top, which the placement estimate (the mean of M4 to M7) sees as met: the 32-bit stall counter behind `lookup_buffer_reg` (-193 ps, 27 endpoints), the lookup dispatch head and the lookup word registers.

The flow therefore sets MAX_SLEW = 320 at the top for placement, the clock tree and the global route, and repairs timing (not electrical rules) on the global routes' parasitics, since the timing repair changes few nets.
