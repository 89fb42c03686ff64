Sub-bank, request records
=========================

The partition built again from synthesis at 10 threads on the RTL of commit
3223e40, in which every refused request has a record of its own in a table
of 32 a sub-bank (see the specification, "Output reservation"). The flow
carries the port-budget and global-route changes of run "Sub-bank, stage
trials on the per-request standing layout" and, for the ECO, commits
5bcc63a and 0c13235. The run did not reach the final stage: the ECO's
detailed route left 36 violations, and setup misses by 37.2 ps.

Two earlier tables were synthesized and placed on the way. One of 48
records with a 6-bit stamp each read 5,625 um2 of cells at floorplan, a
utilization of 0.566 of the fixed core, outside the floorplan check's 0.02
about 0.53. The table of 32 that ended a record by a count of Retries read
5,013 um2 (0.548), and its layout reached the ECO before the own-reads case
showed its fault.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run "Sub-bank, per-request standing"
     - This run
   * - synthesis, floorplan
     - 29,608 cells
     - 29,632 cells, 5,008 um2 of cells, utilization 0.548
   * - placed setup, hold, cells
     - -1.0 ps, +22.5 ps, 38,410 cells
     - -2.7 ps, +22.6 ps, 38,755 cells
   * - after the tree
     - -7.0 ps, hold +2.4 ps, 49,345 cells
     - -26.2 ps, hold -37.8 ps, 53,025 cells (11,662 hold buffers)
   * - global route, after repair
     - -112.7 ps, hold -11.2 ps, 52,254 cells
     - -28.5 ps (TNS -896.2 ps), hold -50.2 ps, 54,385 cells, no overflow
   * - detailed route
     - 3 violations, 2,772 s
     - 24 violations, about 3,100 s beside other runs
   * - extracted, before the ECO
     - -26.3 ps, hold -11.4 ps
     - -47.0 ps (TNS -10,609 ps), hold -31.0 ps
   * - after the ECO
     - +0.1 ps, hold +1.2 ps, 2 violations
     - -37.2 ps (TNS -2,269 ps), hold +5.4 ps, 36 violations

Global route is closer to the routed result than before (-28.5 ps against
-47.0 ps extracted, where the last run read -112.7 against -26.3), so the
repair on the global routes did what it was for. The routed design is worse
than its global route, though, and the worst endpoints are now input
registers behind chains of hold buffers:

.. code-block:: text

   1000.0 1405.9 v input external delay
      3.6 1410.6 v rsp_in_data[48] (in)
      ...  8 BUFx2 to BUFx4f hold buffers and the port buffer
      0.8 1616.1 v _52731_/D (SDFHx1_ASAP7_75t_L)
                  -47.0   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival
(``_52413_``, 405.9 ps at SS). The input registers of the west edge hang on
leaves that the tree reaches over long level-3 wires (``clkbuf_leaf_4``
adds 90 ps at SS, ``clkbuf_leaf_36`` 90 ps at FF), so their arrivals spread
by about 90 ps about the reference. Hold repair then buffered the early
ones against the minimum input delay, and setup lost the same delay on the
late ones. This was not traced further.

The ECO's Vt swaps took setup from -47.0 to -37.7 ps. Its hold repair added
99 buffers and met hold. Its setup repair stopped in its first iteration,
on both builds of this RTL, with the incremental global router's error:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Routing the hold repair's nets first did not avoid it. The ECO now prints
the figure and leaves the repair out (commit 0c13235). The first build had
stopped there at +1.3 ps.

The router's violations sit in the tag SRAMs' pin channel, between x 92 and
98 um and y 21 and 25 um, where 384 cells (the tag write and read muxes,
131 of them AO32x1) stand in 15 by 8 um, and at the pins of tag SRAM 0
(``read_data[33]`` on M4 at x 86.3 um). The route stage left 24 and the ECO
36. A trial with a partial placement blockage of 50% over the channel
stopped in detailed placement (DPL-0036), so it was not kept.

Not done
--------

- No final database, GDS or views, so no sign-off and no top on this
  partition. The top's tree changes of run "Home slice, channel drivers,
  leaf split and port references" are not laid out.
- The spread of the input registers' clock arrivals, the tag channel's
  density and the ECO's GRT-0703 are open.
