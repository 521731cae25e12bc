R30: the top with relay buffers, from placement to GDS
=====================================================

R30 is the first run of the top through detailed routing, fill and GDS. It used the flow of commit 43cfff9 (relay buffers, placement density 0.40, three detailed-route passes) on the slice's views of R16. Every stage ran from make on that commit's files; the stage times are from 15 cores, with 8 threads for placement, 6 for the global route and 14 for the detailed route.

Placement and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Registers at SS (ps)
   * - placement (5 minutes)
     - 29,951, SLVT 10.3%
     - 0 / 0 (placement estimate)
     -
     -
   * - clock tree (23 minutes)
     - 34,560
     - -22.7 / -22.7 (placement estimate; one endpoint, `u_slice_7/lookup_valid`)
     - +7.9
     - 739.6 to 821.7
   * - global route (33 minutes)
     - 34,744
     - -558.6 / -29,456 (global routes)
     - -56.8
     - 752.8 to 848.6

The relay step found 2,308 north-row outputs. Each of them already carried one buffer that the timing-driven global placement had put on it, so all 2,308 first relays are those buffers, moved to their pins and left at their size (mostly BUFx3); only the 2,308 second relays (BUFx4f) are new.

Global route
------------

After ten passes 2,127 gcells stay over capacity (M6 1,235, M4 423, M2 402), against 4,053 in R22. The congestion report places 625 in the middle channel, 1,281 just over the south-row slices beside it (horizontal wiring spilled where there is no capacity), 48 in the north row and 11 in the strip. They lie at x = 50 to 75, 175 to 200 and 300 to 325 um, where the north trunk climbs into the slices' broadcast and left-feature pins (29 to 43 and 59 to 72 um into each slice) between the two groups of result pins. So the channel is still over capacity at each north slice's pins, though no longer where the result nets jog.

The worst paths on the global routes:

- `u_slice_7/build_done` to `u_row_sequencer.build_done_q[7]_reg`, -558.6 ps: the first relay is a BUFx3 driving 37.5 fF, and beyond the second relay two BUFx16f repeaters, chosen on the placement estimate, each drive 58 fF and take 430 and 381 ps.
- `u_slice_1/result_data[438]` to its column register, -298.3 ps: the net between the relays carries 76.9 fF, about 450 um of wire against about 250 um straight, detoured around the channel's overflow. It is kept from the repairs, so nothing mended it, and the second relay's delay including the wire is 775 ps.
- The south trunk to `u_slice_6` and `u_slice_4` (92 left-feature endpoints, to -253.4 ps), the lookup word to the north slices, the stall counter and the left feature FIFO, as in R22.

Two changes follow from this for the next run: the first relay should be sized for its wire when it is a buffer that the placer left there, and the nets between the relays should stay open to repair on the global routes.

Detailed route
--------------

Four passes, as the flow now asks (TOP_ROUTE_PASSES = 3, the number of the last pass), took 35, 44, 19 and 20 minutes on 14 threads, at up to 20.4 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
   * - Markers
     - 31,967
     - 8,591
     - 6,971
     - 2,325

