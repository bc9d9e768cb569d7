.. ===========================================================================
.. frequency_estimate.rst : fourth-power estimates limited to diagonal points
.. ===========================================================================

=====================================
Frequency Estimate Self-Noise
=====================================

The first closed-loop runs of the lane RTL against a scratch model of the
specification matched bit for bit, but the lane never acquired with the
specified reset value kf_shift = 1. One block estimate of the frequency
had an rms error of about 2,000 units of 2^-16 turn per symbol, about 11
degrees per symbol, so the frequency word random-walked. A shift of 8
locked but left 15 degrees rms of phase error and repeated slips.

The cause is the self-noise of 16QAM under the fourth power. Only the
eight diagonal points (inner and corner) have a fourth power of exact
phase pi. The specification now takes only symbols whose magnitude marks
them as diagonal into both estimates, which holds under any rotation, and
the lane configuration resets to kp 5, ki 16 and kf 2. The bench's
workload and coarse-offset runs measure the result.
