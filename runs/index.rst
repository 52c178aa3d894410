Runs
====

One row for each run that decided something. Setup figures are at the slow
corner (1.08 V, 125 C) with the functional constraints, 5% OCV and 0.21 ns
uncertainty; hold is at the fast corner. Before the clock tree, clocks are
ideal and parasitics are the platform's per-layer estimates. Area is the
standard-cell area of the netlist at that stage, without the macros.

===== =========== ============ ======== ======== ======== ========= ===== ========== ======================
Run   Commit      Stage        WNS (ns) TNS (ns) Hold WNS Overflow  DRC   Area (um2) Record
===== =========== ============ ======== ======== ======== ========= ===== ========== ======================
1     d2e67b2     synthesis    n/a      n/a      n/a      n/a       n/a   500,961    `trial_synthesis.rst`
2     53f584d     placement    -0.009   -0.009   -0.240   3,534     n/a   n/a        `first_placement.rst`
3     5e7eadc     placement    -0.226   -0.453   -0.211   0         n/a   513,187    `channel_placement.rst`
===== =========== ============ ======== ======== ======== ========= ===== ========== ======================

Overflow is the global-route trial on the placed database (Metal2 to Metal5).
DRC counts start with detailed routing.
