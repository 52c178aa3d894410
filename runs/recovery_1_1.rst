Release 1.1: area and power recovery
=====================================

Release 1.0 (commit 95f9102, runs 13 and 14) spends 704,991 um\ :sup:`2` of
standard cells and 70.85 mW at the workload. This record first reads where
that goes in run 13's own build, then gives each change with the line of
this analysis that it answers, and then the runs that judged them.

Analysis of release 1.0
-----------------------

A1. Cell area by stage
~~~~~~~~~~~~~~~~~~~~~~

``scripts/area_by_stage.tcl`` reads run 13's netlist and stage databases.
Cells that keep their synthesized name count at their synthesized area, with
their growth from resizing and from the floorplan's ``scan_replace`` apart,
and cells with new names are sorted into repair buffers, hold delay cells
and the clock tree by name. The final total
equals sign-off's ``cell_area_um2`` (704,990.56 um\ :sup:`2`).

====================== ======== ======== ======== ======== ======== ========
Area (um\ :sup:`2`)    Synth    Placed   Tree     CTS      Global   Final
                                                           route
====================== ======== ======== ======== ======== ======== ========
Tie cells              32,652   32,594   32,594   32,594   32,594   32,594
Repair buffers         80       40,189   40,189   41,595   61,410   61,530
Hold delay cells       0        0        0        10,190   11,463   13,701
Resized cells (growth) 0        454      454      555      1,840    1,843
Scan flops (growth)    0        63,025   63,025   63,025   63,025   63,025
Clock tree             0        0        32,129   32,129   32,129   32,129
Antenna diodes         0        0        0        0        1,633    2,243
Other synthesized      497,920  497,925  497,926  497,926  497,926  497,926
Total                  530,652  634,187  666,317  678,014  702,020  704,991
====================== ======== ======== ======== ======== ======== ========

The lines of this table are cited below as A1.1 to A1.4:

* A1.1: 4,491 tie cells (32,594 um\ :sup:`2`, 4.6%), one for each constant
  pin. 3,401 hold ``RESET_B`` of a flop without a reset high, 1,084 tie the
  SRAMs' static pins.
* A1.2: repair buffers 61,530 um\ :sup:`2`. Placement's repair added 40,189
  (fanout 22,152, wire 21,521 in the final names), repair on global routes
  19,815 more.
* A1.3: hold delay cells 13,701 um\ :sup:`2` (839 ``sg13g2_dlygate4sd3_1``),
  10,190 of them after the clock tree.
* A1.4: the clock tree 32,129 um\ :sup:`2`, of which 457 ``sg13g2_buf_16``
  make 20,730 and 336 dummy loads 3,881.

The scan flops' growth (63,025 um\ :sup:`2`) is the price of full scan and is
not a repair.

A2. Power by unit and group
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/enable_duty.py`` splits sign-off's per-instance power of run 13
(typical corner, workload activity from the final netlist) by unit. Registers
go by their names; logic goes to the unit whose registers its fanout reaches
first, and clock buffers and gates to the clock network. The groups equal
sign-off's.

======================= ========== ============= ====== ======= =======
Unit (mW)               Sequential Combinational SRAM   Clock   Total
======================= ========== ============= ====== ======= =======
MAC array               11.554     16.808        0      0       28.362
Clock network                                           14.659  14.659
Crossbar                2.199      2.304         0      0       4.503
BIST port               2.600      0.325         0      0       2.925
Queue banks (4)         0.779      0.382         8.884  0       10.045
Pass-through            1.421      1.175         0      0       2.596
Link, core side         1.694      0.046         0      0       1.740
Partial banks (4)       1.332      0.171         0.709  0       2.213
Link, fabric side       0.691      0.049         0      0       0.740
Other units             2.293      0.776         0      0       3.069
Total                   24.563     22.036        9.593  14.659  70.851
======================= ========== ============= ====== ======= =======

