R31: the top with stronger relays, a truer wire estimate and a hold margin
==========================================================================

R31 runs the top from placement to GDS again, on the slice's views of R16: placement and clock tree with the flow of commit 7cfd9e4, and the global route and later stages with that of commit eeffdf5. It follows the reading of R30's routed and extracted database below. Stage times are from 15 cores, with 8 threads for placement and the clock tree, 6 for the global route and 14 for the detailed route.

What R30's database showed
--------------------------

The worst setup path of R30 (-806.6 ps at SS, `build/jarrah_corr/reports/final_setup_ss.txt`) runs from `u_slice_7/build_done` to `u_row_sequencer.build_done_q[7]_reg` in the west notch:

::

  415.28  916.49 v u_slice_7/build_done (corr_slice)
   26.67  943.15 v place14716/Y (BUFx3_ASAP7_75t_SL)
  356.27 1299.42 v relay_u_slice_7_1974_far/Y (BUFx4f_ASAP7_75t_SL)
   39.63 1339.05 v wire18057/Y (BUFx16f_ASAP7_75t_SL)
  542.90 1881.94 v wire18056/Y (BUFx16f_ASAP7_75t_SL)
  362.25 2244.19 v place14714/Y (BUFx2_ASAP7_75t_SL)

Three stages take 1.26 ns, nearly all of it in their wires. The first relay is the global placer's BUFx3, which the relay script kept at its size; the nets after the second relay were buffered by the repairs on the placement estimate, which did not see them as long.

The extracted capacitance of R30's nets (`6_final.spef`) against the estimate's capacitance per micron (the M4 to M7 mean, 0.171 fF/um) times each net's half-perimeter:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Median
     - 75th percentile
     - 90th percentile
   * - two pins, 100 um and longer
     - 3,174
     - 1.37
     - 1.64
     - 1.88
   * - two pins, 20 to 100 um
     - 5,700
     - 1.60
     - 1.90
     - 2.18
   * - into the second relays
     - 2,308
     - 1.34
     - 1.64
     - 1.91
   * - three pins or more, 100 um and longer
     - 1,429
     - 1.45
     - 1.70
     - 1.87

The nets into the second relays had 50.9 fF at the median and up to 92.4 fF, with up to 11.5 kOhm of wire. The placement estimate that both repairs used gave the long nets about two thirds of their extracted capacitance, which is why R30's placement met timing (0 ps) and its global routes did not (-558.6 ps).

Hold: the placement estimate's hold repair left -56.8 ps on the global routes and -65.3 ps after extraction, on paths from `lookup_req_data` into `u_lookup_dispatch`, whose registers the tree clocks about 90 ps after the mean at FF.

DRC markers of R30: the ASAP7 deck's rules that stock blocks break too are not judged by sign-off ('signoff help decks'). Of the 107,748 markers in the 59 windows that finished, all but 306 lie in those rules (the via enclosure rules V1 to V7 .AUX.2 under the supply straps, LIG.S.4-5, M1.S.2 and the others). The 306 others: GCUT.AUX.1 169, M4.W.5 56, M4.S.2 32, M2.A.1 19, V1.M2.EN.2 7, M5.S.1 6, M5.S.2 6, V4.S.1-2-3 4, V5.S.1-2-3 3, M4.AUX.3 2 and M5.AUX.3 2. The GCUT markers lie at the edge of the windows' drawn gates, at the south edge's output buffers; the M4, M5, V4 and V5 markers lie at the output buffers and pins on the south edge, and at result registers and clock buffers in the strip. The full run below counts neither the GCUT.AUX.1 nor the M4.W.5, M2.A.1 and V1.M2.EN.2 markers.

Changes in R31 (commit 6ec17b1)
-------------------------------

- The placer's buffer that serves as the first relay is swapped to the relay's size, BUFx6f, and placed like a new one.
- The top's signal wire estimate is the M4 to M7 mean times 1.5 (2.40E-02 kOhm and 2.57E-01 fF per um), between the medians above. Both repairs at placement and at the global route, and the clock tree stage's repairs, use it.
- The top's hold repair runs on the global routes (HOLD_ESTIMATE=global_routing), after the setup repair's nets are routed again. This did not finish (see below), and commit eeffdf5 replaced it by a 70 ps margin on the placement estimate. The slice's flow is unchanged.

Placement
---------

The first placement with these changes missed by -153.5 ps on the placement estimate, at `u_result_collect.column_result[420]_reg`:

