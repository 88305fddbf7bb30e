..
   ==========================================================================
   design_review.rst
   Findings of the design reviews and their tests
   ==========================================================================

==================================
Coded PHY Analyzer: Design Review
==================================

1 First review
==============

The plan was reviewed against the requirements alone, for ordinary operation,
for limits, errors and mode changes, and for its budgets. Each finding in the
following table was shown by a concrete failing case, and the plan was
corrected before the specification was written. The last column names the
bench run (verification plan, section 3) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A failing candidate read zeros past the stored burst up to the end given by its own misaligned length byte. An S=8 packet with L = 0 whose first three candidates passed the access address check with a length of 255 took about 3,500 cycles.
     - high
     - A candidate fails at its header when TERM2 would end beyond the closed burst, and none decodes past the stored burst (specification section 6.4).
     - retries: S=8, L = 0, three failing candidates that pass the address check with lengths 253, 1 and 255 (with whitening, three lengths of 255 cannot be built); workload: four-candidate packets; FIGURE analysis_overhead_cycles
   * - 2
     - A preamble image inside a packet restarted the capture. An all-ones 37-byte payload codes to the preamble pattern and overwrote FEC block 1 under the decoder.
     - high
     - The correlator looks for a sync only when armed, and a sync is accepted only when the previous packet has been handed over; otherwise it is an overrun (section 5.2).
     - bursts: all-ones 37-byte payload (one sync, CRC pass); bursts: back-to-back S=8 packets at one sample a cycle with the correct start ranked fourth
   * - 3
     - The first candidate could read trace words before they were written, or hold its banks so that the writer never got one and the port stalled.
     - high
     - While the burst is open a reader starts a word pair only after both words are written; the written count advances on the bank write.
     - workload and bursts at one sample a cycle and at 8 Msample/s; trace store unit bench and its k-induction proof of the two-cycle write wait
   * - 4
     - 10-bit metrics could not hold branch metrics of full-scale symbols; differences of 2,048 wrapped to a tie.
     - high
     - Each coded bit's cost saturates to 0 to 31, so compared sums differ by at most 310.
     - model assertion on every compared difference in every run (largest seen 220); ring: full-scale symbol frequencies at S=8 and S=2
   * - 5
     - Port 0's far bank data crossed two macro rows, and one row of four macros left 62 um for every north-south net.
     - high
     - Routes go around macro rows in four vertical channels of stated width, 130 um between each port's bank columns, and the units that face bank pins are held on their pin side during global placement.
     - floorplan check in CI (channel widths); global route with no overflow, still missed: 6,788 in run 7, 916 in run 9, 247 in run 10, 230 in run 11 (run records 5 to 11)
   * - 6
     - The hand-off LEF obstructed the notch, so the capture front end could not sit there or reach its pins.
     - high
     - The abstract gives the notched footprint on the OVERLAP layer and leaves the notch free.
     - hand-off LEF check (``make check_handoff_lef``), which also rejects the stock abstract (``make check_handoff_lef_fault``)
   * - 7
     - A burst without its last flag never closed.
     - medium
     - A burst also closes on a full store or after IDLE_CYCLES without a sample, and the record gives the close code.
     - bursts: burst cut without its last flag, idle gap, normal packet; bursts: full store
   * - 8
     - A synchronized host_rd_ready stayed high after a release, so a polling host read a slot being written.
     - medium
     - The full-slot count is kept in the host domain and updated at the edge that takes a release.
     - every run: the bench host polls host_rd_ready in the cycle after each release
   * - 9
     - ECO flip-flops could join a clock leaf only past the fanout limit of 8.
     - medium
     - Spare flip-flops are placed before clock tree synthesis as ordinary sinks on the scan chains.
     - spare flip-flop report on the routed base (``make spare_report``), which also rejects a spare flop without a clock (``make spare_report_fault``)
   * - 10
     - The unit estimates added to 36,800 cells, not 36,000.
     - medium
     - Corrected; the first synthesis counted each unit (70,911 cells) and the specification takes the counts.
     - run record of the first synthesis

2 Second review
===============

