R7 to R9 and R13: corr_slice on the frozen outline
==================================================

The three runs place and route the slice on the outline fixed at RTL freeze, 113.238 x 196.83 um, with the same synthesized netlist (34,010 cells). All use `make` with 8 threads for placement and routing and 6 for the tree.

R7: pins placed again, route not converging
-------------------------------------------

Working tree before dca8cf8. The floorplan starts at 53.0% (the floorplan check's `utilization_start`), and all twelve floorplan items pass on the placed slice. The pins are placed a second time after a first global placement, next to their cells, and the four rows along the pin edge are removed. That cured the overflow of R6: the global route has none.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3              456651        209537           45.89%             0 /  0 /  0
  M5              468589        110478           23.58%             0 /  0 /  0
  Total          2013858        537224           26.68%             0 /  0 /  0

The tree put the ten SRAM clock pins 55 to 72 ps behind the registers' mean (355 to 372 ps against 300 ps in a placement estimate), and hold repair after the tree inserted 4,030 buffers. Detailed routing did not converge: 15,192 violations after the first pass, then 3,753 and 3,392, at 25 minutes and 16 GB a pass. We stopped it after the third pass.

R8: SRAMs on time, hold buffers on the scan chains
--------------------------------------------------

dca8cf8. The clock plan now moves a macro up the tree while it is more than 20 ps late, which brought all ten within -32 to +20 ps of the mean. Hold buffers did not fall, though (4,433). A count of their loads showed where they went:

::

  3029 SDFHx1/SI
   464 NOR2x1/A
   373 (another hold buffer)
   321 SDFHx1/D
   107 fakeram_256x64/wd_in

The chains are stitched by location before the tree, so neighbours in a chain often hang on leaves up to 100 ps apart. R8 was stopped after global route (setup +1.4 ps, hold +5.7 ps).

R9: chains ordered by clock leaf
--------------------------------

cc521ce. After the tree, each chain keeps its flops and ends but visits each leaf once (353 and 396 leaves in the two chains). Hold repair then needs 1,947 buffers on 1,290 endpoints.

.. list-table::
   :header-rows: 1

   * - Stage
     - R7
     - R8
     - R9
   * - Placed cells, utilization
     - 35,270, 56.4%
     - 35,270, 56.4%
     - 35,270, 56.4%
   * - Insertion at SS after the tree (min, mean, max)
     - 245, 281, 334 ps
     - 245, 293, 358 ps
     - 245, 293, 358 ps
   * - Hold buffers after the tree
     - 4,030
     - 4,433
     - 1,947
   * - Setup / hold after the tree
     - +2.8 / +7.8 ps
     - +3.5 / +7.3 ps
     - +3.2 / +2.8 ps
   * - Global route overflow
     - 0
     - 0
     -
   * - Setup / hold after global route
     - -5.8 / -1.9 ps
     - +1.4 / +5.7 ps
     -

The register skew at SS stays near 110 ps (min to max), against the 50 ps that the clock-tree script holds. The latest registers are the left-burst input registers (`left_wr_data_q`), which the placer pulls north next to the left-feature store, and the SRAMs. The earliest are behind the beat sequencer's clock gates. This is listed as a miss.

R9 went on to detailed routing: 17,023 violations after the first pass and 4,555 after the second, again at about 25 minutes a pass. We stopped it there.

Why routing stalls
------------------

The slice's power grid had M5 straps every 2.16 um and M6 straps every 4.32 um, two and a half times denser than the platform's own grid for these layers (5.4 um). Each M5 strap joins every M2 rail it crosses through a V2-V4 stack, so every 1.08 um along a row one stack blocks M3 and M4, the layers that pin access and the short nets need most. The router's shape count shows the weight of the grid: 1.5 million V1 shapes and about 70,000 shapes on each of M2 to M4. The straps now stand 5.4 um apart (R13). The IR drop that this costs inside the slice is for sign-off to measure.

R13: straps at 5.4 um
---------------------

e605137, with the same placement settings. Placement, the tree and the global route come out as before, and all twelve floorplan items pass on the placed slice. Detailed routing settles where R7 and R9 stalled, but slowly. The run was lost once with a session and was run again from the same global route in 5b90c1c, with the router's markers written after every pass:

::

  [INFO DRT-0199]   Number of violations = 13359.    (pass 0, 22 min)
  [INFO DRT-0199]   Number of violations = 2895.     (pass 1, 33 min)
  [INFO DRT-0199]   Number of violations = 2479.     (pass 2, 25 min)
  [INFO DRT-0199]   Number of violations = 161.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0199]   Number of violations = 10.
  [INFO DRT-0195] Start 7th stubborn tiles iteration.

After the second pass, 1,365 of the 2,895 markers were end-of-line keep-outs on M2 and 342 metal spacings on M3, and nine in ten lay in x = 20 to 40 um, y = 60 to 160 um. That is the strip between the west bank column and the left-feature pair, where global placement had packed the cells at its target density of 0.60 while the north-east quarter stayed nearly empty. The last ten markers did not move for three passes of about ten minutes each, so the run was stopped there and wrote no database. Seven of them are the same case on each stacked pair of macros:

::

  violation type: Metal Spacing
    srcs: inst:u_bank_ctrl.gen_bank\[6\].u_ram.u_macro net:u_bank_ctrl.gen_bank\[5\].bank_read_word\[0\]
    bbox = (96.5180, 112.5600) - (96.5420, 112.6080) on Layer M4

The lowest pin of each macro lies at its bottom edge, and the stacks were abutted, so the wire on that pin stands within M4 spacing of the obstruction of the macro below. No route can clear that. The other three are two shorts on M2 and M3 at (39.8, 95.3) and a spacing to VSS on M3 at (28.0, 99.1), inside the crowded strip.

.. list-table::
   :header-rows: 1

   * - Stage
     - R13
   * - Placed cells, utilization
     - 35,290, 56%
   * - Insertion at SS after the tree (min, mean, max)
     - 241, 286, 351 ps
   * - Hold endpoints and buffers after the tree
     - 1,482 endpoints, 56 buffers
   * - Setup / hold after the tree
     - +4.2 / -2.1 ps
   * - Global route overflow
     - 0
   * - Setup / hold after global route
     - +0.4 / +5.0 ps
   * - Detailed route
     - 10 markers after seven passes, stopped

The next run (R16) stands the stacked macros 0.576 um apart, lowers the placement density to 0.50 so that the cells spread into the empty quarter, and freezes the pins where R13 placed them, so that the top's routing no longer depends on the slice's placement.
