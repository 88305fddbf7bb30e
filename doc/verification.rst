..
   ==========================================================================
   verification.rst
   Verification plan, reference model and case files
   ==========================================================================

=====================================
Coded PHY Analyzer: Verification Plan
=====================================

1 Approach
==========

The reference model (``model/``) is written in Python from the block
specification. It is bit-exact at the level of transactions: for a stream of
samples, resets and register writes it gives every accepted sync with its
sample, every record with all its words and PDU bytes, and the sample that
ended each burst. It does not model cycles inside the block.

A packet generator in the model makes the I/Q samples of LE Coded PHY packets
with the impairments that the cases need: frequency offset, drift, deviation
error, amplitude, symbol clock error, noise, truncation and extra samples. The
case script writes each case as a stimulus file and an expected-results file,
from the case definitions in ``tests/cases/``. The case files are generated,
not committed, and ``make cases`` rebuilds them in ``build/cases/``.

The top-level testbench (``tb/coded_analyzer_tb.sv``) is written from the
specification. It drives the stimulus at the real clock periods, plays the
host and the register ring, and checks on every cycle:

* ``status_sync`` is high exactly at the expected cycles and at no other,
* ``status_busy``, ``status_done`` and ``status_crc_ok`` keep the rules of the
  interface datasheet, section 3, and each done strobe belongs to the next
  expected record of its port,
* every record word and PDU byte read by the host equals the model's,
* ``host_rd_valid`` follows each taken request two cycles later and never
  otherwise, and ``host_rd_ready`` and ``host_rd_slot`` follow the hand-overs
  and releases,
* the ring forwards every byte two cycles later, and register reads return
  the written or counted values,
* inside a twin window, where both ports get the same samples, the status
  outputs of the two ports agree in every core cycle, and ``host_rd_ready``
  and ``host_rd_slot`` in every host cycle.

The twin check rests on section 6 of the interface datasheet, which states
that the ports do not affect each other outside the meetings listed there.
A twin window
carries only packets that fail, so that the ports never meet at the
arithmetic unit, and the bench host serves both ports alike there, taking
records of both in every turn and releasing both at the same edges.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

2 Case files
============

2.1 Stimulus
------------

``build/cases/NAME.stim`` is a text file of one event a line, in order of
cycle. Cycle numbers count core clock edges. Edge 0 is the tenth core edge
after the bench first releases ``core_rst_n``. Numbers are decimal unless
marked hexadecimal.

==========================================  ===============================================================
Line                                        Meaning
==========================================  ===============================================================
``# text``                                  comment
``s C P I Q L``                             a sample on port P, captured at core edge C; I and Q signed
                                            decimal; L is the last flag (0 or 1)
``w C ADDR DATA``                           a ring write frame whose first byte is driven after the first
                                            ring edge after core edge C; ADDR and DATA hexadecimal
``r C ADDR``                                a ring read frame, driven likewise; the bench checks the answer
                                            against its own copy of the registers and counts
``reset D C1 C2``                           domain D (core, host or ring) is held in reset from just after
                                            core edge C1 to just after core edge C2
``hold P C1 C2``                            the bench host takes no record of port P from core edge C1 to
                                            core edge C2
``twin C1 C2``                              from core edge C1 to core edge C2 both ports have the same samples
                                            and holds, and their outputs are compared
``end C``                                   the run ends at core edge C after its last check
==========================================  ===============================================================

Both ports may have a sample at one edge. A port is idle at edges with no
sample line.

2.2 Expected results
--------------------

``build/cases/NAME.expect`` is a text file of one item a line.

==========================================  ===============================================================
Line                                        Meaning
==========================================  ===============================================================
``sync P C``                                port P accepts a sync whose sample n0 was captured at core edge
                                            C, so ``status_sync[P]`` is seen high at edge C + 11
``record P C W0 ... W15 N B0 ... BN-1``     the next record of port P: C is the core edge of the burst's
                                            last sample, W0 to W15 the record words (hexadecimal), N the
                                            PDU byte count (0 for a failed packet) and B the PDU bytes
                                            (hexadecimal)
``lost P K``                                the bench is to drop K records of port P that a reset of the
                                            host discards
==========================================  ===============================================================

