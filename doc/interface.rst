Home slice interface
====================

The home slice connects to its tile's mesh stop on three networks, to the tile's
configuration bus over AXI4-Lite, and to the test controller.
Ingress ports are on the west edge, egress ports on the east edge, and AXI4-Lite,
clocks, resets and scan on the north edge.
Every port is synchronous to ``clk`` except the AXI4-Lite ports, which are
synchronous to ``lite_clk``, and the two resets, which are asserted asynchronously.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``lite_phase``
     - out
     - 1
     - clk
     - high in the ``clk`` cycle that ends on a rising edge of ``lite_clk``
   * - ``req_in_valid``, ``req_in_data``
     - in
     - 1, 64
     - clk
     - request flit from the mesh
   * - ``req_in_credit``
     - out
     - 1
     - clk
     - one pulse per freed request queue entry
   * - ``rsp_in_valid``, ``rsp_in_data``
     - in
     - 1, 576
     - clk
     - response flit from the mesh
   * - ``rsp_in_credit``
     - out
     - 1
     - clk
     - one pulse per freed response queue entry
   * - ``unb_in_valid``, ``unb_in_data``
     - in
     - 1, 32
     - clk
     - unblock flit from the mesh
   * - ``unb_in_credit``
     - out
     - 1
     - clk
     - one pulse per freed unblock queue entry
   * - ``req_out_valid``, ``req_out_data``
     - out
     - 1, 64
     - clk
     - request flit to the mesh
   * - ``req_out_credit``
     - in
     - 1
     - clk
     - one pulse per entry freed in the mesh stop's request queue
   * - ``rsp_out_valid``, ``rsp_out_data``
     - out
     - 1, 576
     - clk
     - response flit to the mesh
   * - ``rsp_out_credit``
     - in
     - 1
     - clk
     - one pulse per entry freed in the mesh stop's response queue
   * - ``s_axil_*``
     - both
     -
     - lite_clk
     - AXI4-Lite slave, 32-bit address and data, ``awprot`` and ``arprot`` accepted and ignored
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - clk
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36, 36
     - clk
     - scan chains, bit 4p+c is chain c of sub-bank p, bits 32 to 35 are the top's chains

