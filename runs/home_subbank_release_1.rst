Sub-bank, release candidate
===========================

A fresh clone of commit 10ea723 ran ``make signoff THREADS=8`` with an empty
``build/``. The clone was brought to commit 8b15940 before its partition
reached the ECO stage. That commit changed only the ECO's options for the top,
so the partition's stages saw the same scripts throughout.

Result
------

Every partition database of this run equals the one of run "Sub-bank, ECO
slew check" byte for byte: placement, tree, global route, detailed route, ECO
and final. That run made its global route, route and ECO at 5 threads, this
one at 8, so the partition repeats across the two counts.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS home_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The stage times at 8 threads were 22 s for synthesis, 169 s for placement,
125 s for the tree, 181 s for global route, 1,952 s for detailed route, 617 s
for the ECO and 62 s for the final stage, 54 min 44 s from the clean clone to
the views. Sign-off took 13 min 29 s.

Our own checks on the same build:

- ``make vt-share``: 3.95% SLVT, pass.
- ``make scan-shift``: 4 chains pass on the final netlist.
- ``make stage-margins``: fails as before. Placement moved -67.9 ps (margin
  62), the tree -56.3 ps (margin 20) and global route -15.0 ps (margin 15)
  to the routed result at -57.2 ps.
- ``make rc-correlation``: fails as before, 50 of 272 endpoints over 15 ps
  (largest 34.7 ps at the first data SRAM's ``ce_in``).
