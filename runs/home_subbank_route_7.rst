Sub-bank, estimates from extraction
===================================

A partition run at 5 threads from synthesis to its views, at commit
890c5bd, beside a top run, and its ECO, views and a whole sign-off run at
commit 898d89b, with the routed ECO of run "Sub-bank, routed ECO". Two changes since run "Sub-bank, channel
blockages":

- ``way_mask`` is registered as it arrives and decoded a cycle later (its
  path was the worst, -30.4 ps; see the specification, "RTL freeze");
- the wire estimates take the resistance and capacitance per layer that
  "Correlation and margin record" derives from the extraction (resistance
  x1.2 on M1 to M7).

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run "Sub-bank, channel blockages"
     - This run
   * - placed setup, cells
     - +2.1 ps, 32,513
     - +10.7 ps, 32,128
   * - after the tree
     - -41.6 ps, hold +9.7 ps
     - -0.9 ps, hold +5.1 ps
   * - global route, before and after repair
     - -37.3 ps after, hold +1.3 ps
     - -104.5 ps before, -42.2 ps after (TNS -77), hold -12.4 ps
   * - detailed route
     - 0 violations, 1,811 s at 14 threads
     - 0 violations in 20 iterations, 2,548 s at 5 threads
   * - extracted, before the ECO
     - -25.0 ps (after the ECO)
     - -57.2 ps, hold -11.3 ps
   * - after the ECO (453 Vt swaps, 467 cells new or resized, 929 nets
       routed again, 0 violations)
     - -25.0 ps, hold -7.1 ps (sign-off -30.4 and -7.1)
     - +10.1 ps, hold +6.0 ps (flow); sign-off +15.2 ps and +6.0 ps
   * - slew at SS in sign-off
     - 28 pins over 320 ps
     - 2 pins over (349 ps at ``place4760/A``, 333 ps at ``_42360_/D``)

The worst extracted path before the ECO runs from the first tag SRAM
through the tag compare into ``_42360_``, whose last gate is an AO21x1
driving 27.8 fF of wire at 360 ps of slew:

.. code-block:: text

     1   27.8  360.4  146.0 1470.6 ^ _30891_/Y (AO21x1_ASAP7_75t_L)
               377.8   45.0 1515.6 ^ _42360_/D (SDFHx1_ASAP7_75t_L)
                             -57.2   slack (VIOLATED)

Global-route repair saw this net without the slew. The ECO repairs it on
the extracted wires.

Hold buffers
------------

At global route the partition holds 6,765 hold buffers (run "Sub-bank,
channel blockages", counted by the load that each one serves): 3,291 in front
of scan inputs, 2,413 in front of flop data inputs, 1,384 on other cell
inputs and 800 on SRAM write data. The scan-input ones are shift-mode hold
between neighbours in a chain that hang on different branches of the
tree: in one case at FF the launching flop behind a clock gate is clocked at
181 ps and the capturing flop on the ungated branch at 257 ps. The chains
are stitched by place before the tree is built. This is not changed yet.

Sign-off
--------

The whole sign-off run (18 min at ``-j 6``) read SIGNOFF FAIL with 26
groups passing. slack failed only on its pending row, which nothing fails
under any more, and record on the changed figures; both rows were updated
and the figures recorded again. electrical stays open on the two pins
above. Two runs of the ECO at 5 threads gave the same database and the same
sign-off figures.

The ECO repairs slew to 90% of the limit before its incremental route, and
the route changed the wires around those two pins. A trial at 80% repaired
more nets before the route, but one of its new buffers on a data SRAM's
``ce_in`` path came out at 190 ps after the route, and the flow read
-41.9 ps of setup there. The margin stays at 90%.

Own checks: ``make rc-correlation`` reads -0.20% total capacitance (pass)
and 50 of 272 endpoints over 15 ps (largest 34.7 ps, at the first data
SRAM's ``ce_in``); it read 129 of 241 on run "Sub-bank, channel blockages".
``make stage-margins`` fails: against the routed design before the ECO,
placement moved -67.9 ps (margin 62), the tree -56.3 ps (margin 20) and
global route -15.0 ps (margin 15).