Records of one port come in the order listed. The bench reads each handed-over
record and compares it, and a run passes only when every listed record has
been read.

A host reset drops every record that the bench's host list holds, except one
whose hand-over toggle changed at most six core edges before the edge after
which the reset begins (``status_done`` is seen three edges after the
toggle). The core sees such a reset within ten edges of the toggle and hands
the record over again, so the bench expects it to be listed again after the
reset. At seven edges the peer synchronizer's resolution decides, and the
bench reports a case error. The dropped records of each port must add up to
its ``lost`` lines.

3 Runs
======

The bench has at most twelve runs, all of them used, chosen by ``+test=NAME``.

==============  ====================================================================================
Run             Content
==============  ====================================================================================
workload        sustained traffic on both ports at S=8 and S=2, one sample a cycle and 8 Msample/s,
                packets that try all four candidates, both ports at the arithmetic unit together;
                prints ``FIGURE analysis_overhead_cycles`` and ``FIGURE sync_latency_cycles``;
                gives the activity for power
retries         candidate retries, access address and coding failures, CRC failures, the S=8 L = 0
                case whose failing candidates decode a length of 255; the longest analyses, the same
                S=8 packets on both ports at the same edges with candidate 3 passing last (three
                coded zero bits ahead of address 0 at L = 0 and 1, and 25 preamble repeats on
                addresses 0 and 0xFFFFFFFF, whose window stops at b = 12 with four metrics of 640);
                its ``analysis_overhead_cycles`` of 581 is the largest of all runs (``make bench``)
bursts          truncated and overlong bursts, a burst cut without its last flag and closed by the
                idle rule, a full store, an all-ones payload, back-to-back bursts, bursts that close
                before the second, third and fourth candidate, whose record word 4 lists the missing
                q values after the ranked ones; three bursts around the decision sample x of a
                retime that moves symbol 8 to x + 2, where a last flag on x keeps the first phase
                and 9 symbols, while a last flag on x + 1 and an idle close after x retime and keep 8
overrun         overruns while a packet is in analysis, a dropped packet with an all-ones payload
                whose slot frees mid-packet
host            host back-pressure with both slots full, polling after each release, releases with
                no full slot
ring            register writes and reads, frames to other nodes, writes to a busy port
timing          packets at +50 and -50 ppm symbol clock error and with drift; the same packet at
                several amplitudes
resets          each reset alone in mid-traffic, all three together at the minimum length, an access
                in the first cycle after each reset ends; on each port 15 host resets of 19 to 23
                cycles that begin 2 to 60 cycles before a record's hand-over, whose record must
                still reach the host and read back; on each port six host resets that begin 0 to 5
                cycles after the hand-over toggle, whose record is handed over again after the
                reset and read once, and 4 that begin 20 to 41 cycles after it while the host
                holds the port, which lose the record
noise           noisy S=8 and S=2 packets with interference after the preamble: long S=2 passes with
                corrected errors, failures near the limit, lengths 0 to 2 on six whitening channels,
                address failures in bursts cut after FEC block 1, a burst cut inside FEC block 1
ties            S=8 packets with a stretch of block 2 sent as the bare carrier, where every sum of
                every state ties: two that pass only under the change order's tie rule (528 and 200
                bits, counts 263 and 100), one that passes only under the base rule, and a CRC failure
                ranked fourth whose count of 49 is reported
twins           the same failing S=2 packets on both ports at the same edges in one twin window;
                three times both slots of each port fill while the host is held and a third packet
                waits, then the host releases both ports together
preamble_noise  56 clean S=8 and S=2 packets, port 0 at S=8 and port 1 at S=2, in the reset
                configuration with only ``CTRL`` written. 32 packets of L = 6 at modulation index 0.5
                and offsets within 60 kHz follow 150 to 800 samples of receiver noise. Eight of them
                sync by repeat 6 at a threshold of 560, and eight more at every threshold from 530 to
                570, so that their access address starts at trace word 4 or later, beyond candidates
                at n* + 64 q. The other 16 are the weakest legal preambles: L = 0 to 7 at modulation
                index 0.45 and a carrier offset of 140 to 150 kHz either way, with up to 40 ppm of
                symbol clock error, after 60 to 120 samples of noise. Their largest M is 570 or 580,
                so that none gives a sync at a threshold of 590. Every packet syncs once, its access
                address starts at one of its candidates' trace words b to b + 3, and it passes from
                there. Four of the weak S=2 packets pass only because the symbol timing takes the
                phase again at the last peak of M, and fail at the CRC or the header on the phase of
                the sync. Eight more S=2 packets of the same kind at 120 to 150 kHz fail at the CRC
                when the timing error is taken on \|m\| alone, and the run checks that in the model
                with the centre set to zero. The run takes 258,436 core cycles (``make cases``)
