Bench and mutants
=================

Commit ae69192, ``signoff run signoff/arlon_cov.toml --only
lock,design,bench,mutants``. The bench is built by Verilator and runs eleven
times, 1.05 s of simulation in all.

============================== ==========================
Check                          Result
============================== ==========================
bench                          11 of 11 runs pass
bench_cycles_per_snapshot      20 (limit 20)
mutants, all modules           28 of 30 caught (bar 26)
mutants, control logic         19 of 20 caught (bar 14)
============================== ==========================

One more mutant was replaced after a proof that it changes no output. Three
survive, and no test has been found for them yet:

* ``cov_link_fabric.sv`` line 101, bit 15 of the fabric side's snapshot
  counter stuck at 0. It shows only after 32,768 snapshots, far beyond a
  short run.
* ``cov_link_core.sv`` line 140, the capture condition of the status
  transfer inverted. It moves the moment at which a status value crosses by
  about a cycle, and the interface document states only an upper bound on
  that delay.
* ``cov_partial_store.sv`` line 92, the condition that loads the store
  address for the first store cycle inverted. The address register then
  takes the same value one cycle earlier, which differs only if the
  finishing detection changes in that cycle.

The bench's own coverage figures (100% of lines, 221 of 222 branches) come
from a run outside CI. The branch that is not reached is the ``test_mode``
bypass of the reset synchronizers, which every functional run holds low.
