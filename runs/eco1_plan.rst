.. ===========================================================================
.. eco1_plan.rst : plan of ECO 1 on the released top
.. ===========================================================================

=====================================
ECO 1 Plan
=====================================

1 Change
========

ECO 1 makes a read of LOCK_CNT or SLIP_CNT clear the counter that it reads
and sets ID to 0x5C580002 (SCRX Interface Specification, sections 5.2 to
5.4, revision 2). The RTL change is in ``scrx_register_file`` alone and is
held as a patch (``eco/eco1.patch``), so the released sources still build
release 1.0. The lane is not touched. The edit is made on the final
database of release 1.0, the one that gave the signed-off 1.0 views after
its two ECO rounds (``build/top/final/scrx.odb``, with its DEF as the
frozen start).

Release 1.0 has no spare cells, and filler and decap cells stand in every
free site. The edit therefore removes the fill, places the new cells next
to the logic that they join, routes the touched nets and fills again. Every
base cell keeps its place, so this is an all-layer ECO with the base
placement frozen.

2 Netlist Edit
==============

The edit list is the script ``flow/top/eco1_edit.tcl``. It adds gates
between the existing next-state logic and the D pins of the changed
registers, and takes its inputs from existing nets found by register name.
Synthesis keeps each register in its RTL polarity and the flops have only
QN, so a register's QN net carries its complement. The list is checked
against the patched RTL by the equivalence checker (``make equiv-eco1``)
and by sign-off's ``equiv`` and ``rtl`` checks. A resynthesis of the
patched RTL (``make synth-eco1``) is the reference of the ``equiv`` check
and is not placed.

The following table gives the added cells by function, with their place.
Counts come from the edit list and were confirmed by a trial of the script
on the 1.0 database.

=====================================  =====  ===================================
Function                               Cells  Place
=====================================  =====  ===================================
Read decode (valid, not write, lane    16     centre of the ``access_address``
page, offsets 3 and 4)                        registers
Counter select, one per counter        16     same, then carried to the counter
Select inverter for bits 1 to 15       16     centre of the counter's registers
Bit 0 load, hold and AO22              48     at the counter's bit 0
Bits 1 to 15 AND with the inverter     240    at each register
ID bits 0 and 1                        6      centre of ``read_result[1:0]``
Repeaters on branches over 90 um       22     every 90 um along the branch
**Total**                              364
=====================================  =====  ===================================

The counters' reset has priority over their clear, so bit 0 loads the
increment only out of reset. ``rst_q_n`` is launched on clk_core and has
one clk_core cycle to reach the counters (setup +125.1 ps at SS in 1.0),
so each counter takes it from the nearest net of its buffer tree that
carries it true. The increment is taken the same way from the tree of the
lane's ``lock_event`` or ``slip_event``. Three trials of the script set
the branches:

* Single gates at the decode drove the selects and the lane bits across
  up to 260 um, and the lane pins were tapped directly. 102 pins were
  over the slew limit at SS.
* Repeaters every 50 um and the tree taps cleared every limit, with 408
  cells. The router then moved 72 nets beside the 710 touched ones, 782
  in all, against the 760 that this plan had first set.
* Repeaters every 90 um, with the selects driven by AND4x2 cells (an
  AND4x1 was 8.3 ps over the slew limit on a first leg of 90 um), clear
  every limit with 364 cells. The router moves 71 nets beside the 666
  touched ones, 737 in all.

The edit touches 666 nets: 364 new nets, the 258 nets that drove the
changed D pins, the QN nets of ``access_valid``, ``access_write`` and the
16 address registers, and 26 reset and event tree nets that are tapped.

3 Expected Timing
=================

The following table gives the figures that the third trial measured at
SS with sign-off's extraction (the ECO stage's judgement session), against
release 1.0.

==========================================  =========  =========
Path                                        1.0 (ps)   ECO (ps)
==========================================  =========  =========
Register read, ``access_*`` to counter D    +2,009.3   +2,010.4
``rst_q_n`` to counter D (setup)            +125.1     +100.2
Register read to ``read_result[1:0]``       n/a        +1,384.5
Counter D hold                              +73.7      +94.0
Worst setup of the top, func mode           +21.5      +21.5
Worst hold of the top, func mode at FF      +13.0      +14.0
==========================================  =========  =========

The clearing read adds no stage to the register read path, whose worst
path is the CLEAR decode of 1.0. Bits 1 to 15 gain one AND2 after the
reset logic, which costs 24.9 ps on the reset path.

4 Goals
=======

The ECO's sign-off configuration (``signoff/scrx_eco1.toml``) holds these
goals. They were set from the second trial (408 cells, 710 touched nets)
before the router's own count was known, and stand as set. The ECO stage's
rounds may add repeaters or delay buffers where sign-off's extraction
finds a limit or hold miss, so the cell goal leaves room for 12 of them,
and the net goal allows 50 nets that the router moves beside the touched
ones.

==================  =====
Figure              Goal
==================  =====
``cells_added``     420
``cells_moved``     0
``cells_removed``   0
``nets_rerouted``   760
==================  =====

The [frozen] table keeps ports, pins, pin order, outline, the clock tree
and the placement of every base cell, with the filler and decap cells
(``FILLER_*``) excepted. The static IR drop is judged again, since decap
cells move.
