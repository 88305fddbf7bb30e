..
   ==========================================================================
   01_first_synthesis.rst
   First synthesis of the whole design, cells by unit
   ==========================================================================

======================
Run 1: First Synthesis
======================

The whole RTL was synthesized for the first time with the flow's slang
frontend, ``ABC_AREA = 1`` and the traceback depth at 32. A second pass with
the units kept whole counted the cells of each unit, leaving out the buffers
that ABC inserts and the floorplan step removes. The counts below come from
that pass on the RTL of 06:58 (``reports/.../synth_units.txt``), which
differs from the first pass by the decoder's and the correlator's later
edits.

=============  ===========  ===========  ======  ======
Unit           Cells, each  Plan, each   Copies  Flops
=============  ===========  ===========  ======  ======
front end      3,890        2,500        2       584
correlator     5,766        4,500        2       2,417
trace store    3,998        2,500        2       1,107
decoder        12,597       5,500        2       920
re-encoder     4,155        2,000        2       459
sequencer      6,285        1,000        1       831
host bridge    212          300          1       75
ring node      2,407        1,500        1       637
config copy    988          \-           1       208
top            208          \-           1       32
total          70,911       36,800               12,757
=============  ===========  ===========  ======  ======

The tool's statistics of the flat netlist read, in part::

   148710 3.81E+06 cells
       12  1.8E+06   RM_IHPSG13_1P_512x64_c2_bm_bist
    59118 4.29E+05   sg13g2_buf_1
    12819 6.28E+05   sg13g2_dfrbpq_1

The design is about twice the plan's 36,800 cells. The decoder's four
demapper multipliers and its 36 adders and 54 comparators of the
add-compare-select take most of its 12,600 cells, the sequencer holds the
shared radix-4 divider (2,900 cells), and the re-encoder forms its sums at
eight symbols a cycle. None of this is padding, and no function was cut.

The traceback depth moves the total by only about 370 cells a decoder
between 24 and 32 (unit synthesis of the decoder: 10,063 cells at 24,
10,431 at 32, 11,366 at 48), so it cannot bring the count near 33,000. It is
set to the nearest value, 24, and the specification's size table is
corrected to the counts above.
