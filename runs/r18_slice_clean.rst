R34: the slice from a clean checkout
====================================

R34 builds `corr_slice` from a clean clone of commit 16fdb8f with an empty build folder (`make gds`, then `signoff run signoff/corr_slice.toml -j 8`, the slice's half of `make signoff`), while R33 ran on the same machine. Stage threads as pinned in the flow: 8 for placement, the detailed route, the ECO stage and the final stage, 6 for the clock tree and the global route. The clock-tree stage was stopped once after a few minutes and started again; it starts from the saved placement, so the rerun is the same stage.

The rebuild is the slice of R16, bit for bit:

- Every stage's figures match R16's: 12,977 um2 (58%) after the global route, registers 263.6 to 382.0 ps at SS (mean 309.0), WNS -0.32 ps on the global routes, and the detailed route's markers 12,437, 2,474, 2,109, 86 and 0 over its five passes.
- The ECO stage's database, the final DEF and the final netlist have the same MD5 sums as those of R16's build (`6a3d15ca` for `5_3_eco.odb`, `795e0d5c` for `6_final.def`, `dfaf7b46` for `6_final.v`).

The sign-off run on the rebuilt slice took 26 minutes and ends as R16's did:

::

  SIGNOFF OPEN corr_slice (not signed off): 26 passed; open: mutants, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its open items are the two on the pending list: port skew (57.3 ps at SS against 45.5, and 46.2 ps at TT) and the slice's mutants (24 of 30). Setup +5.2 ps and hold +0.2 ps on the extracted parasitics, 0 DRC markers in the judged rules, LVS 7 of 7, IR drop 2 of 2.

The top's half of `make signoff` from a clean checkout has not run: the top's flow takes about six hours (R31: an hour of global route, about an hour for each of four detailed-route passes, and the stages before), so its stages have so far been run one after another on kept build folders.
