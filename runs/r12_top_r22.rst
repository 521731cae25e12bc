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

The flow therefore sets MAX_SLEW = 320 at the top for placement, the clock tree and the global route.

R22: the flow with the slew limit
---------------------------------

Placement gave 27,910 cells (11.0% SLVT). After the tree the registers lie between 737.9 and 820.7 ps at SS, with setup +4.34 ps and hold +9.07 ps on the placement estimate. Ten passes of the global router took 21.6 minutes and left 4,053 gcells over capacity (R20: 3,256), again nearly all horizontal:

::

  M2     1923370   470717   24.47%   10 / 0 / 1003
  M4     1917923   531456   27.71%   10 / 0 / 1307
  M6     1324515   262769   19.84%    9 / 0 / 1716
  Total 12640963  2809528   22.23%   31 / 5 / 4053

Timing on the global routes, after the repairs on the placement estimate:

::

  registers_ss 7262 min 771.4 mean 799.4 max 834.3 ps
  worst slack max -279.35
  tns max -42817.96
  worst slack min -9.78

That is 231 ps better than R21 in worst slack and 57,000 ps in TNS, but the broadcast pins of `u_slice_6` and `u_slice_4` are still the worst endpoints (148 of the 200 listed). On the worst path the repair on the placement estimate had chosen a BUFx2 and a BUFx3 to carry the net along the strip, and on the routes they take 272 and 197 ps:

::

  g_trunk[0].u_trunk.slice_left_data[124]_reg/QN (SDFHx1)   163.19
  _24155_/Y (INVx3)                                         154.63
  place9837/Y (BUFx2)                                       272.26
  place9836/Y (BUFx3)                                       196.62
  u_slice_6/left_wr_data[124] (corr_slice)                   56.45
  slack (VIOLATED)                                         -279.35

The repair on the placement estimate reported -17.3 ps at its end, so the estimate still misses about 260 ps on these nets. The guides of R22 show why: nets longer than 100 um have 14% of their length on M2 and 23% on M3, and their mean resistance is 25.5 ohm per um against the 16.0 ohm per um of the M4 to M7 mean that the top's estimate assumes (capacitance 0.169 fF per um against 0.171). The lengths are those of the guides, which count each gcell crossed in full.

The reset input `core_rst_n` misses by 17 ps: its input delay is counted from the registers' mean arrival (871 ps) while its max delay of one period ignores clock latency, which leaves 38 ps for the pin-to-synchronizer path. The constraint has to count from the pin.

Where the global route overflows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The congestion report of R22 lists 3,999 horizontal and 24 vertical overflows. Binned in 6 um squares, they lie at the middle channel and in the 25 um of the south row just below it, at x = 150 to 170 um and x = 270 to 290 um (under `u_slice_3` and `u_slice_5`, above the channels beside `u_slice_2`), with a little at x = 400 um. 2,413 of them are in gcells with no horizontal capacity at all, that is, over the south-row slices, where M1 to M6 are blocked and M8 is closed: the router has spilled horizontal wiring out of a full channel. Of the 2,047 nets through the overflowing gcells, 822 carry the results and other outputs of the north-row slices (`u_slice_3` 311, `u_slice_7` 196, `u_slice_5` 193, `u_slice_1` 122, counted back through their buffers to the driver), and 556 are the broadcast trunk's outputs. The channel has rows along its whole length, and the repair's buffers for the north-row outputs stand in it: 566 of the 579 loads on the outputs of `u_slice_3` are buffers in the channel, 12 are in the strip. Those nets then make their jog towards the column registers in the strip (the north row is shifted 52 um against the south row) inside the 12 um channel instead of in the 45 um strip, on top of the north trunk that runs along it. The top's clock spine for the north row also runs in the channel, so the rows cannot simply go; what the channel holds is the next floorplan question.

Repair on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same stage was run a second time with the timing repair on the global routes' parasitics. It found 1,171 violating endpoints (-279.3 ps, TNS -85,679 ps by its own count) and had not reported the end of its first pass after 26 minutes, so it was stopped. With incremental routing, every move re-routes its nets through the router's overflow passes, as repair_design did in R20. The flow keeps the repair on the placement estimate, and TIMING_ESTIMATE stays a switch of the stage.

Detailed route started and stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route of R22 was started on 14 threads, against the flow's own rule that only a global route without overflow and with timing nearly met goes on to detailed routing, to see how the top's wiring behaves. Its first pass took 40 minutes and left 48,283 violations; the second pass reached 10% in 6.6 minutes with 46,169, so it would have run for hours without converging, and it was stopped:

::

  Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing    0      0      0      0      0      0      0      7      0      0      0      0
  CutSpcTbl         0      0      0      0    882      0    914      0    714      0   2610      0
  EOL               0    487      0    421      0    444      0    132      0     40      0      1
  Metal Spacing    30    441      0   1541      0    556      0    765      0   1527      0    139
  Recheck           6   1618      0   1535      0    937      0    321      0     96      0      9
  Short             0   2075    285   1631    106   1347    145   1352    306   2876   1135   3436
  eolKeepOut        0   2569      0   1473      0   2840      0   3109      0   4042      0   3383

The stopped run wrote no marker report, so the markers' positions were not read. By layer, two fifths of them (19,294) lie on M6, V6 and M7. M7 carries the top's straps (a VDD and VSS pair every 10.8 um, 14.5% of the layer) with stacked vias down to the rails and to the slices' M6 straps, and it is the only layer on which signals cross the slices. That makes the straps' pitch and the vias' cut pitch the first suspects for the upper markers, and the 4,053 overflowing gcells of M2, M4 and M6 the likely source of the lower ones; neither is shown yet. The next detailed route waits for a global route without overflow and with timing nearly met.

R23: the estimate set to R22's layer mix (trial, dropped)
---------------------------------------------------------

R23 ran the same flow with the top's wire estimate set to the mix that R22's global routes gave the nets over 100 um (`TOP_WIRE_RC` of 2.55e-2 kOhm and 0.169 fF per um, from scripts/guide_layers.py), so that the repairs before routing would see the wires as the router lays them. It made everything worse:

::

  cells after placement   31,343 (R22: 27,910), 9.8% SLVT
  after the tree          setup +1.38 ps, hold +9.35 ps
  global route            6,966 gcells over capacity after ten passes and ten more
                          with the clock nets' non-default rule dropped (R22: 4,053)
  repair on the estimate  1,021 slew violations, 2,012 buffers
  registers_ss 7262 min 743.9 mean 811.7 max 894.3 ps
  worst slack max -376.54
  tns max -79504.40
  worst slack min -34.48

The broadcast pins of `u_slice_6` and `u_slice_4` are again the worst endpoints (138 of the 200 listed). The 3,433 more cells after placement and the 2,012 buffers after the global route (R22: 25) crowd the same channel and strip, and the longer detours cost more than the repairs won. So the estimate is not the cause on its own: the wiring has no room where the north row's outputs and the trunks meet the middle channel, and the next change is to the floorplan's use of that channel, judged on the global route. The flow keeps the M4 to M7 mean. The run used the flow of commit b3330d9 with only `TOP_WIRE_RC` changed.