* A2.1: the clock tree's 480 ``sg13g2_buf_16`` burn 8.72 mW and its 505 leaf
  ``sg13g2_buf_4`` 5.36 mW. The 84 ``sg13g2_buf_16`` below the accumulator
  gate serve 288 flops and take 2.2 mW.
* A2.2: the BIST port's registers take 2.60 mW on an ungated clock, though
  BIST never runs in the workload.

A3. Register enables and SRAM selects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same script simulates the flattened RTL with the locked testbench's
workload run and counts, for every register, the cycles of its clock after
reset in which its load enable is active and in which its value changes.
Groups of 16 bits or more:

========================== ===== ========= ======= ======== ========
Group                      Bits  Clock     Gated   Enable % Change %
========================== ===== ========= ======= ======== ========
MAC M1 and M2 registers    927   core_clk  no      100      68 to 100
MAC accumulators           288   core_clk  yes     99.85    99.85
Operand lane copies        234   core_clk  no      100      83 to 100
Pass-through stages        144   core_clk  no      100      100
Queue bank read data       128   core_clk  no      70 to 80 15
Partial bank read data     256   core_clk  no      3.7, 7.5 3.7, 7.5
BIST port registers        350   core_clk  no      0 or 100 0
Link counters, core side   128   core_clk  no      100      0 to 5
Link holding registers     147   core_clk  no      7.16     0 to 5
Link status, fabric side   147   fabric    no      10.03    0 to 7
Output buffer entries      592   core_clk  yes     0.62     0.62
MAC store register         288   core_clk  yes     4.99     4.99
Preload registers          288   core_clk  yes     3.74     3.74
========================== ===== ========= ======= ======== ========

* A3.1: the MAC array's pipeline and the lane copies are busy in every cycle
  of the workload (the window reader issues a window on each of the 20
  cycles of a snapshot). Gating them saves nothing.
* A3.2: the partial banks' read registers load in 3.7% (bank 0: 7.5%) of the
  cycles on an ungated clock.
* A3.3: every BIST register is clocked in every cycle, and none changes.
* A3.4: the core side's four event counters are written in every cycle and
  change in at most 5%; its holding registers load in 7.16%.
* A3.5: the fabric side's status registers load in 10.03% of fabric_clk
  cycles.

=========================== ============ ======== ======= ========= ===========
SRAM                        Chip select  Write %  Read %  Read used Idle select
=========================== ============ ======== ======= ========= ===========
Queue banks 0 and 3         74.9, 69.9   14.98    69.90   69.90     0
Queue banks 1 and 2         84.87        14.98    79.88   79.88     0
Partial bank 0              14.98        7.49     7.49    7.49      0
Partial banks 1 to 3        7.49         3.74     3.74    3.74      0
=========================== ============ ======== ======= ========= ===========

* A3.6: no SRAM is selected in a cycle without an access, and every read
  word is taken, so the selects stay as they are.

A4. Flow timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 13's final layout was timed in the flow's session with each difference
between the flow and sign-off switched on its own:

=============================== ============ ============= ========= =========
Standard-cell Liberty           Parasitics   Case analysis Setup     Hold
=============================== ============ ============= ========= =========
Kit (revision 0.1.4)            Flow's       Free          -0.1204   -0.0206
Kit (revision 0.1.4)            Sign-off's   Functional    -0.1204   -0.0205
Flow platform (revision 0.1.3)  Flow's       Functional    +0.0614   +0.0033
Flow platform (revision 0.1.3)  Sign-off's   Functional    +0.0614   +0.0033
=============================== ============ ============= ========= =========

* A4.1: the whole gap of 0.181 ns is the Liberty. Sign-off reads the flow
  platform's copy of the standard cells, revision 0.1.3, and the flow read
  the kit's revision 0.1.4, whose cells are slower. The extraction and the
  free case analysis of ``scan_en`` and ``test_mode`` change nothing on the
  worst paths.
