Home slice integration
======================

Every core tile holds one home slice, placed between the ejection and injection
ports of the tile's mesh stop.
The slice is delivered as a hard block with its own clock tree, power grid and scan
chains, and the tile sees it only through the views listed under `Hand-off views`_.
The ports, messages and registers are specified in "Home slice interface".

Placement and pins
------------------

The outline is about 1.9:1, long from west to east.
Flits enter on the west edge and leave on the east edge, facing the mesh stop's
ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``req_in_*``, ``rsp_in_*``, ``unb_in_*`` (flits in, credits out)
   * - east
     - ``req_out_*``, ``rsp_out_*`` (flits out, credits in)
   * - north
     - ``s_axil_*``, ``lite_phase``, ``clk``, ``rst_n``, ``lite_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The pin order and layers are those of the LEF view.
The slice routes signals on M1 to M7 and its power grid on M8 and M9, so tile
signals must be routed around it.
Its grid is fed from bump sites above the slice, and the specification's 3% static
drop per rail is counted from those sites.

Clocks
------

``clk`` is the 1.25 ns core clock, which the slice shares with the mesh stop.
It enters near the middle of the north edge.
``clk`` must run throughout every reset.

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

The insertion delay of the slice's clock tree is contained in the arcs of its
Liberty views, so the tile's timer accounts for it.

Hand-off views
--------------

``make handoff`` builds the views from the final routed databases of both levels.
They stay under ``build/handoff/`` and are not committed.

.. list-table::
   :header-rows: 1

   * - Target
     - View
   * - ``build/handoff/home_slice.gds``
     - layout, with the partitions and SRAMs merged
   * - ``build/handoff/home_slice.lef``
     - abstract with outline, pins and obstructions
   * - ``build/handoff/home_slice_ss.lib``
     - timing model at SS, 0.63 V, 100 C (setup)
   * - ``build/handoff/home_slice_tt.lib``
     - timing model at TT
   * - ``build/handoff/home_slice_ff.lib``
     - timing model at FF (hold)
   * - ``build/handoff/home_slice.v``
     - netlist after scan stitching, with the ``home_subbank`` module
   * - ``build/handoff/home_slice.spef``
     - top-level parasitics from OpenRCX
   * - ``build/handoff/home_subbank.spef``
     - partition parasitics from OpenRCX, for each ``u_subbank_*`` instance
   * - ``build/handoff/home_slice_func.sdc``
     - constraints in functional mode
   * - ``build/handoff/home_slice_shift.sdc``
     - constraints in scan shift mode

Each Liberty view is written in a session with its corner alone, from constraints
without a driving cell on ``clk``.
With several corners loaded the tools give every view the slow clock-to-output, and a
driving cell on ``clk`` is counted into every arc.
The kit's SRAM timing models have a typical corner only, so every figure in these views
whose path passes through an SRAM is an estimate.
