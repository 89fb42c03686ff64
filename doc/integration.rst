Home slice integration
======================

Every core tile holds one home slice, placed between the ejection and injection
ports of the tile's mesh stop.
The slice is delivered as a hard block with its own clock tree, power grid and scan
chains, and the tile sees it only through the views listed under `Hand-off views`_.
The ports, messages and registers are specified in "Home slice interface".

The figures in these notes come from run "Release 1.1" (``make signoff
THREADS=10`` at commit 72316dc) for both levels, read from its routed databases,
hand-off views, sign-off reports and our own checks, except where a section names
another run.
The slice is not signed off yet, and its open items are listed under
`Open items`_.

Outline and pins
----------------

The outline is 881.28 x 462.24 um (1.91 to 1), long from west to east, with its
origin at the south-west corner.
Flits enter on the west edge and leave on the east edge, facing the mesh stop's
ports.
No pin stands on the south edge.
The table lists the pin groups of the LEF view in order along each edge, from north
to south on the west and east edges and from west to east on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - west
     - M4
     - ``rsp_in_*`` (data, valid, credit)
     - 578
     - y 206.2 to 455.7
   * - west
     - M4
     - ``req_in_*``
     - 66
     - y 67.2 to 73.4
   * - west
     - M4
     - ``unb_in_*``
     - 34
     - y 25.7 to 28.9
   * - east
     - M4
     - ``rsp_out_*``
     - 578
     - y 53.8 to 455.4
   * - east
     - M4
     - ``req_out_*``
     - 66
     - y 6.8 to 52.1
   * - north
     - M5
     - ``scan_in``, ``scan_en``, ``test_mode``
     - 38
     - x 32.1 to 90.9
   * - north
     - M5
     - ``s_axil_*``
     - 152
     - x 415.3 to 429.8
   * - north
     - M5
     - ``lite_phase``, ``lite_rst_n``, ``rst_n``, ``clk``
     - 4
     - x 440.5 to 449.2
   * - north
     - M5
     - ``scan_out``
     - 36
     - x 451.5 to 834.0

Layers
------

The slice uses every routing layer of the kit:

- M1 and M2 carry the rails of the top's rows and of the partitions.
- M2 to M7 carry the top's signals, with M6 and M7 over the partitions, and M2 to
  M5 the partitions' own.
- M5 straps feed the partitions and the top's channels, strips and bands.
- M8 and M9 carry the top's grid.

The LEF view closes M1 to M9 over the outline from y 2.14 um to the north edge, so
tile signals must be routed around the slice.
V9 and Pad are left free above it for the bumps that land on the M9 straps.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the top's grid.
There are 136 on ``VDD`` and 137 on ``VSS``.
They are 1.8 um wide and run from south to north (y 2.15 to 460.09 um), with one
strap of each net every 6.4 um.
Below them the grid has M8 straps 1.8 um wide, one of each net every 10.8 um.
Via stacks join the M8 straps to the M5 straps of every partition, 378 on ``VDD``
and 357 on ``VSS`` a partition.
The grid is derived in "Floorplan", Top grid.

The grid is fed from 200 bump sites, which ``make bumps`` writes from the grid into
``signoff/home_slice_bumps.toml``.
They stand on an array of 20 columns 44.06 um apart and 10 rows 46.22 um apart,
100 of each net, with ``VDD`` and ``VSS`` alternating in a checkerboard pattern.
The first ``VDD`` site is centred at (22.03, 23.11) um.
Each site is a 16 um pad.
It feeds every M9 strap of its net under it at three points 6 um apart, which gives
735 points on ``VDD`` and 765 on ``VSS``.
The tile's bumps must stand on these sites, or the static drop must be analysed
again.

The specification's 3% static drop per rail is counted from the bump sites and is
shared out between the levels, whose drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Source
   * - ``home_subbank``
     - 1%
     - 0.44% (``VDD``) and 0.42% (``VSS``)
     - sign-off, run "Release 1.1"
   * - ``home_slice``
     - 2%
     - 1.555% (``VDD``) and 2.087% (``VSS``) at the top's cells, 1.33% along the
       partitions' pins
     - ``make ir-partitions``, run "Release 1.1"

A partition's cells therefore see about 1.33% + 0.44% = 1.77%.
The top's own cells miss their share on ``VSS`` by 0.09%.
The worst ``VSS`` node is on M1 at (435.807, 280.8) um, in the channel between
the second and third columns, under a cluster of the clock tree's delay buffers.
Sign-off takes the SRAMs' power only from their Liberty views and its
configuration, so these figures are estimates.

