R64 and R65: the first routed top of the repaired ingress, and repeaters for the south row's crossings
=====================================================================================================

R64 routes R63's global route of the top (commit 6267cd3's RTL) with the detailed route stopped after its fourth pass, and takes it through the ECO, the final stage, the GDS and both sign-off runs. It is the first routed top of the current RTL. R65 is a trial of the top's flow with a repeater on each net that crosses the south row, taken as far as the global route.

The detailed route
------------------

R63's route stopped in its fifth pass, the router's clean-up pass over the guides of the markers, with the exception `vector<bool>::_M_fill_insert`, twice. Its fourth pass had left 100 markers, 51 of them in one 20 x 20 um spot of the central channel round x 390 um, y 215 um, most of them shorts and spacing against the supply rails. The route now ends after its fourth pass (TOP_ROUTE_PASSES 3, commit b3283ce).

That commit also tried a second router session on the routed top, to repair the markers that the fourth pass leaves. It read the routed database and stopped 12 minutes into its first pass:

::

  [ERROR DRT-1231] Pin u_result_collect.transfer_result\[523\]_reg/SE does not have access point
  Error: route_repair.tcl, 19 DRT-1231

The make then deleted the first session's database, since both sessions were one recipe. The second session is gone from the flow (commit a8906c8), and the route from 00:01 to 01:20 (4,754 s on 14 threads) repeated R63's counts exactly: 18,191, 3,294, 2,494 and 100 markers. The 100 markers go to the routing check and the DRC deck.

ECO and final stage
-------------------

On the flow's own extraction the ECO ends at -49.9 ps setup (TNS -111 ps) and -45.0 ps hold (TNS -4,583 ps). The worst setup path runs from `core_rst_n` into its synchronizer, and the worst hold path from `error_event[3]_reg` into `u_axil_regs.error_q[3]_reg`, from `core_clk` to `cfg_clk`. The final stage puts the top's registers at 642.9 to 721.1 ps at SS (mean 679.8 ps) and 357.7 to 437.1 ps at FF, and reads 215 slew violations, the worst 809 ps at `wire20295/A`.

Sign-off
--------

Sign-off ran in two runs side by side, every check but the DRC deck, the bench, coverage, mutants and gate simulation at eight jobs (runs/logs/r64_top_signoff.txt), and the DRC deck alone at six. The first ends:

::

  SIGNOFF FAIL jarrah_corr (not signed off): 17 passed; failed: routing, ir, lvs, slack, clocks, goals; open: electrical; not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, gatesim, drc, record

Goals fail only because the bench's three figures come from the function run (R63), not from this one. Against R62, the last routed top, R63's flow changes did most of what they were meant to: the request inputs' hold misses fell from -54.5 ps to -7.4 ps at FF, shift mode's miss from `cfg_rst_n` is gone, and so is the port-skew miss, whose pending row sign-off now asks to remove. What is left:

- Setup: -49.9 ps at SS on 6 endpoints, from the channel trunk's left-pixel registers into `u_slice_6/left_wr_data`, the trunk's longest run, and -1.4 ps on `lookup_req_ready` against its output budget.
- Hold: -10.1 ps at SS and -4.7 ps at TT from `error_event[3]_reg` into `u_axil_regs.error_q[3]_reg`, and -12.3 ps at FF on 22 endpoints, the worst from `corr_shift[3]_reg` into the trunks' `cfg_shift` registers. The worst paths at SS and TT and the worst at FF run from one clock to the other. The FF report's other misses include `lookup_req_data[8]` into the request queue (-7.4 ps), the ingress FIFO into the trunk (-5.6 ps) and a slice output into the column registers (-3.8 ps). No hold repair runs after the global route.
- Slew: 215 pins over the limit at SS, worst 0.81 ns, the result path's crossings of the south row as in R62 (232).
- Clock slew: 63.8 ps at TT on `build_done_relay[0]_reg/CLK`, against R62's 186 ps on 8 pins.
- Routing: 87 violations in sign-off's check, 38 of them shorts, 45 between x 380 and 400 um and y 200 and 240 um, and 10 shorts in LVS, all from the route's 100 markers.
- IR drop: 2.39% on VDD (16.7 mV) at a clock buffer in the central channel, against the top's 2.0%, the first drop read on a central-channel top. VSS passes.

The project's checks on the routed top: the floorplan check passes 14 of 14, the SLVT share is 9.3%, and the scan flush shifts all 20 chains and 59,957 scan flops. The clock-tree script fails: `core_clk` insertion 691 to 774 ps at SS with 84 ps of skew, and clock slew up to 178.6 ps at SS on 387 pins. The `cfg_clk` registers' mean is 1 ps before `core_clk`'s at SS.