The AXI4-Lite signals are ``s_axil_awaddr[31:0]``, ``s_axil_awprot[2:0]``,
``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``,
``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``,
``s_axil_bready``, ``s_axil_araddr[31:0]``, ``s_axil_arprot[2:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and
``s_axil_rready``.

In functional mode ``scan_en`` and ``test_mode`` must be low.

Credit flow control
-------------------

Each network carries one flit per cycle while ``*_valid`` is high.
A sender may send one flit for each credit it holds.
Every sender resets its credit count to zero, and every receiver returns one credit
pulse for each entry of its queue once its own reset has ended and it is ready.
The slice's input queues hold 8 request, 4 response and 8 unblock flits, so it
returns 8, 4 and 8 credits after each core reset.
It returns them only after the tag clearing described under `Resets`_, which takes
at least 70 cycles.
The slice counts up to 15 credits on each output network.

The slice and the mesh stop share the tile reset, but each releases it through its
own synchronizer.
The slice's own reset ends when the reset stages of its strips release, on the third
rising edge of ``clk`` after ``rst_n`` rises.
From the next edge on, the slice counts every credit pulse on ``req_out_credit`` and
``rsp_out_credit``. Its output credit counters do not wait for the tag clearing.
The two may leave reset up to 4 ``clk`` cycles apart in either order.
A receiver on either side must therefore wait more than 4 cycles after its own reset
ends before it returns its first credit.
The slice waits at least 70 cycles.

Address map
-----------

A line address ``L[37:0]`` is the physical address ``PA[43:6]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - slice
     - ``L[4:0]``
     - chooses one of the 32 home slices, decoded by the mesh
   * - sub-bank (direct)
     - ``L[7:5]``
     - hash select 0
   * - sub-bank (hashed)
     - ``L[7:5]`` XOR fold
     - hash select 1
   * - set
     - ``L[13:8]``
     - row of the tag SRAMs
   * - tag
     - ``{L[37:14], L[4:0]}``
     - 29 bits, stored in the tag entry

The fold is the XOR of the eight 3-bit groups of ``L[37:14]``
(``L[16:14]`` ^ ``L[19:17]`` ^ ... ^ ``L[37:35]``).
It depends only on stored tag bits, so a line address is rebuilt from tag, set and
sub-bank index.
The slice bits are kept in the tag, so a slice uses all 64 sets of each sub-bank
whatever slice-select function the mesh uses on ``L[4:0]``.
Every line that one slice receives has the same ``L[4:0]``, but the slice does not
check this.

Messages
--------

All three networks use the same header fields.
Node numbers 0 to 31 name the cores, and node 32 names memory (the mesh stop chooses
the memory controller from the address).
A home transaction ID (HID) is 8 bits, the sub-bank index in bits 7:5 and the
transaction entry in bits 4:0.

Request flit, 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 59:54
     - node: source core on ``req_in``, destination on ``req_out``
   * - 53:46
     - HID on ``req_out``, ignored on ``req_in``
   * - 45:8
     - line address
   * - 7:0
     - zero on ``req_out``, ignored on ``req_in``

Response flit, 576 bits: the header in bits 575:512 and the line in bits 511:0
(bytes in address order, byte 0 in bits 7:0).

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 63:60
     - opcode
   * - 59:54
     - node: source on ``rsp_in``, destination on ``rsp_out``
   * - 53:46
     - HID, ignored on PutM and PutE
   * - 45:8
     - line address
   * - 7:0
     - zero on ``rsp_out``, ignored on ``rsp_in``

Unblock flit, 32 bits: opcode in bits 31:28, source node in bits 27:22, HID in
bits 21:14, and bits 13:0 ignored.

Opcodes:

.. list-table::
   :header-rows: 1

   * - Network
     - Code
     - Name
     - Meaning
   * - request in
     - 1
     - GetS
     - read, the core wants a readable copy
   * - request in
     - 2
     - GetM
     - read for ownership, the core wants a writable copy
   * - request out
     - 8
     - Inv
     - invalidate a shared copy and answer InvAck
   * - request out
     - 9
     - RecallS
     - give up ownership and keep a shared copy, answer RecallData or RecallAbsent
   * - request out
     - 10
     - RecallI
     - invalidate an owned copy, answer RecallData or RecallAbsent
   * - request out
     - 12
     - MemRead
     - read a line from memory (node 32), answer MemData
   * - response in
     - 1
     - PutM
     - eviction of an owned line with its data
   * - response in
     - 2
     - PutE
     - eviction of an owned line without data
   * - response in
     - 3
     - RecallData
     - answer to a recall from a core that held the line, with its data
   * - response in
     - 4
     - MemData
     - line from memory
   * - response out
     - 8
     - DataS
     - data, the requester holds the line shared
   * - response out
     - 9
     - DataE
     - data, the requester owns the line clean
   * - response out
     - 10
     - DataM
     - data, the requester owns the line and may write it
   * - response out
     - 11
     - Retry
     - request not served, send it again; data field zero, HID free because Retry
       opens no transaction
   * - response out
     - 12
     - WbData
     - line written back to memory (node 32)
   * - unblock in
     - 1
     - Unblock
     - the requester has its data, closes the transaction
   * - unblock in
     - 2
     - InvAck
     - answer to Inv
   * - unblock in
     - 3
     - RecallAbsent
     - answer to a recall from a core that no longer holds the line
   * - unblock in
     - 4
     - MemWrAck
     - memory has written a WbData

A flit with any other opcode on an input network is dropped, and its credit is
returned.
The request-network opcodes sent to cores and memory carry the HID to be returned in
the answer.

What the slice expects of cores and memory
------------------------------------------

- A core sinks every response, Inv and recall, using only response and unblock
  network space.
- A core answers every Inv with InvAck, whether it holds the line or not.
- A core that holds a line in E or M answers a recall with RecallData and then holds
  it in S (RecallS) or not at all (RecallI).
  A core that does not hold the line answers RecallAbsent.
- A core that evicts a line held in M sends PutM, and one that evicts a line held in
  E sends PutE. A core evicts a shared line silently.
- A core sends Unblock with the HID of every DataS, DataE or DataM that it receives,
  and sends nothing after Retry.
- A core has at most one request outstanding per line.
- The slice never sends a recall to a core that holds the line in S, nor an Inv to a
  core that holds it in E or M.
- Memory answers each MemRead with MemData and each WbData with MemWrAck, and sinks
  both without needing request space.

Protocol
--------

Directory states
~~~~~~~~~~~~~~~~

Each line that the slice holds has a directory state.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - I
     - not cached in the slice
   * - V
     - cached in the slice, no core holds a copy
   * - S
     - cached, the cores in the sharer vector may hold shared copies
   * - O
     - cached, one core (the owner, the only bit set in the vector) holds it in E or M

The cache is inclusive: a line in S or O is always cached in the slice.
A line that has been owned is treated as dirty in the slice, so its later eviction
from the slice writes it back to memory.

Requests
~~~~~~~~

Every GetS and GetM that is served opens a transaction, and the line stays blocked
until the transaction closes.
The directory's new state is written when the request is looked up, before any
message is sent.
A request to a blocked line waits inside the slice and is served when the line is
free.

.. list-table::
   :header-rows: 1

   * - Request
     - State
     - Messages
     - New state
     - Data sent
   * - GetS
     - V
     -
     - O, owner R
     - DataE
   * - GetS
     - S
     -
     - S, R added
     - DataS
   * - GetS
     - O, owner C (C not R)
     - RecallS to C
     - S, C and R
     - DataS, after C's answer
   * - GetM
     - V
     -
     - O, owner R
     - DataM
   * - GetM
     - S, no sharer but R
     -
     - O, owner R
     - DataM
   * - GetM
     - S, other sharers
     - Inv to each sharer but R
     - O, owner R
     - DataM, after the last InvAck
   * - GetM
     - O, owner C (C not R)
     - RecallI to C
     - O, owner R
     - DataM, after C's answer
   * - GetS or GetM
     - O, owner R
     - RecallI to R
     - O, owner R
     - DataE (GetS) or DataM (GetM), after R's answer
   * - GetS or GetM
     - I (miss)
     - MemRead, and the victim's messages
     - O, owner R
     - DataE (GetS) or DataM (GetM), after MemData

The last but one row arises when R evicted the line and its PutM or PutE has not yet
arrived. R then answers RecallAbsent.

A recall is complete when RecallData arrives, or when both RecallAbsent and the
owner's PutM or PutE have arrived, in either order.
RecallData and PutM data are written into the slice.
The transaction sends its data only after the recall is complete, so the requester
always receives the latest copy.

A transaction closes when the requester's Unblock has arrived, every InvAck has
arrived, its recall (if any) is complete and its victim (below) is done.
A message that carries the HID of a transaction is therefore never received after
that transaction closes.

Evictions from the slice
~~~~~~~~~~~~~~~~~~~~~~~~

A miss takes an invalid way of its set if one is allowed by the way mask, and
otherwise evicts a victim.
Ways whose lines are blocked are never chosen.
A way mask of zero allows every way.
If no way can be taken, the request waits in the wait buffer until one can, or gets
Retry when the buffer has no place for it (see `Retry`_).

.. list-table::
   :header-rows: 1

   * - Victim state
     - Messages
     - Victim done when
   * - V, clean
     - none
     - at once
   * - V, dirty
     - WbData at lookup
     - MemWrAck
   * - S
     - Inv to each sharer, and WbData at lookup if dirty
     - every InvAck, and MemWrAck if written back
   * - O
     - RecallI to the owner, then WbData with the recalled line
     - recall complete and MemWrAck

For a victim in O, the MemRead of the new line is sent with the WbData, after the
recall is complete, so the victim's data is read out of the way before the fill
overwrites it.
In every other case MemRead is sent at lookup.
The victim line stays blocked until the victim is done, so a request for it waits
and then misses and reads it from memory after the write.

Evictions by cores
~~~~~~~~~~~~~~~~~~

PutM and PutE are always accepted.
If the line has an open transaction that waits for that core's recall answer, the
eviction counts toward completing the recall, and PutM's data is written.
Otherwise, if the directory names that core as the owner, the line becomes V and
PutM's data is written.
Otherwise the eviction is dropped.
PutM and PutE need no answer.

Retry
~~~~~

The home never leaves a request in the mesh because of line state.
A request that finds its line blocked waits in its sub-bank's wait buffer of 4
entries.
When the wait buffer has no place for it, or when a transaction entry or output
space for the request's messages has been unavailable for 16 cycles, the request is
answered with Retry and no transaction is opened.
The 16 cycles are counted while the request is next to issue and lacks an entry or
output space. The count restarts whenever a request issues.
A request blocked by its line needs no entry, so it goes to the wait buffer whenever
the buffer has a place for it, however long entries have been busy.
Once a full wait buffer has refused a request, the places that free up are kept for
refused requests in rounds.
Each sub-bank records up to 32 requests that it refuses for lack of a place, by core
and line, in the current round if none is open and in the next round otherwise.
A request refused while all 32 records are taken gets none, and is recorded at a later
refusal once one is free.
A recorded request keeps its record and its round through later Retries of either
kind, until it is itself parked or served.
While a round is open, only the requests recorded in it take places, and once the
last of them has taken one, the next round becomes the current round.
The current round is given up, and its records cleared, at the 64th request refused
for lack of a place while a place was free. The count restarts whenever one of the
round's requests comes back (and is parked, served or answered with Retry of either
kind), at a give-up, and whenever a round becomes current.
A core reset clears the records.
Parked requests whose blocking entries have closed are replayed oldest first.

