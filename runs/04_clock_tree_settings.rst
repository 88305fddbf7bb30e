..
   ==========================================================================
   04_clock_tree_settings.rst
   Clock tree builder settings on the placed design
   ==========================================================================

=====================================
Run 4: Clock Tree Builder Settings
=====================================

The first clock tree was built by the flow's clock tree step on run 3's
placed database, with the spare clusters added, leaves of 8 sinks and
100 um between buffers. The builder characterized one buffer only and strung
it along every branch::

   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
   [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
   [INFO CTS-0037] Total number of delay buffers: 132

The skew report after the tree showed a core clock latency of up to 3.86 ns
at the slow corner, where a path to a register passes some 25
``sg13g2_buf_16`` at 0.11 ns each, each driving 0.04 pF::

   Clock core_clk
      3.86 source latency u_port1.u_reencoder.rd_start$_DFF_PN0_/CLK ^
     -1.70 target latency u_port1.u_trace.u_reader_gate.u_cell/CLK ^

With the constraints read again against the built tree the worst hold slack
was -1.27 ns, on the removal check from ``test_mode`` through a reset bypass
to ``u_ring_reset_to_core.stage1``. Case analysis holds ``test_mode`` in
both sign-off modes, so the implementation constraints now exclude its hold
checks, and the run was stopped before its hold repair.

Three settings were then tried on the same placed database, each in its own
session with four threads, reading the register clock pins' arrival at the
slow corner with estimated wires (clock gates and macros left out of the
spread):

==================================================  ==========  ===========  =========  ============
Builder arguments                                   Buffers     Core clock   Core mean  Ring clock
                                                                registers    (ns)       registers
==================================================  ==========  ===========  =========  ============
stock list, 100 um                                  3,222       0.96 (a)     3.53       1.41 - 1.80
                                                                to 4.03
``sg13g2_buf_8``, root ``buf_16``, 200 um           2,914       0.79 (a)     3.30       1.22 - 1.54
                                                                to 3.79
``buf_4`` and ``buf_8``, root ``buf_16``, 300 um,   2,864       2.70         3.08       1.17 - 1.48
balanced levels                                                 to 3.56
==================================================  ==========  ===========  =========  ============

(a) with the macros' clock pins, which the first two trials still counted.

With the last setting 11,588 of the 11,943 core registers lie between 2.75
and 3.25 ns. The insertion delay stays long because each clock-gated group
(up to 896 registers of one port) spans most of its port's area, and the
builder balances the ungated registers to the gated ones with delay buffers
at the root. Cloning the gates per region would shorten it and is not done
in this milestone.

The clock report (``scripts/clock_report.sh``) on the tree of the last
setting then showed clock pins far over the sign-off limit of 150 ps at the
typical corner::

   core_clk  0.634  clkbuf_leaf_4_core_clk/A   0.425  u_port1.u_trace.u_writer.write_committed/CLK

A leaf net of the stock tree showed the cause: a branch buffer at
(2094, 1078) um drives six leaf buffers at y = 232 to 307 um, across two
rows of port 1's banks. The builder's obstruction option, a clock-path
``set_max_transition`` and other buffer lists left that net as it was.
``flow/scripts/clock_repeaters.tcl`` now runs first in the post-tree hook:
every group of loads more than 200 um from its driver gets a
``sg13g2_buf_16`` at its centre, and a long wire to such a buffer gets
repeaters. At the typical corner, func mode:

=====================================  =======  =========  ===============  ===============
Tree                                   Core     Core skew  Worst register   Worst ring
                                       buffers  (ns)       clock pin (ns)   clock pin (ns)
=====================================  =======  =========  ===============  ===============
stock list, 100 um                     4,214    \-         0.494            0.112
stock list, 100 um, with repeaters     4,482    0.740      0.103            0.120
``buf_4``/``buf_8``, 300 um, with      4,305    0.991      0.093            0.084
repeaters
=====================================  =======  =========  ===============  ===============

The stock list at 100 um with balanced levels and the repeaters gave the
least skew and went into ``flow/stages/cts.mk``. The worst slew inside the
tree, at a repeater's input, is still 0.55 ns at the typical corner.
