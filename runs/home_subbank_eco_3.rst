Sub-bank, ECO slew check
========================

Run "Sub-bank, estimates from extraction" left two pins over the 320 ps
slew limit at SS after its ECO (349 ps at ``place4760/A``, 333 ps at
``_42360_/D``), and sign-off's electrical group stayed open on them. This
run repeats the ECO and final stages on that run's routed database
(``route.odb`` of commit 890c5bd, unchanged) with the ECO script of commit
5d95150, at 5 threads, and then the views, GDS and sign-off.

Cause
-----

The ECO already had a step that upsizes the driver of every pin still over
a limit on the extracted wires. It never ran. The step captured the
violator report with

.. code-block:: tcl

   set report [with_output_to_variable report_check_types -max_slew -max_capacitance -violators]

but ``with_output_to_variable`` takes a variable name and a script. It took
``report_check_types`` as the variable, ran ``-max_slew`` as the script,
caught the error and returned its text (``invalid command name
"-max_slew"``), in which no line matched a violation. The step printed
"0 drivers upsized" in every run since it was written.

It showed up here because the new check after the ECO route (below) read
no pin over the limit, while a plain session on the same database and
extraction read both:

.. code-block:: text

   place4760/A                           320.00  349.25  -29.25 (VIOLATED)
   _42360_/D                             320.00  332.58  -12.58 (VIOLATED)

Both nets are long for their drivers. ``response_line[353]`` runs 38 um
from an INVx1 at (77, 150) to a BUFx2 (23.0 fF of wire), and
``u_lookup.count_sharers_next[0]`` 37 um from an AO21x1 at (100, 4) to its
flop.

Fix
---

- The report goes to ``reports/eco_limits.txt`` and is read back from
  there, so any error of the command stops the stage.
- After the ECO route, the stage writes the routed ECO, extracts it in a
  session of its own, upsizes the driver of any pin still over a limit and
  routes those nets again, in two rounds at most. The legalization and
  routing of changed cells became one procedure that both steps call.

Result
------

Before the route the step upsized two drivers (``_23028_`` INVx1 to INVx2,
``_30891_`` AO21x1 to AO21x2). The check after the route found no pin over
a limit, so no second route ran.

.. code-block:: text

   eco: 2 drivers upsized for slew on the extracted wires
   eco: 470 cells new, resized or moved, 937 nets to route again
   eco: 52 more nets meet a pin on a gcell edge
   eco: round 1 after the route, no pin over its slew or capacitance limit
   eco: worst setup slack 10.1 ps, total 0.0 ps, worst hold 6.5 ps
   eco: 0 violations left by the detailed router

The ECO stage took 845 s and the final stage 75 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - "Sub-bank, estimates from extraction"
     - This run
   * - Setup at SS, sign-off (ps)
     - +15.2
     - +15.7
   * - Hold at FF, sign-off (ps)
     - +6.0
     - +6.4
   * - Pins over the slew limit (SS)
     - 2
     - 0
   * - Cells as placed, sign-off
     - 38,374
     - 38,375
   * - Wire length, sign-off (um)
     - 415,486
     - 415,482
   * - Power, sign-off (mW)
     - 66.45
     - 66.45

The first whole sign-off run read SIGNOFF FAIL with 26 groups passing. It
failed electrical only on the pending row that this run made stale (the row
was removed), and drc and lvs because the GDS stage had not been run again
after the final stage. With the GDS written again, ``--only
drc,lvs,electrical`` passed lvs and electrical.

A second whole sign-off run on the same databases then read SIGNOFF PASS:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1627 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS home_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran at ``-j 5`` and took 27 min. Not run on these databases: the
stage-margins check, whose placement and tree summaries were overwritten
in that build folder by an unintended rebuild of the early stages at
another thread count (the routed database and its extraction are those of
run "Sub-bank, estimates from extraction", so its figures stand).
``make scan-shift`` on the final netlist passes all 4 chains, and
``make vt-share`` reads 3.95% SLVT.
