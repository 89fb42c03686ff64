Home slice, select trees
========================

The top from synthesis to GDS at commit 15a25b0, on the views of run
"Sub-bank, spread pins", with three changes against run "Home slice, first
detailed route":

- Every net of more than 128 loads inside one strip gets a buffer tree split
  by location (``insert_select_trees`` in the top's placement file): 792
  BUFx12f on the 14 egress select nets. Repair had built each of them as a
  chain of ten or more BUFx24 along the 316 um response band.
- A tie cell beside each constant load (``repair_tie_fanout``). One TIELO
  had driven the 18 constant outputs along the east edge, 2.8 ns of slew.
- Output ports keep the net of their own name past the channel repeaters,
  which removes the 16 loops on the scan outputs (see run "Home slice, first
  whole sign-off").

Stages before the route ran at 8 threads, the route and later at 10. The
global route kept its bound of 5 congestion iterations (16 min 49 s), and the
detailed route its bound of 7 iterations (74 min).

.. list-table::
   :header-rows: 1

   * - Figure
     - First detailed route
     - Select trees
   * - Placed setup (ps)
     - -89.8
     - -38.0
   * - After the tree, setup and hold (ps)
     - -38.1, -4.7
     - -35.0, +9.7
   * - Global route before repair, setup (ps)
     - -585.0
     - -483.4
   * - Global route after repair, setup and hold (ps)
     - -452.4, not recorded
     - -379.4, -2.3
   * - Overflow at global route
     - 10,463
     - 10,910 (10,818 on M6)
   * - Router violations
     - 1,751
     - 1,493 (1,285 on M6, 114 on M7, 92 on V6)
   * - ECO Vt swaps
     - 4,911
     - 881
   * - Final setup, TNS and hold, flow's extraction (ps)
     - -429.6, -121,673, -37.1
     - -290.8, -1,837, -28.3
   * - Setup endpoints that miss
     - 673
     - 17

Detailed route, violations after each iteration::

   48021  10684  6744  2776  2222  1833  1493

All but two of the violations lie at x 400 to 800 um, over the third and
fourth columns, where the global route left its M6 overflow.

Worst paths
-----------

- Setup, -290.8 ps and 10 more endpoints: the core reset from
  ``u_clock_reset.u_core_sync.u_stage_2`` at the north edge to registers
  with a synchronous reset in the east strip, about 1.5 ns of wires and
  repeaters across the slice in one cycle. Five more endpoints (-6.1 to
  -43.5 ps) start at a north-band register. The egress selects are off the
  list.
- Hold, -28.3 ps at FF: ``u_subbank_2/req_out_data[26]`` into an east
  landing register. The partition's clock pin sees the edge at 293 ps and
  its output changes at 513.7 ps (220.7 ps through the abstract), the data
  lands at 627.6 ps, and the landing register's clock gate sees the edge at
  645.9 ps. Of that, 115 ps is one wire from ``clock_region_east8346`` to
  the next delay buffer.

What was not done
-----------------

- The global route still overflows on M6 over the third and fourth
  columns. Neither the route nor the ECO was given more iterations.
- The reset needs a register stage of its own in each strip, or a tree like
  the selects. That is an RTL change or a flow change, not yet made.

Sign-off
--------

One whole ``signoff run`` (9 cores, 1 h 8 min, drc the longest at 67 min)
and the project's own checks on this database::

   SIGNOFF FAIL home_slice (not signed off): 15 passed; failed: gatesim, equiv,
   rtl, structure, crossings, ir, drc; open: macros, routing, lvs, slack,
   clocks, electrical, levels

- structure, equiv, rtl, gatesim and crossings failed only because their
  pending rows no longer matched a miss. With the rows removed, a run of
  those five groups passed them all.
- ir: 20.4% on VDD and 19.7% on VSS at the partitions' centre nodes, as in
  run "Home slice, first whole sign-off".
- drc: 52,056 V6.S.1-2-3 and 838 M6.W.2 at the grid's M5-to-M8 via stacks,
  83,694 V1.M2.EN.2, 5,723 M3.S.6, 1,057 M2.S.6 and smaller counts at the
  router's violations (837 of 4,183 windows).
- slack: -290.8 ps setup at SS, -28.3 ps hold at FF, -10.5 ps shift hold at
  ``scan_in[35]``. electrical: 5,859 slew pins (worst 1.367 ns, was 2.776 ns
  on the shared tie net). clocks: 4 clock pins over 60 ps at TT, one port
  register 65 to 73 ps early. lvs: 72 shorts.
- Own checks: SLVT 2.31% (pass), scan shift through all 36 chains (pass),
  stage margins fail at every stage, RC correlation -10.66% with 217
  endpoints over 15 ps, flat timing fails (see ``signoff/pending``).
