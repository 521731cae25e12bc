Jarrah-CORR interface
=====================

Jarrah-CORR takes one row of left and one row of right stereo features at a time, builds the row's correlation volume into one of two pyramid buffers, and answers lookups into a finished buffer with 36 interpolated samples a cycle. This document gives what is seen at the ports and registers of the top level `jarrah_corr`, fully enough to verify the block from it. The internal organisation is in the Jarrah-CORR specification.

Clocks and resets
-----------------

The block has two clocks. `core_clk` runs at 1.1 GHz (909 ps). `cfg_clk` runs at half that rate and is divided from `core_clk` outside the block, so its rising edges coincide with every other rising edge of `core_clk`. Every port is sampled on the rising edge of its clock.

Both resets are active low and asynchronous at the pins. Each is synchronized inside its own domain by three plain flip-flops, so both its assertion and its release act on a clock edge. Every ready and valid output of a domain is low while that domain is in reset.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect inside the block
     - Ports held idle
   * - `core_rst_n`
     - 16 `core_clk` cycles, with both clocks running
     - Both pyramid buffers become FREE, lookups in the request queue and in flight are dropped (Where requests meet gives the last result that still appears), stream framing and the halt after a stream error are cleared, the event counters return to zero. The registers on `cfg_clk` keep their values.
     - `left_feat_tready`, `right_feat_tready`, `lookup_req_ready` and `lookup_res_valid` fall after the third `core_clk` edge that samples `core_rst_n` low. The readies rise after the fifth edge that samples it high, so the sixth edge can take a transfer. `right_feat_tready` rises only after left pixel 63 of the first row has been accepted (Feature streams).
   * - `cfg_rst_n`
     - 8 `cfg_clk` cycles, with both clocks running
     - The registers on `cfg_clk` return to their reset values, and a pending AXI4-Lite transaction is dropped without a response. The row being built completes with the correlation shift it started with.
     - `axil_awready`, `axil_wready`, `axil_arready`, `axil_bvalid` and `axil_rvalid` fall after the third `cfg_clk` edge that samples `cfg_rst_n` low. The readies rise after the third edge that samples it high, so the fourth edge can take a transfer.

The lengths cover the synchronizer (three cycles), the reset's register stages to the slices (two `core_clk` cycles), and two `cfg_clk` cycles of margin. Asserting both resets together, or one inside the other, is allowed. After `core_rst_n` both feature sources must restart at the first beat of a row, and the lookup source must be reset with it. A transfer offered in the first cycle after the readies rise is accepted normally.

Ports
-----

.. list-table:: Top-level ports of `jarrah_corr`
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - `core_clk`
     - in
     - 1
     -
     - Core clock, 909 ps
   * - `cfg_clk`
     - in
     - 1
     -
     - Register clock, `core_clk` divided by 2
   * - `core_rst_n`
     - in
     - 1
     - async
     - Core reset, active low
   * - `cfg_rst_n`
     - in
     - 1
     - async
     - Register reset, active low
   * - `left_feat_tdata`
     - in
     - 128
     - core
     - Left feature beat, channel 16g+i in bits [8i+7:8i], signed INT8
   * - `left_feat_tvalid`, `left_feat_tlast`
     - in
     - 1 each
     - core
     - Beat valid, last beat of the row
   * - `left_feat_tready`
     - out
     - 1
     - core
     - Beat accepted
   * - `right_feat_tdata`, `right_feat_tvalid`, `right_feat_tlast`, `right_feat_tready`
     - as left
     - as left
     - core
     - Right feature stream, same format
   * - `lookup_req_valid`
     - in
     - 1
     - core
     - Request valid
   * - `lookup_req_data`
     - in
     - 32
     - core
     - Request word (below)
   * - `lookup_req_ready`
     - out
     - 1
     - core
     - Request accepted; driven from a register
   * - `lookup_res_valid`
     - out
     - 1
     - core
     - Result valid for one cycle; there is no ready
   * - `lookup_res_data`
     - out
     - 576
     - core
     - 36 samples (below)
   * - `lookup_res_column`, `lookup_res_tag`
     - out
     - 8 each
     - core
     - Column and tag of the request
   * - `axil_awaddr`, `axil_araddr`
     - in
     - 12 each
     - cfg
     - Byte addresses; bits [1:0] are ignored
   * - `axil_awvalid`, `axil_wvalid`, `axil_bready`, `axil_arvalid`, `axil_rready`
     - in
     - 1 each
     - cfg
     - AXI4-Lite handshakes
   * - `axil_wdata`, `axil_wstrb`
     - in
     - 32, 4
     - cfg
     - Write data and byte strobes
   * - `axil_awready`, `axil_wready`, `axil_bvalid`, `axil_arready`, `axil_rvalid`
     - out
     - 1 each
     - cfg
     - AXI4-Lite handshakes
   * - `axil_bresp`, `axil_rresp`
     - out
     - 2 each
     - cfg
     - OKAY (0) or SLVERR (2)
   * - `axil_rdata`
     - out
     - 32
     - cfg
     - Read data
   * - `scan_enable`, `test_mode`
     - in
     - 1 each
     -
     - Scan shift enable, test mode; both 0 in functional use
   * - `scan_in`, `scan_out`
     - in, out
     - 20 each
     -
     - Scan chains: 0 to 15 run through the slices (slice s has chains 2s and 2s+1) and then one top `core_clk` register each, 16 to 18 through the top's other `core_clk` registers, 19 through its `cfg_clk` registers