::

  145.0  145.0 v u_slice_1/result_data[420] (corr_slice)
   28.9  174.3 v place35617/Y (BUFx12f_ASAP7_75t_SL)
  123.1  297.4 v relay_u_slice_1_575_far/A (BUFx16f_ASAP7_75t_SL)
   75.3  447.2 v wire39104/A (BUFx16f_ASAP7_75t_SL)
   95.5  602.8 v place35616/A (BUFx12f_ASAP7_75t_SL)
  102.3  767.4 v wire38958/A (BUFx16f_ASAP7_75t_SL)
   90.2  926.1 v place35615/A (BUFx12f_ASAP7_75t_SL)

The second relay stands in the strip at (112.5, 41.6) um, 41 um from the column register's OR gate, but the global placer's buffers were still on the net beyond it: `place35616` in the middle channel at y = 244 um and `place35615` back in the strip, with repeaters in the west notch between them. The relays had been put in ahead of that chain. The relay script now takes such chains off the relayed outputs first (commit 7cfd9e4, 4,810 buffers). OpenROAD's remove_buffers, called there with the list, took out all 33,016 buffers of the design, so the script unlinks them itself.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - placement, chains left on (stopped)
     - 34,754, SLVT 11.1%
     - -153.5 / -2,807 (placement estimate, 69 endpoints)
     -
   * - placement (10 minutes)
     - 31,913, SLVT 10.1%
     - -64.3 / -1,067 (placement estimate, 21 endpoints, all `stall_count`)
     -
   * - clock tree (38 minutes)
     - not counted
     - -192.6 / -6,174 (placement estimate, 166 endpoints)
     - +8.2

After the tree the worst paths are the top's dispatch into the north-west and north-east slices (`u_slice_1/lookup_valid` -192.6 ps, `u_slice_7/lookup_valid` -181.8 ps) and the stall counter (`stall_count[22]_reg/D` -108.5 ps). The dispatch path starts at `lookup_buffer_reg` (clocked at 813.9 ps at SS, a late leaf of the top's tree), passes about 440 ps of logic and buffered wire in the strip and 360 ps of wire to the slice, and ends at a slice whose registers sit about 120 ps before it. The stall counter's increment runs through ten AND gates after the stall condition.

Global route
------------

The first global route of R31 (commit 6ec17b1's stage) left 1,360 gcells over capacity after the overflow repair, against R30's 2,127, with the highest single gcell at 8 against 25:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1923262        506856           26.35%             2 /  0 / 194
  M4             1917227        536268           27.97%             2 /  0 / 82
  M6             1323629        247811           18.72%             2 /  0 / 1072
  M7             3380763        417367           12.35%             1 /  0 /  8
  Total         12640169       2878560           22.77%             8 /  1 / 1360

The congestion report places the overflow in x from 50 to 100 um and y from 210 to 300 um, where the north trunk enters `u_slice_1`'s input pins and the north-west slice's relays leave it; 2 of its units lie in the strip. The setup repair on the placement estimate ended at -203.4 ps with 90 endpoints left (`u_slice_1/lookup_valid`). The hold repair on the global routes then found 1,844 endpoints, worst -64.2 ps at `u_result_collect.column_result[1587]_reg/D`, where the slices' early clock meets the strip's column registers. It printed no progress line after its first in 35 minutes and was stopped. A stack taken then showed why: each hold buffer made the global router re-route the changed nets (`grt::GlobalRouter::updateDirtyRoutes` under `rsz::RepairHold::makeHoldDelay`), as the timing repair on the global routes had done in R22. Commit eeffdf5 returns the top's hold repair to the placement estimate, with a margin of 70 ps, the drop in hold between that estimate and the routes in R30 and R31.

The global route of commit eeffdf5 (the same routes, 1,360 gcells over capacity) then repaired setup on the placement estimate as before and hold with the 70 ps margin: 13,849 endpoints lay under the margin on the estimate, 837 hold buffers went in (+0.8% of area), and the repair stopped at +14.4 ps on the estimate (RSZ-0064). On the global routes:

.. list-table::
   :header-rows: 1

   * - Global route
     - R30
     - R31
   * - gcells over capacity after ten passes
     - 2,127 (largest 25)
     - 1,360 (largest 8)
   * - setup WNS / TNS at SS (ps)
     - -558.6 / -29,456
     - -330.3 / -70,842
   * - hold WNS / TNS (ps)
     - -56.8 / -2,489
     - -44.5 / -888
   * - registers at SS (ps)
     - 752.8 to 848.6, mean 798.2
     - 724.2 to 894.2, mean 797.6
   * - area
     - 183,858 um2, 75%
     - 185,736 um2, 76%

The worst path is still `u_slice_7/build_done` into the west notch, now at -330.3 ps: the relays take 229 ps, and five repeaters carry it about 500 um west along the strip. Of the 200 worst endpoints, 47 are the row sequencer's work counters, 30 the left-feature head in the ingress, 30 the stall counter and 24 the dispatch's lookup fields into the north row's slices. The TNS is larger than R30's, which we have not explained yet. The registers' mean is the same in both (798 ps at SS on the global routes; R31's was 760 ps on the estimate after the tree), but R31's registers spread wider (724 to 894 ps against 753 to 849 ps), which may let more of the strip's paths into the slices start late.

