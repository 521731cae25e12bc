R60: the result pins spread, and the top's clock nets routed with their rule
===========================================================================

R60 is the flow of commit a3298e3 (the floorplan of 902cb80 and the clock rules of 050e209, without the detailed route's restored rules) on R54's slice, in a build folder seeded with R54's routed slice and its views, whose checksums were renewed by hand for flow files that the slice reads the same way (the clock rules of the global and detailed routes act only where the top's recipes set CLOCK_NDR=0 and CLOCK_NDR_ROUTE=1). It is a development run, not the clean `make signoff` that closure asks for. It starts from the floorplan, since its changes are there and in the clock tree.

What R59 showed
---------------

R59's detailed route left 2,216 markers. Read by 10 um bins, 457 of them lay in one bin at x 290 to 300 um, y 210 to 220 um, the mouth of the 12 um channel between `u_slice_2` and `u_slice_4`, and 761 in the 20 x 20 um round it. 280 more lay in the strip at x 280 to 290 um, y 0 to 10 um. The placement behind them:

- The bin at the channel's mouth held 194 of repair_design's wire repeaters, 89 placement buffers, 60 of the collection's transfer registers and 45 delay cells, at 92% utilization, with 1,163 signal pins.
- The strip's bins at x 230 to 300 um held the result output registers, the port buffers and their repeaters, at 87 to 92% utilization, with up to 1,424 signal pins in 10 x 10 um.
- The result pins caused both. The pin placer, given the spans x 150 to 250 and 280 to 380 um, drew each pin to the end of its span nearest the request: 243 pins stood between x 240 and 250 um, 236 between 280 and 290 um, and 479 of the 593 within 40 um, on M3 and M5. The output registers followed the pins, the transfer registers followed the output registers, and the repeaters of the 593 crossings, which cannot stand over a slice, were moved to the nearest row at the channel's mouth. In the strip the pins' M3 met the supply rails: 280 shorts and spacing markers at y 0.2 to 0.5 um.
- The 100 pinned dispatch and reset registers stood sixteen to a row, two flop widths apart, in 42 x 4 um, with 213 markers among them.

The clock spread was read on R59's extracted parasitics, register by register: the central channel's registers arrive at 710 to 753 ps at SS, the west notch's and the north row's at 620 to 740 ps, and the south strip's at 587 to 598 ps, so the channel comes about 140 ps after the strip, where the whole tree spread over 78 ps on the global routes. The extracted clock nets run mostly on M6 and M7 (12,814 um and 4,997 um of 24,840 um), not on the lower layers, so the layers do not explain the spread. Of the top's 940 clock nets only 91 had the tree's rule after the tree, the global route cleared it from those, and every clock net was drawn at the minimum spacing, the channel's nets beside the signals that cross the channel on M6.

Changes
-------

- The result pins stand seven M5 tracks apart in bit order, on M5 only (commit 902cb80): `lookup_res_data[287:0]` and then the column from x 150 um, and the valid and tag and then `lookup_res_data[575:288]` from x 280 um.
- The dispatch and reset anchors stand twelve to a row, three flop widths apart, in every other row within 6 um of the channel's middle (commit 902cb80).
- The tree builder is asked for its rule on every level (`-apply_ndr full`), which gives it to 101 of the 930 clock nets. The global route still clears it, but keeps its name on each net, and the top's detailed route puts it back and gives it to every other clock net whose pins span more than 20 um, 221 more nets (commit 050e209).

Figures by stage
----------------

=================  ============  ============  ================  ==========
Stage              WNS (ps)      TNS (ns)      Hold (ps)         Overflow
=================  ============  ============  ================  ==========
placement          -48.3         -0.70
clock tree         -94.3         -12.5         +4.1
global route       +6.2          0.0           -1.3 (1 endpoint) 0
=================  ============  ============  ================  ==========

