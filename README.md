# Jarrah-CORR

Jarrah-CORR builds the correlation volume of one stereo feature row and serves the update network's lookups into its four-level pyramid, one 576-bit result a cycle at 1.1 GHz. It is closed on ASAP7 with the 256x64 SRAM in place of the withdrawn 256x128 part: a top level, `jarrah_corr`, and a hardened partition, `corr_slice`, placed eight times, with ten `fakeram_256x64` macros in each slice.

![corr_slice routed (run R16)](doc/images/corr_slice_final.png)

The picture is the routed slice of run R16 (commit c6b4747 and the ECO stage of commit e1fdd8b) on its frozen outline of 113.238 x 196.83 um: the two bank columns at the west and east edges with their pins facing the logic, the left-feature pair in the middle of the north half, and the cells (grey) filling the rest.

![jarrah_corr routed (run R61)](doc/images/jarrah_corr_final.png)

The second picture is the routed top of run R61 (the flow of commit 9780cef on R54's slice) on its outline of 540.756 x 450.9 um, cells only: the eight slices (blue) in two rows, the north row in R0 and the south row mirrored, the central channel between them with the dispatch, the trunks and the result collection, the west notch with the feature ingress, and the south strip with the result output registers under the result pins.

The design is **not signed off**. The RTL is frozen (commit 398ea3b, with the later changes listed in the specification, section RTL freeze), and both outlines follow from it: 113.238 x 196.83 um for the slice and 540.756 x 450.9 um for the top (specification, section Size). The slice passes its own sign-off run, `SIGNOFF PASS corr_slice: 28 passed` on R54's layout (runs/r23_slice_clock.rst, figures in runs/signoff.csv). The top is re-planned round one central channel between the slice rows, with the south row mirrored so that both rows' pins face it (doc/floorplan.rst, Top level; runs/r26_top_central.rst). With the core reset's synchronizer pinned beside the dispatch, the reset pins' test-mode bypass kept out of the flow's setup repair, a hold margin of 20 ps and a last setup repair on the global routes, the top meets setup on its global routes (+0.4 ps at SS, R59, runs/r27_top_reset.rst). R59 is the first central-channel top routed in detail, on R54's slice. Its router leaves 2,216 markers after four passes (R36: 4,138), most of them in the channel beside the dispatch, and its partial sign-off run reads setup -131.9 ps and hold -40.8 ps (R36: -662.8 and -78.7 ps), 80 LVS shorts with VDD to VSS among them, and 501 pins over the slew limit. The tree, which met at 590 to 668 ps at SS on the global routes, spread to 548 to 722 ps on the detailed routes, where the top's clock nets run without the tree's non-default rule. R60 spread the result pins evenly over their spans, since packed at their inner ends they drew the collection and its repeaters into two hot spots, and its global route was the first at the top with no gcell over capacity (runs/r28_top_pins.rst). R61 (runs/r29_top_lateness.rst) gives the grid's stacks from the rails to the M7 straps two cuts a layer, which frees the M3 tracks under the straps, and pads each clock group at the end of the global route by the lateness that R60's detailed routes showed. Its detailed route is the first at the top to end clean (no marker after seven passes, 76 minutes), LVS passes, and sign-off's routing check reads one corner-spacing marker. Setup meets in both modes at SS, TT and FF (+4.4 ps), the outputs meet setup and hold, and the port registers lie within 51.5 ps of the mean (R60: 113.4 ps). Still open on the top: hold at the request inputs (-54.3 ps at FF), on the configuration registers' paths into the trunk (-51.4 ps, since cfg_clk got no pad) and on cfg_rst_n in shift (-62.8 ps), 220 pins over the slew limit on the result path's crossings of the south row, clock slew on 8 pins, the project's clock-tree limits, and the DRC deck, flat timing and the full sign-off run, which have not judged the central-channel layout. R62, with its pads taken from R61's lateness and cfg_clk padded too, also routes clean, passes sign-off's routing check and LVS, misses setup by 37.0 ps on one endpoint and hold on 39 endpoints at FF, and misses cfg_rst_n's hold in shift by 82.3 ps (runs/r29_top_lateness.rst). R59 to R61 were built in build folders whose slice checksums were renewed by hand, so one unbroken `make signoff` from a clean checkout has not been run yet.

## Targets

Figures are from the runs listed in runs/README.rst: R1 (commit 66275dd) for function, R16, its clean rebuild R34 and R54 for the slice, R36 (a clean checkout of commit 1ef85e6, its sign-off run at commit b83878f) for the old floorplan's top, R60 (the flow of commit a3298e3 on R54's slice) for the result pins' spread, and R61 (the flow of commit 9780cef on R54's slice) for the central-channel top's routes and sign-off figures, except where a row names another run. The slice's sign-off run on R54's layout ends `SIGNOFF PASS corr_slice: 28 passed`, and its figures are in runs/signoff.csv. R61's sign-off run covered lvs, routing, slack, electrical, clocks and levels only (runs/logs/r61_top_signoff.txt).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Lookup latency | at most 14 cycles | 14 (R1, and every bench run since) | met |
| Throughput | one result a cycle | 0 idle cycles in the sustained run (R1) | met |
| Row build | at most 16,384 cycles | 15,104 (R1) | met |
| Bench | every run passes | every run passes on the RTL of the final commit, and in gate simulation on the synthesized and final netlists: the slice-level testbench on R34's slice (10 of 10, R44), the top-level bench on R36's top (20 of 20 in its sign-off run) | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (final commit) | met, in CI |
| Mutants | 85% and 70% caught | top 26 of 30 and 18 of 20 (R36's sign-off run); slice 26 of 30 and 18 of 20 with its own bench, the slice-level testbench (R44), against 24 of 30 and 17 of 20 when the top-level bench stood as its bench (R18). No input at the ports reaches any of the survivors at either level (records of R18, R32, R38 and R44) | met at both levels |
| Slice size | 26,000 cells planned, 52,000 locked | 34,010 at synthesis | over plan, corrected in the specification |
| Top size | 14,000 cells planned, 28,000 locked | 21,445 at synthesis (final commit) | over plan, corrected in the specification |
| Slice utilization | 53% at the start | 53.0% (R16) | met |
| Top channels | at most 12 um between slices | 11.90 um between the slices of a row; the rows face a 44.82 um central channel that holds the top's logic (R47) | met |
| Slice setup and hold at SS/FF, extracted | met | +5.2 ps setup and +0.2 ps hold after the ECO stage (R16) | met (sign-off: slack 36 of 36 items) |
| Slice detailed route | no violations | 0 markers after five passes (R16) | met |
| Slice DRC, LVS, IR drop, routing | sign-off | DRC 3 of 3, LVS 7 of 7, routing 6 of 6, IR drop 0.44% on VDD and 0.64% on VSS against 1.0% (R16 sign-off run), 0.46% and 0.64% with the slice-level workload (R44) | met |
| Top IR drop | at most 2.0% (the top's share of 3%) | 1.70% on VDD and 1.73% on VSS, fed at 99 bumps a rail on a 50 um grid (R46, on R36's layout); 0.65% and 0.78% when fed over whole M9 straps as before | met |
| Top setup and hold | met | R61, routed and extracted, in sign-off: setup met in both modes at SS, TT and FF (+4.4 ps), outputs met; hold -54.3 ps at FF in func (224 endpoints, the request inputs into the queue's tail), -51.4 ps at SS in func (the configuration registers into the trunk) and -62.8 ps at SS in shift (cfg_rst_n). R60: setup -78.3 ps, hold -76.4 ps. R36 (old floorplan): setup -662.8 ps | open (hold) |
| Top global route | no overflow (DR-10) | 0 gcells over capacity on every layer, with 1.101 million um of wire (R61) and 1.106 million um (R60, the result pins spread evenly); 34 at the slices' corners in R57 to R59, 8 (R42) and 10 (R47); the old floorplan left 3,387 (R35, R36) | met (R60, R61; not yet in a clean `make signoff`) |
| Top detailed route and DRC | no violations | 0 markers after seven passes (R61) and eight (R62); sign-off's routing check and LVS pass on R62, and R61's routing check has 1 corner spacing on M3; R60: 740 after four passes, 699 in the routing check and 22 LVS shorts; R36 on the old floorplan: 4,138, and the DRC deck found 320 markers in 16 rules that stock blocks do not break (R36's full sign-off run; not yet run on a central-channel GDS) | open (DRC deck) |
| SLVT share | at most 35% of cells | 5.1% slice (R16), 13.0% top routed (R36) | met |
| Keep-out, pin sides, layers | specification's floorplan | the floorplan check passes on the routed slice (R16, R34: 12 of 12), on the routed top of the old floorplan (R36: 13 of 13) and on the central channel's placement (R47: 13 of 13); with the scan ends of R53 it has 14 items and passes all of them on R53's tree and on the routed tops of R59, R60 and R61. It fails on R36's placement, whose south row is not mirrored, and on R47's, whose slice chains end on their ports | met on R61's routed top |
| Scan chains | every chain shifts | slice 2 x 3,289 flushed on the routed slice (R16, R34); top with all eight routed slices, 20 chains and 59,960 scan flops flushed on the routed top of R36 | met |
| Four-state reset | no unknown control output | none unknown | met |
| Clock skew, insertion, slew | 50 ps, 300 ps slice and 550 ps top, 60 ps | slice 41 ps skew at SS and 35 ps at FF, insertion 332 ps, clock slew 100.5 ps on 8 pins (R54); top core_clk insertion 667 to 774 ps at SS with 108 ps of skew, clock slew 201.8 ps at SS on 316 pins, the slices' registers 119 ps after the top's mean, port registers up to 51.5 ps from the mean against 45.5 (R61, routed; R60: 582 to 805 ps with 222 ps of skew; R36: 724 to 957 ps) | open, in signoff/pending |

## Repository

| Folder | Contents |
|---|---|
| doc/ | the specification, its floorplan and clocking part, the interface, the integration notes, the design review table |
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top-level testbench, the slice-level testbench, the four-state and scan-flush benches |
| model/ | the Python reference model, its tests, the vector generator, the Murphi models |
| tests/cases/ | vectors written by the reference model's generator |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD Tcl, one script per stage, and the hand-off rules (handoff.mk) |
| scripts/ | the landing checks and the project's own sign-off scripts |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the sign-off of both levels), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, Python 3 with NumPy, and rumur for the Murphi models. Only a run of `signoff` that ends in SIGNOFF PASS at every level counts as signed off.

## Use

The test command, which CI runs on every landing, is:

    make ci

It runs the bench, coverage and mutants of both levels through `signoff`, the reference model's tests, the four-state reset simulation, the flow of `corr_slice` through placement with the floorplan check, the synthesis of the top, and `signoff run --early` on both levels. It takes about 20 minutes on 15 cores.

The full sign-off is

    make signoff

which builds both levels to GDS, runs `signoff run` on each, and runs the project's own checks on the final databases: the floorplan check, the four-state reset, the scan flush of every chain, the SLVT share, the clock-tree figures and flat timing over the top and all eight slices. One `make -j 3` builds the two levels side by side, so the top's flow starts from the slice's global route and its detailed route runs beside the slice's, and the slice's sign-off runs beside the top's last stages once the slice's GDS is written. The top's sign-off waits for the slice's, whose verdict its levels check reads, and the project's checks run beside it. Each stage's log line gives its wall time. It takes several hours, most of it in detailed routing.

Other targets:

| Target | What it does |
|---|---|
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | the slice, stage by stage; `eco` swaps cells on setup paths for their SLVT twins on the routed database |
| `make place-top`, `make cts-top`, `make groute-top`, `make route-top`, `make eco-top`, `make final-top`, `make gds-top` | the top, built against early views of the slice's global route |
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

The integration notes (doc/integration.rst) give what the chip around Jarrah-CORR must provide: the port budgets, the rules that the feature, lookup and register sources must keep, the clock and reset pins and how a source or consumer is balanced against the block's insertion delay, the scan chains, the outline, pin positions, layers and keep-out, the 50 um bump grid on which the top's IR drop is analysed, the power in the sustained workload, and the views that `make handoff` writes. The outside view there holds for the central-channel floorplan. Its timing and clock figures are R36's, from the old floorplan, and have not yet been brought up to R59's.

## Open items

- The top's central-channel layout (R59, runs/r27_top_reset.rst) is routed but not clean. Its partial sign-off run reads setup -131.9 ps at SS and -133.4 ps at lookup_res_valid, hold -40.8 ps at FF and -63.7 ps in shift, 80 LVS shorts (VDD to VSS among them), 501 pins over the slew limit and port registers up to 99.8 ps from the mean. The router leaves 2,216 markers, gathered in the channel beside the pinned dispatch and reset registers. The port enable still reaches the result-valid gate in the strip in one 215 um stage, and the tree spreads from 590 to 668 ps on the global routes to 548 to 722 ps on the detailed routes, because the top's clock nets are routed without the tree's non-default rule. The DRC deck, IR, power, function and the project's flat timing and scan flush were not run on R59.
- R60 (runs/r28_top_pins.rst) found the router's hot spots in the result pins, which the pin placer had packed at the inner ends of their spans, and spread them evenly on M5. Its global route has no gcell over capacity and meets setup (+6.2 ps), and its router ended at 740 markers. Its first routed database was lost, since the detailed-route script changed while the router ran; the route was run again to the same 740 markers. Its partial sign-off run reads setup -78.3 ps (7 endpoints, into u_slice_6 and the trunk), hold -76.4 ps at the request inputs, output hold -16.2 ps at the result outputs, 22 LVS shorts and 699 routing markers, 520 of them touching a supply net on M3 under the M7 straps. Read group by group, the strip's registers came 65 ps earlier and the channel's 68 ps later on the detailed routes than the clock plan's estimate. R60 also routed the top's clock nets with the tree's non-default rule, which the clock class asks for: the router's first pass took 64 minutes against 33, with twice the spacing markers on M6 and M7, and the second ran three times slower, so that route was stopped and the rule is left off. The tree's spread on the detailed routes came from each group's lateness against the plan's estimate, 65 ps early for the strip and 68 ps late for the channel.
- R61 (runs/r29_top_lateness.rst) pads each clock group by that lateness at the end of the global route, after every repair, and gives the grid's rail-to-M7 stacks two cuts a layer. Its detailed route ends clean in seven passes, LVS passes, setup meets in every mode and corner, the outputs meet, and the groups' mean arrivals meet within 16 ps. Hold still misses at the request inputs, whose first registers hang on late leaves of the channel's tree (-54.3 ps at FF), on the configuration registers' paths into the trunk, because cfg_clk got no pad (-51.4 ps), and on cfg_rst_n in shift (-62.8 ps). The slices' registers came 119 ps after the top's mean instead of 60, since the channel came only 44 ps late on R61's cleaner routes. R62 takes its pads from R61's lateness and pads cfg_clk too (commit d26e629, the flow of main). Its detailed route also ends clean, and sign-off's routing check and LVS pass. The groups' means meet within 10 ps, cfg_clk lies 10 ps from core_clk's mean and the slices' registers 72 ps after the top's. Hold misses on 39 endpoints at FF instead of 224 (the request inputs, -54.5 ps), the configuration registers' paths meet, cfg_rst_n in shift misses by 82.3 ps, and setup misses by 37.0 ps on one endpoint (scan_in[12] into u_slice_6).
- The old floorplan was the first cause, and the top is re-planned (runs/r26_top_central.rst). The south row is mirrored, both rows' pins face one 45 um central channel with dispatch, collection and both trunks, and a 12 um south strip keeps the result output registers. The change was reviewed first (design review, FR-1 to FR-10). On the central channel, R55 to R59 found and fixed three causes at the global route: the core reset's synchronizer at the west edge, the reset pins' test-mode bypass timed at 909 ps in the flow, and a 70 ps hold margin that put delay cells on 7,285 scan inputs and ahead of the trunk's fan-out.
- `make signoff` now builds both levels side by side, the top's detailed route beside the slice's, but one unbroken run from a clean checkout has not been made. Its longest chain is estimated at about 5 h 10 min against the five hours that closure allows, most of it the slice's detailed route (2 h 54 min in R54). R59 was built on R54's slice, copied with its checksums renewed by hand, and the slice rebuilds in a clean run since its flow files changed. The earlier clean runs came in two halves (R34 and R36).
- A hold ECO on the routed database, which inserts delay cells and re-routes their nets, is written but not in the flow: on the slice its re-route took as long as a full first routing pass and was not finished, and on R60's routed top the router took every net's guides as work and counted 387,414 markers a tenth into its first pass, so it was stopped.
- The slice's port skew is closed: its clock plan gives the registers north of the left-feature pair branches of their own and balances every branch itself, and the rebuilt slice passes its own sign-off run (R54: port registers within 11.2 ps of the mean at SS, register skew 37.4 ps, setup +8.3 ps and hold +4.2 ps). The project's clock-tree script still fails on it, on insertion (332 ps against 300) and on clock slew (100.5 ps on 8 pins against 60); its skew is 41 ps at SS and 35 ps at FF. Until now that script's extracted parasitics never reached the timer and it read 75 ps; it now times the SPEF that it writes and fails on any unannotated clock net. runs/signoff.csv holds R54's slice figures.
- The clock trees miss the project's limits (signoff/pending): slice insertion 332 ps against 300 and clock slew 100.5 ps on 8 pins against 60 (R54, routed); top core_clk insertion 667 to 774 ps at SS against 550 with 108 ps of skew, clock slew up to 201.8 ps on 316 pins, and port registers up to 51.5 ps from the mean against 45.5 (R61, routed). In the central channel the slices' spine is about 490 um instead of 630, and the trees met at 590 to 668 ps at SS on R59's global routes, still over 550, since the slice adds about 290 ps.
- Flat timing (scripts/flat_timing.sh) ran on R36's extracted parasitics over the top and all eight slices, in both modes at SS, TT and FF, in 16 minutes, and fails: func setup -705.8 ps at SS (658 endpoints), func hold -70.0 ps at SS and shift hold -131.8 ps at SS. The causes are those of the top's own timing above.
- The scan flush passes on the routed slice (2 chains of 3,289 flops) and on the routed top of R36 with the eight routed slices (20 chains, 59,960 flops). The four-state reset and the SLVT share pass at both levels.
- Six mutants survive the top's bench (four of the 30 and two of the 20 control mutants). Each was run through all ten bench runs from two start states with its ports compared to the design's, and none can be reached from the ports within the bench's limits (runs/r16_top_mutants.rst). The slice's own bench leaves six survivors, in the bank controller's write queue and zero fill and the window aligner's valid, which no sequence at the slice's ports reaches (records of R38 and R44).
