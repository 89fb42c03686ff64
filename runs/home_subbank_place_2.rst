Sub-bank placement, lookup restructured
=======================================

The second run of ``home_subbank`` through synthesis, scan swap, floorplan,
power grid and global placement, after the lookup stage of ``sb_lookup``
was restructured. The flow scripts, constraints and settings are those of
the first run's commit, with ``TXN_ENTRIES`` at 16. Timing is at the slow
corner with placement parasitics, ideal clocks, 5% derates (10% on the
SRAMs) and 38 ps of setup uncertainty. No timing repair was run. The SRAM
delays come from the kit's typical-only models, so every slack here is an
estimate.

Cause
-----

The lookup cycle starts at the tag SRAM outputs (240 ps clock to output)
and ends at the data SRAM inputs and the tag write data. The old RTL
encoded the hit way in binary, used it to index the tag row for the hit
entry, and took the victim entry the same way. Every decision was made from
those muxed entries, and the data SRAM enables and the tag write way were
then decoded again from a binary way. A rerun of the unchanged RTL with the
committed scripts gave -93.9 ps rather than the first run's -147.4 ps, with
the same three groups failing:

- tag SRAM to data SRAM ``ce_in``, ``we_in`` and ``addr_in``, worst -93.9 ps
- tag SRAM to tag SRAM ``wd_in`` (the read-modify-write of the row), worst -90.4 ps
- tag SRAM to flops of the lookup stage (message headers, entry allocation,
  output space release), worst -57.9 ps

Fix
---

The RTL now decodes every way on its own and selects with one-hot vectors.
The pipeline, the latency and the order of every message are unchanged.

- Each way is compared with the request's tag and, in parallel, decoded as
  if it were the hit or the victim: data ready, invalidations, new shared
  state, written back, owner put and its owner's node number.
- The round-robin victim is registered in the issue cycle as a one-hot
  vector, zero when no allowed way is free. The first invalid way is
  found from the state bits alone.
- Each way's new tag entry is built from its own fields, and a way is
  written when the one-hot selection or an owner put picks it.
- ``sb_lookup`` drives an enable, a write and a row address for each way
  group. A group's row bits are encoded from its own four ways, so a
  request's data SRAM access no longer waits for the hit of the other
  group.

Register duplication and a stage of its own for the data SRAM inputs were
not needed. The partition's cycles are unchanged, so a read hit still
leaves the slice 9 cycles after it enters.

Worst paths after the fix::

   239.8 v u_lookup.g_tag[0].u_tag.u_macro/rd_out[118] (fakeram7_64x256)
   496.9 ^ _28695_/Y (NOR2x1_ASAP7_75t_L)
   814.1 v place4293/Y (BUFx5_ASAP7_75t_L)
  1044.6 v place3990/Y (BUFx6f_ASAP7_75t_L)
  1093.0 v u_data.g_group[0].g_quarter[3].u_data.u_macro/ce_in (fakeram_256x128)
    69.0   slack (MET)

  req_out_valid (output)                212.00  195.58   16.42 (MET)

The tag SRAM path now passes 11 logic cells and 6 buffers, where the
first run counted 27 levels. The worst slack of the stage is a port path: ``req_out_valid``
is formed from the output queue count and the credit flag, and has 212 ps
inside the partition. Next come ``way_mask`` into its edge register
(+21.5 ps) and ``rsp_out_data`` (+26.3 ps). The worst path between flops
is +38.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Old RTL, rerun
     - This run
   * - Cells after synthesis, all
     - 28,590
     - 28,547
     - 28,858
   * - Logic cells without buffers, inverters and ties
     - 25,109
     - 25,136
     - 25,415
   * - Flops
     - 6,619
     - 6,626
     - 6,633
   * - Cells after placement and ``repair_design``
     - 36,991
     - 35,839
     - 36,263
   * - Cell area after the scan swap (um2)
     - 4,590
     - not kept
     - 4,643
   * - Worst setup slack (ps)
     - -147.4
     - -93.9
     - +16.4
   * - Total negative slack (ps)
     - -33,592
     - -25,804
     - 0
   * - Tag SRAM to data SRAM (ps)
     - -147.4
     - -93.9
     - +69.0
   * - Tag SRAM to tag write data (ps)
     - not kept
     - -90.4
     - +70.5
   * - Tag SRAM to flops (ps)
     - not kept
     - -57.9
     - +73.2
   * - Worst hold slack (ps)
     - -7.5
     - -7.4
     - -7.5

Checks
------

- The partition's smoke testbench passes on Verilator and Icarus. It was
  extended with lines in ways 4 to 7 (fills, owner puts, read hits and a
  dirty victim in way 5) and with a check of the read-hit latency, 4
  edges from the partition input register to ``rsp_out_valid``.
- The old and new RTL give identical transcripts on the extended
  testbench, cycle for cycle, on both simulators.
- A mutant that takes the second group's victim row from the first group
  passes the old testbench and fails the extended one.
- ``verilator --lint-only -Wall`` reports only the unused scan ports and
  package parameters that the partition alone does not use.
- An early sign-off run on the placed database passed lock and placement
  (taps), with the verdict SIGNOFF PARTIAL.

Failed
------

The committed top-level testbench was built on the old and the new RTL. Both
fail its directed run with AXI4-Lite reset errors, a hit latency of 11
cycles and stale data to cores 20 and 29. The new RTL fails two more checks,
stale DataE and WbData of line ``001252206b`` in sub-bank 3, where one send
reads row ``0x80`` of the data SRAMs and the old RTL read ``0x81``. The old
RTL chose the way of a send operation from the tag row whenever the waiting
request's opcode decoded as a put, so the new RTL qualifies that check with
the response flag. The two extra failures remain, and their cause is not
found.

The figures above come from the committed flow scripts and the RTL before
that qualification. A last run with the final RTL picked up uncommitted
changes to the synthesis and grid scripts (flops split to bits and
legalized before clock gating), with 24,656 cells after synthesis. It
gave -96.3 ps and -135.8 ps in total, on ``ce_in`` of group 1, quarters 3
and 2 only::

   117.6 ^ _42284_/QN (SDFHx1_ASAP7_75t_L)
   425.7 v _25111_/Y (AND3x1_ASAP7_75t_L)
   994.1 v _37905_/Y (AO221x2_ASAP7_75t_L)
  1239.6 v place2896/Y (BUFx6f_ASAP7_75t_L)
  1258.3 v u_data.g_group[1].g_quarter[3].u_data.u_macro/ce_in (fakeram_256x128)
   -96.3   slack (VIOLATED)

That path starts at the lookup entry register, not at the tag SRAMs. It runs
through the entry read port of ``sb_txn`` and four buffers of about 60 ps
along the SRAM row. The next step is to read the entry's way in the issue
cycle and register the group enables once per SRAM pair.

Not run
-------

- Equivalence between the old and new netlists, and the top-level
  testbench.
- ``repair_timing``, hold repair, scan stitch, clock tree, routing and
  every fast-corner check.
- The partition abstracts were not rebuilt from this placement.
