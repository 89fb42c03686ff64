Home slice specification
========================

The home slice is the directory-based MESI home for one core tile of a 32-core
server processor.
It holds 256 KB of last-level cache in eight identical 32 KB sub-banks and keeps the
directory for every line it caches.
The top level queues the mesh's request, response and unblock networks, steers
requests to the sub-banks, arbitrates egress, fans out invalidations and holds the
AXI4-Lite registers.
It is built on ASAP7 at 800 MHz at SS, 0.63 V, 100 C.

What is seen at the ports and registers, including the protocol, is specified in
"Home slice interface". This document describes how the slice is built.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - ``home_slice``
     -
     - top level
   * - ``clock_reset``
     - ``u_clock_reset``
     - ``lite_clk`` divider, ``lite_phase``, reset synchronizers, scan clock bypass
   * - ``ingress``
     - ``u_ingress``
     - input queues with credit return, sub-bank steering and hash, broadcast registers
   * - ``egress``
     - ``u_egress``
     - landing registers, round-robin arbiters, invalidation fan-out, output
       registers and credit counters
   * - ``lite_regs``
     - ``u_lite_regs``
     - AXI4-Lite slave, way mask, hash select, event counters
   * - ``home_subbank``
     - ``u_subbank_0`` to ``u_subbank_7``
     - hardened partition
   * - ``sb_inq``
     - ``u_inq``
     - input queues, wait buffer, issue arbitration
   * - ``sb_lookup``
     - ``u_lookup``
     - same-line check, tag read and compare, victim choice, state update
   * - ``sb_txn``
     - ``u_txn``
     - transaction entries, acknowledgment counters, unblock match
   * - ``sb_data``
     - ``u_data``
     - data SRAMs, line read and write
   * - ``sb_outq``
     - ``u_outq``
     - output queues with reservation, credits to the top

Every SRAM, clock gate and synchronizer is behind a wrapper: ``ram_256x128``,
``ram_64x256``, ``clock_gate`` and ``reset_sync``.
The SRAM models are our own, because the kit's 64x256 model is an empty stub and
its 256x128 model ORs each write into the old row.

Sub-bank partition
------------------

Ports
~~~~~

The partitions are identical and know neither their index nor the hash mode.
The ingress sends them set and tag, and the egress rebuilds line addresses and HIDs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and synchronized core reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``way_mask``
     - in
     - 8
     - ways that a miss may allocate
   * - ``req_in_valid``, ``req_in_data``
     - in
     - 1, 45
     - ``{opcode[3:0], node[5:0], tag[28:0], set[5:0]}``
   * - ``req_in_credit``
     - out
     - 1
     - request queue credit
   * - ``rsp_in_valid``, ``rsp_in_data``
     - in
     - 1, 562
     - ``{opcode[3:0], node[5:0], entry[4:0], tag[28:0], set[5:0], line[511:0]}``
   * - ``rsp_in_credit``
     - out
     - 1
     - response queue credit
   * - ``unb_in_valid``, ``unb_in_data``
     - in
     - 1, 15
     - ``{opcode[3:0], node[5:0], entry[4:0]}``
   * - ``unb_in_credit``
     - out
     - 1
     - unblock queue credit
   * - ``req_out_valid``, ``req_out_data``
     - out
     - 1, 82
     - ``{opcode[3:0], node[5:0], entry[4:0], tag[28:0], set[5:0], sharers[31:0]}``
   * - ``req_out_credit``
     - in
     - 1
     - landing register credit
   * - ``rsp_out_valid``, ``rsp_out_data``
     - out
     - 1, 562
     - ``{opcode[3:0], node[5:0], entry[4:0], tag[28:0], set[5:0], line[511:0]}``
   * - ``rsp_out_credit``
     - in
     - 1
     - landing register credit
   * - ``evt_hit``, ``evt_miss``
     - out
     - 1, 1
     - one-cycle pulse per GetS or GetM lookup that hit or missed

