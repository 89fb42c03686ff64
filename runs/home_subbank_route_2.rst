Sub-bank global route, repair
=============================

The runs that followed the first routed partition (run "Sub-bank route,
first run") and its first whole ``signoff run``. Setup is at SS and hold at
FF, with 5% derates and 38 ps and 8 ps of uncertainty.

First sign-off run
------------------

``signoff run signoff/home_subbank.toml -j 6`` on the first routed and
streamed-out partition took 18 minutes. Placement, size, crossings, macros,
coverage, exceptions, constrained, sdc, power, bench, gatesim, mutants,
lvs, drc, routing, clocks and parasitics passed. It failed on::

   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": req_out_data[81]
   fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": unb_in_data[10], unb_in_data[5], ...
   fail pins: 166934 supply pins are on no net of their kind (global_connect ties cells that were added late)
   fail registers: 6633 of 6633 registers' next states differ from the synthesised netlist
   fail slew/func/SS: 952 pins over; worst _29503_/B1 0.6805 ns (at most 0.32)
   fail setup/func/SS: -0.43742 ns (at least 0), u_lookup.g_tag[0].u_tag.u_macro/rd_out[226] to _42694_/D
   fail hold/func/FF: -0.053009 ns (at least 0), _44409_/QN to u_data.g_group[1].g_quarter[2].u_data.u_macro/wd_in[65]
   fail hold/shift/SS: -0.029187 ns (at least 0), rsp_in_data[6] to _42051_/D
   error run: runs/signoff.csv has no row for home_subbank: run once with --record, and commit it

and the IR drop could not run, since the cells added after the grid stage
had no supply net. The fixes: the scan muxes are listed under
``[[inserted]]``, the unblock's node field and the constant opcode bit
under ``[[allow]]`` with their reasons, every stage ties late cells to the
supplies before the hand-off (``global_connect``), and the shift-mode SDC
gives inputs the same 30 ps minimum as the functional one.

SRAM clocks on the register tree
--------------------------------

The clock tree stage now takes the SRAM clock pins off before the tree is
built and gives each SRAM a BUFx12f driven from the net one level above the
nearest ungated leaf (run "Sub-bank clock tree, first trials")::

   cts: 10 SRAM clock buffers on 118 ungated leaves
   cts: worst setup slack 6.2 ps, total 0.0 ps, worst hold 8.7 ps

At global route, however, the SRAM buffers' input nets read about 90 ps
and the tag SRAMs were again clocked about 100 ps after the flops they
feed. Setup read -501.9 ps before repair.

Repair on global routes
-----------------------

The ORFS-style incremental repair (``global_route -start_incremental``,
repair, ``-end_incremental``) had not finished its first setup pass after
ten minutes, because every change is rerouted at once. The stage now
repairs with the global routes' parasitics on every net that it leaves
alone and placement estimates on those it changes, legalizes, and routes
the whole design again (4.6 minutes a global route)::

   groute_before_repair: worst setup slack -501.9 ps, total -370091.9 ps, worst hold -34.2 ps
   [INFO RSZ-0051] Resized 180 instances: 17 up, 0 up match, 0 down, 163 VT
   [INFO RSZ-0032] Inserted 3118 hold buffers.
   groute: worst setup slack -339.4 ps, total -132593.3 ps, worst hold -21.6 ps

The repair read +1.7 ps on its own estimates. The second route took back
341 ps of that, on the nets that it had changed.

Detours round the tag SRAMs
---------------------------

The worst path after the second route ran from a lookup register to a data
SRAM's ``ce_in``, with two wire delays of 260 ps and 275 ps on nets of 46.6
and 41.6 fF::

     8   46.6   45.0   71.6  691.8 v place4676/Y (BUFx5_ASAP7_75t_L)
     2    2.1   39.5  260.1  951.9 v _25419_/Y (AND2x2_ASAP7_75t_SL)
     5   41.6   19.4   42.0  993.9 v wire14663/Y (BUFx12_ASAP7_75t_L)
     1    0.9   32.6  275.2 1269.2 v _29985_/Y (AO222x2_ASAP7_75t_L)

Both nets join cells at x = 59 to 61 um with cells at x = 133 to 140 um,
along the south edge at y = 5 to 14 um. The tag SRAMs stood back to back
between x = 66 and 128 um with their pins facing outward, so each half of
the band compared its own ways. Inside the partition M4 is blocked over an
SRAM and M5 runs north to south, so every net that joins the two halves
goes round the pair, about 150 um for a 75 um span.

Tag SRAMs facing
----------------

The floorplan now mirrors the first tag SRAM and sets the second upright,
with a 17.28 um pin channel between them, so that both face the logic that
compares their ways. From the same synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Back to back
     - Facing
   * - Placed setup slack (ps)
     - +20.2
     - +4.8
   * - Setup after the tree (ps)
     - +6.2
     - -5.4
   * - Hold after the tree (ps)
     - +8.7
     - +8.6
   * - Instances after the tree
     - 42,604
     - 40,410
   * - Setup at global route, before repair (ps)
     - -501.9
     - -28.8
   * - Total negative slack there (ps)
     - -370,092
     - -321
   * - Hold there (ps)
     - -34.2
     - -38.0

ECO on the extracted route
--------------------------

A new ``eco`` stage extracts the routed database with OpenRCX, repairs on
that extraction (changed nets on placement estimates), legalizes with every
untouched cell locked, routes again and fills. On the first routed
partition::

   eco_before: worst setup slack -437.4 ps, total -324661.3 ps, worst hold -53.0 ps
   [INFO RSZ-0038] Inserted 147 buffers in 224 nets.
   [INFO RSZ-0051] Resized 304 instances: 32 up, 0 up match, 0 down, 272 VT
   [INFO RSZ-0032] Inserted 202 hold buffers.

and the repair read +10.4 ps setup and +2.6 ps hold on its own estimates.
Rerouting only the nets of changed cells did not work. The router's
incremental global route (``-end_incremental``) ran over 13 minutes and was
stopped; after a plain global route, the detailed router stopped on an
untouched net::

   [ERROR DRT-1231] Pin _40587_/SE does not have access point

The stage now takes up every signal wire and routes the design again on
new guides.

Not checked here: the detailed route and extraction after the repaired
global route; the ECO's own routed result.
