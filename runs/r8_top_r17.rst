R17: jarrah_corr with centred lookup pins and paired result ORs
===============================================================

c6b4747, views of R16's global route. The request pins stand in the middle of the south edge with the result pins on both sides, and `result_collect` ORs its column pairs into kept nets (specification, RTL freeze). Placement met setup with 30,661 cells, and the floorplan check passes all 13 items on the placed top.

The clock plan of R15 now meets timing after the tree. With the dispatch logic in the middle of the strip, the lookup path to `u_slice_7`, which missed by 51.5 ps in R15, is met:

::

  registers_ss 7262 min 714.6 mean 756.5 max 855.6 ps
  registers_ff 7262 min 414.2 mean 446.4 max 501.1 ps
  worst slack max 0.10
  worst slack min 5.22

A first run of this tree stopped in the balance step, because no plain register lies in the middle channel any more, and the plan now leaves out an empty group.

Global route is not settled. The flow's route ran two rounds of ten overflow passes in more than 90 minutes without converging. Trials of two passes on the same tree, with the congestion report read by region, give:

.. list-table::
   :header-rows: 1

   * - Layer adjustments (M2, M3, M4-M6, M7)
     - Gcell overflow after two passes
   * - 0.5, 0.3, 0.15, 0.15 (the flow's, R15's tree)
     - 362,794
   * - 0.5, 0.3, 0.15, 0.15 (R17's tree)
     - 265,551
   * - 0.2, 0.15, 0.15, 0.15
     - 182,917
   * - 0.2, 0.15, 0.15, 0.0
     - 153,464

The centred pins and the paired ORs took a quarter of the overflow away, and the M2 and M3 reductions, which suit the top's sparse cells, another third. What is left lies mostly over the south-row slices, in gcells without capacity:

::

  12731 south_row  Vertical congestion    capacity 0
   9560 south_row  Horizontal congestion  capacity 0
   1634 channel    Horizontal congestion
    204 strip      Horizontal congestion

(overflow summed over the first 20,000 entries of the report). The flow itself still uses the first set of adjustments. Over a slice only M7 runs north to south, and the M7 straps of the grid, 1.57 um pairs every 10.8 um, leave gcells under them with no capacity at all. Each north-row slice sends 576 result nets down to the strip from the 70 um of its edge that holds the result pins, about 640 usable M7 tracks. The router therefore pushes nets sideways over the slices, where no horizontal layer is free. The next run has to widen that crossing: spread the result pins over the whole slice edge, and space the M7 straps more widely over the slices, whose own grid on M5 and M6 carries their current.
