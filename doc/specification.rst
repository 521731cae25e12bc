Jarrah-CORR specification
=========================

Jarrah-CORR builds the correlation volume of one stereo feature row and serves the update network's lookups into its four-level pyramid. It closes on ASAP7 at 1.1 GHz with the 256x64 SRAM (`fakeram_256x64`), after the 256x128 part was withdrawn. The design is one top level, `jarrah_corr`, and one hardened partition, `corr_slice`, which is placed eight times (`u_slice_0` to `u_slice_7`). Slice s owns the left pixels x with x mod 8 = s, which it holds as local pixels p = x div 8 (0 to 31).

What the ports and registers do is given in the Jarrah-CORR interface document. This document gives how the block does it, and the figures that the floorplan and clocking follow from.

Data flow
---------

The left stream is written into each slice's left-feature store, one pixel (8 beats) at a time in a burst to the owning slice. The right stream is broadcast beat by beat to all eight slices. Each slice multiplies the broadcast beat with the left features of its active pixels, adds up dot products over the 8 beats of a right pixel, scales each finished dot product to a 16-bit level-0 entry, pools entries into levels 1 to 3, and writes the pyramid words into the buffer being built. A lookup is dispatched by column to one slice, which reads one level a cycle from the other buffer, aligns the window, interpolates nine samples a level, and returns a 576-bit result. The top ORs the slices' results together and registers them to the south pins.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - `reset_sync` (two instances)
     - own domain
     - Three plain flip-flops; a test-mode bypass selects the pin in test mode
   * - `axil_regs`
     - `cfg_clk`
     - AXI4-Lite slave and registers; reads the core's counters and status over the timed path
   * - `feat_ingress`
     - `core_clk`
     - Skid registers on both streams, beat and pixel counters, `tlast` checking, the left-pixel assembly buffer
   * - `row_sequencer`
     - `core_clk`
     - Buffer states, the right-beat cadence, left bursts, per-slice work counters, build done from all slices, halt
   * - `lookup_dispatch`
     - `core_clk`
     - Two-entry request queue, slice busy counters, buffer check and release at the queue head, dispatch pipeline
   * - `result_collect`
     - `core_clk`
     - Column OR registers, transfer register, result output registers
   * - `event_counters`
     - `core_clk`
     - ROW_COUNT, LOOKUP_COUNT, STALL_COUNT

Slice interface
---------------

Every slice input is registered on the slice side as it enters, and every slice output comes from a slice register. The top drives the broadcast, burst, build and reset inputs straight from registers. The lookup inputs come from the head of the request queue through the dispatch check, which is a few gates on registered state. The slice's constraints give 60% of the period to the top.

.. list-table:: `corr_slice` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `core_clk`, `core_rst_n`
     - in
     - 1 each
     - Clock; reset, synchronous and active low, already synchronized by the top
   * - `slice_index`
     - in
     - 3
     - Constant s, tied at the top
   * - `bcast_valid`
     - in
     - 1
     - A right beat is broadcast in this cycle
   * - `bcast_pixel`, `bcast_beat`
     - in
     - 8, 3
     - Right pixel r and beat g of the beat
   * - `bcast_data`
     - in
     - 128
     - Channels 16g to 16g+15 of right pixel r
   * - `build_start`
     - in
     - 1
     - With `bcast_valid`: this is the row's first beat (r = 0, g = 0)
   * - `build_buffer`
     - in
     - 1
     - With `build_start`: the buffer the row is built into
   * - `cfg_shift`
     - in
     - 4
     - With `build_start`: the row's correlation shift
   * - `build_done`
     - out
     - 1
     - One-cycle pulse: every word of the row's pyramid for this slice is written
   * - `left_wr_valid`
     - in
     - 1
     - A left beat is written in this cycle; a burst is 8 consecutive cycles, beats 0 to 7
   * - `left_wr_pixel`, `left_wr_beat`
     - in
     - 5, 3
     - Local pixel p and beat g
   * - `left_wr_data`
     - in
     - 128
     - Channels 16g to 16g+15 of left pixel 8p + s
   * - `lookup_valid`
     - in
     - 1
     - A lookup for this slice
   * - `lookup_pixel`, `lookup_disparity`, `lookup_buffer`
     - in
     - 5, 12, 1
     - Local pixel, disparity (signed, 4 fractional bits), buffer
   * - `result_data`
     - out
     - 576
     - The lookup's result in the cycle after slice edge 10, zero in every other cycle
   * - `scan_enable`, `scan_mode`
     - in
     - 1 each
     - Scan shift enable, test mode
   * - `scan_in`, `scan_out`
     - in, out
     - 2 each
     - Two scan chains

