R55 to R59: the core reset's enable and the trunk on the central channel
=========================================================================

R55 is the first run of the whole central-channel flow of main (commit 3c3fd20, with the result-valid register beside its pin), built on R54's slice. The slice's layout came from R54's build folder, whose checksums were renewed by hand for flow files that the slice's recipes read the same way (the thread count and the top's scan ends), so that the top could start at once. R55 was taken to the global route.

R55: the core reset's enable
----------------------------

=================  ============  ============  ================
Stage              WNS (ps)      TNS (ns)      Hold (ps)
=================  ============  ============  ================
placement          -107.5        -3.2
clock tree         -146.4        -22.6         +7.6
global route       -180.6        -33.8         +22.4
=================  ============  ============  ================

The global route left 10 gcells over capacity (1.19 million um of wire). After the tree, every one of the 200 worst endpoints was reached from `u_core_reset.stage[2]_reg` through the port enable:

::

   0.21  680.13 ^ u_core_reset.stage[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
  54.41  874.54 ^ _17990_/Y (NAND2x2_ASAP7_75t_SL)
 152.75 1061.88 ^ wire19737/Y (BUFx12f_ASAP7_75t_SL)
  69.27 1183.64 v _29412_/Y (NOR2x2_ASAP7_75t_SL)
 165.19 1443.81 v rebuffer21796/Y (BUFx12f_ASAP7_75t_SL)
  35.82 1614.10 v _30037_/Y (AO21x2_ASAP7_75t_SL)
   0.40 1614.49 v lookup_disparity[2]_reg/D (SDFHx1_ASAP7_75t_L)
                -146.37   slack (VIOLATED)

The synchronizer stood at the west edge (x 4 um, y 88 um), the enable's gate beside `core_rst_top_n` at (31, 164), the ready output's gate `_29412_` in the strip beside its pin at (257, 5), and the queue's head and the lookup fields in the channel at y 229. The enable thus ran down to the strip and the ready came 220 um back up to the dispatch: two crossings of the south row in one cycle.

R56 and R57: the synchronizer with the dispatch
-----------------------------------------------

R56 pinned the synchronizer's three stages, `core_rst_delay_n` and `core_rst_top_n` among the dispatch registers in the channel (x 238 to 254 um, y 228 um). At placement it missed by 376.8 ps, on a path the flow should not time:

::

  13.43   13.43 v core_rst_n (in)
 233.85  321.09 v place18492/Y (BUFx12f_ASAP7_75t_SL)
  75.31  396.40 ^ _17988_/Y (NAND2x2_ASAP7_75t_SL)
  29.19  449.14 ^ _17990_/Y (NAND2x2_ASAP7_75t_SL)
 163.14  750.69 v place12993/Y (BUFx12f_ASAP7_75t_SL)
   0.17  799.22 v lookup_req_ready (out)

The flow's SDC leaves `test_mode` free, so `core_rst_n` reaches past its synchronizer through the test-mode bypass (`rst_out_n = test_mode ? rst_in_n : stage[2]`) to the port enable and everything behind it. Sign-off's func mode holds `test_mode` at 0, which removes that path, and its shift mode times it at 10 ns. The flow now gives the reset pins' paths to every register but the synchronizer's first stage, and to the outputs, the same ten cycles it gives `test_mode` itself. Sign-off reads none of it. R57 is R56 with that exception:

=================  ============  ============  ================
Stage              WNS (ps)      TNS (ns)      Hold (ps)
=================  ============  ============  ================
placement          -9.1          0.0
clock tree         -53.4         -4.6          +8.0
global route       -190.1        -5.9          +0.2
=================  ============  ============  ================

The global route left 34 gcells over capacity (1.19 million um). On the global routes the dispatch and the ports no longer lead. The worst endpoints are the trunk's outputs into the east slices (29 of `u_slice_6/left_wr_data` to -190.1 ps, `u_slice_6/bcast_valid` -168.5 ps, `u_slice_7/bcast_valid` -137.2 ps), then `row_count` (-65.8 ps) and the row sequencer's work registers (-58.7 ps).

The trunk's path to the east slice
----------------------------------

::

   3.24  671.15 ^ g_trunk[0].u_trunk.slice_left_data[26]_reg/CLK (SDFHx1_ASAP7_75t_L)
  64.04  735.18 v g_trunk[0].u_trunk.slice_left_data[26]_reg/QN (SDFHx1_ASAP7_75t_L)
  83.67  818.85 v hold27814/Y (HB4xp67_ASAP7_75t_L)
 105.79  924.64 v hold30182/Y (HB4xp67_ASAP7_75t_L)
  33.18  957.83 ^ _24260_/Y (INVx4_ASAP7_75t_L)
 282.22 1381.70 ^ place13067/Y (BUFx2_ASAP7_75t_L)
  78.44 1460.14 ^ place13066/Y (BUFx5_ASAP7_75t_L)
  20.83 1523.91 ^ u_slice_6/left_wr_data[26] (corr_slice)
                -190.14   slack (VIOLATED)

Two causes add up:

- Two delay cells (190 ps at SS) stand on the register's own output, ahead of the fan-out to all four slices of the row. They serve only `u_slice_0`, the slice beside the trunk registers, whose hold at FF had 19 ps without them against the flow's 70 ps margin. The hold repair puts its cells at the driver, and on the placement estimate the far slice's setup slack looked large enough (-83.2 ps with the cells, against -190.1 ps on the routes).
- The placer's BUFx2 and BUFx3 drive the long wires along the channel (282 ps and 343 ps on the routes), which repair_design leaves alone because their slew stays under the limit, and the setup repair on the estimate did not see.

The hold margin
---------------

The global route stage's hold repair, with its margin of 70 ps on the placement estimate, raised the top's delay cells from 3,129 after the tree to 15,488, and 7,285 of the cells' loads are scan inputs (SDFHx1/SI). The margin was set on R30 and R31, where hold on the routes came out about 72 ps worse than on the estimate, mostly where the slices' early clock met the strip's registers. The central-channel floorplan gives the strip's registers a branch of their own. Two runs from R57's tree tested the margin and a setup repair on the routes:

=========================================  ============  ============  ==========  ==========  ============
Global route stage                          WNS (ps)      TNS (ns)      Hold (ps)   Hold TNS    Delay cells
=========================================  ============  ============  ==========  ==========  ============
R57: hold margin 70 ps                      -190.1        -5.9          +0.2        0.0         15,488
R58: hold margin 20 ps                      -32.1         -0.07         -21.6       -0.12 ns    6,852
R59: as R58, then setup repair on routes    +0.4          0.0           -21.6       -0.12 ns    6,852
=========================================  ============  ============  ==========  ==========  ============

With 20 ps the stage's hold repair found 3,763 endpoints and inserted 3,723 cells. A delay cell still stands on the output of 369 of the trunk's 513 output registers (all 513 in R57). The last setup repair on the global routes' parasitics resized 12 cells (5 up, 7 to a faster threshold) and swapped pins on 3. Hold on the routes misses by 21.6 ps at worst (TNS -124.5 ps), and every miss in the stage's reports at SS and FF starts at `test_mode` or `scan_enable`, into the register file's error flags, `corr_shift` and the configuration reset's synchronizer. The flow leaves those ports free and moves their hold check by nine cycles, while sign-off holds them by case analysis, so none of these is a path that sign-off times. The flow now takes both: a hold margin of 20 ps and the setup repair on the routes.

The three runs share R57's first global route, 34 gcells over capacity, at the slices' corners (x 237 to 251 um at the north row's south edge and x 288 to 290 um at the south row's north edge), several of them gcells of no capacity crossed by one net. The incremental routes after the repairs wrote no congestion report.

R57's detailed route was started as a routability probe, although its global route missed setup by 21% of the period, and stopped in its first pass (35,588 violations at 90%) once R59 met setup. R59 is routed in detail next.

R59's detailed route, ECO and extraction
----------------------------------------

R59 was routed in detail with the flow's four passes at 14 threads in 95 minutes, then taken through the ECO stage, extraction and GDS (flow of commit 7736262, in a build folder seeded with R57's tree as above).

===========================  ===========
Detailed route pass          Violations
===========================  ===========
0                            33,090
1                            9,100
2                            8,234
3 (last)                     2,216
===========================  ===========

R36 ended its four passes at 4,138. Of the 2,216 markers, 930 are shorts, 605 end-of-line keep-out, 317 metal spacing, 136 end-of-line spacing, 112 cut spacing and 116 others, and 1,173 of them are on M3. They gather in the channel beside the dispatch: 1,239 lie between x 250 and 300 um and y 200 and 250 um, where the 100 pinned dispatch and reset registers stand and the lookup, request and ready nets turn down across the south row, and 300 more below them in the strip by the lookup pins (x 250 to 300 um, y 0 to 50 um).

On the extracted parasitics after the ECO stage (flow's final report):

===================  ============  ============
Check                Worst (ps)    Total (ns)
===================  ============  ============
setup, SS            -232.0        -7.6
hold                 -119.0        -16.7
===================  ============  ============

::

   1.80  730.12 ^ u_core_reset.stage[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
  28.46  911.64 ^ place14760/Y (BUFx16f_ASAP7_75t_SL)
 226.86 1138.50 v _17991_/Y (NOR2x2_ASAP7_75t_SL)
   0.43 1255.63 v lookup_res_valid (out)
                -231.95   slack (VIOLATED)

- The port enable still runs in one stage from the channel to the result-valid gate in the strip, 215 um across the south row (227 ps on the extracted wire). The setup repair on the global routes did not see it, since there the output met.
- The tree spread on the routes. The top's registers lie between 548 and 722 ps at SS after extraction, against 590 to 668 ps on the global routes, and the synchronizer's last stage is clocked 133 ps after the output budget's reference register. The top's clock nets are still routed without the tree's non-default rule.
- Every hold miss runs from an input port to its first register (`scan_in[18]`, the feature inputs, `lookup_req_data`), where the capturing register's clock arrives up to 85 ps at FF after the tree's reference. These follow the same spread.

The floorplan check passes 14 of 14 on the routed top.

R59's sign-off run
------------------

The sign-off command ran on R59's layout with lvs, routing, slack, electrical, clocks and levels only (runs/logs/r59_top_signoff.txt), beside the flow's own reports:

================================  ================================  ============================
Item                              R59 (central channel)             R36 (old floorplan)
================================  ================================  ============================
setup, func, SS                   -131.9 ps, 113 endpoints          -662.8 ps, 361
output setup, func, SS            -133.4 ps (lookup_res_valid)      -214.7 ps (scan_out)
hold, func, FF                    -40.8 ps, 566 endpoints           -78.7 ps
hold, shift, SS                   -63.7 ps (cfg_rst_n)              -136.8 ps (core_rst_n)
routing markers                   2,121                             4,313
LVS shorts                        80, VDD to VSS among them         98, VDD to VSS among them
pins over the slew limit, SS      501                               2,152
port skew, SS                     99.8 ps                           97 ps
clock slew, TT                    70.7 ps on 1 pin                  121.4 ps on 13 pins
levels                            passes                            open
================================  ================================  ============================

The levels check passes, since the top is built on R54's slice, whose own run passes, so that row leaves the pending list. The project's clock-tree script on the routed top reads core_clk insertion 588 to 769 ps at SS with 181 ps of skew and clock slew up to 210.8 ps on 344 pins. The DRC deck, IR, power, function, flat timing and the scan flush were not run on R59.

What the next run needs
-----------------------

- The top's clock nets routed first with the tree's non-default rule on the upper layers, so that the tree keeps its global-route spread (590 to 668 ps at SS) through the detailed route.
- A repeater on the port enable's crossing to the result-valid gate in the strip, which the setup repair on the global routes did not see since the output met there.
- The dispatch and reset anchors spread over more of the channel, since most of the router's markers gather round them.
- One unbroken `make signoff` from a clean checkout, which rebuilds the slice with the new flow files.