A second reading of the plan gave four cases. Each is settled in the
specification and has a run, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A symbol phase fixed at the preamble drifts by 0.85 symbol over a maximum-length packet at 50 ppm, and the deviation of an all-ones payload reads about 21% low.
     - high
     - The trace follows the symbol timing by early and late moving sums and moves its sampling point by one sample when the error accumulates (section 5.3).
     - timing: maximum-length S=8 all-ones packets at +50 and -50 ppm; the model checks the deviation within 5% of a zero-ppm packet
   * - 2
     - Reported frequencies scale with the square of the amplitude: a device 1 dB stronger showed 315 kHz for 250 kHz.
     - high
     - The mean power P over the first 256 samples after the preamble divides offset, deviation and drift (sections 5.2 and 8).
     - timing: one packet at amplitudes 1 dB apart; the model checks offset and deviation within 2%
   * - 3
     - After an overrun no burst was open, so the correlator could sync inside the dropped packet's all-ones payload once a slot freed.
     - high
     - A dropped preamble opens a burst that is not stored, and the history is cleared when any burst closes (section 5.2).
     - overrun: dropped all-ones packet whose slot frees mid-packet (one record, no sync inside it)
   * - 4
     - After a reset of one domain the host, which had to guess the slot, read every later record from the wrong one.
     - high
     - Each hand-over carries its slot, the host domain keeps the ordered list of full slots, and host_rd_slot gives the oldest.
     - resets: core reset alone and host reset alone, reads by host_rd_slot

3 Changes made while specifying
===============================

The following changes to the plan were made while writing the
specification, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Reason and cover
   * - Candidate offset from the last pattern repeat (eight symbols) instead of ten repeats
     - A mean over eight symbol frequencies is a shift, where ten repeats need a division by 80 or a 640-sample history. Covered by the S=2 packets of every run.
   * - Analysis budget 20 L + 643 cycles, margin 357
     - The normalization by P brings four divisions, and two ports may queue at the shared arithmetic unit. Covered by FIGURE analysis_overhead_cycles (259 in the workload run).
   * - Records are written after the burst closes
     - K and the close code go into the record. Covered by every record check.
   * - First trace symbol at n* + 4
     - The sign correlation peaks about four samples after a symbol ends. With n* + 8 the model failed 7 of 10 maximum-length packets at +50 ppm. Covered by the timing run and every record check.
   * - Traceback depth 24
     - The first synthesis counted 70,911 cells; the depth moves that by about 740 cells, so the value nearest 33,000 is taken. Covered by every run.

4 Findings after RTL freeze
===========================

A reading of the frozen RTL's clock-domain crossings gave two cases. Each was
shown failing by a unit bench on the frozen RTL before the change, and each
change is the written reason for an RTL edit after the freeze. The benches
(``make crossing-benches``, in CI) delay every toggle by the crossing bound
of 8.5 ns and replace the synchronizer wrapper by a model that can take each
change one edge late. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The host list can take the hand-over slot index up to 48.5 ns after its toggle (8.51 ns of path, then four host edges when the synchronizer resolves late), but a burst that closes on its own sync sample in the first idle cycle made the sequencer take the next slot five core edges (42.55 ns) after the toggle. The host then listed the new packet's slot, read record 1 for record 2 and would have released the slot being written.
     - high
     - The sequencer takes no slot within six core edges of a hand-over, so the slot index stays still for 59.6 ns after the toggle (specification section 12.6).
     - ``slot_handshake_tb`` with the synchronizers resolving late (``+sync_late``): 120 hand-overs each followed by the earliest next packet, host slot and record checks on every one; failed on the frozen RTL at the first such packet
   * - 2
     - A ring reset that reaches the ring node just before the one core edge at which the configuration acknowledge is high, and the core's handshake just after it, changed ``cfg_hold`` 0.5 ns before the core copied it. The idle ports' copies took the reset values at once, and in silicon a mix of old and reset bits, until the next transfer.
     - medium
     - The ring node keeps ``cfg_hold`` over a ring reset and clears it only with the core reset, so the copy at that edge takes the last transfer's words (specification section 12.6).
     - ``config_crossing_tb``: 24 ring resets 0.5 to 2.4 ns ahead of a copy edge, with the ring reset reaching the core 3 ns after the ring node; checks that ``cfg_hold`` is still for a core period before every copy and that both copies are kept until the first transfer after the reset; failed on the frozen RTL from its first round

