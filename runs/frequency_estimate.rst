.. ===========================================================================
.. frequency_estimate.rst : acquisition and frequency loop studies
.. ===========================================================================

=====================================
Frequency Estimate and Acquisition
=====================================

1 Block Estimates on All Symbols
================================

The first closed-loop runs of the lane RTL against a bit-exact scratch
model of the specification (loop-study-1) matched bit for bit, but the
lane never acquired with kf_shift = 1. One block estimate of the
frequency had an rms error of about 2,000 units of 2^-16 turn per
symbol, about 11 degrees per symbol, so the frequency word random-walked.
Only the eight diagonal points of 16QAM have a fourth power of exact phase
pi, so the specification was changed to take only symbols whose magnitude
marks them as diagonal.

2 Diagonal Symbols, One Block per Estimate
==========================================

With diagonal selection and kp 5, ki 16, kf 2 (loop-study-2, model runs
of 4 seeds x 12,800 symbols, noise 0.3, phase noise 0.015 rad per
symbol, 5% crosstalk and ISI) the lane still failed, as the following
table gives.

=====================================  ==============  =============
Case                                   Position found  Locked
=====================================  ==============  =============
0 MHz                                  2 of 4          0 of 4
100 MHz                                0 of 4          0 of 4
Frequency word held at the true value  4 of 4          4 of 4
=====================================  ==============  =============

The per-block frequency estimate still had a standard deviation of 660
to 720 units, so f jittered by 250 to 500 units during pull-in and the
pilots left the outer-corner window that position search needs. Once
locked, f had no restoring force, because the phase loop removes the
rotation that the estimator measures.

3 Grouped Estimate, Magnitude Search and Frozen Word
====================================================

The specification now sums the frequency estimate over groups of eight
blocks, halves the block phase step, freezes f while locked and lets the
loop's integral track the rest, reports f plus the integral's part as
``freq_word``, finds pilots by magnitude, and starts position search only
once a group estimate is below 1,024 units. loop-study-3 (same channel,
4 seeds x 16,000 symbols, kp 4, ki 11, kf 1) gave the following figures.

===========================  ==============  ================  ===========
Case                         Position found  First valid word  Slips
===========================  ==============  ================  ===========
0 MHz, TAPS 2 to 4           543             1,034 to 1,297    0, one seed
                                                               2 to 3
+-100 MHz                    1,055 to 1,311  2,321 to 2,847    0
Combiner, comb_shift 4       --              --                about 270
Combiner, comb_shift 8       --              --                0
===========================  ==============  ================  ===========

Symbol error rates were 0.5 to 1.8e-3 at phase noise 0.015, and 1.5 to
4e-3 at 0.02. With comb_shift 8 the coarse correction settles with no
overshoot but slowly, with a time constant of about 8,200 symbols.
comb_shift resets to 8. The studies ran on scratch copies of the model,
which are not part of the repository. The error rate at phase noise 0.02
and the slow settling are open.
