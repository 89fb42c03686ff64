Mutants, the surviving lookup mutant
====================================

The mutation run (``signoff run signoff/home_slice.toml --only mutants``,
4 threads) catches 29 of 30 mutants (96.7%) and 20 of 20 in control logic.
The survivor is unchanged since commit 60eab38::

   survived  rtl/sb_lookup.sv:403  lookup_valid stuck at 1 in entry_write  (u_subbank_1)

We find it equivalent at the ports of ``home_slice``, so no bench run can
catch it.

Why it cannot be seen
---------------------

- ``entry_write`` drives only the enable and write strobe of the data SRAMs.
  The mutant differs from the design only in a cycle with
  ``lookup_response`` high and ``lookup_valid`` low.
- Both are registered from the same issue decision, but only
  ``lookup_valid`` has a reset. Such a cycle therefore occurs only at the
  first partition clock edge of a core reset, when a response issued in the
  cycle before, at most once a reset and sub-bank.
- In that cycle the mutant writes the queued response line into one data
  row. The row read out with it reaches only the line register of
  ``sb_data``, whose header valid is held low by the reset, and every flit
  that carries data reloads that register in its own lookup cycle.
- The written row is never read before it is written again. After the tag
  clearing every way is invalid. A way becomes valid only through a miss,
  whose entry blocks the line, holds the way from victim choice and can
  neither send nor close until the fill has written the whole row.

What was run
------------

- A scratch copy with the mutant in all eight sub-banks, outside the
  project's bench, ran the twelve bench runs and a stress run of 1,000 core
  resets in mid-traffic on four seeds. The spurious write occurred 359
  times (once in the project's own runs, in the resets run). A hash of every
  output port in every cycle matched the unmutated design in all 16 runs,
  and no run read a data row that had not been written since the reset.
- The bench's twelve runs took 3.2 s together.

Open
----

- The bench reaches a core reset in the cycle that a response issues only
  once, and never in sub-bank 1.
- All twelve bench runs that the specification's limit allows are in use,
  so a later case has to join an existing run.
