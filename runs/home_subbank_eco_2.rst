Sub-bank, routed ECO
====================

The partition's ECO stage now repairs slew, hold and setup on the routed
database and routes only the nets that the repair changes. All trials ran on
a copy of the build folder of run "Sub-bank, channel blockages" (every stage
up to ``route.odb`` as that run left it), with ``FLOW_THREADS=4``, followed by
the final stage and ``signoff run signoff/home_subbank.toml --only
slack,electrical,routing -j 4``. Before, the stage made only Vt swaps, and
sign-off read -7.1 ps of hold at FF into the third pair's ``wd_in`` pins and
28 pins over the 320 ps slew limit at SS.

The stage reads the routed wires from an extraction in a session of its own,
removes the fill and keeps the Vt-swap rounds. Under ``global_route
-start_incremental`` it runs ``repair_design``, ``repair_timing -hold`` with
the HB delay cells let in, and ``repair_timing -setup``. Cells that the repair
left alone are locked while the new and resized ones are legalized. The
wires of every net whose pins changed or moved are destroyed, and
``global_route -end_incremental`` and ``detailed_route`` route those nets
again.

Pins on gcell edges
-------------------

The first trial stopped eight minutes in, 20% into the router's first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin _41624_/D does not have access point

``_41624_`` was not touched by the repair. A plain ``detailed_route`` on the
unchanged routed database, fill removed, stopped on the same pin. Its net
``net3154`` meets the flop's D pin on the pin's own M2 shape, at x =
115.710 um, which is a gcell edge (570 nm gcells):

.. code-block:: text

   NEW M2 ( 115533 58437 ) ( 115710 * 0 )

The router's worker whose box ends there sees the wire's end on the pin, but
it keeps only the access points inside its box, and this pin has none there.
The stage
now decodes every routed wire and takes up, with the changed nets, each net
whose wire ends on a pin of the same layer exactly on a gcell edge: 66 nets
on this database. No trial stopped on DRT-1231 after that. The router's
messages go to ``logs/eco_route_N.log``. A DRT-1231 that still occurs takes
up the named pin's net and runs the route again, up to four times, and any
other router error fails the stage.

Hold after the route
--------------------

The second trial, with a hold margin of 10 ps, routed clean but left
``wd_in[72]`` of the second pair at -0.9 ps in sign-off. Its write-data net
``response_line[200]`` kept its wires, yet its extracted capacitance fell
from 17.7 to 14.1 fF: a neighbour running beside it for 80 um
(``response_line[207]``) had been given a slew buffer and rerouted, and their
6.2 fF of coupling went with it. Over all endpoints, those that the repair had not
touched lost up to 23 ps of hold at the SRAM pins (``wd_in[89]`` of the third
pair, 31.5 to 8.4 ps) and at most 12 ps at registers. All endpoints that
ended under 6 ps were SRAM pins.

The partition therefore gives its SRAM clock pins a hold uncertainty of
23 ps while hold is repaired (``eco_macro_hold_uncertainty_ps``), in place of
the clock's 8 ps, so that the write-data pins are repaired to 25 ps. A margin
of 15 ps everywhere would have taken 2,101 endpoints into the repair instead
of 375.

The same trial left 5 pins over the slew limit. ``repair_design`` sizes its
buffering by estimated wires. For ``response_line[328]`` it estimated 7.5 fF
and a load slew of 228 ps, and did nothing, where the routed wire holds
25.3 fF and the pin reads 379 ps. It now runs with a 10% slew margin, and the
driver of any pin that still reads over a limit on the extracted wires takes
the next stronger cell of its kind. On this database the margin alone was
enough (30 buffers and 5 inverters upsized by ``repair_design``, no driver
upsized after it).

Result
------

The last trial ran twice, once before a comment in the script was reworded
and once at commit 304ea00. Both runs wrote the same ``eco.odb``, byte for
byte (the final stage found its input unchanged), and sign-off read the same
figures. The ECO stage took 1,078 s and 1,011 s, of which the detailed route
took 752 s and 672 s (214 s and 190 s of it pin access), and the final stage
69 s. The router's first iteration began with the changed nets unrouted:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1875.
   [INFO DRT-0199]   Number of violations = 102.
   ...
   [INFO DRT-0199]   Number of violations = 0.

It added 508 HB4xp67 delay cells and 30 buffers, upsized 6 cells and moved no
existing cell. 506 of the delay cells are driven straight by the launching
register and stand 1.9 um from their driver at the median, 4.5 um at the
90th percentile and 30 um at most. Five are in the first pin channel, where
the first load of their net already stood. 1,138 nets were routed again
(1,072 changed, 66 on gcell edges), and the detailed router changed the
wires of 88 more, of 38,866 routed nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Vt swaps only ("Sub-bank, channel blockages")
     - Second trial, hold margin 10 ps
     - Routed ECO
   * - Setup at SS, sign-off (ps)
     - -30.4 (8 endpoints, ``way_mask``)
     - -28.2 (8, ``way_mask``)
     - -29.5 (8, ``way_mask``, 226.9 in all)
   * - Worst setup apart from ``way_mask``, SS (ps)
     - +17.0
     - +19.6
     - +18.4
   * - Setup at TT, sign-off (ps)
     - +30.1
     - +31.2
     - +28.8
   * - Hold at FF, sign-off, func and shift (ps)
     - -7.1 (11 endpoints)
     - -0.9 (2)
     - +6.7
   * - Hold at SS and TT, sign-off (ps)
     - +12.1, +7.9
     - +20.6, +14.1
     - +22.1, +13.9
   * - Pins over the slew limit at SS
     - 28
     - 5
     - 0
   * - Setup and hold, flow's extraction (ps)
     - -25.0, -7.1
     - -25.3, -0.9
     - -27.4, +6.7
   * - Nets routed again, and other nets the router changed
     - none
     - 804 and 69
     - 1,138 and 88
   * - Router violations; sign-off routing
     - 0; pass
     - 0; pass
     - 0; pass
   * - Wire length, sign-off (um)
     - 411,340
     - 411,570
     - 411,660
   * - ECO stage
     - 93 s at 14 threads
     - 1,174 s at 4 threads
     - 1,078 s and 1,011 s at 4 threads

The SLVT share is 1.43% (``scripts/vt_share.tcl`` on the final database).
In sign-off, ``electrical`` has no failing item left and fails only on its
pending row, which must go. ``slack`` fails only on the ``way_mask`` setup
paths.

A level whose ECO changes nothing keeps its route. With margins that let
nothing through, the stage on the routed ECO's own database reported 0
changed cells and skipped the router, and every one of the 38,866 routed
nets had the same wire, point for point, before and after; so did the
instances and the fill.

Not checked
-----------

- The other sign-off checks (drc, lvs, antenna, placement and the rest) were
  not run on this database, and neither were the stage-margin,
  RC-correlation and flat-timing checks.
- The DRT-1231 retry did not run, since the gcell-edge check left nothing
  for it.
- The top's ECO was not run. There it would repair 5,652 slew pins and 100 ps
  of hold before a detailed route of the whole top.
- The SRAM figures rest on the typical-only SRAM views and are estimates.
