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

Directed cases and the first two survivors
------------------------------------------

Commit c393916, ``signoff run signoff/arlon_cov.toml --only
lock,design,bench,mutants,coverage``. The design review's R12 to R17 added
directed sections to the count_change, framing, core_reset and fabric_reset
runs, and ``ahb_hready`` is now driven as a bus drives it. On the RTL before
commit 8e8d475 every run failed, on the start-up read in the first cycle
after the fabric reset and on the first-beat flag of ``mat_tuser``.

Two survivors now have tests. The framing run ends with twenty frames that
each end in MARK_MISSING, with the next mark one cycle later each time, while
STATUS is read back to back, so a STATUS.ALIGNED captured at the wrong moment
shows with the counts of a frame that has ended. The workload run repeats a
512-snapshot frame until SNAPSHOT_COUNT reaches 32,768.

============================== ==========================
Check                          Result
============================== ==========================
bench                          12 of 12 runs pass, 43 s with the build
mutants, all modules           30 of 30 caught (bar 26)
mutants, control logic         19 of 20 caught (bar 14)
coverage                       100% of lines, 99.5% of branches
============================== ==========================

The survivor in ``cov_partial_store.sv`` line 92 stays. Under it the address
register keeps, in the first store cycle, the value that it took one cycle
earlier, which is the same store address, because the finishing detection
changes only at the slot's last window. The only other difference is the
address in cycles where the bank enable is low, which the macro ignores. No
test at the ports can see it, and the tool's proof did not finish, so it
counts as a survivor. The 32,768-snapshot workload run lengthens each
gate-level run of it, which sign-off repeats eight times.
