..
   ==========================================================================
   interface.rst
   Ports, registers and protocols of the analyzer
   ==========================================================================

=======================================
Coded PHY Analyzer: Interface Datasheet
=======================================

1 Ports
=======

The ports are grouped by interface. Every name that begins with a prefix
below belongs to that interface, because the port budgets match on these
prefixes.

================================  =====  ======  =========  ====================================================
Port                              Dir    Width   Clock      Function
================================  =====  ======  =========  ====================================================
``p0_sample_i``                   in     12      core       port 0 in-phase sample, two's complement
``p0_sample_q``                   in     12      core       port 0 quadrature sample
``p0_sample_valid``               in     1       core       a port 0 sample is present in this cycle
``p0_sample_last``                in     1       core       this sample is the last of a burst
``p1_sample_i``                   in     12      core       port 1, as port 0
``p1_sample_q``                   in     12      core
``p1_sample_valid``               in     1       core
``p1_sample_last``                in     1       core
``host_rd_en``                    in     1       host       read request
``host_rd_addr``                  in     9       host       {port, slot, word}
``host_rd_release``               in     2       host       release the oldest full slot of port 1 or 0
``host_rd_data``                  out    32      host       read data
``host_rd_valid``                 out    1       host       read data present
``host_rd_ready``                 out    2       host       port has a full slot
``host_rd_slot``                  out    2       host       oldest full slot of port 1 or 0
``ring_in_valid``                 in     1       ring       ring byte present
``ring_in_data``                  in     8       ring       ring byte
``ring_out_valid``                out    1       ring       forwarded ring byte present
``ring_out_data``                 out    8       ring       forwarded ring byte
``status_sync``                   out    2       core       one-cycle strobe: a port accepted a sync
``status_busy``                   out    2       core       a port has a packet in analysis
``status_done``                   out    2       core       one-cycle strobe: a record was handed over
``status_crc_ok``                 out    2       core       strobe with ``status_done``: the record is a pass
``core_clk``, ``core_rst_n``      in     1       \-         core clock and its active-low reset
``host_clk``, ``host_rst_n``      in     1       \-         host clock and its active-low reset
``ring_clk``, ``ring_rst_n``      in     1       \-         ring clock and its active-low reset
``test_mode``                     in     1       \-         scan test: bypasses the reset synchronizers
``scan_en``                       in     1       \-         scan shift enable and clock gate test enable
``scan_in``                       in     10      \-         chains 0 to 7 core, 8 host, 9 ring
``scan_out``                      out    10      \-         chain outputs
================================  =====  ======  =========  ====================================================

Bit p of every two-bit status and host port belongs to port p.

2 Sample interface
==================

A sample is taken at a rising edge of ``core_clk`` at which
``pN_sample_valid`` is high. Samples may come in every cycle. A sample with
``pN_sample_last`` high closes the burst that is open on that port (section 5
of the block specification). ``pN_sample_last`` without ``pN_sample_valid``
has no effect. A burst should carry at least three samples after the last
symbol of its packet, because the symbol timing can settle one sample after
the end of a symbol, and a symbol whose sample is not in the burst is not
stored.

3 Status interface
==================

``status_sync[p]`` is high for one cycle, 11 core cycles after the sample
that completes the preamble (the edge that captures sample n0 is followed by
11 edges up to the first edge at which the strobe is seen high).
``status_busy[p]`` is high from the cycle of ``status_sync[p]`` to the cycle
before ``status_done[p]``. ``status_done[p]`` and ``status_crc_ok[p]`` are
high together for one cycle when a record is handed over, ``status_crc_ok[p]``
only for a pass.

4 Host read interface
=====================

4.1 Reads
---------

The host address is {port, slot, word}: bit 8 is the port, bit 7 the slot and
bits 6 to 0 the word. A request is taken at a ``host_clk`` edge E at which
``host_rd_en`` is high. ``host_rd_valid`` and ``host_rd_data`` are then high
and valid after edge E + 2 and until edge E + 3, so the host samples them at
E + 3. Requests may come in every cycle. A request made while the core or the
host bridge is in reset is not taken and gives no ``host_rd_valid``.

