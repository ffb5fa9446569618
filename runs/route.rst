Routing runs
============

The first full runs took the placed design (259,077 instances and 12 macros on a core of 4,212 by 2,809 um) through
scan, the clock tree, routing, the ECO and the GDS. Rows ``ivtc-*`` of ``runs.csv`` hold their figures. The
whole sequence from ``place.odb`` to ``ivtc.gds`` took 5 minutes 20 seconds on 8 threads.

Clock trim
----------

In the first run each trim round padded the taps up to the latest tap mean of that round. A tap that overshot by
part of a buffer stage then became the new target, and the others followed it round after round::

   trim round 0: tap means 2.236 to 2.893 ns
   trim round 5: tap means 3.068 to 3.158 ns
   clk_core: 52599 registers, late arrival 3.105 to 3.241 ns, mean 3.170 ns

The target is now fixed at the latest tap before trimming, and a tap is padded only while it lies more than
0.08 ns before it. The second run stopped after two rounds::

   trim round 0: tap means 2.236 to 2.893 ns, target 2.893 ns
   trim round 2: tap means 2.817 to 2.960 ns, target 2.893 ns
   clk_core: 52599 registers, late arrival 2.781 to 2.989 ns, mean 2.898 ns

==================================== ================ ================
Figure                               ivtc-route-1     ivtc-eco-2
==================================== ================ ================
estimated insertion after the tree   3.241 ns         2.989 ns
trim buffers                         84               32
routed insertion, slow               2.980 ns         2.757 ns
routed skew, slow                    0.388 ns         0.494 ns
setup slack, slow, extracted         0.56 ns          0.55 ns
hold slack, slow, extracted          0.11 ns          0.15 ns
global route overflow                1,690 tracks     1,904 tracks
router violations                    0                0
antenna violations after the route   0                0
routed utilization                   65.92%           65.86%
==================================== ================ ================

The skew grew because the earliest sinks are now the macro clock pins, which lead their capture flops on
purpose. The registers alone spread over 0.21 ns by the estimate.

Routing
-------

The global route of the second run ended with 1,904 tracks of overflow, most of it on the horizontal layers
Metal3 and Metal5, and the detailed route cleared it. Its first iteration left 3,000 violations, and the route
closed at 0 in 46 seconds.

======== ============ ==================
Layer    Usage        Overflow, tracks
======== ============ ==================
Metal2   46.45%       128
Metal3   43.19%       1,266
Metal4   36.50%       30
Metal5   27.99%       480
======== ============ ==================

The antenna repair after the global route inserted 112 diodes, and the detailed route cured the rest with 19
more, with no violation left. The ECO found hold at 0.089 ns at the slow corner, added 22 hold buffers and routed 70
nets again, which left 0.153 ns.

Hold at the fast corner
-----------------------

The stages first repaired at the slow corner alone. On a new placement (``ivtc-eco-3``) the clock check then read
0.028 ns of hold slack at the fast corner. The clock tree, routing and ECO stages now load the fast Liberty as a
second corner, and repair hold at both. The next run read 0.090 ns there, at the cost of 83 hold buffers in the
ECO instead of 76.

That run also failed the clock check on two macros, which led their capture flops by 0.351 and 0.356 ns against
the limit of 0.35 ns. The candidate clock nets above the capture flops lie a whole leaf stage apart, and the
nearest to the aim of 0.3 ns was 0.37 ns by the estimate. A macro whose pin still leads by over 0.32 ns now gets
one ``sg13g2_buf_2`` ahead of it. In the last run no macro needed one, and the leads came to 0.274 to 0.309 ns.

================================ ================ ================ ================
Figure                           ivtc-eco-3       ivtc-eco-4       ivtc-eco-5
================================ ================ ================ ================
corners repaired                 slow             slow, fast       slow, fast
routed insertion, slow           2.721 ns         2.731 ns         2.715 ns
routed skew, slow                0.468 ns         0.477 ns         0.408 ns
macro lead, slow                 0.22 to 0.34 ns  0.25 to 0.36 ns  0.27 to 0.31 ns
hold slack, typical              0.045 ns         0.144 ns         0.140 ns
hold slack, fast                 0.028 ns         0.090 ns         0.093 ns
setup slack, slow                0.58 ns          0.65 ns          0.68 ns
clock check                      pass             fail (2 macros)  pass
================================ ================ ================ ================

Each of these runs started from a new placement of the current netlist, so the runs differ in more than the
change named. The last one (``ivtc-eco-5``) holds 246,817 cells besides the fillers, 66.01% of the core, and
took 3 minutes 33 seconds from the placed database to the GDS.

Open
----

The clock check prints setup and hold slack at each corner by the functional constraints but judges neither.
The same extraction rules serve every corner, where sign-off takes minimum wires at the fast corner, so the fast
hold slack read here is somewhat optimistic. Shift mode is not timed here. The eco stage had only hold to repair here, so its setup path and
a larger edit are untried. The four-state simulation of the RTL fails on an assertion of ``ivtc_channel``
(``read_errors_apart``) that fires on unknown values during reset, while no control output was unknown after
it. Sign-off (drc, lvs and the timing modes) has not been run on this layout.
