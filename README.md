# Jarrah-CORR

Jarrah-CORR builds the correlation volume of one stereo feature row and serves the update network's lookups into its four-level pyramid, one 576-bit result a cycle at 1.1 GHz. It is closed on ASAP7 with the 256x64 SRAM in place of the withdrawn 256x128 part: a top level, `jarrah_corr`, and a hardened partition, `corr_slice`, placed eight times, with ten `fakeram_256x64` macros in each slice.

![corr_slice routed (run R16)](doc/images/corr_slice_final.png)

The picture is the routed slice of run R16 (commit c6b4747 and the ECO stage of commit e1fdd8b) on its frozen outline of 113.238 x 196.83 um: the two bank columns at the west and east edges with their pins facing the logic, the left-feature pair in the middle of the north half, and the cells (grey) filling the rest.

![jarrah_corr routed (run R30)](doc/images/jarrah_corr_final.png)

The second picture is the routed top of run R30 (commit 43cfff9) on its outline of 540.756 x 450.9 um, cells only: the eight slices (blue) in two rows, the west notch with the ingress logic, the strip along the south edge with the column registers under the south row and the result path narrowing to the result pins, and the middle channel with the north row's relay buffers below its pins.

The design is **not signed off**. The RTL is frozen (commit 398ea3b, with the later changes listed in the specification, section RTL freeze), and both outlines follow from it: 113.238 x 196.83 um for the slice and 540.756 x 450.9 um for the top (specification, section Size). The slice is routed without a marker, has a GDS, and has had full sign-off runs (R16). The top went from placement to GDS for the first time in R30 (commit 43cfff9): its global route leaves 2,127 gcells over capacity at the middle channel, four detailed-route passes leave 2,325 markers, and setup misses by 807 ps on the extracted parasitics. Its first sign-off runs, in three parts by group, fail routing, LVS, slack, electrical, clocks and crossings on those figures, and pass the lock, size, equivalence, RTL, placement, grid, macros, parasitics, corners, power, IR drop, SDC, constrained and exceptions (runs/r14_top_r30.rst); no full run of the top has been made yet.

## Targets

