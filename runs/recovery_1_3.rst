Release 1.3: area and power recovery on the global routes
===========================================================

Run 49 left release 1.3's layout 4,804 um\ :sup:`2` over its cell area goal
(656,804 against 652,000) and 0.101 mW over its power goal (59.651 against
59.55 mW). This record reads where the routing stage spends area on a fresh
build of that layout (run 50), gives each change with the finding that it
answers, and the runs that judged them.

Run 50 built commit 2e97052 from the RTL on a new machine, at eight threads,
through the routing stage. Its stage areas equal run 47's (653,191 um\
:sup:`2` after the global-route repair, 654,389 routed, 677 antenna diodes),
so the flow repeats on this machine.

Analysis of run 50
------------------

A1. Electrical repair on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stage read its constraints with a slew limit of 2.0 ns on every
pin, below the kit's 2.507 ns, and repaired slew and capacitance with a
margin of 25%, so that it buffered every pin above 1.5 ns. A probe on run
50's global routes (before any antenna repair) ran that repair once with
each limit at the same margin:

======================== ============== ============== ===================
Slew limit               Pins over      Buffers        Cell area added
                         before repair  inserted       (um\ :sup:`2`)
======================== ============== ============== ===================
2.0 ns (runs 23 to 50)   1,228          987 in 617     21,236
                                        nets
Kit's, 2.507 ns          726            762 in 556     17,193
                                        nets
======================== ============== ============== ===================

Both left 8 pins over and no capacitance miss (224 before). Of the 326 nets
over 2.0 ns, 183 are driven by a scan flop (``sg13g2_sdfrbpq_1``), most of
them registers whose wires run 300 to 515 fF to the partial banks
(``partial_write_data``, ``store_image``, ``macro_address``).

The cap came from run 22, whose worst path at sign-off had an
``sg13g2_o21ai_1`` at 2.28 ns that the routed ECO of that time could not
buffer. The routed ECO now buffers and sizes on the extracted parasitics
(commit eb9729c), and sign-off judges slew at the kit's limits.

A2. Antenna diodes
~~~~~~~~~~~~~~~~~~

Run 50 repaired antennas three times:

==================================== ========== ======== ========
Repair                               Violations Jumpers  Diodes
==================================== ========== ======== ========
Global routes, before the repairs    286        257      457
Global routes, after the repairs     203        137      155
Detailed routes (three rounds)       44         0        65
==================================== ========== ======== ========

The incremental global route after the repairs ended with overflow, so the
stage routed every net again, and the second repair found 203 violations on
those new routes. The 457 diodes of the first repair had served routes that
no longer existed. They cost 2,486 um\ :sup:`2`.

A3. Recovery on extracted slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route estimate reads setup worse than extraction at most
endpoints (median 0.41 ns on run 13, ``recovery_1_1.rst``), so the stage's
own recovery, judged on that estimate, leaves cells larger than the
extraction needs. A recovery in the routed ECO, on extracted parasitics,
was tried as run 53 (below).

Changes
-------

=================================== ======= ==========================================
Change                              Answers What it gained where it was judged
=================================== ======= ==========================================
The routing stage repairs slew to   A1      4,043 um\ :sup:`2` fewer buffers in the
the kit's limit                             probe; see run 52
The first antenna repair inserts    A2      No diode before the repairs; see run 52
jumpers only, and diodes come with
the repair after the repairs
=================================== ======= ==========================================

Runs
----

===== ============= ============================================== ============ ===========
Run   On commit     What it tried                                  Cell area    Setup /
                                                                   (um\ :sup:`2`) hold (ns)
===== ============= ============================================== ============ ===========
50    2e97052       The head, through routing                      653,191 GR   -0.477 GR
                                                                   654,389      -0.140 /
                                                                   routed       -0.065
51    2e97052+      Both changes, the first antenna repair left    stopped      n/a
                    out altogether
52    a23f02b       Both changes, the first antenna repair with    646,070 GR   -0.176 GR
                    jumpers only                                   648,383      -0.073 /
                                                                   routed       -0.031
53    2e97052+      Run 50's routed design, with a power recovery  650,582      -0.780 /
                    in the ECO's first round at a 0.2 ns margin                 -0.006
===== ============= ============================================== ============ ===========

GR marks figures at the repaired global routes; the others are the flow's
extraction of the routed design before its ECO (slow-corner setup,
fast-corner hold), and run 53's after its first ECO round.

