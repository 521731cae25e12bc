R10 to R12: jarrah_corr on the frozen die
=========================================

The top is placed on its frozen die of 540.756 x 450.9 um with the eight slices in two rows about 11.9 um apart, and clocked with the plan of flow/clock_plan_top.tcl: the register tree for the top's own registers, early branches from the clock port for the slices' clock pins and the 593 result output registers, and delay ahead of whichever side is early.

R10: trial on the placed slice's views
--------------------------------------

Working tree before c117c5a, timing views of the placed slice (no tree). The placement took 10 minutes without the routability mode; with it, the placer went through 35 rounds of inflation and then diverged (GPL-0305). The trial showed three things about the tree builder:

- With the slices' views giving their latency as insertion delay, the builder balanced every other branch against the slices with 3,686 delay buffers. The plan now builds the tree with `-no_insertion_delay` and balances by hand.
- A second run of the builder in the same session stops on CTS-0065, so the early branches are built in the same run, behind buffers that go back onto the port's net afterwards.
- Repeaters on long clock wires (`-repair_clock_nets`) took the top registers' mean from 757 to 629 ps at SS.

The placed slice's clock pin carried the load of all its registers (about 3 pF), which made the slice branch and hold repair meaningless (hold -8.8 ns at `u_slice_1/scan_in[0]`). Views now come from the globally routed slice, whose clock pin is 17.6 fF.

R11: early views, wrong hold move on scan_enable
------------------------------------------------

c117c5a, views of R9's global route (slice mean latency 287 ps at SS). Placement met setup except the scan outputs in functional mode, up to -261 ps at `scan_out[14]`, whose chain ends in slice 7, 600 um from the west edge. After the tree the slice pins sat at 446 ps and the top's registers at 629 ps, so three delay stages took the register tree to 738 ps, and cfg_clk was delayed from 90 to meet it.

Repair then went wrong on scan_enable. The flow times it as a ten-cycle path, and its hold move counted core_clk cycles, so every cfg_clk register asked for 5.7 ns of hold. Repair strung 40 HB4 cells on the net:

::

  Startpoint: scan_enable (input port clocked by core_clk)
  Endpoint: u_cfg_reset.stage[2]_reg
          -5668.24   slack (VIOLATED)

The hold move now counts capture cycles (`-hold -end`), and the scan data ports get 100 ps outside in functional mode, where nothing samples them.

R12: the early branch against the sign-off budget
-------------------------------------------------

06bad5b. Placement met setup (WNS 0). The tree and its balance came out as in R11: slice pins at 446 ps, the top's registers at 736 ps after three delay stages, cfg_clk at 750 ps after eleven. Hold repair after the tree inserted 4,870 buffers, and setup missed by 283 ps, all of it on the result outputs:

::

  lookup_res_data[456]_reg/CLK       257.59   (early branch)
  lookup_res_data[456]_reg/QN        330.19
  hold35267/Y ... hold29677/Y        eight HB4xp67, 1,120 ps
  lookup_res_data[456] (out)        1454.60   required 1171.53   slack -283.07

Sign-off counts the lookup_res budget from the registers' mean arrival (701 ps here) with a minimum output delay of 0, so an output register clocked 444 ps early needs that much hold delay on its output. The result output registers now stay on the balanced tree, and the offset entry is gone from the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - Placement WNS
     - Registers at SS after the tree (min, mean, max)
     - Setup / hold after the tree
   * - R11
     - 30,555
     - -261 ps (scan outputs)
     - 231, 699, 856 ps
     - -1,142 / -6,745 ps
   * - R12
     - 30,566
     - 0 ps
     - 232, 701, 845 ps
     - -283 / +7.8 ps

R14: views of R13, no early branch
----------------------------------

e605137, views of R13's global route (slice mean latency 280 ps at SS, clock pin 17.6 fF), slices 125.15 um apart. The floorplan check failed again on the slices: place_macro rounds each position up to a 0.144 um grid, which still put `u_slice_6` 18 nm past the die edge. From the next commit the positions lie on that grid. Placement met setup (30,505 cells). After the tree the slice pins sat at 444 ps, so the slices' registers at 724 ps; three delay stages took the top's registers from 613 to 722 ps, and thirteen took cfg_clk to 719 ps. All top registers now lie between 597 and 879 ps at SS.

After repair the tree stage missed setup by 128 ps and hold by 62 ps. The setup misses are the column OR registers of `result_collect` in the south strip, fed from the slices' result outputs, and two slices' lookup inputs:

::

  u_result_collect.column_result[242]_reg/D   required 1427.65  arrival 1555.93  -128.28
  u_slice_5/lookup_disparity[11]              required 1351.71  arrival 1475.06  -123.35

Hold repair found 4,192 endpoints and inserted only 27 buffers. The global route needed more than the ten rounds of overflow repair, and was still repairing when these figures were taken, so the south strip's load (DR-10) is not yet settled.

R15: slice spine and per-region trees
-------------------------------------

5b90c1c, views of R13's global route, with the clock plan of that commit (floorplan document, Clocks). Placement met setup (30,609 cells). Two first trials of the plan showed what R14's single tree had hidden. With the clock gates on a branch of their own, the gated registers came at 345 ps and the plain ones at 535 ps, but the plain ones spread from 646 to 865 ps after the delay: the west notch sat about 140 ps behind the south strip, and the feature FIFO's input paths took seven HB4 hold cells each at FF, which cost 650 ps at SS. The delay cells also stood at the first load of each tree, where one HB4 drove the 250 um wire to the tree's root. The plan now builds separate trees for the strip, the notch, the channel and the gates, puts the delay shared by all of them ahead of all of them, and places each delay chain at its driver behind a BUFx12f.

::

  clock plan: slices registers at 728.4 ps
  clock plan: gated registers at 344.9 ps
  clock plan: strip registers at 364.7 ps
  clock plan: notch registers at 255.1 ps
  clock plan: channel registers at 213.6 ps
  clock plan: gated registers at 422.9 ps at FF
  clock plan: strip registers at 439.0 ps at FF
  clock plan: notch registers at 421.9 ps at FF
  clock plan: channel registers at 433.5 ps at FF

After the tree and repair, setup missed by 51.5 ps (TNS -961 ps) and hold was met (+8.4 ps). The worst paths are the lookup dispatch to the far north-row slices and the lookup request inputs:

::

  lookup_buffer_reg/CLK                 791.08
  _23783_/Y (AND3x4)                   1113.34
  place19089/Y (BUFx12f)               1391.32   160 ps across the south row
  u_slice_7/lookup_valid               1469.69   required 1418.15   slack -51.54

The request and result pins stood in the south-west corner, so the dispatch path to `u_slice_7` ran about 530 um. The pins now stand in the middle of the south edge (R17).

A trial global route of this tree with two rounds of overflow repair left 362,794 gcell overflows, most of them in the south strip and, with no capacity at all, over the south-row slices, where the router had laid horizontal runs that it could not move into the strip:

::

  M3   1904700   935961   49.14%   2 / 11 / 189422
  M2   1164450   499172   42.87%  15 /  1 / 79051
  Total                   35.26%  47 / 27 / 362794

The cause is in the result collection. The plan's strip (design review, DR-10) counts one 576-bit collection bus at each cut, but synthesis made the transfer register's input one four-input OR per bit, and the placer put those gates beside the output registers in the south-west corner. Three columns' buses then crossed the strip west of `u_slice_2`, 1,728 nets against the 576 planned. The RTL now ORs the west and the east pair of columns beside their registers, with the two partial results kept as nets, and the output registers sit in the middle (R17). The global route of R15 was stopped after it had run for 40 minutes.