5 Review of the edges floorplan
===============================

The edges variant of the floorplan (specification section 11) and its
clock boxes were reviewed against their placement, by working cases that
could break them: a net or path that must go round a macro row, a clock
box that holds a macro, crowding at the open end of a bay, the reach of
the supply grid at the new macro places, and the notch. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The fence labelling let each logic cell join the unit of most of its neighbours, so each output bit of banks 0 to 3 took both of its near mux AND gates into its bay. Port 1's bay of banks 0 and 1 (120 um) then passed 612 nets through its open end, 256 of them from the AND gates, and the probe route overflowed 1,310, about 1,290 of it at that bay's open end and over banks 0 and 1.
     - high
     - The gates that these output registers drive join the decoder band, so that each bay passes its 128 read bits once. The second placement passes 245 to 335 nets through each bay and routes without overflow.
     - ``place_report.tcl`` (nets through the open end of each bay); probe route of the placement (run record of the edges floorplan)
   * - 2
     - At 80 um, channel 2 between record buffer 1 and port 1's bank 2 (x 1,879 to 1,959 um) lay between the TopMetal1 straps at x 1,880 and 1,980. The rails of its rows had no via to TopMetal1 (18 times PDN-0110, x 1,882.6 um, y 83 to 211 um) and would have been islands, as the row pieces of run 9 were.
     - high
     - Channel 2 is 90 um in the edges variant, so that the strap at x 1,880 crosses its rows; the floorplan stage reports no PDN-0110.
     - floorplan stage log of the edges variant; sign-off grid check on a routed edges database (not yet run)
   * - 3
     - ``place_report.tcl`` took the bank boxes from every instance whose name matches the bank pattern, which the bank control's flops (``u_bank_control.bank_address[...]``) also match, so its counts of nets across port 0's and port 1's rows (run 14: 248 and 210) did not come from the banks' places.
     - low
     - Only macros count as banks. In the edges variant the report counts the nets through each bay's open end instead.
     - the report's pattern on run 14's placement matched 2,628 flops and read banks 2 and 4 of both ports as flops 1.9 um wide; the corrected report gave the bay counts of the edges placement, and runs with the next rows placement
   * - 4
     - The rows variant's host clock box (x 0 to 1,849 um, y 0 to 217 um) holds both record buffers, against the rule that each box is free of macros, so the tree builder joins sinks under and between the record buffers with straight wires across them.
     - low
     - None in the rows variant, whose tree stage reports its skew. The edges variant's host box is the band under the record buffers (y 0 to 80 um), and the sinks between them fall to the nearest box.
     - trial of ``clock_regions.tcl`` on both placements (no edges box holds a macro, no trunk cell lies on a macro or in the notch)
   * - 5
     - The correlators are held by no region and spread away from their sample pins toward the sequencer and the ring node, in the rows placement too. In the edges placement 89 registers of port 1's correlator window lie in the host band (y 0 to 80 um), 1.3 mm south of its pins, and 307 of port 0's in the band under its column. Port 1's window sums end the worst path of the probe route (-1.99 ns).
     - medium
     - None yet. A region for each front end and correlator beside its sample pins is the next step of the variant, to be judged with the tree stage.
     - probe route of the edges placement (worst endpoints); trial of ``clock_regions.tcl`` (gates cloned into the host and west boxes)

Other cases held on the second edges placement. The record mux of port 0,
which ran 5,194 um along its pins across the double row of the rows
variant, runs 2,330 um in the shared box. Bank 3 of port 1 faces a band of
81 um closed by the notch above and the die edge to the east, and its 161
nets leave through about 280 tracks without overflow. No clock box of the
edges variant holds a macro, no trunk repeater or root lies on a macro or
in the notch, and the trunk's first net drives two cells. The bays of
port 0 reach the TopMetal1 straps at x 30 to 730 um over their whole
length, and port 1's column lies under straps that end at the notch edge.

6 Defects after release 1.0
===========================

