R66: the routed top of the repaired ingress, its detailed route finished in a second router session
=====================================================================================================

R66 takes R64's layout (the flow of commit a8906c8 on R63's global route and slice) from the ECO stage through two new stages: a sizing of setup paths on the routed database, and a second router session that finishes the detailed route, which the first session ends after its fourth pass. It then runs the final stage, the GDS and one full sign-off run of the top, with the DRC deck and the gate simulation, and the project's checks and flat timing.

The flow at main
----------------

R65's crossing repeaters (commits aa2e62f and 2e20af2) had reached only the global route, where setup fell to -14.9 ps on the flow's estimate against R63's +37.1 ps, and the detailed route of that layout would not have ended with its sign-off within a session. The top's flow at main is therefore R64's again: flow/common.tcl, flow/place.tcl, flow/global_route.tcl, flow/floorplan_top.tcl, flow/relay_buffers.tcl and the Makefile's placement and global route recipes are those of commit a8906c8, byte for byte, so that every stage's checksum of R64's build holds and make rebuilds no stage of either level before the new ones. The crossing repeaters are kept outside the build as flow/retired/crossing_repeaters.patch, which applies at commit a8906c8 and at the commit that added it.

The slice's final stage reads its input through the new SOURCE setting of flow/final.tcl, so make ran the slice's final stage and its two views again: the database, DEF, netlist and views came out byte for byte as R63's, and only the SPEF's header changed. The slice's GDS of R63, which its sign-off run judged, was kept: since only its DEF's file date had moved, not its content, the GDS's file date was set after the DEF's by hand in the build folder, so that make did not stream it again.

Routed sizing
-------------

R64's sign-off missed setup by 49.9 ps at SS on six endpoints, from the channel trunk's left-pixel registers into `u_slice_6/left_wr_data`. The worst path's long stage was a BUFx2 (place12594) driving 45.6 fF with 209 ps of slew and 214 ps of delay. The flow's own extraction gave the same worst slack as sign-off, to the picosecond, so the new stage flow/route_size.tcl repairs on it: on the ECO stage's database, repair_timing may only size cells up or exchange them for their SLVT twins (no buffering, no pin swaps, no cloning, no removal, no sizing down), the hold cells keep their masters, and a resized cell on a path that then misses hold at FF goes back. It took the worst slack from -49.9 to -25.8 ps on the flow's timer, by 23 resizes of 11 cells, the worst path now ending at `lookup_req_ready`, whose budget the flow counts from a different register than sign-off does. A first try that let the repair size the hold cells too swapped two HB4xp67 for BUFx4 and reached -10.7 ps; the stage keeps them.

The legalizer moves only the resized cells, every other cell locked. The sizes, places and orientations go to a clean copy of the routed database, in which the resized cells' nets (21) lose their wires, and that copy is the stage's output. In the first version both steps were one session with a router session after them: with the global router's incremental mode on for the resizes, the detailed router took every net's guides as work and counted 372,479 markers a tenth into its first pass and 1.2 million at a fifth, so it was stopped. The second version put the cells on the copy with the orientation set after the place, and odb then moves the origin of a flipped cell by a row: two of the resized buffers (place12594 and place12631) landed a row off, overlapping their neighbours, which the final stage's placement check found (DPL-0033) after the route had ended with no marker. The stage now sets the orientation first and compares each copied cell's place and orientation with the timer's copy.

The second router session
-------------------------

flow/route_repair.tcl reads the sized database and runs the router's passes from the first until no marker is left, with 14 threads. The router reads the routed nets' wires and draws from their guides only the nets that have none. A second router session on R64's route had stopped with DRT-1231 at `u_result_collect.transfer_result[523]_reg/SE` (commit b3283ce). A trial that drew that pin's scan-enable net again from its guides passed the router's pin access and ran 30% into its first pass with 57 markers before it was stopped for the sized run, and the first sized session then stopped at 80% of its first pass with DRT-1231 at `transfer_result[267]_reg/SE`. A standalone pin_access on the sized database found a preferred access point for every one of its 114,396 signal pins, so the fault shows only in a routing session with the wires in place, and the pins that it names so far are all scan enables of the transfer registers. The session therefore draws anew all 56 scan-enable nets of the 576 transfer registers (TOP_ACCESS_PINS).

The session with the stage as committed (commit 5c3e37e, 14 threads) ran from 17:14 to 18:09, 3,320 s, and ended with no marker after eight passes:

::

  pass      1      2      3      4      5      6      7      8
  markers   1,540  219    107    62     7      2      2      0

