Design review
=============

The plan of ``arlon_cov`` was reviewed once, before design work, by reviewers
who had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show, each
with a failing case. The plan was then fixed, and the specification states the
fixed design. The table keeps each finding with the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - DET_COUNT = 1, GROUP_COUNT 2 to 4, back-to-back snapshots. The store
       register took the group sum at the edge where the next group's first
       window already needed it. The preload copy came one cycle late and the
       matrix was wrong, or a stall gave 21 cycles per snapshot.
     - high
     - Same-detection follow-on. Its first window adds the product to the
       accumulator's own finished sum, and no load is made. In every slot the
       store comes before the load.
     - ``+test=single_detection`` (DET_COUNT = 1 with GROUP_COUNT 2 to 4 and
       gaps of 0 to 8 cycles, bit-exact sums and 20 cycles per snapshot, and
       DET_COUNT = 2 back to back)
     - passes (bench, commit ae69192)
   * - R2
     - The stream had no framing. A core reset after beat 3 of a snapshot let
       the upstream resend beat 4 as beat 1, and every later snapshot
       straddled two real ones. A five- or seven-beat snapshot did the same.
     - high
     - ``snap_tlast`` on the sixth beat and a frame mark on ``snap_tuser``.
       After a framing error or a core reset the ingest drops beats up to the
       next frame mark. Errors set an ERROR bit and a core reset sets
       IRQ_STATUS.CORE_RESET, and either can raise the interrupt.
     - ``+test=framing`` (``snap_tlast`` early and late, frame mark inside a
       frame and missing), ``+test=core_reset`` (core reset alone in
       mid-snapshot)
     - passes (bench, commit ae69192)
   * - R3
     - Counts took effect in mid-frame. DET_COUNT written from 100 to 40 while
       the sequencer was at group 1, detection 50 mislabelled the rest of the
       frame. GROUP_COUNT written from 4 to 2 during group 3 left the frame
       without a last group.
     - high
     - Counts are written to shadow registers and applied at a frame mark.
       The applied counts are readable in STATUS.
     - ``+test=count_change`` (counts changed between back-to-back frames and
       written during a frame)
     - passes (bench, commit ae69192)
   * - R4
     - ``mat_tready`` held low. A result arrives 25 cycles after its snapshot
       starts, but snapshots start every 20. Admission by free entries let in
       one result more than the output buffer holds, and it was lost.
     - medium
     - Admission by credits, the free entries less the last-group snapshots
       in flight.
     - ``+test=backpressure`` (``mat_tready`` low for longer than the queue
       takes to fill, no matrix lost or repeated)
     - passes (bench, commit ae69192)
   * - R5
     - At L = 3 and p = 9 the unused fourth read hit word 0 of the next slot,
       which port A may write in the same cycle. The macro has no collision
       handling and its model hides the fault.
     - medium
     - Port B is enabled only on the L banks that hold the window.
     - Assertion in the queue bank wrapper, where a read and a write of one
       word in one cycle fail the run, in every RTL run, together with the
       port B enables
     - passes (bench, commit ae69192)
   * - R6
     - Toggle synchronizers and a one-sided reset. With an odd event count, a
       fabric reset cleared the last-seen flop while the core toggle stayed
       at 1, and an event and ``irq`` appeared from nothing.
     - medium
     - Events and counts cross by the four-phase handshake, not by
       free-running toggles. Events live only in the core's pending flags.
     - ``+test=fabric_reset`` and ``+test=core_reset`` (each reset alone with
       an odd event count, and a register read in the first cycle after the
       reset ends)
     - passes (bench, commit ae69192)
   * - R7
     - The centre column could not hold the MAC array. 1,825 um less 1,487 um
       of macros left 338 um, or 298 um inside halos, while the array at
       L = 3 is about 340,000 um\ :sup:`2`. That is over 80% local density
       before the clock tree.
     - high
     - Macros in four rows facing two full-width logic bands. The MAC array
       sits at the die centre across the column and the inner ends of both
       bands. The column width is derived from the outline.
     - Placement record under ``runs/`` (density per region and the layout
       picture)
     - read at run 2: centre column 50.5%, between rows 2 and 3 54.5%
   * - R8
     - North-south wires exceeded the routable path. Only Metal2 and Metal4 in
       the centre column cross between the halves, about 700 tracks each, and
       the pass-through, the bank data and a full-width BIST bus needed over
       600 of them.
     - high
     - Every macro faces a logic band directly, the MAC array sits between
       the bands, and the BIST port is narrow. The congestion of the column
       is read at global route before the outline is frozen.
     - Global-route record under ``runs/`` (congestion and overflow of the
       centre column, layout picture)
     - passes (run 3: zero overflow, 539 of 850 Metal4 tracks in the channel)
   * - R9
     - ``bist_`` inputs ended at macros clocked about 0.7 ns early. The first
       registers on those port paths missed the port-register skew limit of
       3% of the period or 500 ps from the mean.
     - medium
     - Every ``bist_`` input is registered near the south pins on the
       register tree before it fans out.
     - Sign-off clocks check (port skew) in the first full sign-off run
     - passes (run 5, sign-off clocks check)
   * - R10
     - The plan gave 0.85 ns as the SRAM input hold at the slow corner. That
       holds for the address only. Data and mask need 1.03 to 1.05 ns, and a
       data path fixed to 0.85 ns would fail hold by up to 0.2 ns.
     - low
     - Figure corrected. The macros are clocked about 0.7 ns ahead of the
       register tree.
     - Sign-off hold at the slow and fast corners
     - passes (run 13: worst hold +0.0033 ns over every mode and corner,
       at a partial bank's data pin at the fast corner)
   * - R11
     - Found at the first placement, not by the review. The placer filled
       the centre column between the middle macro rows with logic and spread
       the output buffer over both bands, and global routing overflowed in
       3,534 cells over the middle macro rows (run 2).
     - high
     - The centre column between rows 2 and 3 has no cell rows and serves as
       the routing channel between the bands. The output buffer is held at
       the east end of band A during global placement.
     - Global route of run 3 (zero overflow) and the floorplan check, which
       fails on any row or cell in the channel
     - passes (run 3)

A second reading of the plan against the requirements raised six more
cases, all about resets, framing and counts at the edges of a frame. Four
held for the plan but not for the design, which already met them, and two
needed a change to the RTL. Each has a directed test in the run named. The
four that the design met also passed on the RTL before the two changes, in a
copy of the bench with the start-up read and the first-beat check relaxed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R12
     - Counts written for frame N+1 while up to 85 snapshots of frame N
       were still queued. Copying them at N+1's mark ended N early and took
       its last detections as group 0 of N+1.
     - high
     - The ingest takes the counts at the mark and hands them to the
       sequencer with the frame's first queue slot. It holds the next mark
       until the sequencer has taken them.
     - ``+test=count_change`` (100 x 4 at full rate, DET_COUNT = 50 written
       in group 1 and in the last group, then a 50 x 4 frame)
     - already met by the design
   * - R13
     - A framing error in mid-frame left the sequencer at its old place, so
       the next frame's sums were added to the wrong matrices. A short frame
       and an extra snapshot after a frame were not defined.
     - high
     - The sequencer starts every frame at detection 0 of group 0 when it
       meets the frame's first slot. The interface document now states that
       a short frame loses the next one with its mark and that an extra
       snapshot is MARK_MISSING.
     - ``+test=framing`` (early ``snap_tlast`` in snapshot 150 of 400, a
       frame one snapshot short, an extra unmarked snapshot)
     - already met by the design
   * - R14
     - A core reset alone cleared the core's copy of the settings, and with
       no new register write the core stayed disabled while the registers
       read enabled.
     - high
     - The settings transfer repeats without pause, so the register values
       reach the core again after its reset.
     - ``+test=core_reset`` (reset in mid-traffic with no register write
       after it, then an exact 100 x 4 frame)
     - already met by the design
   * - R15
     - A write whose address phase came in the first cycle after
       ``fabric_rst_n`` rose met the register file still in reset, and was
       answered OKAY and lost. AHB-Lite lets no slave refuse an address
       phase.
     - high
     - The address-phase stage has no reset and ``ahb_hreadyout`` is held
       low in that transfer's data phase until the registers are out of
       reset, when it is served.
     - ``+test=fabric_reset`` and the start-up of every run (a read and a
       write in the first cycle, ``ahb_hready`` driven as a bus drives it)
     - fixed (every run failed on the RTL before the fix)
   * - R16
     - A fabric reset in mid-frame stopped the core at an undefined point,
       and what happened to the queue, the frame and the stream was left
       open.
     - medium
     - Disabling, by a write or by a fabric reset, stalls the west stream
       at a snapshot boundary and keeps the frame. After the next enable the
       frame goes on, and new counts apply from the next mark.
     - ``+test=fabric_reset`` (reset near detection 50 of group 2, frame
       exact after the enable, new counts on the next frame)
     - already met by the design, now stated in the interface document
   * - R17
     - A core reset after two beats of a five-beat matrix left the angle
       solver with two beats that it joined to the next matrix.
     - medium
     - ``mat_tuser[7]`` marks the first beat of every matrix, and a
       receiver drops an unfinished matrix when it sees the flag.
     - ``+test=core_reset`` (cuts after 1 to 4 beats, receiver never reset)
     - fixed (every run failed on the RTL before the fix)

The bench rows passed in the sign-off bench run at commit ae69192, where the
R5 assertion never fired. R7 and R8 were read at the first placement (run 2
in ``runs/``): the density is moderate everywhere, and the centre column has
room for its crossings (649 of 831 Metal4 tracks at the worst row), but nets
that join the two bands beside a macro column overflow over the middle macro
rows, so R8 stayed open until the placement change of R11 (run 3) brought
the overflow to zero. In the first whole sign-off run (run 5) the clocks check
passed, port skew included (R9), and hold passed at every corner except one
SRAM data pin at the fast corner, 7.5 ps short. In run 8, the first kept
layout, and in run 13, which gave SIGNOFF PASS, both checks pass in both
modes at every corner (R9, R10). The other testbench runs
(``+test=workload``, ``+test=extremes``, ``+test=registers``, ``+test=bist``
and ``+test=random_stalls``) cover the rest of the specification and are not
tied to a finding.

The reviewers also recomputed these and found them sound: the
forward-backward windows at L = 3 and L = 4, the bound of 671,088,640 below
2\ :sup:`31`, the 13-bit lanes, the 288 and 512 accumulator bits, the 85 queue
slots, the SRAM read path, stage X, the pass-through segments, the port
budgets and the static IR drop.

Release 1.1: clock gates on idle registers
------------------------------------------

Release 1.1 adds five clock gates (see Clocking in the specification). The
change was read against the specification and the interface document before
its first layout run, by a reviewer who had no part in it, with the same
rules as above. One fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - A two-state RTL simulation that powers up with a reset synchronizer's
       output at 0 holds that domain in reset from time 0, so its reset never
       has an edge. The new gates on the fabric side's status register, the
       core side's event counters and the BIST port were closed in reset, so
       those registers kept their power-up values. STATUS then read
       0x03055e0c after a fabric reset instead of 0x03000000, against the
       interface document's "counter and status registers read 0 after a
       fabric reset". Silicon and the sign-off's own runs, which start from
       zeros or ones, are not affected.
     - medium
     - Each of the three gates is also open while its domain's reset is
       asserted, as the configuration registers' gate already was.
     - ``scripts/gating_lockstep.sh`` with the random power-up starts 10 and
       17 (failed before the fix, passes after), and the locked bench's
       ``+test=registers`` with Verilator's random reset values, seed 5
     - fixed

The reviewer also worked these through and found them sound: the six-cycle
trail against the deepest BIST access (in the reviewed version, which took
the trail from ``bist_en``, a five-stage trail still passed the lockstep and
a four-stage one failed), every new gate in scan
shift (each passes the clock with ``scan_en`` high), the qualified crossings
into the fabric side's status register and into the core side's holding
register (both enables come from a listed synchronizer of their own domain),
and glitch-free gating (every enable but the ``bist_en`` pin comes from a
register on the same clock). ``scripts/gating_lockstep.sh`` runs the RTL of
release 1.0 (commit 95f9102) and the current RTL side by side on the same
constrained-random stimulus and compares every output after every edge of
both clocks. On 1,004,312 core cycles from each of four starts it passes
(snapshot beats under back-pressure with framing faults, every register
written and read, 232 resets, 12,544 BIST reads with ``bist_en`` rising and
falling around them). A copy with the trail cut to two stages fails it
(``tests/faults/gating_short_trail.patch``). The lockstep holds ``scan_en``
and ``test_mode`` at 0. The reviewer named ``bist_en``'s new path to a gate as
unchecked, and the first layout trial showed it 0.52 ns short after the
clock tree: the port's budget ends 3.6 ns after the registers' mean clock
arrival, and the gate's own clock arrives 1.8 ns before that mean. The pin
registers therefore went back to the free clock and the gate now follows
their select, one cycle later, which the lockstep passes from all four
starts again.