A recorded request therefore takes a place, or is served, within two rounds, and no
more than 62 other requests take places after it is recorded and before it does.
Two conditions, both counted at the ports, make this hold for every request that is
refused for lack of a place:

- Whenever one of its Retries leaves the east port, fewer than 32 other requests of
  its sub-bank have Retry as their latest answer, so that a record was free for it.
  A request keeps Retry as its latest answer until it receives data, so a parked
  request, or one that its core never sends again, counts until then.
- Fewer than 64 Retries to other requests of its sub-bank leave the east port between
  any two of its own Retries in a row.

The Retry after 16 cycles without an entry or output space can still answer a
recorded request each time it returns, as it can a parked one, and while a request
of the current round is answered so, the round is not given up.
A recorded request that its core never sends again holds its round until 64 requests
have been refused with a place free, and the places that free up meanwhile stay
empty, so a request that needs one can be refused up to 64 times.
A request that waits is served after a bounded number of transactions on its line
or set, unless the 16-cycle Retry answers it first.
Once the 16 cycles have passed, the request issues as soon as response-network space
is free: as an ordinary request if an entry and request-network space have come back
by then, and with Retry otherwise.
A request therefore waits at the input only for response-network space, which cores
and memory always free.

Order
~~~~~

- Requests to different lines are independent, and their answers may leave in any
  order.