Sign-off's own IR check of the top draws each partition's current at one node in
the middle of the partition.
In run "Release 1.1" it fails at 12.04% on ``VDD`` and 10.06% on ``VSS``, which is
the listed fault of the command.
``make ir-partitions`` stands in for it.
It spreads each partition's current (105.9 mA, from the 66.73 mW of the
partition's own sign-off run) over the partition's supply pins, and covers the
partition's share as well.

Clocks
------

``clk`` is the 1.25 ns core clock, which the slice shares with the mesh stop.
It enters near the middle of the north edge.
``clk`` must run throughout every reset.

The slice's clock tree starts at the ``clk`` pin.
Its port budgets count from the mean clock arrival at its registers, so the tile
should clock the registers that face the slice at about the same delay after the
common clock source as that mean after the ``clk`` pin.
Every picosecond by which a tile register is clocked later is taken from the setup
budget of the paths that it launches and added to that of the paths that it
captures, and the reverse for hold.
The table gives the mean arrival after the ``clk`` pin, as ``make handoff`` measures
it on the routed top with the partitions by their views, one corner a session
(run "Release 1.1").
Sign-off reads the same means at every corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 915.4
     - 701.0
     - 578.7
   * - ``lite_clk``
     - 850.5
     - 613.4
     - 474.2

The means are the same in shift mode.
The partition's own mean is 284.0, 218.0 and 181.8 ps.

The Liberty views also carry ``min_clock_tree_path`` and ``max_clock_tree_path``
on ``clk``.
At every corner the maximum for a rising edge reads below the minimum, 677.5 ps
against 815.0 ps at SS.
We have not traced the cause, so the tile should balance to the mean arrival in the
table instead.

The slice makes ``lite_clk`` itself by gating ``clk`` with a phase register, so it
runs at 2.5 ns and is synchronous to ``clk``.
The tile's AXI4-Lite master must run on a clock in phase with ``lite_clk``.
``lite_phase`` is high in the ``clk`` cycle that ends on a rising edge of
``lite_clk``.
A clock made by gating ``clk`` with ``lite_phase`` in a clock gate therefore has the
same rising edges as ``lite_clk``.
``lite_phase`` stays low while ``lite_clk`` is stopped during a core reset and
restarts with it, so a master clock made this way stays in phase after every reset.

Resets
------

``rst_n`` must be the tile reset that also resets the mesh stop.
Flits and credits that either side sends while the other is in reset are lost, so
the two cannot be reset apart.
Each side releases the reset through its own synchronizer, and the tile must keep
the two releases within 4 ``clk`` cycles of each other, in either order.

``lite_rst_n`` resets the AXI4-Lite interface, ``WAY_MASK`` and ``HASH_SELECT``, and
leaves traffic running.
The tile must be able to assert ``rst_n`` without ``lite_rst_n``, because a new
``HASH_SELECT`` takes effect only at the next core reset.
Software writes ``HASH_SELECT`` and then has the tile reset asserted.
If ``lite_rst_n`` were asserted with it, the register would return to 0 first.

Both resets are asserted asynchronously and must last at least 8 ``clk`` cycles.
After the core reset ends, the slice clears its tags, copies ``HASH_SELECT`` to
``HASH_ACTIVE`` and only then returns credits.
The copy waits for ``lite_rst_n`` to end as well, so a tile that holds ``lite_rst_n``
low after ``rst_n`` delays all traffic until it is released.

Credit start-up
---------------

Every sender starts with zero credits, and every receiver returns one pulse for each
entry of its queue after its own reset has ended.

.. list-table::
   :header-rows: 1

   * - Network
     - Receiver
     - Initial credits
     - Rule
   * - request, response, unblock in
     - slice
     - 8, 4, 8
     - returned at least 70 cycles after the slice's reset ends
   * - request, response out
     - mesh stop
     - its queue depth, at most 15
     - first credit more than 4 cycles after the mesh stop's reset ends

The slice counts at most 15 credits on each output network, so the mesh stop's
injection queues for the slice must hold no more than 15 flits each.

Addresses and nodes
-------------------

The mesh stop chooses the home slice from ``L[4:0]`` (``PA[10:6]``) alone.
The slice keeps those bits in its tags, so any function of ``L[4:0]`` works, and the
sub-bank and set fields above them are used in full.