Opcodes are those of the interface. An Inv on ``req_out`` carries the sharers to
invalidate, and the egress sends one flit to each. ``node`` is unused on an Inv and
is 32 on MemRead and WbData.
The partition's input queues hold 4 requests and 2 responses, and it returns that
many credits after its tag clearing.
An unblock is applied to its entry in the cycle after it arrives and needs no queue,
but the partition still returns 4 unblock credits so that the top can send one every
cycle.
The egress returns one credit per network after reset, for its one-entry landing
registers.

Storage
~~~~~~~

- Data: eight ``fakeram_256x128``. Ways 0 to 3 are in SRAMs 0 to 3 and ways 4 to 7 in
  SRAMs 4 to 7. A line is four 128-bit quarters across the four SRAMs of its group,
  quarter q (``line[128q+127:128q]``) in the group's SRAM q, at row
  ``{set, way[1:0]}``. One access reads or writes a whole line.
- Tags: two ``fakeram7_64x256``, row = set, ways 0 to 3 in the first and 4 to 7 in the
  second, way w in bits ``64(w mod 4)+63`` to ``64(w mod 4)``.

Tag entry, 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:35
     - tag
   * - 34:33
     - state: 0 I, 1 V, 2 S, 3 O
   * - 32
     - dirty
   * - 31:0
     - sharers, or the owner's bit in state O

A line that enters state O is written with dirty set, because its owner may modify
it without telling the home.

Pipeline
~~~~~~~~

Every operation takes a slot of two cycles at the tag port: the issue cycle reads the
tag row, and the next cycle writes it back.
A new operation can therefore issue every other cycle.
All data SRAM accesses take place in the second cycle of a slot, so slots never
contend for the data SRAMs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice cycle
     - Work
   * - input
     - 2
     - input registers at the partition's west edge, which write the queues or bypass
       them when they are empty
   * - issue
     - 3
     - arbitration, same-line check, reservation of output space, tag SRAM read
   * - lookup
     - 4
     - tag compare, hit way, victim choice, new tag row written, entry allocated or
       updated, data SRAM read or write
   * - read
     - 5
     - data SRAM output into the line register
   * - output
     - 6
     - header merged with the line into the output queue
   * - port
     - 7
     - output queue head on the partition's east edge

Issue arbitration takes, in order: a response, a ready send operation, the oldest
ready replay from the wait buffer, and a new request.
Requests bypass their queue when it is empty. Responses do not, because the queue
head holds the line until the data SRAM write of its lookup cycle, so a response
issues one cycle after its input register.
Request flits enter the request output queue one cycle ahead of the response
flits of the same operation.
Unblocks do not take a slot. Each cycle the head of the unblock queue updates its
transaction entry directly.

Same-line check
~~~~~~~~~~~~~~~

In the issue cycle a request's set and tag are compared with the line and the victim
of every open transaction entry.
Because slots are two cycles long, the operation ahead of it has already allocated or
updated its entry, and has already written its tag row, when the next one issues.
No other in-flight stage can hold a different state for the line.
A request that matches is moved to the wait buffer with a mask of the entries that
block it, and is replayed once none of them is open.
A move to the wait buffer uses no tag slot. A replay keeps its slot and its age
through its lookup cycle, and frees the slot only if it is not parked again.
A request is taken from its queue only when every outcome of its check has room:
an entry and output space if it is free, a wait buffer slot if it is blocked.
A miss in the lookup cycle that finds no way that the mask allows and no entry
blocks is moved to the wait buffer with a mask of the set's open entries, a replay
back into its own slot.

A response (PutM or PutE) is compared with the same lines and also with the owner
that each recall waits for. RecallData and MemData carry their entry number and need
no check.

Transaction entries
~~~~~~~~~~~~~~~~~~~

``TXN_ENTRIES`` entries (16) each record:

- the line's set, tag and way, and the requester;
- the victim's tag, whether it is blocked and whether it waits for memory's MemWrAck;
- the number of outstanding InvAcks (up to 32);
- the recall: the core it waits for, and whether RecallAbsent and the eviction have
  arrived;
- whether it waits for MemData, for the requester's Unblock, and which send
  operation it needs next (data to the requester, or WbData with MemRead).

