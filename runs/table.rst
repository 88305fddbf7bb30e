..
   ==========================================================================
   table.rst
   Table of the decisive flow runs
   ==========================================================================

======================
Flow Runs of the Block
======================

Each row is one run of the flow on the whole design. Slacks are at the slow
corner for setup and the worst corner for hold, with scan flops, clock gates,
5% derates and the clock uncertainty in. Area is standard cells and macros.

====  =====================  ==================  ========  ==========  =========  ========  =====  ===============
Run   RTL                    Stage reached       WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC    Area (mm2)
====  =====================  ==================  ========  ==========  =========  ========  =====  ===============
1     working tree at 05:50  synthesis           \-        \-          \-         \-        \-     3.81 with ABC
                                                                                                   buffers
2     working tree at 06:58  detailed placement  -0.034    -0.034      -0.464     \-        \-     3.44 (63.6%)
3     73d08d7                detailed placement  +0.040    0           -0.651     \-        \-     3.42 (54.2%)
====  =====================  ==================  ========  ==========  =========  ========  =====  ===============

Run 1 is recorded in ``01_first_synthesis.rst``, run 2 in
``02_first_placement.rst`` and run 3 in ``03_placement_final_rtl.rst``.
