Jarrah-CORR integration notes
=============================

Jarrah-CORR is a hardened block of 540.756 x 450.9 um that builds the correlation volume of one stereo feature row and answers the update network's lookups into it, one 576-bit result a cycle at 1.1 GHz. A chip carries two, one for each camera pair. Inside, eight copies of the partition `corr_slice` stand in two rows of four, and both rows face a central channel that holds the top's dispatch, collection and broadcast logic. What the ports and registers do is specified in the Jarrah-CORR interface, and these notes add what the chip around the block has to provide.

The block is not signed off. Its last routed layout is R66, the central-channel floorplan of the current RTL, routed to GDS with no routing marker and taken through sign-off. R66 misses setup by 20.5 ps at SS on three paths inside the block and hold by 12.3 ps at FF on paths between the two clocks, and it leaves 213 pins over the slew limit, so its figures will change before a release. Figures marked R36 or R46 come from the earlier floorplan. The outline, pin sides, layers, keep-out and power grid do not depend on the placement inside the block, and the chip can be planned with them now.

Ports
-----

The budget of a port is the part of the period left to the logic outside the block. It counts from the mean clock arrival at the block's registers of that clock (see Clocks), and the minimum is 0 on all ports.

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 12 8 10 10

   * - Interface
     - Ports
     - Edge
     - Clock
     - Mode
     - Input budget
     - Output budget
   * - Left features
     - `left_feat_tdata[127:0]`, `left_feat_tvalid`, `left_feat_tlast` in, `left_feat_tready` out
     - West
     - `core_clk`
     - func
     - 365 ps
     - 365 ps
   * - Right features
     - `right_feat_*`, as the left stream
     - West
     - `core_clk`
     - func
     - 365 ps
     - 365 ps
   * - Lookup request
     - `lookup_req_valid`, `lookup_req_data[31:0]` in, `lookup_req_ready` out
     - South
     - `core_clk`
     - func
     - 410 ps
     - 410 ps
   * - Lookup result
     - `lookup_res_valid`, `lookup_res_data[575:0]`, `lookup_res_column[7:0]`, `lookup_res_tag[7:0]` out
     - South
     - `core_clk`
     - func
     -
     - 455 ps
   * - Register access
     - `axil_aw*`, `axil_w*`, `axil_b*`, `axil_ar*`, `axil_r*` (AXI4-Lite, 12-bit address, 32-bit data)
     - West
     - `cfg_clk`
     - func
     - 730 ps
     - 730 ps
   * - Scan controls
     - `scan_enable`, `test_mode`
     - West
     - `core_clk`
     - func (held at 0)
     - 545 ps
     -
   * - Scan data
     - `scan_in[19:0]` in, `scan_out[19:0]` out
     - West
     - `core_clk`, chain 19 on `cfg_clk`
     - shift
     - 4.0 ns
     - 4.0 ns
   * - Resets
     - `core_rst_n`, `cfg_rst_n`
     - West
     - asynchronous
     - func
     -
     -
   * - Clocks
     - `core_clk`, `cfg_clk`
     - West
     -
     -
     -
     -

In shift mode every port gets 4.0 ns outside the block against its clock, and both reset pins are held inactive. In functional mode the scan data ports are held to 100 ps, because no tester samples them there. The resets can be asserted and released at any time, since each one is taken in by a synchronizer.

The handshakes, in one line each:

- Feature streams are AXI4-Stream without `tkeep`, 8 beats a pixel and 2,048 a row, with `tlast` on beat 2,047 alone (Jarrah-CORR interface, Feature streams).
- A lookup request is taken at an edge where `lookup_req_valid` and `lookup_req_ready` are both high, and `lookup_req_ready` is a queue-space register that does not depend on the request (Jarrah-CORR interface, Lookups).
- A result is valid for one cycle, in request order, 14 cycles after its request's handshake when nothing waits, and the port has no ready (Jarrah-CORR interface, Lookups).
- Registers take 32-bit AXI4-Lite accesses, with AW and W accepted in either order (Jarrah-CORR interface, Registers).

On R66 every port meets its budget at every corner, and the port registers meet sign-off's skew limit.

Rules for the chip
------------------

The logic around the block must keep to these rules:

- The feature source must drive the two streams independently. A source that holds one stream back because the other is not ready deadlocks at each row start, because right pixel 0 is taken only after left pixel 63. The left stream should be free to run 64 pixels or more ahead of the right.
- The consumer of `lookup_res_*` must take a result in each cycle in which `lookup_res_valid` is high, because the port has no ready.
- Buffers must be released in the order in which their rows were built. A source that releases the newer buffer first and then asks for it again deadlocks.
- After `core_rst_n`, both feature sources must restart at the first beat of a row, and the lookup source must be reset with the block, because the block drops queued and in-flight lookups.
- Only `core_rst_n` ends the halt after a framing error (Jarrah-CORR interface, Feature streams), so the chip needs a way to assert it in operation and not only at power-up.
- An AXI4-Lite transaction that is pending at `cfg_rst_n` gets no response, so the register master must be reset with `cfg_rst_n` or give the transaction up.
- `cfg_clk` must be `core_clk` divided by two and in phase with it (see Clocks).

Clocks
------

Both clock pins are on the west edge at the mouth of the central channel, between 222 and 240 um above the south-west corner, on M4 or M6. Each clock has a tree of its own, built from its pin, and the slices' clock pins hang on a spine that runs east from the `core_clk` pin along the channel.

`core_clk` runs at 909 ps. `cfg_clk` is `core_clk` divided by two outside the block, in phase with it: each rising edge of `cfg_clk` must reach its pin together with every other rising edge of `core_clk` at its pin. The block's constraints define `cfg_clk` as a generated clock on its own pin with no offset, and they time the paths between the two clocks within one `core_clk` period, so an offset that the chip's tree leaves between the two pins comes straight off those paths. The ERROR flags depend on the phase too, because each is held for two `core_clk` cycles so that one `cfg_clk` edge sees it.

.. list-table:: Clock arrival from the `core_clk` pin at the top's registers, pin driven by a BUFx8
   :header-rows: 1

   * - Layout
     - Parasitics
     - SS
     - FF
     - Run
   * - Old floorplan
     - extracted, the flow's final stage
     - 671.6 to 892.9 ps, mean 784.9 ps
     - not recorded
     - R36
   * - Central channel
     - global routes
     - 581 to 703 ps
     - not measured
     - R47
   * - Central channel
     - placement estimate after the tree
     - 567 to 673 ps
     - 321 to 423 ps
     - R47
   * - Central channel
     - extracted, the flow's final stage
     - 642.9 to 721.1 ps, mean 679.7 ps
     - 357.7 to 436.9 ps, mean 402.5 ps
     - R66

The figures are taken over the registers whose mean arrival the port budgets count from. No figure has been measured at TT. On R66 the clock-tree script puts the mean of the `cfg_clk` registers 1 ps before that of `core_clk` at SS and 14 ps before it at FF. The top's clock tree is still open against the project's limits (550 ps of insertion, 50 ps of skew), while R66's port registers lie within the 45.5 ps of the mean that sign-off allows.

The paths between the two clocks set how far apart the chip may bring the two clock pins. If `cfg_clk` reaches its pin later than `core_clk` reaches its own, the paths from `core_clk` to `cfg_clk` lose that much hold and the paths from `cfg_clk` to `core_clk` lose that much setup. An early `cfg_clk` costs the other two checks. So `cfg_clk` may lag by at most the smaller of the first pair's hold slack and the second pair's setup slack, and may lead by at most the smaller of the other two. The table gives R66's worst slacks from flat timing over the top and all eight slices, extracted, with the pins in phase.

.. list-table:: Worst slack between the clocks and the offset allowed, R66, functional mode
   :header-rows: 1

   * - Corner
     - Setup, `core_clk` to `cfg_clk`
     - Hold, `core_clk` to `cfg_clk`
     - Setup, `cfg_clk` to `core_clk`
     - Hold, `cfg_clk` to `core_clk`
     - `cfg_clk` may lag by
     - `cfg_clk` may lead by
   * - SS
     - 357.1 ps
     - -10.1 ps
     - 406.8 ps
     - 38.0 ps
     - -10.1 ps
     - 38.0 ps
   * - TT
     - 498.2 ps
     - -4.7 ps
     - 548.3 ps
     - 5.9 ps
     - -4.7 ps
     - 5.9 ps
   * - FF
     - 575.8 ps
     - -6.9 ps
     - 621.2 ps
     - -12.3 ps
     - -6.9 ps
     - -12.3 ps

