R32: surviving mutants of jarrah_corr
=====================================

The mutants check of the top (`signoff run signoff/jarrah_corr.toml --only mutants -j 4`), run on the tree just before commit 2b26f48, left six survivors of its default draw, four in the draw over all modules and two in control logic. That meets both bars, but only just the first one.

::

  PASS  mutants      2 of 2 items passed, 874 s
          note: survivor 0 (all): rtl/slice_lookup_addr.sv:148: u_slice_3.u_lookup_addr.access_valid stuck at 1
          note: survivor 16 (all): rtl/slice_left_store.sv:75: the value after 'read_pending <= 1'b0;' stuck at 1, in the logic of u_slice_5.u_left_store.read_pending
          note: survivor 19 (all): rtl/event_counters.sv:15: u_event_counters.stall_count[30] stuck at 0 (Yosys's $dff, pin Q, bit 30 of 32)
          note: survivor 27 (all): rtl/row_sequencer.sv:44: bit 0 of a constant inverted in 'pixel[7:6] == 2'b11', in the logic of u_row_sequencer.g_work[0].with_beat (Yosys's $eq, pin B, bit 0 of 2)
          note: survivor 98 (control): rtl/slice_bank_ctrl.sv:130: 'buffer_in | word_buffer[source]' stuck at 0, in the logic of u_slice_3.u_bank_ctrl.gen_entry[7].buffer_in
          note: survivor 102 (control): rtl/slice_beat_sequencer.sv:161: u_slice_3.u_beat_sequencer.current_next[1] stuck at 0 in 'end else if (continue_beat) begin', in the logic of u_slice_3.u_beat_sequencer.current_next (Yosys's $mux, pin A, bit 1 of 5)

We looked for a stimulus at the ports of `jarrah_corr` that shows each survivor, and found none that the interface allows within the bench's 40 seconds. Three checks back this up, all kept out of the repository because they read inside the design or change the RTL:

- A probe build of the bench on the RTL counted, in every slice and in all ten runs, the cycles in which a survivor's changed signal could take effect.
- The mutated design of the mutants check was simulated with each survivor switched on, in all ten runs from two start states (all ones, and random), and its ports were compared cycle by cycle with the same design without a mutant.
- For mutant 27, an RTL copy with the mutant and with the design's assertions on was driven by 140 extra runs that hold and release the two feature streams in random patterns (the left stream held from a random right pixel up to 149 and then run in bursts, the right stream with or without short pauses), and by one run in which the next row's left stream waits at its first beat until right pixel 128 and is then released at full rate.

No test was added and the bench is unchanged. The check, run again on commit 2b26f48, gives the same six survivors (`PASS  mutants      2 of 2 items passed, 718 s`), and its report gives 86.7% of the draw over all modules against at least 85%, and 90% of the control draw against at least 70%.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no stimulus at the ports shows it
     - Ports in the 20 compared runs
   * - 0
     - `u_slice_3`: the aligner's valid is high in every cycle out of reset
     - The result register loads only at level 3, and level 3 reaches the product stage only behind a valid lookup, because an idle `slice_lookup_addr` holds level 0. The extra loads of the level-0 staging register between lookups are overwritten by the next lookup's own level 0 before its level 3. Only a core reset shorter than the five stages from the address register to the product register could leave level 3 there without its valid, and the shortest core reset is 16 cycles. The probe found no cycle with level 3 in the access stage and no valid.
     - identical
   * - 16
     - `u_slice_5`: the left store's read data register loads in every cycle of a core reset
     - The register then holds the macro's last output after the reset instead of its last read. Every MAC cycle after a reset follows its own read, which loads the register first, and products formed without a valid are never accumulated. The probe found no MAC cycle without a read since the reset.
     - identical
   * - 19
     - STALL_COUNT bit 30 stuck at 0
     - It needs 2^30 stall cycles, about 1 s of `core_clk`, which the bench's RTL simulation at roughly 12 us a second would take about 23 hours to reach. The counter can only count up or clear to zero.
     - identical
   * - 27
     - A right beat adds 7 instead of 8 to slice 0's work counter for right pixels 129 to 191 that are not a multiple of 8, and n(r) instead of n(r) - 1 for such pixels from 193 on
     - A left burst can reach slice 0 up to about 8 cycles before its backlog is gone. Between two of slice 0's pixels the other seven slices must each take a burst in stream order, and their counters are exact, so an early burst follows only a pause of the left stream. Its backlog stays within two waiting beats, which the beat buffer holds, so no beat is lost and the volume is unchanged. What moves is the cycle in which left beats are taken. The interface only orders the left and right pixels and fixes the right stream's pace, and neither changes. In the 141 runs of the RTL copy, slice 0 held at most two waiting beats and every result was correct.
     - `left_feat_tready` differs in 28 cycles of the workload, contention, saturation and vectors runs and in 272 cycles of the stalls run; every other port is identical
   * - 98 (control)
     - `u_slice_3`: write-queue slot 7 stores buffer 0 for a word from one of the four sources
     - Slot 7 is never loaded, because the queue never holds more than five words (Jarrah-CORR specification, Scaling, pooling and the bank layout, and mutants 22 and 101 of R18). The probe found at most five queued words in every slice and run, and no load of slot 7.
     - identical
   * - 102 (control)
     - `u_slice_3`: bit 1 of the next pixel is cleared while a beat is held
     - The held value is used only when a left burst takes the store from a slice in the middle of a beat. The sequencer sends a burst only to a slice whose work counter is zero, and the counter equals the slice's backlog, because the broadcast and the bursts reach the slice through pipelines of the same depth (Jarrah-CORR specification, Row build). The probe found no burst reaching a busy slice.
     - identical

.. list-table::
   :header-rows: 1

   * - Draw
     - Before 2b26f48
     - 2b26f48
     - Bar
   * - All modules
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - Control logic
     - 18 of 20
     - 18 of 20
     - 14 of 20

Note that mutant 27 could only be caught by holding `left_feat_tready` to a cycle-exact model of the row sequencer's work counters and of the ingress latency, which the interface does not give. We did not write one, since it would check the RTL against itself.

The comparisons cover the ten runs from two start states and the 141 runs of the stream search only. The claims about slice 0's backlog and the write queue rest on the burst rule and the buffer states, which the probe confirmed in every run but which were not proved.
