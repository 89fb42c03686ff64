Home slice, first detailed route
================================

The top from the 5-iteration global route of run "Home slice, spread
egress" to GDS, on the views of run "Sub-bank, spread pins". The detailed
route, ECO, final and GDS stages ran at 14 threads, with the detailed router
bounded at ``design(route_iterations)`` (its iterations 0 to 6).

Detailed route
--------------

57 minutes (3,437 s). Router violations after each iteration::

   50286  11282  7314  3051  2469  2139  1751

The 1,751 left are on M6 and M7 (730 M6 spacings, 624 M6 shorts, 131 V6
cut spacings), all over the third and fourth columns (x 400 to 900 um) and
in both rows, where the global route had left its overflow: M6 there is
short of tracks for the egress of three columns. The stage log printed::

   route: 1751 violations left by the detailed router

ECO and final
-------------

The first ECO run stopped on 1,001 warnings (STA-1652, a SPEF node taken
for a pin that does not exist). The designed clock tree gave each buffer and
its output net the same name, and the SPEF name map then resolves a node of
the net to the instance. The ECO stage now renames such nets (281 here), and
the clock file names its nets apart. The second run::

   eco_before: setup -519.9 ps, total -202,497.6 ps, hold -34.7 ps
   eco: 4,911 Vt swaps, setup -429.6 ps; no cell moved, the route stands
   final: setup -429.6 ps, total -121,672.5 ps, hold -37.1 ps, 390,584 instances with fill

All figures are the flow's own extraction with both corners in one
session.

Worst paths
-----------

- Setup, -429.6 ps: the egress arbiter's grant register _39121_ drives the
  select of every bit of the response band. Repair built that net as a
  chain of ten BUFx24 with 50 to 65 loads each, 80 to 116 ps a stage, along
  the band, which the spread egress rows (``design(east_row_step)``) made
  316 um tall. The grant needs copies along the band, or a tree.
- Hold, -37.1 ps on 78 endpoints (70 D, 8 SI): single delay buffers of the
  designed tree whose wires the router took round the congested columns
  (clock_delay8767 128 ps at FF, clock_delay8608 129 ps at SS), so that
  registers beside each other are clocked up to 140 ps apart.
