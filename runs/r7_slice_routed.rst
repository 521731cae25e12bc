R16: corr_slice routed
======================

c6b4747. Three changes from R13, each from R13's own reports: the stacked macros stand 0.576 um apart, global placement aims at a density of 0.50 instead of 0.60, and the pins stand where R13 placed them (flow/pins_slice.tcl). The cells now reach into the north-east quarter that R13 left empty (doc/images/corr_slice_final.png), and the floorplan check passes its twelve items on the placed slice.

The tree and the global route come out much as in R13. Detailed routing converged in five passes and 1 h 47 min on 8 threads, with no marker left:

::

  [INFO DRT-0199]   Number of violations = 12437.    (pass 0, 24 min)
  [INFO DRT-0199]   Number of violations = 2474.     (pass 1, 33 min)
  [INFO DRT-0199]   Number of violations = 2109.     (pass 2, 19 min)
  [INFO DRT-0199]   Number of violations = 86.       (pass 3, 13 min)
  [INFO DRT-0199]   Number of violations = 0.        (pass 4, 17 min)

The first pass is hardly better than R13's (12,437 against 13,359, again mostly end-of-line keep-outs on M2), but every later pass is. The kit's LEF has no antenna rules, so the antenna check found nothing to flag on the 39,000 nets it read.

.. list-table::
   :header-rows: 1

   * - Stage
     - R13
     - R16
   * - Placed cells, utilization
     - 35,290, 56%
     - 35,604, 57%
   * - Insertion at SS after the tree (min, mean, max)
     - 241, 286, 351 ps
     - 255, 299, 374 ps
   * - Setup / hold after the tree
     - +4.2 / -2.1 ps
     - +1.5 / +3.8 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup / hold after global route
     - +0.4 / +5.0 ps
     - -0.3 / +8.5 ps
   * - Detailed route
     - 10 markers after seven passes, stopped
     - 0 markers after five passes

The slice's clock tree still misses the project's own limits (skew 119 ps against 50, insertion up to 374 ps against 300). It is listed in signoff/pending.
