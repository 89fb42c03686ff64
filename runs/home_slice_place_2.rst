Home slice placement, strips held
=================================

The second run of ``home_slice`` through placement, in the stage runner, on
partition views written from the partition's clock-tree stage
(``ABSTRACT_SOURCE=cts``, run "Sub-bank route, first run"). The level's own
placement file (``flow/home_slice/place.tcl``) places the egress registers and
clock gates in the east strip and the ingress registers in the west strip
before global placement, holds them there through it, and releases them for
repair and legalization::

   place: egress of 626 output, 5152 landing and 50 control registers and 26 clock gates held in the east strip
   place: ingress of 651 input, 1276 broadcast and 2949 other registers and 31 clock gates held in the west strip
   place: 10761 strip cells released
   [INFO RSZ-0038] Inserted 35533 buffers in 13271 nets.
   place: worst setup slack -5181.7599307498385 ps, total -1929355.2290732716 ps, worst hold -7.362799635534596 ps

The run used the placement file as it stood when it started. That file was
changed further afterwards, and the later version has not been run in the
stage runner.

Worst paths
-----------

Of 201 failing endpoints among the 200 worst reported, 64 are scan paths that
pass through the top from ``scan_in`` ports to partition ``scan_in`` pins and
back out. The top's functional SDC gives the scan ports 5 ns of outside delay
at the 1.25 ns period, so these paths fail by construction, although the
functional mode holds ``scan_en`` low. The partition views still carry a
setup arc on ``scan_in``. Without them the worst slack is -2,240.5 ps::

   _40753_/D (SDFHx1_ASAP7_75t_L)       1189.11 3429.61 -2240.50 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Instances, partitions included
     - 79,701
     - 105,249
   * - Worst setup slack (ps)
     - -2,707.8
     - -5,181.8 (-2,240.5 without the scan pass-through)
   * - Total negative slack (ps)
     - -1,306,939
     - -1,929,355
   * - Worst hold slack (ps)
     - -7.5
     - -7.4

Detailed legalization took about 80 minutes for the 35,533 repeaters with a
search of 110 um. The clock-tree stage was running when this record was
written. Not run: routing, IR drop, the fast corner for the top.

What follows
------------

- Find why the held strips still leave 2.2 ns paths. Their endpoints are not
  yet traced.
- Time the scan pass-through in shift mode only: the partition views need no
  functional arc on ``scan_in``, or the top's functional SDC must bound those
  ports by the shift budget.