Five defects were reported against release 1.0 (commit f9441e7). Each is
mended where its cause occurs, and each has a test that fails on release
1.0's RTL or change order. A sixth case was found by a unit bench while the
first was mended. The tests are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A host reset asserted 1 to 60 core cycles before a hand-over: the port moved from SETTLE to HANDOVER while the toggle and the handed-over slots were held in reset, so the record was counted and reported but never listed, and the next packet took its slot.
     - high
     - The port waits in HANDOVER while the core sees the host reset. A hand-over made within ten core edges before the sequencer first samples the host reset low is sent again with its slot once the host side has left reset (specification section 12.6; at the pins, a record whose status_done came up to five core cycles before host_rst_n fell, interface datasheet section 7).
     - ``resets`` run: 30 host resets 2 to 60 cycles before a hand-over and resets 0 to 5 and 20 to 41 cycles after one, on both ports; 12 of 30 records lost on release 1.0's RTL. ``reset_crossing_tb``: 54 host resets 0 to 14 core edges after a hand-over; 26 lost on release 1.0's RTL
   * - 2
     - A peer domain's reset was asserted asynchronously into the other domains, so the host reset cleared ``handed`` between core edges and the slot decision of a waiting port could split. The same held for the host lists and port B's enables under a core reset, the configuration copy's acknowledge under a ring reset, and the ring node's request, counts and read data under a core reset.
     - high
     - Each peer reset passes a two-stage synchronizer of the receiving clock and clears the handshake synchronously. The hand-over toggle restarts only with the host reset and the release toggle only with the core reset (specification section 2).
     - ``reset_crossing_tb``: 266 resets at swept offsets, every watched signal must change only at its own clock's edges; 1,183 changes between edges on release 1.0's RTL
   * - 3
     - In the reset configuration (``SYNC_THRESHOLD`` 560) a clean packet after receiver noise could sync at preamble repeat 6, so that all four candidates missed the access address (about one packet in 480 in a model run).
     - medium
     - The candidates follow the peak of M over the repeats after the sync, and ``SYNC_THRESHOLD`` resets to 540 (section 7).
     - ``preamble_noise`` run: eight packets that 560 loses with candidates at n* + 64 q
   * - 4
     - Record word 4 gave q = 0 for the ranks without a candidate.
     - low
     - The ranks take the ranking's missing q values in increasing order (specification section 5.2).
     - ``bursts`` run: bursts closing with one, two and three candidates
   * - 5
     - At traceback depths of 28 and more the change order's tie count missed the closing comparison of block 2's last pair and, where the decoder ran on to release the header, counted pairs past the block's end.
     - medium
     - The count is taken at each possible end of block 2 with its closing comparison (change order notes, section 2).
     - ``make eco-decoder-depths``: the patched decoder's unit bench at depths 24 and 48; 16 errors at 48 with the old patch
   * - 6
     - With the mend of case 1, a host that released a record within a host cycle of listing it and then reset could leave its slot freed by the release and kept for a resend at the same edge, so that a waiting packet wrote a slot that was then listed again.
     - high
     - A release of the recent slot that the core takes ends the resend window.
     - ``resend_release_tb``: 6,000 trials with a release and a host reset inside the window; 15,136 writes into a handed slot without the window's end

7 Review of the candidate window at the peak of M
=================================================

