Macro spacing and the layout of release 1.4
===========================================

Release 1.3's GDS broke two of the kit's rules where macro rows 2 and 3 met
at the core's middle, y = 744.66 um, and sign-off's DRC passed it. This
record gives the cause, the check that now finds such faults, the floorplan
change, and the layout and sign-off of release 1.4 (runs 64 and 65).

M1. The fault and why sign-off passed it
----------------------------------------

Sign-off's DRC reads the kit's SRAM macros as black boxes: it checks the
block's shapes against the macros' pins and obstructions, and LVS compares
their pins, but neither reads the macros' drawn layers. The floorplan stood
rows 2 and 3 back to back with no space between them, and the kit's SRAM
layouts draw NWell out to their outline and Metal2 to within 0.03 um of
the long edge that rows 2 and 3 turn to each other. The two macros of each
column therefore left NWell notches and Metal2 gaps narrower than the
kit's NW.b (0.62 um) and M2.b (0.21 um) along the whole width of both
columns.

``make macro-drc`` (``scripts/macro_drc.py``) now checks the layout around
every macro with the macros' own layouts in it. It cuts four windows along
the edges of each macro's outline out of the block's GDS, reaching 6 um
outside and 4 um inside, and runs the kit's DRC runner on them: the main
deck with every table and the extra rules (``sg13g2_maximal``), flat and
without density. One run is made for each macro, and each master is run
standing alone in the same windows. A marker within 1 um of the edge of a
macro's window set is listed as at the cut and not judged, since the
cutting makes thousands of them (for example Act.a, Gat.c and M1.a on cut
shapes); a marker that the master gives alone, of the same rule at the same
place, is listed as the kit's own and not judged; every other marker fails
the check, as do a deck that did not finish, a missing report, a marker
without a shape and a macro count other than eight.

