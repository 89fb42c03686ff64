Mutants, a second draw
======================

The top's mutation check had not been run since the bench got its cases for
the partition's survivors (runs "Mutants, partition survivors"). We ran it at
commit 04eb59a, whose bench is that of commit b0dd175::

   PASS  mutants      2 of 2 items passed, 646 s
           note: survivor 23 (all): rtl/sb_lookup.sv:403: u_subbank_1.u_inq.lookup_valid stuck at 1 in 'assign entry_write = lookup_valid', in the logic of u_subbank_1.u_lookup.entry_write

That is 29 of 30 and 20 of 20 in control logic, as before, and the survivor is
the lookup mutant that is equivalent at the slice's ports (runs "Mutants, the
surviving lookup mutant"). The partition's check gave 29 of 30 and 20 of 20,
with survivor 16, also equivalent.

With nothing left to answer in the default draw, we drew a second set of
mutants at both levels (``--seed 2``) to see how the bench holds away from it.
The top caught 28 of 30 and 14 of 20 in control, exactly at the control bar.
The partition, first drawn once the bench had its first answer sweep, caught
25 of 30, below the bar of 26. Most survivors sat in the
transaction entries: InvAck counts above 15, a RecallAbsent that comes after
the owner's PutM, a victim flag stuck at its power-up value, and entry numbers
that the bench never reached in some sub-banks. The bench now has checks and
cases for every survivor that changes what the slice does, and the RTL is
unchanged.

Survivors and what catches them
-------------------------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Change
     - After
   * - top, default
     - 23
     - ``entry_write`` without ``lookup_valid`` (sub-bank 1)
     - survives, equivalent (below)
   * - top, seed 2
     - 3
     - hashed sub-bank of PutM and PutE with fold bit 2 inverted
     - hash run, evictions by address: the line is never freed (``no drain after 400 cycles``)
   * - top, seed 2
     - 24
     - ``got_absent`` of entry 4 written as 1 where reset writes 0 (sub-bank 0)
     - races, answer sweep: ``DataM ... before 1 answers to its Invs or recall``
   * - top, seed 2
     - 90
     - InvAck count decrement, bit 1 inverted (sub-bank 5)
     - races, answer sweep: the GetM never completes and the round's read gets Retry
   * - top, seed 2
     - 92
     - victim flag of entry 5 never loaded (sub-bank 5)
     - races, answer sweep: the read hit beside the GetM waits for its InvAcks
   * - top, seed 2
     - 93
     - any unblock counts as RecallAbsent (sub-bank 0)
     - survives, equivalent (below)
   * - top, seed 2
     - 95
     - RecallAbsent flag of entry 15 inverted (sub-bank 1)
     - races, answer sweep: ``DataM ... before 1 answers to its Invs or recall``
   * - top, seed 2
     - 101
     - InvAck count loaded without bit 3 (sub-bank 6)
     - races, answer sweep: ``DataM ... before 5 answers to its Invs or recall``
   * - top, seed 2
     - 108
     - every PutM also written at the entry's way (sub-bank 7)
     - waymask, full sets: ``DataE ... holds stale data``
   * - partition, default
     - 16
     - sharer bit 7 on a queued MemRead
     - survives, equivalent (runs "Mutants, partition survivors")
   * - partition, seed 2
     - 2
     - requester bit 16 kept in ``way_others``
     - survives, equivalent (below)
   * - partition, seed 2
     - 8
     - any RecallAbsent counts for entry 4
     - races, answer sweep, two recalls: ``DataM ... before 1 answers``
   * - partition, seed 2
     - 10
     - a read hit also reads a written-back victim's way
     - races, answer sweep: ``DataE to core 16 ... holds stale data``
   * - partition, seed 2
     - 29
     - entry 9 taken as open when entry 12 looks for lower free entries
     - deadlock, entry holes: ``MemRead ... reuses HID 0d before its Unblock``
   * - partition, seed 2
     - 30
     - InvAck count decrement, bit 4 stuck at 0
     - races, answer sweep, 31 sharers: ``DataM ... before 5 answers``
   * - partition, seed 2
     - 92
     - Retry timer increment with bit 2 stuck at 1
     - races, answer sweep round 15: ``Retry ... after 17 cycles, expected 25``
   * - partition, seed 2
     - 107
     - any unblock counts as RecallAbsent
     - survives, equivalent (below)
   * - partition, seed 2
     - 108
     - InvAck count decrement, bit 5 stuck at 0
     - survives, equivalent (below)