A reset value of 590 for ``SYNC_THRESHOLD`` lost legal transmitters at
modulation index 0.45 and 140 to 150 kHz of carrier offset, whose M at
repeat 10 reaches only 570, while any value low enough for them let
receiver noise ahead of the preamble bring the sync so early that the four
candidates at n* + 64 q missed the access address. The candidates were
therefore moved to follow the peak of M, the reset value lowered to 540,
and the symbol phase taken again at each new peak (specification sections
5.2 and 5.3). The timing error is measured from the mean moving sum of the
last preamble repeat, since the loop lost packets at large offsets without
it (row 6). That change to the architecture was reviewed by working
concrete cases through the specification and the RTL, with the model for
the match counts. The following table gives the cases that failed and what
covers them.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - At the reset value of 590, a clean standard packet at modulation index 0.45 and 140 to 150 kHz never reached the threshold (M at repeat 10 is 570), and at 560 a packet after receiver noise could sync at repeat 6 and miss the address with candidates at n* + 64 q.
     - high
     - Candidates at the peak of M over the positions n* + 64 k, window b = min(12, max(0, kpk - 1)) to b + 3, reset value 540 (specification section 5.2).
     - ``preamble_noise`` run: packets of both kinds in the reset configuration, lost by the RTL before the change; model run of 56,000 packets over the transmitter tolerances (``scripts/acquisition_margins.py``), no address outside the window
   * - 2
     - With the sync at repeat 8 or earlier, n* lay up to four samples off the phase of the full preamble at 130 to 150 kHz, and S=2 packets failed at the header or CRC (402 of 2,000 at index 0.45 and 140 kHz in the model run).
     - high
     - The symbol timing takes the phase again at each new peak of M, from a window of 16 samples around the position (specification section 5.3).
     - ``preamble_noise`` run: S=2 packets at index 0.45 and 140 to 150 kHz; unit bench ``capture_tb``
   * - 3
     - A history cleared 65 to 192 samples into the preamble gives a flat run of M after the address, and kpk, the latest of the run, leaves the address before the window (in the model run at 540, 31 of 192 syncs where the history is cleared 65 to 128 samples into the preamble, and 92 of 113 where it is cleared 129 to 192 samples in). The earlier rule found most of them at 540, but at its reset value of 590 only 45 of 200 and none of 200 synced.
     - low
     - None. A partial preamble is outside the standard packets that the block must find. Ties to the earlier position, or b = 0 shortly after a clear, were tried in the model and lose standard packets after noise. The case is stated in specification section 5.2.
     - none
   * - 4
     - The bench runs ``retries`` and ``bursts`` were built on the candidates at n* + 64 q and refused the new rule, and the trace comparison knew only one-line changes.
     - medium
     - ``retries`` uses 25 preamble repeats for its candidate-3 case, ``bursts`` cuts its bursts from the model's b, and the trace comparison applies the change as a patch step (``tb/trace/candidate_window.patch``).
     - ``make cases``, ``make trace-compare``
   * - 5
     - At the lower threshold a port armed over the coded body of a packet syncs on it more often (the body reached 540 in 52 of 100 packets of L = 255 over the tolerances in the model run, and 590 in 14).
     - low
     - None. Each such sync gives a failed record, as before. Stated in specification section 5.2.
     - none

   * - 6
     - With the window holding every address, the model run still lost 92 of 56,000 packets after decoding, at index 0.45 from 120 kHz and index 0.50 from 135 kHz, at every threshold from 520 to 570 and with the history cleared as well as after noise. The timing error then compared magnitudes of the moving sum, which fold the symbols near zero frequency at such offsets, so that the timing loop corrected toward the ideal sample only from about one sample early to two samples late and otherwise walked toward a point half a symbol away. S=2 packets then failed the CRC.
     - high
     - The timing error is measured from the centre c = O 2^(sh - 3), the mean moving sum of the pattern repeat that ends at n*, taken once a burst (specification section 5.3).
     - ``preamble_noise`` run: eight S=2 packets at index 0.45 and 120 to 150 kHz that fail with the centre at zero, lost by the RTL before the change; ``make capture-bench``: packets at 130 to 150 kHz, 13 bursts whose steps depend on the centre; model run of 56,000 packets (``runs/27_acquisition_margins.txt``), none lost from 520 to 570
   * - 7
     - The centre must use the shift of sample n*, while ``FREQ_SHIFT`` may change between n* and the phase decision.
     - medium
     - The front end passes each sample's shift with its symbol, and the window history keeps it beside the offset sums, so that the centre takes the shift of n* (``moving_sum.sv``, ``window_history.sv``).
     - ``make capture-bench``: ``FREQ_SHIFT`` changes inside the phase window, six bursts whose n* carries another shift than the window's end
   * - 8
     - A change of ``FREQ_SHIFT`` within the 56 samples before n* makes O a sum of symbols taken at two shifts, so the centre lies off the mean of the repeat.
     - low
     - None. A change inside a preamble moves the symbol values that the offset sums and the decoder use as well. No bench run places one there.
     - none