- Requests to one line from different cores are served one at a time, in an order
  that is free. Each receives data or Retry.
- Responses and unblocks are accepted in any order relative to each other and to
  requests.
- Invalidations for one transaction leave in ascending core order.
- A transaction that waits for invalidation acknowledgments or a recall holds no
  output space while it waits.

Configuration registers
-----------------------

The registers are 32 bits wide at byte addresses, on ``lite_clk``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``WAY_MASK``
     - RW
     - 0xFF
     - bits 7:0, ways that a miss may allocate; zero allows all ways
   * - 0x04
     - ``HASH_SELECT``
     - RW
     - 0
     - bit 0, sub-bank index hashed when 1, taken at the end of each core reset
   * - 0x08
     - ``HASH_ACTIVE``
     - RO
     - 
     - bit 0, the hash select in use
   * - 0x10
     - ``EVT_REQUESTS``
     - RO
     - 0
     - flits taken from ``req_in``, unknown opcodes included
   * - 0x14
     - ``EVT_RESPONSES``
     - RO
     - 0
     - flits sent on ``rsp_out``
   * - 0x18
     - ``EVT_HITS``
     - RO
     - 0
     - lookups of GetS and GetM that found their line
   * - 0x1C
     - ``EVT_MISSES``
     - RO
     - 0
     - lookups of GetS and GetM that did not

