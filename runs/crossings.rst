.. ===========================================================================
.. crossings.rst : crossing register pairs of every lane, SS and FF
.. ===========================================================================

=====================================
Crossing Report
=====================================

The figures below are copied from the two summaries that
``make crossing-report CHECK_STAGE=final`` (scripts/clock_report.tcl)
wrote on the layouts of run top-r6. A crossing register pair is a
clk_core register and a clk_h or clk_q register with a timing path between
them. The difference is the divided clock's arrival minus clk_core's, in
flat timing across the hierarchy with the extracted parasitics of both
levels and 5% OCV, against the limit of 100 ps. Every pair of every lane
is listed with both arrivals in build/checks/clocks/crossings_ss.tsv and
crossings_ff.tsv.

The following table gives the worst pair of each lane and of the top's own
registers at both corners.

======  ========  ======  ===============  ===============  ======
Lane    Clock     Pairs   Worst SS (ps)    Worst FF (ps)    Result
======  ========  ======  ===============  ===============  ======
0       clk_h     66      48.3             21.2             pass
0       clk_q     12986   46.5             20.6             pass
1       clk_h     66      49.5             22.4             pass
1       clk_q     12986   47.7             21.3             pass
2       clk_h     66      50.7             22.8             pass
2       clk_q     12986   49.0             21.8             pass
3       clk_h     66      48.8             22.0             pass
3       clk_q     12986   47.1             21.0             pass
4       clk_h     66      49.4             22.4             pass
4       clk_q     12986   47.9             21.5             pass
5       clk_h     66      54.2             24.6             pass
5       clk_q     12986   48.8             22.0             pass
6       clk_h     66      48.1             21.8             pass
6       clk_q     12986   47.8             21.4             pass
7       clk_h     66      53.1             23.8             pass
7       clk_q     12986   51.7             23.6             pass
top     clk_h     1113    60.9             64.7             pass
top     clk_q     465     51.7             42.4             pass
======  ========  ======  ===============  ===============  ======

