Home slice placement, first run
===============================

The first run of ``home_slice`` through synthesis, scan swap, floorplan,
power grid and global placement, on the partition abstract built from the
sub-bank placement. Timing is at the slow corner with placement parasitics,
ideal clocks, 5% derates (10% on the SRAMs) and 38 ps of setup uncertainty,
so every figure on the partitions is an estimate. The stages were run one by
one with ``tclsh flow/stage.tcl home_slice STAGE``, which is what
``make home_slice-place`` runs for the top. The make target itself was not
run, because it would also rerun the partition's stages.

Grid check
----------

The grid stage counted vias on M4 only, which is where the SRAMs have their
supply pins. The partitions have theirs on M5, so the check stopped on the
first partition::

   FLOW-ERROR: u_subbank_0 has no via from the grid on its VDD pins

The check now reads the layers of each macro's supply pins from its master
and counts the vias whose bottom layer is one of them. Every partition has
153 or 154 vias on each of VDD and VSS, and the partition's own SRAMs are
still counted on M4 (109 to 220 vias a net). With the partitions' macro grid
removed, the check fails as it should::

   FLOW-ERROR: u_subbank_4 has no via from the grid on its VDD pins (M5)

Clock gates at the top
----------------------

With ``-timing_driven`` the global placer stopped in its resizer call::

   [CRITICAL RSZ-2008] buffering pin wire21070/Y: wire step options empty

Without it, ``repair_design`` ran for over 40 minutes. Synthesis had left 33
nets with 540 to 1,140 loads (``rsp_in_valid`` 1,137 and each
``sb_rsp_out_valid`` 1,125), the load enables of the queue and landing
registers built as feedback muxes, and only one clock gate at the top.

Two things kept the gates out. The queues and landing buffers are inferred
as memories, and those become flops only in the fine step of ``synth``,
after ``clockgate`` has run. Also, ``clockgate`` counts flop cells, not bits,
against ``-min_net_size``, so a 566-bit word register is one cell and never
reaches the threshold of 8. Synthesis now maps memories and splits every flop
to single bits before ``clockgate``. Flops whose synchronous reset overrides
their enable are first turned into plain enabled flops by ``dfflegalize``,
because a gated clock would otherwise hold them out of reset.

The enables now drive the gates (``rsp_in_valid`` and each
``sb_rsp_out_valid`` have two or three loads). The 28 nets that still have
500 or more loads are the selects of the egress response mux and of the
queue read muxes. The scan stage moves the SE pin of all 58 gates to
``test_mode``.

The same synthesis script serves the partition. Synthesized alone, with the
same RTL, the partition goes from 28,858 to 24,684 cells, from 4,159 to
3,624 um2 and from 16 to 33 gates, with the same 6,633 flops. Its placement
and timing have not been rerun with the new script.

Placement
---------

Two more changes were needed to reach a placed database:

- The 32 ``scan_out`` ports and 8 flops fed by bit 81 of each partition's
  ``req_out_data`` are driven by partition pins that the partition ties, so
  the abstract has no arc to them. The unconstrained-endpoint check now lets
  pass an endpoint driven straight from such a pin, lists them in
  ``place_tied_endpoints.txt`` and still fails on any other. With the east
  output delays removed from the SDC it stopped on 626 endpoints.
- ``repair_design`` put 24 repeaters on the straight line over partitions, up
  to 97 um from the nearest row, and detailed placement failed (DPL-0036).
  The top now lets the legalizer search 110 um, enough to reach a channel.

The timing-driven placement then finished in 535 iterations. Its resizer
kept 18,784 buffers, and ``repair_design`` added 15,667 more::

   [INFO GPL-1013] Total timing-driven delta area: 2449.03 (+46.82%)
   [INFO RSZ-0038] Inserted 15667 buffers in 7379 nets.
   Design area 314781 um^2 77% utilization.
   place: worst setup slack -2707.8 ps, total -1306939.5 ps, worst hold -7.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells after synthesis
     - 43,315
     - 23,419
   * - Logic cells without buffers, inverters and ties
     - 41,065
     - 20,649
   * - Flops
     - 10,897
     - 10,897
   * - Clock gates
     - 1
     - 58
   * - Loads of ``rsp_in_valid``
     - 1,137
     - 2
   * - Grid stage
     - failed, no via counted on M5
     - 153 or 154 vias a net a partition
   * - Global placement
     - RSZ-2008
     - finished
   * - Instances after placement, partitions included
     - none
     - 79,701
   * - Top cell area, share of the core outside the partitions
     - none
     - 12,451 um2, 11.6%
   * - Worst setup slack (goal -62 ps)
     - none
     - -2,707.8 ps
   * - Total negative slack
     - none
     - -1,306,939 ps
   * - Worst hold slack (no hold repair)
     - none
     - -7.5 ps

Worst paths
-----------

The worst paths run across the slice's width in one cycle. The worst starts
at an egress arbitration flop that the placer put in the middle channel at
(450, 229) um and ends at the response output register in the east strip at
(852, 241) um (``u_egress.rsp_chosen[255]``). After the arbitration and the
select buffer tree the mux output reaches the east strip through 20
repeaters (about 2,300 ps)::

    1388.0 v place57820/Y (BUFx3_ASAP7_75t_L)
    1505.6 v _24915_/Y (OA222x2_ASAP7_75t_L)
    ...
    3836.6 v _24916_/Y (OA211x2_ASAP7_75t_L)
    3889.5 ^ _32756_/D (SDFHx1_ASAP7_75t_L)
   -2707.8   slack (VIOLATED)

The next group starts at another arbitration flop at (439, 179) um and ends
at flops from (434, 6) um in the south band to (852, 231) um in the east
strip, at -2,320 to -2,563 ps.

Of 12,118 endpoints, 1,790 fail. Every failing endpoint with a register
name is in the egress (``rsp_chosen`` 215, ``req_chosen`` 10, and the
headers), and the rest carry buffer net names. The ingress side, including
the broadcast to all eight partitions across the width, passes with at least
37 ps (``u_ingress.rsp_head``), and every port meets its budget.

The placer pulls the egress arbitration and mux toward the middle of the
slice, because their selects reach the eight landing registers, and those
are placed near their own partitions. The specification's latency table
gives the crossing its own cycle (cycle 7, into the landing register) so that
arbitration, mux and output register (cycle 8) stay within the east strip.
The placement does not keep them there.

We tried one placement region outside the stage: the 5,519 landing,
arbitration and output flops (found by the nets on their pins) in a region
over the east strip, through an ``odb`` region and group. The placer took
the region and then stopped at its first iteration::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

It stopped the same way with ``-init_density_penalty 0.00001``.

What follows
------------

- Keep the egress landing registers, arbiters and output registers in the
  east strip. Since the placer's regions do not converge here, the flops can
  be placed by script in the strip before global placement. The flattened
  netlist has lost the instance names, so the flow selects them by net.
- The goal of -62 ps is missed by 2.6 ns, and no ``repair_timing`` was run.
- The partition must be rerun through placement with the new synthesis
  script and the new abstract built before the top is run again.
- Not run: scan stitch, clock tree, routing, IR drop, the fast corner and
  ``signoff run --early``.
