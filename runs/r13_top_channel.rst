R24 to R29: the north row's outputs, the result pins and the strip's density
===========================================================================

R22 left 4,053 gcells over capacity after ten global-route passes, all of them at the middle channel beside `u_slice_3` and `u_slice_5` and over the south row just below it (runs/r12_top_r22.rst). Its diagnosis named the repair's buffers on the north row's outputs, which stood in the channel's rows up to 50 um from their pins. Each idea below was judged on a trial: two passes of the global router with the flow's layer settings, and setup at SS on the routes' parasitics with ideal clocks (the trial of R22's record, run outside the repository). R24 to R26 start from R22's globally routed database; R27 to R29 place the top again with the flow of this commit, at the density named.

What the trials showed
----------------------

.. list-table:: Trials (two global-route passes, ideal clocks)
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Overflow
     - Where
     - WNS (ps)
     - TNS (ps)
   * - baseline
     - R22's database as it is
     - 32,132
     - 6,290
     - middle channel at x = 150 to 170 and 270 to 290 um, and the south row below it
     - -97.7
     - -901
   * - R24
     - the buffer on each block output moved to the row beyond its pin (`align_block_buffers`)
     - 32,132
     - 6,961
     - the same places
     - -138.1
     - -3,355
   * - R25
     - a second buffer on the strip's top row, straight below the first
     - not counted
     - 19,214 (M7 6,703, M5 3,611)
     - M7 over the south row, below the result pins
     - -120.2
     - -3,322
   * - R26
     - the second buffers spread evenly over the block's width, in pin order
     - 34,441
     - 7,314 (M7 74, M5 63)
     - the strip at the result registers, x = 150 to 300 um, y = 10 to 20 um
     - -144.8
     - -2,961
   * - R27
     - placed again with the relay buffers, density 0.60
     - 30,144
     - 10,691
     - the strip at the result registers
     - -112.7
     - -2,090
   * - R28
     - placed again with the relay buffers, density 0.40
     - 29,951
     - 2,524
     - scattered; the largest, 544, in the strip at x = 200 um
     - -348.3
     - -12,938
   * - R29
     - placed again at density 0.40 without relay buffers
     - 27,899
     - 8,375
     - M7 over `u_slice_6` (3,775) and the middle channel at x = 150 um
     - -202.8
     - -8,056

Cause
-----

R24 showed that the buffers' places were not the cause: with every buffer at its pin, the same gcells overflowed. Two facts explain it.

- The slice's 576 result pins stand in two groups on its south edge, 242 pins between x = 19.3 and 30 um and 334 between 75 and 101.2 um, up to 121 pins in 5 um. Between the top's straps M7 offers about 13 tracks a micron, so a north-row output cannot go straight down over the south row from its pin: R25, which forced exactly that, overflowed M7 below both groups. Every net has to spread sideways first, and the only room for that is the 12 um channel, which also carries the north trunk. That is R22's overflow.
- With the outputs spread over the block's width (R26), M7 and M5 cleared, and the overflow moved into the strip, where the collection and output registers of the result path stood packed at the placement's density of 0.60 beside the result pins. Placed at 0.40 (R28), they spread over the strip and the overflow fell to 2,524, the lowest of any trial. Without the relay buffers the lower density did not help (R29).

R28's worst paths are inside the top: the 32-bit stall counter (32 endpoints, to -348 ps), the lookup dispatch head (15) and the lookup word registers (12), which the lower density spreads further apart. The placement estimate sees them as met, as in R22; the repairs after the tree act on them before the global route.

What the flow does now
----------------------

- `flow/relay_buffers.tcl`, from the top's placement: each output of a north-row slice (scan outputs aside) gets a BUFx6f on the channel row beyond its pin and a BUFx4f on the strip's top row, the second ones spread evenly over the slice's width in pin order. The nets into both are kept from the repairs, which may still resize the buffers.
- `align_block_buffers` in legalization moves a buffer that stands alone on a block output back to its pin, so the relays' first buffers stay there.
- The top places at a density of 0.40.
- The top's M2-to-M7 via stacks get V6 cuts at 80 nm pitch. pdngen's own arrays leave 34 nm between cuts, which the technology LEF allows and the sign-off deck's 45 nm rule does not; the slice grid's M6-to-M7 vias already had the wider pitch.
- The top's detailed route stops after four passes (TOP_ROUTE_PASSES = 3, the number of the last pass), so that a first layout reaches fill, GDS and sign-off with whatever markers remain.

The full run with these changes is R30.
