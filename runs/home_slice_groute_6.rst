Home slice, reset stages placed
===============================

A top run at 6 threads with the RTL of commit d18219d and the flow of
commit 4d754cf, on the partition views of run "Sub-bank, estimates from
extraction" (after its ECO). Two flow changes since run "Home slice, reset
copies":

- the placement script puts each strip's reset stage in the middle of its
  strip (the west one had been held at the strip's north end);
- repair stages leave hold from clk into lite_clk to sign-off, since a
  session with both corners gives lite_clk the slow latency at FF.

The event registers without reset (commit a9c308f) came after this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run "Home slice, reset copies"
     - This run
   * - placed setup
     - -164.2 ps
     - -139.7 ps (the same request event register)
   * - after the tree
     - -11.7 ps (clk), -65.0 ps (lite_clk), hold -225.9 ps
     - +17.6 ps, hold +9.5 ps
   * - overflow at the first global route
     - 672 (607 on M6)
     - 515
   * - global route, before and after repair
     - -199.4 ps, -103.7 ps (47 endpoints), hold -229.5 ps
     - -160.5 ps (25 endpoints), -189.2 ps (17 endpoints, TNS -650 ps),
       hold -1.9 ps
   * - cells after global-route repair, taps apart
     - 
     - 76,708, of them 10,325 hold buffers and 13,724 channel repeaters

After the tree the top meets setup and hold for the first time. At global
route the worst paths all end in synchronous reset gates that the placer
put beside the gate's other input rather than beside the flop. The worst:

.. code-block:: text

    992.0 v u_clock_reset.u_core_west/QN          west strip, (17.6, 231.1) um
   1554.2 v _45783_/Y (AND2x6_ASAP7_75t_L)        channel, (429.8, 172.0) um
   2187.9 v wire6687/Y (BUFx24_ASAP7_75t_L)
   2238.5 v _58441_/D (SDFHx1_ASAP7_75t_L)        west strip, (14.9, 459.5) um
                                -189.2   slack (VIOLATED)

The reset goes 410 um east to the gate and comes back to a flop at the
strip's north end. The repair after global route made this path 29 ps
worse while it took TNS from -1,242 to -650 ps. Keeping those gates in the
strips, or registering the partitions' credit returns without a reset like
the event registers, is the next change.

The run was taken on into the detailed router at 8 threads, with 515
overflows left by the global route. Its first iteration ended with 33,031
violations after 33.6 minutes, and the run was stopped in the second
iteration at the end of the session. No routed figure of this run exists.