Feature streams
---------------

Each stream is AXI4-Stream without `tkeep`. A row is 256 pixels of 128 channels, sent pixel by pixel as 8 beats, so beat g of pixel x carries channels 16g to 16g+15 and a row is 2048 beats. `tlast` is set on beat 2047 and only there.

The two streams are independent. The block takes left pixels ahead of right pixels: right pixel r of a row is taken only after left pixel min(r + 63, 255) of the same row, and left pixel x of the next row only after right pixel x + 1 of the current row. A source must therefore never hold back one stream because the other is not ready, since that deadlocks at every row start. The left stream should be able to run at least 64 pixels ahead of the right stream.

The right stream is taken at the build's own pace. Right pixel r takes 8 n(r) + 2 cycles, with n(r) = min(8, ceil((256 - r) / 8)), so a full row takes 15,104 cycles when both sources offer a beat in every cycle and rows follow back to back. The port then accepts consecutive right beats n or n + 2 cycles apart, one gap in eight being the longer, where n is n(r) of the beat's own pixel or of the pixel before it. Where in the pixel the longer gap falls is free. The first row after an idle stream can take a few cycles more. A left source that offers pixel x only once right pixel x - 64 has been accepted, which is the 64-pixel lead counted across rows, gives 15,552 cycles a row. A new row starts only when its pyramid buffer is FREE.

A misplaced `tlast` on either stream is a framing error. A `tlast` on a beat other than 2047 is an early `tlast`, and beat 2047 without `tlast` is a missing `tlast`. The beat with the error is accepted, and from the next cycle on the block stops. Both `tready` outputs stay low and the matching bit of the ERROR register is set.

A row being built completes if its last right beat was accepted at least 15 cycles before the erroneous beat. A row whose last right beat is the erroneous beat (a missing `tlast` on the right), or has not been accepted, is abandoned and its buffer returns to FREE. For a last right beat accepted less than 15 cycles before the error either outcome is allowed, and STATUS shows which. The 15 cycles are the longest that a row's last beat can wait in the right port. In the row's tail it leaves one cycle after beat 2046, but a left-pixel write to the slices that starts while the broadcast waits for a right beat holds the next beat for 8 cycles, and a second write that starts 7 cycles later stretches the wait to 15.

Lookups are still served in order during the halt, so a request into an abandoned buffer waits at the head of the queue until `core_rst_n` and holds back every request behind it. Only `core_rst_n` ends the halt, after which both sources start again at the first beat of a row. We stop both streams on any error, because a stream that realigned on its own would pair left and right rows of different indices for good.

Lookups
-------

