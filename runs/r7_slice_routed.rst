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

Timing on the routed slice and the ECO stage
--------------------------------------------

Extraction gave less than the global-route estimate: setup -27.3 ps on eight SRAM write-data paths (TNS -64.6 ps), hold +0.2 ps.

::

  u_bank_ctrl.gen_entry[0].buffer_stored_reg/CLK       305.43
  hold7244/Y (HB4xp67)                                1039.46   a hold cell for the fast corner
  place3707/Y (BUFx2)                                  1107.59
  u_bank_ctrl.gen_bank[4].u_ram.u_macro/wd_in[61]      1118.43   required 1091.14   slack -27.29

The ECO stage (flow/eco.tcl) swaps each LVT cell on a setup path under 5 ps of slack for its SLVT twin, leaving hold cells, flip-flops and the clock tree alone, and puts back any swap that breaks hold at FF. The twins have the same outline and pin shapes, so no wire needs to move. Three trials failed before it worked:

- The timer's own swap (`repair_timing -sequence vt_swap -match_cell_footprint`) chose BUFx4 for HB4xp67, a different cell of the same Liberty footprint whose pins lie elsewhere.
- Swapping in the timer's database needs the global router's routes loaded, or its callbacks crash. Closing its incremental pass routed the swapped cells' nets again and dropped their wires: sign-off LVS found 125 open nets. Leaving the pass open still lost the wires' patches: 14,122 M2 minimum-area markers and six M2 shapes missing from the GDS.
- The first stage also swapped clock buffers, since a path starts at its clock pin. The registers' mean arrival fell from 285 to 224 ps and hold failed by 30.5 ps.

The stage now times the swaps in one database and writes them to a clean copy of the routed one, which no tool watches. A DEF of the result differs from the routed DEF in 56 component masters and nothing else. After it the final extraction gives setup +5.2 ps and hold +0.2 ps.

Sign-off
--------

The sign-off run on the final slice (`signoff run signoff/corr_slice.toml -j 8 --record`) ends

::

  SIGNOFF OPEN corr_slice (not signed off): 25 passed; open: mutants, clocks

DRC, LVS, routing, slack (36 items), IR drop (0.44% on VDD, 0.64% on VSS against 1.0%), power (44 mW), equivalence and gate simulation pass. Gate simulation first failed in every run from all ones, at time 0: the top's row sequencer asserted on its counters before the synchronized reset had acted, and those assertions now wait for a reset. The two open items are on the pending list:

::

  fail port_skew/func/SS/core_clk: 0.057327 ns (at most 0.04545), left_wr_data_q[56]_reg/CLK at 0.3429, mean 0.2855; 46 of 885 port registers over
  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

An earlier run of the same check on the slice before the ECO drew 23 of 30 and 13 of 20 control mutants. The project's own scripts on the final slice: scan flush passes (2 chains of 3,289), SLVT 5.0%, floorplan check 12 of 12, and the clock-tree script fails on skew (94 ps at SS, 56 ps at FF against 50) with insertion (234 ps) and clock slew (45 ps) met.