New checks and cases
--------------------

Every check follows a rule of the interface specification, and none fails on
a choice that the interface leaves free, such as the entry or way that a
request takes. The cases rely on those choices only to reach every entry and
both SRAM groups.

- The output monitor fails a DataS, DataE or DataM sent before every InvAck
  and recall answer for its own line has reached the slice, or after a
  RecallAbsent but before the owner's PutM or PutE has ("Home slice
  interface", Requests). It also fails data to a core that got an Inv of the
  same transaction.
- Hash runs give every line back, one with PutM and one with PutE, and another
  core then reads it and must get DataE with no recall ("Home slice
  interface", Evictions by cores).
- Full sets alternate PutM and PutE by way in every sub-bank (sub-bank 7 had
  only PutE), and are read back with the way mask on the other SRAM group.
- The directed run ends with an upgrade by every core in every sub-bank, each
  on a line shared with the next core, which alone gets an Inv.
- The races run ends with an answer sweep after a core reset. In round r the
  lowest r entries are held, so each case runs on entry r of every sub-bank:
  a GetM that invalidates 31 sharers (every bit of the count), with a read hit
  in the same set that must answer within 10 cycles (in round 15, with no
  entry left, Retry 25 cycles after the request, the 16 of the timer and the
  nine of a hit, with one cycle to spare); two recalls at once, the first
  one's RecallAbsent coming 60 cycles after its owner's PutM and the second
  one's in between; and a dirty victim requested again before its MemWrAck.
- The deadlock run ends with entry holes. All 16 entries of every sub-bank
  are held, two are freed and two new misses must take them. The 55 pairs are
  those in which the OR of the two numbers names a third entry, which stays
  held.

Survivor 24 looked equivalent, since in the source only reset writes that
constant. The late RecallAbsent catches it, so the netlist shares the
constant with the allocation.

In a scratch copy outside the repository, the 640 single-entry mutants of
the InvAck decrement, the count load, the RecallAbsent flag and the victim
flag (both power-up values) on every entry of every sub-bank all failed the
races run of the first answer sweep. The first version of the entry holes
took 11 pairs and missed survivor 29, which ORs entries 9 and 12 into 13
(28 of 30 and 18 of 20 with the bench of commit dfeb7ad).

Survivors equivalent at the slice's ports
-----------------------------------------

- 23 (top, default draw). The argument of runs "Mutants, the surviving
  lookup mutant" holds, since ``sb_lookup`` and ``sb_inq`` are unchanged. We
  repeated its scratch check with the bench of commit b174d2c. With the mutant
  in all eight sub-banks, a hash of every output port in every cycle matched
  the unmutated design in all twelve runs. On the bench of commit 04eb59a it
  also matched in a resets run stretched to 600 core resets on each of four
  seeds, where the spurious write occurred 707 times and no data row was read
  before it was written again.
- 93 (top) and 107 (partition). Any unblock flit for an entry counts as its
  RecallAbsent. That changes nothing unless an Unblock, InvAck or MemWrAck
  carries the HID of a transaction whose recall is still open. A transaction
  with a recall sends no Inv (an owned line has no other sharer), its WbData
  follows the recall, and its Unblock follows its data, which waits for the
  recall. Flits with other opcodes are dropped at the ingress. Only a sender
  that breaks the interface could show the mutant.
- 108 (partition). Bit 5 of the decremented InvAck count is always zero,
  because the count never exceeds 32 and an InvAck never arrives at a count of
  zero.
- 2 (partition). Requester bit 16 stays in the other-sharers test, which
  changes a GetM from core 16 only on a line in S whose sole sharer is core
  16. A line enters S from O with the owner and a different requester, or
  from S with the requester added, so it always has at least two sharers. The
  row "GetM, S, no sharer but R" of the interface's request table therefore
  cannot occur.

Cost
----

The middle column ran on the first three bench commits (bench as in commit
c268fc5) with the RTL of the main branch at that time, which has the east
landing registers, ``way_mask`` registered at the partition edge and the
reset copies, but not yet the event registers of commit a9c308f. The last
column is the final bench on the main branch's RTL of commit 4d754cf.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 04eb59a
     - First answer sweep
     - Commit b174d2c
   * - Top, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Top, seed 2
     - 28 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Partition, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Partition, seed 2
     - not run
     - 25 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Races run
     - 18 us simulated, 1.30 s
     - 37 us simulated
     - 41 us simulated, 3.10 s
   * - Deadlock run
     - 3 us simulated, 0.18 s
     - 3 us simulated
     - 9 us simulated, 0.70 s
   * - Twelve bench runs (``rtl_simulation_s``, top check)
     - 3.50 s
     - 3.77 s
     - 5.41 s
   * - Top check, bench, coverage and mutants
     - 10 min 48 s
     - 11 min 33 s
     - 13 min 27 s
   * - ``make bench``, Verilator build at three jobs
     - 5 min 42 s
     - not timed
     - 11 min 26 s

Wall times are the simulator's and sign-off's on a shared machine. The races
run has its own watchdog of 80,000 cycles, since it now takes about 33,000.
The build of ``make bench`` doubled because Verilator inlines every helper
call of the new cases (its largest C++ file went from 16.5 to 32.4 MB). The
bench's helpers read the bench's own state, which Verilator cannot keep out of
line, so we left it. The figure for commit 04eb59a is a build of that commit's
bench with the current RTL in a scratch folder. The sign-off checks build with
their own options and grew far less.

What was run
------------

All at three threads, from the project's root, each with its own ``--out``:

- ``signoff run signoff/home_slice.toml -j 3 --only mutants,bench,coverage``
  at commit 04eb59a (10 min 48 s), with the first answer sweep (11 min 33 s)
  and at commit b174d2c (13 min 27 s): every item passes each time.
- ``signoff run signoff/home_subbank.toml --only mutants,bench,coverage`` at
  commit 04eb59a with ``-j 2`` (5 min 10 s), and with ``-j 3`` with the first
  answer sweep (5 min 1 s) and at commit b174d2c (7 min 4 s): every item
  passes each time.
- ``signoff run signoff/home_slice.toml -j 3 --only mutants --seed 2`` at
  commit 04eb59a (16 min 22 s), with the first answer sweep (9 min 21 s) and
  at commit b174d2c (10 min 2 s).
- ``signoff run signoff/home_subbank.toml -j 3 --only mutants --seed 2`` with
  the first answer sweep (5 min 9 s, which fails the bar of 26 of 30), with
  the bench of commit dfeb7ad (4 min 12 s) and at commit b174d2c (4 min 33 s).
- ``make bench`` with the bench of commit b174d2c on the RTL before commit
  a9c308f: all twelve runs pass. At commit b174d2c only sign-off's bench item
  was run.

Open
----

- A draw at seed 2 is a probe, not part of sign-off. Other seeds were not
  tried.
- A mutant that changes only which free entry a request takes is not seen by
  any check, because the interface leaves the entry free. Entry holes see the
  choice only when it names an open entry.
- InvAck counts of 32 (a victim shared by every core) are not reached by the
  bench.
- The interface's row "GetM, S, no sharer but R" describes a state that
  cannot occur. The document was not changed.