==============  ====================================================================================

The analysis figure counts only records whose burst closed on its last flag,
because a burst closed by the idle rule ends ``IDLE_CYCLES`` after its last
sample, and leaves out records that waited for a free slot, since the host
set their time.

``make trace-compare`` runs the trace harness on the cycle reference and on
the current RTL over every run. It first applies to the reference's RTL, one
after the other, the functional changes made since: the reset value of
``SYNC_THRESHOLD`` and the ranks without a candidate in record word 4 as
one-line changes, then the candidate window at the peak of M and the
centred timing error as patches (``tb/trace/candidate_window.patch`` and
``tb/trace/timing_centre.patch``, written by ``scripts/trace_step_patch.sh``).
For each run it names the change at which its trace first differs. The
current trace must then equal the last of these in every cycle, except from
the run's first reset on, since the reset handshakes changed across several
modules and cannot be applied to the reference as one line. The bench checks
those outputs against the model. ``make trace-compare-fault`` shows the
comparison rejecting a sync strobe held low.

4 Mutants
=========

4.1 Results
-----------

``make mutants`` runs the mutants check of the sign-off command on the
top-level bench. It draws 30 mutants over all modules and 20 in control
logic, replaces those that its own proof finds equivalent, and requires 26
and 14 of them to be caught. A survivor is answered with a top-level test
where a port can show it, and otherwise with a proof that it is equivalent.
The following table gives the draw on the current RTL before and after the
twins run was added (two threads, 22 and 19 minutes). The draw itself did
not move.

=========  ==================  ==================  =====================================================
Draw       Before twins        With twins          Survivors before
=========  ==================  ==================  =====================================================
all        29 of 30            30 of 30            ``release_sender.sv:61``
control    16 of 20            17 of 20            ``reencoder.sv:130``, ``phase_select.sv:105``,
                                                   ``reencoder.sv:170``, ``sequencer.sv:237``
=========  ==================  ==================  =====================================================

The check replaced two mutants of the all draw and one of the control draw
as proved equivalent (``port_context.sv:190``, ``pipelined_square.sv:40``
and ``port_context.sv:227``). With the twins run the only survivors are the
three equivalent mutants of section 4.3.

The reset handshakes and the candidate window of the current RTL changed
the draw (whole sign-off run of run 26 at d10ea8a, five threads). The all
draw catches 29 of 30, with ``ring_node.sv:210`` left, and the control
draw 18 of 20, with the two equivalent mutants of the re-encoder left. The
check replaced ``port_context.sv:193`` and ``pipelined_square.sv:40`` of
the all draw and ``port_context.sv:230`` of the control draw as proved
equivalent. Mutants of ``phase_select.sv``, ``sequencer.sv`` and
``release_sender.sv`` drawn there were all caught.

4.2 Survivors
-------------

The survivors and their answers are listed below.

===========================  ==============================================  ==========================================
Mutant                       Change                                          Answer
===========================  ==============================================  ==========================================
``release_sender.sv:61``     port 0: bit 1 of the release hold count         twins run: ``status_done`` of port 0 comes
                             inverted in every cycle without a toggle        at edge 39,950, one edge after that of
                                                                             port 1, at the second wait for a slot
``sequencer.sv:237``         port 1: ``slot_hold != 3'd0`` stuck at 1, so    twins run: ``status_done`` of port 1 comes
                             that the count runs on through zero             after that of port 0 at edge 18,461, at
                                                                             the first wait for a slot
``sequencer.sv:241``         port 1: ``resend`` stuck at 0, so that a        resets run: ``host_rd_ready`` of port 1
                             record handed over just before a host reset     stays low after the host reset that begins
                             is lost                                         at the hand-over
