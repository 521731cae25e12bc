Jarrah-CORR floorplan, clocks and power
=======================================

Jarrah-CORR is laid out as eight copies of one hardened partition, `corr_slice`, in two rows of four. The top level's own logic lives in a strip along the south edge, a notch on the west side and the channels between the slices. The outline was fixed at RTL freeze from the synthesized cell area. Figures that have not been measured yet, such as the currents, are estimates and are marked as such.

Slice outline
-------------

The outline was fixed at RTL freeze from the synthesized slice (34,010 cells, run R7). Two rules set it. A slice starts placement at 53% utilization, counting the synthesized cells and the ten macros against the core. The top die, two rows of four slices, comes out at 1.2:1.

The synthesized cells take 4,753 um² and the ten `fakeram_256x64` macros (16.72 x 42 um each, from the kit's LEF) 7,022 um², so 53% asks for a core of 11,775 / 0.53 = 22,217 um². The core is the outline less one row (0.27 um) at the south and north edges. For the top, four slices of width W and three 12 um channels plus the 52 um notch give a die 4W + 88 um wide, and a 45 um south strip, two slices of height H and a 12 um middle channel give 2H + 57 um (the same 57 um are now a 12 um south strip and a 45 um central channel, Top level). Setting 4W + 88 = 1.2 (2H + 57) and W (H - 0.54) = 22,217 gives H = 196.8 um and W = 113.2 um, which we round to whole rows and sites.

.. list-table:: Slice outline at RTL freeze
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Synthesized cells
     - 34,010 cells, scan flops counted as the plain flops they replace
     - 4,753 um²
   * - Macros
     - 10 x 16.72 x 42 um
     - 7,022 um²
   * - Height
     - 729 rows of 0.27 um
     - 196.83 um
   * - Width
     - 2,097 sites of 0.054 um
     - 113.238 um
   * - Outline area
     - 113.238 x 196.83 um
     - 22,289 um²
   * - Core area
     - 113.238 x 196.29 um
     - 22,227 um²
   * - Utilization at the start
     - 11,775 / 22,227
     - 53.0%

The bank columns set 169.7 um of the height (four macros and three gaps of 0.576 um), so the south band under them is 26.8 um tall. That is twice the band of the first estimate (14 um), and it holds the input registers, the interpolators and the 576-bit result register with room for the result pins' wiring. Scan flops, taps and end caps are not counted in the start figure. With them the floorplan holds 12,339 um², 55.5% of the core.

Rows stop 2 um short of every macro edge that faces cells. The four rows along the south edge are removed, so that the pins reach their registers through a band free of cell pins.

Inside the slice
----------------

The macro has all 139 of its signal pins on one 42 um edge, on M4, and it blocks M1 to M4 over its whole area. We stand the eight banks in two columns of four against the west and east edges, flush with the north edge, which leaves a 26.8 um band along the south edge. Macros in a stack stand 0.576 um (twelve M4 tracks) apart, because each macro's lowest pin lies at its bottom edge: abutted, the wire on that pin stood within M4 spacing of the macro below, which the router could not clear (run R13). Group A (banks 0 to 3, buffer 0) is the west column and group B (banks 4 to 7, buffer 1) the east column. Both columns have their pins facing the centre, so the west column is mirrored.

The two left-feature macros stand stacked in the middle, flush with the north edge, with their pins facing west onto the MAC array. The scaler, the pooler and the bank write queue fill the space between the MAC array and both columns. The bank controller and the window aligner sit further south, between the two columns' pins. The band along the south edge holds the input registers, the interpolators and the 576-bit result register.

::

                          north edge (y = 182)
      +---------+--------------+---------+------+---------+
      |         |              |   left  |      |         |
      |  bank 0 |  MAC array   | store 0 |      |  bank 4 |
      +---------+              +---------+      +---------+
      |         |              |   left  |      |         |
      |  bank 1 |              | store 1 |      |  bank 5 |
      +---------+--------------+---------+      +---------+
      |         |                               |         |
      |  bank 2 |  scaler, pooler, write queue  |  bank 6 |
      +---------+                               +---------+
      |         |    bank controller, aligner   |         |
      |  bank 3 |                               |  bank 7 |
      +---------+-------------------------------+---------+
      |  input registers, interpolators, result register  |
      +---------------------------------------------------+
                  south edge (y = 0), every pin

.. list-table:: Macro placement in the slice (origin at the south-west corner)
   :header-rows: 1

   * - Macros
     - Orientation
     - Lower-left corners (um)
   * - Banks 0, 1, 2, 3
     - MY (pins east)
     - x = 0, y = 154.560, 111.984, 69.408, 26.832
   * - Banks 4, 5, 6, 7
     - R0 (pins west)
     - x = 96.518, y = 154.560, 111.984, 69.408, 26.832
   * - Left-feature store 0 (low word), 1 (high word)
     - R0 (pins west)
     - x = 56.619, y = 154.560, 111.984

The arrangement follows the data. Both build streams enter at the south edge and travel north once, to the MAC array, which reads 128 bits a cycle from both left-feature macros at one address. Finished dot products flow outward through the scaler and pooler into whichever column holds the buffer being built. A lookup reads four banks of one column, and the aligner sits where the read data of both columns meet. The 576-bit result, the widest bus in the slice, is formed in the south band just above its pins and never crosses the slice. Because every bank faces the centre, no bank connection has to go around the other column.

Global placement in the slice aims at a cell density of 0.50. At 0.60 (run R13) it packed the cells between the west bank column and the left-feature pair and left the north-east quarter nearly empty, and nine in ten of the router's markers after its second pass lay in that strip. The top first kept 0.60, since its cells fill only part of its strip and notch; there the result path's collection and output registers packed into the strip next to the result pins and overflowed the global route, and at 0.40 they spread over the strip (runs R24 to R29).

Slice pins
----------

Every slice pin is on the south edge, on M3 and M5. One pin edge keeps all eight copies identical: the north row stands in R0 with its pins facing the central channel, and the south row is mirrored about the x axis so that its pins face the same channel.

.. list-table:: Slice pins
   :header-rows: 1

   * - Group
     - Ports
     - Pins
   * - Results
     - `result_data`, `build_done`
     - 577
   * - Right beats and build control
     - `bcast_*`, `build_start`, `build_buffer`, `cfg_shift`
     - 146
   * - Left bursts
     - `left_wr_*`
     - 137
   * - Lookups
     - `lookup_*`
     - 19
   * - Clock, reset, index, scan
     - `core_clk`, `core_rst_n`, `slice_index`, `scan_*`
     - 11
   * - Total
     -
     - 890

The technology LEF gives M3 a pitch of 0.036 um and M5 a pitch of 0.048 um, so the 113.2 um edge holds 3,145 M3 tracks and 2,359 M5 tracks. With a pin on every fourth track of each layer there are 1,376 pin sites, of which the 890 pins take 65%. That leaves enough freedom to put each group below the unit it feeds. The result pins lie under the result register, the build and burst pins under the MAC array and the left store, the lookup pins under the bank controller, and `core_clk` at the middle of the edge. The pins were placed by this plan at the floorplan and again after a first global placement, next to the cells they serve, because in the first global route (run R6) the result pins kept their floorplan order and their nets ran along the edge and overflowed there. Since run R16 the positions that R13 reached this way are frozen (flow/pins_slice.tcl, written by scripts/freeze_pins.tcl), so that the top's placement and routing stay valid when the slice is placed again.

Top level
---------

::

   451 +---------+--+---------+--+---------+--+---------+--+------+
       |         |  |         |  |         |  |         |  | keep |
       | slice 1 |  | slice 3 |  | slice 5 |  | slice 7 |  | out  |
       |         |  |         |  |         |  |         |  +------+
       |   pins  |  |   pins  |  |   pins  |  |   pins  |         |
   254 +---------+  +---------+  +---------+  +---------+         |
       |                     central channel                      |
   209 |         +---------+  +---------+  +---------+  +---------+
       |  west   |   pins  |  |   pins  |  |   pins  |  |   pins  |
       |  notch  | slice 0 |  | slice 2 |  | slice 4 |  | slice 6 |
       |         |  (MX)   |  |  (MX)   |  |  (MX)   |  |  (MX)   |
    12 |         +---------+  +---------+  +---------+  +---------+
     0 +-------------------------- south strip -------------------+
       0        52                                              541

A row of four slices is 4 x 113.24 + 3 x 11.90 = 488.6 um wide, with the slices 125.136 um apart. place_macro moves each slice onto a grid of 0.144 um, rounding up, so the positions are chosen on that grid. At a requested pitch of 125.162 um (R12) and again at 125.15 um (R14) it took `u_slice_6` 18 nm past the east edge of the die, which the floorplan check caught. The north row is shifted 52 um west of the south row, which is the keep-out width plus one channel. That frees the north-east corner for the 40 x 40 um keep-out and leaves a 52 um notch west of the south row, so the die is 540.756 um wide (10,014 sites). The south strip (11.88 um), two slice rows (2 x 196.83 um) and the central channel (44.82 um) make it 450.9 um tall (1,670 rows). The south row starts on a row boundary (45 rows up), so the top's rows above and below it are whole. The die is 243,827 um² with an aspect ratio of 540.756 / 450.9 = 1.20.

The south row is mirrored about the x axis (MX), so the pins of both rows face the central channel. Mirroring keeps each pin's x position, and the slice is still one abstract and one GDS cell. Until R39 both rows stood in R0 with a 45 um south strip and a 12 um middle channel. The north row's 2,304 result nets and its dispatch then crossed the whole south row on M7 after spreading sideways in the 12 um channel, which overflowed at its west end (3,387 gcells over capacity in R35), and the dispatch into the north row missed setup by 663 ps at SS (R36). The change was reviewed against the requirements and the plan before it was built (Jarrah-CORR design review, FR-1 to FR-10).

.. list-table:: Top-level regions (origin at the south-west corner)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - South strip
     - 0 to 541
     - 0 to 12.15
   * - `u_slice_0`, `u_slice_2`, `u_slice_4`, `u_slice_6` (MX)
     - from 52, 177.1, 302.3, 427.4
     - 12.15 to 208.98
   * - West notch
     - 0 to 52
     - 12.15 to 208.98
   * - Central channel
     - 0 to 541
     - 208.98 to 253.8
   * - `u_slice_1`, `u_slice_3`, `u_slice_5`, `u_slice_7`
     - from 0, 125.1, 250.3, 375.4
     - 253.8 to 450.6
   * - Monitor keep-out
     - 500.8 to 540.8
     - 410.6 to 450.6
   * - Free area east of the north row
     - 488.7 to 540.8
     - 253.8 to 410.6

.. figure:: images/jarrah_corr_place_central.png
   :width: 100%

   The placed top of run R47 (`make images`, flow/image.tcl, scaled to 1,000 pixels): the slices (blue), the central channel with the trunks at its west end and the dispatch at its middle, and the result output registers in the south strip under the result pins.

Even slices go in the south row and odd slices in the north row. Left pixel x belongs to slice x mod 8, so consecutive pixels alternate between the two rows' trunks, both of which run along the central channel, and two left bursts can run at once (Jarrah-CORR specification, Row build). Each even slice and the odd slice across the channel from it, which overlap by 61 um, form a collection column: slices 0 and 1, 2 and 3, 4 and 5, 6 and 7. The column's OR register sits in the channel between its two slices' pins. Because mirroring keeps each pin's x position, the two pins of a result bit stand 52 um apart along the channel, and every bit runs that far between them. The review of this floorplan (FR-1) counted about 1,490 nets at one cut against 1,230 usable tracks and asked for chains in x order instead. On the global routes the chains did worse (236 gcells over capacity against 8 with the column pairs, run R43 against R42), so the column pairs stay.

The request queue, its head and the slices' busy counts are pinned in the middle of the channel before global placement, between the slices' lookup pins. Left free, they went to the south strip beside the request pins, with the buffer check in the notch, and the loop from the queue's head through the buffer check back to the head crossed the south row twice. The core reset's synchronizer and the two registers behind it are pinned with them, because the port enable that they make gates `lookup_req_ready`, whose value the dispatch reads back in the same cycle. At the west edge beside the reset pin, the enable ran down to the ready output's gate in the strip and came back up to the queue's head (R55). The register behind `lookup_res_valid` is pinned in the strip beside its pin. The south strip keeps the result output registers under the result pins and the port buffers of the request. Only the 593 result nets and the 34 request and ready nets cross the south row, on M7.

The keep-out for the process and thermal monitor has a placement blockage and a routing blockage on M1 to M7, so only the M8 and M9 power mesh crosses it.

The west notch holds the units that face the west pins: both `reset_sync` instances, `axil_regs`, `feat_ingress`, `row_sequencer` and `event_counters`. Both broadcast trunks start there and open straight into the central channel, which holds them, `lookup_dispatch` and `result_collect` up to its transfer register. Channels between slices are 12 um wide and hold no cells. Beside the slices, rows stand only in the west notch and in the free area east of the north row. In R17 the channels had rows, and the placer filled the south channels with collection registers, OR gates and buffers, about 1,000 cells in each. Every north-row result was then drawn into a 12 um channel, and the global route overflowed there and over the slices beside it (runs R17 and R19).

A buffer that the repair puts on a wire over a slice is moved to the nearest row before legalization, since the legalizer looks only 27 um around a cell and half a slice is 98 um. Before routing, the top estimates its signal wires with the mean resistance and capacitance of M4 to M7 (16 ohm and 0.171 fF per um), because its nets are mostly long and run on those layers. With the kit's average, which M2 and M3 dominate, the repair after global placement inserted 1,574 buffers in 1,224 nets, most of them on the wires over the slices, and with the upper layers' values 105 buffers in 54 nets (R19). The global routes of R22 put the nets longer than 100 um on a mix that averages 25.5 ohm per um (14% on M2, 23% on M3), so the estimate is optimistic for them, and setup on the global routes was 260 ps worse than the repair's last figure. The top's flow also holds every pin, the slices' pins included, to the kit's slew limit of 320 ps: the slice's timing model gives its pins none, and without it a broadcast net to four slices kept one buffer and 2.3 ns of slew at the far slice (R22).

The top's own 20,904 synthesized cells need a small share of the 63,900 um² outside the slices and the keep-out. The strip, the notch and the channels are therefore sized by their wiring and not by their cells.

Routing capacity at the top
---------------------------

The top routes east-west on M4 (pitch 0.048 um) and M6 (pitch 0.064 um). We leave M2 to local cell wiring and count 75% of the M4 and M6 tracks as usable, since power vias, pin access and detours take the rest.

.. list-table:: Horizontal tracks against nets
   :header-rows: 1

   * - Cut
     - Nets
     - M4 + M6 tracks
     - Usable
     - Load
   * - Central channel, 44.8 um, between columns 1 and 2
     - about 1,490 (the west columns' 576-bit bus into the transfer register, about 570 trunk nets of both rows, the column jogs of 52 um, dispatch, scan and reset), as the review counts it (FR-1)
     - 933 + 700 = 1,633
     - 1,225
     - 122%
   * - South strip, 11.9 um
     - the result's jogs to its pins only
     - 247 + 185 = 432
     - 324
     -

The central channel's count is above the usable tracks, and the review asked for the collection in x order to bring it down (FR-1). The global routes say otherwise: with the column pairs the top's global route leaves 8 to 10 gcells over capacity, all at slice corners (R42, R47), and with the chains 236 (R43). M2 adds 1,245 tracks in the channel. Until R39 the plan had a 45 um south strip at 94% and a 12 um middle channel at 88%, and the middle channel overflowed by thousands of gcells (DR-10).

Only the 593 result nets and the 34 request and ready nets cross the south row, on M7, which the slices leave free. That is about 2.6 nets a micron over the 230 um of the result pins, against 15.6 M7 tracks a micron before the straps. Note that the global router takes its highest layer as blocked over a macro whose obstructions reach the layer below it. With M7 as its highest layer it therefore gave M7 no capacity over any slice, and every crossing net overflowed (R19). The top's global route therefore runs up to M8 with M8's capacity set to zero, so that M7 keeps its tracks over the slices and no signal is put on M8. Detailed routing stays within M7, and the floorplan check holds every signal wire to M7.

R60's global route is the first at the top with no gcell over capacity, on all layers (1.106 million um of wire). R59 left 34 at the slices' corners, and its result pins stood packed at the inner ends of their spans, so that 479 of the 593 crossing nets came down within 40 um. With the pins spread evenly over both spans, the crossings share the M7 tracks over `u_slice_0`, `u_slice_2` and `u_slice_4` evenly.

.. figure:: images/jarrah_corr_congestion_M7.png
   :width: 100%

   Usage of the M7 tracks on R60's global routes (`make congestion-images`, flow/congestion_image.tcl, 800 pixels). The stripes are the power straps. The orange band over the south row's middle slices is the result and request crossings; the central channel carries its M7 share of the east-west spread. No gcell is over capacity.

.. figure:: images/jarrah_corr_congestion.png
   :width: 100%

   The same global routes on all routing layers. The slices read full, since their obstructions close M1 to M6 and the top gives M8 no capacity.

Top pins
--------

.. list-table:: Top-level pins
   :header-rows: 1

   * - Group
     - Pins
     - Edge
     - Place on the edge
   * - `core_clk`, `cfg_clk`, `core_rst_n`, `cfg_rst_n`
     - 4
     - West
     - `core_clk` and `cfg_clk` at the central channel's mouth (y = 222 to 240 um), the resets at the bottom of the edge
   * - `scan_enable`, `test_mode`, `scan_in`, `scan_out`
     - 42
     - West
     - Above the resets (y = 22 to 42 um)
   * - `axil_*`
     - 106
     - West
     - Beside the notch
   * - `left_feat_*`, `right_feat_*`
     - 262
     - West
     - Beside the notch
   * - `lookup_res_*`
     - 593
     - South
     - x = 150 to 250 and 280 to 380 um
   * - `lookup_req_*`
     - 34
     - South
     - x = 255 to 275 um

West pins use M4 and M6 on the lowest 254 um of the west edge, since `u_slice_1` fills the rest. That stretch holds 5,287 M4 and 3,965 M6 tracks for 414 pins. The request pins take x = 255 to 275 um on M3 and M5, the middle of the span of the slices' own lookup pins, so that the paths from the request pins up to the queue in the central channel are about 220 um long. The result pins take 100 um on each side (x = 150 to 250 and 280 to 380 um) on M5, spread evenly in bit order, seven M5 tracks apart: `lookup_res_data[287:0]` and then the column from x = 150 um, and the valid and tag and then `lookup_res_data[575:288]` from x = 280 um, so that the control pins stand on both sides of the request. Left to the pin placer, which drew each pin to the nearest end of its span, 479 of the 593 result pins stood in 40 um, the collection's transfer registers and their repeaters gathered at the mouth of the channel between `u_slice_2` and `u_slice_4`, and the detailed route left 761 of its 2,216 markers in 20 x 20 um there and 280 among the packed pins (R59). Both edges have room to spare. Until R15 the lookup pins stood in the south-west corner, beside the clock pin, for an early result branch that is no longer used, and the dispatch path to `u_slice_7` ran about 530 um and missed setup by 52 ps after the tree.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
     - Pins
   * - `corr_slice`
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps
     - Signals on M3 and M5 at the south edge, power on the M6 straps
   * - `jarrah_corr`
     - M1 to M7
     - M1 and M2 rails in its own rows, M7 straps over the slices, M8 and M9 mesh
     - Signals on M4 and M6 (west) and M3 and M5 (south), power bumps on M9

M8 and M9 carry power only, at both levels.

Clocks
------

Both clocks enter on the west edge at the central channel's mouth, and each tree is built from its pin. In scan shift both pins run at 10 ns and drive the same trees.

Inside a slice the tree starts at the `core_clk` pin in the middle of the south edge and is planned at about 250 ps of insertion delay at SS. The SRAM clock pins are ordinary sinks of that tree, balanced with the flip-flops. The macro's access time is 218 ps in its typical-only view (so an estimate, derated by 10% in timing), which leaves about 620 ps from the bank clock at edge 3 to the read data register at edge 4, so the macros need no branch of their own. Most of the slice's port registers sit near the south edge, close to the clock pin, but the `left_wr_data` registers sit beside the left-feature pair that they write, in the north half. The tree must bring all of them to about the slice's mean arrival, because sign-off holds every register on a port path close to that mean.

The left-feature pair stands from the middle of the slice to its north edge, so the plain registers north of it lie in two channels, one on each side. Each channel gets a branch buffer of its own, and the tree builder makes a tree for each. On one register tree with the rest, the builder's branch points for these registers ended below the pair, and the registers came up to 57 ps after the mean at SS (run R34). After the trees the flow takes out the builder's own delay buffers and balances the branches itself: each clock gate, each north branch and the plain registers' tree. The latest branch sets the target, and every other one gets a chain of BUFx2 cells (about 20 ps each) ahead of it until its registers' mean arrival at SS lies within 15 ps of the target. The SRAM buffers hang inside these trees and are balanced to the same target afterwards. On the routed slice of run R54 this leaves the registers within 37 ps of each other at SS and the port registers within 12 ps of the mean.

The project's clock-tree script holds each tree at SS and FF to a register skew of at most 50 ps, an insertion delay at SS of at most 300 ps in a slice and 550 ps for the top's own registers, and a clock-pin slew of at most 60 ps. The slice's limits leave about 50 ps over the plan's 250 ps for the SRAM branches, and the top's cover its longer trunks to the far slices. On a routed database the script extracts the parasitics with the final stage's rules, writes them as a SPEF beside its log and times the tree on that file. A clock net that the SPEF leaves unannotated fails the check, because the figures would then come from pin loads alone (75 ps of skew at SS on R54's slice, against 41 ps on its SPEF).

At the top, the slices' clock pins get a spine of their own. A trunk of BUFx12f repeaters, one every 70 um, runs from the clock port east along the middle of the central channel, which all eight slices' clock pins face. Each slice pin has a tap buffer beside the trunk, and the early taps are padded until all eight meet the latest. The farthest pin, that of `u_slice_6`, is about 490 um of wire from the port, and the spine brings the pins to about 317 ps at SS (R47). Until R39 the pins faced two different channels, and a spine of about 630 um along the south strip, up the notch and along the middle channel brought them to about 450 ps. The tree builder's own branch for these pins reached the same mean but spread them over 90 ps (run R14).

The top's registers form four groups, and the builder makes a tree for each behind a branch buffer of its own: the clock gates, and the plain registers of the south strip, the west notch and the central channel. On a single tree the builder balanced neither the gated registers against the plain ones nor the notch against the strip, because the slices stand in the way of its H-tree: in R14 the gated registers came about 330 ps after the plain ones and the notch about 140 ps after the strip. The south strip's branch buffer stands in the strip at the middle of its registers, and a repeated run feeds it from the clock pin, down the notch and east along the strip. Fed from the pin by the builder, the strip's tree crossed the south row on unbuffered wires, one stage took 329 ps at FF, and the result output registers spread over 461 ps (R42). Each tree is built with a buffer at least every 50 um, so that its delay is mostly in cells and scales between corners as the delay cells do.

The slice's registers lie the slice's own latency behind its clock pin (280 ps mean at SS in the views of its global route), so they are the latest group. After the trees the flow measures every group and delays the early ones, one cell at a time, until all meet within about 15 ps at SS. The delay that all four top groups need goes ahead of all of them, so that the paths between groups share it and derating takes no margin from them. Each delay chain stands beside its driver and ends in a strong buffer, so that no delay cell drives a long wire. The placement estimate does not see what the detailed routes add. On R60's routed top the strip's registers came 65 ps earlier than the estimate, since the strip's feed runs along the sparse south strip, and the channel's registers 68 ps later, since their tree shares the dense channel with the dispatch and the collection (the clock gates +31 ps, the notch -7 ps and the slices -42 ps). The global route stage therefore pads every group's branch input, after its last repair, by the latest group's lateness less its own (TOP_CLOCK_LATENESS in the Makefile), so that the groups meet on the routed top. The repairs before it work on the balanced tree that the routed top is meant to have, and would otherwise mend hold and setup misses that the routes take away again. `cfg_clk` gets a pad of its own at its port net's loads, since it was balanced to core_clk's mean on the estimate and came 50 ps early once the core_clk groups were padded (R61). The figures come from the latest routed run, because the lateness moves with the routes: R60's channel came 68 ps late and R61's, with the thinner grid stacks and fewer detours, 44 ps. `cfg_clk` is then delayed to the same arrival, because the paths between the two clocks are timed in both directions within one `core_clk` period. The tree builder itself is run without the slices' insertion delays: with them it balanced every other branch against the slices with 3,686 delay buffers (run R10).

.. list-table:: Mean clock arrival after the `core_clk` pin, run R47 (placement estimate, slice views of R34's global route)
   :header-rows: 1

   * - Sinks
     - Before the delay, SS
     - After, SS
     - After, FF
   * - Slice clock pins
     - 318 ps
     - 378 ps
     - not measured
   * - Slice registers and SRAM clock pins
     - 611 ps (318 + 292)
     - 671 ps
     - not measured
   * - Plain registers, south strip
     - 401 ps
     - 611 ps
     - 373 ps
   * - Plain registers, west notch
     - 193 ps
     - 611 ps
     - 353 ps
   * - Plain registers, central channel
     - 370 ps
     - 611 ps
     - 375 ps
   * - Gated registers
     - 277 ps
     - 611 ps
     - 345 ps

The slices' registers end 60 ps after the top's, as the Makefile sets it (TOP_SLICE_CLOCK_OFFSET), since the top's inputs into the slices outnumber the slices' outputs among the paths with little slack (R33). After the repairs all 7,271 top registers lie between 567 and 673 ps at SS and between 321 and 423 ps at FF, and between 581 and 703 ps at SS on the global routes (R47). In R59 they lay between 590 and 668 ps at SS on the global routes and between 548 and 722 ps on the extracted parasitics of the detailed routes, where the top's clock nets run without the tree's non-default rule, so the tree does not yet hold its spread through routing. Until R39 they lay between 702 and 819 ps after the tree and between 672 and 893 ps on the extracted parasitics (R36).

The slices' registers thus set every tree at about 610 ps, over the 550 ps that the clock-tree script holds for the top's registers. Most of it is the slice's own latency (292 ps) and the 490 um of spine to the farthest slice.

The plan first put the result output registers (all 593 `lookup_res_*` flip-flops, edge 13 of the lookup pipeline) on an early branch, so that the 455 ps output budget would hold from a consumer clocked at our pin. Sign-off counts that budget from the registers' mean clock arrival instead, with a minimum output delay of 0. In R12 the early registers were clocked at 257 ps against a mean of 701 ps, so every output needed about 450 ps of hold delay, and repair put eight HB4 cells on each and still missed setup by 283 ps. The output registers are therefore on the balanced tree, where the budget leaves 909 - 455 = 454 ps for clock-to-output and wire. The block's timing views carry its insertion delay, so a consumer is balanced against them as for any hardened block (Jarrah-CORR interface, Integration notes). In the scan chains the output registers still come last in their chain.

Sign-off times each port from the mean clock arrival of the registers of its clock, and the constraints set the budgets that way. It also requires every register on a port path to be clocked close to that mean.

Power
-----

VDD and VSS follow the same plan. In a slice, M1 and M2 rails run along the rows, M5 straps run north to south over cells and macros, and M6 straps run east to west across the whole slice. The M6 straps are the slice's power pins. The SRAMs have their power on M4 stripes inside the macro, which the M5 straps reach directly, because the macro blocks only M1 to M4.

At the top, M7 straps run north to south over every slice and join each M6 strap of the same rail where they cross. The M8 and M9 mesh covers the whole die, the keep-out included. The top's own rows get M1 and M2 rails, joined to the M7 straps through stacked vias of two cuts a layer, so that each stack's M3 pad closes three M3 tracks under a strap rather than fourteen (R60's router left 458 of its 740 markers on M3 against the full-width pads). The die is fed through bumps on M9 at a pitch of 50 um for each rail.

Each rail's bumps stand on a square grid of 50 um, and every VSS bump sits near the middle of a square of four VDD bumps (21.8 um off the VDD grid in x and y, where the VSS straps run), as in a flip-chip bump map with alternating supplies. Every bump lands where an M9 strap of its rail crosses an M8 strap of the same rail, over the V8 array. On the present grid that puts 99 bumps of each rail on the die, with the VDD grid starting at (8.2, 8.47) um and the VSS grid at (30.0, 30.27) um. The IR check of the top is fed at these points alone. scripts/bump_sources.py derives them from the routed DEF and writes them into the [power] table of the top's sign-off configuration, so they must be generated again whenever the M8 or M9 straps move.

The specification allows 3% static drop on each rail. Sign-off analyses IR at the typical corner (0.7 V), so the budget is 21 mV. It is split 1.0% (7 mV) inside a slice, from its M6 pins to its cells and macros, and 2.0% (14 mV) at the top, from the bumps to the slice pins and its own cells. Each level is analysed on its own, and their drops add. Each SRAM counts as 3 mW, its power at full activity.

.. list-table:: Supply current per rail at 0.7 V (estimate)
   :header-rows: 1

   * - Load
     - Power
     - Current
   * - One SRAM
     - 3 mW
     - 4.3 mA
   * - Ten SRAMs of a slice
     - 30 mW
     - 43 mA
   * - Logic and clock of a slice
     - about 15 mW
     - about 21 mA
   * - One slice
     - about 45 mW
     - about 64 mA
   * - Top logic, clock and long buses
     - about 20 mW
     - about 29 mA
   * - Whole block
     - about 380 mW
     - about 540 mA

The slice logic figure assumes one flip-flop in eight cells at about 1 fJ of clock energy a cycle (from the Liberty), plus ordinary data activity. The top figure is dominated by the 1,150 strip nets of about 450 um toggling a quarter of the cycles. The workload's power analysis replaces all of these. The bump map puts 99 bumps of each rail on the die, so a bump carries about 5.5 mA on average. Over a slice (22,289 um2), about 8.9 bump sites share 64 mA, which is about 7.2 mA each.

Rules checked in CI
-------------------

The floorplan check holds the placed design and the flow's settings to these rules.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Slice outline
     - 104.976 x 181.98 um until RTL freeze, then sized from the measured cell area for 53% utilization, within one point
   * - Die
     - 508 x 421 um until RTL freeze, aspect ratio 1.15 to 1.25
   * - Channels
     - At most 12 um between the slices of a row, which hold no cells, and a central channel of 40 to 46 um between the rows
   * - Keep-out
     - 40 x 40 um in the north-east corner, with no instance and no shape on M1 to M7
   * - Slices
     - Inside the die, even slices in the south row in MX and odd slices in the north row in R0
   * - Macros
     - Banks 0 to 3 in MY, banks 4 to 7 and both left-feature macros in R0
   * - Slice pins
     - South edge, M3 and M5
   * - Top pins
     - Features, AXI4-Lite, clocks, resets and scan on the west edge. Lookup request and result on the south edge
   * - Routing layers
     - Slice signals M1 to M6, top signals M1 to M7, nothing but power on M8 and M9

What is still an estimate
-------------------------

The currents above are estimates, and so are the clock arrivals where they rest on the slice's global-route views. The cell areas are measured, and the outline was fixed from them at RTL freeze. Clock tree synthesis replaces the delays, the workload's power and IR analysis the currents, and the top's global route the track loads. Figures that rest on the SRAM's typical-only timing view stay estimates after that too.