Flat timing
-----------

Flat timing over the top and all eight slices, extracted, took 682 s with six sessions (runs/logs/r64_flat_timing.txt):

::

  mode   corner  role      setup (ps)        TNS (ps)   ends   hold (ps)        TNS (ps)   ends
  func   SS      slow        -114.315       -2581.435    119     -10.135         -10.492      2
  func   TT      typical       61.603           0.000      0      -4.713          -4.713      1
  func   FF      fast         131.588           0.000      0     -12.340        -174.089     57
  func SS: Between the clocks (worst slack, ps): setup core_clk to cfg_clk 357.1, hold core_clk to cfg_clk -10.1, setup cfg_clk to core_clk 406.8, hold cfg_clk to core_clk 37.9
  func FF: Between the clocks (worst slack, ps): setup core_clk to cfg_clk 575.8, hold core_clk to cfg_clk -6.9, setup cfg_clk to core_clk 621.2, hold cfg_clk to core_clk -12.3

Shift mode gives the same hold figures. The worst setup path is the one that sign-off reads at the top alone, which ends in `u_slice_6`'s left-pixel input register and loses another 64 ps to the slice's own clock and setup. The slacks between the clocks give the integration notes' bound on the two clock pins: at SS `cfg_clk` must lead `core_clk` by 10.1 to 37.9 ps, and at FF both hold checks between the clocks miss, so no offset meets them.

R65: repeaters in the south row's channels
-------------------------------------------

Every slew miss of R62's sign-off (232 pins at SS) sat at the far end of a single stage of about 200 um from the central channel to the south strip over the south row, where no cell can stand. R65 keeps rows in the south row's three 11.9 um channels and puts a repeater on each net that crosses the row (commit aa2e62f):

- The floorplan keeps the rows of the south row's channels, under placement blockages, so that the global placer leaves them empty and the power grid serves them.
- After global placement, relay_crossings (flow/relay_buffers.tcl) swaps the blockages for an exclusive region and puts a BUFx6f on each net whose driver stands on one side of the row and some of whose loads stand on the other, in the channel nearest to both ends and at the height that gives its two stages about equal lengths. Nets with more than nine pins, nets on a port and scan inputs are left alone.
- snap_to_rows (flow/common.tcl) leaves out rows inside a blockage or region, and cells of a region's group, which the legalizer keeps in the region.

The first tries failed in ways that shaped the script. An empty exclusive region at the floorplan made the global placer diverge (GPL-0304). Kept blockages made the legalizer's check count every tap and repeater in the channels as outside the rows (DPL-0004, 4,969 cells). Its check also found three overlaps among the fixed repeaters, and repeaters with a do-not-touch flag stopped the electrical repair (RSZ-3006), as did do-not-touch nets that the setup repair tried to swap pins on (ODB-0372). Snapped to the nearest free row, they ended at the channels' ends instead of their middles. In the script as committed the repeaters are movable members of the region's group, and only a far net whose loads are all registers is kept from the repairs.

The global route stopped in its fourth overflow round with GRT-0183 (heap underflow in the 3D maze route) on the trunk net net12600, and ran through without resistance-aware layer assignment (commit 2e20af2).

==========================  ====================  ====================
Figure                      R63                   R65 trial
==========================  ====================  ====================
crossing repeaters          none                  595 (593 after the repairs)
slew misses, placement      354                   50
WNS, placement              -10.3 ps              -0.06 ps
slew misses, clock tree     357                   57
WNS, clock tree             -60.9 ps              -53.1 ps
global route overflow       0                     0
wire                        1.093 million um      1.170 million um
M7 usage                    not recorded          0.8%
setup, global routes        +37.1 ps              -14.9 ps
hold, global routes         -37.1 ps (TNS -3,075) -24.8 ps (TNS -140)
slew misses, global routes  35                    78, 63 of them SE pins
==========================  ====================  ====================

All figures are the flow's estimates, not sign-off's. On the global routes the crossing repeaters' inputs no longer lead the slew list, and most misses left are scan-enable pins of the transfer registers behind one buffer (`wire3329`, 520 ps). Setup lost 52 ps against R63, with the long nets on M2 to M6 instead of M7 and the registers' mean arrival 32 ps later at SS (694.5 ps). R65 was not routed in detail, since its route and sign-off would not have ended within the session.

What was not run
----------------

The DRC deck's run on R64's GDS started at 02:23 beside the rest and had not ended when these results were written, so the deck has still not judged a central-channel top. The bench, coverage, mutants and gate simulation were left out of R64's sign-off runs: the first three ran in R63's function run on the same RTL, and the top's gate simulation has not run on a central-channel top. R65 was not routed in detail.
