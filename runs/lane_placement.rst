.. ===========================================================================
.. lane_placement.rst : first placements of the lane
.. ===========================================================================

=====================================
Lane Placement, First Passes
=====================================

The lane was placed on a core of 50.058 x 183.6 um, sized as the
synthesized area of 4,096 um2 times 1.3 over 0.58, with scan flops
swapped in after the floorplan. Timing is at SS with 5% OCV, ideal
clocks and the specified uncertainties.

The first pass (lane-p1, RTL of 05:33) missed clk_core by 27.0 ps on a
path from ``u_acquisition.pilot_position[3]`` to
``u_lms_capture.error_captured[9]``. On the lane RTL of 05:50, which
had changed in the acquisition unit, the second pass (lane-p2) ended
2.3 ps short, on a 17-level path from
``u_derotator.d[21]`` to ``u_acquisition.pilot_position[1]``, within the
5% target. The following table compares them.

=======  ==============  ==========  ==========  ===========
Run      clk_core (ps)   clk_h (ps)  clk_q (ps)  Utilization
=======  ==============  ==========  ==========  ===========
lane-p1  -27.0           n/a         n/a         n/a
lane-p2  -2.3            +530.2      +319.0      49.2%
=======  ==============  ==========  ==========  ===========

Two runs from an empty folder gave identical DEFs at every stage with 4
threads. Hold was not repaired at placement (-4.7 ps worst with ideal
clocks).