Run 51 stopped with a segmentation fault in the global router
(``GlobalRouter::removeNet``) as the stage removed chained buffers after its
first setup repair. Run 52 keeps the first repair with jumpers only (173 jumpers on 137 nets,
and no cell), and passed that point. Its incremental global route after the repairs ended without
overflow, its second antenna repair inserted 338 diodes, and the detailed
routes 87 more: 425 in all, against 677.

Run 52 spends 163 more hold buffers on the global routes than run 50 (192
against 60): with fewer buffers on the long register wires, those paths are
faster.

Run 53 ran the ECO's first round on run 50's routed design with
``repair_timing -recover_power 100 -setup_margin 0.2`` ahead of its repairs.
The recovery took back 5,207 um\ :sup:`2` and the round ended at 650,582,
but resizing a cell makes the resizer estimate its nets from placement again,
so the recovery judged them without their extraction. After the 1,226
rerouted nets were extracted, a repair buffer that it had sized down to
``sg13g2_buf_1`` drove 428 fF at 2.69 ns, over the kit's limit, and the
read enable of partial bank 1 missed setup by 0.780 ns. The second round
started with 69 slew and capacitance misses and left 43 after its
electrical repair, and was stopped. The recovery is not taken.

Run 54, the ECO on run 52
-------------------------

Run 54 ran the routed ECO on run 52's build. Its first two rounds are
``make views`` at commit a23f02b; the third round, which commit 5f0b5b9 adds,
ran with the same command and threads on the second round's database and
its extraction (written again from that database), and ``make views`` then
built the final stage and the views from it.

========================= =============== =============== ============ =========
Round                     Repaired on     Extracted,      Nets         Cell area
                          estimates       setup / hold    rerouted     (um\ :sup:`2`)
                          (setup / hold)
========================= =============== =============== ============ =========
Start (routed)            n/a             -0.073 / -0.031 n/a          648,383
1                         +0.179 / +0.051 -0.230 / +0.018 108
2                         +0.082 / +0.090 +0.038 / +0.046 588          651,088
3 without the driver step +0.080 / +0.090 +0.044 / +0.046 22
3 with the step after the +0.133 / +0.090 +0.043 / +0.046 26
repair
3, the step before the    +0.185 / +0.090 +0.186 / +0.055 42           651,292
repair
========================= =============== =============== ============ =========

After the second round the worst path ran from a read select of BIST
group 2's partial bank to its word register through two ``sg13g2_o21ai_1``
at 2.24 and 1.56 ns of slew, driving 150 and 94 fF of wire::

    fanout14663/X (sg13g2_buf_1)     0.252 ns slew
    _57863_/Y (sg13g2_o21ai_1)       0.150 pF  1.429 ns slew  1.229 ns
    _57867_/Y (sg13g2_o21ai_1)       0.094 pF  1.560 ns slew  1.844 ns
    u_bist.gen_group[2].gen_partial.u_group.word[4]$_DFF_PN0_/D   slack +0.038 ns

The kit has no stronger ``o21ai``, and ``repair_timing`` on a routed net
cannot buffer it (no global route to build a tree on). It swapped the
gates' pins, after which the resizer estimated their wires from placement
and read the path +0.08 ns or better, which extraction did not confirm.
This is the kind of path that the 2.0 ns slew cap on the global routes used
to buffer. The third round now reads the slow drivers on the extracted
parasitics before its repair, on the paths up to 0.05 ns above the
target, and puts an ``sg13g2_buf_4`` beside each: four drivers in BIST
group 2, after which the flow extracts +0.186 ns of setup and +0.055 ns of
hold, with no router marker and no antenna violation. ``make shift-check``
passed (hold +0.0551 ns at the fast corner).

``make record`` at commit 5f0b5b9 on run 54's build wrote these sign-off
figures to ``runs/signoff.csv``:

======================== ============ ==============
Figure                   Run 54       Goal
======================== ============ ==============
Cell area                651,292 um2  652,000 at most
Power at the workload    59.605 mW    59.55 at most
Setup slack, slow        +0.0359 ns   +0.061 at least
Hold slack               +0.0551 ns   +0.003 at least
======================== ============ ==============

The area goal is met. Power stays 0.055 mW over its goal, and sign-off read
setup 0.150 ns below the flow's extraction (+0.186 ns), under its goal. The
machine was replaced before the verdict, the DRC result, the own checks and
the worst sign-off path were read, and run 54 was not taken further: the
next layout (``layout_1_3.rst``) carries the RTL mend that followed it.
