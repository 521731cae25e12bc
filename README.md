# Jarrah-CORR

Jarrah-CORR builds the correlation volume of one stereo feature row and serves the update network's lookups into its four-level pyramid, one 576-bit result a cycle at 1.1 GHz. It is closed on ASAP7 with the 256x64 SRAM in place of the withdrawn 256x128 part: a top level, `jarrah_corr`, and a hardened partition, `corr_slice`, placed eight times, with ten `fakeram_256x64` macros in each slice.

![corr_slice routed (run R16)](doc/images/corr_slice_final.png)

The picture is the routed slice of run R16 (commit c6b4747 and the ECO stage of commit e1fdd8b) on its frozen outline of 113.238 x 196.83 um: the two bank columns at the west and east edges with their pins facing the logic, the left-feature pair in the middle of the north half, and the cells (grey) filling the rest.

![jarrah_corr routed (run R30)](doc/images/jarrah_corr_final.png)

The second picture is the routed top of run R30 (commit 43cfff9) on its outline of 540.756 x 450.9 um, cells only: the eight slices (blue) in two rows, the west notch with the ingress logic, the strip along the south edge with the column registers under the south row and the result path narrowing to the result pins, and the middle channel with the north row's relay buffers below its pins.

The design is **not signed off**. The RTL is frozen (commit 398ea3b, with the later changes listed in the specification, section RTL freeze), and both outlines follow from it: 113.238 x 196.83 um for the slice and 540.756 x 450.9 um for the top (specification, section Size). The slice is routed without a marker, has a GDS, and has had full sign-off runs (R16). The top went from placement to GDS for the first time in R30 (commit 43cfff9), and its first full sign-off run, on R30's layout with the configuration of commit ce3e6ae, ends `SIGNOFF OPEN jarrah_corr (not signed off): 21 passed; open: crossings, routing, drc, lvs, slack, clocks, electrical, levels` (runs/r15_top_r31.rst). Run R31 (commits 7cfd9e4 and eeffdf5) takes the placer's buffer chains off the relayed outputs, estimates the top's wires at the ratio that R30's extraction showed, and repairs hold with a margin: its global route has 1,360 gcells over capacity against R30's 2,127 and misses setup by 330 ps on the global routes against R30's 559 (runs/r15_top_r31.rst). R33 and R35 (runs/r17_top_r33.rst) answer R31's worst paths in the RTL: a relay register on each slice's `build_done`, placed below the slice's output, and a registered stall for the stall counter take both out of the worst paths; a third change, per-slice copies of the lookup fields, only moved its path and was taken out again. R35, with the copies out and the slices' clock set 60 ps after the top's, meets hold on the global routes for the first time but misses setup by 763 ps on one long net into `u_slice_7`, with 3,387 gcells over capacity; neither run was routed further. R34 (runs/r18_slice_clean.rst) rebuilt the slice from a clean checkout: the same layout as R16 bit for bit, and the same sign-off verdict.

## Targets

