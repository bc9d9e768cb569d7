.. ===========================================================================
.. eco1.rst : ECO 1 on the released top, trials and result
.. ===========================================================================

=====================================
ECO 1 Run
=====================================

1 Runs
======

ECO 1 was made by ``make eco1`` on the final database of release 1.0
(top-r12, the same DEF as the clean run of f2cb4fa) and judged by the
ECO stage's six timing sessions on sign-off's extraction, then by the
sign-off command with ``signoff/scrx_eco1.toml``. The plan is in the ECO 1
Plan record. The following table gives the runs.

=========  ========  ===========================================  ==========================================
Run        Commit    Change                                       Result
=========  ========  ===========================================  ==========================================
eco1-t1    none      gates at the decode drive the counters       102 pins over the slew limit at SS, up
                     directly, lane event pins tapped             to 1.15 ns over, dropped
eco1-t2    none      repeaters every 50 um, reset and event       every limit met, 408 cells, 782 nets
                     taken from their buffer trees                rerouted against the goal of 760, dropped
eco1-t3    d84ccc0   repeaters every 90 um, selects on AND4x2     364 cells, 0 moved, 737 nets rerouted,
                                                                  no limit over, hold +14.4 ps at FF
eco1-t4    442b3e8   lanes and memories fixed again               same cells and nets, floorplan rules pass
eco1-p1    442b3e8   sign-off of eco1-t4: logic, timing, layout   every check passes (size and equiv once
                     and decks                                    the patched RTL's synthesis was built)
=========  ========  ===========================================  ==========================================

2 Edit
======

The sign-off command's frozen check compares the ECO's final DEF with that
of release 1.0. Its lines for eco1-t4 were the following.

::

    PASS  frozen       6 of 6 items passed
    pass cells_added 364 (at most 420)
    pass cells_moved 0 (at most 0)
    pass cells_removed 0 (at most 0)
    pass nets_rerouted 737 (at most 760)

Ports, pins, pin order, outline, clock tree and placement have no change.
The router reroutes the 666 touched nets and 71 more beside them, most of
them short buffer nets next to the new cells. Filler and decap cells are
not cells of the frozen placement check, so its exception for them matched
nothing and was removed. The detailed placement of the new cells moved 52
of them more than 12 rows from the place that the script gave, the
farthest 25.8 um, since the rows next to the counters are full; the rounds
of the ECO stage found nothing to mend after it.

Release 1.0's final database holds its 17 macros as PLACED, because the
1.0 ECO rounds unlock every locked cell after their placement. The
floorplan rules refuse that on a final database, so the edit sets them
FIRM again (eco1-t4). Release 1.0's own check of the rules runs on its
detailed placement, where they are fixed.

3 Timing
========

The following table gives the ECO stage's judgement of release 1.0's final
database and of the ECO's, on sign-off's extraction, in ps.

=============  ==============  ==============  ==============  ==============
Mode, corner   1.0 setup       1.0 hold        ECO setup       ECO hold
=============  ==============  ==============  ==============  ==============
func SS        +21.5           +36.5           +21.5           +36.4
func TT        +197.6          +23.0           +197.6          +23.0
func FF        +245.2          +13.0           +245.2          +14.4
shift SS       +3,788.7        +36.5           +3,788.8        +36.4
shift TT       +4,328.3        +23.0           +4,328.4        +23.0
shift FF       +4,644.7        +14.4           +4,644.7        +14.4
=============  ==============  ==============  ==============  ==============

The counters' reset path loses 24.9 ps (+125.1 to +100.2 ps at SS) to the
AND2 that the edit puts after the reset logic of bits 1 to 15, and the
register read path keeps +2,010.4 ps. The sign-off command's timing of
eco1-p1 gave setup +21.5 ps at SS and hold +14.4 ps at FF, with every
slack, clock, electrical, constraint and exception check passing.

4 Equivalence
=============

``make equiv-eco1`` proves the ECO's netlist equal to the patched RTL,
with the lane and the memories compared at their pins:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of
    mode replace, with registers free (not paired one to one), assuming inputs
    held at constants: scan_en=0, test_mode=0

``make equiv-eco1-selftest`` runs the same job on release 1.0's netlist,
which lacks the edit, and passed only on the verdict ``NOT-EQUIVALENT
(exit 1)``. Its first run failed with exit 4, because its folder was
resolved before it existed, and the rule was corrected. Sign-off's own
``equiv`` (against the patched RTL's synthesis) and ``rtl`` checks passed
in eco1-p1.

5 Not Run
=========

The threshold swap that would lower clk_core skew at FF was timed and not
made (clk_core Skew at the Fast Corner, section 5). Saturation at
0xFFFF, a finished read taken twice after a short ``rst_n``, and ``rst_n``
trials on SLIP_CNT are not reached by the bench's runs.