4.2 Slots
---------

The count of full slots of each port (0 to 2) and their order are kept in the
host domain. A hand-over from the core arrives as a synchronized toggle with
the slot index and adds that slot to the port's list of full slots. A pulse on
``host_rd_release[p]`` at edge E removes the oldest full slot of port p, and
the core is told that the slot is free. ``host_rd_ready[p]`` is high while the
port has a full slot, and ``host_rd_slot[p]`` then gives the oldest. Both are
updated at the edge that takes a release or a hand-over, so a host that polls
``host_rd_ready`` in the cycle after a release sees the new count. A
hand-over and a release at the same edge both take effect. A release at an
edge before which the port has no full slot is ignored, even when a hand-over
arrives at that edge.

The core writes only a slot that it knows to be free. It starts with both
slots free and writes the lowest-numbered slot that it knows to be free. When both slots of a port are full, that port's sequencer
waits, and the port accepts no new sync until the record of its current packet
has been handed over.

A release reaches the core through a toggle that the host bridge sends two
host edges after the release, but never sooner than seven host edges after
the port's previous toggle. The core counts the slot as free at its third core
edge after the toggle arrives, or its fourth when the synchronizer resolves
late, and the toggle's path takes up to one core period. The following table
gives the resulting times from the host edge E that takes a release. A
packet that waits for a slot takes it at the next core edge after the slot
is free in the core, but not within seven core edges of the port's previous
hand-over, so which slot it writes and when it starts follow from these
times.

=============================================  =========================================================
Release                                        Slot free in the core
=============================================  =========================================================
alone, no toggle of the port after E - 5       toggle at E + 2, slot free at most 62.6 ns after E
after a toggle at host edge T > E - 5          toggle at T + 7, slot free at most 42.6 ns after T + 7
second of two releases at edges E and E + 1    toggle at E + 9, slot free at most 132.6 ns after E
=============================================  =========================================================

5 Register ring
===============

5.1 Frames
----------

The ring carries frames of six bytes, one byte at each ``ring_clk`` edge at
which ``ring_in_valid`` is high. A byte that follows an edge with
``ring_in_valid`` low starts a frame, and six consecutive bytes complete it.

=====  ==============================================================
Byte   Content
=====  ==============================================================
0      bit 7: 1 for a write, 0 for a read; bits 6 to 0: node address
1      register address
2-5    data, least significant byte first
=====  ==============================================================

This node's address is 0x31. Every byte is forwarded on ``ring_out_valid``
and ``ring_out_data``: a byte taken at edge E is driven after edge E + 2 and
until edge E + 3. After a ring reset the first byte taken starts a frame. A frame to another
node, and a write frame to this node, are forwarded unchanged. A write to this
node takes effect at the edge that takes byte 5. In a read frame to this node,
bytes 2 to 5 are replaced by the register's value at the edge that takes
byte 1. Bytes that follow the sixth without a gap start no frame. They are
forwarded unchanged and have no effect.

5.2 Registers
-------------

The registers of port p lie at 0x10 p plus the offsets below. Unlisted
addresses read zero and ignore writes, and read-only registers ignore writes.
Bits outside a listed field read zero and ignore writes.

======  ==================  ======  ==============  ============================================
Offset  Name                Bits    Reset           Function
======  ==================  ======  ==============  ============================================
0x0     ``CTRL``            0       0               ENABLE: the port accepts syncs
                            1       1               WHITEN: the PDU and CRC are whitened
                            7:2     37              CHANNEL: the whitening channel index