An entry asks for a send operation when its data is in the data SRAM and every
acknowledgment that must come first has arrived. Data to the requester also waits
for the InvAcks of the victim.
PutM, RecallData and MemData are written at the entry's set and way.
It closes when nothing is outstanding.

Output reservation
~~~~~~~~~~~~~~~~~~

A request reserves one response slot and two request slots when it issues, which
covers its worst case (WbData, Inv and MemRead for a miss that evicts a dirty shared
line, or Retry).
The lookup cycle releases what the request does not use.
A send operation reserves exactly what it sends.
A GetM that must wait for InvAcks or a recall does not read the data SRAMs in its
lookup cycle. Its data is read by the send operation that follows the last answer,
so read hits behind it are not held up in the output queue.
Responses reserve nothing.
A transaction that waits therefore holds no output space.

The response output queue holds 3 flits and the request output queue 4.
A request that cannot reserve its space or a free entry for 16 cycles is answered
with Retry, which needs one response slot. One timer serves whichever request is
next, replay or new, and restarts whenever a request-side operation issues. The wait buffer holds 4 requests. A
request that must wait when it has no place is answered with Retry.

The places that free up are then kept for refused requests in rounds. A table of
32 records holds refused requests by core and line (40 bits each), with a bit that
puts each in the current or the next round. A request refused for lack of a place
that matches no record takes the lowest free record, in the current round if none
is open and in the next round otherwise. With no record free, it is refused
without one. A record ends only when its own request is parked or served (looked
up and not answered with Retry), so the order of a core's requests and the Retries
of the sub-bank do not move it. While a round is open, only a request that matches
a record of the current round takes a place that frees up. Once the current round
has no record left, the next round becomes the current one in the same cycle.

A 6-bit count of refusals for lack of a place made while a place was free is kept
for the current round. It restarts when a request of the round takes a place, is
served, or comes back and is answered with Retry of either kind, when no round is
open and at a give-up. A round that becomes current does so at the service or
give-up of the last record of the one before, so its count starts at zero. At the
64th counted refusal the round's records are cleared. Between two returns of a request of the current round,
every counted refusal sends a Retry to another request ahead of its next answer,
because a sub-bank's responses pass through its response queue and its one-entry
landing register in order. The interface therefore states the condition as a count
of Retries at the east port.

Issue never falls in the lookup cycle of the operation ahead, so at most one
request is parked or refused in a cycle, and one comparison of the new request at
issue, or of the request at lookup, against all 32 records serves both stages.
The table adds 1,344 registers to the sub-bank. The partition's cell area at
floorplan is then 5,008 um2, for a utilization of 0.548 of the core that the
outline fixed at RTL freeze (run "Sub-bank, request records").

Victim choice
~~~~~~~~~~~~~

A miss takes the lowest-numbered invalid way that the way mask allows.
Otherwise it takes the first allowed way that no open entry holds, starting at a
round-robin pointer of the sub-bank, which moves past the way it chooses only when
this round-robin choice is used.
The partition registers ``way_mask`` at its edge.

Reset
~~~~~

After the core reset every sub-bank writes zero into all 64 rows of both tag SRAMs,
one row per cycle, and then returns its input credits.

The data SRAMs are not cleared and keep their rows through a core reset.
No row is read before it is written again, because every way starts invalid
and becomes valid only through a miss, whose entry holds the line until the
fill has written the whole row.

Top level
---------

Ingress
~~~~~~~

Each network has an input register at the west edge, which holds the flit already
decoded and steered, and a queue (8 requests,
4 responses, 8 unblocks) whose entries are returned as credits.
The head of each queue goes to its sub-bank: a request by its address and the hash
select in use, RecallData, MemData and the unblocks by the sub-bank field of the HID,
PutM and PutE by address.
Each of the two partition rows has one broadcast register per network, which drives
the four partitions of the row with a valid bit each.
The ingress holds the partitions' credits (4, 2 and 4 each) and sends a flit only to
a sub-bank with a credit.
It drops flits with unknown opcodes and returns their credits.

Egress
~~~~~~

