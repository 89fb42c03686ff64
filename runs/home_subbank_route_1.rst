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