Figures are from the runs listed in runs/README.rst: R1 (commit 66275dd) for function, R16 for the slice and R30 for the top (the flow of commit 43cfff9; of the later commits only ab1d70a changes a stage, the scan stitch's end of chain 19, so the top's placement differs from R30's there), except where a row names another run. The slice's sign-off run of R16 (the flow of commit e1fdd8b) ends `SIGNOFF OPEN corr_slice (not signed off): 25 passed; open: mutants, clocks`, so every check passes except the two on the pending list. Its figures are in runs/signoff.csv.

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
| Top setup and hold | met | -806.6 ps setup (573 of 17,114 endpoints at SS) and -65.3 ps hold in the flow on the extracted parasitics; sign-off: setup -806.6 ps at SS, hold -35.4 ps at FF in func and -117 ps at SS in shift (R30) | open |
| Top global route | no overflow in the strip (DR-10) | 2,127 gcells over capacity after ten passes, 11 of them in the strip, the rest at the middle channel beside the north row's input pins (R30; R22: 4,053) | open |
| Top detailed route | no violations | 2,325 markers after four passes (R30) | open |
| SLVT share | at most 35% of cells | 5.1% slice (R16), 14.1% top routed (R30) | met |
| Keep-out, pin sides, layers | specification's floorplan | floorplan check passes on the routed slice (R16); on the routed top of R30 12 of 13 items pass, and chain 19 ends on a reset synchronizer's first stage, which commit ab1d70a mends in the flow | open for the top |
| Scan chains | every chain shifts | slice 2 x 3,289 flushed on the routed slice (R16); top with all eight routed slices, 20 chains and 59,951 scan flops flushed on the routed top of R30 | met |
| Four-state reset | no unknown control output | none unknown | met |
| Clock skew, insertion, slew | 50 ps, 300 ps slice and 550 ps top, 60 ps | slice 98 ps and 343 ps at SS on the routed slice (R16); top registers 693 to 816 ps at SS on the routed top (R30) | open, in signoff/pending |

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

- The top is routed but not closed (R30, runs/r14_top_r30.rst). R22's overflow came from the slice's result pins, which stand in two groups of up to 24 pins a micron against about 13 M7 tracks a micron over the south row, so the north row's outputs spread sideways in the 12 um middle channel. Each north-row output now gets a relay buffer at its pin and a second one on the strip's top row, spread over the slice's width, and the top places at a density of 0.40 (runs/r13_top_channel.rst). R30's global route leaves 2,127 gcells over capacity, at the middle channel where the north trunk climbs into the slices' input pins, and four detailed-route passes leave 2,325 markers. Setup misses by 807 ps on the extracted parasitics and 3,550 pins break the 320 ps slew limit: the nets between the relays are kept from repair and detoured round the channel's overflow, and the first relays are the placer's BUFx3. The next run sizes the first relay for its wire and opens those nets to repair on the global routes; the slice's result pins spread over its width would remove the cause, at the cost of a new slice.
- The top's first sign-off runs (R30, by group, commit 43cfff9's configuration) pass lock, size, equivalence, RTL, placement, grid, macros, parasitics, corners, power, IR drop (static, within 2%), SDC, constrained and exceptions, and fail routing (the 2,325 markers), LVS (65 shorts at those markers, among them VDD to VSS), slack, electrical, clocks (port skew 61 ps against 45.5, clock slew 94 ps against 60 on five pins), crossings (chain 19 ended on a reset synchronizer's first stage, mended in the flow by commit ab1d70a) and structure (mended in the configuration by commit 7758150, which passes it on R30's layout). All are in signoff/pending. The DRC deck on the top's GDS was stopped after 59 of its 506 windows (30 minutes), which held 107,748 markers, most of them via enclosure rules (V2 to V7); the slice passes the same deck, so they come from the top's wiring or grid and are read next. A full run of the top, with the bench, coverage, mutants and gatesim in it, has not been made.
- The slice misses two sign-off items (R16): port registers lie up to 57 ps from the registers' mean at SS against 45.5, and the bench catches 24 of 30 of the slice's mutants against 85%. Both are in signoff/pending. The first needs the clock plan to pull the left-feature write registers towards the mean. For the second, R18 found that no input at the top's ports reaches any of the six survivors (runs/r9_slice_mutants.rst), so the slice's draw stays short with the top-level bench.
- The clock trees miss the project's limits (signoff/pending): slice register skew 98 ps against 50 and insertion up to 343 ps against 300 (R16, routed); the top's registers lie between 693 and 816 ps at SS against 550 on the routed top (R30), because the slices' spine reaches their pins at about 450 ps and the slice adds about 285 ps.
- Flat timing (scripts/flat_timing.sh) ran on R30's extracted parasitics over the top and all eight slices, in both modes at SS, TT and FF, and fails: func setup -802.5 ps at SS, func hold -35.4 ps at FF and shift hold -110.2 ps at SS. The causes are those of the top's own timing above.
- The scan flush passes on the routed slice of R16 (2 chains of 3,289 flops) and on the routed top of R30 with the eight routed slices (20 chains, 59,951 flops).
- The project's clock-tree script stopped on the routed top of R30, because the top's SDC, which it reads in its own scope, reuses the name of its list of clock ports; the list has its own name now. On R30 it reports core_clk insertion 569 to 676 ps at SS with 107 ps of skew at 6,669 sinks (58 ps at FF), cfg_clk 164 ps after core_clk, and the slices' registers 108 ps before the top's mean: it fails, as signoff/pending lists.
- Six mutants survive the top's bench (four of the 30 and two of the 20 control mutants), each explained in runs/r1_function.rst. The slice's six survivors lie in the bank controller's write queue, the broadcast's row start and the window aligner's valid, where the top never drives them (R18).