A negative figure means that R66 misses hold even with the pins in phase. At SS the pins must therefore be clocked with `cfg_clk` between 10.1 and 38.0 ps ahead of `core_clk`, and at TT between 4.7 and 5.9 ps ahead. At FF no offset meets both hold checks, since they miss by 6.9 and 12.3 ps in opposite directions. Until the block's own hold paths between the clocks are repaired, the chip's tree must hold the two pins within a few ps of each other, and R66 is not fit for a chip at FF. The worst paths are `error_event[3]_reg` into `u_axil_regs.error_q[3]_reg` (SS and TT) and `corr_shift[3]_reg` into the trunks' `cfg_shift` registers (FF).

The timing models carry the block's insertion delay (see Hand-off views), so a source or consumer on `core_clk` is balanced against them as for any hardened block. Its registers must be clocked at the arrival at the block's `core_clk` pin plus the block's mean. The 455 ps of the result port then cover the wire from the pins, the consumer's setup time and whatever skew the chip's tree leaves against the mean. The outputs change no earlier than the mean arrival (the minimum output delay is 0), so the consumer's hold time, and any lateness of its clock against the mean, must be met by its input wire. For example, with R66's mean and the chip's tree bringing `core_clk` to the block's pin at 300 ps at SS, the consumer's result registers are clocked at about 300 + 680 = 980 ps at SS. The feature and request ports follow the same rule with their budgets, and the AXI4-Lite master is balanced in the same way against the mean of the `cfg_clk` registers.

Resets
------

Both resets are active low and asynchronous at the pins, which stand at the bottom of the west edge. Each goes through a synchronizer of three flip-flops in its domain, so the reset acts on a clock edge and both clocks must run while it is asserted. Asserting both together, or one inside the other, is allowed.

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 32

   * - Reset
     - Minimum length
     - Asserted alone
     - First access after release
   * - `core_rst_n`
     - 16 `core_clk` cycles
     - Both pyramid buffers become FREE, queued and in-flight lookups are dropped (the last result that still appears is given in the Jarrah-CORR interface, Where requests meet), stream framing and the halt after a framing error are cleared, and the event counters return to 0. The `cfg_clk` registers keep their values, ERROR included, and AXI4-Lite runs on.
     - `left_feat_tready` and `lookup_req_ready` rise after the fifth `core_clk` edge that samples the pin high, so a transfer offered for the sixth edge is accepted. `right_feat_tready` rises once left pixel 63 of the first row has been accepted. A lookup taken at the sixth edge waits in the queue until the first row after the reset is built.
   * - `cfg_rst_n`
     - 8 `cfg_clk` cycles
     - The `cfg_clk` registers return to their reset values (CORR_SHIFT to 8) and a pending AXI4-Lite transaction is dropped. The core runs on, and the row being built completes with the shift it started with.
     - `axil_awready`, `axil_wready` and `axil_arready` rise after the third `cfg_clk` edge that samples the pin high, so an access offered for the fourth edge is accepted.

The readies and `lookup_res_valid` fall with the synchronized reset, a few cycles after the pin falls (Jarrah-CORR interface, Clocks and resets). A transfer that completes between the fall of the pin and the fall of its ready is lost with the rest of the domain's state, which is one reason why the sources restart at a row boundary.

Scan
----

The block has full scan with 20 chains, one clock domain a chain. Slice s carries chains 2s and 2s+1, chains 16 to 18 run through the top's own `core_clk` registers, and chain 19 through its `cfg_clk` registers.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Scan flip-flops
     - Run
   * - 0 to 15
     - `core_clk`
     - 3,289 each
     - R34
   * - 16, 17, 18
     - `core_clk`
     - 2,420, 2,421 and 2,421
     - R31
   * - 19
     - `cfg_clk`
     - 65
     - R31
   * - All
     -
     - 59,960
     - R36

R36 holds nine scan flip-flops more than R31, all on `core_clk`: the relay registers on the eight `build_done` outputs and the registered stall (Jarrah-CORR specification, RTL freeze). The lengths of chains 16 to 19 on a routed top are not recorded, and the scan flush of the release run gives them. The top's chains are stitched by location, so their lengths may differ on the central channel.

The longest chains are the slices' 3,289 flip-flops, so a full load takes 3,289 shift cycles, about 33 us at 100 MHz. The scan flush of R36 shifted all 20 chains of the routed top with its eight routed slices.

