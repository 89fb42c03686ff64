Design review
=============

The architecture plan of the home slice was reviewed before any design work began.
The reviewers had no part in the plan and were given only the requirements and the
plan.
They worked concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the protocol's own hazards), recomputed its budgets, and reported only faults
that they could show with a failing case.
The plan was then changed, and "Home slice interface" and "Home slice specification"
now hold the fixes.

A second review of the amended plan found the cases S1 to S6.
A review of the wait buffer's replay order and rounds of refused cores found W1 to
W5. It was made after that change had been written and tested.
A review of the change that keeps each refused request's standing until that request
itself is parked or served found W6 and W7. It was made after the RTL of the change
had been written, and before its tests.
A review of a first table of refused requests, which replaced the standing of one
request a core, found W8 to W11. It was made on the specification and interface
text of that table, after its first RTL had been written and before any layout.
That table ended a record 32 Retries after its request's latest one, and a
testbench case (own reads) then showed that with eight reads of the GetM's core
and a resend 30 cycles after each Retry, 32 to 35 other Retries fell between two
of the GetM's. The records now end only by their own request's parking or
service, or by the give-up of their round, and the rows give the fix as built.
A review of the table as built found W12 to W14, after its RTL had been written
and while the partition was being laid out.
Every later change to the architecture gets the same review before it is built, and
its findings are added to this table.

