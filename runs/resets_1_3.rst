Settings across resets, resets on clock edges and scan_en in shift
==================================================================

Release 1.3 mends two faults of the settings crossing, makes both resets act on
clock edges so that no port output moves at an untimed moment, and times
``scan_en`` in scan shift. The RTL change needs a new layout, which runs 46 and
47 build from the RTL through every stage at the kit's standard-cell Liberty,
revision 0.1.4, which the locked limits time.

R1. The faults and their tests
------------------------------

Settings after a core reset. The fabric side keeps ``req`` high through a core
reset and loads its held settings only when a transfer starts, so the first
transfer that the core acknowledged after its reset could carry settings from
before it. The core side now takes only the status and events of that transfer
(``cov_link_core``, ``acknowledged``); its acknowledgement lets the fabric side
start the next one, which loads the registers as they stand after the release.

Counts at a frame mark. ``cov_ingest`` opened ``snap_tready`` from a copy of
the enable one cycle late and took the counts without that delay, so in the
cycle in which the core fell back to disabled with counts 1 x 1 at a fabric
reset it accepted a mark with those counts. It now registers the counts beside
the enable and takes that pair.

Outputs at a reset. Both synchronizers asserted their domain's reset as soon
as the pin fell, and ``ahb_hreadyout``, ``ahb_hrdata`` and the stream outputs
followed through gates and clear arcs that no timing covered. The
synchronizers now sample the pin on two edges in and out of reset. The
registers that drive a port alone or through logic (the ingest's ready logic,
the output buffer's valid flags, pointers and beat count, ``bist_rdata``,
``irq``) clear on the next edge, and ``snap_tready`` and ``mat_tvalid`` are
gated by the synchronized reset, so every stream, AHB, interrupt and BIST
output moves on an edge of its own clock through timed paths.

``scan_en`` in shift. Both modes held ``scan_en`` by case analysis. The shift
constraints now leave it free, so its 16 ns budget is timed into every scan
enable and clock-gate test enable.

The testbench ends its ``core_reset`` run with a register write during a core
reset (CTRL = 0, and counts 3 x 1, at core periods of 7.142, 10 and 12 ns) and
a sweep of count writes 0 to 60 ns before a core reset, and its
``fabric_reset`` run with sweeps of a short fabric reset as the holding
register frees and 20 to 110 ns after a write of ``CTRL.ENABLE``. It also
checks that no port output moves between rising edges of its clock. With the
two settings fixes taken out of the final RTL (``take_settings`` equal to
``capture``, ``det_applied`` from ``det_count``), the runs fail::

    core_reset:   BENCH FAIL at 150136.4 ns: core reset case a, CTRL 0 written in reset, core period 7.142 ns: snap_tready rose 103.5 ns after core_rst_n rose, with CTRL.ENABLE 0 for 1.5 us; frame mark taken before the enable
                  (also at 10 and 12 ns, and case b at 12 ns: DET_APPLIED 2, GROUP_APPLIED 2, expected 3x1)
    fabric_reset: BENCH FAIL at 156276.4 ns: fabric reset case a, delay 2 cycles: STATUS 03010106 after the mark: ALIGNED 1, DET_APPLIED 1, GROUP_APPLIED 1, expected 2x1; 25 matrix beats sent, 30 expected; ERROR 00000008 (MARK_MISSING)
                  (and case b at 48, 72, 74 and 78 ns: frame mark taken with counts 1x1)

With the fixes both pass (``settings across core resets done, 27 matrices
compared``, ``frame marks at fabric resets done, 564 matrices compared``). The
check on output edges fails on the RTL before these changes in the
``core_reset``, ``fabric_reset``, ``registers`` and ``bist`` runs (``a core_clk
port output moved between clock edges``) and passes after them. Case c of the
core reset (writes just before the reset) failed on the RTL before all the
changes but does not fail with only the settings fixes taken out, since the
reset now takes effect two edges later; it is kept as a check.

The lockstep run against release 1.0's RTL applies the same functional changes
to 1.0's RTL (``tests/lockstep_reference.patch``), so that it still compares
the clock gating alone; it passes from the zero and all-ones starts, and the
all-ones start may now fire assertions before the synchronizers take the reset
in. The four-state reset check passes, and its planted lost reset still fails
it.