``ring_node.sv:210``         ``copied`` stuck at 1, so that the ring node    configuration bench of section 5: a copy
                             acknowledges at every ring edge                 other than the reset values after the first
                                                                             transfer that follows a ring reset
``reencoder.sv:170``         port 1: ``step[0]`` cleared where S=2 holds     equivalent, section 4.3
                             ``step``
``reencoder.sv:130``         port 0: ``state == STREAM`` stuck at 1 in       equivalent, section 4.3
                             ``consume_low``
===========================  ==============================================  ==========================================

The acknowledge mutant is not equivalent either. It only renews the idle
ports' copies more often, each time with the words of the last transfer,
so a write takes effect sooner, within the 12 ring cycles that the
interface datasheet, section 5.3, allows, and the model refuses a sync in
that window. No output shows it at the specification's timing, and the
configuration bench, which checks the copies themselves, catches it.

The first two are not equivalent, but they only move a hand-over in time.
The hold mutant lets a lone release wait up to two more host cycles and a
second release nine host cycles instead of seven. The slot mutant lets a
free slot be taken only at every eighth core edge. A packet that is still
arriving hides both, because its decoder waits for trace words anyway. A
packet that waits for a slot shows them, but no timing rule of the
specification pins its hand-over to a cycle. The twins run therefore plays
the same packets on both ports and compares the ports with each other, and
one port's mutant puts its hand-over behind that of the other port. The
slot bench of section 5 also checks the release times of the interface
datasheet, section 4.2, and fails on both mutants.

4.3 Equivalent survivors
------------------------

The two survivors of the re-encoder change no output for any input
sequence. The sign-off command's own proof cuts the unit out of the design
and does not reach a verdict within its time, because each argument needs
a property of the unit's state or of its neighbours.

``reencoder.sv:170``. Yosys swapped the arms of the ``!s2`` mux, so the
mutated arm is the one that keeps ``step`` while ``s2`` is set, and the
mutant clears bit 0 there. ``start`` loads ``s2`` in any state, but clears
``step`` only in IDLE. The sequencer raises ``re_start`` for one cycle as it
enters REENCODE and leaves that state only on ``re_done``, which the
re-encoder raises as it returns to IDLE, and the same core reset clears
both. No start therefore comes while the re-encoder runs, ``step`` is 0
whenever ``s2`` is set, and clearing its bit 0 changes nothing.

``reencoder.sv:130``. The mutant lets ``consume_low``, and with it
``group_valid`` into the sums, rise outside STREAM. The state machine uses
``consume_low`` only in STREAM, so only the sums could differ, and only at
edges of the gated clock: in the start cycle, in LAUNCH, in DRAIN and in the
done cycle. In LAUNCH ``coded_valid`` is 0, because start clears it. In the
start cycle ``rd_valid`` is 0: the decoder cancels its stream as it enters
its flush, which empties the trace reader, and the sequencer starts the
re-encoder two cycles after the decoder's done. In DRAIN and the done cycle
``rd_valid`` is 0 as well. The reader sends (G + 1) / 2 beats for the G
groups of ``rd_count``, which is odd, the re-encoder leaves STREAM only as
it takes the last of them, and no other stream starts while the sequencer
is in REENCODE.

``make mutant-proofs`` checks the two arguments on the unit. It writes
each mutant back into a copy of its unit and proves a miter of the two
units by k-induction on smtbmc with z3. Each miter compares every output of
the unit and also asserts that the registers of the two copies agree, which
makes the induction close. ``make mutant-proofs-fault`` runs the same miters
without the register assertions on a non-equivalent change at the same line,
and each must find an output that differs from reset onwards. The proofs and
the constraints that they place on their inputs are listed below. Every
miter starts both copies in reset and holds ``scan_en`` low.

==========================  ===================================================================================
Mutant                      Constraints
==========================  ===================================================================================
``reencoder.sv:170``        the clock gate is modelled as built; no ``start`` comes while the re-encoder runs,
                            because the sequencer leaves REENCODE only on ``done``
``reencoder.sv:130``        as above; from ``start`` to ``done`` the trace reader presents only the beats of
                            the re-encoder's own stream and holds each until ``rd_ready`` takes it, because
                            the decoder cancels its stream before its ``done`` (section 12.3 of the block
                            specification)
