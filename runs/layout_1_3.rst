Power-up state and the layout of release 1.3
============================================

A simulation that starts every flop at a random value found the core's
power-up state in ERROR and IRQ_STATUS: the register side had left reset
while ``core_clk`` was stopped, and on the first ``core_clk`` edges, before
the core's reset synchronizer had taken the pin in, the core side of the
settings handshake could acknowledge the transfer that the register side
had started, with undefined status and events. This record gives the mend,
its test, and the layout that carries it with the earlier mends of release
1.3 (``resets_1_3.rst``), from run 55 on.

P1. The mend and its test
-------------------------

Each ``cov_reset_sync`` now has a pulse flop ahead of its two sampling
stages. The pin clears it without a clock, and it holds the sampled level
low until the domain is in reset, so any pulse of the pin, also one while
the clock is stopped, resets the whole domain, and the release still takes
two edges. ``req`` and ``ack`` are gated by the pulse flop and both stages,
so neither side of the handshake shows the other anything from the pin's
fall until its domain leaves reset. A pin pulse that lowers the gate always
resets the whole domain, which clears ``req`` or ``ack`` before the gate
opens again. Run 60's sign-off (P3) found the first version of that gate,
which also took the first stage, against the crossing rules; commit
12c82e2 gates with the sampled level and the second stage alone.

The bench cannot reach inside the block or start it from a chosen state, so
the ``core_reset`` run prepares one through the ports: a TLAST_EARLY beat
leaves an error on its way to the register side, ``core_clk`` stops 0 to 30
cycles later, both resets fall, the register side is released, read and
written (DET_COUNT 2, GROUP_COUNT 2, CTRL.ENABLE 1), and ``core_clk``
restarts 500 ns later with ``core_rst_n`` still low. One crossing bound
later STATUS, IRQ_STATUS and ERROR must read the core in reset, CORE_RESET
alone, and no error. Results of ``signoff run --only bench``:

============================ ==================================================
RTL                          ``core_reset`` run
============================ ==================================================
Before the mend (5f0b5b9)    BENCH FAIL at stop cycle 11: STATUS 03020201,
                             IRQ_STATUS 00000005, ERROR 00000001; and at stop
                             cycle 25: STATUS 03020201. The other eleven runs
                             pass.
After the mend (9e816af)     BENCH PASS; all twelve runs pass (so do they
                             on 12c82e2, with the short-pulse cases)
============================ ==================================================

Run by hand at a 10 ns core period, the old RTL fails at stop cycles 6 (with
ERROR 00000001), 16 and 26, and the new RTL passes. The case is a stand-in:
a stopped core, not a random power-up state, and only one or two of the 31
stop cycles land in the cycle before the core takes a transfer, so the test
rests on that timing. The lockstep beside release 1.0's RTL, with the change
applied to it, passes from the zero and ones starts (1,004,312 core cycles
each).

P2. The layout
--------------

Run 55 built commit 9e816af from the RTL at eight threads. Synthesis gave
38,408 cells (524,140 um\ :sup:`2`), 104 more cells than run 52's netlist and
1,874 um\ :sup:`2` more, although the RTL adds four flops and a few gates:
ABC maps the whole flattened design at once, and any change moves its
choices. The routing stage's global-route repair inserted 540 hold buffers
(run 52: 192), and the routed design extracted at -0.101 ns of setup with
1,078 hold buffers in all. Its routed ECO then failed in three ways, and
runs 56 to 58 answered them on run 55's routed database:

================================ =========================================== ===========================
Finding                          Cause                                       Change
================================ =========================================== ===========================
Rounds 1 to 3 repaired to about  An ECO repeater, ``sg13g2_buf_1``, drove     The setup and electrical
+0.09 ns on estimates and        329 fF at 1.7 ns of slew onto partial bank   repairs leave out
extracted -0.383, -0.625 and     1's read enable, a wire that its placement   ``sg13g2_buf_1``,
-0.376 ns                        estimate could not see (as in run 53).       ``sg13g2_buf_2`` and the
                                 Without ``sg13g2_buf_1`` and                 delay cells (run 57)
                                 ``sg13g2_buf_2`` the resizer took
                                 ``sg13g2_dlygate4sd2_1`` instead.
Shift-mode setup -0.661 ns       ``core_rst_n`` reaches the fabric side's    A fourth round times the
                                 synchronizer through the bypass and the     shift mode and buffers its
                                 reset tree only in shift; an input          slow drivers (run 57)
                                 ``sg13g2_buf_1`` at 1.16 ns and an
                                 ``sg13g2_nand2_1`` at 1.11 ns of slew on
                                 the pin's net, which no functional repair
                                 times.
