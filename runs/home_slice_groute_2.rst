Home slice, spread egress
=========================

The top on the views of run "Sub-bank, spread pins" (its response pins now
81 um tall on each edge), with the output ports spread evenly over the east
edge and the egress bits two rows apart in the east strip (see
"Floorplan", Top level). Stages in the stage runner at 8 threads up to the
tree, then global route in two variants.

Placement and tree
------------------

- Placed: -89.8 ps at SS on 2 endpoints (total -94.0 ps). The worst path is
  the core reset synchronizer's output, buffered across the slice to an
  AND2x6 and a 300 ps wire into _37896_/D.
- After the tree: -38.1 ps setup, -4.7 ps hold, 9,703 hold buffers: 2,555
  drive a scan input directly and 5,595 drive further hold buffers, because
  the flow leaves scan_en free and times the shift paths in func mode. The
  clk to lite_clk hold misses of the earlier tree (-199.9 ps) no longer
  stand out; in that run the fast-corner capture path of lite_clk carried
  slow-corner delays (19 ps a BUFx2 against 9.4 ps in the launch path), as
  a generated clock's latency does with several corners in one session.

Global route, 15 congestion iterations
--------------------------------------

In the main build (commit f5295cc), stopped after the first route::

   M6             9819891       3156586           32.14%             3 /  0 / 250
   Total         33843060       7571304           22.37%             5 /  0 / 252
   [INFO GRT-0303] Global routing runtime = 01:34:17
   groute_before_repair: worst setup slack -664.3 ps, total -120660.2 ps, worst hold -111.6 ps

252 overflows against 977 with the packed band (run "Home slice, designed
clock tree", 2 h 18 min).

Global route, 5 congestion iterations
-------------------------------------

In a second checkout from the same tree database, with
``design(groute_iterations)`` at 5::

   M6             9819891       3326522           33.88%             6 /  0 / 10410
   Total         33843060       6936014           20.49%            10 /  0 / 10463
   [INFO GRT-0303] Global routing runtime = 00:15:41
   groute_before_repair: worst setup slack -585.0 ps, total -106670.9 ps, worst hold -120.5 ps

The overflow is spread over the third and fourth columns at all heights of
both rows (x 450 to 850 um), not in one band: M6 over those columns is
short of tracks for the egress of three columns. Repair inserted 2,211
slew buffers, 36 setup buffers and 7,282 hold buffers (2,669 endpoints),
and the incremental route of the changed nets took the stage to 12 minutes
after the first route::

   groute: worst setup slack -452.4 ps, total -64861.0 ps, worst hold -51.9 ps

The worst hold misses are the egress landing registers. Their capture
clock crosses the congested columns: at FF one delay buffer after
clock_region_east took 153 ps on its global-route wire (12 ps after the
tree). The worst setup paths are the reset fan-out above (-452.4 ps) and
landing registers (-300 to -334 ps).

This variant went on to the detailed router, since the 15-iteration run
would have reached it about an hour later.