==========================  ===================================================================================

5 Crossing benches
==================

Two unit benches put the clock-domain crossings at the worst delays that the
constraints and the synchronizers allow. Each toggle reaches the other
domain 8.5 ns after its edge, within the crossing bound of one core period,
while the data that it qualifies takes no time. A third bench asserts the
reset of one domain at many times between the edges of the others. A
zero-delay simulation takes the same decision wherever the reset falls
between two edges, so this bench records the time of every change of the
signals that feed the receiving domain's registers and fails any change
outside the time step of that domain's rising edge, except where the
domain's own reset port falls. The synchronizer wrapper is replaced by a
model (``tb/unit/sync_bit_late.sv``) that, under ``+sync_late``, takes every
change one edge later than it could. Two more benches check the host
bridge and the sequencer against models of their handshakes and resets,
with the synchronizer wrapper itself, because the models count its two
stages. ``make crossing-benches`` runs all six in CI, the slot and reset
benches once on time and once late.

======================  ==========================================================================================
Bench                   Content and checks
======================  ==========================================================================================
``slot_handshake_tb``   sequencer, record buffers and host bridge; on each port 60 packets that close on their own
                        sync sample in the first idle cycle, then 12 rounds with both slots held, a packet waiting
                        and two releases one to nine host edges apart. The host lists exactly the handed-over slot,
                        each record's count is read from it, each release toggle comes at the host edge that the
                        interface datasheet gives, the core frees the slot at its third core edge after the
                        toggle arrives (fourth when late), within the datasheet's times, and a waiting packet
                        takes the slot at the next core edge
``config_crossing_tb``  ring node and configuration copy, with the ring reset reaching the core 3 ns after the ring
                        node; 24 ring resets 0.5 to 2.4 ns ahead of the core edge that copies the configuration.
                        ``cfg_hold`` is still for a core period before every copy, and both idle copies are kept
                        until the first transfer after the reset, which brings the reset values
``reset_crossing_tb``   the whole design, with preambles cut three samples after the sync strobe, so that each
                        record has one candidate. 84 host resets 0.1 to 8.4 ns after a core edge and 16 at
                        random offsets, each with both slots of both ports full and a packet waiting: the slot
                        choice (``slot_free``) moves only at core edges, and the waiting packet takes one slot,
                        starts its decoder once and hands over one record, ``status_busy`` falls after it, and
                        the host lists slot 0 and reads the record's count from it. 50 core resets 0.1 to 9.9 ns
                        after a host edge and 16 at random offsets, each while a ring request is high, with
                        slot 1 listed, an overrun counted and the host reading every cycle: ``host_rd_ready``,
                        ``host_rd_slot``, ``host_rd_valid`` and port B's enables move only at host edges, and
                        the ring node's request, counts and read data only at ring edges. 84 ring resets 0.1 to
                        8.4 ns into the core cycle of an acknowledge and 16 at random offsets: the acknowledge
                        moves only at core edges. Every watched signal must change within 300 ns of a reset of
                        another domain
``host_bridge_tb``      host bridge with a core model that keeps the handshake rules of the block specification,
                        section 12.6, and a host that reads and releases at random; releases at consecutive edges
                        and with both slots full, 40 resets of one domain alone, 26 host resets 0 to 12 core edges
                        after a hand-over, 10 resets of both domains and 10 directed ones. Each read returns its
                        buffer word two edges after the request, ``rd_ready`` and ``rd_slot`` follow a model that
                        takes the core reset as a clear at host edges and keeps the hand-over synchronizer over
                        it, and a hand-over sent again after a host reset is listed. Each release toggle sends a
                        release that the host made, and its slot stays still for six host cycles. The toggle and
                        the slot move only at host edges, never in the host reset, and are zero in the core reset.
                        No request is taken at the first two host edges after the host reset or while the core
                        is in reset
``sequencer_tb``        sequencer, record buffers and host bridge; 120 packets on each port with up to four
                        candidates ranked as the correlator ranks them, decoder and re-encoder answers and
                        overruns, the host holding slots at times; one host reset while a record is written and 13
                        host resets 0 to 12 core edges after a hand-over. Every record word and PDU byte that the
                        host reads equals the expected record, with word 4 listing every rank as ranked, and the
                        counts follow the hand-overs. The core writes no slot that the host holds. The toggle
                        changes only with ``record_done``, or at the first core edge out of a host reset to send a
                        hand-over again with its slot, and is zero while the core sees the host reset. A record
                        finished then waits for the reset to end. A hand-over made within ten core edges before
                        the core sees the reset is read again after it, and older records are lost. Each release
                        that the core takes was sent by the host bridge