Round 3's buffers did not take   ``insert_buffer`` adds a number to the      Each buffer is found as its
the wire of the slow drivers     buffer's name, so the step never found the  driver's only load and
(BIST group 2's                  buffer to move it beside its driver, and    placed there (run 58)
``sg13g2_o21ai_1`` kept 150 fF)  it stayed by the loads.
Sign-off read +0.010 ns where    ``at_mean_arrival`` picks each port         Each round reads the
the flow read +0.095 ns (run 58) budget's reference pin when the             constraints again after the
                                 constraints are read. The ECO read them     extracted parasitics (run
                                 before any parasitics, sign-off after its   60)
                                 extraction, and the reference of
                                 ``core_clk`` differed by about 0.11 ns: a
                                 session on run 58's final database read
                                 +0.0949 ns one way and +0.0091 ns the other.
================================ =========================================== ===========================

Run 57's first try took the delay cells as repeaters and extracted -0.353 ns
after round 1; it was stopped and rerun with them left out. Its fourth round
passed on its extraction, but the ``make`` loop ended there with an error
status that a rerun of that round alone did not repeat. Run 58's rounds
extracted -0.071, -0.062, +0.096 and, in the shift round, +0.741 ns (shift
mode), ``make shift-check`` passed (setup +0.627, hold +0.069 ns), and
sign-off's checks on its final database read:

======================== ============ ==============
Figure                   Run 58       Goal
======================== ============ ==============
Cell area                646,500 um2  652,000 at most
Power at the workload    59.166 mW    59.55 at most
Setup slack, slow        +0.0105 ns   +0.061 at least
Hold slack               +0.0703 ns   +0.003 at least
======================== ============ ==============

Its worst setup path at sign-off ran from ``snap_tuser`` into the ingest's
``write_slot[6]``, with the input delay counted from a reference register
clocked at 3.342 ns.

Run 56 tried to take back the hold buffers that the extraction shows
unneeded: 450 of run 55's 1,090 buffers named by the resizer kept every path
through them 0.08 ns above the first round's hold margin without their delay.
``remove_buffers`` refused every one of them (RSZ-0097), and removing them by
hand left the estimator inconsistent (EST-0104). Run 59 ran the same with
the parasitics estimated and read again after the removal, and was stopped
unfinished once run 58 had met the power goal without it.

P3. Sign-off
------------

Run 60 is ``make record`` at commit 0b01221 on the build of its ECO, which
reads the constraints again on the extracted parasitics in every round. The
flow extracted +0.139 ns of setup after the third round, and sign-off read
+0.1312 ns. Every goal was met (cell area 646,197 um\ :sup:`2`, power
59.154 mW, setup +0.1312 ns, hold +0.0773 ns), DRC, LVS and every own check
passed, and the record ended::

    FAIL  crossings    4 of 11 items passed
            fail reset/core_rst_n: core_rst_n to u_core_reset_sync.stage[0]: stage 1 of 2
            (u_core_reset_sync.stage[0]) must feed one flip-flop of its own clock and nothing
            else, and feeds u_core_reset_sync.stage[1], u_link_fabric.u_ack_sync.stage[0]
    FAIL  goals        9 of 10 items passed
            fail pending/power_mw: nothing fails under the pending row arlon_cov:goals:power_mw: remove the row
    SIGNOFF FAIL arlon_cov (not signed off): 29 passed; failed: crossings, goals; not applicable: frozen, levels, record

The gate on ``req`` and ``ack`` took the reset synchronizer's first stage,
which can go metastable, into logic that reaches the other domain, and the
crossing list named neither the gated handshake nor the pulse flops. The
gate needs only the sampled level and the second stage: the second stage
takes the domain out of reset on the edge on which the gate opens, and the
level holds it low from the pin's fall. Commit 12c82e2 drops the first
stage from the gate, lists the handshake's synchronizers with the gating
flops, the pin's path through the gate to the other domain's synchronizer,
and the pulse flops, whose clear the crossing check takes on its reason, and
removes the pending power row. Its mutants check also found a test missing:
with the pulse flop's memory cut (``~stage[1]`` stuck at 1) every run passed,
since no case gave a pulse shorter than a cycle. The ``core_reset`` and
``fabric_reset`` runs now end with reset pulses of 1 to 3 ns between two
rising edges of the pin's own clock, at three places in the cycle: the core
must enter reset, bring its settings back by itself and run the next frame,
and the register file must return to its reset values. With the pulse
flop's memory cut, both runs fail (``snap_tready never fell; STATUS
03010206, still ALIGNED``, and CTRL, DET_COUNT, GROUP_COUNT, IRQ_ENABLE and
IRQ_STATUS kept their values after a fabric pulse), and on the design every
run passes. A core pulse's CORE_IN_RESET and CORE_RESET are printed, not
checked, since the interface allows the register side to miss a pulse that
short.

Run 61 built the RTL of commit 12c82e2 through every stage at eight
threads. Its first ECO stopped in the second round: the setup repair tried
to buffer a net whose incremental global route reached one of its four pins
and ended the session with RSZ-0074. The rounds after the first now leave
buffering out of the setup repair (runs 58 and 60 had inserted no buffer
there), and the ECO ran again from the routed database. That ECO's second round
stopped its setup repair on the same message also without buffering, and the
round now goes on after such a stop (``eco: setup repair stopped, RSZ-0074``).
Its rounds then extracted -0.041, -0.012 and +0.157 ns of setup (the third
after buffering three slow drivers in BIST group 2). The fourth round, on the
shift mode's paths, buffered one slow driver (``_33308_``, 1.23 ns of slew)
but estimated the path at -1.202 ns and extracted it at -0.655 ns, so
``make shift-check`` failed::

    shift: slow corner, setup, worst slack -0.6552 ns
    shift: FAIL, a shift-mode path misses, see build/arlon_cov/route/shift_hold.rpt