The slice addresses memory as node 32.
MemRead leaves on ``req_out`` and WbData on ``rsp_out``, both with node 32 as their
destination.
The mesh stop must send them to the memory controller that owns the line address,
and must return the controller's MemData and MemWrAck with the HID of the request.

Cores and memory
----------------

The slice is free of deadlock only if every core and memory controller behaves as
"Home slice interface, What the slice expects of cores and memory" requires.
The tile must in particular let a core sink the slice's responses, invalidations
and recalls using only response and unblock network space.

Scan
----

In functional mode ``test_mode`` and ``scan_en`` must be low.
In shift mode ``test_mode`` is high, the ``lite_clk`` gate is held open, and every
scanned flop shifts on ``clk`` at 100 MHz while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
   * - 4p to 4p+3 (p = 0 to 7)
     - chains 0 to 3 of sub-bank p
   * - 32 to 35
     - the top's four chains

The 36 chains run from ``scan_in[n]`` to ``scan_out[n]``.
The reset synchronizers and the AXI4-Lite output gate flop are not on any chain.
The hand-off netlist contains the stitched chains.

Timing at the ports
-------------------

Each budget is the time that the tile's own path may take outside the slice,
counted from the mean clock arrival at the slice's port registers.
For an input this is the path from the tile's register clock to the pin, and for an
output the path from the pin to the tile's register, including its setup time.
The slice assumes no delay outside for hold.
Inputs are timed as driven by ``BUFx4_ASAP7_75t_L``, and outputs with a load of
5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``req_in_*``, ``rsp_in_*``, ``unb_in_*`` (west)
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``req_out_*``, ``rsp_out_*`` (east)
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``s_axil_*``
     - ``lite_clk``
     - 1,375 ps
     - 1,375 ps
   * - ``lite_phase``
     - ``clk``
     -
     - 500 ps
   * - ``scan_*``, ``test_mode``, functional mode
     - ``clk``
     - 5 ns
     - 5 ns
   * - every port, shift mode
     - ``clk`` at 10 ns
     - 5 ns
     - 5 ns

The next table gives the slice's worst port slacks in functional mode, as sign-off
times the top (run "Release 1.1").
We read them back from sign-off's database and extraction of the routed top, with
the partitions by their views, the committed SDC and one corner a session.
They agree with sign-off's report wherever it lists the same path.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - west inputs (flits)
     - 18.4
     - 44.9
     - 213.7
     - 33.0
     - 318.3
     - 24.9
   * - west outputs (credits)
     - 449.0
     - 108.7
     - 532.6
     - 65.1
     - 579.5
     - 38.2
   * - east outputs (flits)
     - 489.3
     - 60.0
     - 558.8
     - 44.8
     - 599.1
     - 33.9
   * - east inputs (credits)
     - 290.2
     - 69.7
     - 411.1
     - 51.1
     - 465.2
     - 26.2
   * - ``lite_phase``
     - 326.0
     - 336.3
     - 437.1
     - 236.7
     - 505.7
     - 174.9
   * - ``s_axil_*`` inputs
     - 619.3
     - 38.7
     - 769.8
     - 25.4
     - 852.2
     - 12.8
   * - ``s_axil_*`` outputs
     - 890.3
     - 102.4
     - 948.7
     - 69.3
     - 983.3
     - 49.3