``resend_release_tb``   sequencer, record buffers and host bridge; 6000 trials on port 0, each a record handed
                        over to a host that releases its slot and reads its record count at the edge at which the
                        slot is listed, a second packet waiting for a slot, and a host reset 10 to 80 ns after the
                        hand-over, in half the trials 55 to 75 ns. The core writes no slot that it holds handed
                        over, and each listed slot holds the record handed over in it. Every record is listed, and
                        is listed again only after a host reset and while the core has not taken its release. A
                        record whose release the core took is not handed over again. At least 600 trials must
                        reach the case where the core takes the release of the last hand-over's slot, the waiting
                        packet takes that slot and the core sees the host reset, all within ten core edges of the
                        hand-over
``resend_window_tb``    whole design; on both ports and both slots, a host holding its records and host resets
                        falling 0 to 16 core cycles after the cycle of ``status_done`` at three points of the
                        cycle, with the synchronizers on time and late. The record is listed again, in its slot,
                        exactly where the interface datasheet, section 7 says (up to five cycles, four when late),
                        reads back as written after the next packet, and ``RECORDS`` counts it once
======================  ==========================================================================================

The front end and the correlator have a unit bench of their own
(``tb/unit/capture_tb.sv``), whose reference model follows sections 4, 5,
12.1 and 12.2 of the block specification. It checks every front-end output, the
match count, the sync and overrun strobes, every trace symbol and close, and
the cycle of each ``cand_valid`` with ``cand_count``, ``cand_base``, all four
ranks and the metric and offset of each candidate. Besides standard packets,
overruns, idle and full closes, resets and random stress, its bursts include
early syncs after a cleared history and after receiver noise, runs of 11 to
23 pattern repeats, histories set repeat by repeat for ties, dips and
one-symbol slips that move the phase at a new peak, closes one sample
before, at and after positions around the end of the search, a last flag
one sample before, at and after the decision sample x of a new peak's phase,
an idle close of a burst whose last sample is x, a reset while the
search goes on, packets at carrier offsets of 130 to 150 kHz with a symbol
clock error, and changes of ``FREQ_SHIFT`` inside the phase window, so that
n* and the end of the window carry different shifts. Beside the tracker it
runs the same tracker with the centre of the timing error at zero, and 14
of its bursts take other steps there. It also compares the RTL's timing
error register with the model's error for every symbol that the tracker
judges (43,893), among them 132 symbols that fall in the cycle where the
centre loads, including bursts planned with n* at n0. It fails unless every kpk from 0 to 15 occurs, unless
a burst's steps depend on the centre, a burst's n* has another shift than
the window's end and a symbol in the cycle of the centre's load would take
another error from the previous burst's centre, and unless each of those
four closes occurs at a new peak, the last three where its phase moves a
trace symbol, and a new peak moves the phase once so far back that the next
symbol is taken at the earliest sample that section 5.3 allows.
``make capture-bench`` runs it in CI.

6 ECO revision
==============

6.1 Model and cases
-------------------

The model takes the change order as an option (``Analyzer(change_order=True)``).
It then takes the lowest-numbered predecessor among equal least sums, and
writes the count of ties at state 0 of the reported candidate, saturated at
255, into record word 15 for the outcomes crc and pass. The base rule stays
the default. ``make eco-cases`` writes the same runs with the change order's
expected results into ``build/eco/cases/``. Both revisions share each run's
stimulus file, whose end line is the later of the two models' ends.

The model tests check both tie rules on four equal sums and on two equal
least sums across the 10-bit wrap, that equal sums above the least are no
tie, the count over a block of zero costs, the decode of a silent stretch
under each rule, and word 15 at counts from 0 to 512 and for every outcome.
Each test was seen to fail with the rule reversed, with every equal pair
counted, and with the count wrapped at 256.