R2. Run 46, the new layout
--------------------------

Run 46 built the layout in a worktree whose stage inputs equal commit 99d4d62,
at eight threads. Synthesis gives 38,304 cells (33,688 without buffers and
ties) and 522,266 um\ :sup:`2`; the outline is 1.0's, at 46.3% starting
utilization.

====================== ============ ============ ============ ============
Stage                  Setup WNS    Setup TNS    Hold WNS     Hold WNS
                       slow (ns)    slow (ns)    slow (ns)    fast (ns)
====================== ============ ============ ============ ============
Clock tree             -0.011       -0.022       +0.056       +0.030
Global route, repaired -0.477       -4.200       -0.016       +0.008
Routed, extracted      -0.140       -0.255       -0.113       -0.065
ECO round 1            +0.211       0            +0.048       -0.008
ECO round 2, final     +0.210       0            +0.094       +0.049
====================== ============ ============ ============ ============

The routing stage had no overflow after its final global route, no router
marker and no antenna violation; the incremental global route after
``repair_timing`` still ended in GRT-0116 and routed every net again, as in
release 1.1.

The first ECO (one round, as in release 1.1) met the functional targets but
stopped in the flow's shift check: hold missed by 0.052 ns from ``scan_en``
into scan enables of the partial banks' late-clocked read registers and by
0.040 ns from ``fabric_rst_n`` into its synchronizer's first stage, two paths
that only the shift mode times. Four changes to ``flow/eco.tcl`` followed, each
judged on the routed database:

* ``scan_en`` left free in the whole ECO read -11.9 ns of setup, since its
  untimed tree takes about 5 ns at the slow corner and reaches fabric_clk
  flops; the ECO now times only its hold into core_clk's scan enables.
* A 0.5 ns minimum delay from each reset pin to its first stage was met by a
  delay cell at the pin, ahead of the reset bypass, which broke the shift
  mode's recovery by 0.371 ns; the ECO now puts one delay cell on each first
  stage's own data pin.
* A second round in a session of its own reads the first round's extraction,
  with a hold margin of 0.09 ns, since the first round judged nets that its
  setup repair had changed by their placement estimate (0.050 ns repaired,
  0.003 ns extracted on a scan data pin), and mends what ``repair_timing``
  leaves with a buffer at the endpoint.
* Sign-off's parasitics check found the core delay cell's net without wires:
  it had been inserted before ``global_route -start_incremental``, which routes
  only the nets made after that. The cells now go in after it.

Sign-off of run 46 (``make signoff`` at commit 99d4d62, from the build folder
of run 46) then failed on four checks, with routing, DRC, LVS, slack,
electrical, power, equivalence, mutants and coverage passing::

    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/core_clk: 0.60411 ns (at most 0.5), partial_read_data[195]$_DFF_P_/CLK at 3.877, mean 3.272; 11 of 967 port registers over
            fail port_skew/shift/slow_1p08V_125C/core_clk: 1.4974 ns (at most 1.2), partial_read_data[93]$_DFF_P_/CLK at 4.77, mean 3.272; 128 of 4156 port registers over
    FAIL  gatesim      2 of 24 items passed
            fail synth/test=workload: fails from seed1, ones: BENCH FAIL at 11.3 ns: irq high in fabric reset
    FAIL  crossings    10 of 11 items passed
            fail unlisted/shift: 1062 crossings with no [[crossing]] entry
    FAIL  rebuilt      1 of 4 items passed

The port skew: with ``scan_en`` timed in shift every flop is on a port path,
and the partial banks' read registers sit on the bank branch up to 1.5 ns after
the mean to take the SRAMs' read data; six of them are also chain ends in the
functional mode. They are now listed as registers clocked apart
(``[[timing.offset]]``). The other five functional port registers over the
limit (the ingest's queue write data and frame slot, the output buffer's beat
count and read pointer, a pass-through stage) sat 0.50 to 0.58 ns before the
mean; the ECO's first round now buffers the clock pin of each port register
more than 0.45 ns early. Gate-level simulation: the testbench judged ``irq``
before the synchronizers had taken the reset in, from a random start; its
reset history now starts empty. Crossings: an entry that named the reset pins
in the shift mode made every path from them a crossing there; the entry lists
them with the scheme for a test mode that bypasses the resets. Rebuilt: the
committed views are release 1.1's.