The first three passes take about 21 minutes each, since the router visits every clip of the die in them; the later ones only the clips with markers. The fifth pass, where the first session's exception came on R63's route, ran through. The session before it, on the sized copy with the two misplaced buffers, at 10 threads, took 4,321 s for 1,541, 220, 108, 77, 6, 5, 2, 2 and 0 markers.

The final stage fills the rows, extracts and reports: the registers stand at 642.9 to 721.1 ps at SS (mean 679.7 ps) and 357.7 to 436.9 ps at FF, as in R64, and the flow's worst setup slack is -25.9 ps, at `lookup_req_ready`, where the flow's session counts the output budget from another register than sign-off does: on R64 the flow read this path 31.0 ps worse than sign-off's output budget (-32.4 against -1.4 ps).

Sign-off
--------

One sign-off run of the top with every check, from the project's root with `--record` at 14 jobs, started at 18:14 (runs/logs/r66_top_signoff.txt). It ends:

::

  SIGNOFF OPEN jarrah_corr (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Against R64:

- Routing passes 6 of 6 items and LVS 7 of 7: the route's 100 markers and LVS's 10 shorts are gone, and so are the pending rows that listed them.
- Setup misses by 20.5 ps at SS on 3 endpoints (R64: 49.9 ps on 6), from `g_trunk[0].u_trunk.slice_left_data[51]_reg` into `u_slice_6/left_wr_data[51]`, within R62's 37.0 ps. `lookup_req_ready` meets its output budget (R64: -1.4 ps), and every other port budget and the port skew are met.
- Hold misses as in R64: -10.1 ps at SS and -4.7 ps at TT from `error_event[3]_reg` into `u_axil_regs.error_q[3]_reg`, and -12.3 ps at FF on 22 endpoints from `corr_shift[3]_reg` into the trunks' `cfg_shift` registers, paths from one clock to the other.
- Slew: 213 pins over the limit at SS (R64: 215), the result path's crossings of the south row; one clock pin at 63.8 ps at TT, as in R64.
- IR drop: 2.39% on VDD at `clkbuf_5_14_0_core_clk_channel`, as in R64.
- The bench (15 of 15), coverage, mutants and the gate simulation (22 of 22, the top's synthesized and final netlists, from three random starts and from all ones) pass. The gate simulation had passed on R64's netlist in a run of its own earlier the same day (389 s), its first on a central-channel top.
- The DRC deck passes 3 of 3 items in 4,053 s, its first judgement of a central-channel top to the end. It ran on 506 of the die's 2,530 windows of 10 um, as sign-off does on a die of this size, and the 283,994 markers that it found lie in 16 rules that stock blocks break too, which are not judged. R64's deck runs, at 5 and 6 jobs beside other runs, were stopped before their end.

Every item that fails is on the pending list, so the run ends OPEN: the top is not signed off. The levels check passes on the slice's R63 run, which judged the same GDS.

The run wrote the top's figures to runs/signoff.csv.

Project checks and flat timing
------------------------------

On R66's final database the floorplan check passes 14 of 14, the SLVT share is 9.3% (3,540 of 38,234 cells), and the scan flush shifts all 20 chains and 59,957 scan flops. The clock-tree script fails as on R64: `core_clk` insertion 691 to 774 ps at SS with 84 ps of skew, and clock slew up to 178.6 ps at SS on 387 pins. Flat timing over the top and all eight slices, extracted, with four sessions at a time (1,142 s, runs/logs/r66_flat_timing.txt):

::

  mode   corner  role      setup (ps)        TNS (ps)   ends   hold (ps)        TNS (ps)   ends
  func   SS      slow         -85.083       -2693.385    122     -10.135         -10.542      2
  func   TT      typical       57.131           0.000      0      -4.713          -4.713      1
  func   FF      fast         128.877           0.000      0     -12.317        -212.225     62

The slacks between the clocks are R64's to 0.1 ps, so the integration notes' bound on the two clock pins stands: at SS `cfg_clk` must lead `core_clk` by 10.1 to 38.0 ps, and at FF no offset meets both hold checks.

How the build was run
---------------------

The build folder started as a copy of R64's, whose every stage checksum held for the flow at main. Make then ran the slice's final stage and views (unchanged output, see above), the top's sizing and second router session, the final stage and the GDS. The top's sign-off found the slice's R63 sign-off run on the same GDS in the build folder's sign-off area, copied there from R64's build. No unbroken `make signoff` from a clean checkout was made.
