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