Every serious finding must be covered by a test or run.
The last column names it as a bench run (``+test=NAME``), a Murphi model, a make
target or a run record.
Entries marked planned have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two homes stop taking requests because their queues fill with requests blocked
       behind open transactions, while the invalidations that would close those
       transactions wait in the mesh behind requests to the other home. A fill that
       waits for ``rsp_out`` space stops ``rsp_in`` credits in the same way.
     - serious
     - Responses and unblocks are always sunk without output space or a free entry. A
       fill or the last acknowledgment writes only the SRAM and the entry, which then
       asks for a send operation. A request blocked by its line waits in the wait
       buffer or gets Retry. Acknowledgments without data use the unblock network.
     - ``model/messages.m``, ``+test=deadlock``
   * - R2
     - A miss evicts a dirty line V and overwrites its tag. A GetS for V then finds no
       open transaction, misses and reads V from memory before the writeback has
       arrived there, and its requester receives an old copy.
     - serious
     - The evicting entry records its victim, and the same-line check compares every
       request with the line and the victim of every open entry. The victim stays
       blocked until its MemWrAck, every InvAck and, for an owned victim, the recall
       have arrived.
     - ``model/messages.m``, ``model/pipeline.m``, ``+test=races``
   * - R3
     - ``lite_clk`` stops during the core reset and the lite-domain flops had
       synchronous resets, so a half-finished AXI4-Lite write survived a core reset
       and the ready outputs kept their old values.
     - serious
     - The bus reset synchronizer is cleared asynchronously by either reset and
       releases on the second ``lite_clk`` edge after the clock restarts. The ready
       and valid outputs are gated by a flop that either reset clears at once. Each
       reset lasts at least 8 ``clk`` cycles.
     - ``+test=resets``, ``+test=axil``
   * - R4
     - Nothing cleared the tag SRAMs, so the first lookups after power-up or a core
       reset read random or stale rows and could send invalidations and recalls to
       cores that hold nothing.
     - serious
     - After each core reset every sub-bank writes zero (state I) into all 64 rows of
       both tag SRAMs before it returns its first credit.
     - ``+test=resets``
   * - R5
     - The core reset that applies the hash select also reset the register, so a
       written value never took effect.
     - serious
     - ``WAY_MASK`` and ``HASH_SELECT`` are reset by ``lite_rst_n`` alone.
       ``HASH_SELECT`` is copied to ``HASH_ACTIVE`` once after each core reset (S5).
     - ``+test=hash``
   * - R6
     - A way mask of zero leaves a miss with no way to allocate. It blocks its
       sub-bank and then the top's request queue.
     - serious
     - ``WAY_MASK`` resets to 0xFF, and zero allows every way.
     - ``+test=waymask``
   * - R7
     - The kit's 256x128 model ORs each write into the old row, so the first refill of
       a row reads back the old and new lines ORed together.
     - serious
     - Both SRAM types use our own models behind ``ram_256x128`` and ``ram_64x256``,
       with the pins of the kit's LEF.
     - ``+test=directed``
   * - R8
     - With data SRAMs on both the north and south edges of the partition, the band
       between them is 15 um (about 674 tracks on M2 and M4) for about 660 signals
       that must cross it, before any cell is placed.
     - serious
     - All eight data SRAMs stand in one row along the north edge as four facing
       pairs that share pin channels (about 174 um). Tags and logic use the 99 um
       band below.
     - ``make check-floorplan``; the partition's global route (run "Sub-bank route, first run"): 34 overflows, all within 6 um of the west pins, none over the SRAM row or its pin channels, and a detailed route with no violation
   * - R9
     - At the planned unblock delay of 60 cycles, eight entries carried only 0.73,
       0.82 and 0.91 requests a cycle with request queues of 2, 4 and 8, against the
       one a cycle needed.
     - serious
     - Sub-bank request queues are 4 deep, and the bench's mesh model returns every
       Unblock within 40 cycles of issue, at which eight entries carry 0.99 a cycle.
       ``TXN_ENTRIES`` stays at 16.
     - ``+test=workload``, ``make bench-workload-8`` (51.2 GB/s, 800 requests per us, 9 cycles at eight entries)
   * - R10
     - The cell estimates left out about 8,000 repeaters on the top's buses and
       several thousand hold buffers on SRAM inputs.
     - minor
     - Cell counts are compared as placed at every level, and ``TXN_ENTRIES`` is
       chosen with those counts.
     - runs "Sub-bank placement, first run" and "Sub-bank placement, lookup restructured"; the top placed with 9,572 channel repeaters on 4,536 nets (run "Home slice, select trees")
   * - R11
     - About 2,000 tracks of bus demand cross the third column, which leaves the top
       close to a 60% share of its free tracks there.
     - minor
     - No change to the plan. Counted with the band tracks the demand is about 2,000
       of 3,700 (near 55%), and global routing of the top must confirm it.
     - top global-route congestion report: not yet confirmed. With 5 congestion iterations the global route left 10,910 overflows, 10,818 of them on M6 over the third and fourth columns (run "Home slice, select trees"), most of them at the power grid's via stacks rather than from bus demand; with short stacks it left 1,347, 1,031 on M6 (run "Home slice, short via stacks"); with the estimates of "Correlation and margin record" and a repeater at the east strip's edge it left 672, 607 on M6, all of them between 200 and 300 um from the south edge over the third and fourth columns, where both rows' egress buses turn towards the shared landing band (run "Home slice, reset copies"); 486, 427 on M6, in run "Home slice, deciding registers together"; 552, 465 on M6, in run "Release 1.0", and 709, 636 on M6, in run "Home slice, wait order", where the detailed router then ended with 0 violations each time. The demand there is higher than the count by cut assumes, and the global router's overflow there is still open
   * - R12
     - A sender that left reset holding a full set of credits could send flits to a
       receiver still in reset, which dropped them.
     - minor
     - Every sender starts at zero credits, and every receiver returns one credit per
       queue entry after its own reset (S6).
     - ``+test=resets``, which runs the credits test too
   * - R13
     - Event counters on ``lite_clk`` miss the events of ``clk`` cycles without a
       ``lite_clk`` edge, about half of them at one request a cycle.
     - minor
     - The counters count on ``clk`` and are read through a ``lite_clk`` register.
     - ``+test=workload``, ``+test=axil``
   * - R14
     - Core A sends PutM for line X while B's GetM, already looked up, makes B the
       owner and recalls X from A. Applying the writeback then clears B's ownership,
       and discarding it throws away the only up-to-date copy and leaves the entry
       waiting for good.
     - serious
     - PutM and PutE are always accepted. An eviction from the core that an open
       recall waits for counts toward that recall, and PutM's data is written. The
       core answers the recall with RecallAbsent (S1).
     - ``model/messages.m``, ``+test=races``
   * - R15
     - A GetM to a line with other sharers read its data at issue and held it at the
       head of the output queue for a mesh round trip, so read hits behind it filled
       the queue and issue stopped.
     - minor
     - The data is read only by the send operation that the last InvAck starts, and
       that operation reserves its own output slot (S3).
     - ``+test=directed``
   * - S1
     - A recall answered without data on one network can overtake the owner's
       writeback on the other. The entry then sends stale data, or closes and is
       reused before the writeback arrives, which is then counted against the new
       transaction.
     - serious
     - A clean eviction is announced by PutE on the response network, and a core
       that no longer holds the line answers RecallAbsent instead of RecallData. The
       recall completes only when both RecallAbsent and the PutM or PutE have
       arrived, in either order, so the entry cannot be freed earlier.
     - ``model/messages.m``, ``+test=races``
   * - S2
     - A request that waits at the input for request-network output space stops its
       home's request credits. Two homes whose outgoing requests sit behind each
       other's waiting requests then deadlock.
     - serious
     - A request that has found neither output space nor a free entry for 16 cycles
       is answered with Retry, which needs one response slot. The input then depends
       only on the response network, which cores and memory always drain.
     - ``model/messages.m``, ``+test=deadlock``
   * - S3
     - Entries waiting for acknowledgments kept their response slot reservations. A
       few of them stop issue for a mesh round trip, and the requests that back up
       into the mesh can hold up the invalidations those entries wait for.
     - serious
     - Nothing is reserved while an entry waits. A request reserves at issue and its
       lookup releases what it does not use, and a send operation reserves exactly
       what it sends when it issues.
     - ``model/pipeline.m``, ``+test=deadlock``
   * - S4
     - The sub-bank and set index overlapped the low line-address bits that the mesh
       uses to choose the slice. Every line of one slice has the same low bits, so a
       slice used one sub-bank and a quarter of its sets.
     - serious
     - The slice is chosen by ``L[4:0]``, the sub-bank index is ``L[7:5]`` (XOR the
       fold when hashed) and the set is ``L[13:8]``. The 29-bit tag keeps
       ``L[37:14]`` and the slice bits.
     - ``+test=hash``, ``+test=random``
   * - S5
     - When both resets end together, the hash select was copied in the first cycle
       after the core reset, before its own configuration reset had released on the
       restarted ``lite_clk``. ``HASH_ACTIVE`` could then take an unknown value or
       one that was about to be cleared.
     - serious
     - ``HASH_ACTIVE`` is copied in the first ``clk`` cycle after ``config_open`` has
       followed the released configuration reset and a ``lite_clk`` edge has passed
       since the core reset ended. No credit is returned before the copy.
     - ``+test=resets``, ``+test=hash``
   * - S6
     - The slice and the mesh stop release the tile reset through their own
       synchronizers. Initial credits that one side returns while the other is still
       in reset are lost for good.
     - serious
     - The release skew is at most 4 ``clk`` cycles in either order, and every
       receiver waits more than that after its own reset before its first credit.
       The slice waits at least 70 cycles.
     - ``+test=resets``, which runs the credits test too
   * - W1
     - A parked request whose blocking entries have closed can still be answered
       with the 16-cycle Retry when entries or output space stay short, and it then
       loses its place and its age.
     - serious
     - No change. The Retry keeps requests from waiting at the input for entries.
       The interface's guarantee names this exception.
     - ``+test=waitorder`` (cases entries held and entry back)
   * - W2
     - Rounds record cores, not requests. A core that is refused for line A leaves
       its round when another of its requests is served, so A can be refused again.
     - serious
     - Each refused request has its own record by core and line, and only its own
       parking or service, or the give-up of its round, ends it.
     - ``+test=waitorder`` (cases standing kept, blocked line, no way found and
       standing served)
   * - W3
     - The 64 cycles after which rounds are given up run from the moment a place is
       free, not from the Retry, so a core that sends its request again late by the
       mesh's round trip loses its place.
     - serious
     - The give-up is counted in refusals made with a place free, from the last
       return of a request of the round, so the time a core takes does not count.
     - ``+test=waitorder`` (case late resend, 200 cycles after the Retry)
   * - W4
     - A request's mask names the entries that block it. A victim line is free
       before its entry closes, so later requests to that line can be served before
       the parked one.
     - minor
     - No change. The wait is bounded by the blocking entry's life.
     - none
   * - W5
     - "Home slice interface" said that a miss with no way waits until one can be
       taken, where the wait buffer may have no place for it.
     - minor
     - The sentence names the Retry.
     - ``+test=waitorder`` (case 2)
   * - W6
     - The 64 cycles after which rounds are given up leave about 15 cycles for the
       slice's own delays of a Retry and of the request's next issue, when the core
       sends it again 40 cycles after the Retry. Under heavy traffic in the sub-bank
       the delays are longer, and a request with standing in the next round also
       loses it when a request of the current round comes back late.
     - serious
     - The guarantee ("Home slice interface", Retry) is stated with two counts at
       the ports: the requests with Retry as their latest answer when a request is
       first refused, and the other Retries between two Retries of the request.
     - ``+test=waitorder`` (case own reads, which checks the second count)
   * - W7
     - A core has standing for one refused request a sub-bank. A core that keeps
       sending new requests to that sub-bank, each refused just before its refused
       GetM comes back, keeps the GetM from ever taking the standing.
     - serious
     - Each refused request has a record of its own in a table of 32 a sub-bank.
     - ``+test=waitorder`` (cases one core, two lines and own reads)
   * - W8
     - A recorded request that gets the Retry after 16 cycles without an entry did
       not renew its record, while the guarantee's count at the port restarted at
       that Retry. With 20 refusals before it and 12 after, both under the limit,
       the record ended and the request joined a later round, again and again.
     - serious
     - Records no longer end by a count of Retries. The give-up count of the round
       restarts when a request of the round comes back with either kind of Retry.
     - ``+test=waitorder`` (case renewed by the 16-cycle Retry)
   * - W9
     - A request refused again exactly 32 Retries after its own last one finds its
       own record in the slot to be written. The documents left open whether that
       record ends first, so the request would lose its round.
     - moderate
     - The slots written by count are gone, and a record stays where it was taken
       until its request is parked or served or its round is given up.
     - ``+test=waitorder`` (case own slot)
   * - W10
     - A recorded request whose core never sends it again holds its round for up to
       31 further Retries, and every place that frees up meanwhile stays empty.
     - moderate
     - No change. The hold ends at the round's give-up, 64 refusals with a place
       free, where the 64-cycle give-up ended it before, so a request that needs a
       place meanwhile can be refused up to 64 times. The interface states it.
     - ``+test=waitorder`` (case never sent again)
   * - W11
     - The table raises the partition's cell area at floorplan to 5,013 um2, a
       utilization of 0.548, against the 53% from which the outline was sized.
     - moderate
     - No change. The outline is fixed at RTL freeze, sized from 53%. The table as
       built reads 5,008 um2 and 0.548. The floorplan check allows 0.02 about the
       53%, a tolerance of the project and not of the specification.
     - ``make check-floorplan`` in CI
   * - W12
     - The interface checked the free record only at a request's first Retry, which
       can be the 16-cycle Retry. Refused later with all records taken, the request
       got none, and new requests of served cores took each record that freed.
     - serious
     - The condition holds at every Retry of the request ("Home slice interface",
       Retry).
     - ``+test=waitorder`` (case full table)
   * - W13
     - The motivating traffic (24 cores on one blocked line and a core's eight reads)
       gives 32 other requests that can hold records at once, so the 32 records can
       all be taken when the GetM is first refused, and it then gets one only by
       winning a race.
     - moderate
     - Open. The interface's first condition names the limit. A larger table
       does not fit the fixed outline within the floorplan check.
     - ``+test=waitorder`` (case own reads, which counts the requests with Retry
       as their latest answer)
   * - W14
     - A request of the current round that gets the 16-cycle Retry each time it
       comes back restarts the give-up count, so while the request network stays
       congested it keeps every free place and a request that needs only a place
       is refused meanwhile.
     - moderate
     - No change. The 16-cycle Retry needs an entry or request-network space to
       stay missing, which cores and memory free (W1). The interface names it.
     - none
