.. ===========================================================================
.. index.rst : table of flow runs and their records
.. ===========================================================================

=====================================
SCRX Runs
=====================================

1 Run Table
===========

Each row is one run of the flow on the commit named. Timing is at the SS
corner with 5% OCV and the specified uncertainties. Hold is the worst
hold slack. Placement rows use ideal clocks and estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - lane-p1
     - lane
     - placement
     - -27.0
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,096
   * - lane-p2
     - lane
     - placement
     - -2.3
     - -2.3
     - -4.7
     - n/a
     - n/a
     - 4,524
   * - lane-s1
     - lane
     - GDS, whole sign-off
     - +24.6
     - 0
     - +8.0
     - 0
     - 0
     - 4,063
   * - lane-o58
     - lane
     - GDS, trial outline
     - +20.1
     - 0
     - +8.7
     - 0
     - 0
     - n/a
   * - lane-s2
     - lane
     - GDS, whole sign-off, 58% outline
     - +21.3
     - 0
     - +9.7
     - 0
     - 0
     - 4,062
   * - top-r1
     - top
     - GDS, flow report
     - -37.4
     - -199.3
     - +27.0
     - n/a
     - n/a
     - 5,991
   * - top-r2
     - top
     - GDS, timing sign-off, flat
     - +16.7
     - 0
     - +46.9
     - n/a
     - n/a
     - 5,678
   * - top-r3
     - top
     - GDS, flow report, flat
     - +11.7
     - 0
     - +20.0
     - n/a
     - n/a
     - 4,756
   * - top-r4
     - top
     - GDS, flow report
     - +22.5
     - 0
     - -22.9
     - n/a
     - n/a
     - 4,056
   * - top-r5
     - top
     - GDS, flow report
     - +8.3
     - 0
     - -35.9
     - n/a
     - n/a
     - 4,357
   * - top-s1
     - top
     - GDS, whole sign-off (top-r6)
     - +22.9
     - 0
     - +19.4
     - 0
     - 0
     - 5,270
   * - lane-r2
     - lane
     - GDS, flow report (acquisition fix)
     - +15.6
     - 0
     - +10.1
     - n/a
     - n/a
     - 4,082
   * - lane-s3
     - lane
     - GDS, whole sign-off (lane-r2)
     - +22.5
     - 0
     - +10.0
     - 0
     - 0
     - 4,038
   * - top-r7
     - top
     - GDS, flow report
     - +67.0
     - 0
     - -2.5
     - n/a
     - n/a
     - 3,624
   * - top-r8
     - top
     - GDS, sign-off timing and limits
     - +40.8
     - 0
     - -5.3
     - n/a
     - n/a
     - 4,010
   * - top-r9
     - top
     - GDS, sign-off timing and limits
     - +40.8
     - 0
     - +5.9
     - n/a
     - n/a
     - 4,010
   * - top-r10
     - top
     - GDS, sign-off timing and limits
     - +99.7
     - 0
     - +11.6
     - n/a
     - n/a
     - 4,414
   * - top-r11
     - top
     - GDS, ECO judgement
     - +21.5
     - 0
     - +5.6
     - n/a
     - n/a
     - 3,978
   * - top-r12
     - top
     - GDS, ECO judgement and checks
     - +21.5
     - 0
     - +13.0
     - n/a
     - n/a
     - 3,978
   * - lane-s4
     - lane
     - GDS, whole sign-off (release run, lane-r2)
     - +22.5
     - 0
     - +10.0
     - 0
     - 0
     - 4,038
   * - top-s2
     - top
     - GDS, whole sign-off (release run, top-r12)
     - +21.5
     - 0
     - +13.0
     - 0
     - 0
     - 4,001
   * - lane-s5
     - lane
     - GDS, whole sign-off (clean run of release 1.0, f2cb4fa)
     - +22.5
     - 0
     - +10.0
     - 0
     - 0
     - 4,038
   * - top-s3
     - top
     - GDS, whole sign-off (clean run of release 1.0, f2cb4fa)
     - +21.5
     - 0
     - +13.0
     - 0
     - 0
     - 4,001
   * - eco1-t1
     - top, ECO 1
     - ECO edit, judged
     - +21.5
     - 0
     - n/a
     - 0
     - 0
     - n/a
   * - eco1-t2
     - top, ECO 1
     - ECO edit, judged, GDS
     - +21.5
     - 0
     - +14.0
     - 0
     - 0
     - n/a
   * - eco1-t3
     - top, ECO 1
     - ECO edit, judged, GDS
     - +21.5
     - 0
     - +14.4
     - 0
     - 0
     - 4,034
   * - eco1-t4
     - top, ECO 1
     - ECO edit, judged, GDS
     - +21.5
     - 0
     - +14.4
     - 0
     - 0
     - 4,034
   * - eco1-p1
     - top, ECO 1
     - sign-off of eco1-t4 without function checks
     - +21.5
     - 0
     - +14.4
     - 0
     - 0
     - 4,034
   * - eco1-p2
     - top, ECO 1
     - sign-off of eco1-t4 in two parts, figures recorded
     - +21.5
     - 0
     - +14.4
     - 0
     - 0
     - 4,034
   * - lane-s6
     - lane
     - GDS, whole sign-off (clean run of release 1.1)
     - +22.5
     - 0
     - +10.0
     - 0
     - 0
     - 4,038
   * - eco1-s1
     - top, ECO 1
     - GDS, whole sign-off (clean run of release 1.1)
     - +21.5
     - 0
     - +14.4
     - 0
     - 0
     - 4,034
   * - lane-r3
     - lane
     - GDS, flow (release 1.2 gates)
     - +25.4
     - 0
     - +8.6
     - n/a
     - n/a
     - 3,949
   * - lane-s7
     - lane
     - GDS, whole sign-off of lane-r3, recorded
     - +25.4
     - 0
     - +8.6
     - 0
     - 0
     - 3,949
   * - top-p1
     - top
     - partial sign-off of top-r13
     - +7.7
     - 0
     - +4.1
     - n/a
     - n/a
     - 3,342
   * - top-r13
     - top
     - GDS, release 1.2 gates, ECO judgement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,319
   * - top-r14
     - top
     - GDS, ECO judgement
     - -6.2
     - -6.2
     - +14.8
     - n/a
     - n/a
     - 3,251
   * - top-r15
     - top
     - GDS, ECO judgement
     - +12.0
     - 0
     - +13.2
     - n/a
     - n/a
     - 3,171
   * - top-r16
     - top
     - GDS, ECO judgement
     - +4.6
     - 0
     - +12.9
     - n/a
     - n/a
     - 3,511
   * - top-r17
     - top
     - GDS, ECO judgement
     - +4.6
     - 0
     - +12.9
     - n/a
     - n/a
     - 3,544
   * - top-r18
     - top
     - GDS, ECO judgement
     - +4.6
     - 0
     - +12.9
     - n/a
     - n/a
     - 3,547
   * - top-s4
     - top
     - GDS, whole sign-off of top-r18, recorded
     - +4.6
     - 0
     - +12.9
     - 0
     - 0
     - 3,570
   * - lane-s8
     - lane
     - GDS, whole sign-off (clean run of release 1.2)
     - +25.4
     - 0
     - +8.6
     - 0
     - 0
     - 3,949
   * - top-s5
     - top
     - GDS, whole sign-off (clean run of release 1.2)
     - +4.6
     - 0
     - +12.9
     - 0
     - 0
     - 3,570
   * - lane-r4
     - lane
     - GDS, flow (test enable on scan_en, no spares); timing groups of sign-off
     - +25.6
     - 0
     - +8.8
     - 0
     - n/a
     - n/a
   * - top-r19
     - top
     - GDS, ECO judgement, on lane-r4 views; timing groups of sign-off
     - +85.9
     - 0
     - +13.9
     - 0
     - n/a
     - 3,311
   * - top-t2
     - top
     - GDS, trial of the chain order on release 1.2 sources
     - +21.7
     - 0
     - +15.2
     - 0
     - n/a
     - 3,641
   * - top-tk1
     - top
     - GDS, ECO judgement, release 1.2 without the top cell's leaf
     - +12.0
     - 0
     - +13.2
     - 0
     - n/a
     - 3,206
   * - top-tk2
     - top
     - GDS, ECO judgement, trunk routed with double spacing
     - +30.6
     - 0
     - +13.8
     - 0
     - n/a
     - 3,533
   * - top-tk3
     - top
     - GDS, ECO judgement, top-tk2 with the leaf after the setup repair
     - +3.1
     - 0
     - +13.8
     - 0
     - n/a
     - 3,187
   * - lane-r5
     - lane
     - GDS, flow (release 1.3 sources, spares)
     - +19.6
     - 0
     - +8.9
     - 0
     - 0
     - 3,987
   * - lane-s9
     - lane
     - GDS, whole sign-off of lane-r5, failed on the record of its power
     - +19.6
     - 0
     - +8.9
     - 0
     - 0
     - 3,987
   * - top-r20
     - top
     - GDS, ECO judgement; the top's clk_h reset pair at 111.8 ps
     - +26.6
     - 0
     - +15.0
     - 0
     - n/a
     - 3,532
   * - top-r21
     - top
     - GDS, ECO judgement, rst_h_n on a leaf of its own
     - +40.5
     - 0
     - +15.0
     - 0
     - n/a
     - 3,499
   * - top-s6
     - top
     - GDS, whole sign-off of top-r21, failed on clock slew and IR drop
     - n/a
     - 0
     - n/a
     - 0
     - 0
     - n/a
   * - top-r22
     - top
     - GDS, ECO judgement, spares beside the lane clock cells
     - +40.1
     - 0
     - +13.9
     - 0
     - n/a
     - 3,567
   * - top-p2
     - top
     - partial sign-off of top-r22 (all but the function, deck and project checks)
     - +40.1
     - 0
     - +13.9
     - 0
     - n/a
     - 3,595
   * - lane-s10
     - lane
     - GDS, whole sign-off (clean run of release 1.3)
     - +19.6
     - 0
     - +8.9
     - 0
     - 0
     - 3,987
   * - top-s7
     - top
     - GDS, whole sign-off (clean run of release 1.3)
     - +40.1
     - 0
     - +13.9
     - 0
     - 0
     - 3,595
   * - lane-r6
     - lane
     - GDS, flow (release 1.4 sources, lane unchanged)
     - +19.6
     - 0
     - +8.9
     - 0
     - 0
     - 3,987
   * - lane-s11
     - lane
     - GDS, whole sign-off of lane-r6, failed: the bench, then being edited, did not build
     - +19.6
     - 0
     - +8.9
     - 0
     - 0
     - 3,987
   * - top-r23
     - top
     - GDS, ECO judgement (four port mends); flat hold -0.3 ps at phase_q
     - +130.5
     - 0
     - +14.9
     - 0
     - n/a
     - 3,540
   * - top-r24
     - top
     - GDS, ECO stage again, 80 ps of extra hold on clk_core outputs
     - +130.5
     - 0
     - +14.9
     - 0
     - n/a
     - 3,541
   * - lane-s12
     - lane
     - GDS, whole sign-off of lane-r6, stopped: coverage build ran out of memory beside partial top runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-r25
     - top
     - GDS, ECO judgement, phase ports clear under test_mode
     - +30.6
     - 0
     - +14.5
     - 0
     - n/a
     - 3,488
   * - top-p3
     - top
     - partial sign-off of top-r25 (logic and timing groups)
     - +30.6
     - 0
     - +14.5
     - 0
     - n/a
     - n/a
   * - top-p4
     - top
     - partial sign-off of top-r25 (layout group)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3,516
   * - top-p5
     - top
     - partial sign-off of top-r25 (function group); top mutant 0 survived
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - lane-s13
     - lane
     - GDS, whole sign-off (clean run of release 1.4)
     - +19.6
     - 0
     - +8.9
     - 0
     - 0
     - 3,987
   * - top-s8
     - top
     - GDS, whole sign-off (clean run of release 1.4)
     - +30.6
     - 0
     - +14.5
     - 0
     - 0
     - 3,516
   * - top-r26
     - top
     - GDS, ECO judgement, register port mend
     - +104.0
     - 0
     - +12.7
     - 0
     - n/a
     - 3,333
   * - top-p6
     - top
     - partial sign-off of top-r26 (logic and timing groups); clock slew 60.06 ps at TT failed
     - +104.0
     - 0
     - +12.7
     - n/a
     - n/a
     - n/a
   * - top-r27
     - top
     - GDS, ECO judgement, lane taps under the lanes; crossing pairs 101.2 ps failed in the checks
     - +121.9
     - 0
     - +13.8
     - 0
     - n/a
     - 3,267
   * - top-p7
     - top
     - partial sign-off of top-r27 (logic and timing groups)
     - +121.9
     - 0
     - +13.8
     - n/a
     - n/a
     - n/a
   * - top-p8
     - top
     - partial sign-off of top-r27 (layout group)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3,295
   * - top-r28
     - top
     - GDS, ECO judgement, taps out of length matching; lane 0's tap 5.5 ps late in estimates
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3,444
   * - top-p9
     - top
     - partial sign-off of top-r28, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-r29
     - top
     - GDS, ECO judgement, generator feed from its own buffer
     - +101.9
     - 0
     - +12.2
     - 0
     - n/a
     - 3,214
   * - top-p10
     - top
     - partial sign-off of top-r29 (logic and timing groups)
     - +101.9
     - 0
     - +12.2
     - n/a
     - n/a
     - n/a
   * - top-p11
     - top
     - partial sign-off of top-r29 (layout group)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3,242
   * - top-p12
     - top
     - partial sign-off of top-r29 (function group)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - lane-s14
     - lane
     - GDS, whole sign-off (clean run of release 1.5)
     - +19.6
     - 0
     - +8.9
     - 0
     - 0
     - 3,987
   * - top-s9
     - top
     - GDS, whole sign-off (clean run of release 1.5)
     - +101.9
     - 0
     - +12.2
     - 0
     - 0
     - 3,242
   * - top-r30
     - top
     - GDS, ECO judgement, upper tree buffers moved off the memories' sides, legalized back
     - +145.5
     - 0
     - +12.6
     - 0
     - n/a
     - 3,219
   * - top-p13
     - top
     - partial sign-off of top-r30 (layout group)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3,247
   * - top-p14
     - top
     - partial sign-off of top-r30 (logic and timing groups)
     - +145.5
     - 0
     - +12.6
     - n/a
     - n/a
     - n/a
   * - top-r31
     - top
     - GDS, ECO judgement, moved buffers join their regions
     - +157.3
     - 0
     - +12.8
     - 0
     - n/a
     - 3,250
   * - top-p15
     - top
     - partial sign-off of top-r31 (layout group)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3,278
   * - top-p16
     - top
     - partial sign-off of top-r31 (logic and timing groups)
     - +157.3
     - 0
     - +12.8
     - n/a
     - n/a
     - n/a
   * - lane-s15
     - lane
     - GDS, whole sign-off (clean run of release 1.6)
     - +19.6
     - 0
     - +8.9
     - 0
     - 0
     - 3,987
   * - top-s10
     - top
     - GDS, whole sign-off (clean run of release 1.6)
     - +157.3
     - 0
     - +12.8
     - 0
     - 0
     - 3,278

2 Records
=========

.. toctree::

   lane_size
   lane_placement
   fec_valid_gate
   frequency_estimate
   bench
   lane_signoff
   top_signoff
   crossings
   ci_top_floorplan
   acquisition
   top_closure
   release
   eco1_plan
   eco1
   eco1_skew
   recovery_plan
   recovery
   eco_readiness_plan
   eco_readiness
   port_faults
   register_port_retake
   tree_buffer_ir
