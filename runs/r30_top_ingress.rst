R63: the ingress repair, hold margin at the request inputs, and a clean build of both levels
=============================================================================================

R63 is the first build of both levels from synthesis in an empty build folder on a new machine, with the ingress repair in the RTL and the top's flow changed for R62's misses. The slice's rebuild passes its own sign-off run. The top's layout reached the detailed route, which stops in its fifth pass with the router's own exception, twice, so no routed top of the current RTL came out of it, and the top's sign-off runs were not made.

The ingress repair
------------------

The row sequencer marks a row streamed when its last right beat leaves the ingress FIFO, and a framing error abandons every BUILDING row that is not streamed. The FIFO carried the sequencer's next buffer with every right beat, which toggles at the row's first beat, so beats 1 to 2047 of a row named the next row's buffer. A framing error between a row's last right beat and its READY edge then abandoned the finished row, and a row whose first right beat came before the previous row's last beat had gone out was marked streamed by that beat and stayed BUILDING after an error of its own. The ingress now latches the buffer when a row's first right beat is accepted and pushes it with every beat of the row, and takes the correlation shift into one register at that beat (commits 620631d and 6267cd3). The trunks and slices read both fields only with a row's first beat, so the volume does not change. The testbench's new run `+test=framing_tail` puts framing errors 1 and 19 cycles after a row's last right beat and in a row that started before the previous row's last beat was broadcast, and fails on the earlier ingress:

::

  BENCH FAIL core edge 16081: STATUS at edge 15878 reads buffer 0 FREE, buffer 1 FREE, halted 1: 2 cycles after the left early tlast and 3 after row 0's right beat 2047
  BENCH FAIL core edge 16117: register 0x020 reads 0x00000000, expected 0x00000001 under mask 0xffffffff
  BENCH FAIL core edge 17117: 39 lookups still without a result after 1000 cycles
  BENCH FAIL core edge 50481: STATUS at edge 50278 reads buffer 0 FREE, buffer 1 BUILDING, halted 1: 2 cycles after the right early tlast and 16 after row 0's right beat 2047
  BENCH FAIL core edge 82917: STATUS at edge 82874 reads buffer 0 READY, buffer 1 BUILDING, halted 1: 2 cycles after the right missing tlast and 15310 after row 0's right beat 2047
  BENCH FAIL 13 errors in test framing_tail

On the repaired ingress the run passes, with buffer 0 READY 27 to 29 cycles after its last right beat. The interface leaves the outcome free where a row's last right beat was accepted less than 15 cycles before the error, and the run's trials at 1 cycle and at 12 to 19 cycles check this design's outcome there: the beat is forwarded in the cycle after it is accepted when no left-pixel write is pending.

Flow changes
------------

- The registers behind `lookup_req_valid` and `lookup_req_data` get 80 ps more hold uncertainty in the global route stage's hold repair (TOP_HOLD_PORTS, TOP_HOLD_PORT_MARGIN). On R61 and R62 they hung on late leaves of the central channel's tree and missed hold by 54 ps at FF after the repair on the estimate had left them at its 20 ps margin.
- The shift constraints hold both reset pins inactive, as the tester does while the chains shift. With `scan_enable` at 1 no flop captures its D pin, but the scan flop's Liberty keeps the D pin's hold check, and from `cfg_rst_n` into its synchronizer that check missed by 82.3 ps at SS on R62.
- The flow's functional constraints keep one cycle from `scan_in` to the slices' `scan_in` pins instead of the scan ports' ten, since sign-off times those pins' setup in functional mode (R62: -37.0 ps from `scan_in[12]` into `u_slice_6`).
- TOP_CLOCK_LATENESS is R61's figures moved by R62's remainders (strip -87, notch -18, gates 11, channel 41, slices -23, cfg 9 ps).
- The slice's sign-off run starts once its GDS is written, at six jobs.

The first ingress change pushed the shift with every beat too, latched like the buffer. Its mutants failed: the latched shift of beats 1 to 2047 reaches nothing, since the trunks and slices read the shift only with a row's first beat, and two mutants of it survived every run (25 of 30 caught against at least 26). The shift now sits in one register loaded at the row's first beat (commit 6267cd3), and the check gives the six survivors of runs/r16_top_mutants.rst again: 26 of 30 and 18 of 20.

How the build ran
-----------------