When `lookup_valid` is sampled by the slice's input register at slice edge 1, `result_data` holds the result during the cycle that follows slice edge 10, nine cycles later. The top keeps the column, tag and valid of each lookup in a delay line, because the slice returns data only. The slice accepts at most one lookup in any four cycles, and the top guarantees that.

Row build
---------

Right pixel r pairs with left pixels x = r to r + 63, at disparity d = x - r. Slice s has k_s(r) active pixels for right pixel r, the number of x in r to min(r + 63, 255) with x mod 8 = s, which is 8 for r up to 192 and falls in the row's tail. The row sequencer broadcasts beat g of right pixel r at cycle g n(r) of the pixel's slot of 8 n(r) + 2 cycles, where n(r) = min(8, ceil((256 - r) / 8)) is the largest k_s(r) over the slices. A row therefore takes 193 x 66 + 63 x 2 + 8 x 280 = 15,104 cycles when the sources keep up, against the specification's 16,384.

A slice handles one broadcast beat in k_s(r) cycles, one active pixel a cycle: it reads 16 channels of that pixel's beat g from both left-feature macros at address 8p + g, multiplies them with the beat in 16 MAC lanes, adds the 16 products in a tree and adds the sum into the pixel's 23-bit accumulator (beat 0 loads it). After beat 7 the accumulator holds the pixel's raw correlation at d = x - r. A slice holds up to two broadcast beats that it has not started yet, and an assertion fires if a third would be needed.

A left burst writes one left pixel into the slice's store in 8 consecutive cycles, and takes the store's port from beat processing while it lasts. The top keeps a work counter for each slice, in cycles of store use that the slice still owes: each cycle it falls by one if above zero, a broadcast beat adds k_s(r), and each burst beat adds one. Because the broadcast and the left bursts reach every slice through pipelines of the same depth, the counter equals the slice's own backlog. The sequencer issues a burst to slice s only when:

- the slice's work counter is zero (no backlog);
- the burst's trunk is free (there are two trunks, one for the slices of each floorplan row, so two bursts can run at once);
- the current right pixel has n(r) = 8, or the broadcast is idle; after a burst issued while the broadcast is idle, the next right beat is held until that burst has ended;
- for a pixel of the current row, nothing else; for next-row pixel x, right pixel x + 1 of the current row has been broadcast in full.

The current right pixel is the one whose beat goes out in this cycle, or else the last one sent. The broadcast is idle when the cadence allows the next right beat but it cannot go, because no right beat is waiting, its left pixel is not written yet, or no row is pending. The gaps between beats inside a pixel slot do not count as idle, since holding a beat there would lengthen the row.

Right pixel r of a row is broadcast only after left pixel min(r + 63, 255) of that row has been written in full. With these rules a burst in a full pixel slot makes the slice at most 8 cycles late, and two spare cycles a pixel bring it back within four pixels, so the two-beat buffer is enough. Next-row pixels 0 to 192 are written during the current row, and pixels 193 to 255 in the first 64 right pixels of their own row, long before right pixel 130 needs pixel 193.

Left pixel x goes to slice x mod 8. Even slices sit in the south row of the floorplan and odd slices in the north row, so consecutive pixels alternate between the two trunks and two bursts can overlap.

Pairs with r below 0 have no right beat. Their entries are zero and are written by the slice at the row start, without MAC work, for its pixels with x below 63.

