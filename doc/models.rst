Protocol models
===============

The protocol of "Home slice interface, Protocol" and the sub-bank pipeline of
"Home slice specification, Sub-bank partition" are checked by two Murphi models
(``model/messages.m`` and ``model/pipeline.m``, run with Rumur) and by a
transaction-level reference model of the whole slice in Python
(``model/home_ref.py``).
``make model`` runs the Murphi models, ``make model-faults`` shows that each
check catches a seeded fault, and ``make model-ref`` runs the reference model's
self-test and the directed cases in ``tests/cases``.
All output goes to ``build/model``. None of these runs in CI.

Message model
-------------

The message model has two tiles and a memory.
Each tile holds one core and one home, and its mesh stop has one in-order
ejection buffer per network that both share.
An Inv for the core can therefore wait behind a GetS for the home of the same
tile, which is the coupling of the deadlock case in the design review (R1).
Memory has one buffer for MemRead and one for WbData.
Each home has a directory, its transaction entries, a wait buffer, and in-order
output queues for requests and responses.
The directory has one set of one way, so every miss to another line of the set
evicts.
Inv leaves the output queue as one flit per sharer in ascending core order.

Cores follow "What the slice expects of cores and memory" exactly:

- They answer every Inv with InvAck.
- They answer a recall with RecallData from E or M and with RecallAbsent
  otherwise.
- They send PutM or PutE for owned lines and drop shared lines silently.
- They send Unblock for every DataS, DataE and DataM.

A core writes once when it receives DataM or when it moves from E to M.
Memory answers MemRead with MemData and WbData with MemWrAck.
An opcode that a receiver does not expect in its state is an error, as is any
message that carries the HID of a transaction that has closed.

.. list-table::
   :header-rows: 1

   * - Size
     - ``messages``
     - ``messages_victim``
   * - tiles (cores and homes)
     - 2
     - 2
   * - lines at home 0, home 1
     - 1, 1
     - 2, 1 (home 1 not requested)
   * - requests in flight per core
     - 2
     - 1
   * - transaction entries per home
     - 1
     - 1
   * - wait buffer per home
     - 1
     - 1
   * - network buffers
     - 1 flit
     - 1 flit
   * - home output queues (request, response)
     - 2, 1
     - 2, 1
   * - data values
     - 2
     - 2

A request issues only when one response slot and two request slots of its home's
output queues are free.
The 16-cycle timeout is a free choice of the model whenever a request at the
head of the input has no output space or no free entry, and it answers Retry.

The model checks:

- single writer or several readers on every line
- the data that every requester receives is the latest write, WbData carries the
  latest write, and memory holds it when MemRead reaches it
- at most one open transaction per line, counting victims
- no message for a transaction is still in flight when it closes
- deadlock (no rule enabled) and, as a liveness property, that from every state
  all buffers can empty and every transaction can close

Pipeline model
--------------

The pipeline model is one sub-bank, cycle by cycle, with one set of two ways,
three lines, two cores, two transaction entries, a wait buffer of two, a response
output queue of one flit and a request output queue of two.
Each clock step does the following, in this order:

#. The output stage writes the output queues.
#. An operation issues if the previous cycle issued none.
#. The operation issued in the previous cycle does its lookup.
#. The head of the unblock queue updates its entry directly.

Issue takes a response first, then a ready send operation, then the oldest parked
request whose mask has cleared, then a new request, as the specification orders
them. A new request waits while that replay lacks an entry or output space.
It reads the tag row, does the same-line check against the line and victim of
every open entry, and reserves one response and two request slots for a request.
Lookup writes the tag row, allocates the entry, parks a blocked request with its
mask (a replay in its own slot, keeping its age), and releases the reservation
that it does not use.
Flits reach the output queues two cycles after lookup.
Cores and memory answer every flit that leaves, in any order and at any time,
and each core has one request in flight.

The model checks that:

- no two open entries hold one line, way or victim
- every open entry finds its own line in its way
- the tag row read at issue is still the row at lookup (no in-flight operation
  changed it)
- reservations and queued flits never exceed a queue and never go below zero
- no reservation is left when no operation is in flight

Its liveness property says that every entry can close and every parked request
can be replayed.

Reference model
---------------

``home_ref.py`` models the whole slice at transaction level. It contains:

- eight sub-banks of 64 sets and eight ways, with 16 entries and a wait buffer of
  4 each
- the address map and hash of "Home slice interface, Address map"
- the way mask and round-robin victim choice
- the outputs of every row of the protocol tables

Its self-test runs each table row as a directed check and rebuilds 2,000 random
line addresses from tag, set and sub-bank in both hash modes.
It also makes 20 random runs of 3,000 steps with four cores, three lines in one
set and a way mask of two ways.
Every random run checks single writer or several readers and the latest data at
every core and at memory, and ends with no message in flight, no open entry and
no parked request.
``--replay FILE`` feeds a case file to a slice and compares every output.
An unexpected message raises an error, so a wrong or incomplete case fails.

Runs
----

The models were run with Rumur 2025.02.02 on four threads, and the verifiers were
compiled with ``cc -O2 -mcx16 -pthread``.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``messages`` (without liveness)
     - 13,256,993
     - 94 s
     - no error
   * - ``messages_progress`` (one request per core)
     - 965,969
     - 28 s
     - no error, liveness holds
   * - ``messages_victim``
     - 795,465
     - 24 s
     - no error, liveness holds
   * - ``pipeline`` (two cores, without liveness)
     - 33,579,868
     - 183 s
     - no error
   * - ``pipeline_progress`` (one core)
     - 28,768
     - under 1 s
     - no error, liveness holds
   * - ``home_ref.py --selftest``
     - 16 rows, 20 runs
     - under 1 s
     - passed

Liveness is checked with one request in flight per core in the message model and
with one core in the pipeline model.
The full runs check the invariants, assertions and, for the message model,
deadlock only.
Rumur proves liveness in a second pass that handles about 35,000 states a
second, and on the full message model (13.3 million states, explored in 97 s) and
the two-core pipeline model (33.6 million states) that pass did not finish within
the five-minute limit.
Every cover point of the message model (Retry after the timeout, and an eviction
before and after RecallAbsent) is reached in every message run.

The victim rules are checked with two lines at home 0 and one request per core.
An earlier version with two lines at each home explored more than 55 million
states in ten minutes without finishing.

The seeded faults of ``make model-faults`` are caught as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Caught as
   * - ``fault_no_timeout``
     - no Retry after the timeout
     - deadlock
   * - ``fault_recall_absent``
     - either answer alone completes a recall
     - unexpected RecallAbsent after the PutM completed the recall
   * - ``fault_issue_every_cycle``
     - an operation issues in the lookup cycle of the one before
     - tag row changed between issue and lookup

The reference model catches a slice that does not block the victim line
(memory is stale at MemRead in a random run) and one in which RecallAbsent alone
completes a recall (its table row fails).
These two were run by hand and are not a make target.

Findings
--------

**Retry is needed even with one home per tile.**
Without the timeout Retry the message model deadlocks in 28 steps:

#. Core 1 takes line 0 (home 0) in E and line 1 (home 1) in M, and evicts both.
#. Before the evictions arrive, core 0's GetS for each line issues at its home and
   puts a RecallS for core 1 into that home's request output queue.
#. Core 1 then sends GetS for both lines again.
#. Tile 1's request buffer holds core 1's GetS for home 1, which cannot issue
   because home 1's request output queue is not empty, and both RecallS flits wait
   for that same buffer.
   Tile 0's buffer holds core 1's GetS for home 0, which waits for the same reason.

The specification already has the fix (Retry after 16 cycles without output
space), and the model passes with it.
The directed case ``retry_recall_behind_request.txt`` repeats the sequence at one
slice with ``req_out`` stalled.