R3. Run 47, the result
----------------------

Run 47 copied run 46's routed database and reran the ECO and the final stage
with the changes above, at commit 38fd4ea with the crossing entry of
83d155d; its stage inputs equal commit fec580a's. The ECO's first round
moved the five early port registers to within 0.41 ns of the mean::

    eco: clock of u_core.frame_slot[5]$_SDFFE_PN0P_ from 2.694 to 2.865 ns against the mean 3.270 ns
    eco: clock of u_core.u_output.read_pointer$_SDFFE_PN0P_ from 2.746 to 2.881 ns against the mean 3.270 ns
    eco: extracted, slow corner, setup WNS 0.148 ns, TNS 0.000 ns, hold WNS 0.094 ns, TNS 0.000 ns
    eco: extracted, fast corner, setup WNS 2.122 ns, TNS 0.000 ns, hold WNS 0.049 ns, TNS 0.000 ns
    shift: PASS

``make record`` at commit 94e3edc, from run 47's build folder, with the lock
compared::

    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (373.92, 1081.75) in arlon_cov
    FAIL  goals        7 of 10 items passed
            fail cell_area_um2: 6.568e+05 (at most 6.52e+05)
            fail power_mw: 59.651 (at most 59.55)
    SIGNOFF FAIL arlon_cov (not signed off): 27 passed; failed: drc, slack, rebuilt, goals; not applicable: frozen, levels, record

The slack and goals checks also failed on release 1.2's setup rows of the
pending list, which nothing failed under any more, and rebuilt on the
committed views, which were release 1.1's. After the hand-off of run 47's
views and a pending list without those rows (commit fec580a), a partial run
of slack and rebuilt on the same build passed both. The floorplan check, the
own checks (scan shift through all eight chains, latencies with the repeater
edit, outline, lockstep, compare-views with its fault, four-state reset) and
``make reset-timing`` passed on run 47's final design. The record figures
that this run wrote to ``runs/signoff.csv`` were not kept, since the layout
is not signed off.

=================================== ============== =============== =============
Figure                              Run 47         Release 1.1     Limit or goal
                                                   (run 34, 0.1.3)
=================================== ============== =============== =============
Setup, slow, functional             +0.0813 ns     +0.0641 ns      +0.061 ns
Hold, every corner and mode         +0.0489 ns     +0.0436 ns      +0.003 ns
Setup, shift, slow                  +0.339 ns      +0.697 ns       0 ns
Cell area                           656,804 um2    645,417 um2     652,000 um2
Power at the workload (estimate)    59.651 mW      57.85 mW        59.55 mW
Clock network / SRAM power          8.19 / 9.59 mW 7.81 / 9.59 mW
Static IR drop, worse rail          0.093%         0.100%          3%
Cells after synthesis               38,304         38,160
Flops                               4,360          4,348
Wire length                         3,393,616 um   3,372,420 um
DRC markers                         1              0               0
Port skew (sign-off figure)         0.718 ns       0.61 ns         by mode
Clock slew, typical                 116 ps         120 ps          150 ps
=================================== ============== =============== =============

The worst setup path runs from ``mat_tready`` to the output buffer's read
pointer, one of the registers whose clock the ECO delayed; the flow's own
extraction read the design's worst setup at +0.148 ns, so on this path it
and sign-off differ by 0.067 ns, which was not looked into.