Unused bits read as zero.
``WAY_MASK`` and ``HASH_SELECT`` are reset by ``lite_rst_n`` alone.
The event counters are reset by ``rst_n``, count on ``clk`` and wrap at 2^32.
A read returns the counter's value in a ``clk`` cycle between the read's address
handshake and its data handshake.
A request that waits and is replayed counts one lookup each time it is looked up.
A request answered with Retry at issue is not counted. A miss that finds no way and
no place in the wait buffer counts as a miss before its Retry.

``WAY_MASK`` may be written at any time. A miss looked up at least 8 ``clk`` cycles
after ``s_axil_bvalid`` rises uses the new mask.
A write that has not been answered when either reset is asserted may or may not
take effect. The register then holds the old or the written value.
``HASH_SELECT`` is copied into the core domain once after each core reset ends,
before the slice returns its first credit. ``HASH_ACTIVE`` shows the copy.
The copy waits until ``lite_rst_n`` has been released, so the slice returns no
credits after a core reset while ``lite_rst_n`` is held low.
To apply a written hash select, ``rst_n`` must be asserted while ``lite_rst_n`` stays
high, because a lite reset returns ``HASH_SELECT`` to zero first.
A write to ``HASH_SELECT`` has no effect on traffic until the next core reset.

A write to 0x00 or 0x04 with ``wstrb[0]`` low changes nothing.
Writes to any other address change nothing.
Reads and writes of addresses other than those listed get ``SLVERR``, and reads of
them return zero. Every listed address answers ``OKAY``.
The slice takes one write and one read at a time. A write's address and data may
arrive in either order or together. Once a write's address or data has been taken,
``s_axil_awready`` and ``s_axil_wready`` take no address or data of a second write
until the first write's response handshake, and ``s_axil_arready`` likewise holds off a second read
until the first read's data handshake. When a read and a write to ``WAY_MASK`` or
``HASH_SELECT`` are taken in the same ``lite_clk`` cycle, the read returns the old
value.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - all traffic state, the tags, the event counters, ``HASH_ACTIVE``, the AXI4-Lite
       interface
     - ``WAY_MASK``, ``HASH_SELECT``
     - 8 ``clk`` cycles
   * - ``lite_rst_n``
     - the AXI4-Lite interface, ``WAY_MASK``, ``HASH_SELECT``
     - all traffic and ``HASH_ACTIVE``
     - 8 ``clk`` cycles

Both resets are asserted asynchronously and released synchronously inside the slice.
``clk`` must run throughout a reset.
``lite_clk`` stops while ``rst_n`` is low and restarts in a fixed phase two ``clk``
cycles after the synchronized core reset ends.

Core reset:

- All output valid and credit signals fall within 3 ``clk`` cycles of ``rst_n``
  falling and stay low until the reset ends. Flits that were queued are lost.
- While ``rst_n`` is low the slice counts no credits.
  Credits that the mesh stop returns before the slice's reset has ended are lost, as
  are flits that it sends. The mesh stop, and every core and memory controller that
  exchanges messages with the slice, must therefore be reset with it. An answer for
  a transaction that the reset cleared is not allowed.
- After the reset ends, every sub-bank writes invalid into all 64 rows of its tag
  SRAMs (64 cycles), ``HASH_SELECT`` is copied to ``HASH_ACTIVE``, and only then are
  the input credits returned.
- ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
  ``s_axil_rvalid`` fall as soon as either reset is asserted, without a ``lite_clk``
  edge, and stay low until the third rising edge of ``lite_clk`` after both resets
  have ended. A transfer in progress is dropped.

AXI4-Lite reset:

- The AXI4-Lite outputs fall as above, and ``WAY_MASK`` and ``HASH_SELECT`` return to
  their reset values on the first rising edge of ``lite_clk``.
- Traffic continues. Misses use the reset way mask once it has reached the sub-banks,
  within 8 ``clk`` cycles of that edge. ``HASH_ACTIVE`` does not change.

Both resets may be asserted and released in any order and in any cycle.