A request is a 32-bit word.

.. list-table:: Lookup request word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - column
     - Left pixel x, 0 to 255
   * - [19:8]
     - disparity
     - Signed, 4 fractional bits (-128.0 to 127.9375)
   * - [20]
     - buffer
     - Pyramid buffer to look up, 0 or 1
   * - [21]
     - release
     - Release the buffer after this lookup
   * - [23:22]
     - reserved
     - Ignored
   * - [31:24]
     - tag
     - Returned with the result

`lookup_req_ready` is a register that shows space in a two-entry request queue, and does not depend on the request offered. A request is accepted when `lookup_req_valid` and `lookup_req_ready` are both high at a rising edge of `core_clk` (edge 0). Requests leave the queue in order. The request at the head of the queue is dispatched when its buffer is READY and its slice (column mod 8) has had no lookup in the last three cycles. Otherwise it waits at the head and the requests behind it wait too.

A dispatched request's result appears on `lookup_res_*` for exactly one cycle, and is sampled by the consumer at edge 14 when the request was dispatched at edge 1. That is the latency of 14 cycles from the request's handshake when nothing waits. Results come out in request order, at most one a cycle, and the port has no ready. Requests in column order, one a cycle, into a READY buffer give one result every cycle with no gap.

A request with `release` set is looked up like any other, and its dispatch moves the buffer to DRAINING. No later request into that buffer is dispatched until a new row has been built into it. The buffer becomes FREE 8 cycles after the dispatch, when the release's own reads are done. Lookups and releases into a FREE, BUILDING or DRAINING buffer wait at the head of the queue, so a release can never free a buffer that is being built. Buffers must be released in the order in which their rows were built. A source that releases the newer buffer first and then asks for it again deadlocks, because the next row goes into the older buffer and the request that would release it waits behind the head.

.. list-table:: Lookup result data
   :header-rows: 1

   * - Bits
     - Content
   * - [144l + 16j + 15 : 144l + 16j]
     - Sample j (0 to 8) of level l (0 to 3), signed 16 bit

Level l holds 64 / 2^l entries E_l[0] to E_l[63 / 2^l] of the pixel's correlation pyramid, where E_0[d] is the scaled correlation at disparity d and E_{l+1}[i] = floor((E_l[2i] + E_l[2i + 1]) / 2). For a request with disparity D (in units of 1/16 pixel), level l uses the base index b = floor(D / 2^(4+l)) and the fraction f = D mod 2^(4+l). Sample j is at index i = b + j - 4 and equals E_l[i] + floor(f (E_l[i+1] - E_l[i]) / 2^(4+l)). An entry outside 0 to 63 / 2^l reads as 0, so disparities outside the row give zeros or a ramp toward zero rather than an error.

Correlation and scaling
-----------------------

For left pixel x and disparity d, the raw correlation is the sum over the 128 channels of left(x, c) times right(x - d, c), as signed integers, which needs 23 bits. A pair with x - d below 0 has a raw correlation of 0. The level-0 entry is the raw value shifted right arithmetically by the row's correlation shift s with rounding half up, (raw + 2^(s-1)) >> s for s above 0, and saturated to -32,768 to 32,767. The shift is taken from the CORR_SHIFT register when the row's first right beat is accepted, so changing it during a row affects the next row only.

Pyramid buffers
---------------

Rows are built alternately into buffer 0 and buffer 1: a row goes into buffer k mod 2, where k counts the rows started since `core_rst_n`. A row starts when its first right beat is accepted, and `right_feat_tready` stays low for that beat until the row's buffer is FREE. Each buffer is FREE, BUILDING, READY or DRAINING.

.. list-table:: Buffer states
   :header-rows: 1

   * - From
     - To
     - When
   * - FREE
     - BUILDING
     - The row's first right beat is accepted
   * - BUILDING
     - READY
     - Every slice has written the row's pyramid
   * - BUILDING
     - FREE
     - A framing error abandons the row
   * - READY
     - DRAINING
     - A request with `release` set is dispatched into it
   * - DRAINING
     - FREE
     - 8 cycles after that dispatch
   * - any
     - FREE
     - `core_rst_n`