For shift, `scan_enable` and `test_mode` are both 1 and both clock pins run at 10 ns (100 MHz). `test_mode` stays at 1 for the whole scan test. It bypasses both reset synchronizers, so the tester drives each domain's reset straight from its pin. In test mode the slices leave reset one `core_clk` cycle before the top's core logic, because the top keeps its two core reset registers and the slices bypass their own. The constraints time shift alone, and capture (`test_mode` at 1, `scan_enable` at 0) is not a timed mode. In functional use both controls are held at 0. The tester must hold `core_rst_n` and `cfg_rst_n` high while the chains shift, and may drive them between loads.

Floorplan
---------

The figures below are given with the block in R0 and the origin at its south-west corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 540.756 x 450.9 um (243,827 um², 1.20:1), fixed at RTL freeze
   * - Signal layers
     - M1 to M7
   * - Power only
     - M8 and M9
   * - Monitor keep-out
     - x 500.756 to 540.756 um, y 410.63 to 450.63 um, with no cells and no shapes on M1 to M7

The pins are placed by the floorplan within the spans below, and the LEF of a run gives each one's track.

.. list-table:: Pins
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Position
     - Layers
   * - `core_rst_n`, `cfg_rst_n`
     - 2
     - West
     - y 10 to 20 um
     - M4, M6
   * - `scan_enable`, `test_mode`, `scan_in`, `scan_out`
     - 42
     - West
     - y 22 to 42 um
     - M4, M6
   * - `axil_*`
     - 106
     - West
     - y 42 to 95 um
     - M4, M6
   * - `left_feat_*`, `right_feat_*`
     - 262
     - West
     - y 95 to 205 um
     - M4, M6
   * - `core_clk`, `cfg_clk`
     - 2
     - West
     - y 222 to 240 um, at the central channel's mouth
     - M4, M6
   * - `lookup_res_data[287:0]`, then `lookup_res_column`
     - 296
     - South
     - x 150 to 250 um, evenly spaced in bit order
     - M5
   * - `lookup_req_*`
     - 34
     - South
     - x 255 to 275 um
     - M3, M5
   * - `lookup_res_valid`, `lookup_res_tag`, then `lookup_res_data[575:288]`
     - 297
     - South
     - x 280 to 380 um, evenly spaced in bit order
     - M5
   * - `VDD`, `VSS`
     - 2
     - Top face
     - the M9 straps of the rail, fed at the bumps below
     - M9

The west pins stay below 254 um, where the north row of slices begins. The north and east edges have no signal pins. The keep-out for the process and thermal monitor lies in the north-east corner, flush with the east edge, so the monitor and its wires can use M1 to M7 there and leave across the east edge. Only the block's M8 and M9 power mesh crosses it. Outside the keep-out no layer is left free for the chip. The block's signals and its M7 power straps use M1 to M7, and M8 and M9 carry its power mesh and nothing else, so no chip signal is routed over the block.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The M8 and M9 mesh covers the whole outline, the keep-out included. M9 straps run north to south and M8 straps east to west, each 1.6 um wide, in VDD and VSS pairs 1.6 um apart, with one pair every 25 um. The power pins are the M9 straps themselves.

The block is fed through bumps on M9 at a pitch of 50 um for each rail. Each rail's bumps stand on a square grid, and every VSS bump sits near the middle of a square of four VDD bumps, as in a flip-chip bump map with alternating supplies. Each bump lands where an M9 and an M8 strap of its rail cross, which puts 99 bumps of each rail on the die.

.. list-table:: Bump grid on R36's straps (R46)
   :header-rows: 1

   * - Rail
     - Columns (x, um)
     - Rows (y, um)
   * - VDD
     - 11, 8.2 to 508.2
     - 9, 8.47 to 408.47
   * - VSS
     - 11, 30.0 to 530.0
     - 9, 30.27 to 430.27

The M8 and M9 straps are set by the die alone, which the central-channel floorplan keeps, so it has the same straps and the same bump grid. The top's IR check is fed at these points alone. scripts/bump_sources.py derives them from the routed DEF and writes them into the [power] table of the top's sign-off configuration, and `make signoff` checks them against the straps before the top's sign-off. A chip whose bump map differs must have the top's IR check run again at its own points. One VSS bump, at (530.0, 430.27), lies over the monitor keep-out, and whether the monitor allows a bump above it has not been checked.

The static drop allowed is 3% of each rail at 0.7 V (21 mV), split 2.0% (14 mV) at the top, from the bumps to the slices' pins and the top's cells, and 1.0% (7 mV) inside each slice. The two shares add, and the drop in the chip's package and bumps comes on top of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - VDD
     - VSS
     - Run
   * - `corr_slice`
     - 1.0%
     - 0.44%
     - 0.64%
     - R16 sign-off run
   * - `corr_slice`, slice-level workload
     - 1.0%
     - 0.46%
     - 0.64%
     - R44
   * - `jarrah_corr`, fed at the 99 bumps of each rail
     - 2.0%
     - 1.70%
     - 1.73%
     - R46, on R36's layout