The ``ties`` run carries the tie cases. A stretch of block 2 is sent with no
deviation, so its symbol frequencies are zero, every cost is zero and every
state's four sums are equal from the second pair of the stretch onwards. The
base then releases the path through the highest-numbered predecessors (ones
for a clean signal) and the change order the path through the lowest
(zeros). The stretch carries none of its bits, so its payload is taken from
the chosen revision's own decode of the packet and sent again until that
decode passes. The run's checks hold the model to the outcomes and counts in
the following table.

==========  ==========================  ===============  ===============  ================
Port        Packet                      Base             Change order     Word 15 (ECO)
==========  ==========================  ===============  ===============  ================
0           L = 70, 528 bits silent     crc, 4 tried     pass             255 (263 ties)
0           L = 30, 200 bits silent     crc, 4 tried     pass             100
1           L = 70, 528 bits silent     pass             crc, 4 tried     0 (address)
1           L = 30, CRC flipped,        crc, ranked      crc, ranked      49
            100 bits silent             fourth           fourth
==========  ==========================  ===============  ===============  ================

6.2 Bench
---------

``eco/design.json`` names the patched RTL that ``make eco-rtl`` writes to
``build/eco/rtl``, the same testbench and ``build/eco/cases``, through the
``+cases`` plusarg of every run. ``make eco-bench`` runs the bench on it with
the sign-off command. Every run passes on the base RTL against the base cases
and on the patched RTL against the change order's cases. Each RTL fails the
``ties`` run against the other revision's cases, at the first record of port 0.

6.3 Trace comparison
--------------------

``make eco-trace-compare`` runs the trace harness on the base and the patched
RTL over every case and explains each difference from the two models'
results. A record of the models differs by a decision at a tie when any word
but 15, or its PDU, differs between them, because the models differ only in
the tie rule. The check fails on any difference that is not explained by the
following rules.

* ``status_sync`` is identical in every cycle.
* Up to the close of the first burst decided differently at a tie, every
  output is identical in every cycle, apart from record word 15.
* Each record that the host reads equals a record of the base model in the
  base trace and the same record of the change order's model in the ECO
  trace. Word 15 may differ, being 0 in the base and the model's count in
  the ECO trace. Any other word may differ only in a record decided at a
  tie. The undefined PDU words of a failed packet may differ where the models
  decoded other bytes for one of its candidates.
* The hand-overs of each port pair up in order, and a hand-over or a fall of
  ``status_busy`` may move only for a record decided at a tie. Read times
  may move after the first such record, since the bench host's polling
  follows the hand-overs.
* The ring forwards the same bytes.

The differences found are given in the following table. The other nine cases
are identical in every output.

========  ==========================  ===============================================================
Case      Records decided at a tie    Differences
========  ==========================  ===============================================================
noise     14                          word 15 of 13 records, 25 record and PDU words of records
                                      decided at a tie, one hand-over decided at a tie, with the host
                                      read times after it
retries   2                           2 record and PDU words and the hand-overs of the two records
                                      decided at a tie (the longest analyses, sent to both ports),
                                      with the host read times after them
ties      3                           word 15 of 3 records, the outcomes and hand-overs of the three
                                      packets that pass under one rule only, 14 undefined PDU words
                                      of the CRC failure
========  ==========================  ===============================================================

``make eco-trace-compare-fault`` shows that the check rejects a changed word
9 of a record that no tie decides, a count of 254 where the model gives 255,
and a sync strobe one cycle late, each planted in an ECO trace, and the
patched RTL with a count that steps by two.

6.4 Gate level
--------------

``make eco-gate-bench ECO_GATE_NETLIST=FILE ECO_GATE_RUNS="RUNS"`` runs the
bench against the change order's cases on a netlist (``.v``) or on a
database (``.odb``), whose logical netlist is written first. Cells are
modelled from the kit's Liberty, with no delay. The default netlist is the
patched RTL's synthesis (``make eco-synth``). The ``ties`` run alone checks
both tie rules and the count at gate level.

On the patched synthesis netlist every run passes. The bench takes 371 s to
build and the ten runs take 141 s together (noise 27.2 s, workload 24.8 s,
ties 6.4 s), against about 30 s on the RTL. The same netlist fails the
``ties`` run against the base cases. The routed netlist of the ECO stage has
not been run yet.

