.. ===========================================================================
.. acquisition.rst : frequency step of a settled group estimate
.. ===========================================================================

=====================================
Acquisition Fix After RTL Freeze
=====================================

1 Cause
=======

At RTL freeze the design failed two stimulus seeds of the bench (Bench and
Mutants, First Pass, section 2), sequence_search seed 3 in Verilator and
skew_lock seed 5 in the four-state simulator. In both, a lane that had
reached the transmitter's pilot alignment took a frequency step of +216 or
+434 units during sequence search, its phase loop slipped, the pilot
rotations disagreed, and the lane waited a full cycle of the sequence index
before it locked.

The model gave the group frequency estimates of 2,372 groups over the
workload, slips, skew_lock and sequence_search runs at seeds 1 to 8. They
spread with 121 units rms and single values up to 868, against offsets of 15
to 17 units. Leaving out the symbol pairs that straddle a phase step changed
the spread to 124 units rms, so the steps were not the cause. A
floating-point fourth-power estimate from the same symbols spread by 93
units rms, because a few corner-to-corner pairs dominate each group sum.
Once the phase loop tracks, the group estimate measures only what the
integral leaves, which is near zero, so every group moved the frequency word
by half of a noise value.

2 Fix
=====

A group estimate within the settled bound (``|g|`` below 1024) now moves the
frequency word by a quarter of the former step, ``(g >>> 2) >>> kf_shift``.
Larger estimates keep the full step, so a large offset is still pulled in.
The change is a 16-bit select on the step register of the block estimator,
driven by the settled comparison that already existed, and the same change
in the lane model (commit 4eee78f). Commit 0076922 gave the rule and the
measured acquisition in the block specification (SCRX Receiver Block
Specification, sections 4.7 and 4.13), which gives no lock time as a
guarantee, since each chance match of a wrong alignment costs a pilot.

Two other changes were measured and dropped. Holding the frequency word in
sequence search failed coarse_offset at every seed, since the pull-in from
100 MHz needs steps there. Holding it only for settled estimates left four
failures (coarse_offset and skew_lock).

3 Result
========

Seeds 1 to 8 of every bench run were run in the four-state simulator and in
Verilator, before the change (commit 9f8c065) and after it, as the
following table gives. The after column was repeated by ``make
bench-seeds`` on the merged tree (commit d664511), and 0 of 160 failed.

===============  ======  ==========  =====================  ===================
Run              Seed    Simulator   Before                 After
===============  ======  ==========  =====================  ===================
sequence_search  3       Verilator   fail, lanes 0 and 3    pass, lane 3 locks
                                     without valid words    at symbol 3,223
skew_lock        5       four-state  fail, lane 5 does not  pass, lane 5 locks
                                     return to valid        again at 1,941
                                     output
the other 158    1 to 8  both        pass                   pass
===============  ======  ==========  =====================  ===================

The slowest first lock of register_map fell from 11,182 to 942 symbols and
that of coarse_offset from 12,260 to 11,776. At lock the frequency word
now lies between 5,257 and 5,946 against offsets of 5,755 to 5,878, where
it lay between 4,247 and 6,081 before.

The lane synthesized to 26,360 cells against 26,425, a difference within
the variation of synthesis, with the same 2,926 registers. The lane's
equivalence check of the new netlist passed (``make equiv-lane``). The
lane was routed again on the fixed outline (run lane-r2) before the top's
closure runs (Top Closure).

4 Open
======

The group estimate still measures what the loop leaves, so the frequency
word keeps a smaller random walk while the lane is unlocked. A noise value
at or above 1024 would still take a full step, and none appeared in the
2,372 groups. The lock times of the block specification (section 4.13)
are measured on the bench's channel.
Offsets between 1.28 and 98.8 MHz and above 101 MHz were not run.