Run 61 has no final database and no sign-off.

P4. The shift path and sign-off
-------------------------------

Run 61's shift-check failure, read on its routed database with its
extraction and the shift constraints (before the ECO, slack -1.174 ns):
``core_rst_n`` enters at the top edge near x = 822 um, passes its input
buffer and the bypass gates (``_33307_``, ``_33308_``) at x = 1567 um, and
then the core reset tree: eight buffers and one inverter that run down to
y = 525 um and back up to the fabric side's reset synchronizer at
(816, 1289) um, 70 um from the pin's input buffer. The pin's budget is counted from the mean register arrival
(3.60 ns in scan shift at the slow corner), so the bound of 23.142 ns
leaves 3.54 ns from the pin to the first stage, and the tree alone took
3.0 ns. The acknowledge synchronizer's path ran through the same tree to
the gate ahead of it (-0.384 ns). The driver step of the fourth round can
only speed the first stage of that chain.

The fourth round now moves the load pin at the end of such a chain (the
first stage's D pin, or the input of the one gate between the chain and the
endpoint) onto a new ``sg13g2_buf_4``, or ``sg13g2_inv_4`` where the chain's
stages after its first buffer invert, whose input is on the net of the
chain's first buffer and which is placed beside that buffer. The chain
itself and its other loads are untouched. Commit 7459e75 also keeps a
database that fails the shift check as ``eco_rejected.odb``.

Run 62 ran the ECO of commit 7459e75 on run 61's routed database, whose
stage inputs equal that commit's, at eight threads. Rounds 1 to 3 repeated
run 61's figures exactly (extracted -0.041, -0.012 and +0.157 ns of setup).
The fourth round started at -1.157 ns in shift, buffered ``_33308_`` and
then moved both loads (the counts of tree stages include the new buffer on
``_33308_``)::

    eco: sg13g2_inv_4 eco_split_0 drives u_link_fabric.u_core_reset_sync.stage[0]$_DFF_PN0_/D from eco_drive_4_019690/X's net, past 10 tree stages, slack was -1.202 ns
    eco: sg13g2_buf_4 eco_split_1 drives _62405_/C from eco_drive_4_019690/X's net, past 5 tree stages, slack was -0.491 ns
    eco: extracted, slow corner, setup WNS 1.384 ns, TNS 0.000 ns, hold WNS 0.109 ns, TNS 0.000 ns
    shift: slow corner, setup, worst slack 1.3842 ns
    shift: PASS

The final stage, the models and the views followed, ``make hand-off``
committed the views (commit 02783d3), and ``make record`` on that build
ended::

    SIGNOFF PASS arlon_cov: 31 passed; not applicable: frozen, levels, record

with the floorplan check, every own check and ``make reset-timing`` passing
after it. A ``signoff run --only crossings`` on the same final database,
before the record, had passed 12 of 12 items.

======================== ============ ==============
Figure                   Run 62       Goal
======================== ============ ==============
Cell area                647,191 um2  652,000 at most
Power at the workload    59.295 mW    59.55 at most
Setup slack, slow        +0.1575 ns   +0.061 at least
Hold slack               +0.0630 ns   +0.003 at least
======================== ============ ==============

The mutants check passed its bars (29 of 30, two others proved equivalent;
19 of 20 in control). Its draw kept bit 25 of the core's drop counter stuck
at 0 (``cov_link_core.sv`` line 140), which changes DROP_COUNT only after
2^25 dropped beats, about 33.5 million ``core_clk`` cycles at one beat a
cycle; the bench cannot preset the counter through the ports, so no test
was added, and the survivor is listed. The partial store's control mutant
(line 109) survives as before.

P5. Release
-----------

Run 63 is ``make release`` from a fresh clone of commit 7be7ed7, whose stage
inputs equal run 62's, into an empty build folder at eight threads. Every
stage repeated run 62's figures: the routed design extracted at -0.117 ns
as in run 61, the shift round at +1.384 ns, and the sign-off wrote a
``runs/signoff.csv`` equal to the committed one. That clone lies outside
the folder that holds the locked limits, so its verdict (``SIGNOFF PASS
arlon_cov: 31 passed; not applicable: lock, frozen, levels``) left the lock
out. A clone of commit 2a4cbe7 beside the project, given that build, then
ran ``make release`` again; the stage stamps held, the GDS, models and views
were written again from the same final database because the clone's files
are newer, and it ended::

    SIGNOFF PASS arlon_cov: 32 passed; not applicable: frozen, levels

with the floorplan check, every own check and ``make reset-timing``
passing after it.
