# Jarrah-CORR

Jarrah-CORR builds the correlation volume of one stereo feature row and serves the update network's lookups into its four-level pyramid, one 576-bit result a cycle at 1.1 GHz. It is closed on ASAP7 with the 256x64 SRAM in place of the withdrawn 256x128 part: a top level, `jarrah_corr`, and a hardened partition, `corr_slice`, placed eight times, with ten `fakeram_256x64` macros in each slice.

![corr_slice routed (run R16)](doc/images/corr_slice_final.png)

The picture is the routed slice of run R16 (commit c6b4747 and the ECO stage of commit e1fdd8b) on its frozen outline of 113.238 x 196.83 um: the two bank columns at the west and east edges with their pins facing the logic, the left-feature pair in the middle of the north half, and the cells (grey) filling the rest.

The design is **not signed off**. The RTL is frozen (commit 398ea3b, with the later changes listed in the specification, section RTL freeze), and both outlines follow from it: 113.238 x 196.83 um for the slice and 540.756 x 450.9 um for the top (specification, section Size). The slice is routed without a marker, has a GDS, and has had full sign-off runs (R16). The top is placed, clocked and globally routed against views of the slice's global route (R19 to R22). Its global route leaves 4,053 gcells over capacity after ten passes and setup on the global routes misses by up to 279 ps (R22), and a first detailed route left 48,283 violations after its first pass and was stopped, so the top has no GDS and no sign-off run yet.

## Targets

