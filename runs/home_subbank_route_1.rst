Sub-bank route, first run
=========================

The first runs of ``home_subbank`` past placement through the stage runner
(``make home_subbank-gds``): scan stitch, clock tree with repair, global route
with repair, detailed route, extraction and GDS. Setup is reported at SS and
hold at FF, 5% derates, 38 ps and 8 ps of uncertainty.

Scan stitch
-----------

Four chains of 1,658 or 1,659 flops, stitched by location in stripes and
serpentine bands, with 8,702 um of scan wire in all (longest link 58.8 um).
No flop with an asynchronous reset exists in the partition. The scan shift
simulation (``make scan-shift LEVEL=home_subbank``) passes all four chains,
and fails chain 2 when one of its scan inputs is tied low in a copy of the
netlist::

   FAIL  home_subbank chain 2: scan_in[2] to scan_out[2], 1658 flops, 125 of 257 bits wrong, first at cycle 1658
   scan-shift: 3 chains passed, 1 failed

Global route and incremental repair
-----------------------------------

With the stitched chains, the clock tree stage put 1,823 hold buffers on the
scan paths and ports and ended at +3.5 ps setup and -37.5 ps hold. The first
global route then had no overflow, but its parasitics read the setup slack at
-442 ps against +3.5 ps on placement estimates. The repair that followed
stopped in the router's incremental update on a clock root net::

   [ERROR GRT-0183] Net clknet_0__20914_: heap underflow during 3D maze routing.

The clock tree's root nets had the tree builder's wider rule, and the router
had already dropped it on some of them to reduce congestion (GRT-0273). The
tree is now built with ``-apply_ndr none``.

Port buffers and input hold
---------------------------

The next run added ``buffer_ports`` ahead of the tree, because sign-off wants
a buffer at every port that switches and the stitched scan outputs sat on
flop outputs. Setup after the tree fell to -73.5 ps, all on input ports::

   1000.0 1356.6 ^ input external delay
      6.6 1363.2 ^ rsp_in_data[202] (in)
     32.3 1395.5 ^ hold13590/Y (BUFx2_ASAP7_75t_L)
     ...
     28.8 1582.0 ^ hold13593/Y (BUFx2_ASAP7_75t_L)
          1582.3   data arrival time

The input registers are clocked about 18 ps after the mean arrival at both
corners, so with a minimum input delay of zero and a 15 ps hold margin each
input needed six buffers at FF, which cost about 200 ps at SS. The buffers
crowded the west edge, and global routing ended with 1,534 overflows, all in
the first 10 um of the partition::

   M2              551546        218691           39.65%             6 /  1 / 407
   M4              679378        224647           33.07%             9 /  0 / 752
   [ERROR GRT-0116] Global routing finished with congestion.

A trial tree with ``-balance_levels`` gave exactly the same result.

The minimum input delay is now 30 ps, which the top's launching register
gives by its own clock-to-output, and the hold margin is 10 ps (see
"Floorplan", Port budgets).

Global route without repair
---------------------------

The same input buffers, with the 30 ps minimum input delay, left the tree
stage at +4.1 ps setup and -30.9 ps hold (41,801 instances, 7,295 hold
buffers, most of them on SRAM inputs). Two more attempts at repair on the
global-route parasitics stopped in the router's incremental update: the first
on the 15 overflows that the full route had been allowed to keep
(``GRT-0116`` at ``-end_incremental``), the second inside ``repair_timing``::

   [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 8%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Before it stopped, that repair had taken the worst slack from -325.8 ps to
-57.4 ps (78 failing endpoints). Hold repair on the same parasitics legalized
and rerouted after every few buffers, about a minute for three, and was
stopped. The stage now routes globally once, with 15 iterations against
overflow, and leaves repair to the stages around it.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement estimates)
     - After global route (route estimates)
   * - Worst setup slack at SS (ps)
     - +4.1
     - -330.5
   * - Total negative slack (ps)
     - 0
     - -225,392
   * - Worst hold slack at FF (ps)
     - -30.9
     - -53.4
   * - Overflow (M2, M3, M4, M5)
     - none
     - 11, 0, 22, 1, all at x 4.6 to 5.7 um beside the west pins

The worst paths after global route start at the tag SRAMs, which the macro
tree clocks at 428 ps at SS against about 311 ps for the flops that capture
their data (see "Sub-bank clock tree, first trials").

Detailed route
--------------

The detailed router cleared every violation in 13 iterations (40 minutes on
8 threads, 9.9 GB)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Fill then stopped the stage before it wrote its database::

   [ERROR DPL-0050] No fillers found for SLVTN.

Repair had swapped cells to SLVT, and only LVT fillers were given. The stage
now writes the routed database before fill and fills with both flavours. The
detailed route was started again with that change and had not finished when
this record was written, so no extraction, GDS or sign-off run exists yet.
