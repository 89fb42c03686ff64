Sub-bank placement, first run
=============================

The first run of ``home_subbank`` from the RTL of 23 December through
synthesis, scan swap, floorplan, power grid and global placement, with
``TXN_ENTRIES`` at 16. Timing is at the slow corner with placement
parasitics, ideal clocks, 5% derates (10% on the SRAMs) and 38 ps of setup
uncertainty. No timing repair was run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, all
     - 28,590
   * - Logic cells without buffers, inverters and ties
     - 25,109
   * - Flops (all swapped to ``SDFHx1``)
     - 6,619
   * - Clock gates
     - 16
   * - Cell area after the scan swap
     - 4,590 um2
   * - Core
     - 190.08 um square, 52.4% at floorplan
   * - Cells after placement and ``repair_design``
     - 36,991 with taps and end caps (2,049 buffers added)
   * - Worst setup slack, functional mode
     - -147.4 ps (goal -62 ps)
   * - Total negative slack
     - -33,592 ps
   * - Worst hold slack (no hold repair yet)
     - -7.5 ps

First timing read
-----------------

The first report, with the scan controls left free, showed -1,488 ps from
``scan_en`` through the buffer tree that ``repair_design`` built to all 6,619
scan enables. Those paths do not exist in functional mode. The stage now
frees the scan controls for repair and holds them low again before it
reports timing.

Worst path
----------

The worst paths start at the first tag SRAM's output and end at the enable
and address of the data SRAMs, in one cycle::

   239.8 v u_lookup.g_tag[0].u_tag.u_macro/rd_out[237] (fakeram7_64x256)
   444.8 v _28546_/Y (AND4x1_ASAP7_75t_L)
   864.9 v _36961_/Y (OR5x1_ASAP7_75t_L)
  1213.7 ^ _46786_/Y (AND2x2_ASAP7_75t_L)
  1309.4 ^ u_data.g_group[1].g_quarter[2].u_data.u_macro/ce_in (fakeram_256x128)
  1162.0   data required time
  -147.4   slack (VIOLATED)

The tag SRAM takes 240 ps to its output, then 27 levels of compare,
hit-way, reduction and enable logic lead to all eight data SRAM enables.
Seven of the eight ``ce_in`` pins, and ``we_in`` and ``addr_in``, fail by 78
to 147 ps. The next group (about -80 ps) ends at flops fed from register
``_50998_``.

What follows
------------

- The RTL must shorten the lookup cycle from the tag SRAM output to the data
  SRAM enable, for example by registering the hit way and moving the data
  access to the next cycle, or by enabling both way groups and selecting
  after the read.
- ``repair_timing`` and SLVT swaps have not been tried, so the stage's
  figure is before repair.
- ``repair_design`` built a chain of more than 32 buffers on ``scan_en``.
  The scan enable needs its own tree before the scan stitch.
- Not run: scan stitch, clock tree, routing, IR drop and every fast-corner
  check.
