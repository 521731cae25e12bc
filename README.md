# Jarrah-CORR

Jarrah-CORR builds the correlation volume of one stereo feature row and serves the update network's lookups into its four-level pyramid, one 576-bit result a cycle at 1.1 GHz. It is closed on ASAP7 with the 256x64 SRAM in place of the withdrawn 256x128 part: a top level, `jarrah_corr`, and a hardened partition, `corr_slice`, placed eight times, with ten `fakeram_256x64` macros in each slice.

![jarrah_corr routed (run R66)](doc/images/jarrah_corr_final.png)

The picture is the routed top of run R66 (commit 5c3e37e, on R63's slice) on its outline of 540.756 x 450.9 um, cells only: the eight slices (blue) in two rows, the north row in R0 and the south row mirrored, the central channel between them with the dispatch, the trunks and the result collection, the west notch with the feature ingress, and the south strip with the result output registers under the result pins.

The design is **not signed off**. The RTL is frozen (commit 398ea3b), with the later changes listed in the specification (RTL freeze). The last of them repairs the feature ingress, whose right beats carried the next row's buffer, so that a framing error just after a row's last right beat threw the finished row away (commits 620631d and 6267cd3, and the testbench's framing-tail run). The outlines are 113.238 x 196.83 um for the slice and 540.756 x 450.9 um for the top.

The figures below come from these runs:

- R63 (commit 6267cd3, runs/r30_top_ingress.rst) built the slice from synthesis in an empty build folder. Its sign-off run ends `SIGNOFF PASS corr_slice: 29 passed`, with R54's layout and figures to the last digit (runs/logs/r63_slice_signoff.txt). The slice that make builds at main is this one, byte for byte (R66).
- R66 (commit 5c3e37e, runs/r32_top_reroute.rst) is the layout of the top that make builds at main: R64's placement, clock tree, global route and first router session (the flow of commit a8906c8 on R63's global route), then the ECO stage, a sizing of setup paths on the routed database, and a second router session that ends with no marker, the final stage and the GDS. One sign-off run of the top with every check, the DRC deck and the gate simulation among them, ends `SIGNOFF OPEN jarrah_corr (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record` (runs/logs/r66_top_signoff.txt): routing, LVS, the DRC deck, the gate simulation and every port budget pass, and each item that fails is in signoff/pending. The project's checks ran on it too.
- R64 (commit a8906c8, runs/r31_top_route.rst) is the same layout with the route ended after the first session's fourth pass, 100 markers left; R65 (commit 2e20af2, the same record) a trial of repeaters in the south row's channels, to the global route. The flow of R65 is kept outside the build in flow/retired/crossing_repeaters.patch, which applies at commit a8906c8 and at commit 5c3e37e.

## Targets

Rows marked R63 are from commit 6267cd3 and rows marked R66 from commit 5c3e37e, the layout that make builds at main; R66 and R64 share their placement, clock tree and global route.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Lookup latency | at most 14 cycles | 14 (R63's function run, and every bench run since R1) | met |
| Throughput | one result a cycle | 0 idle cycles in the sustained run (R63) | met |
| Row build | at most 16,384 cycles | 15,104 (R63) | met |
| Bench | every run passes | the top-level bench passes its 11 runs on the RTL (R66's sign-off run, 15 of 15) and in gate simulation of the top's synthesized and final netlists (R66, 22 of 22); the slice-level testbench passes on the RTL and in gate simulation of the slice's synthesized and final netlists (R63's slice sign-off run, 10 of 10) | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (R63) | met, in CI |
| Mutants | 85% and 70% caught | top 26 of 30 and 18 of 20, slice 26 of 30 and 18 of 20 with its own bench (R63). No input at the ports reaches any survivor at either level (runs/r16_top_mutants.rst and the records of R38 and R44) | met at both levels, in CI |
| Slice size | 26,000 cells planned, 52,000 locked | 34,010 at synthesis | over plan, corrected in the specification |
| Top size | 14,000 cells planned, 28,000 locked | 21,584 at synthesis (R63) | over plan, corrected in the specification |
| Slice utilization | 53% at the start | 53.0% | met |
| Top channels | at most 12 um between slices | 11.90 um between the slices of a row; the rows face a 44.82 um central channel that holds the top's logic (R66) | met |
| Slice sign-off | SIGNOFF PASS | `SIGNOFF PASS corr_slice: 29 passed` (R63): setup +8.3 ps and hold +4.2 ps extracted, DRC, LVS, routing, IR drop, clocks and port skew met | met |
| Slice detailed route | no violations | 0 markers after eight passes, 2 h 0 min at 8 threads (R63) | met |
| Top setup and hold | met | R66, routed and extracted: setup -20.5 ps at SS on 3 endpoints (the trunk into u_slice_6's left_wr_data); hold -10.1 ps at SS on 2 endpoints and -12.3 ps at FF on 22, the worst on paths from one clock to the other; every port budget and port skew met | open |
| Top global route | no overflow (DR-10) | 0 gcells over capacity, 1.093 million um of wire (R63's global route, which R66 routes) | met |
| Top detailed route, routing check, LVS | no violations | R66: the first router session ends after its fourth pass with 100 markers, the second with none after eight more; sign-off's routing check (6 of 6) and LVS (7 of 7) pass | met |
| Top DRC deck | no class of error beyond a stock block's | R66: the deck passes (3 of 3) on 506 of the die's 2,530 windows, as sign-off samples a die of this size; its 283,994 markers lie in 16 rules that stock blocks break too | met |
| Top IR drop | at most 2.0% (the top's share of 3%) | R66: 2.39% on VDD in the central channel, VSS met | open |
| Top electrical | slew, capacitance and fanout limits | R66: 213 pins over the slew limit at SS, the result path's 200 um crossings of the south row; capacitance and fanout met | open; the R65 trial's repeaters in the south row's channels took the flow's slew misses at placement from 354 to 50 (flow/retired/crossing_repeaters.patch) |
| SLVT share | at most 35% of cells | 4.9% slice (R63), 9.3% top (R66) | met |
| Keep-out, pin sides, layers | specification's floorplan | the floorplan check passes on the routed slice (R63, 12 of 12) and on the routed top (R66, 14 of 14) | met |
| Scan chains | every chain shifts | slice 2 x 3,289 flushed on the routed slice (R63); top with all eight routed slices, 20 chains and 59,957 scan flops, flushed on R66 | met |
| Four-state reset | no unknown control output | none unknown (R63) | met |
| Clock skew, insertion, slew | 50 ps, 300 ps slice and 550 ps top, 60 ps | slice 41 ps of skew at SS and 35 ps at FF, insertion 332 ps, clock slew 100.5 ps on 8 pins (R63); top core_clk insertion 691 to 774 ps at SS with 84 ps of skew, clock slew up to 178.6 ps at SS on 387 pins by the project's script and 63.8 ps at TT on 1 pin by sign-off's check (R66) | open, in signoff/pending |
| Flat timing | met over the top and all eight slices | R66, extracted over the top and all eight slices: setup -85.1 ps at SS on 122 endpoints (the trunk into u_slice_6's left-pixel input registers), met at TT and FF; hold -10.1 ps at SS, -4.7 ps at TT and -12.3 ps at FF on 62 endpoints, in both modes (runs/logs/r66_flat_timing.txt) | open |

## Repository

| Folder | Contents |
|---|---|
| doc/ | the specification, its floorplan and clocking part, the interface, the integration notes, the design review table |
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top-level testbench, the slice-level testbench, the four-state and scan-flush benches |
| model/ | the Python reference model, its tests, the vector generator, the Murphi models |
| tests/cases/ | vectors written by the reference model's generator |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD Tcl, one script per stage, and the hand-off rules (handoff.mk); flow/retired/ holds flow changes that the current layout does not use, each with the commit at which it applies |
| scripts/ | the landing checks and the project's own sign-off scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off of both levels), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with NumPy, and rumur for the Murphi models. Only a run of `signoff` that ends in SIGNOFF PASS at every level counts as signed off.

## Use

The test command, which CI runs on every landing, is:

    make ci

It runs the bench, coverage and mutants of both levels through `signoff`, the reference model's tests, the four-state reset simulation, the flow of `corr_slice` through placement with the floorplan check, the synthesis of the top, and `signoff run --early` on both levels. It took 20 minutes on 15 cores before the slice's mutants and the bench's eleventh run joined it, and 83 minutes for R63's commit on a machine busy with two detailed routes.

The full sign-off is

    make signoff

which builds both levels to GDS, runs `signoff run` on each, and runs the project's own checks on the final databases: the floorplan check, the four-state reset, the scan flush of every chain, the SLVT share, the clock-tree figures and flat timing over the top and all eight slices. One `make -j 3` builds the two levels side by side, so the top's flow starts from the slice's global route and its detailed route runs beside the slice's, and the slice's sign-off runs beside the top's last stages once the slice's GDS is written. The top's sign-off waits for the slice's, whose verdict its levels check reads, and the project's checks run beside it. Each stage's log line gives its wall time. It takes several hours, most of it in detailed routing.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | the slice, stage by stage; `eco` swaps cells on setup paths for their SLVT twins on the routed database |
| `make place-top`, `make cts-top`, `make groute-top`, `make route-top`, `make eco-top`, `make size-top`, `make reroute-top`, `make final-top`, `make gds-top` | the top, built against early views of the slice's global route; `route-top` is the detailed route's first router session, which ends after its fourth pass, `size-top` sizes cells up on setup paths of the routed database, and `reroute-top` is the second router session, which runs until no marker is left |
| `make views-early`, `make views` | the slice's abstract and timing views, from its global route or from the routed slice with its SPEF |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets of a placed level |
| `make model` | the Murphi models of the buffer handover (outside CI, about 4 minutes) |
| `make four-state`, `make scan-flush-slice`, `make scan-flush-top`, `make slvt`, `make clock-tree`, `make flat-timing` | the project's own sign-off scripts |
| `make images`, `make images-final` | layout pictures of the placed or routed levels |
| `make handoff` | the hand-off views of both levels, read back in fresh sessions (below) |

Each stage waits on a checksum of its inputs, so a stage runs again only when the content of a script, a constraint or an earlier database changes.

`build/` holds every product and is never committed.

## Hand-off

`make handoff` writes the views that chip integration takes for both levels into build/handoff/corr_slice/ and build/handoff/jarrah_corr/, from the final databases. It takes about 14 minutes and rebuilds no stage of the flow whose inputs are current (R45, runs/r22_handoff.rst).

| File | Contents |
|---|---|
| NAME.odb, NAME.gds | copies of the final database and GDS, in which the SRAM is an empty cell |
| NAME.lef | abstract: signal pins on their layers, VDD and VSS on the M6 straps (slice) or M9 straps (top), every used layer closed except M1 to M7 over the monitor keep-out |
| NAME_slow.lib, NAME_typical.lib, NAME_fast.lib | functional-mode timing models at SS, TT and FF, each written in a session with that corner alone |
| NAME.v | final netlist, with the fill, decap and tap cells |
| NAME_slow.spef, NAME_typical.spef, NAME_fast.spef | extracted parasitics; the kit's rules have one model, so the three are the same |
| NAME.func.sdc, NAME.shift.sdc | the constraints of each mode, which source the sign-off command's sdc.tcl |
| readback.txt | what the read-back found |

Each level's views are then read back in a fresh session: the LEF and the models into OpenROAD with the kit's views, the netlist linked against them, the database, each SPEF at its corner, and the GDS in KLayout. `make handoff` fails when a view is missing or does not load, when the netlist's ports differ from the LEF's or the models' pins, when a model is not faster at FF than at SS, or when a driver with a load is left without parasitics. The models give boundary arcs only, so the top's model does not show its open setup paths (Open items).

## Integration

The integration notes (doc/integration.rst) give what the chip around Jarrah-CORR must provide: the port budgets, the rules that the feature, lookup and register sources must keep, the clock and reset pins and how a source or consumer is balanced against the block's insertion delay, how far apart the `core_clk` and `cfg_clk` pins may be clocked, the scan chains, the outline, pin positions, layers and keep-out, the 50 um bump grid on which the top's IR drop is analysed, the power in the sustained workload, and the views that `make handoff` writes. The outside view there holds for the central-channel floorplan. The bound on the two clock pins is R66's. The other timing and clock figures there are R36's, from the old floorplan.

## Open items

- A signed-off top. R66's sign-off misses are listed in signoff/pending with their figures: setup on three trunk paths into u_slice_6 (-20.5 ps at SS), hold on paths between the two clocks (-10.1 ps at SS, -12.3 ps at FF), slew on the result path's crossings of the south row (213 pins), the VDD drop in the central channel (2.39%), and one clock pin's slew (63.8 ps at TT).
- The top's detailed route needs two router sessions. The first stops after its fourth pass, since its fifth stopped with the router's exception `vector<bool>::_M_fill_insert` on R63's global route, and the second, on the routed database, stops with DRT-1231 unless the transfer registers' scan-enable nets are drawn again from their guides (runs/r32_top_reroute.rst). Both are faults of the router on this layout; the flow works round them.
- The result path's crossings of the south row miss the slew limit. The R65 trial's repeaters in the south row's channels cured most of it at placement but cost setup on the global routes (-14.9 ps on the estimate against +37.1 ps), and are kept outside the build (flow/retired/crossing_repeaters.patch, which applies at commit a8906c8 and at commit 5c3e37e).
- The clock trees miss the project's limits (signoff/pending): slice insertion 332 ps against 300 and clock slew 100.5 ps on 8 pins against 60; the top's insertion (691 to 774 ps at SS against 550), skew (84 ps against 50) and clock slew (up to 178.6 ps).
- One unbroken `make signoff` from a clean checkout has not been made. R63, R64 and R66 built both levels in one build folder with several make calls and ran the sign-off runs by hand, as their records say.
- No hold repair runs on the routed top. A hold ECO that inserts delay cells on the routed database and re-routes their nets was tried on R60's routed top and is not kept: its router took every net's guides as work and counted 387,414 markers a tenth into its first pass, so it was stopped. The same happened to a router session that followed the global router's incremental mode in one session (R66's first try); the routed sizing now hands its changes to the router in a database of their own.
- The routed sizing's script repeats the ECO stage's timing set-up and its own report block (flow/route_size.tcl and flow/eco.tcl). Sharing them would change the ECO stage's input and rebuild both levels' routed layouts, so they stay apart until the next layout change.
- Six mutants survive the top's bench and six the slice's. None can be reached from the ports within the bench's limits (runs/r16_top_mutants.rst and the records of R38 and R44).