0x1     ``ACCESS_ADDRESS``  31:0    0x8E89BED6      expected access address
0x2     ``CRC_INIT``        23:0    0x555555        CRC register start value
0x3     ``SYNC_THRESHOLD``  9:0     540             match count that declares a sync
0x4     ``FREQ_SHIFT``      3:0     8               symbol frequency shift less 8
0x5     ``DEMAP_SCALE``     7:0     16              demapper scale
0x6     ``IDLE_CYCLES``     15:0    4096            core cycles without a sample that close a burst
0x8     ``RECORDS``         15:0    0               read-only: records handed over
0x9     ``OVERRUNS``        15:0    0               read-only: overruns
======  ==================  ======  ==============  ============================================

The register at 0x20 is read-only and holds the identifier 0xC0DE0001.

5.3 Configuration transfer
--------------------------

The core keeps its own copy of each port's configuration. The copy is renewed
only while the port has no packet in analysis. A dropped burst, which stores
nothing, uses whatever copy is current.
An idle port holds the value of a write within 12 ring cycles after the edge
that takes byte 5. A write to a busy port takes effect when the port is next
idle, and the packet in progress keeps the configuration with which it
started. Whether a write that lands within 12 ring cycles of an accepted sync
applies to that packet is not defined. The ``RECORDS`` and ``OVERRUNS``
registers follow the core's counts within 4 ring cycles.

6 Shared resources
==================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=========================================  ==================================================================
Meeting                                    Outcome
=========================================  ==================================================================
trace bank read and write in one cycle     the read goes first; the packed word is written within two cycles,
                                           which no port shows
host read of a slot that the core fills    the data is not defined; the host reads only slots that it was
                                           handed
ring write to a register of a busy port    takes effect when the port is next idle (section 5.3)
both ports at the shared arithmetic unit   requests in one cycle: port 0 first; otherwise in order of request.
                                           A port's sequence of divisions is served whole
release with no full slot                  ignored
hand-over and release at one edge          both take effect; the release is ignored when no slot was full
                                           before the edge
access in the first cycle after a reset    see section 7
=========================================  ==================================================================

Outside these meetings the two ports do not affect each other. The same
samples on both ports at the same edges, with the same configuration and
the same releases at the same host edges, therefore give the same status
outputs, ``host_rd_ready`` and ``host_rd_slot`` on both ports in every
cycle, as long as no packet passes. A packet that passes on both ports at
once sends both to the arithmetic unit, where port 0 goes first.

7 Resets
========

Each reset port is asserted asynchronously and must stay low for at least
160 ns, which is four ring clock periods, so that every synchronizer that it
reaches in any domain sees it. Each domain leaves reset at its second clock
edge after its reset port rises. After power-up each of the three resets
must be asserted once, with its clock running.

===============  =========================================================================================
Reset alone      Effect
===============  =========================================================================================
``core_rst_n``   Clears both ports, the sequencer, the arithmetic unit and the core's configuration copies
                 (they are renewed from the ring registers within 12 ring cycles). The sample counts, record
                 and overrun counts restart at zero, and both slots of each port are free. The host domain
                 sees the core reset and drops its lists of full slots, so ``host_rd_ready`` falls. The
                 ring registers keep their values, and ``RECORDS`` and ``OVERRUNS`` read zero.
``host_rst_n``   Clears the host bridge, its lists of full slots and any read in flight. The core sees the
                 host reset and treats every slot that it had handed over as free; a record that it is
                 writing is still handed over once the host side has left reset, and so is a record whose
                 ``status_done[p]`` came at most five core cycles before the cycle in which ``host_rst_n``
                 fell (four where the core's synchronizer of the host reset resolves a cycle late), unless
                 the core had taken its release before it saw the reset.
``ring_rst_n``   Returns every ring register to its reset value and drops a frame in progress. The core keeps
                 its copies until the transfer, which then brings the reset values to each idle port
                 (``ENABLE`` = 0, so the port stops accepting syncs after its current packet).
===============  =========================================================================================

No port accepts a transfer while the logic behind it is in reset. A sample, a
host request or a ring byte at the first or second edge after its domain's
reset port rises is not taken. The first edge that takes one is the third.
A ring byte that is not taken is not forwarded.