Scaling, pooling and the bank layout
------------------------------------

Each raw correlation is scaled to a level-0 entry by the row's shift, rounded half up and saturated to 16 bits. The slice keeps one shift for each buffer, loaded at `build_start`, so the tail of a row is still scaled with its own shift after the next row has started.

Entries of one left pixel arrive in falling disparity order (d = 63 first). Eight pooler contexts, one for each active pixel (context p mod 8), average pairs on the fly into levels 1, 2 and 3 (32, 16 and 8 entries) as floor((a + b) / 2), and pack four entries into each 64-bit word, entry i of a level in bits [16 (i mod 4) + 15 : 16 (i mod 4)] of word i div 4. A pixel's pyramid is 30 words.

The eight 256x64 banks of a slice form two groups of four: banks 0 to 3 hold buffer 0 and banks 4 to 7 hold buffer 1. Word w of level l of pixel p lies in bank w mod 4 of its group, at address 8p + offset(l) + w div 4, with offsets 0, 4, 6 and 7 for levels 0 to 3 (level 3 uses banks 0 and 1 only). A 10-entry window covers at most four consecutive words, which lie in four different banks, so one level is read in one cycle.

The bank controller gives reads priority and holds writes in an eight-entry queue, sized for a pixel that reaches d = 0 and completes a word of every level. Note that the pooler takes one stage a level, so those four words arrive in four consecutive cycles, and the queue never holds more than five words, and slot 7 is never loaded, with any traffic at the ports (run R18). Since a build only starts into a FREE buffer and lookups only read a READY or DRAINING one, reads and writes always fall in different groups. An assertion fires if a read and a write ever meet on one bank, or if the write queue would overflow.

A slice pulses `build_done` once every word of its part of the row is in the banks. The top marks the buffer READY after all eight slices have pulsed. After a framing error the row sequencer ignores `build_done` for an abandoned row, because its buffer is already FREE and only a BUILDING buffer can become READY. The slices finish the abandoned row's tail on their own, and that does no harm, since no lookup is dispatched into a FREE buffer and the next row starts only after `core_rst_n`.

Lookup pipeline
---------------

