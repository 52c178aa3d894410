Trial synthesis and the choice of L
===================================

Run 1, commit d2e67b2, ``make count``: Yosys with ``read_slang``, flat, ABC
mapped for delay at 7.142 ns against the slow corner Liberty, with ABC's
buffers removed. L was overridden for the count only.

=== ======= ======= ===== ============================ ===================
L   Cells   Buffers Ties  Cells without buffers, ties  Cell area (um2)
=== ======= ======= ===== ============================ ===================
3   37,923  12      4,337 33,574                       500,961
4   63,333  12      6,188 57,133                       808,373
=== ======= ======= ===== ============================ ===================

The specification plans about 31,000 cells. L = 3 is nearest, so the top keeps
L = 3. Only the count at L = 3 lies under the locked ceiling of 62,000 cells.

The tie cells come from the kit's flip-flops, which all have a reset pin.
Every flip-flop that the RTL leaves without a reset gets its own tie-high on
``RESET_B``, which is the usual cost on this kit.

At L = 3 the starting utilization of 46% gives a core of 1886.40 x 1451.52 um
(2.738 mm2), inside the specification's range of 2.56 to 2.95 mm2.
