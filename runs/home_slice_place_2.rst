Home slice placement, strips held by script
===========================================

The second series of ``home_slice`` placements. The level's own placement
file holds the egress in the east strip and the ingress in the west strip
through global placement and releases them before repair. Timing is at the
slow corner with placement parasitics, ideal clocks, 5% derates (10% on the
SRAMs) and 38 ps of setup uncertainty. Every run read the partition as an
abstract, so every figure is an estimate.

Each run started from a copy of the grid stage's database and ran the
placement stage directly::

   FLOW_LEVEL=home_slice FLOW_BUILD=build/top_work/home_slice \
   FLOW_TECH=build/tech/asap7.tcl FLOW_STAGE=place FLOW_THREADS=4 \
   openroad -no_init -no_splash -threads 4 -exit flow/place.tcl

The later runs used a copy of ``flow/place.tcl`` with a setup repair
appended after the stage's own report (see "Setup repair"), so the stage's
figures and the repaired ones come from one session. The baseline used a
copy without the level's placement file.

Strip placement
---------------

The strip cells are found from the data flow. Traces run through logic and
stop at registers, clock gates, partitions and ports.

- The egress starts from the registers that drive the east output ports and
  the partition pins on the east edges (the returned credits). Registers up
  to three stages back join it when most of their loads are in the egress.
  A register that is loaded from one partition and feeds fewer than 16
  output registers is a landing register. The rest are arbiters, counters
  and landed flags.
- The ingress starts from the registers that drive the partitions' west
  edges and the west output ports, by the same rule.
- Only cells on the core clock join a strip, and a register that feeds both
  strips joins neither. Without these rules the AXI4-Lite configuration
  registers went to the west strip with their clock gate, and the ingress
  ``ready`` flag to the east strip.

In the east strip each pin group (``rsp_out_*``, ``req_out_*``) makes a band
with one row per output bit, in the north to south order of the pins. The
bit's output register stands at the east end of its row and its eight
landing registers in one column per partition. The pins themselves cover
only 55 um, so the band is centred on them rather than stretched to them.
Sixteen free rows in the middle of each band take the arbiters, the credit
counters and the clock gates.

.. list-table::
   :header-rows: 1

   * - East band
     - Rows (um)
     - Output registers
     - Landing registers
   * - ``rsp_out_*``
     - 155.5 to 313.5
     - 569
     - 4,496
   * - ``req_out_*``
     - 36.5 to 62.9
     - 57
     - 656

In the west strip the 637 input registers stand level with their ports and
the 1,276 broadcast registers level with the partition pins that they
drive. The 2,934 others (queue entries, pointers, credit counters) go
between them at the mean height of the input and broadcast registers that
they exchange data with, spread evenly over the height of those registers.
Registers with more than 16 such neighbours keep a margin of 10 sites.

The held cells are placed FIRM on free sites, in the orientation of their
row, and set PLACED again right after global placement::

   place: egress of 626 output, 5152 landing and 49 control registers and 26 clock gates held in the east strip
   place: ingress of 637 input, 1276 broadcast and 2934 other registers and 29 clock gates held in the west strip
   place: 10729 strip cells released

Egress alone
------------

The first run held only the egress, on the partition view of the placed
partition. Worst slack went from -3,351 ps to -1,933 ps. No path into a
landing register failed. What was left in the egress was logic depth. The
response arbiter takes about 14 gates before its select tree, and the
request arbiter loop (choice, 8:1 select of the sharers, decrement, zero
test, pointer) 33 gates within 50 um.

The worst paths had moved to nets that end on partition pins, the
``way_mask`` broadcast and the ingress broadcast registers (fanout,
capacitance in fF, slew, delay, time)::

        2  164.7   97.4  103.2  846.3 v place85953/Y (BUFx6f_ASAP7_75t_L)
                 6469.6 2145.3 2991.6 v u_subbank_3/way_mask[1] (home_subbank)
                               -1933.1   slack (VIOLATED)

The partition views carry no slew limit on their inputs, so
``repair_design`` left the last 600 um of such nets unbuffered.

Slew limit during global placement
----------------------------------

The second run gave the design the cell libraries' limit of 320 ps before
global placement and held the ingress as well. The placer's own buffering
then grew::

   [INFO GPL-1014] Final placement area: 3709.99 (+187.31%)
   [INFO RSZ-0038] Inserted 36029 buffers in 13364 nets.
   place: worst setup slack -2592.77 ps, total -1323927.57 ps