Each sub-bank has a one-entry landing register per network, whose credit returns to
the sub-bank when it empties. The first credits go out once the ingress shows that
every partition has returned its own credits; the egress takes that signal through a
register of its own, because it comes from the west strip.
A round-robin arbiter takes one response a cycle into the ``rsp_out`` register, and
another takes one request landing register at a time into ``req_out``.
An Inv is sent as one flit to each core in its sharer vector, in ascending order, one
a cycle.
The egress rebuilds line addresses from tag, set and sub-bank index and the hash
select in use, and HIDs from sub-bank index and entry.
It sends a flit only while it holds a credit from the mesh stop.

AXI4-Lite registers
~~~~~~~~~~~~~~~~~~~

``lite_regs`` holds ``WAY_MASK`` and ``HASH_SELECT`` on ``lite_clk``, reset by
``lite_rst_n`` alone, and the event counters on ``clk``.
Because ``lite_clk`` is ``clk`` gated by a phase register, the two domains are
synchronous and the core domain samples lite-domain registers directly.
The way mask is registered once in the core domain and sent to every sub-bank.

Clocks, resets and test
-----------------------

``lite_clk`` is ``clk`` gated by a phase register through the clock gate wrapper.
The phase register toggles every cycle and is held low during the core reset, so
``lite_clk`` stops and restarts in a known phase. ``lite_phase`` is a register that
holds the phase.

The core reset synchronizer has two stages on ``clk``. Each partition registers its
reset once more at its edge, and each strip takes it from a third stage of its own
(``u_core_west``, ``u_core_east``), so the strips and the partitions leave reset on
the same edge, one cycle after the synchronizer.
The lite domain has two synchronizers on ``lite_clk``:

- the bus reset, cleared asynchronously by either reset, which resets the AXI4-Lite
  state machines and the output gate;
- the configuration reset, cleared by ``lite_rst_n`` alone, which resets ``WAY_MASK``
  and ``HASH_SELECT``.

Both release on the second ``lite_clk`` edge after their reset ends or the clock
restarts.
The AXI4-Lite ready and valid outputs are gated by a flop that either reset clears
asynchronously, so they fall at once even with ``lite_clk`` stopped. The gate flop
samples the released bus reset, so the outputs return on the third ``lite_clk`` edge.
Inside, the channels take their handshakes and register loads from ``bus_open``,
which rises on the same edge as the gate opens but falls only on a ``lite_clk``
edge. ``config_open`` follows the configuration reset in the same way. An asserted
reset therefore never reaches the enable of a register that it does not clear, and
``make reset-reach`` checks this on the RTL.

``HASH_ACTIVE`` is copied from ``HASH_SELECT`` in the core domain once after each
core reset, in the first ``clk`` cycle in which ``config_open`` is high and at least
one ``lite_clk`` edge has passed since the core reset ended.
No AXI4-Lite write can be accepted before that cycle, because the bus reset releases
no earlier than the configuration reset.
The ingress returns its first credits only after the copy and after every sub-bank
has cleared its tags. The ingress and the egress each work from a register of their
own that follows ``HASH_ACTIVE`` one cycle later, because one register cannot stand
beside both strips.

Only the reset synchronizers, the strips' reset stages and the output gate flop use asynchronous reset flops
(``DFFASRHQNx1``), and they stay out of the scan chains. Every other flop has a
synchronous reset or none.
In shift mode (``test_mode`` high) the clock gate is held open, so every flop shifts
on ``clk`` at 100 MHz.
Each partition has four scan chains and the top four more, each on its own
``scan_in`` and ``scan_out`` pair. The RTL declares the scan ports and ties the
outputs low; the flow swaps flops to ``SDFHx*`` and stitches the chains.

Latency and throughput
----------------------

