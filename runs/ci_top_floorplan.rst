.. ===========================================================================
.. ci_top_floorplan.rst : the top's floorplan rules in continuous integration
.. ===========================================================================

=====================================
Top Floorplan Rules in CI
=====================================

Continuous integration places the top on views of the placed lane and
holds that placement to the top's floorplan rules (``make
check-floorplan-top-early``). The rules were first run on the global
placement, where the cells are placed and the scan chains stitched. Four
rules failed there:

.. code-block:: text

   FAIL keep-out pll: 9 cells inside, first rebuffer3485 rebuffer3505 rebuffer4479 rebuffer4480 rebuffer4481
   FAIL region clock_generator: 1 of 44 cells outside, first _04337__tree_0_0_buffer12387
   FAIL region register_port: 8 of 1420 cells outside, first scan_out_265_buffer net2957_root_buffer12386 net2964_root_buffer12402
   FAIL port buffers fe_*: 5 of 1304 above 21.600 um, first input598 input768 input770

Global placement spreads cells over the whole core, keep-out and region
edges included, and the timing repair within it adds buffers where it
finds room. Only legalization in detailed placement moves them onto rows
and into their regions. The rules are therefore judged on the detailed
placement, which adds 14 s and which the flat checks' self-test needed
already. The following table compares the two databases.

===============================  ===================  ===================
Rule                             Global placement     Detailed placement
===============================  ===================  ===================
keep-out pll                     9 cells inside       empty
region clock_generator           1 of 44 outside      every cell inside
region register_port             8 of 1,420 outside   every cell inside
port buffers fe_*                5 of 1,304 above     1,304 below 21.6 um
other rules                      pass                 pass
===============================  ===================  ===================

The failure case (``make check-floorplan-top-selftest-early``) moves one
logic cell into the keep-out and ``reg_ack`` to the east edge on a copy of
the placed database. It printed the following lines, exactly the three
failures that it requires:

.. code-block:: text

   FAIL pins reg_*: 1 of 83 not on the west edge, first {reg_ack (east)}
   FAIL pin-free edges: pins on east: reg_ack
   FAIL keep-out pll: 1 cells inside, first _12320_
   check_floorplan: 3 rule(s) failed

With the keep-out rule taken out of the top's rules, the failure case
itself failed on the missing keep-out line, as it must.

The whole CI then ran from an empty build folder with 4 threads and
passed in 16 min 14 s. Other jobs shared the machine, and the function
checks of the top took 456 s here against 596 s in the first run. The
following table gives each step's time.

=========================  ========
Step                       Time (s)
=========================  ========
signoff_top_function       456
signoff_lane_function      48
flow_lane                  44
equiv_lane                 42
early_lane                 147
synth_top                  31
early_top                  105
floorplan_lane             0
floorplan_selftest         1
floorplan_top              66
floorplan_top_selftest     2
clock_start                0
reset_x                    1
reset_x_selftest           0
checks_selftest            26
=========================  ========

The top's floorplan, global and detailed placement took 17, 34 and 14 s
within floorplan_top. They moved there from checks_selftest, so CI as a
whole grew by about 3 s. The early sign-off of the top still runs on its
synthesized netlist, not on the placed database.