With the slice's 0.64%, the worst rail reaches 2.37% of the 3%. The worst points of the top are slices whose centre lies far from the nearest bump column of the rail (`u_slice_6` on VDD, `u_slice_1` on VSS). The check reads each slice at one node, its centre, so points of a slice's M6 pins as far from the bumps are not covered by a figure. The IR drop of the central-channel floorplan is not measured yet, and the release run gives it. R36's layout also still has 98 shorts at LVS, VDD to VSS among them, at its routing markers.

Power
-----

Sign-off runs the testbench's sustained workload on each level's final netlist with extracted parasitics, at the typical corner (0.7 V). The workload sends three rows back to back and looks each one up in column order, one request a cycle, as soon as it is built. The figure is the average over the whole run. At the top each slice counts with the power of the slice's own sign-off run.

.. list-table:: Power in the sustained workload, typical corner
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - One slice, top-level workload through `u_slice_0`
     - 44.04 mW, of which 30.95 mW in its ten SRAMs
     - R39
   * - One slice, slice-level workload
     - 45.51 mW, of which 30.95 mW in its ten SRAMs
     - R44
   * - Eight slices
     - 352.3 mW, eight times R39's slice
     - R46, on R36's layout
   * - Top logic, clock trees and long wires
     - 15.2 mW
     - R46, on R36's layout
   * - Block
     - 367.5 mW, about 525 mA on each rail
     - R46, on R36's layout

The lookups fill 256 cycles of each 15,104-cycle row in this workload, so the figure is mostly that of the row build. A chip that looks up in more cycles will draw more in the banks and the result path. The SRAMs take about 3.1 mW each, close to the 3 mW at full activity that the floorplan plans for them. The slice's own run now takes the slice-level workload, which gives 45.51 mW. The top has not been run with that figure yet, so its 367.5 mW and its IR figures still count each slice at 44.04 mW.

The kit has only a typical view of `fakeram_256x64`, and the 80 macros' part of the power comes from it. That part is an estimate, and so are the slice's and the block's figures above and the IR figures, which are analysed at the same power.

Hand-off views
--------------

`make handoff` writes the views of both levels from their final databases into build/handoff/corr_slice/ and build/handoff/jarrah_corr/ (README, section Hand-off). They are the LEF abstract, Liberty models at SS, TT and FF, the final netlist, SPEF at each corner, the SDC of each mode, and the database and GDS. Each level's views are then read back into a fresh OpenROAD, with the GDS in KLayout, and `make handoff` fails when one is missing or does not load. It takes about 14 minutes when the flow's stages are current (R45).

The timing models carry the block's clock insertion delay. A clock-to-output arc runs from the clock pin through the block's tree, and the input checks are referred to the pin. In R45's top model, for example, `cfg_clk` to `axil_arready` at the least load takes 1,076.4 ps at SS, 759.2 ps at TT and 582.7 ps at FF. The chip's timing therefore reads the block like any hardened block, and the chip's clock tree balances the block's clock pins against its own sinks by that delay.

Some limits of the views matter to the chip:

- The models take `cfg_clk` as a clock pin in its own right, so the chip's constraints must define it from `core_clk`, divided by two.
- The models cover functional mode only. Shift mode rests on the netlist, the parasitics and the shift SDC.
- The models give boundary arcs only, so the top's model does not show the setup that the block misses inside.
- The block's SDCs source the sign-off command's sdc.tcl for the port budgets. Without it, the same delays must be set against the mean clock arrival at the registers.
- The kit's extraction rules have one model, so the three SPEF files of a level are the same.
- The netlist holds the fill, decap and tap cells, which have no timing view, and the SRAM is an empty cell in the GDS.
- The LEF closes the pins' layers up to the edge. Whether another router reaches the pins through these obstructions has not been checked.

The only views made so far are R45's, of R34's slice and R36's top. The top's LEF therefore still has R36's west pins, with the clocks and resets together at y 10 to 25 um, scan at 25 to 45 um, AXI4-Lite at 45 to 100 um and the features at 100 to 235 um. Its south pins are placed as in the Floorplan section. Views of the central-channel floorplan are not made yet, because it has not been routed in detail.
