Sub-bank, stage trials on the per-request standing layout
=========================================================

We ran the tree and global-route stages of run "Sub-bank, per-request
standing" again from its own databases, at 3 threads, to find the causes
of its sign-off misses and of its global-route margin. Nothing was routed
in detail, so every figure below stops at global route, except those timed
on that run's final database and SPEF.

Port budget reference
---------------------

The SDC names the register nearest the mean clock arrival as the port
budgets' reference pin when it is read. Every flow session read it before
any wire was estimated or annotated, so the flow chose ``_49108_/CLK``,
while sign-off, which reads its SPEF first, chose ``_52244_/CLK``. On the
routed wires the flow's choice is 19 ps early at SS. The inputs then read
19 ps better for setup and 16 ps worse for hold at FF than in sign-off, and
hold repair put five buffers on ``rsp_in_data[177]``, four of them in front
of its port buffer, all within 9 um of the pin. On sign-off's SPEF:

.. code-block:: text

    FF, hold:   51.85   slack (MET)
    SS, setup:  -0.0085 slack (VIOLATED)

The final database timed with the SDC read after the SPEF reproduces
sign-off, and read before it reproduces the flow's own report:

.. list-table::
   :header-rows: 1

   * - Final database, SPEF of the flow
     - Setup at SS
     - Hold at FF
   * - SDC before SPEF (flow as it was)
     - +0.1 ps
     - +1.2 ps
   * - SPEF before SDC (commit 4bf92aa)
     - -9.3 ps at ``_52446_/D``
     - +6.6 ps
   * - sign-off
     - -8.5 ps at ``_52446_/D``
     - +6.6 ps

Every stage now estimates or reads its wires before the SDC. The tree
stage run again added 8,331 hold buffers against 8,363 (1,427 on input
paths against 1,459), and read -9.3 ps of setup against -7.0. Run again
from the first run's tree database, global route left 1,558 hold buffers on the
input ports' paths to their first registers, against 1,907 (1,459 of them
from the tree stage).

Slew on the global routes
-------------------------

The 32 scan-enable pins over the limit belong to flops in the tag SRAMs'
pin channel, 45 um south of their driver ``wire1355`` (BUFx24, 33 pins),
which placement's repair made. Its route is 147 um long, 47 um of it on M2,
around the SRAM pins that fill the channel. Repair before routing saw the
placement estimate, and the ECO cannot mend it: the driver is the largest
buffer, and ``repair_design`` keeps the net, whose Steiner estimate is
short (523 ps before and after it on the routed wires).

The 16 data pins over the limit and the global route's worst endpoints are
the loads of ``wire18107``, which global-route repair put in on placement
estimates:

.. list-table::
   :header-rows: 1

   * - Pin
     - Placement
     - Global route
     - Extracted (sign-off, SS)
   * - ``_53091_/SE``
     - 222 ps
     - 709 ps
     - 491 ps
   * - ``_49977_/D``
     - 75 ps
     - 483 ps
     - 361 ps

After its repair, the global-route stage read 99 pins over their limit on
its own routes. It now repairs them on the global routes and routes the
changed nets again (commit 5bc5ba0): 99, then 2, then no pin over. The
channel flops' scan enable is then driven by a new buffer at the south
edge, east of the second tag SRAM, and its route around that SRAM is not
checked in detail.

.. list-table::
   :header-rows: 1

   * - Global route, from the same tree database
     - WNS
     - TNS
     - Hold
   * - run "Sub-bank, per-request standing"
     - -112.7 ps
     - -1,988.8 ps
     - -11.2 ps
   * - reference register only
     - -74.1 ps
     - -4,242.7 ps
     - -9.7 ps
   * - with the repair on the global routes
     - -51.3 ps
     - -2,714.9 ps
     - -12.6 ps

In both trials the worst paths start at ``rd_out[230]`` of the first tag
SRAM, whose net reads about 150 ps of wire up the channel. That net is the
same as in the first run, which did not list it, so its global route
differs. We have not traced why, nor what the trials' larger total slack
is made of.

M2 short
--------

The short sits on the pin ``A2`` of ``_33427_`` (OA33x2, MX). Its six
inputs stand 0.054 um apart on M1, and the A pins reach four of the row's
six free M2 tracks, the B pins three. In the routed database before the
ECO, three of the six tracks ran through the cell (``net5504``,
``net5717`` and ``clknet_3_3_0__25599_``). The ECO's hold buffer on
``_51394_/SI`` took up the net ``_02664_``, whose new route runs 1.08 um of
M2 across the cell on the track that ``A2`` had used (y = 70.623 um). ``A2``
was then reached on y = 70.659 um, under ``net5717``'s M2, and the router
left the short there. The rails take the seventh track, and no strap or
supply via stands within 2 um. Taking up the 106 signal nets within 1 um of the short
and routing them again left 38 violations after 11 iterations, where we
stopped it, so that was not kept.

Not run
-------

- Detailed routing, extraction and sign-off of the changed flow.
- The stage-margins check on it, since its global-route figure needs the
  routed result of the same run.
- The top level, which keeps its earlier global-route behaviour.