Timing of the reset and scan enable paths (``make reset-timing``, run 47)::

    reset: func, core reset to snap_tready, slow corner, setup slack 0.2473 ns
    reset: func, core reset to the matrix stream, slow corner, setup slack 0.6573 ns
    reset: func, fabric reset to ahb_hreadyout, fast corner, hold slack 0.4108 ns
    reset: func, fabric reset to ahb_hrdata, slow corner, setup slack 1.8163 ns
    reset: func, core reset into the bist_rdata register, slow corner, setup slack 1.1316 ns
    reset: func, irq register to its port, fast corner, hold slack 0.2810 ns
    reset: core reset reaches 0 stream, AHB control, interrupt or BIST outputs through a clear arc
    reset: fabric reset reaches 0 stream, AHB control, interrupt or BIST outputs through a clear arc
    reset: shift, scan_en to every register and clock gate, slow corner, setup slack 14.4816 ns
    reset: shift, scan_en to every register and clock gate, fast corner, hold slack 0.1774 ns

With the planted fault that moves the interrupt register's clear pin onto the
fabric reset, the check fails (``reset: FAIL fabric reset reaches irq through
a clear arc``), in a scratch copy of run 46's final database and in
sign-off's ``faults`` check (10 of 10 caught).

Open after run 47
~~~~~~~~~~~~~~~~~

* One Metal2 spacing marker at (373.92, 1081.75), between the cells
  ``_46122_`` (a21o) and ``_46099_`` (nor2) of the synthesized logic, at the
  same place in runs 46 and 47, whose ECOs differ, so it comes from an
  earlier stage. The router reported no marker there. Run 48 mends it.
* Cell area is 0.74% and power 0.17% over the goals that release 1.2 set (1%
  over release 1.1 timed at 0.1.4). No area or power recovery has been tried
  on this layout. ``make area-stages`` on run 47's build counts the cells
  that each stage adds: 602,016 um2 after placement (4,310 repair buffers,
  799 shared ties), 628,156 after the clock tree and its repair, 653,191
  after the global-route repair (1,725 more buffers, 21,363 um2), 654,389
  routed (677 antenna diodes, 3,685 um2) and 656,804 after the ECO.
* The flow repairs the shift mode only in its routed ECO; the clock tree and
  routing stages still see ``scan_en`` held at 0.

R4. Run 48, the Metal2 notch
----------------------------

The marker of runs 46 and 47 lay on net ``_10692_``, which the routing stage
had left with a 5 nm jog on Metal2 beside a Via1 of cell ``_46122_``::

      NEW Metal2 ( 373915 1081920 ) ( 373920 * )
      NEW Metal2 ( 373915 1081630 ) ( * 1081920 )

Run 48 copied run 47's build folder and reran the ECO at commit b8ad651,
whose first round removes the wires of the seven nets on the two cells beside
the marker, so that the incremental routers redo them. The net now runs
straight (``Metal2 ( 373920 1081630 ) ( * 1081710 )``), the router again
reported no marker, and the timing is run 47's to the picosecond at the
flow's extraction (setup +0.148 ns, hold +0.049 ns). ``make signoff`` at
b8ad651 then passed DRC and every check but two::

    FAIL  drc          3 of 4 items passed
            fail pending/rule/M2.b: nothing fails under the pending row arlon_cov:drc:rule/M2.b: remove the row
    OPEN  goals        7 of 9 items passed
    FAIL  record       13 of 17 items passed
    SIGNOFF FAIL arlon_cov (not signed off): 29 passed; failed: drc, record; open: goals; not applicable: frozen, levels

The DRC row was then dropped from the pending list, and the record failed
against release 1.1's ``runs/signoff.csv``. Run 49, ``make record`` at
commit 33ed8f9 on run 48's build, then ended::

    PASS  drc          3 of 3 items passed
    OPEN  goals        7 of 9 items passed
            fail cell_area_um2: 6.568e+05 (at most 6.52e+05) [open: ...]
            fail power_mw: 59.651 (at most 59.55) [open: ...]
    PASS  faults       10 of 10 items passed
    SIGNOFF OPEN arlon_cov (not signed off): 30 passed; open: goals; not applicable: frozen, levels, record

and wrote its figures to ``runs/signoff.csv``, the record of a layout that is
not signed off; they equal run 47's in the table above. The committed views
equal the rebuilt ones (``rebuilt`` passed in run 48).

The layout picture of run 47 (``routed_run47.png``, drawn by
``scripts/gds_picture.py`` from its GDS) shows the same floorplan as
release 1.1.