- The slice: synthesis at 16:18, its global route again from 16:29 after the global route script changed, so that every checksum in the folder is the make's own, detailed route from 16:33 to 18:33 (eight passes at 8 threads: 12,343, 2,432, 2,062, 127, 3, 1, 1 and 0 markers, as in R54), ECO, final stage, views and GDS by 18:45. Its sign-off run at six jobs took 26 minutes and ends `SIGNOFF PASS corr_slice: 29 passed`, with R54's figures to the last digit (runs/logs/r63_slice_signoff.txt). The project's checks on the routed slice: floorplan 12 of 12, four-state reset, scan flush of both chains and SLVT share (4.9%) pass, and the clock-tree script fails as on R54 (insertion 332 ps, clock slew 100.5 ps).
- The top's function run (lock, design, bench, coverage and mutants) ran at commit 6267cd3 on its own (runs/logs/r63_top_function.txt), and a local run of the landing check on a clean clone with an empty HOME passed 9 of 9 on that commit.
- A first build of the top, on the first ingress change, was meant to be stopped during its clock tree stage at 16:58. The stop did not take: its make ran on through the clock tree and the global route and started its detailed route at 17:34, and when that make was stopped at 18:04 its router ran on as an orphan on 11 threads until 19:22, beside everything below, and wrote its reports, its log and its database into the build folder.
- The top from commit 6267cd3 started at 18:04: synthesis 21,584 cells, placement -10.3 ps, clock tree (registers 591 to 656 ps at SS), global route from 18:51 to 19:16. Its detailed route started at 19:16 on 14 threads and shared its log file with the orphan's. It passed 18,191, 3,294, 2,494 and 100 markers, and at 20:30 the router exited in the fifth pass. The make then deleted the database, and the log, written over by both routers, held no error line. The same route, started again at 20:30 from the same global route, repeated the first pass's 18,191 markers and the next three passes' counts exactly, and stopped at 90% of the fifth pass with the router's own exception, so the fault is the router's and repeats:

  ::

    [INFO DRT-0199]   Number of violations = 100.
        Completing 90% with 36 violations.
    Error: detail_route.tcl, 77 vector<bool>::_M_fill_insert
    make: *** [Makefile:388: build/jarrah_corr/5_2_route.odb] Error 1

  Line 77 is the `detailed_route` command. A route that ends after its fourth pass (TOP_ROUTE_PASSES 3) would leave the 100 markers of that pass to the routing check.

Global route of the top
-----------------------

::

  hold margin: 80 ps more at 79 registers behind lookup_req_valid lookup_req_data*
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 170 hold buffers.
  clock pads: strip by 140.2 ps in 5 cells, for 128.0 ps
  clock pads: notch by 56.9 ps in 3 cells, for 59.0 ps
  clock pads: gated by 38.3 ps in 2 cells, for 30.0 ps
  clock pads: channel by 0.0 ps in 0 cells, for 0.0 ps
  clock pads: slices by 59.5 ps in 3 cells, for 64.0 ps
  clock pads: cfg by 38.2 ps in 2 cells, for 32.0 ps

The global route has no gcell over capacity (1.093 million um of wire). The hold repair's worst endpoint within its margin is `lookup_disparity[8]_reg/SI` at -59.3 ps against the 80 ps more that it was given, so about +21 ps against the clock's own uncertainty. The last setup repair on the routes took 9 endpoints from -9.6 ps to none, and the stage ends at +37.1 ps setup and -37.1 ps hold on its global routes after the pads, since the pads go in after the hold repair (R61: -54.8 ps).

==========================  ====================  ====================
Figure                      R62 (before)          R63
==========================  ====================  ====================
top cells at synthesis      21,445                21,584
global route overflow       0                     0
setup on the global routes  (not recorded)        +37.1 ps
first detailed pass         16,209 markers        18,191 markers
detailed route              clean, 8 passes       exception in pass 5
==========================  ====================  ====================

What was not run
----------------

The top's ECO, final stage and GDS, both sign-off runs of the top (every layout check and the DRC deck), the project's checks on the routed top and flat timing were prepared but not run, because no routed top came out. Nothing of the orphaned route is used, since it was on the abandoned first ingress change. The integration notes' bound on the offset of the `core_clk` and `cfg_clk` pins needs the timing of a routed top, and flat timing now reports the worst slack between the two clocks for it.
