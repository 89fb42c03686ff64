Home slice, first whole sign-off
================================

The routed top of run "Home slice, first detailed route", with its ECO,
final and GDS stages run again under the ECO stage's new net renaming, then
one whole ``signoff run`` (6 cores, 1 h 45 min, 1 h 45 min of it in drc).

Scan outputs
------------

The first sign-off found 16 loops and 16 nets with two drivers, all on the
partitions' scan outputs. In the final netlist::

   BUFx6f_ASAP7_75t_L channel_repeater_9561 (.A(scan_out[0]), .Y(channel_net_9561));
   BUFx2_ASAP7_75t_L output8456 (.A(channel_net_9560), .Y(\scan_out[0]8456 ));
   assign scan_out[0] = \scan_out[0]8456 ;

The channel repeaters had moved the port off the partition pin's net, which
kept the port's name, so the written netlist joined the port to the
partition pin behind the repeaters. The placement script now leaves the
port's name on the port's net, and the scan and ECO stages rename any net
that carries a port's name without the port (16 here). The same loops had
stopped gate simulation and the activity run, and every register that they
reached read as differing from the RTL.

.. list-table::
   :header-rows: 1

   * - Group
     - Before (partial run)
     - After
   * - structure
     - 16 loops, 16 double drivers
     - pass (18 constant outputs and 71 unread inputs now listed)
   * - equiv
     - 52 loops
     - pass
   * - rtl
     - 1,283 registers differ
     - pass
   * - gatesim
     - final netlist does not build
     - pass, synthesized and final
   * - power
     - does not build
     - pass, 552.6 mW
   * - crossings
     - 42 unlisted
     - pass (resets and scan inputs listed)

Gate simulation of the synthesized top had also stopped on the partition's
credit check in the first cycles. The sub-bank's checks now wait for a seen
reset (see the specification, "RTL freeze").

Static IR drop
--------------

::

   fail drop/VDD: 20.438 % (at most 2), 129 mV at u_subbank_6 (534.792, 329.4)
   fail drop/VSS: 19.721 % (at most 2), 124 mV at u_subbank_2 (534.6, 126.358)

The voltage file holds one node for each partition, on M1 at the centre of
its box, and each partition's 66.4 mW (its own run's power) is drawn there.
The top has no M1 over a partition, and the cells that drop most lie in the
channels and strips at the partitions' centre rows (0.585 V at x 435.5,
y 329.1 um, between the partitions of the second and third columns of the
north row). The partitions' current is taken from their M5 straps through
153 or 154 via stacks a net each in the layout, not from one point.

Two analyze_power_grid runs of the same database settle where the drop
comes from. With the M8 and M9 sheet resistance cut to a quarter, the worst
drop stays at 15.6% (98 mV), at the same nodes. With the partitions' power
set to zero, the top's own cells drop 1.98% (12.5 mV) at most. The drop is
therefore the partitions' current drawn at one point each. It is listed as
a fault of the command. No own check stands in yet.

Other groups
------------

- drc: 3 of 18 rules pass on 837 of the 4,183 windows. Among the misses are
  5,808 M3.S.6 and 1,090 M2.S.6 corner spacings, 836 M6.W.2 widths, and
  spacings on M6 and M7 at the router's violations.
- levels: the partition's sign-off was older than the checks' change.
- record: the run was not recorded.
- slack, electrical, clocks, lvs, routing and macros as in run "Home slice,
  first detailed route".