Registers
---------

The registers sit on `cfg_clk` and are reached over AXI4-Lite with 32-bit accesses. Writes take effect at the edge at which both the address and the data have been accepted, and each field is written only where its byte strobe is set. Reads return the value at the edge of the read address handshake. An address outside the map returns SLVERR, and reads 0. A write to a read-only register is ignored and answered with OKAY. Bits outside a register's fields read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A43_0001
     - Block identifier and version
   * - 0x004
     - CONTROL
     - W
     - 0
     - [0] COUNTER_CLEAR: writing 1 clears the three event counters; reads 0
   * - 0x008
     - CORR_SHIFT
     - RW
     - 8
     - [3:0] correlation shift for rows that start after the write
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [1:0] buffer 0 state, [3:2] buffer 1 state (0 FREE, 1 BUILDING, 2 READY, 3 DRAINING), [4] HALTED after a framing error, [5] next buffer to build (a row abandoned by a framing error does not count)
   * - 0x010
     - ERROR
     - RW1C
     - 0
     - [0] left early `tlast`, [1] left missing `tlast`, [2] right early `tlast`, [3] right missing `tlast`
   * - 0x020
     - ROW_COUNT
     - RO
     - 0
     - Rows completed
   * - 0x024
     - LOOKUP_COUNT
     - RO
     - 0
     - Results delivered, each counted at the edge at which the consumer samples it
   * - 0x028
     - STALL_COUNT
     - RO
     - 0
     - Cycles in which the request at the head of the queue could not be dispatched

STATUS and the three counters are kept on `core_clk` and read directly over the timed path, so a read returns the value of the `core_clk` cycle that ends at the read's handshake edge. STALL_COUNT counts each stall cycle one cycle after it, from a registered copy of the dispatch check, so a stall in the cycle before the handshake edge shows in the next read. The counters wrap at 2^32 and return to 0 on `core_rst_n` or COUNTER_CLEAR, not on `cfg_rst_n`. A framing error whose beat is accepted at `core_clk` edge X sets its ERROR bit at the first `cfg_clk` edge after X. ERROR keeps its bits through `core_rst_n` and clears on `cfg_rst_n`.

Where requests meet
-------------------

.. list-table:: Outcome when two requests meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read of the same register at the same edge
     - The read returns the value before the write
   * - An ERROR bit set by the core in the cycle that a write of 1 clears it
     - The bit stays set
   * - An ERROR or STATUS bit changing while it is read
     - The read returns the value at the handshake edge, so a bit is seen in the read after the one that missed it
   * - COUNTER_CLEAR in the cycle of an event
     - The counter reads 0, the event is not counted
   * - A CORR_SHIFT write in the cycle that a row starts
     - The row uses the value from before the write
   * - A lookup into the buffer that is being built
     - It waits until the buffer is READY
   * - A release while lookups into the same buffer are in flight
     - The earlier lookups complete with the buffer's data, later ones wait for the buffer's next row
   * - Two requests for one slice within four cycles
     - The second waits at the head of the queue until four cycles after the first's dispatch
   * - `core_rst_n` while a lookup is in flight
     - A result due before `lookup_res_valid` falls with the reset still appears, and no later one does
   * - AW before W, W before AW, or both together
     - The write completes when both have been accepted; the order is free

Integration notes
-----------------

- The result port has no ready. The consumer must take one result in every cycle in which `lookup_res_valid` is high.
- The feature streams must be driven independently, with the left stream free to lead the right by 64 pixels or more.
- After `core_rst_n` the feature sources restart at a row boundary and the lookup source is reset with the block.
- Port budgets, the 455 ps of the result included, count from the mean clock arrival at the block's registers. The block's timing views carry its clock insertion delay, so the consumer's clock is balanced against them as for any hardened block.
- The power grid is fed on M9 through bumps at a 50 um pitch for each rail. The static IR-drop budget of 3% per rail is split 1.0% inside a slice and 2.0% at the top.