What these paths call for, for a later change of the RTL: a register on each slice's `build_done` in the strip before the row sequencer, and the stall counter's increment taken from a registered stall. Each adds a cycle to its signal, which the bench would have to confirm against the row-build limit and the counters' checks.

R30's full sign-off run
-----------------------

While R31 was placed and routed, the top's first full sign-off run was made on R30's database, GDS and final netlist (the flow of commit 43cfff9), with the RTL, bench and configuration of commit ce3e6ae: `signoff run signoff/jarrah_corr.toml -j 10 --record`, 1 hour 41 minutes, most of it in the DRC deck.

::

  SIGNOFF OPEN jarrah_corr (not signed off): 21 passed; open: crossings, routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every failing item is on the pending list, so the run ends OPEN, not FAIL. The bench (14 of 14), coverage, gatesim (20 of 20, with the bench's fix of commit 2b26f48), mutants, equivalence, RTL, structure, size, placement, grid, macros, power, IR drop, parasitics, corners, SDC, constrained and exceptions pass. Its figures are the top's rows of runs/signoff.csv.

The DRC deck ran on 506 of the die's 2,530 windows. Of its 364,052 markers, 363,863 lie in the 18 rules that stock blocks break too, and sign-off does not judge them (the via enclosure rules V2.M3.AUX.2 to V7.M8.AUX.2 under the supply straps make up 309,092 of them). The 189 others fall in 13 rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
   * - M4.S.2
     - 60
     - result pins on the south edge (x 239 to 241, 283 um)
   * - M6.AUX.3, M6.S.2
     - 29, 8
     - middle channel beside `u_slice_1` (51 to 53, 235 to 242 um)
   * - M5.S.2, M5.S.1, M5.AUX.3
     - 28, 6, 2
     - result pins on the south edge
   * - V4.S.1-2-3, V5.S.1-2-3, V6.S.1-2-3
     - 19, 6, 19
     - result pins on the south edge and the middle channel beside `u_slice_1`
   * - M4.AUX.3, M7.S.1, M7.S.2, M7.AUX.3
     - 4, 4, 2, 2
     - middle channel, and M7 over the south row at (315, 230) um

They lie where the detailed route left its 2,325 markers, so they go with them. The GCUT.AUX.1 markers of the stopped pass are not in the full run's count; those we looked at lay at the edge of their window's drawn cells.

Scan chain 19
-------------

The floorplan check on R31's placement failed as on R30's: `FAIL scan_chains: lengths 2420 2421 2421 65, 0 scan flops outside the chains {chain 19 ends on u_cfg_reset.stage[0]_reg}`. The stitch's pattern for a synchronizer's first stage was a plain string, which its foreach parsed as a list, so `\[0\]` lost its backslashes and became a character class that matched no flop. Commit cbc07f6 gives the pattern as a one-element list and puts each first stage directly ahead of its second stage in the chain, so that its output feeds that flop alone (its D through an inverter, and now its SI), and the clock tree stage's restitch keeps it there. Restitched with it, R31's global placement passes the floorplan check 13 of 13, with `u_cfg_reset.stage[0]_reg/QN` on `u_cfg_reset.stage[1]_reg/SI`. R31 itself keeps the old chain.

Detailed route
--------------

The first pass of the detailed route (14 threads, 53 minutes, while R30's sign-off run and a CI run shared the cores) ended with 35,890 markers, against R30's 31,967 after its first pass, despite the lower overflow. The second pass (50 minutes) left 11,700, against R30's 8,591. By region after the second pass:

.. list-table::
   :header-rows: 1

   * - Region
     - R30
     - R31
   * - south strip
     - 5,115
     - 6,409
   * - middle channel
     - 1,524
     - 2,360
   * - west notch
     - 1,311
     - 1,710
   * - over the south row
     - 622
     - 899
   * - over the north row
     - 19
     - 322

Most are shorts (4,626) and end-of-line spacing (3,345), as in R30, and the largest group lies in the strip between x = 200 and 300 um, where the result path narrows to the result pins. R31 has more cell area than R30 (185,736 against 183,858 um2, with the 837 hold buffers of the 70 ps margin and the repeaters that the truer estimate asks for), which we take to crowd the strip further; we have not counted the strip's cells. Its lower global overflow did not carry over to the detailed route. The third and fourth passes had not finished when these figures were committed.