Figures are from the runs listed in runs/README.rst: R1 (commit 66275dd) for function, R16 for the slice, and R30 (the flow of commit 43cfff9) and R31 (commits 7cfd9e4 and eeffdf5, through the global route) for the top, except where a row names another run. The slice's sign-off run of R16 (the flow of commit e1fdd8b) ends `SIGNOFF OPEN corr_slice (not signed off): 25 passed; open: mutants, clocks`, so every check passes except the two on the pending list. The top's full sign-off run on R30's layout ends OPEN on eight groups, each on the pending list. The figures of both runs are in runs/signoff.csv.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Lookup latency | at most 14 cycles | 14 (R1, and every bench run since) | met |
| Throughput | one result a cycle | 0 idle cycles in the sustained run (R1) | met |
| Row build | at most 16,384 cycles | 15,104 (R1) | met |
| Bench | every run passes | every run passes on the RTL of the final commit, in gate simulation of the slice (R16) and of the top, on its synthesized and R30's final netlist (20 of 20 in the top's full sign-off run) | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (final commit) | met, in CI |
| Mutants | 85% and 70% caught | top 26 of 30 and 18 of 20 (top's full sign-off run on R30's configuration); slice 26 of 30 and 18 of 20 with the slice-level testbench, 24 of 30 and 17 of 20 with the top-level bench alone (R18). No input at the ports reaches any of the survivors at either level (runs/r9_slice_mutants.rst, runs/r16_top_mutants.rst, runs/r20_slice_bench.rst) | top met; slice met, but not at a release, where only the design's own bench counts |
| Slice size | 26,000 cells planned, 52,000 locked | 34,010 at synthesis | over plan, corrected in the specification |
| Top size | 14,000 cells planned, 28,000 locked | 21,445 at synthesis (final commit) | over plan, corrected in the specification |
| Slice utilization | 53% at the start | 53.0% (R16) | met |
| Top channels | at most 12 um | 11.90 um between slices, 11.97 um between rows (R19) | met |
| Slice setup and hold at SS/FF, extracted | met | +5.2 ps setup and +0.2 ps hold after the ECO stage (R16) | met (sign-off: slack 36 of 36 items) |
| Slice detailed route | no violations | 0 markers after five passes (R16) | met |
| Slice DRC, LVS, IR drop, routing | sign-off | DRC 3 of 3, LVS 7 of 7, routing 6 of 6, IR drop 0.44% on VDD and 0.64% on VSS against 1.0% (R16 sign-off run) | met |
| Top setup and hold | met | R30, extracted: -806.6 ps setup at SS (573 of 17,114 endpoints) and -117 ps hold (shift, SS) in the full sign-off run. On the global routes: R31 -330.3 ps setup at SS, TNS -70,842, hold -44.5 ps; R33 -356.8 ps, TNS -31,849, hold -36.9 ps; R35 -763.4 ps (one net into `u_slice_7/lookup_valid`), TNS -49,413, hold +6.7 ps | open |
| Top global route | no overflow in the strip (DR-10) | R31: 1,360 gcells over capacity after ten passes, 1,072 of them on M6, nearly all within 50 um of the middle channel's west end beside `u_slice_1`'s pins and 2 in the strip (R30: 2,127, R22: 4,053). R33: 4,094, in and beside the middle channel between x 50 and 250 um, 3 in the strip. R35: 3,387, nearly all at the middle channel's west end as in R31. | open |
| Top detailed route and DRC | no violations | 2,325 markers after four passes (R30); the DRC deck finds 189 markers in 13 rules that stock blocks do not break, at those markers (R30's full sign-off run) | open |
| SLVT share | at most 35% of cells | 5.1% slice (R16), 14.1% top routed (R30) | met |
| Keep-out, pin sides, layers | specification's floorplan | floorplan check passes on the routed slice (R16); on the routed top of R30 and the placed top of R31 12 of 13 items pass, and chain 19 ends on a reset synchronizer's first stage; with the stitch of commit cbc07f6, R31's global placement and R33's placement pass 13 of 13 | open for the top until a routed top passes |
| Scan chains | every chain shifts | slice 2 x 3,289 flushed on the routed slice (R16); top with all eight routed slices, 20 chains and 59,951 scan flops flushed on the routed top of R30 | met |
| Four-state reset | no unknown control output | none unknown | met |
| Clock skew, insertion, slew | 50 ps, 300 ps slice and 550 ps top, 60 ps | slice 98 ps and 343 ps at SS on the routed slice (R16); top registers 693 to 816 ps at SS on the routed top (R30) | open, in signoff/pending |

## Repository

| Folder | Contents |
|---|---|
| doc/ | the specification, its floorplan and clocking part, the interface, the design review table |
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top-level testbench, the slice-level testbench, the four-state and scan-flush benches |
| model/ | the Python reference model, its tests, the vector generator, the Murphi models |
| tests/cases/ | vectors written by the reference model's generator |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD Tcl, one script per stage |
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

which builds both levels to GDS, runs `signoff run` on the slice and then on the top, and runs the project's own checks on the final databases: the floorplan check, the four-state reset, the scan flush of every chain, the SLVT share, the clock-tree figures and flat timing over the top and all eight slices. It takes several hours, most of it in detailed routing.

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

Each stage waits on a checksum of its inputs, so a stage runs again only when the content of a script, a constraint or an earlier database changes.

`build/` holds every product and is never committed.

## Open items

- The top is routed but not closed. In R30 (runs/r14_top_r30.rst) four detailed-route passes left 2,325 markers, setup missed by 807 ps on the extracted parasitics and 3,550 pins broke the 320 ps slew limit. Reading R30's database showed three causes (runs/r15_top_r31.rst): the first relays on the north row's outputs were the placer's BUFx3, the placer's buffer chains stayed on the relayed nets beyond the second relay and led them back up to the middle channel, and the placement estimate gave the long nets only about two thirds of their extracted capacitance, so the repairs left them weak. R31 mends all three and repairs hold with a 70 ps margin on the estimate. Its global route has 1,360 gcells over capacity (R30: 2,127), nearly all at the middle channel's west end beside `u_slice_1`'s pins, and misses setup by 330.3 ps on the global routes (R30: 558.6). Its detailed route left 11,700 markers after two passes (R30: 8,591), most of them in the strip where the result path narrows to the result pins; it was stopped there, unfinished.
- R31's worst paths led to three RTL changes after the freeze, each with its report line in the specification (section RTL freeze). The relay register on `build_done` and the registered stall took their paths out of the 200 worst endpoints on R33's global routes. The per-slice copies of the lookup fields only moved the dispatch path ahead of the copies (-356.8 ps from the `lookup_req_valid` port) and were taken out again in R35. The dispatch into the north row's slices, and the top's other inputs into the slices (`left_wr_data`, `bcast_data`, `lookup_valid`, to -165 ps on R33's global routes), still run several hundred microns from registers on the top's tree into slices whose registers are clocked about 108 ps before the top's mean (R30, the project's clock-tree script). What the next run needs is listed at the end of runs/r17_top_r33.rst.
- R33 stopped after the global route: three times R31's overflow, in and beside the middle channel, and no better worst path. Its global route also showed two traps of the router, both mended in the flow: dropping the clock rule from one clock net at a time (four nets in 52 minutes), and a failure when the setup repair took a buffer out with the router in incremental mode (runs/r17_top_r33.rst).
- `make signoff` from a clean checkout: the slice's half ran in R34 (commit 16fdb8f) and rebuilt R16's layout bit for bit, with the same sign-off verdict. The top's half has not run from a clean checkout: the top's flow takes about six hours (R31: an hour of global route, about an hour for each of four detailed-route passes, and the stages before), so it has been built stage by stage on kept build folders.
- The top's first full sign-off run (R30's layout, the configuration of commit ce3e6ae) passes 21 groups, among them the bench, coverage, gatesim, mutants, equivalence, RTL, structure, grid, IR drop and power, and is open on crossings (chain 19 ends on a reset synchronizer's first stage; commit cbc07f6 mends the stitch, after R31 was placed), routing (the 2,325 markers), DRC (189 markers in 13 rules at those markers), LVS (65 shorts at those markers, VDD to VSS among them), slack, electrical, clocks (port skew 61 ps against 45.5, clock slew 94 ps against 60 on five pins) and levels (the slice's own run is open). All are in signoff/pending.
- The slice misses one sign-off item (R16): port registers lie up to 57 ps from the registers' mean at SS against 45.5. It is in signoff/pending, and needs the clock plan to pull the left-feature write registers towards the mean. The top-level bench catches only 24 of 30 of the slice's mutants, because no input at the top's ports reaches the six survivors (runs/r9_slice_mutants.rst). The slice-level testbench, an extra bench of the slice, brings the draw to 26 of 30 (runs/r20_slice_bench.rst), but a release counts the design's own bench alone.
- The clock trees miss the project's limits (signoff/pending): slice register skew 98 ps against 50 and insertion up to 343 ps against 300 (R16, routed); the top's registers lie between 693 and 816 ps at SS against 550 on the routed top (R30), because the slices' spine reaches their pins at about 450 ps and the slice adds about 285 ps. On R31's global routes they lie between 724 and 894 ps.
- Flat timing (scripts/flat_timing.sh) ran on R30's extracted parasitics over the top and all eight slices, in both modes at SS, TT and FF, and fails: func setup -802.5 ps at SS, func hold -35.4 ps at FF and shift hold -110.2 ps at SS. The causes are those of the top's own timing above.
- The scan flush passes on the routed slice of R16 (2 chains of 3,289 flops) and on the routed top of R30 with the eight routed slices (20 chains, 59,951 flops).
- The project's clock-tree script on the routed top of R30 reports core_clk insertion 569 to 676 ps at SS with 107 ps of skew at 6,669 sinks (58 ps at FF), cfg_clk 164 ps after core_clk, and the slices' registers 108 ps before the top's mean: it fails, as signoff/pending lists.
- Six mutants survive the top's bench (four of the 30 and two of the 20 control mutants). Each was run through all ten bench runs from two start states with its ports compared to the design's, and none can be reached from the ports within the bench's limits (runs/r16_top_mutants.rst). With the slice-level testbench the slice keeps six survivors, in the bank controller's write queue and zero fill and the window aligner's valid, which no sequence at the slice's ports reaches (runs/r20_slice_bench.rst).