Slacks are in ps.
Every budget is met at every corner.
The least margin is setup on the west inputs at SS, 18.4 ps from
``rsp_in_data[575]``.
In shift mode every port has 3,988 ps of setup slack or more, and the least hold
slack is 9.9 ps, at FF from ``scan_in[35]`` (sign-off's report of the same run).

Hand-off views
--------------

``make handoff`` builds the views from the final routed databases of both levels,
and ``make signoff`` builds them after the GDS of each level.
The slice's set in ``build/handoff/home_slice/`` is what the tile reads.
The partition's set in ``build/handoff/home_subbank/`` holds the same views of
``home_subbank``, from which the slice was built, and is needed for the slice's
netlist and parasitics.
None of them is committed.
In run "Release 1.1" at ``THREADS=10`` the top's set took 6.5 min with its
abstracts, and the partition's set 2 min, because its abstracts were up to date.

.. list-table::
   :header-rows: 1

   * - File in ``home_slice/``
     - View
   * - ``home_slice.gds``
     - layout, with the partitions merged
   * - ``home_slice.lef``
     - outline, pins on M4 and M5, supply pins on M9, obstruction on M1 to M9
   * - ``home_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model in functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
       and FF (0.77 V, 0 C)
   * - ``home_slice.v``
     - netlist after scan stitching, clock tree and repair, with eight instances
       ``u_subbank_0`` to ``u_subbank_7`` of ``home_subbank``
   * - ``home_slice_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the top's own nets from OpenRCX
   * - ``home_slice_func.sdc``, ``home_slice_shift.sdc``
     - the constraints of each mode

The partition's folder holds the same files under the name ``home_subbank``.

- The Liberty views are written by the abstract stage, one corner a session and
  with the partitions' views of the same corner, from the functional SDC without
  its driving cells.
  Each corner has its own session because with several corners loaded every view
  gets the slow corner's clock-to-output.
  The driving cells are left out because a driving cell on ``clk`` is counted into
  every arc.
- The views have no arc for ``scan_in``, ``scan_en`` and ``test_mode``, 71 inputs
  that nothing reads (bits of ``req_in_data``, ``rsp_in_data``, ``unb_in_data``,
  ``s_axil_wdata`` and ``s_axil_wstrb``, and both ``*prot`` buses), and 18 outputs
  driven by constants.
  ``rst_n`` and ``lite_rst_n`` have a setup arc only, because the SDC gives the two
  asynchronous resets no hold check.
- A model arc needs a clock on a port, so ``lite_clk`` is removed for the views and
  the AXI4-Lite arcs count from ``clk`` through the ``lite_clk`` gate.
  The tile must time those paths over two ``clk`` cycles, with
  ``set_multicycle_path -setup 2`` and ``-hold 1`` to and from ``s_axil_*``.
- The insertion delay of the slice's clock tree is contained in every arc, so the
  tile's timer accounts for it.
- Shift mode is not in the Liberty views.
  The tile times it on the netlists with their SPEF and the shift SDC.
  That SDC holds ``test_mode`` high, and OpenSTA then passes no clock edge through
  the slice's clock gates, so the registers behind them stay untimed in such a
  session.
  Sign-off times them, and the tile's shift timing must do the same.
- The kit has one set of OpenRCX rules, so the SPEF of every corner is the same
  extraction, written once for each corner because the tile's flow reads one a
  corner.
  The partition's SPEF is read once for each instance, with ``-path u_subbank_N``.
- Each hand-off SDC is the committed SDC of its mode with the reference registers
  of the port budgets named.
  The committed SDC finds them with the sign-off command's procedure, and the
  hand-off copy names the registers that it chose at SS, which are those of
  sign-off's SS run.
  It needs no file outside the views.
- The kit's SRAM models have no layout, so their cells are empty in both GDS files,
  and their timing models have a typical corner only, so every figure whose path
  passes through an SRAM is an estimate.

Liberty views against flat timing
---------------------------------

We compared the slice's Liberty views once with flat timing on the slice's port
paths, at each corner, on the views of runs "Home slice, clean checkout" and
"Sub-bank, channel blockages".
We have not repeated it on the views of run "Release 1.1", so every figure in this
section is of those older views.
Both sides were timed in sta with the same constraints.

- The flat side read both final netlists and every SPEF, as ``make flat-timing``
  does.
- The view side read a wrapper that instantiates the slice as the cell of its view,
  and its AXI4-Lite paths took the multicycle above.
- Both used the SDC's clocks, uncertainty, 5% derates, driving cell and load, with
  port delays counted from the ideal ``clk`` edge plus the mean arrival that
  ``make handoff`` measured on those runs.

The table gives the worst port slack of each group, flat against the view, in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS flat
     - SS view
     - TT flat
     - TT view
     - FF flat
     - FF view
   * - west inputs
     - setup
     - 336.9
     - 390.9
     - 437.4
     - 479.4
     - 495.6
     - 528.7
   * - west inputs
     - hold
     - 98.4
     - 149.2
     - 61.4
     - 103.8
     - 32.0
     - 67.8
   * - east inputs
     - setup
     - 397.1
     - 448.1
     - 481.3
     - 523.3
     - 512.4
     - 548.5
   * - east inputs
     - hold
     - 113.5
     - 168.7
     - 83.1
     - 125.9
     - 47.6
     - 83.7
   * - west outputs
     - setup
     - 484.0
     - 491.5
     - 541.9
     - 545.7
     - 575.5
     - 578.2
   * - west outputs
     - hold
     - 86.2
     - 107.0
     - 50.8
     - 62.2
     - 24.4
     - 33.2
   * - east outputs
     - setup
     - 445.7
     - 452.0
     - 521.8
     - 525.5
     - 564.2
     - 566.8
   * - east outputs
     - hold
     - 9.7
     - 26.8
     - 9.9
     - 23.5
     - 7.2
     - 19.5
   * - ``lite_phase``
     - setup
     - 328.8
     - 335.1
     - 452.7
     - 456.6
     - 528.9
     - 531.7
   * - ``lite_phase``
     - hold
     - 204.0
     - 229.7
     - 119.8
     - 138.3
     - 67.6
     - 80.9
   * - ``s_axil_*`` inputs
     - setup
     - 701.9
     - 676.3
     - 825.9
     - 809.1
     - 894.5
     - 882.6
   * - ``s_axil_*`` inputs
     - hold
     - 83.6
     - 47.3
     - 55.8
     - 30.8
     - 37.3
     - 19.0
   * - ``s_axil_*`` outputs
     - setup
     - 918.5
     - 850.7
     - 970.0
     - 921.9
     - 999.3
     - 963.1
   * - ``s_axil_*`` outputs
     - hold
     - 126.4
     - 78.9
     - 86.9
     - 51.7
     - 63.1
     - 35.5

The comparison shows three things.

- The views are optimistic on the ``clk`` inputs by 33 to 55 ps, for setup and for
  hold alike.
  ``write_timing_model`` sets the derates aside while it measures, so a setup or
  hold arc holds the slice's clock and data paths without their 5%.
  With the derates removed on the flat side too, the west inputs read 390.9 ps
  setup and 148.4 ps hold at SS, against 390.9 and 149.2 from the view.
- On the ``clk`` outputs the tile's own derate acts on the clock-to-output arcs, so
  setup agrees within 8 ps.
  Hold is optimistic by 9 to 26 ps, because each arc holds the slowest path to its
  pin.
- The AXI4-Lite paths read 12 to 68 ps worse from the views than flat, so the views
  are safe there.
  We did not trace that difference further.

Until the views carry the slice's own derate, the tile must time the slice's
``clk`` inputs with 55 ps more setup and hold uncertainty and its ``clk`` outputs
with 26 ps more hold uncertainty, or time the slice flat from its netlists.
The comparison was made with sessions of our own outside the flow, and neither it
nor the views against the layout are judged by ``signoff``.

Open items
----------

``signoff/pending`` lists every open item of the slice.
In run "Release 1.1" the partition reads SIGNOFF PASS with 29 groups passed, also
with ``--release``, and the top reads SIGNOFF FAIL with 26 groups passed.
The top meets setup and hold at every corner in both modes, with +13.2 ps setup at
SS and +5.0 ps hold at FF, and its clock slew is met.
Its slack and clocks groups failed only because their pending rows had nothing left
to cover, and both pass when they are run again on the same build without those
rows (``signoff run --only slack,clocks``).
Flat timing across both levels passes as well.

The items that remain open are:

- The channel-stage slew.
  2,190 pins are over the 320 ps slew limit at SS (worst 0.964 ns at
  ``channel_repeater_2923/A``), 1,749 at TT and 1,554 at FF, in both modes.
  No pin is over its capacitance limit.
- Sign-off's static IR check of the top, which fails at 12.04% on ``VDD`` and
  10.06% on ``VSS`` because of the command's listed fault (see `Power`_).
- ``make ir-partitions``, which stands in for that check and reads 2.087% on
  ``VSS`` at the top's cells, 0.09% over the top's share (see `Power`_).
- ``make rc-correlation``, which fails at both levels on endpoint slacks.
  Total capacitance is within the 5% limit, -1.82% at the top and -1.03% at the
  partition, but 113 of 228 compared endpoints at the top and 38 of 235 at the
  partition differ by more than 15 ps.
- ``make stage-margins``, which fails at both levels.
  From the tree to the routed result before the ECO the top's worst slack moved
  -70.7 ps against a 20 ps margin.
  The partition's moved -90.5 ps from placement, -85.5 ps from the tree and
  -36.9 ps from global route, against margins of 62, 20 and 15 ps.

At the partition the last two checks stopped on a file-date test within the run,
and their figures here come from running them again on the same build.
Both compare the flow's estimates with the extracted result, and neither changes
the hand-off views.
The pending list also holds the wait buffer's guarantee, whose exceptions are given
in "Home slice interface", Retry, and two of which have no test of their own.
