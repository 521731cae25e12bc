Runs
====

One row per run that decided something. WNS and TNS are setup slack at the slow corner (SS, 0.63 V, 100 C) in ps, with scan flops, clock gates, 5% derates and 27 ps uncertainty; hold is not judged before the clock tree. Area is cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - 66275dd
     - jarrah_corr
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - `r1_function.rst`
   * - R2
     - working tree before 62a39a4
     - corr_slice
     - detailed placement
     - -2.8
     - -6.6
     - not run
     - not run
     - not run
     - 13,305 um2, 70%
     - `r2_slice_place.rst`
   * - R3
     - 66275dd
     - corr_slice
     - detailed placement
     - 0.0 (worst +15.1)
     - 0.0
     - not run
     - not run
     - not run
     - 12,500 um2, 66%
     - `r2_slice_place.rst`
   * - R4
     - 66275dd
     - jarrah_corr
     - detailed placement
     - -50.0
     - -50.0
     - not run
     - not run
     - not run
     - 157,949 um2, 74%
     - `r3_top_place.rst`
   * - R5
     - 98f4f3d
     - jarrah_corr
     - detailed placement
     - 0.0
     - 0.0
     - not run
     - not run
     - not run
     - 157,939 um2, 74%
     - `r3_top_place.rst`
   * - R6
     - af34e36
     - corr_slice
     - global route
     - -102.4
     - -6,493
     - -31.1
     - 41
     - not run
     - 13,127 um2, 69%
     - `r4_slice_cts_groute.rst`
   * - R7
     - working tree before dca8cf8
     - corr_slice
     - detailed route, stopped
     - -5.8 (global route)
     - -7.3
     - -1.9
     - 0
     - 3,392 after 3 passes
     - 13,181 um2, 59% (after the tree)
     - `r5_slice_frozen.rst`
   * - R8
     - dca8cf8
     - corr_slice
     - global route
     - +1.4
     - 0.0
     - +5.7
     - 0
     - not run
     - 13,184 um2, 59% (after the tree)
     - `r5_slice_frozen.rst`
   * - R9
     - 2ab220f
     - corr_slice
     - global route, detailed route running
     - -11.8
     - -70.4
     - +10.0
     - 0
     - 17,023 after the first pass
     - 12,946 um2, 58%
     - `r5_slice_frozen.rst`
   * - R10
     - working tree before c117c5a
     - jarrah_corr
     - clock tree (trial)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 183,794 um2, 75%
     - `r6_top_first_pass.rst`
   * - R11
     - c117c5a
     - jarrah_corr
     - clock tree
     - -1,141.7
     - -414,324
     - -6,745
     - not run
     - not run
     - 184,993 um2, 76%
     - `r6_top_first_pass.rst`
   * - R12
     - 06bad5b
     - jarrah_corr
     - clock tree
     - -283.1
     - -24,103
     - +7.8
     - not run
     - not run
     - 184,928 um2, 76%
     - `r6_top_first_pass.rst`
   * - R13
     - e605137
     - corr_slice
     - detailed route, stopped after seven passes
     - +0.4 (global route)
     - 0.0
     - +5.0
     - 0
     - 10 markers, seven of them at abutted macros
     - 12,969 um2, 58%
     - `r5_slice_frozen.rst`
   * - R14
     - e605137
     - jarrah_corr
     - global route, overflow repair running
     - -128.3 (after the tree)
     - -11,039
     - -62.1
     - not settled
     - not run
     - 184,533 um2, 76%
     - `r6_top_first_pass.rst`
   * - R15
     - 5b90c1c
     - jarrah_corr
     - global route stopped in overflow repair
     - -51.5 (after the tree)
     - -961
     - +8.4
     - 362,794 after two rounds
     - not run
     - 184,249 um2, 76%
     - `r6_top_first_pass.rst`
   * - R16
     - c6b4747, ECO stage of the final commit
     - corr_slice
     - GDS and sign-off (OPEN: mutants, port skew)
     - +5.2 (extracted, after the ECO)
     - 0.0
     - +0.2
     - 0
     - 0
     - 12,977 um2, 58%
     - `r7_slice_routed.rst`
   * - R17
     - c6b4747
     - jarrah_corr
     - global route, overflow repair not converging
     - +0.1 (after the tree)
     - 0.0
     - +5.2
     - 153,464 to 265,551 in two-pass trials
     - not run
     - 184,294 um2, 76%
     - `r8_top_r17.rst`
   * - R18
     - working tree of dfac00a
     - corr_slice
     - mutants (OPEN: 24 of 30, no survivor reachable at the top's ports)
     -
     -
     -
     -
     -
     -
     - `r9_slice_mutants.rst`
   * - R19
     - 03bc375
     - jarrah_corr
     - detailed placement, two-pass trial routes
     - 0.0 (placed)
     - 0.0
     - not run
     - 5,528 in a two-pass trial
     - not run
     - 182,977 um2, 75%
     - `r10_top_r19.rst`
   * - R20
     - 03bc375 with the repair order of the final commit
     - jarrah_corr
     - global route (detailed route started and stopped)
     - -446.3 (global routes)
     - -115,913
     - -80.2
     - 3,256 after ten passes
     - not run
     - 183,521 um2, 75%
     - `r11_top_r20.rst`
   * - R21
     - 32310e2
     - jarrah_corr
     - global route
     - -510.5 (global routes)
     - -100,236
     - -40.3
     - 3,256 after ten passes
     - not run
     - 183,521 um2, 75%
     - `r11_top_r20.rst`
   * - R22
     - b3330d9
     - jarrah_corr
     - global route (detailed route started and stopped after one pass, 48,283 violations)
     - -279.4 (global routes)
     - -42,818
     - -9.8
     - 4,053 after ten passes
     - not finished
     - 183,563 um2, 75%
     - `r12_top_r22.rst`
   * - R23
     - b3330d9 with the top's wire estimate at R22's layer mix (trial)
     - jarrah_corr
     - global route
     - -376.5 (global routes)
     - -79,504
     - -34.5
     - 6,966 after twenty passes
     - not run
     - 184,329 um2, 76%
     - `r12_top_r22.rst`
   * - R24
     - b3330d9 database, buffers at the block pins (trial)
     - jarrah_corr
     - global route, two passes
     - -138.1 (global routes, ideal clocks)
     - -3,355
     - not judged
     - 6,961 after two passes
     - not run
     - not measured
     - `r13_top_channel.rst`
   * - R25
     - b3330d9 database, relay buffers straight below the pins (trial)
     - jarrah_corr
     - global route, two passes
     - -120.2 (global routes, ideal clocks)
     - -3,322
     - not judged
     - 19,214 after two passes
     - not run
     - not measured
     - `r13_top_channel.rst`
   * - R26
     - b3330d9 database, relay buffers spread over the slice's width (trial)
     - jarrah_corr
     - global route, two passes
     - -144.8 (global routes, ideal clocks)
     - -2,961
     - not judged
     - 7,314 after two passes
     - not run
     - not measured
     - `r13_top_channel.rst`
   * - R27
     - 5416019, placed again at density 0.60 (trial)
     - jarrah_corr
     - global route, two passes
     - -112.7 (global routes, ideal clocks)
     - -2,090
     - not judged
     - 10,691 after two passes
     - not run
     - not measured
     - `r13_top_channel.rst`
   * - R28
     - 5416019, placed again (trial)
     - jarrah_corr
     - global route, two passes
     - -348.3 (global routes, ideal clocks)
     - -12,938
     - not judged
     - 2,524 after two passes
     - not run
     - not measured
     - `r13_top_channel.rst`
   * - R29
     - 5416019, placed again without relay buffers (trial)
     - jarrah_corr
     - global route, two passes
     - -202.8 (global routes, ideal clocks)
     - -8,056
     - not judged
     - 8,375 after two passes
     - not run
     - not measured
     - `r13_top_channel.rst`
   * - R30
     - 43cfff9
     - jarrah_corr
     - GDS, sign-off in three parts by group, and a full sign-off run with the configuration of ce3e6ae (OPEN on eight groups)
     - -806.6 (extracted; -558.6 on the global routes)
     - -29,361
     - -65.3
     - 2,127 after ten passes
     - 2,325 markers after four passes; DRC deck 189 markers in 13 judged rules
     - 183,858 um2, 75%
     - `r14_top_r30.rst`, `r15_top_r31.rst`
   * - R31
     - 7cfd9e4 (placement, clock tree), eeffdf5 (global route on)
     - jarrah_corr
     - detailed route, two of four passes
     - -330.3 (global routes; -192.6 on the estimate after the tree)
     - -70,842
     - -44.5
     - 1,360 after ten passes
     - 11,700 markers after two passes
     - 185,736 um2, 76%
     - `r15_top_r31.rst`
   * - R32
     - tree before 2b26f48
     - jarrah_corr
     - mutants, with probes of the six survivors
     -
     -
     -
     -
     -
     -
     - `r16_top_mutants.rst`
   * - R33
     - 16fdb8f (RTL, placement), aa7f6bb (global route on)
     - jarrah_corr
     - global route (stopped there: overflow, and the copies' path)
     - -356.8 (global routes; -131.7 on the estimate after the tree)
     - -31,849
     - -36.9
     - 4,094 after ten passes
     - not run
     - 185,864 um2, 76%
     - `r17_top_r33.rst`
   * - R34
     - 16fdb8f, clean checkout
     - corr_slice
     - GDS and sign-off (OPEN: mutants, port skew), the same layout as R16 bit for bit
     - +5.2 (extracted, after the ECO)
     - 0.0
     - +0.2
     - 0
     - 0
     - 12,977 um2, 58%
     - `r18_slice_clean.rst`
   * - R35
     - 4962b90
     - jarrah_corr
     - global route (stopped there: one long net at -763 ps, overflow)
     - -763.4 (global routes; -130.3 on the estimate after the tree)
     - -49,413
     - +6.7
     - 3,387 after ten passes
     - not run
     - 185,569 um2, 76%
     - `r17_top_r33.rst`
   * - R36
     - 1ef85e6, clean checkout (sign-off run at b83878f)
     - jarrah_corr
     - GDS and full sign-off (OPEN on seven groups), on R34's slice
     - -662.8 (extracted; -763.4 on the global routes, as R35)
     - -65,066 (flow), -19,480 (sign-off)
     - -78.7 (func, FF); -136.8 (shift, SS)
     - 3,387 after ten passes
     - 4,138 markers after four passes; DRC deck 320 markers in 16 judged rules
     - 185,569 um2, 76%
     - `r19_top_clean.rst`
   * - R37
     - 1ef85e6, R35's clock tree
     - jarrah_corr
     - global route with twenty overflow passes (stopped before the repairs)
     -
     -
     -
     - 3,125 after twenty passes
     - not run
     -
     - `r19_top_clean.rst`
   * - R38
     - f78f711 (working tree)
     - corr_slice
     - bench, coverage and mutants with the slice-level testbench: 26 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     - `r20_slice_bench.rst`
   * - R39
     - f78f711, R34's layout
     - corr_slice
     - full sign-off with the slice-level testbench (OPEN: port skew)
     - +5.2 (extracted, after the ECO)
     - 0.0
     - +0.2
     - 0
     - 0
     - 12,977 um2, 58%
     - `r19_top_clean.rst`
   * - R44
     - 7e59288 (working tree)
     - corr_slice
     - bench, coverage, mutants and gate simulation with the slice-level testbench as the slice's own bench: 26 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     - `r21_slice_own_bench.rst`
   * - R45
     - 7e59288 (working tree)
     - both
     - `make handoff` on R34's slice and R36's top: every view read back
     -
     -
     -
     -
     -
     -
     - `r22_handoff.rst`
   * - R46
     - 7e59288 (working tree)
     - jarrah_corr
     - power and IR of R36's layout, fed at 99 bumps a rail: 1.70% and 1.73%
     -
     -
     -
     -
     -
     -
     - `r24_ir_bumps.rst`
   * - R40
     - 7e59288 (working tree)
     - jarrah_corr
     - global route, old floorplan with the second relays over the facing slice
     - -346.0
     - -61,340
     - +0.3
     - 5,023
     -
     -
     - `r26_top_central.rst`
   * - R41
     - e3266bb without the dispatch pins
     - jarrah_corr
     - placement of the central channel
     - -160.3 (estimate)
     -
     -
     -
     -
     -
     - `r26_top_central.rst`
   * - R42
     - e3266bb
     - jarrah_corr
     - global route, central channel, dispatch registers pinned
     - -230.0
     - -40,475
     - -165.2
     - 8
     -
     - 76%
     - `r26_top_central.rst`
   * - R43
     - 71ab6c0
     - jarrah_corr
     - global route congestion, collection chains in x order (stopped)
     -
     -
     -
     - 236
     -
     -
     - `r26_top_central.rst`
   * - R47
     - 963caff
     - jarrah_corr
     - global route, central channel with the strip's clock branch
     - -291.6
     - -38,906
     - +17.0
     - 10
     -
     - 76%
     - `r26_top_central.rst`
   * - R48
     - 963caff with the trunk pins (not kept)
     - jarrah_corr
     - global route congestion, trunk registers pinned mid-channel (stopped)
     - -230.7 (tree)
     - -23,559 (tree)
     -
     - 29,337
     -
     -
     - `r26_top_central.rst`
   * - R53
     - 963caff with the scan ends
     - jarrah_corr
     - clock tree, slice chains ending on top registers by the west pins: no scan_out port among the worst
     - -210.9 (tree)
     - -39,700 (tree)
     - +6.8
     -
     -
     -
     - `r25_scan_ports.rst`
   * - R50
     - 0cd166b
     - jarrah_corr
     - global route with repairs on the routes' parasitics, core_rst_n on the south edge; setup repair ends at -71.7 ps, stopped in its hold repair
     - -71.7
     - -2,699 (endpoints)
     -
     - 29
     -
     -
     - `r26_top_central.rst`
   * - R51
     - r50 with the port registers by their pins
     - jarrah_corr
     - clock tree; lookup_res_valid -181.0 against -391.7 (stopped)
     - -256.7 (tree)
     - -23,184 (tree)
     - +8.8
     -
     -
     -
     - `r26_top_central.rst`
   * - R52
     - 0cd166b with 15 and 30 ps hold margins
     - jarrah_corr
     - global route as R50; hold repair from 2,031 endpoints, no progress in 40 minutes (stopped)
     - -71.7
     -
     - -3.8
     - 29
     -
     -
     - `r26_top_central.rst`
   * - R54
     - 7e59288 (working tree), R34's placement
     - corr_slice
     - GDS and full sign-off (PASS), new clock plan
     - +8.3 (extracted, after the ECO)
     - 0.0
     - +4.2
     - 0
     - 0
     - 12,961 um2, 58%
     - `r23_slice_clock.rst`
   * - R55
     - 3c3fd20, R54's slice (checksums renewed by hand)
     - jarrah_corr
     - global route; worst paths from the core reset's synchronizer at the west edge through the port enable
     - -180.6
     - -33,783
     - +22.4
     - 10
     -
     -
     - `r27_top_reset.rst`
   * - R56
     - 3c3fd20 with the synchronizer among the dispatch anchors
     - jarrah_corr
     - placement; core_rst_n's test-mode bypass timed at 909 ps
     - -376.8 (placement)
     - -48,083 (placement)
     -
     -
     -
     -
     - `r27_top_reset.rst`
   * - R57
     - e3b4bc8
     - jarrah_corr
     - global route; trunk outputs to the east slices behind two delay cells (hold margin 70 ps, 15,488 delay cells); detailed route stopped in its first pass
     - -190.1
     - -5,942
     - +0.2
     - 34
     -
     -
     - `r27_top_reset.rst`
   * - R58
     - e3b4bc8 with a 20 ps hold margin, R57's tree
     - jarrah_corr
     - global route
     - -32.1
     - -66
     - -21.6
     - 34
     -
     -
     - `r27_top_reset.rst`
   * - R59
     - 7736262 (R57's tree)
     - jarrah_corr
     - global route with the setup repair on the routes
     - +0.4
     - 0
     - -21.6
     - 34
     -
     -
     - `r27_top_reset.rst`
   * - R59 routed
     - 7736262 (R57's tree), R54's slice
     - jarrah_corr
     - detailed route (four passes), ECO, extraction, GDS, sign-off of lvs, routing, slack, electrical, clocks and levels
     - -131.9 (sign-off)
     - -8,902 (sign-off)
     - -40.8 (sign-off, FF)
     - 34
     - 2,216
     - 184,638 um2, 76%
     - `r27_top_reset.rst`
   * - R60
     - 050e209, R54's slice (checksums renewed by hand)
     - jarrah_corr
     - global route; result pins spread evenly on M5, dispatch anchors three flop widths apart; the first top route with no gcell over capacity
     - +6.2
     - 0
     - -1.3
     - 0
     -
     - 184,575 um2, 76%
     - `r28_top_pins.rst`
   * - R60 with clock rules
     - 050e209 (R60's global routes)
     - jarrah_corr
     - detailed route with the tree's rule on 322 clock nets, stopped in its second pass (first pass 64 minutes against R59's 33)
     -
     -
     -
     - 0
     - 38,863 (first pass)
     -
     - `r28_top_pins.rst`
   * - R60 routed
     - a3298e3 (R60's global routes)
     - jarrah_corr
     - detailed route (four passes; its first database was lost, since the script changed under the running router, and the route was run again), ECO, extraction, GDS, sign-off of lvs, routing, slack, electrical, clocks and levels
     - -78.3 (sign-off; flow's extraction -103.0)
     - -175 (sign-off)
     - -76.4 (sign-off, SS)
     - 0
     - 740 (sign-off's check: 699)
     - 184,575 um2, 76%
     - `r28_top_pins.rst`
   * - R61
     - 9780cef, R54's slice (checksums renewed by hand)
     - jarrah_corr
     - global route; grid stacks of two cuts a layer, clock pads after the repairs (before the pads -90.8 ps in the last repair's table)
     - -71.9 (after the pads)
     - -1,045
     - -54.8
     - 0
     -
     - 184,578 um2, 76%
     - `r29_top_lateness.rst`
   * - R61 routed
     - 9780cef (R61's global routes)
     - jarrah_corr
     - detailed route (seven passes, clean), ECO, extraction, GDS, sign-off of lvs, routing, slack, electrical, clocks and levels; setup met in every mode and corner, LVS passes
     - +4.4 (sign-off)
     - 0 (sign-off)
     - -62.8 (sign-off, shift, SS)
     - 0
     - 0 (sign-off's check: 1)
     - 184,578 um2, 76%
     - `r29_top_lateness.rst`
   * - R62 routed
     - d26e629 (R61's tree)
     - jarrah_corr
     - global route with pads from R61's lateness and cfg_clk padded, detailed route (eight passes at 11 threads, clean), ECO, extraction, GDS, sign-off of lvs, routing, slack, electrical, clocks and levels; routing check and LVS pass
     - -37.0 (sign-off, 1 endpoint)
     - -37 (sign-off)
     - -82.3 (sign-off, shift, SS)
     - 0
     - 0 (sign-off's check: 0)
     - 184,578 um2, 76%
     - `r29_top_lateness.rst`
   * - R63 function
     - 6267cd3
     - jarrah_corr
     - bench (11 runs), coverage and mutants on the RTL with the ingress repair: 26 of 30 and 18 of 20 caught; the first ingress change (620631d) caught 25 of 30
     -
     -
     -
     -
     -
     -
     - `r30_top_ingress.rst`
   * - R63
     - 6267cd3
     - corr_slice
     - rebuilt from synthesis in an empty build folder, detailed route (eight passes, clean, 2 h 0 min at 8 threads), ECO, GDS, sign-off: SIGNOFF PASS, 29 passed, R54's figures
     - +8.3 (sign-off)
     - 0
     - +4.2 (sign-off)
     - 0
     - 0 (sign-off's DRC: 3 of 3)
     - 12,961 um2, 58%
     - `r30_top_ingress.rst`
   * - R63
     - 6267cd3
     - jarrah_corr
     - synthesis (21,584 cells), placement, clock tree, global route with 80 ps more hold margin at the request inputs and pads from R62's lateness; detailed route stops in its fifth pass with the router's exception vector<bool>::_M_fill_insert, twice (18,191, 3,294, 2,494 and 100 markers); no sign-off
     - +37.1 (global routes)
     - 0
     - -37.1 (global routes, after the pads)
     - 0
     - 100 after four passes
     - 184,542 um2, 76%
     - `r30_top_ingress.rst`
   * - R64
     - a8906c8 (R63's global routes), R63's slice
     - jarrah_corr
     - detailed route ending after its fourth pass (a second router session stopped with DRT-1231 and the route was run again), ECO, extraction, GDS, sign-off without the DRC deck and of the deck alone, project checks and flat timing; floorplan check, SLVT share and scan flush pass, clock-tree script fails
     - -49.9 (sign-off, 6 endpoints)
     - -99 (sign-off)
     - -12.3 (sign-off, FF)
     - 0
     - 100 (sign-off's check: 87)
     - 184,542 um2, 76%
     - `r31_top_route.rst`
   * - R65 trial
     - 2e20af2, R63's slice
     - jarrah_corr
     - floorplan with rows in the south row's channels, placement with 595 crossing repeaters, clock tree, global route without resistance-aware layer assignment (with it, GRT-0183)
     - -14.9 (global routes)
     - -42
     - -24.8 (global routes)
     - 0
     -
     - 184,432 um2, 76%
     - `r31_top_route.rst`
   * - R66
     - 5c3e37e (R64's route after the ECO stage), R63's slice
     - jarrah_corr
     - routed sizing (11 cells sized up), second router session to no marker (1,540, 219, 107, 62, 7, 2, 2 and 0 markers), final stage, GDS, one sign-off run with every check and --record, project checks and flat timing; routing, LVS, DRC deck (506 of 2,530 windows), gate simulation, floorplan check, SLVT share and scan flush pass, clock-tree script fails
     - -20.5 (sign-off, 3 endpoints)
     - -41 (sign-off)
     - -12.3 (sign-off, FF)
     - 0
     - 0 (sign-off's check: 6 of 6)
     - 184,543 um2, 76%
     - `r32_top_reroute.rst`