- At placement the densest 10 um bins hold 0.37 to 0.40 utilization and up to 1,130 signal pins, in the west notch; R59's placement had 0.86 at the strip's result pins and 0.70 at the channel's mouth. The worst path at placement runs from the synchronizer's last stage through the result-valid gate in the strip to `lookup_count` in the notch (-48.3 ps), as in R59, where the setup repair on the routes closed it.
- After the tree the worst endpoints are the trunk's broadcast registers behind `right_feat_tvalid` (-94.3 ps, 123 of the 200 reported) and `lookup_count`. The tree spreads the top's registers from 591.8 to 695.2 ps at SS (R57's tree: 575.3 to 669.9 ps).
- The global route left no gcell over capacity on any layer, the first top route to do so (R59: 34 at the slices' corners), with 1.106 million um of wire (R59: 1.19 million). The setup repair on the routes closed setup to +6.2 ps, and hold misses by 1.3 ps at one endpoint; the stage holds 6,907 delay cells (R59: 6,852). The registers lie between 586.6 and 684.3 ps at SS on the global routes (R59: 590.3 to 668.3 ps).
- The floorplan document shows the congestion pictures of this global route (`make congestion-images`).

The first detailed route, with the clock rules
----------------------------------------------

R60's first detailed route put the tree's rule back on the 101 nets and gave it to the 221 other clock nets whose pins span more than 20 um (CLOCK_NDR_ROUTE=1, commit 050e209), at 14 threads.

===============================  =================  =================
First pass                       R59 (no rule)      R60 (rule on 322)
===============================  =================  =================
elapsed                          33 min             64 min
CPU                              5.3 h              13.4 h
markers                          33,090             38,863
metal spacing on M6              1,853              4,024
shorts on M6                     1,386              2,337
metal spacing on M7              43                 413
cut spacing on V5                621                1,064
===============================  =================  =================

The rise is on M6 and M7, where the clock nets run, and in the spacing classes that the rule's double spacing sets. The second pass reached a tenth of its work in 13.7 minutes, against R59's 4.8, so the four passes would have taken about four hours. The route was stopped there, and the top's recipe no longer sets CLOCK_NDR_ROUTE (commit a3298e3). R60 is routed from the same global routes without the rule.

The detailed route without the clock rules
------------------------------------------

From the same global routes, with the flow's four passes at 14 threads (81.8 minutes, 15.8 CPU hours):

===========================  ===========  ===========
Detailed route pass          R59          R60
===========================  ===========  ===========
0                            33,090       27,160
1                            9,100        6,281
2                            8,234        5,471
3 (last)                     2,216        740
===========================  ===========  ===========

Of the 740 markers, 411 are shorts, 158 metal spacing, 91 end-of-line keep-out, 37 rechecks, 21 cut spacing, 19 end-of-line spacing and 3 cut shorts; 558 are on M3. 522 of them touch a supply net, nearly all on M3 at the row boundaries; 458 of those lie under the M7 straps (x = 2.0 + k x 10.8 um), where the grid connects every M2 rail to the straps with a via stack that lands on M3, so that the vertical signal wires on M3 meet the stacks' M3 pads. None joins VDD to VSS. No 10 um bin holds more than 78 (x 390 to 400 um, y 210 to 220 um, at the channel's south edge), against 457 in R59's worst bin. The hot spots at the channel's mouth and at the result pins are gone.

The route ended, but its database was not written: the detailed-route script was edited while the router ran (two comment lines, commit a3298e3), OpenROAD reads its script as it goes, and after the last pass it read on from a shifted offset and stopped on a broken command before `write_db`. The marker figures above come from the router's own reports of that run (5_route_drc.rpt after each pass). The route was started again from the same global routes, ended at the same 740 markers in 89 minutes, and this time wrote its database. A stage's script must not change while the stage runs.

On the extracted parasitics after the ECO stage (the flow's final report):

===================  ==========================  ==========================
Check                R59                         R60
===================  ==========================  ==========================
setup, SS            -232.0 ps, TNS -7.6 ns      -103.0 ps, TNS -0.22 ns
hold                 -119.0 ps, TNS -16.7 ns     -65.4 ps, TNS -35.5 ns
registers at SS      547.9 to 721.9 ps           540.0 to 755.2 ps
===================  ==========================  ==========================

- Seven core_clk endpoints miss setup: `u_slice_6/scan_in[0]` (-103.0 ps), `u_slice_6/left_wr_data[62]` (-78.3 ps), `build_done_relay[6]` (-17.2 ps) and four of the trunk's broadcast registers (-2.4 to -7.5 ps). The result-valid output and the port enable's paths, R59's worst, no longer miss.
- Hold misses by up to 65.4 ps, and the worst endpoints are result output registers (`lookup_res_data[401]` to `[406]`, -60.6 ps), which now spread under 230 um of pins.
- The tree spread further on the detailed routes: 540.0 to 755.2 ps at SS against 586.6 to 684.3 ps on the global routes. The clock class stays open, as above.

Sign-off on the routed top
--------------------------

The partial sign-off run (lvs, routing, slack, electrical, clocks and levels, at 12 threads, 21 minutes) judged R60's GDS; its verdict and item lines are in runs/logs/r60_top_signoff.txt.

======================================  ==========================  ==========================
Sign-off item                           R59                         R60
======================================  ==========================  ==========================
setup, func, SS                         -131.9 ps, 113 endpoints    -78.3 ps, 7 endpoints
output setup, func, SS                  -133.4 ps                   -14.2 ps (right_feat_tready)
hold, func, worst corner                -40.8 ps (FF)               -76.4 ps (SS), -53.0 ps (FF)
output hold, func                       -6.3 ps (FF)                -16.2 ps (SS), 487 outputs
port skew, SS                           99.8 ps                     113.4 ps
clock slew, TT                          70.7 ps on 1 pin            146.0 ps on 9 pins
slew, SS                                501 pins                    242 pins
routing check                           2,121 markers               699 markers
LVS shorts                              80                          22
======================================  ==========================  ==========================

- The worst setup path runs from the trunk's `slice_left_data[62]` register into `u_slice_6/left_wr_data[62]`. The worst hold path runs from `lookup_req_data[1]` into the request queue's tail, and every corner's hold misses are at the request and feature inputs' first registers, in the central channel.
- 520 of the 699 routing markers touch a supply net, 375 of them shorts on M3. The VDD-to-VSS short of LVS joins VDD and VSS through two signal nets, which meet VDD at x 24.5 um, y 91.8 um and VSS at x 2.0 um, y 87.8 um, on M3 under the M7 straps in the west notch.
- The project's clock-tree script reads core_clk at 582 to 805 ps at SS on its own extraction, with the slices' clock pins at 395 to 439 ps and their registers at 698 ps.

Clock lateness by group
-----------------------

Each register's arrival on the flow's extraction after the ECO stage, grouped by the branch buffer above it, against the group means that the clock plan balanced on its placement estimate (ps at SS):

=========  =========  ===============  ======================  ========
Group      Registers  Plan's estimate  Routed, mean (range)    Lateness
=========  =========  ===============  ======================  ========
strip      682        615.7            550.8 (540.0 to 557.3)  -65
notch      416        613.0            605.9 (598.3 to 611.6)  -7
gated      2,608      617.4            648.8 (605.7 to 702.9)  +31
channel    3,565      613.9            682.0 (650.8 to 755.2)  +68
slices     8 pins     685.5            about 643               -42
=========  =========  ===============  ======================  ========

The strip's and the notch's trees stay within 17 ps of their means. The strip's feed runs along the sparse south strip and came out early, and the channel's and the clock gates' trees, which share the dense channel with the dispatch and the collection, came out late. The slices' figure is the mean of their clock pins' arrivals plus the routed view's mean register latency (277.5 ps). The south strip holds the result output registers, so the outputs leave 100 ps ahead of the mean, and the request queue's tail in the channel is clocked late against its inputs, which is the port skew, the output hold and the input hold of the table above.

What the next run needs
-----------------------

- The clock plan pads each group by the lateness above, so that the groups meet on the routed top: the strip by 133 ps, the notch by 75, the clock gates by 37 and the slices by 110 over their offset, with the channel as it is. It is judged on a routed run, since the global routes do not show the lateness.
- A setup margin in the last repair on the global routes. R60's global routes leave 25 core_clk endpoints within 36 ps of the period.
- More passes of the detailed route: its fourth pass took 9 minutes from 5,471 markers to 740.
- The supply markers under the M7 straps, where the grid's M2-to-M7 via stacks land on M3 at every rail: fewer stacks (every other rail, or the rails joined to M7 through a strap on M6 as in the slice) would leave the M3 columns under the straps to the signals.
- One unbroken `make signoff` from a clean checkout. Its longest chain is the slice's detailed route (2 h 54 min at 8 threads for R54, 3.9 cores busy on average), then the top's (about 82 minutes at 14 threads) and the top's sign-off, about six hours in all against the five that closure allows, so the slice's route needs more threads while the top places beside it.
