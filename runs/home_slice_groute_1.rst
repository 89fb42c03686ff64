Home slice global route, M6 over the partitions
===============================================

The top's first global route, on the partition's clock-tree views, in the
stage runner (8 threads). It ran 2 h 38 min and ended with overflow on M6::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             5499021       2849231           51.81%             7 /  0 / 299508
   M7             9870357       2130680           21.59%             2 /  6 / 9327
   groute_before_repair: worst setup slack -2489.8 ps, total -993651.0 ps, worst hold -620.3 ps

The run was stopped before its repair and second route.

Cause
-----

M6 was half used and still overflowed everywhere east of the second
column. Every horizontal overflow in the congestion report has a capacity
of 3 tracks a gcell, against 8.9 tracks of M6 in a 0.57 um gcell, and the
router's resource table already gave M6 only 6.74 M tracks against 11.12 M
on M7 at the same pitch. We rebuilt the router's resource table on an empty
copy of the floorplan (eight partitions and one net):

.. list-table::
   :header-rows: 1

   * - Partition abstract
     - M5 resources
     - M6 resources
   * - as written (M1 to M5 obstructed)
     - 4.05 M
     - 6.70 M
   * - without the partitions
     - 14.85 M
     - 11.16 M
   * - without its M5 obstruction
     - 9.13 M
     - 11.16 M
   * - without its M5 obstruction, M5 blocked by routing blockages of the top
     - 4.05 M
     - 11.16 M
   * - without its supply pins
     - 4.05 M
     - 6.70 M

The global router halves the layer above a macro's highest obstruction
layer, so over the partitions M6 kept about 46% of its tracks. The supply
pins and the top's via stacks play no part. Blockages of the block's own
are not derated that way.

Fix
---

The top reads a copy of the partition abstract without its M5 obstruction
(``design(partition_open_layers)``), and its grid stage puts an M5 routing
blockage over each partition before the grid is built, so that no top
strap or wire can use M5 there. The grid stage fails if a top M5 strap
crosses a partition. The hand-off abstract keeps its obstruction.

Result
------

The top rebuilt with the blockage and the routed partition's views (run
"Home slice on the routed partition's views", still with the tree
builder's own tree), in the stage runner at 8 threads. Its first global
route, after all 15 congestion iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             9832835       3254723           33.10%             3 /  0 / 857
   M7             9870359       1392235           14.11%             1 /  1 / 10
   Total         33888393       8021578           23.67%             6 /  2 / 872
   [INFO GRT-0303] Global routing runtime = 02:24:37
   groute_before_repair: worst setup slack -545.3 ps, total -244532.4 ps, worst hold -372.7 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - M6 open over the partitions
   * - M6 resources (tracks)
     - 5,499,021
     - 9,832,835
   * - Overflow, all layers
     - 337,883
     - 872
   * - Worst setup before repair (ps)
     - -2,489.8
     - -545.3
   * - Worst hold before repair (ps)
     - -620.3
     - -372.7

The remaining overflow lies over the third column and the channel east of
it (x 600 to 800 um), where the inbound buses of a row end and three
egress buses pass. After one congestion iteration the overflow was 66,540,
on M6 in the north row east of x 440 um: each partition's 562 response pins
stand within 54 um of its edge, so the buses of a row arrive in the same
band of M6 tracks and the router spreads them over the partition's height
one iteration at a time, at 5 to 15 minutes an iteration.

The run was stopped after this first route, since the clock tree below it
had been replaced. Its repair and second route were not reached. The
runtime is the top's main cost now: spreading each bus over the row's
height where the channel repeaters stand, with the buses of different
columns on interleaved tracks, should let the router start near its
result.
