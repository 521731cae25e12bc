R33 and R35: relay registers, a registered stall and per-slice lookup fields
============================================================================

R33 runs the top from synthesis again, on the slice's views of R16, with three RTL changes that R31's global routes called for and four flow changes, and stops after the global route. R35 takes the third RTL change out again and runs to the global route once more. Stage times are from 15 cores, with 8 threads for placement and 6 for the clock tree and the global route, while a clean checkout built the slice alongside (R34, runs/r18_slice_clean.rst).

What R31's global routes showed
-------------------------------

R31's database (`5_1_grt.odb`, commit eeffdf5) was read again on its global routes at SS:

- The worst path, `u_slice_7/build_done` into `u_row_sequencer.build_done_q[7]_reg` (-330.3 ps), crosses about 500 um of the strip into the west notch in one cycle.
- The stall counter's 30 endpoints (to -272.5 ps) start at `lookup_buffer_reg`, run through the dispatch check in the strip, 238 ps of wire to the notch and ten AND gates of the increment.
- The lookup fields into the north row (`u_slice_1/lookup_pixel[3]`, -291.1 ps) start at one head register in the strip (clocked at 918.8 ps) and end at a slice whose pin clock is at 411.2 ps. The path holds a hold buffer (96.7 ps) and a global placer's BUFx3 that drives 277 ps of wire.
- The row sequencer's work counters (47 of the 200 worst endpoints, to -161.4 ps): the path from `g_trunk[1].u_trunk.left_pixel[5]_reg` starts with four delay cells (HB4xp67, 345 ps in all) that the hold repair put on the register's output for a short path that shares it.
- The feature inputs (`u_feat_ingress.left_head[82]_reg/D` -117.4 ps, `u_feat_ingress.u_right_fifo.tail_data[63]_reg/D` -110.0 ps) hold delay cells of 132 and 88 ps.

So much of R31's TNS came from hold buffers on setup paths: R31 repaired hold on the placement estimate with a 70 ps margin and no setup margin, and the estimate saw those paths with room to spare.

Changes
-------

- RTL (commit 16fdb8f; specification, RTL freeze): a relay register on each slice's `build_done` before the row sequencer; the stall counter counts a registered stall; each slice takes its pixel, disparity and buffer from its own copy of the head's fields, loaded only with its requests, with an assertion at each dispatch that the copy equals the head. The top synthesizes to 22,029 cells and 7,468 flip-flops (R31: 21,444).
- Hold repair leaves 100 ps of setup slack on the estimate wherever it puts a buffer (`TOP_HOLD_SETUP_MARGIN`, commit 16fdb8f).
- The relay registers are placed below their slices' outputs, on the strip's top row (flow/relay_buffers.tcl, `relay_place_registers`). In the first placement of R33 the global placer had put seven of the eight beside the row sequencer in the west notch, where they split nothing.

R33
---

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS at SS (ps)
     - Hold (ps)
     - Other
   * - synthesis
     -
     -
     - 22,029 cells, 7,468 flip-flops
   * - placement (estimate)
     - -40.9 / -116 (R31: -64.3)
     -
     - 183,911 um2, 76%; the eight relay registers at y 42 to 45 um, each within its slice's span
   * - clock tree (estimate)
     - -131.7 / -9,805 (R31: -192.6 / -6,174)
     - -15.8
     - registers 716.3 to 818.0 ps at SS, mean 754.1
   * - global route
     - -356.8 / -31,849 (R31: -330.3 / -70,842)
     - -36.9
     - 4,094 gcells over capacity (R31: 1,360), M6 2,944, M2 693, M4 431; registers 726.4 to 851.6 ps at SS, mean 788.3; 1,098 hold buffers; 185,864 um2, 76%

The global route took three tries:

- The first left overflow after its ten repair rounds and then, as in R31, dropped the clock tree's non-default rule from one clock net and repeated the rounds. It had done so for four of the 84 clock nets in 52 minutes, with the overflow still there, and was stopped. The top's clock nets now lose the rule before the route (commit aaf8346).
- The second routed in 21 minutes and stopped in the setup repair with `GRT-0013` (a net missing from the router's structures when the repair merged two nets on taking a buffer out, with the router in incremental mode). The top's setup repair on the global route now keeps its buffers (commit aa7f6bb).
- The third ran through. The setup repair found 163 endpoints (worst -159.8 ps on the estimate); the hold repair found 14,571 endpoints under its 70 ps margin and put in 1,098 hold buffers where 100 ps of setup slack remained.

On the global routes neither `build_done` nor the stall counter is among the 200 worst endpoints any more. The worst are the lookup field copies' inputs: 61 disparity bits to -356.8 ps and 25 pixel bits to -297.6 ps. Their path starts at the `lookup_req_valid` port (input delay 410 ps from a reference register clocked at 813.7 ps), runs through the queue's accept and load logic and about 176 ps of wire, and ends at copies clocked at about 697 ps. The copies only moved the long path from after the head register to before it, and the north row's copies, placed in the middle channel, were among the nets of its congested gcells. The next worst are the top's inputs into the slices (`left_wr_data` to -161.9 ps, `bcast_data` to -164.7 ps, `lookup_valid` to -142.5 ps) and the row sequencer's work counters (to -106.6 ps).

The overflow lies in the middle channel and just beside it: 1,310 of the congestion report's 3,919 gcells in the channel between x 50 and 100 um, 1,051 more just outside it there, and 579 in the channel between x 150 and 200 um. R33 was not routed further: its global route has three times R31's overflow, and its worst path is no better.

R35
---

The slices' registers also ended early against the top's. The clock plan measured the slices' pins at 449.5 ps at SS and balanced them to the top's registers, but after the tree the timer put `u_slice_1`'s pin at 408.3 ps, and the top's registers rose from a mean of 754.1 ps after the tree to 788.3 ps on the global routes. A count of the paths on R33's global routes at SS with less than 120 ps of slack shows which side this hurts:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - into the slices' inputs
     - from the slices' outputs
   * - under -100
     - 13 (one at -580, the next at -220)
     - 0
   * - -100 to 0
     - 78
     - 16 (the worst at -100 to -80)
   * - 0 to 60
     - 226
     - 28
   * - 60 to 120
     - 358
     - 45

R35
---

R35 takes the copies out again (commit 4962b90) and keeps the relay register on `build_done`, the registered stall and the flow of R33 (the relay registers' placement, the hold repair's setup margin, no clock rule at the global route, buffers kept by the setup repair). The top synthesizes to 21,445 cells with 7,336 flip-flops. From the table above, the clock plan now sets the slices' registers 60 ps after the top's (commit abb926e): that moves 317 paths into the slices by 60 ps towards passing and 44 from the slices' outputs by 60 ps towards failing.

Its placement ends at -87.4 ps on the estimate (TNS -127; 32,005 cells, 183,775 um2, 75%), with the dispatch path back at the top of the list. After the tree the plan put the slices' registers at 796.9 ps against a target of 800.6 ps (the top's 740.6 ps plus 60), and the top's registers lie between 702.5 and 818.9 ps at SS (mean 754.1). Setup is -130.3 ps on the estimate with TNS -2,189 (R33: -131.7 and -9,805; R31: -192.6 and -6,174), and hold +6.0 ps. The worst endpoints are the lookup queue's head and tail registers from the request port (19 and 38 endpoints, to -112.1 ps) and `u_slice_#/lookup_valid` (-130.3 ps).

The global route of R35 routed in 20 minutes (83 clock nets without their rule) and ran its repairs through: the setup repair resized 68 cells, and the hold repair found 13,967 endpoints under its margin and put in 178 hold buffers (R33: 1,098).

.. list-table::
   :header-rows: 1

   * - Global route
     - R31
     - R33
     - R35
   * - gcells over capacity after ten passes
     - 1,360
     - 4,094
     - 3,387 (M6 2,387, M2 573, M4 395)
   * - setup WNS / TNS at SS (ps)
     - -330.3 / -70,842
     - -356.8 / -31,849
     - -763.4 / -49,413
   * - hold WNS (ps)
     - -44.5
     - -36.9
     - +6.7
   * - registers at SS (ps)
     - 724.2 to 894.2, mean 797.6
     - 726.4 to 851.6, mean 788.3
     - 718.0 to 882.5, mean 798.5
   * - area
     - 185,736 um2, 76%
     - 185,864 um2, 76%
     - 185,569 um2, 76%

R35's worst path is one net: `lookup_buffer_reg` through the dispatch check into `u_slice_7/lookup_valid` (-763.4 ps), where a single BUFx12f (`wire41536`) drives its wire for 856 ps on the global routes. The slices' pins are now at about 471 ps at SS (`u_slice_7`). Of the 200 worst endpoints, 112 are the broadcast trunks' data registers (to -107.0 ps), which R33 had only 6 of; the top's registers spread over 164 ps at SS against 125 ps in R33, and we have not yet traced which branch of the tree moved. The lookup fields into `u_slice_1` and `u_slice_3` miss by up to 328.8 ps, and hold is met on the global routes for the first time.

Of R35's overflow, 1,533 of the congestion report's 2,925 gcells lie in the middle channel between x 50 and 100 um and 1,029 just beside it there, as in R31; the channel between x 150 and 250 um, where R33's copies stood, has 146 (R33: 870). R31's first route ran twenty repair rounds, ten more after the router dropped one clock net's rule, where R33 and R35 ran ten; that may explain why R35's overflow stays above R31's, but we have not tried it.

R35 is not routed further: its worst path and its overflow are both worse than R31's.

What the next run needs, from R33 and R35:

- the dispatch into the slices: `lookup_valid` and the lookup fields leave one head register and the dispatch check in the strip and reach all eight slices in one cycle; the next change has to shorten that path without a cycle of latency, which is at its limit of 14;
- the wire of `wire41536` and other single buffers on long nets after the global route: a repair of long nets on the global routes before the detailed route;
- the spread of the top's registers on the global routes (164 ps), and the broadcast trunks' data registers that it brought into the worst endpoints;
- the middle channel's west end beside `u_slice_1`'s pins, with the same number of repair rounds as R31 for a fair comparison.