Detailed placement took over 90 minutes. A run of the same file in the
stage runner, on the later partition views, inserted 35,533 buffers, took
about 80 minutes to legalize and reached -5,181.8 ps (-2,240.5 ps without
the scan pass-through described below). The worst paths now ran through
chains of 20 to 40 buffers that crossed the slice two or three times, for
example from partition 0 to a landing register (time in ps, timed on the
later partition views, and the cell's position in um)::

    101.3 v u_subbank_0/rsp_out_data[94] (home_subbank)
    144.7 v place102099/Y (BUFx3_ASAP7_75t_L)     (231.8, 86.9)
    370.6 v place102098/Y (BUFx8_ASAP7_75t_L)     (19.0, 20.0)
   1439.9 v place102097/Y (BUFx3_ASAP7_75t_L)     (842.8, 240.6)
   1959.8 v wire125242/Y (BUFx12f_ASAP7_75t_L)    (435.3, 313.2)
   3217.0 v place102093/Y (BUFx3_ASAP7_75t_L)     (838.8, 247.3)

The ``place*`` buffers are the ones that timing-driven global placement
keeps. The placer spreads them over the channels and strips out of order,
and the repair joins them into one chain.

The ingress ``ready`` flag had joined the egress, because most of its loads
are there. Its own loop then crossed the slice twice (-2,593 ps).

Fix
---

In ``after_global_placement`` the level's placement file now

- sets the strip cells PLACED;
- removes every buffer that global placement added, found by comparing the
  instances with those before it, so that ``repair_design`` buffers each
  net again along its own route;
- sets the slew limit of 320 ps on the design, after global placement.

``remove_buffers`` strips every buffer in the design when none of its
arguments names an instance, and a list passed as one argument does not.
The third run was hit by this and lost the 22 buffers of synthesis as
well. The file passes the names one by one. With the placer's buffers gone,
detailed placement took minutes again::

   place: 23984 buffers of global placement removed
   [INFO RSZ-0038] Inserted 30588 buffers in 5933 nets.
   max displacement          173.3 u
   Design area 309124 um^2 77% utilization.
   place: worst setup slack -4562.37 ps, total -456162.07 ps, worst hold -7.36 ps

Scan pass-through
-----------------

Since the partition views are written from the partition's clock-tree
stage, they have timing arcs on the scan chain pins. The 32 ``scan_in``
ports (5,000 ps input delay) to the partitions' ``scan_in`` pins and the partitions' clock to the
``scan_out`` ports (5,000 ps output delay) now fail at -4,563 and -4,359 ps
in functional mode, in the baseline too. These are shift paths, and they
set the worst slack of every run below. The table therefore also gives the
figures without them.

Setup repair
------------

``repair_timing -setup`` after the stage's result, in functional mode and
followed by detailed placement, was tried in the same sessions. It closed
the arbiters and the ingress. Two endpoints fail without the scan
pass-through, both on the core reset: a response arbiter register in the
east strip (-18.0 ps) and an event register of the AXI4-Lite block beside
the partitions (-13.0 ps). The repair took 550 cells to SLVT, under
1% of the instances.

Results
-------

The baseline ran the same inputs without the level's placement file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Baseline
     - Strips held
     - Strips held, setup repair
   * - Worst setup slack (ps)
     - -5,221.6
     - -4,562.4
     - -4,510.8
   * - Total negative slack (ps)
     - -1,906,243
     - -456,162
     - -264,649
   * - Worst setup slack without the scan pass-through (ps)
     - -3,475.4
     - -807.5
     - -18.0
   * - Total without the scan pass-through (ps)
     - -1,632,167
     - -190,340
     - -31
   * - Failing endpoints without the scan pass-through
     - 1,878
     - 862
     - 2
   * - Worst hold slack (ps), not repaired
     - -7.4
     - -7.4
     - -7.4
   * - Instances, partitions included
     - 80,656
     - 74,816
     - 74,881
   * - Top cell area (um2), share of the core outside the partitions
     - 12,681 (12.0%)
     - 13,474 (12.7%)
     - 13,481 (12.7%)
   * - SLVT cells
     - 10
     - 94
     - 550

Without the scan pass-through, the failing paths of the strips-held run
were

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst (ps)
   * - request arbiter loop, into its own registers and landing registers
     - 276
     - -807.5
   * - ingress queue read selects into the queue head and broadcast
       registers
     - 135
     - -409.0
   * - core reset from its synchronizer in the north band, into the
       AXI4-Lite registers
     - 3
     - -395.7
   * - response arbiter through the select tree to the output registers
     - 298
     - -344.6
   * - event counters of the AXI4-Lite registers (carry chain of 15 OR
       gates)
     - 35
     - -335.2
   * - core reset into the strips
     - 71
     - -260.1
   * - configuration register into the ingress
     - 22
     - -175.1
   * - ingress ``ready`` into the egress credit registers
     - 8
     - -83.3
   * - crossings from the partitions into the landing registers
     - 13
     - -57.1

In the baseline the arbiters, the ``way_mask`` broadcast and the ingress
broadcast all failed by 1 to 3.5 ns.

The repeaters of the crossings now fill the channel between the partition
rows from the third column to the east strip, and the vertical channels
hold most of the rest. Routing has not been tried on this placement.

What failed or was not checked
------------------------------

- The goal of -62 ps is missed in every run, by the scan pass-through paths
  alone after setup repair. Without setup repair the request arbiter loop
  misses it by 745 ps.
- Global placement of the strips-held run diverged near its end and went
  back to its best snapshot, which had not reached the usual overflow of
  0.1::

     [WARNING GPL-0323] Divergence detected between consecutive iterations
     [WARNING GPL-0999] Revert to iter:  405 overflow: 0.193 HPWL: 3456779541

  The third run ended the same way (overflow 0.194). The baseline and the
  first two runs did not.
- The same file on the same inputs gave the same figures twice, to the
  last digit. They are still sensitive to changes elsewhere. A run with the
  other ingress registers packed four to a row, which moved no egress cell,
  came out at -1,684 ps in the request arbiter loop, and setup repair left
  it at -873 ps (event counters). That change was dropped.
- The partition views changed between the second and the third run (from
  the placed partition to its clock-tree stage). The first two runs and
  their baseline (-3,351 ps) are not comparable with the rest.
- The egress and ingress placement and ``after_global_placement`` were not
  run on the partition, which has no placement file of its own. Setup repair
  was not run on the partition.
- Once, the unconstrained-endpoint check of the stage listed the SE pins of
  all 10,948 scan flops and clock gates and stopped the run. The same
  database passed on the next three tries.
- Not run: scan stitch, clock tree, routing, hold repair, the fast corner
  and ``signoff run --early``.