.. list-table:: Lookup pipeline (edge 0 is the request's handshake)
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - Request queue entry (handshake)
     - Top, central channel
   * - 1
     - Dispatch register at the slice input (buffer READY, slice free)
     - Slice
   * - 2
     - Level-0 bank addresses and enables registered
     - Slice
   * - 3
     - Banks sample the address
     - Slice
   * - 4
     - Read data register
     - Slice
   * - 5
     - Window aligned (10 entries, zero outside the level) and the nine differences formed
     - Slice
   * - 6
     - Interpolator product register (multiply only)
     - Slice
   * - 7
     - Level-0 samples; levels 1, 2 and 3 follow at edges 8, 9 and 10
     - Slice
   * - 10
     - Slice result register (576 bits)
     - Slice, south edge
   * - 11
     - Column OR register (the column's two slices)
     - Top, central channel
   * - 12
     - Transfer register (OR of the four columns)
     - Top, central channel
   * - 13
     - Result output register
     - Top, south pins

The consumer samples the result at edge 14, which meets the 14-cycle limit. Both the transfer register at edge 12 and the output register at edge 13 sit on the balanced clock tree, and the output budget counts from the registers' mean clock arrival. For level l, the base index is the disparity shifted right arithmetically by 4 + l bits, and the fraction is the disparity's low 4 + l bits. The nine differences E[i+1] - E[i] are 17 bits wide, the products 17 x 7 bits.

Buffers and release
-------------------

The row sequencer holds the two buffer states. A request's buffer is checked at the head of the request queue. A request with `release` set moves its buffer to DRAINING when it is dispatched, and a delay line of 8 cycles then moves it to FREE. Because requests are dispatched in order and none is dispatched into a DRAINING buffer, the release's own level-3 read at edge 6 is the last read of that buffer. The buffer is FREE from edge 9, and a new row's first write reaches the banks several cycles after its first beat is accepted, so the reads and the new row's writes never overlap.

Clocks and resets
-----------------

`core_clk` is 909 ps and `cfg_clk` 1818 ps, generated from it by an outside divider and timed together with it. Configuration crosses to the core over timed paths: the correlation shift is sampled at each row start, and COUNTER_CLEAR is a level held for one `cfg_clk` cycle, so the counters clear twice. Core events that set ERROR bits are held for exactly two `core_clk` cycles, so that exactly one `cfg_clk` edge sees each. Counters and STATUS stay on `core_clk` and are read directly.

Each reset pin goes through a `reset_sync` of three plain flip-flops in its own domain. The first two resolve metastability on both edges of the reset, and the third drives the domain's synchronous resets, so the reset's assertion reaches every flip-flop on a clock edge. The core reset reaches the slices through one top register and the slice's own input register. The top's own core logic takes the reset through two matching registers, so the top and the slices enter and leave reset in the same cycle. In test mode each `reset_sync` passes its pin straight through, so scan capture controls the reset. The slice's own input register is bypassed too (`scan_mode`), while the top keeps its two core reset registers, so in test mode the slices leave reset one `core_clk` cycle before the top's core logic. The bench's test-mode run covers this case.

Every flip-flop has a synchronous reset or none. Control state is reset and wide data registers are not. Wide registers that load only on an enable use the `clock_gate` wrapper, which is mapped to the kit's ICGx1 cell with the test enable tied to `scan_enable`.

Scan
----

Plain flip-flops are replaced by scan flip-flops after synthesis, and chains are stitched by location, one clock domain a chain. Once the clock tree is built, each chain is reordered so that it visits each clock leaf once, which keeps the shift path's hold repair small. Each slice has two chains. The top feeds them from `scan_in[2s+1:2s]`, and each of them then passes through exactly one of the top's own `core_clk` registers, the one nearest the west scan pins, which drives `scan_out[2s+1:2s]`. A slice's last flop would otherwise drive its port across the die, up to 650 um, and no functional output budget covers that wire. The wire now ends on the register's scan input, which scan test alone uses. The top's other `core_clk` registers form chains 16 to 18 and its `cfg_clk` registers chain 19. No chain ends on a synchronizer's first stage.

Size
----

The plan estimated 26,000 cells for a slice and 14,000 for the top. The first syntheses came out well above both, so the planned sizes are corrected to the counts below, with the function unchanged. The same figures size the floorplan at RTL freeze.

.. list-table:: Cell counts at synthesis (flow/synth.tcl, commit 66275dd, run R3 in runs/)
   :header-rows: 1

   * - Level
     - Plan
     - Cells
     - Flip-flops
     - Clock gates
     - SLVT
   * - `corr_slice`
     - 26,000
     - 34,010
     - 6,578
     - 67
     - 9.1%
   * - `jarrah_corr` (slices as black boxes)
     - 14,000
     - 20,904
     - 7,327
     - 20
     - 14.0%

In the slice, most of the excess is flip-flops: eight pooler contexts of four levels, the eight-entry write queue, the beat buffer, the two-stage adder tree and the 576-bit result register. In the top, the result path alone holds 3,456 flip-flops (four column registers, the transfer register and the output register) and the two left-pixel buffers 2,048. About 3,400 of the top's cells are inverters on the outputs of the kit's flip-flops, which have only an inverted output. The design is about 34,010 x 8 + 20,904 = 293,000 cells in all, against 222,000 planned, and both levels stay under the limits locked for sign-off (52,000 and 28,000).

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that fixes the outline below, and the cell counts above are its synthesis. Later RTL changes need a reason from a report, a review finding or a failing test, and each is recorded in runs/ with the line that asked for it. The outline follows from two rules of the requirements: a slice starts placement at 53% utilization (synthesized cells and macros over the core), and the plain channels at the top are at most 12 um wide. The derivation is in the floorplan document (Slice outline, Top level).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
     - Rule
   * - `corr_slice`
     - 113.238 um
     - 196.83 um
     - 22,289 um²
     - 53.0% at the start of placement
   * - `jarrah_corr`
     - 540.756 um
     - 450.9 um
     - 243,827 um²
     - channels of 11.90 um between slices and 11.97 um between the rows, 1.20:1

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Reason
   * - `result_collect`
     - The west and east pairs of columns are ORed into two kept nets before the transfer register, so that each pair is combined beside its column registers.
     - Global route of R15: synthesis had made one four-input OR per bit beside the output registers, and 1,728 collection nets crossed the south strip where the plan counts 576 (design review, DR-10).
   * - `row_sequencer`, `lookup_dispatch`, `two_entry_fifo`
     - The assertions start once a reset has been seen. Synthesis ignores them, and the slice's netlist does not change.
     - Sign-off gate simulation of R16: from all ones, the synchronized reset reads released at time 0 and the assertions fired before the reset acted.
   * - `jarrah_corr`
     - A relay register on each slice's `build_done` before the row sequencer. A buffer becomes READY one cycle later; the row's 15,104 cycles of broadcast do not change.
     - Global route of R31: `u_slice_7/build_done` into `u_row_sequencer.build_done_q[7]_reg` in the west notch missed setup by 330.3 ps at SS.
   * - `event_counters`
     - STALL_COUNT counts a registered copy of the stall, one cycle later. COUNTER_CLEAR clears the copy too, so a clear still wins over a stall in its cycle (interface, Registers).
     - Global route of R31: the counter's increment after the dispatch check (`stall_count[22]_reg/D`) missed setup by 272.5 ps at SS, and 30 of the 200 worst endpoints were the counter's.
   * - `lookup_dispatch`, `two_entry_fifo`
     - Tried in R33 and taken out again: each slice took its pixel, disparity and buffer from its own copy of the head's fields, loaded only with a request for that slice. The RTL is back as it was before R33.
     - Global route of R31: `u_slice_1/lookup_pixel[3]` missed setup by 291.1 ps at SS. With the copies the long path moved ahead of them: on R33's global routes the copies' inputs missed by up to 356.8 ps (from `lookup_req_valid` through the queue's load), and R33's global route left 4,094 gcells over capacity against R31's 1,360, with the north row's copies, placed in the middle channel, among the nets of its congested gcells (runs/r17_top_r33.rst).
   * - `result_collect`
     - Tried in R43 and taken out again: two half registers at edge 11 in place of the four column registers, each ORing its four slices as a chain in the order in which they stand along the central channel. The RTL is back as it was.
     - Review of the central-channel floorplan (design review, FR-1): with column pairs, every result bit also runs 52 um along the channel between its column's two slices. On the global routes the chains did worse than the column pairs (236 gcells over capacity against 8, and 1.33 against 1.18 million um of wire, runs R43 and R42).

   * - `feat_ingress`
     - Each right beat carries its own row's pyramid buffer into the right FIFO, latched when the row's first right beat is accepted, in place of the row sequencer's next buffer. The correlation shift is no longer pushed with every beat. One register takes CORR_SHIFT when a row's first right beat is accepted and gives it to the trunks with that beat.
     - The top-level testbench's framing-tail run (`+test=framing_tail`) fails on the earlier ingress with 13 errors. The row sequencer marks a row streamed at its last right beat by that beat's buffer, which was already the next row's, so a framing error between a row's last right beat and its READY edge abandoned the finished row, and a row whose first right beat was accepted before the previous row's last beat was broadcast stayed BUILDING after a framing error of its own.

The top synthesized to 21,636 cells after the first change (16.5% SLVT), 732 more than at the freeze. After the second it synthesizes to 21,444 cells (16.5% SLVT), although no synthesized logic changed. We have not traced the 192 cells. With the relay register and the registered stall (R35) it synthesized to 21,445 cells with 7,336 flip-flops (16.6% SLVT), and with the ingress's latched buffer and shift it synthesizes to 21,584 cells with 7,333 flip-flops (16.3% SLVT).