After the last pass (the router's own table):

::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0     57      0     47      0      6      0     56      0
  EOL                 27      0     44      0     34      0     15      0      5      0      1
  Metal Spacing       50      0    207      0     27      0     25      0     18      0      8
  Recheck             14      0     10      0      2      0      0      0      0      0      0
  Short              157     15    584      2    102      2     34      0    234      2     14
  eolKeepOut         111      0    133      0    185      0     61      0     24      0     12

By place, 953 lie in the strip (most at x = 225 to 300 um, at the result registers and pins), 625 in the middle channel (350 at x = 50 to 75 um, where the north trunk's registers stand beside the pins of `u_slice_1`), 735 just above the south row's pins and 12 in the north row. Unlike R22, where two fifths of 48,283 first-pass markers lay on M6, V6 and M7, the upper layers now hold 374 of the 2,325. The first pass ran as long as R22's, but the markers fell by two thirds in each of the first and last passes.

Fill, extraction and GDS
------------------------

The ECO stage (threshold swaps on the routed database) took setup from -850.6 to -806.6 ps, and the final stage ran without error. On the extracted parasitics with the slice's final views, setup at SS is -806.6 ps (TNS -29,361 ps) and hold -65.3 ps; registers arrive between 693.4 and 816.3 ps at SS. The worst path is the one above, `u_slice_7/build_done`, whose far wires grew on the detailed routes. The GDS merges the eight routed slices of R16.

Sign-off
--------

The top's first sign-off runs used the configuration of commit 43cfff9, in three parts run side by side so that the layout and timing checks report before the long deck checks: `--only layout,timing`, `--only decks` and `--only logic,project`. Each part ends in SIGNOFF FAIL or PARTIAL, as a part must; the function checks (bench, coverage, mutants) run in CI on every landing and were not repeated, and gatesim was not run.

The tool's own lines, by part:

::

  --only layout,timing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 69 s
  PASS  grid         7 of 7 items passed, 139 s
  PASS  macros       7 of 7 items passed, 278 s
  PASS  parasitics   3 of 3 items passed, 319 s
  FAIL  electrical   1 of 13 items passed, 320 s
        fail slew/func/SS: 3550 pins over; worst relay_u_slice_3_1106_far/A 1.779 ns (at most 0.32)
        fail capacitance/func/SS: 10 pins over; worst hold20440/Y 26 fF (at most 23.04)
  FAIL  slack        19 of 30 items passed, 321 s
        fail setup/func/SS: -0.80662 ns (at least 0), u_slice_7/build_done to u_row_sequencer.build_done_q[7]_reg/D; 573 of 17114 endpoints miss
        fail output_setup/func/SS: -0.24909 ns (at least 0), u_slice_7/scan_out[0] to scan_out[14]
        fail hold/func/FF: -0.035445 ns (at least 0), u_feat_ingress.u_left_fifo.tail_data[129]_reg/QN to u_core_reset.stage[0]_reg/SI; 68 of 17112 endpoints miss
        fail hold/shift/SS: -0.11709 ns (at least 0), core_rst_n to u_core_reset.stage[0]_reg/D; 4 of 17114 endpoints miss
  PASS  corners      11 of 11 items passed, 321 s
  PASS  power        4 of 4 items passed, 372 s
  PASS  exceptions   3 of 3 items passed, 684 s
  FAIL  clocks       11 of 16 items passed, 684 s
        fail port_skew/func/SS/core_clk: 0.061407 ns (at most 0.04545), lookup_disparity[2]_reg/CLK at 0.8119, mean 0.7505; 143 of 1313 port registers over
        fail slew/func/TT: 93.662 ps (at most 60), g_trunk[1].u_trunk.slice_left_pixel[0]_reg/CLK; 5 of 7327 pins over
  PASS  constrained  19 of 19 items passed, 684 s
  PASS  sdc          21 of 21 items passed, 688 s
  PASS  ir           2 of 2 items passed, 786 s

  --only logic,project
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 30 s
  FAIL  structure    4 of 7 items passed, 45 s
        fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_rresp[0]
        fail unread_input: 33 unread inputs not listed under [[allow]] what = "unread_input": axil_wdata[10], ...
        fail listed: 3 [[allow]] names that match no finding: unread_input axil_wdata[31:4], unread_input axil_wstrb[3:1], unread_input lookup_req_data[23:22]
  PASS  equiv        6 of 6 items passed, 52 s
  FAIL  crossings    2 of 4 items passed, 62 s
        fail reset/core_rst_n: cfg_rst_n to u_cfg_reset.stage[0]_reg: stage 1 of 2 (u_cfg_reset.stage[0]_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[19], u_cfg_reset.stage[1]_reg
        fail other/core_rst_n: core_rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
  PASS  rtl          7 of 7 items passed, 200 s
  OPEN  levels       0 of 1 items passed, 0 s
  ERROR goals        0 of 3 items passed (the bench's figures come only from a run with the bench)
  ERROR record       0 of 1 items passed (runs/signoff.csv has no row for jarrah_corr)

  --only structure,crossings, with the configuration of commit 7758150
  PASS  structure    7 of 7 items passed, 56 s
  FAIL  crossings    2 of 3 items passed, 78 s (the reset item above)

What followed:

- structure: the [[allow]] lists named bit ranges, which sign-off 1.6d does not read, and left out the constant low bits of the AXI responses. Commit 7758150 lists the bits one by one, and the check passes on R30's layout.
- crossings: the scan stitch was to keep a reset synchronizer's first stage off the end of a chain, but its pattern, stage[[]0[]], matches nothing in Tcl's string match, and so did the floorplan check's. Commit ab1d70a escapes the brackets; the floorplan check then fails on R30's placement and final database (chain 19 ends on u_cfg_reset.stage[0]_reg), as it should. The top has to be placed again for the check to pass. The shift-mode entry for the resets matched nothing, since sign-off does not search the shift mode, and commit 7758150 removes it.
- slack, electrical: the relay nets, as above. Hold in the shift mode misses on the reset pins' paths to their synchronizers.
- clocks: port registers up to 61 ps from the mean, against the 57 ps of the slice (R16); clock slew of 94 ps on five pins of the north trunk's left-feature registers.

Project checks on R30's final database: the SLVT share is 14.1% (4,890 of 34,744 cells); the scan flush passes with all eight routed slices (20 chains, 59,951 scan flops); the floorplan check passes 12 of 13 items and fails the chain end above; the clock-tree script first stopped before it reported, because the top's SDC, which the script reads in its own scope, sets clock_ports, the name of the script's own list; with the list renamed it reports and fails: core_clk insertion 569/609/676 ps (least, mean, most) at SS, skew 107 ps at 6,669 sinks (58 ps at FF), cfg_clk 164 ps after core_clk's mean, slice registers 108 ps before the top's mean at SS and 51 ps after it at FF, clock slew up to 34.1 ps. On R16's slice it gives the figures of before (94 ps of skew at SS).

Later results of the same runs:

::

  --only layout,timing
  FAIL  routing      4 of 37 items passed, 1534 s
        (the detailed route's markers, by rule and layer: shorts, cut spacing, end-of-line keep-out and spacing on M2 to M7; 0 of 39760 signal nets open)

  --only decks
  FAIL  lvs          6 of 7 items passed, 1188 s
        fail shorts: 65 shorts: VDD to VSS to _00515_ to _00742_, lookup_res_data[178] to net12633, lookup_res_data[185] to lookup_res_data[86] ...
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

The DRC deck cuts the top's GDS into 506 windows. After 30 minutes it had finished 59 of them, so a whole pass would take about four and a half hours at that pace, and it was stopped there. Those 59 windows hold 107,748 markers, most of them via enclosure rules: V5.M6.AUX.2 40,012, V2.M3.AUX.2 14,097, V6.M7.AUX.2 14,001, V4.M5.AUX.2 10,352, V7.M8.AUX.2 9,030, then M4.S.5 5,944 and LIG.S.4-5 4,404. The slice's own GDS passed the same deck in R16, so these come from the top's wiring or its grid. They are read next, window by window, before the next full run.

Flat timing (scripts/flat_timing.sh, on the parasitics of the layout and timing part and of R16's slice run) ran all six sessions in 1,247 s, three at a time, at 4.9 GB each:

::

  mode   corner  role      setup (ps)        TNS (ps)   ends   hold (ps)        TNS (ps)   ends
  func   SS      slow        -802.457      -67780.697   1031       7.630           0.000      0
  func   TT      typical     -668.108       -9986.022    115     -20.440         -48.327     13
  func   FF      fast        -576.954       -5398.621     72     -35.445        -741.168    100
  shift  SS      slow        1495.478           0.000      0    -110.216        -282.167      4
  shift  TT      typical     1598.431           0.000      0     -79.911        -247.647     17
  shift  FF      fast        1656.099           0.000      0     -66.296        -906.363    104

Flat setup at SS is within 4 ps of sign-off's -806.6 ps on the slice's timing model.