On the placed database of commit 1947d8b, streamed with the same script as
the final GDS (the macros stand where they stand in release 1.3's GDS), it
failed:

============================== ============================================================
Macro (lower left, um)         Markers inside its windows
============================== ============================================================
queue bank 2 (15.36, 607.69)   NW.b 4, at (15.750, 744.660), (301.300, 744.660),
                               (432.250, 744.660) and (717.800, 744.660); M2.b 1,034
queue bank 1 (15.36, 744.66)   the same 1,038
partial bank 2 (1126.395,      M2.b 1,288 along y = 744.660
625.88)
partial bank 1 (1126.395,      the same 1,288
744.66)
the four macros of rows 1, 4   none
============================== ============================================================

Each partial bank also gives eight ``metal1_pin_Offgrid`` markers at its
east end, which the master gives standing alone: Metal1 pin boxes of the
kit's cell ``RM_IHPSG13_1P_BLDRV`` lie 1 nm off the 5 nm grid wherever the
macro stands. They are the kit's own, listed and not judged.

The pictures show the east end of the queue column at the core's middle,
with NWell, Metal2 and the outlines (``scripts/gds_picture.py``):
``macro_gap_1947d8b.png`` from that placed layout, the rows touching, and
``macro_gap_run67.png`` from run 67's GDS, 2.52 um apart.

The check was seen to fail on that layout, and the fault ``macro_touch``
moves row 2's queue bank of a built GDS back onto row 3 and must see it
fail (on run 64's power-grid stage it gave NW.b 4 and M2.b 1,034 between the
two queue banks).

M2. The change
--------------

Rows 2 and 3 now stand 2.52 um apart, 1.26 um above and below the core's
middle (``flow/floorplan.tcl``). No pin of either master lies on the edges
that face each other, and the routing channel of the centre column, the
halos and the logic bands are placed from the macros' outlines as before.
The die, the core and every pin are unchanged.

The gap was first 1.26 um (run 64). A trial by hand on a 20 um high cut
across the meeting edges of two queue banks stacked as rows 2 and 3, with
the kit's runner as ``make macro-drc`` calls it, counting the markers more
than 0.5 um from the cut, gave:

============= =================================================
Gap (um)      Markers between the two macros
============= =================================================
0             NW.b 4, M2.b 1,034
0.40          NW.b 132
0.63          none
1.26          none
2.52          none
============= =================================================

Run 64's record then failed sign-off's DRC on NW.b1, 1.8 um of PWell
between NWell regions of different nets, with 392 markers along the gap
(at (1899.43, 744.66), (1896.62, 744.66), (1888.19, 744.66) and 389 more).
Sign-off checks a copy of the GDS in which the kit's macros keep their
NWell and metal but not their taps, contacts and vias, so the NWells of the
two macros count as different nets there; with the full layouts, ``make
macro-drc`` found no marker on the same GDS. The floorplan now takes
2.52 um, which holds NW.b1 as well as NW.b under either reading, and the
floorplan check holds rows 2 and 3 between 1.8 um (NW.b1) and 3.78 um (no
cell row between them) apart. That check had required the rows to touch
and also failed run 64; it now fails at 1.260 um on run 64's placed
database and at 0.000 um on commit 1947d8b's.

M3. Run 64: rows 1.26 um apart
------------------------------

Run 64 built commit f4824f4 from the RTL through every stage at eight
threads (synthesis is that of release 1.3), and ``make record`` ran on that
build at commit 00fca4e, whose stage inputs are the same:

================================ ============== =============
Stage                            Setup (ns)     Hold (ns)
================================ ============== =============
Clock tree                       +0.049         +0.033
Global route, repaired           -0.165         +0.078
Routed, extracted                -0.272         +0.007
ECO round 1, extracted           +0.056         +0.033
ECO round 2, extracted           +0.104         +0.054
ECO round 3, nothing to repair   +0.104         +0.054
ECO round 4, extracted (shift)   +0.951         +0.054
================================ ============== =============

The router left 0 markers and no antenna violation after the routing stage
and after each ECO round, and ``make shift-check`` passed. Sign-off ended::

    SIGNOFF FAIL arlon_cov (not signed off): 30 passed; failed: drc; not applicable: frozen, levels, record

with cell area 641,637 um\ :sup:`2`, power 58.974 mW, setup +0.1036 ns and
hold +0.0536 ns, the nine goals met, 11 of 11 faults caught (``macro_touch``
among them) and DRC failed on NW.b1 alone (862 rules). ``make macro-drc``
passed on its final GDS, and so did every own check and ``make
reset-timing``; the floorplan check failed on the touching rows that it
then required. Its figures were not kept in ``runs/signoff.csv``.

M4. Run 65: rows 2.52 um apart
-------------------------------

Run 65 built commit 67e024d from the floorplan on, on run 64's synthesis, at
eight threads, and ``make record`` ran on that build at commit 3d89610:

================================ ============== =============
Stage                            Setup (ns)     Hold (ns)
================================ ============== =============
Clock tree                       -0.141         +0.034
Global route, repaired           -0.402         -0.082
Routed, extracted                -0.223         -0.011
ECO round 1, extracted           +0.013         +0.030
ECO round 2, extracted           -0.056         +0.064
ECO round 3, extracted           +0.008         +0.068
ECO round 4, extracted (shift)   +1.167         +0.068
================================ ============== =============

Sign-off's DRC passed (862 rules), and so did every check but the goals::

    SIGNOFF FAIL arlon_cov (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, record

Setup was +0.0109 ns against the goal of +0.061 ns (cell area
650,540 um\ :sup:`2`, power 59.511 mW, hold +0.0678 ns). The floorplan
check passed at 2.520 um. The own checks and ``make macro-drc`` that follow
sign-off in ``make record`` were stopped unfinished, since the commit of the
change below made that ``make`` rebuild the ECO.

The worst path ran from ``snap_tvalid`` into the ingest's ``occupancy[5]``
(+0.009 ns in the flow's extraction), with the input delay counted from a
reference register clocked at 3.217 ns and ``occupancy[5]`` clocked at
2.738 ns. It ran through two buffers that the routing stage's repair had put
in front of the path's next gate alone: ``rebuffer17962``, an
``sg13g2_buf_1`` at 0.187 ns, and ``rebuffer17958``, an ``sg13g2_buf_2`` at
0.135 ns. Run 64's same path, without them, had +0.250 ns. The third ECO
round's ``repair_timing`` cannot rebuffer or unbuffer a routed net
(RSZ-0074, RSZ-0075) and stopped at +0.042 ns on its estimates, and so did
a trial with gate cloning. On run 65's ECO database, with its extraction:

============================================== ======================
Trial                                          Worst setup, estimate
============================================== ======================
As built                                       +0.009 ns
Both buffers sized up to ``sg13g2_buf_4``      -0.029 ns
Both buffers taken out                         +0.084 ns
============================================== ======================

The bigger buffer's input slows the weak gate ahead of it, so the third ECO
round now takes out each ``sg13g2_buf_1`` or ``sg13g2_buf_2`` with a single
load on the paths within 0.05 ns of its setup target, puts the load back on
the buffer's input net, and routes that net again (commit 0f0cc07).

M5. Runs 66 and 67: the ECO that takes the weak buffers out
-----------------------------------------------------------

Run 66 ran the ECO of commit 0f0cc07 on run 65's routed database, rebuilt in
an empty build folder from a fresh clone (the same database: every stage
input equal, eight threads). Its third round took four buffers out
(``rebuffer17958``, ``rebuffer17962``, ``rebuffer18713`` and
``rebuffer18871``) and extracted +0.063 ns, but the stage's constraint check
then failed the round: reading the extraction again after the removal
warned of the removed buffers' entries (STA-1648, STA-1650), which the check
takes for a mismatch. Commit c2b8292 holds back those two warnings for
that read alone.

Run 67 ran the ECO of commit c2b8292 on the same build folder, from run 65's
routed database. Its first two rounds were run 65's, and its third took out
the same four buffers:

================================ ============== =============
Stage                            Setup (ns)     Hold (ns)
================================ ============== =============
ECO round 1, extracted           +0.013         +0.030
ECO round 2, extracted           -0.056         +0.064
ECO round 3, extracted           +0.063         +0.068
ECO round 4, extracted (shift)   +1.167         +0.068
Final stage's own report         +0.082         +0.041
================================ ============== =============

The router left 0 markers and no antenna violation after each round, and
``make shift-check`` passed (setup +1.167 ns, hold +0.068 ns in the shift
mode). ``make record`` then ran on that build in the clone at commit
d5343e6 and ended::

    SIGNOFF PASS arlon_cov: 31 passed; not applicable: frozen, levels, record

======================== ============ ============== ================
Figure                   Run 67       Run 62 (1.3)   Goal
======================== ============ ============== ================
Cell area                650,475 um2  647,191 um2    652,000 at most
Power at the workload    59.509 mW    59.295 mW      59.55 at most
Setup slack, slow        +0.0655 ns   +0.1575 ns     +0.061 at least
Hold slack               +0.0678 ns   +0.0630 ns     +0.003 at least
======================== ============ ============== ================

DRC ran 862 rules with no marker, LVS passed, and 11 of 11 faults were
caught, ``macro_touch`` among them. The floorplan check (rows 2 and 3
2.520 um apart), every own check, ``make reset-timing`` and ``make
macro-drc`` passed on the same build; ``make macro-drc`` found no marker of
the block's own around any of the eight macros, the kit's own eight
``metal1_pin_Offgrid`` markers in each partial bank, and 4,428 to 8,393 markers a
macro at the windows' cut lines. Setup and power are close to their goals:
0.0045 ns above +0.061 ns and 0.041 mW under 59.55 mW.

M6. What is left
----------------

``make release`` has not run on run 67's layout, so release 1.4 is recorded
but not released. ``make macro-drc`` judges only what lies within 6 um of a
macro and more than 1 um from its windows' edges, and runs the kit's decks
flat. Rules that depend on nets are weakly covered by it: which NWell
regions count as one net depends on the connections that a window holds,
and on run 64's GDS it found no NW.b1 marker between rows 2 and 3, 1.26 um
apart, where sign-off's DRC, without the macros' taps, found 392. The trial
table of M2 was run by hand and its script is not committed.
