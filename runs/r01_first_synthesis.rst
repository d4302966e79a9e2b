.. ===========================================================================
.. r01_first_synthesis.rst  first synthesis of btrx and the choice of CF_MACS
.. ===========================================================================

=====================================
Run 01: First Synthesis and CF_MACS
=====================================

1 Run
=====

The first synthesis read the complete RTL at CF_MACS = 5 with the ORFS Yosys
and ABC flow for ASAP7 at the slow corner (LVT and SLVT, ABC target 941 ps,
no adder map). It ran in 7 min 41 s, 6 min 54 s of it in ABC, at 682 MB peak.
The statistics report gave the lines below.

.. code-block:: text

      115683 1.64E+04 cells
        5427 1.58E+03   DFFHQNx1_ASAP7_75t_L
          23    8.719   DFFASRHQNx1_ASAP7_75t_L
           2    0.554   ICGx2_ASAP7_75t_L
           9  741.717   fakeregfile_32x46
           5  282.175   fakeram7_64x21
           5 1.72E+03   fakeram7_128x64
     Chip area for module '\btrx': 16445.488640

2 Where the cells are
=====================

A generic-gate count per module (Yosys, before mapping) shows where the
cells go. The table gives the largest units.

==========  ==============  ==============================================
Unit        Generic cells   Content
==========  ==============  ==============================================
lms         35,268          six real multipliers of about 23 x 24 bits
chf         35,765          five slices, two 18 x 23 multipliers each
mixer       9,593           14 CORDIC stages on s16 and s20
bkest       7,060           power, correlation and the offset CORDIC
dec5        6,069           symmetric 16-tap polyphase
dec4        4,964           symmetric 8-tap polyphase
farrow      4,346           three Horner products per rail
hb1-hb3     9,207           fixed half-band filters
==========  ==============  ==============================================

3 Decision
==========

The plan sets CF_MACS once after the first synthesis so that the placed
instance count comes nearest 50,000. Each slice costs about 6,600 cells, so
no setting between 4 and 6 comes near 50,000, and 4 comes nearest. CF_MACS
is therefore 4: the channel filter has 32 taps and the block 17 macros. The
arithmetic that the specification fixes (23-bit history, 18-bit coefficients,
16-bit complex weights with a full-precision update) sets the rest of the
size, so the block is about twice the statement's estimate of 50,000
instances. This is listed as open in the README.

The synthesized count lies within the sign-off size check, which allows 1.5
times the locked planned size of 100,000 cells.
