Home slice, channel drivers, leaf split and port references
===========================================================

Three faults of run "Home slice, per-request standing" were traced on its
databases and mended in the flow before the top is laid out again. The
trials ran at 3 threads on copies of that run's databases and partition
views: its final database for the drop, its stitched placement through the
tree and global-route stages, and its routed database with the ECO's
extraction for the hold reading.

Static drop in the middle channel
---------------------------------

``make ir-partitions`` read 2.052% on VSS at the top's cells, at the M1 node
435.726 275.4 in the channel between the second and third columns. The
solved voltages along that rail show where the drop is taken:

.. code-block:: text

   node_m5_430920_275400 = -5.56779e-03     M5 strap, at the rail
   node_m2_430830_275400 = -6.79813e-03     rail, beside the strap
   itermnode_m1_435726_275400 = -1.29272e-02  rail end, 4.8 um east

The channel has one VSS and VDD pair of M5 straps, at 430.92 and 431.11 um,
2.2 um west of its centre, so its rows run 6.5 um east of the pair on
rails 18 nm wide. Of the 12.93 mV, 6.1 mV lay along that rail. At its east
end stood the channel region's clock driver and the repeater that the
tree's long-net repair put on its output, on one shared VSS rail. Sign-off's
power figures (``power/instances.tsv``) for the 13 by 21 um window around
the node:

.. list-table::
   :header-rows: 1

   * - Cells
     - Power (uW)
   * - ``max_length12870`` (BUFx16f)
     - 14.7
   * - ``clock_region_channel12842`` (BUFx12f)
     - 13.5
   * - the ten BUFx6f channel repeaters on the same rail
     - 10.0
   * - all 327 BUFx6f in the window, 0.5 to 2.4 each
     - 297.9
   * - 20 BUFx2, 19 of them delay buffers of the tree
     - 17.6

So the two drivers gave most of the current at the far end of the rail. The
tree now moves every strong clock buffer (BUFx12f and above) that stands in
a channel between partition columns onto the channel's nearest strap pair,
after the long-net repair and before the balance (37 buffers on the
stitched placement of that run). The grid is unchanged.

The fix was judged with the check itself on a copy of the final database in
which the two drivers changed places with the two repair buffers on the
strap pair (``wire10886`` and ``wire11148``), in rows 4 um apart. The
netlist and solve phases then ran as in ``make ir-partitions``, with
``CHECK_ROOT`` on the copy and the run's sign-off power figures:

.. list-table::
   :header-rows: 1

   * - Net
     - Final database
     - Drivers on the strap pair
   * - VSS, top's cells
     - 2.052% at 435.726 275.4
     - 1.733% at 750.006 226.8
   * - VDD, top's cells
     - 1.664% at 435.726 275.67
     - 1.544% at 633.15 338.85
   * - both, partition pins
     - 1.341%, 1.345%
     - 1.341%, 1.345%

A second copy had the tree's rule itself applied: all 37 strong clock
buffers in the channels centred on their nearest strap pair, rows kept and
overlaps left unlegalized. It read the same, 1.733% on VSS and 1.545% on
VDD.

Clock slew in the west strip
----------------------------

``_65669_/CLK`` sat on ``net13361``, driven by ``wire13366`` (BUFx16f),
which came after ``wire12872`` and ``wire12868`` behind
``clkbuf_leaf_10__31085_``. That leaf drove 31 registers of one clock gate
from y = 103 to 459 um. The tree stage's log shows the order:

.. code-block:: text

   [INFO RSZ-0048] Inserted 5 buffers in 4 nets.
   clock tree: 109 leaf nets split, 136 leaf buffers added
   [INFO RSZ-0048] Inserted 4 buffers in 3 nets.

The first repair is the tree builder's own (``-repair_clock_nets``), and it
put ``wire12868`` on the leaf. The split takes a leaf net with a buffer on
it for an inner net of the tree and skips it, so the leaf stayed whole. The
long-net repair after the split added ``wire12872``, and the stage's final
repair ``wire13366``. The builder now runs without its own repair, and the
long-net repair after the split remains.

Hold from rsp_out_credit
------------------------

Sign-off read -19.0 ps at SS, -7.2 ps at TT and -4.6 ps at FF. The input
delay counts from the register nearest the mean clock arrival, which
``at_mean_arrival`` chooses when the SDC is read. Sign-off reads the SDC
on the extracted wires, one corner a session. Every flow stage read it
before its wires were estimated or extracted. The ECO then chose a
register on no wires at all, and on the extracted wires that register was
clocked about 72 ps later at SS than sign-off's. Its hold repair saw the
path well inside the margin and added one buffer elsewhere:

.. code-block:: text

   0 |       0 |       0 |            0 |    +0.0% | -12.912 | -768.411 | _63239_/SI
   final |   0 |       1 |            0 |    +0.0% |  -2.845 |  -3.006 | _59012_/SI

The path from the east port at y = 455 um to the egress credit register at
y = 256 um had two BUFx12f from global-route repair, and it is short of
hold because ``_57096_`` is clocked about 64 ps after the mean register at
SS. The partition views do not enter it. Every stage now reads the
constraints after its estimates or extraction. Readings of the path on
run "Home slice, per-request standing":

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - SS (ps)
     - FF (ps)
   * - sign-off, one corner each
     - ``_57067_`` (SS), ``_64588_`` (FF)
     - -19.0
     - -4.6
   * - ECO as run: route and its extraction, SDC read first
     - ``_64645_``
     - +52.9
     - +55.7
   * - final report as run: SDC read before extraction
     - ``_59435_``
     - -12.2
     - +8.1
   * - ECO with the SDC read after the SPEF
     - ``_64791_``
     - -19.8
     - -3.5
   * - the same, after the ECO's hold repair
     - ``_64791_``
     - +44.0
     - +31.1

The repair in that last trial added 534 cells, mostly on other port paths
that the new reference brings within the 10 ps margin. Worst setup before
the ECO's setup repair stayed at -57.2 ps. In a session with both corners
one register serves both, so the flow can still differ from sign-off by a
few ps (1.1 ps optimistic at FF here), within the margin.

Tree and global route
---------------------

The tree and global-route stages ran on a copy of the run's stitched
placement with the three changes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run "Home slice, per-request standing"
     - Trial
   * - clock pins over 60 ps at TT, placement estimates after the tree
     - 21, worst 180.6 ps
     - 0, worst 46.6 ps
   * - register clock arrival at TT, min, 1%, 99%, max (ps)
     - 683.6, 695.7, 766.1, 844.5
     - 683.9, 696.1, 763.6, 832.1
   * - leaves split, twins
     - 109, 136
     - 110, 141
   * - latest group, delay buffers
     - 959.3 ps, 493
     - 959.5 ps, 487
   * - after the tree: setup, hold, cells
     - +21.3 ps, +8.3 ps, 90,583
     - +20.1 ps, +9.1 ps, 90,513
   * - first global route overflow (M4, M6)
     - 575 (18, 531)
     - 650 (49, 574)
   * - overflow reports in the three vertical channels
     - 17
     - 22

Global route was run on both trees, with the stage as committed before and
with the SDC read again on the global-route estimates. The stage is
deterministic: the run's tree with the old script gave the run's figures
exactly.

.. list-table::
   :header-rows: 1

   * - Tree, global-route script
     - Before repair: setup, hold (ps)
     - After repair: setup, hold (ps)
     - ``net9909`` and ``net7782``
   * - run's tree, as in the run
     - -110.6, -26.9
     - -77.8, -10.7
     - M4 to M7
   * - run's tree, SDC read on the estimates
     - -110.6, -2.5
     - -127.3, +3.2
     - M2 and M3
   * - new tree, as in the run
     - -94.9, -3.8
     - -136.7, -14.0
     - M2 and M3
   * - new tree, SDC read on the estimates (kept)
     - -94.9, -3.8
     - -137.2, -3.9
     - M2 and M3

After repair the worst paths run from ``u_subbank_0`` to its egress
landing registers (``_63330_``, ``_63334_``, ``_63337_``) in the three new
cases. Their cells and buffers stand where they stood in the run, and
legalization after the repair moves the same few of them, so the nets are
routed again incrementally. In the run the router put the two long ones on
M4 to M7, and in the three other cases on M2 and M3, which costs about
60 ps. Either change alone tips that layer choice, so the loss is the
incremental route's and is left open here. The ECO still works on the
extracted wires of these nets.

Not checked
-----------

- No layout after global route was made, so sign-off's clocks, slack and
  ir groups and ``make ir-partitions`` on a routed result are open.
- The drop trials kept every other cell in place, so the cells that the
  legalizer moves aside for the strong buffers were not moved.
- The hold figures after repair come from the repair's own session, not
  from a one-corner session on an extraction of the repaired route.
