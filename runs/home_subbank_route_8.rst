Sub-bank, wait order
====================

The partition built again, from synthesis to its views and a whole sign-off
run, with the RTL changes after release 1.0 (the wait buffer's replay order
and rounds of refused cores, see the specification, "RTL freeze") and a zero
minimum input delay on ``scan_in``, ``scan_en`` and ``test_mode``, at 10
threads. The run that counts is the seventh attempt. The flow of the last
three is that of commit 687ebef.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - RTL before the round timer's last change
     - stopped at global route when the RTL changed again
   * - 2
     - scan inputs at zero minimum delay in both modes
     - global route -3.2 ps setup after repair, on ``scan_in[1]`` through seven
       hold buffers to an SI pin in functional mode, -1.3 ps hold; stopped for
       the change below
   * - 3
     - functional mode drops every path from ``scan_in``, and the flow's hold
       repair keeps their hold check
     - global route -56.2 ps setup and -65.3 ps hold before repair, 2,372 hold
       buffers, -321.7 ps setup after; 2,076 router violations after 9
       iterations (stopped)
   * - 4
     - functional mode drops only setup from ``scan_in``
     - the same placement and tree as attempt 3, the same global route
       (stopped)
   * - 5
     - SRAM clock buffer beside the leaf instead of at the pin
     - hold -78.9 ps after global-route repair into the data SRAMs (stopped)
   * - 6
     - a tap buffer beside the leaf drives the wire to the SRAM's buffer
     - hold -8.6 ps before repair; setup -98.0 ps after repair (stopped)
   * - 7
     - constraints of attempt 2, tap buffer of attempt 6
     - this run

Attempts 3 and 4 placed the design differently from attempt 2, and their
tree had one net, ``clknet_3_2_0_clk_regs``, that drove both the west input
leaves and the buffers of two data SRAMs 112 um north. Those buffers are
added after the tree is balanced. At global route the wire delayed the
other leaves of that net by 43 ps at FF:

.. code-block:: text

  99.2   42.5   21.6  175.2 ^ clkbuf_3_2_0_clk_regs/Y (BUFx16f_ASAP7_75t_L)
        134.7   42.9  218.1 ^ clkbuf_leaf_40_clk_regs/A (BUFx16f_ASAP7_75t_L)

Moving the SRAM's buffer beside the leaf (attempt 5) put the SRAM's 25 fF
clock pin at the far end of the wire, 160 ps late at FF. The tap buffer
(attempt 6) keeps the wire off the balanced net and the SRAM's own buffer at
its pin. With the constraints of attempt 3 the placement still gave -98.0 ps
at global route, so attempt 7 went back to those of attempt 2, which time
``scan_in`` in functional mode with 1,000 ps outside as every other input.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run "Sub-bank, estimates from extraction"
     - This run
   * - placed setup, hold, cells
     - +10.7 ps, 32,128 cells
     - -0.0 ps, +22.6 ps, 33,587 cells
   * - after the tree
     - -0.9 ps, hold +5.1 ps
     - -5.0 ps, hold +3.1 ps, 43,167 cells
   * - global route, before and after repair
     - -104.5 ps before, -42.2 ps after, hold -12.4 ps
     - -134.8 ps before, -53.6 ps after (TNS -119), hold -0.2 ps
   * - detailed route
     - 0 violations in 20 iterations
     - 1 violation after 8 iterations, 1,190 s at 10 threads
   * - extracted, before the ECO
     - -57.2 ps, hold -11.3 ps
     - -90.5 ps, hold -2.3 ps
   * - after the ECO
     - +10.1 ps, hold +6.0 ps
     - +10.5 ps, hold +1.9 ps (208 Vt swaps, 384 cells changed, 819 nets
       routed again, 0 violations), 484 s

The worst path before the ECO is the same kind as in run "Sub-bank,
estimates from extraction": tag SRAM, tag compare, and an AO21x1 driving a
long wire into ``u_lookup.count_sharers_next[29]``:

.. code-block:: text

     1   32.3  422.7  157.8 1455.9 ^ _32847_/Y (AO21x1_ASAP7_75t_L)
               463.1   72.2 1528.1 ^ _45193_/D (SDFHx1_ASAP7_75t_L)
                             -90.5   slack (VIOLATED)

Stage times at 10 threads: synthesis 29 s, placement 160 s, tree 148 s,
global route 190 s, detailed route 1,190 s, ECO 484 s, final 48 s.

Sign-off
--------

The first whole run failed only its record check, because the RTL change
moved the recorded figures (25,848 cells from synthesis against 24,580,
cell area and wire length by about 3%). The figures were renewed with
``signoff run --record --only size,structure,routing`` and ``--only
placement``, and a second whole run on the same databases reads:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS home_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's sign-off configuration was then brought to the new
constraints (zero minimum delay budgeted at the scan and test inputs in
both modes) and its bench list to the top's (``waitorder`` in place of
``credits``, which runs inside ``resets``). On the same databases that run
passed every group but record, which lacked the ``waitorder`` figures; they
were recorded with ``--record --only bench`` and the whole run repeated
at ``-j 6``: SIGNOFF PASS, 29 groups, record 29 of 29 items, with the same
slacks. Its mutants run left two survivors,
both equivalent at the ports by our reading of the RTL: a constant bit of
the sharer field of a queued request flit (bit 7 of 82), which the top's
egress reads only to fan out an Inv, and a term of ``wait_ready`` that
matters only in a lookup cycle, in which nothing issues.

Setup is +0.3 ps at SS (``rsp_in_data[350]`` to ``_44715_/D``), hold
+4.7 ps at FF in both modes (``unb_in_data[14]`` to ``_44880_/D``), and the
worst slew is 0.3196 ns against 0.32 ns. The scan inputs, now at zero
minimum delay, are not among the worst hold paths in shift mode. Sign-off
took 25 min at ``-j 4`` beside the top's route.

``signoff run --release`` on the same databases (``-j 4``, 22 min, beside
the top's ECO) also reads SIGNOFF PASS with the same 29 groups and slacks:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS home_subbank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks on the same build:

- ``make vt-share``: 3.49% SLVT, pass.
- scan shift through the 4 chains of the final netlist: pass.
- ``make stage-margins``: fails. Placement moved -90.5 ps (margin 62), the
  tree -85.5 ps (margin 20) and global route -36.9 ps (margin 15) to the
  routed result at -90.5 ps.
- ``make rc-correlation``: fails. Total capacitance is within -1.03%, but 38
  of 235 endpoints differ by more than 15 ps (largest 58.2 ps at
  ``_45094_/D``).

A mistake during this run: ``make scan-shift`` was started at the default
``THREADS=8`` after the flow had run at 10. The stage runner found the
thread count changed in every stamp and rebuilt synthesis, scan,
floorplan, grid, placement, stitch and tree at 8 threads before it was
stopped in global route. Their summaries came out identical, and the routed,
ECO and final databases, which sign-off reads, were not touched. The scan
shift then ran on the final netlist directly. The stamps of the early stages
now name 8 threads, so the next ``make`` at 10 threads runs them again.
