Home slice on the routed partition's views
==========================================

The top rebuilt from synthesis on the views that the partition's final
stage wrote (run "Sub-bank, tag SRAMs facing"), with the M5 blockage of
run "Home slice global route, M6 over the partitions", in the stage runner
(8 threads). Setup is at SS and hold at FF, on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Instances
   * - placement, on the clock-tree views (run "Home slice clock tree")
     - -27.3
     -
     -
   * - placement, on the final views
     - -4.9
     - -7.5
     - 63,037
   * - clock tree and repair, earlier run
     - -149.6
     - -234.1
     - 92,444
   * - clock tree and repair
     - -4.2
     - -266.5
     - 71,909

The placer's figure improved by 22 ps with nothing changed but the views.
10,779 channel repeaters stand on 4,937 nets, as before.

Hold repair inserted nothing
----------------------------

After the tree, setup repair stopped at -4.8 ps on four endpoints, and hold
repair then inserted no buffer::

   [INFO RSZ-0046] Found 4373 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -491.894 | -307052.156 | _37727_/SI
    final |       1 |       0 |            0 |    +0.1% | -464.176 | -232826.250 | _37727_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same two commands replayed on the stage's database, outside the stage
runner, repaired setup to +1.0 ps first, and hold repair then inserted
24,111 buffers and met the 10 ps margin. Which of the repair's own limits
stopped it in the stage was not traced.

Skew
----

Clock arrivals at the registers' clock pins after the tree, at SS:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
   * - east strip
     - 5,827
     - 1,088
     - 1,119
     - 1,270
   * - west strip
     - 4,848
     - 1,122
     - 1,209
     - 1,281
   * - north band
     - 196
     - 756
     - 1,072
     - 1,099
   * - channels
     - 26
     - 950
     - 1,027
     - 1,090
   * - partition clock pins
     - 8
     - 674
     - 782
     - 927

The partitions' views give 229 to 351 ps of insertion delay at SS, so
their registers are clocked between about 900 and 1,280 ps. On the
fast corner, 1,407 D pins between registers of the top fail hold, 650 of
them by 50 to 200 ps, and 723 scan SI pins between clk registers fail by up
to 200 ps. The worst misses (-266.5 ps in the stage's report) are on SI pins
fed by lite_clk registers, paths that only shift mode uses.

We tried the tree builder's own settings on a copy of the earlier stitched
top with the partitions' clock pins detached: the default, buffers every 80
or 150 um, balanced levels, two levels of sink clustering, smaller
clusters, no insertion delay for the clock gates, and the clock gates
bypassed. Every variant kept 320 to 430 ps between its earliest and latest
register. The builder puts the 58 clock gates and the partitions on one
"macro" tree, adds chains of up to 30 delay buffers to balance it against
the register tree, and ends the H-tree's leaves in long wires, since the
top's registers stand only in the strips and bands at the ends of a
880 um sink region. The top needs a designed trunk with taps in the strips.

Designed tree
-------------

The top's clock file now builds its own structure (``build_clock_tree``):
a trunk from the port buffer down the vertical channel nearest the port to
the channel between the partition rows, branches west and east along it
that stop at every vertical channel and strip entry, one BUFx12f beside
each partition clock pin, tap buffers for clock gates within 20 um and for
ungated registers within 80 um of each other, the tree builder only on the
nets below the taps and gates (``-clk_nets``), and delay buffers placed
after measuring the arrivals, with the partitions' pins due their mean
insertion delay (290 ps at SS) early.

On a copy of the stitched top, before repair, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Arrivals (ps)
     - Tree builder, SS
     - Designed, SS
     - Designed, FF
   * - west strip
     - 1,122 to 1,281
     - 715 to 744
     - 452 to 484
   * - east strip
     - 1,088 to 1,270
     - 712 to 758
     - 454 to 484
   * - north band
     - 756 to 1,099
     - 719 to 740
     - 400 to 418
   * - channels
     - 950 to 1,090
     - 725 to 741
     - 427 to 436
   * - partition clock pins
     - 674 to 927
     - 424 to 445 (target 436)
     - 262 to 298 (target 259)

Clock slew at the registers is at most 52 ps at TT. No register-to-register
D pin failed hold at FF before repair (about 1,400 with the tree builder).

In the stage runner (6 threads, commit with the dummy-load fix) the tree
took 225 delay buffers in two measured passes, and the stage ended at::

   cts: worst setup slack 15.0 ps, total 0.0 ps, worst hold -199.9 ps
   [INFO RSZ-0032] Inserted 1148 hold buffers.

with 75,016 instances (71,909 with the tree builder and no hold buffer).
70 endpoints still fail hold (38 scan SI and 32 D pins), and the 20 worst
all run from clk to lite_clk registers, which hold repair did not mend
(RSZ-0064). The north band runs about 54 ps early at FF, since its delay
chain speeds up more than the wire-heavy branches. The partitions' pins
are late against their target at FF by up to 39 ps, since the partitions'
own insertion delay shrinks less from SS to FF than the top's tree.

Its first global route (6 threads) ended after all 15 congestion
iterations with 977 overflows, much as on the tree builder's tree::

   [INFO GRT-0303] Global routing runtime = 02:17:59
   groute_before_repair: worst setup slack -679.8 ps, total -184394.7 ps, worst hold -223.4 ps

Its repair and second global route were still running at this record.