A read hit with no invalidation, from the cycle its flit is valid on the west port
(cycle 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 0
     - port to ingress input register
     - west strip
   * - 1
     - queue head, hash, broadcast register
     - west strip
   * - 2
     - partition input register
     - channels
   * - 3
     - issue
     - partition
   * - 4
     - lookup
     - partition
   * - 5
     - data read into the line register
     - partition
   * - 6
     - output queue
     - partition east edge
   * - 7
     - landing register
     - over the partitions
   * - 8
     - arbitration and output register
     - east strip
   * - 9
     - ``rsp_out_valid`` on the east port
     -

Nine cycles meet the limit of ten. The spare cycle is kept for timing closure.

Eight sub-banks at one slot every other cycle give four lookups a cycle against the
one needed at one request per cycle. The 51.2 GB/s and 800 requests per us hold for
read hits to distinct lines that visit the eight sub-banks in turn. Requests to one
line are served one at a time, so a stream that reads a line again while its
transaction is open gets less.
Each read hit holds an entry from issue until its Unblock. At one request in eight
cycles per sub-bank and an Unblock within 40 cycles of issue, a sub-bank holds about
five entries open, so eight entries carry the rate and sixteen leave room for misses.

RTL freeze
----------

The RTL is frozen at the commit that changed the egress arbiter (60eab38).
That change came from a report: the request arbiter loop was the top's worst
placed path (run "Home slice placement, channel repeaters"). Any later RTL
change needs such a reason, from a report, a row of the review table or a
failing test.

At freeze the partition is 192.24 um square and the top 881.28 x 462.24 um
(see "Floorplan"). Two items stay in the RTL as they are, with their
reasons listed for sign-off: the partition drives ``req_out_data[81]`` (bit 3
of the opcode of every request it sends) from a constant, and it does not
read the node field of an unblock (``unb_in_data[10:5]``).

One change was made after freeze, from a failing test. Gate simulation of
the top starts every register at a random value, and the sub-bank's checks
fired on the first clock edges, before the partition's reset register had
taken its value (every test on the synthesized top, run "Home slice, first
detailed route"). The checks in ``sb_inq``, ``sb_outq`` and ``sb_txn`` now
wait until the reset has been seen once. They are not synthesized, so the
netlists are unchanged.

A second change was made after freeze, from a report. The top's worst setup
path (-290.8 ps, run "Home slice, select trees") ran from the core reset
synchronizer in the north band to a reset gate in the west strip, which
merged the reset with ``ready``, and from there across the whole slice to
the egress start-up registers in the east strip. ``ready`` crossed the
slice's width in the same cycle as its use, against the rule that every
crossing has a cycle of its own. The egress now registers ``ready`` once
(``ready_east``, without a reset, so that no reset gate is shared with the
west strip) and starts from that copy. The landing registers return their
first credits one cycle later. Nothing changes at the ports.

A third change followed from the next global route (run "Home slice, short
via stacks", -195.8 ps). ``HASH_ACTIVE`` feeds the steering in the west
strip and the address rebuild in the east strip, so it was held in neither
and placed in a channel between them, and its wires to the west strip's
clock gates took 0.4 ns. The ingress and the egress now each use a
registered copy of it. The copies follow ``HASH_ACTIVE`` one cycle later,
long before the first credit after a core reset, so nothing changes at the
ports.

Two more changes followed from the clean sign-off run (run "Home slice,
clean checkout" and run "Sub-bank, channel blockages").

- The top's worst setup path (-225.9 ps) ran from a partition's
  ``req_out_valid`` over three channel repeaters into an OR3x4 with 21 loads,
  because each east landing register loaded on its incoming valid, which
  thus selected every bit of the register. A landing register now loads
  whenever it is empty and holds while it is full, so the incoming valid
  drives only its own flop. A partition sends only on a credit, so a flit
  never arrives at a full register, and a check in the egress says so.
  Nothing changes at the ports.
- The partition's worst setup path (-30.4 ps) ran from ``way_mask`` through
  the zero decode into ``way_allowed``, the only input that was not
  registered as it arrived. The mask is now registered at the edge and
  decoded a cycle later. A written mask reaches the lookups one cycle later,
  still within the 8 cycles that the interface allows.
- The top's worst setup path at global route (-360.6 ps, run "Home slice,
  strip repeaters") ran from the core reset synchronizer in the north band
  across the slice to the ingress and egress, through 1.3 ns of buffers,
  once the designed clock tree had balanced the north band with the strips.
  The synchronizer's second stage now has two more copies,
  ``u_core_west`` and ``u_core_east``, fed from its first stage and placed
  beside the strips, which take their reset from them. The copies release on
  the same edge as the original, so nothing changes at the ports or in the
  reset lengths.
- At placement the worst path (-164.2 ps, run "Home slice, reset copies")
  then ran from the core reset synchronizer to the register of the request
  event, which stands between the ingress and the event counters. The four
  event registers no longer have a reset. Their sources are cleared within
  a cycle of the core reset, and the counters stay cleared for the whole
  reset, so nothing changes at the ports.

Two more changes followed from the global route of run "Home slice, reset
stages placed" (-189.2 ps after repair).

- The partitions' credit returns landed in the ingress through synchronous
  reset gates. The placer put each gate beside its partition pin, so the
  reset ran from the west strip's reset stage to a channel and back, 1.1 ns
  for the landing register of ``sb_rsp_in_credit[2]``. These landing
  registers have no reset now. A partition returns no credit while it is in
  reset, and the credit counters stay cleared for the whole reset, so nothing
  changes at the ports.
- The response queue's send decision ran from the queue pointers through
  the opcode decode, the hash fold and the credit select into the credit
  counters and the clock gates of the broadcast registers (-98.5 ps). The
  ingress now decodes and steers each flit before its input register, which
  holds the converted entry, and a row's broadcast data register takes the
  queue head whenever the head is valid. A partition reads that register
  only in the cycle after a send, so nothing changes at the ports or in the
  latency.

One more change followed from sign-off's crossings check on run "Home
slice, deciding registers together". The strips' reset stages were second
stages fed from the synchronizer's first stage, which may feed nothing but
its own second stage. They are now third stages fed from the second, so the
strips leave reset one cycle after the synchronizer, on the same edge as the
partitions, which register the reset once more at their edge. The slice
therefore counts output credits from the third rising edge of ``clk`` after
``rst_n`` rises instead of the second (see "Home slice interface", Credit flow control). Reset
assertion is unchanged.

Two more changes followed from failing checks after release 1.0.

- Waiting requests could starve. The wait buffer replayed its lowest-numbered
  ready slot, and a new request took the lowest free slot, so a request that
  was parked again after its replay lost its turn to later ones for as long
  as they kept coming. A request refused for a full buffer could likewise be
  refused at every arrival while later requests took the places that freed
  up. The bench's ``waitorder`` test failed on both. The sub-bank now
  replays the oldest ready request, keeps a replay's slot and age through its
  lookup, and keeps freed places for refused requests in rounds (see
  "Pipeline", "Same-line check" and "Output reservation" above, and "Home
  slice interface", Retry).
- A core reset could leave ``WAY_MASK`` with bits of both the old and a newly
  written value. The write's apply enable included ``bus_rst_n``, which falls
  at once when ``rst_n`` is asserted, and so could fall inside the setup
  window of the edge that loads the mask. The AXI4-Lite channels and the
  ``HASH_ACTIVE`` copy used ``bus_block`` and ``config_rst_n`` in the same
  way. They now take them from ``bus_open`` and ``config_open`` (see
  "Clocks, resets and test" above). ``make reset-reach`` failed on ten registers
  of ``lite_regs`` before the change and passes after it. A two-state
  simulation cannot show this fault.

Two more changes followed from failing tests after release 1.1. The rounds
recorded cores only, and a core left its round when any request of its own
was parked or served, so a GetM refused for a full wait buffer was refused
without bound while its core's reads of other lines were served (the
``waitorder`` cases blocked line and no way found). A core then stood for one
refused request at a time, and a GetM refused while a read of its own core
stood got nothing, so reads sent again sooner kept it from ever taking a place
(design review W7, the ``waitorder`` case own reads). Each refused request now
has a record of its own, by core and line, in a table of 32 (see "Output
reservation" above and "Home slice interface", Retry). The rounds are given up
after 64 refusals with a place free, not after 64 free cycles.