Figures are from the runs listed in runs/README.rst: R1 (commit 66275dd) for function, R16 for the slice and R19 to R22 for the top (R22 with the flow of commit b3330d9, which the final commit keeps but for the reset pins' input delay), except where a row names another run. The slice's sign-off run of R16 (the flow of commit e1fdd8b) ends `SIGNOFF OPEN corr_slice (not signed off): 25 passed; open: mutants, clocks`, so every check passes except the two on the pending list. Its figures are in runs/signoff.csv.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Lookup latency | at most 14 cycles | 14 (R1, and every bench run since) | met |
| Throughput | one result a cycle | 0 idle cycles in the sustained run (R1) | met |
| Row build | at most 16,384 cycles | 15,104 (R1) | met |
| Bench | every run passes | every run passes on the RTL of the final commit, and in gate simulation of the slice (R16) | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (final commit) | met, in CI |
| Mutants | 85% and 70% caught | top 26 of 30 and 18 of 20 (R18); slice 24 of 30 and 17 of 20 (R18), where no input at the top's ports reaches the six survivors | top met; slice open, in signoff/pending |
| Slice size | 26,000 cells planned, 52,000 locked | 34,010 at synthesis | over plan, corrected in the specification |
| Top size | 14,000 cells planned, 28,000 locked | 21,444 at synthesis (final commit) | over plan, corrected in the specification |
| Slice utilization | 53% at the start | 53.0% (R16) | met |
| Top channels | at most 12 um | 11.90 um between slices, 11.97 um between rows (R19) | met |
| Slice setup and hold at SS/FF, extracted | met | +5.2 ps setup and +0.2 ps hold after the ECO stage (R16) | met (sign-off: slack 36 of 36 items) |
| Slice detailed route | no violations | 0 markers after five passes (R16) | met |
| Slice DRC, LVS, IR drop, routing | sign-off | DRC 3 of 3, LVS 7 of 7, routing 6 of 6, IR drop 0.44% on VDD and 0.64% on VSS against 1.0% (R16 sign-off run) | met |
| Top setup and hold | met | +4.3 ps setup and +9.1 ps hold after the tree (R22, placement estimate); -279.4 ps setup and -9.8 ps hold on the global routes (R22; R21: -510.5 and -40.3) | open |
| Top global route | no overflow in the strip (DR-10) | 4,053 gcells over capacity after ten passes, nearly all horizontal (R22; R20: 3,256), against 153,464 after two passes in R17 | open |
| Top detailed route | no violations | 48,283 after the first pass; stopped in the second (R22) | open |
| SLVT share | at most 35% of cells | 5.1% slice, 11.0% top placed (R16, R22) | met |
| Keep-out, pin sides, layers | specification's floorplan | floorplan check passes on the placed slice (R16) and the placed top (R19) | met |
| Scan chains | every chain shifts | slice 2 x 3,289 flushed on the routed slice (R16); top with all eight routed slices, 20 chains and 59,951 scan flops flushed on the clocked top of R20 | met |
| Four-state reset | no unknown control output | none unknown | met |
| Clock skew, insertion, slew | 50 ps, 300 ps slice and 550 ps top, 60 ps | slice 98 ps and 343 ps at SS on the routed slice (R16); top registers 738 to 821 ps at SS after the tree (R22) | open, in signoff/pending |

## Repository

| Folder | Contents |
|---|---|
| doc/ | the specification, its floorplan and clocking part, the interface, the design review table |
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | the top-level testbench, the four-state and scan-flush benches |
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

- The top is not routed. R19 found why R17's global route overflowed: the placer had filled the channels between the south-row slices, and the global router closes its highest layer over a macro whose obstructions reach the layer below, so M7 had no capacity over any slice. The channels now hold no rows, and the top's global route runs up to M8 with M8 closed to signals (runs/r10_top_r19.rst). R22 (runs/r12_top_r22.rst) found that no repair had touched the nets from the top to the slices, because the slice's model gives its pins no slew limit; the top's flow now holds every pin to the kit's 320 ps, which took setup on the global routes from -510 ps (R21) to -279 ps. What remains is the estimate: the repairs judge wires with the mean of M4 to M7 (16.0 ohm per um), while R22's global routes put nets over 100 um on a mix that averages 25.5 ohm per um, with 14% on M2 and 23% on M3. Repairing timing on the global routes themselves did not finish its first pass in 26 minutes, and an estimate set to R22's layer mix (R23) added about 5,400 cells and made overflow and timing worse (-376 ps), so the wiring lacks room rather than the repairs lack sight. Ten overflow passes leave 4,053 gcells over capacity, at the middle channel under `u_slice_3` and `u_slice_5`, where the repair's buffers for the north row's outputs stand in the channel's rows and their nets jog along it beside the north trunk. The detailed route, started anyway to see its behaviour, left 48,283 violations after its first 40-minute pass, two fifths of them on M6, V6 and M7, where the top's M7 straps are the first suspect; it was stopped. So the top has no GDS and no sign-off run, and `make signoff` cannot pass the top's detailed route until it converges.
- The slice misses two sign-off items (R16): port registers lie up to 57 ps from the registers' mean at SS against 45.5, and the bench catches 24 of 30 of the slice's mutants against 85%. Both are in signoff/pending. The first needs the clock plan to pull the left-feature write registers towards the mean. For the second, R18 found that no input at the top's ports reaches any of the six survivors (runs/r9_slice_mutants.rst), so the slice's draw stays short with the top-level bench.
- The clock trees miss the project's limits (signoff/pending): slice register skew 98 ps against 50 and insertion up to 343 ps against 300 (R16, routed); the top's registers lie between 741 and 826 ps at SS against 550 after the tree (R20), because the slices' spine reaches their pins at about 450 ps and the slice adds about 285 ps.
- Flat timing (scripts/flat_timing.sh) runs and fails as it should on stand-in data, but has not run on extracted parasitics, since the top is not routed.
- The scan flush passes on the routed slice of R16 (2 chains of 3,289 flops) and on the clocked top of R20 with the eight routed slices (20 chains, 59,951 flops). The top's flush has to run again on its routed netlist.
- Six mutants survive the top's bench (four of the 30 and two of the 20 control mutants), each explained in runs/r1_function.rst. The slice's six survivors lie in the bank controller's write queue, the broadcast's row start and the window aligner's valid, where the top never drives them (R18).