**A recall needs both answers.**
If either answer alone completed the recall, the entry could send its data and
close before the owner's PutM is written, and the write would be lost.
With that fault the model stops at the first answer that arrives for a recall
that is already complete.
The cases ``recall_absent_first.txt`` and ``recall_writeback_first.txt`` give
both orders.

**Issue order had to be decided.**
The specification lists the same-line check and the output reservation in the
issue cycle, and gives the 16-cycle Retry for a request without output space or
a free entry.
We model a request that issues only with its output space reserved, and needs a
free entry only when the same-line check does not send it to the wait buffer.
A request blocked by its line therefore parks even when every entry is open.
The RTL should do the same, or the specification should say otherwise.

**Some table rows cannot occur.**
Every line enters the slice in state O with dirty set, and state S is only reached
from O through RecallS, which leaves two sharers.
A clean V victim, a clean S victim and GetM on S with no sharer but the requester
therefore never occur, and every eviction from the slice writes the line back,
even when no core wrote it.
This is correct but costs memory bandwidth. Clearing dirty on PutE for a line that
was clean when it was granted would need one more tag bit.
We have not changed the specification for it.

**A one-way set hides the victim hazard.**
With one way, a request for a victim line misses and finds the only way held by
the evicting entry, so it parks whether or not the victim is blocked.
The hazard of the design review (R2) is therefore checked by the pipeline model,
whose two ways let such a request take the other way and whose invariant on open
entries counts victims, and by the reference model.
Without victim blocking the reference model reads stale data from memory.
We did not run the pipeline model with that fault.

**Recall to a sharer and Inv to an owner never occur.**
The interface does not say what a core in S does with a recall, or a core in E
or M with an Inv. Both are errors in the model and neither is reached.

Directed cases
--------------

Each file in ``tests/cases`` is the message sequence at the slice's ports.

- ``in NETWORK OPCODE`` lines are sent to the slice.
- ``out`` lines are the outputs expected after them, in order.
- ``hold on`` and ``hold off`` stall and release ``req_out``.
- ``waymask`` writes ``WAY_MASK``.

Lines 0x100 and 0x4100 share sub-bank 0 and set 1, so HID 0 is entry 0 of
sub-bank 0.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``retry_recall_behind_request.txt``
     - the deadlock above, broken by Retry
   * - ``recall_absent_first.txt``
     - RecallAbsent before the PutM that completes the recall
   * - ``recall_writeback_first.txt``
     - PutM before RecallAbsent (a writeback crossing a recall, R14)
   * - ``writeback_crosses_recall_shared.txt``
     - PutM crossing RecallS, then GetM that invalidates the old owner
   * - ``victim_owned_memread_deferred.txt``
     - O victim, MemRead sent with WbData, victim request waits for MemWrAck (R2)
   * - ``victim_shared_dirty.txt``
     - dirty S victim, victim stays blocked until the last InvAck and MemWrAck

What the models leave out
-------------------------

- Data values are not in the pipeline model, and the message model has two.
- The message model has one entry and one wait slot per home, so the masks of
  several entries are only in the pipeline model.
- Both message runs have one set of one way, the way mask is not modelled, and
  the run with victims sends no requests to home 1.
- The pipeline model's cores and memory answer whatever leaves the sub-bank, in
  any order, without a directory of their own. A PutM or PutE that no recall
  waits for (an owner's plain eviction) is not sent to it.
- The pipeline model has no top level (no ingress, egress, landing registers or
  credits), and the output queues drain whenever the model chooses.
- The pipeline model's cores send nothing again after Retry, so the places that
  the sub-bank keeps for refused requests are not modelled, and neither is the
  16-cycle Retry of a replay.

- Resets, the AXI4-Lite registers and the event counters are in none of the
  models.
- The reference model parks a request that finds no free entry in the wait
  buffer, where the slice holds it at the input for up to 16 cycles, and models
  stalled output only through ``hold``. It has no cycle timing.
