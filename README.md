# Jarrah-CORR

Jarrah-CORR builds the correlation volume of one stereo feature row and serves the update network's lookups into its four-level pyramid, one 576-bit result a cycle at 1.1 GHz. It is closed on ASAP7 with the 256x64 SRAM in place of the withdrawn 256x128 part: a top level, `jarrah_corr`, and a hardened partition, `corr_slice`, placed eight times, with ten `fakeram_256x64` macros in each slice.

![corr_slice placed (run R8)](doc/images/corr_slice_place.png)

The picture is the placed slice of run R8 (commit dca8cf8) on its frozen outline of 113.238 x 196.83 um: the two bank columns at the west and east edges with their pins facing the logic, the left-feature pair in the middle of the north half, and the cells (grey) filling the rest, densest west of the left-feature pair. The placed top of run R12 is in doc/images/jarrah_corr_place.png.

The design is **not signed off**. The RTL is frozen (commit 398ea3b), and both outlines follow from it: 113.238 x 196.83 um for the slice and 540.756 x 450.9 um for the top (specification, section Size). The slice is placed, clocked and globally routed without overflow, but its detailed route has not converged in any run (R7, R9, R13). The top is placed and clocked against views of the slice's global route (R14). Neither level has reached GDS, so no full sign-off run exists yet.

## Targets

Figures are from the runs listed in runs/README.rst: R1 (commit 66275dd) for function, R13 (e605137) for the slice and R14 (e605137) for the top, except where a row names another run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Lookup latency | at most 14 cycles | 14 (R1) | met |
| Throughput | one result a cycle | 0 idle cycles in the sustained run (R1) | met |
| Row build | at most 16,384 cycles | 15,104 (R1) | met |
| Bench | every run passes | 10 of 10 (coverage run of 5b2ed6e) | met |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (5b2ed6e) | met, in CI |
| Mutants | 85% and 70% caught | 26 of 30, 18 of 20 (5b2ed6e) | met, six survivors listed in runs/r1_function.rst |
| Slice size | 26,000 cells planned, 52,000 locked | 34,010 at synthesis | over plan, corrected in the specification |
| Top size | 14,000 cells planned, 28,000 locked | 21,636 at synthesis | over plan, corrected in the specification |
| Slice utilization | 53% at the start | 53.0% (R8, R13) | met |
| Top channels | at most 12 um | 11.90 um between slices, 11.97 um between rows, on a floorplan of the final commit | met at the floorplan |
| Slice setup and hold at SS/FF after global route | met | +0.4 ps setup, +5.0 ps hold (R13) | met at global route |
| Slice global route | no overflow | 0 overflows (R8, R9, R13) | met |
| Slice detailed route | no violations | 13,359 after the first pass and 2,895 after the second, about 20 minutes a pass (R13) | open |
| Top setup and hold after the tree | met | -128 ps on the slice-to-strip result paths, -62 ps hold (R14) | open |
| SLVT share | at most 35% of cells | 5.1% slice, 8.1% top placed (R8, R12) | met |
| Keep-out, pin sides, layers | specification's floorplan | floorplan check passes on the placed slice (R8); at the top it failed on R12 and R14 (a slice 18 nm off the die); the final commit puts the slices on place_macro's grid, and a floorplan of it has all slices inside the die, but no placement of it has been checked | open at the top |
| Scan chains | every chain shifts | slice 2 x 3,289, top 3 core chains of 2,420 to 2,421 and a cfg chain of 65 (R8, R12) | see Open items |
| Four-state reset | no unknown control output | none unknown | met |
| Clock skew, insertion, slew | 50 ps, 300 ps slice and 550 ps top, 60 ps | slice 110 ps and 351 ps at SS after the tree (R13); top registers at 722 ps mean (R14) | open, in signoff/pending |
| Setup and hold in every mode, IR drop, DRC, LVS | sign-off | not run | open, no level at GDS |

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
| `make place`, `make cts`, `make groute`, `make route`, `make final`, `make gds` | the slice, stage by stage |
| `make place-top`, `make cts-top`, `make groute-top`, `make route-top`, `make final-top`, `make gds-top` | the top, built against early views of the slice's global route |
| `make views-early`, `make views` | the slice's abstract and timing views, from its global route or from the routed slice with its SPEF |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets of a placed level |
| `make model` | the Murphi models of the buffer handover (outside CI, about 4 minutes) |
| `make four-state`, `make scan-flush-slice`, `make scan-flush-top`, `make slvt`, `make clock-tree`, `make flat-timing` | the project's own sign-off scripts |
| `make images`, `make images-final` | layout pictures of the placed or routed levels |

Each stage waits on a checksum of its inputs, so a stage runs again only when the content of a script, a constraint or an earlier database changes.

`build/` holds every product and is never committed.

## Open items

- Detailed routing of the slice does not converge: 15,192 violations after the first pass in R7, 17,023 in R9 and 13,359 in R13 after the M5 and M6 straps were spread from 2.16 to 5.4 um, at 20 to 25 minutes a pass. R13 is down to 2,895 after its second pass and about 2,500 late in its third, the best so far, but it did not finish within the session. The placement is dense west of the left-feature pair and nearly empty in the north-east quarter. No marker report has been read yet, because the router writes it only at the end of a run. Until a slice routes, neither level reaches GDS and `make signoff` stops there.
- The clock trees miss the project's limits (signoff/pending): slice register skew about 110 ps against 50 and insertion up to 351 ps against 300; at the top the slices' branch takes 444 ps, so the top's registers sit at 722 ps against 550.
- At the top, after the tree, the paths from the slices' result outputs to the column OR registers in the south strip miss setup by up to 128 ps, and hold repair leaves -62 ps (R14). The top's global route needs more than ten rounds of overflow repair.
- The result output registers are on the balanced tree. Sign-off counts the lookup_res budget from the registers' mean arrival, against which an early branch needed about 450 ps of hold delay per output (R12). The interface's integration notes say so.
- Flat timing (scripts/flat_timing.sh) runs and fails as it should on stand-in data, but has not run on extracted parasitics, since no level is routed.
- The scan flush passes on the slice's global route of R9, with the chains ordered by clock leaf (2 chains of 3,289 flops). The top's reordered chains have not been flushed yet.
- Six mutants survive the bench. Each is explained in runs/r1_function.rst, and none could be caught at the ports.
