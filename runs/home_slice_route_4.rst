Home slice, deciding registers together
=======================================

The global route of run "Home slice, reset stages placed" read -160.5 ps
before repair and -189.2 ps after it, with two causes in the west strip:

- The partitions' credit returns landed through synchronous reset gates,
  which the placer put beside the partition pins. The reset of
  ``sb_rsp_in_credit[2]`` ran from the strip's reset stage at (17.6, 231.1)
  to an AND2 at (429.8, 172.0) and back to its flop at (14.9, 459.5):

  .. code-block:: text

     1518.4 v wire10702/Y (BUFx6f_ASAP7_75t_L)
     1554.2 v _45783_/Y (AND2x6_ASAP7_75t_L)
     ...
     2187.9 v wire6687/Y (BUFx24_ASAP7_75t_L)
     2238.5 v _58441_/D (SDFHx1_ASAP7_75t_L)     -189.18 (VIOLATED)

- The response queue's send decision (pointer compare, head select, opcode
  decode, hash fold, credit select) fed the credit counters and the clock
  gates of the broadcast registers (-98.5 ps at ``_58447_``). The placement
  script spread every ingress register other than the input and broadcast
  registers evenly over the strip's height, so the decision's gates stood
  at y = 59, 366, 96, 75, 258, 100, 328 and 416 um along one path.

Changes
-------

- RTL (commit 48d3dab, listed under "RTL freeze" in the specification):
  the credit landing registers have no reset, each flit is decoded and
  steered before the ingress input register, and a row's broadcast data
  register loads the queue head whenever the head is valid, so its clock
  gates no longer wait for the credit decision. Bench 12 of 12, the
  four-state check, and sign-off's lock, design, bench, coverage and
  mutants groups pass (29 of 30 and 20 of 20 in control, the survivor the
  equivalent one of "Mutants, a second draw").
- Placement (commit a7ef26b): the 214 ingress registers that take the
  strip's reset or steer them stand together in the middle of the strip,
  three to a row.

The run used the partition views of run "Sub-bank, estimates from
extraction" up to global route and those of run "Sub-bank, ECO slew check"
from the detailed route on (sub-picosecond differences, identical LEF). It
ran at 10 threads in a build folder of its own.

Up to global route
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - "Home slice, reset stages placed"
     - This run
   * - Setup placed (ps)
     - -139.7
     - +4.4
   * - Setup and hold after the tree (ps)
     - +17.6, +9.5
     - +19.2, +8.2
   * - Setup before global-route repair (ps)
     - -160.5 (TNS -1,242)
     - -98.5 (TNS -515)
   * - Setup and hold after global-route repair (ps)
     - -189.2 (TNS -650), -1.9
     - -21.2 (TNS -24), +9.1
   * - Overflow at the first global route
     - 515
     - 486 (427 on M6)

After repair one path is left, the core reset from the synchronizer in the
middle of the north band to ``u_subbank_0/rst_n``, through 20 buffers
(-21.2 ps). Before repair the input paths of the request network
(``req_in_data[37]`` to the steering register, -58.2 ps) showed the cost of
the hash fold in the input cycle, and repair met them.
