Specification
=============

``arlon_cov`` is the snapshot covariance and spatial smoothing engine of the
77 GHz corner-radar processor. For every detected range-Doppler cell it takes
the 12-element snapshots of the virtual array (3 TX by 4 RX, uniform linear)
from up to four chirp groups, forms the forward-backward spatially smoothed
covariance sums over subarrays of length L, and sends each finished matrix to
the angle solver as exact 32-bit sums. Nothing in the block rounds, halves or
normalizes, so every matrix matches the reference model bit for bit.

The block is hardened flat on IHP SG13G2 with a 140 MHz core clock, a 100 MHz
register clock, eight SRAM macros and about 39,000 cells (37,923 at L = 3 in
the trial synthesis of run 1, and 39,141 with the BIST register groups in
run 13). The ports, the register map, the framing rules and the matrix packing
are specified in the interface document, and this specification does not
repeat them. It describes how the block is built and derives its sizes and
margins.

L is a parameter of the top with the legal values 3 and 4. It was set to the
value whose cell count came nearest the first plan of 31,000 cells in the
trial synthesis: 37,923 cells at L = 3 and 63,333 at L = 4, so the top is
built with L = 3. Where a figure for L = 4 differs, you find it in
parentheses. P = 13 - L is the number of window positions in a snapshot.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e1ea728 (L = 3, 38,749 cells, 34,250 without
buffers and ties). From then on an RTL change needs a reason from a report,
a review or a failing test, and the outline below stays fixed.

============ =================================================================
Commit       Change after the freeze, and its reason
============ =================================================================
8e8d475      The register slave holds the data phase of a transfer taken while
             its registers are in reset, and ``mat_tuser[7]`` flags the first
             beat of every matrix. Directed tests of the design review's R15
             and R17 failed in every run without them.
6b56eb6      The BIST read word is merged by place, band by band, instead of
             in bank order. Global-route timing showed the bank-order merge as
             one chain of eight AND-OR stages that crossed the die between the
             macro columns, 1.24 ns short after repair. The synthesized depth
             from the select registers to ``bist_rdata`` halved.
e3afa65      The partial banks store R(2, 2) after the upper-triangle words at
             L = 3. The global-route timing of the first clean run showed
             MAC cells (0, 1) and (1, 2) split over both bands with nets
             around the middle macro rows, -8.5 ns before repair, because each
             stored its real and imaginary sums in different bands.
e36a95d      Each pair of macros gets a BIST register group beside its BIST
             pins, which drives them and registers the pair's read word. Run
             8's sign-off slack report ended its two worst setup paths
             (-0.0589 ns) at ``bist_rdata``, from the select registers at the
             south pins through the read registers of all eight banks, and
             its electrical report showed 0.99 ns of slew at ``A_BIST_DIN``
             of partial bank 1 against the macro's limit of 0.476 ns. BIST
             writes now take effect at edge n + 2 and reads show at n + 5.
a643142      Each BIST group loads only accesses to its own pair. Run 9's
             sign-off ``rtl`` check failed on 540 macro BIST inputs, because
             synthesis had merged the four groups' identical address, write
             word and control registers into one set beside one pair.
44a7e00      Clock gates on the partial banks' read registers, the BIST port,
             the core side's event counters and holding register and the
             fabric side's status register (release 1.1). Release 1.0's
             workload analysis (lines A2.2 and A3.2 to A3.5 of the release
             1.1 run record) showed about 1,100 register bits loading in
             under one cycle in ten, or never, on ungated clocks, and the
             BIST port alone drawing 2.60 mW. Ports behave as before, which
             a lockstep run beside release 1.0's RTL checks.
1fde22a      The BIST pin registers return to the free clock and the BIST
             gate follows their select. The first layout trial of 44a7e00
             missed setup by 0.52 ns from ``bist_en`` to that gate.
8ea684e      The core ignores the settings of its first transfer after a core
             reset, the ingest takes the frame counts registered beside its
             enable, and both resets are taken on clock edges with the
             port-driving registers cleared on an edge. Directed bench cases
             ran frames with counts that never stood in the registers with
             ENABLE = 1 (a write during a core reset, and a mark in the cycle
             in which the core saw a fabric reset), and a reset pin reached
             ``ahb_hreadyout``, ``ahb_hrdata`` and the stream outputs through
             clear arcs that no timing covered.
9e816af      Each reset synchronizer keeps a pin pulse until its domain is in
             reset, and gates ``req`` or ``ack`` from the pin's fall until the
             domain leaves reset. At power-up the core ran on the edges
             before its reset took hold and could acknowledge a transfer
             with undefined status and events, which set ERROR and
             IRQ_STATUS.
============ =================================================================

Function
--------

For a snapshot x (elements x\ :sub:`0` to x\ :sub:`11`) and a position p from
0 to P - 1, the forward window f holds x\ :sub:`p` to x\ :sub:`p+L-1`, and
the backward window b holds the same elements in reverse order, each
conjugated. The block accumulates f f\ :sup:`H` + b b\ :sup:`H` over every
position of every snapshot that a detection receives in a frame.

Only the upper triangle is formed, because the matrix is Hermitian. With lane
k holding I\ :sub:`k` + jQ\ :sub:`k`, the cells accumulate:

* diagonal (i, i): I\ :sub:`i`\ :sup:`2` + Q\ :sub:`i`\ :sup:`2`
* real part of (i, j), i < j: I\ :sub:`i` I\ :sub:`j` + Q\ :sub:`i` Q\ :sub:`j`
* imaginary part of (i, j), i < j: Q\ :sub:`i` I\ :sub:`j` - I\ :sub:`i` Q\ :sub:`j`

Every sum is a 32-bit two's complement value that cannot overflow (see Sizes
and margins).

Pipeline
--------

The window reader spends exactly 2P consecutive cycles on each snapshot, 20
(18) in all. In cycle c of the snapshot it serves position p = c div 2. Even
cycles carry the forward window of p and odd cycles the backward window of the
same p. It reads elements p to p + L - 1, one from each of L queue banks, and
only those L banks have port B enabled.

============ ========================================== ============================== ==================================
Stage        Work                                       Registers at the end           Where they sit
============ ========================================== ============================== ==================================
R0           Word address and port B enable to the L    Queue bank macros              West macro column
             banks that hold the window
R1           SRAM read, 5.32 ns clock-to-output at the  Read registers in the bank     At each bank's data pins, in band
             slow corner                                wrapper                        A (banks 0, 1) or B (banks 2, 3)
X            Rotate by p mod 4. On odd cycles reverse   Operand registers, one copy    Die centre
             the lanes and negate Q at 13 bits          of each lane per MAC cell
M1           Partial products and first compression     Partial-product registers      MAC array, die centre
M2           Final compression to products              Product registers              MAC array, die centre
A            Complex combine and 32-bit accumulate      Accumulators (288 (512) bits)  MAC array, die centre
============ ========================================== ============================== ==================================

The split of the multiply between M1 and M2 is chosen in the RTL to balance
the two stages. A snapshot's result reaches the output buffer 2P + 6 cycles
after its first read, 26 (24) cycles in all.

Each MAC cell has its own copy of the operand registers that it reads (nine
copies of a 26-bit lane at L = 3, sixteen at L = 4), all loaded in the same
cycle from the same crossbar logic. A shared register would drive about 130
partial-product gates across the array, and its buffer tree cost 2.6 ns at the
first placement. Synthesis is told to keep the copies.

Stage X is exactly one cycle. It cannot be a multicycle path because the
window position and the direction change on every cycle. An immediate
assertion in the RTL checks on every cycle that each operand register equals
the crossbar function of the previous cycle's read registers and window state.

Stage A behaves differently on the first and last window of a snapshot:

* On the first window the accumulator takes the product plus one of three
  starting values. It is zero in group 0, the preload register in later
  groups, and the accumulator's own finished sum for a same-detection
  follow-on (see Sequencer).
* On the last window the finished sum (sum plus product) is written into the
  store register and kept in the accumulator. The next snapshot's first
  window can then enter stage A on the following cycle, so the array is busy
  on every cycle of a sustained workload.

In the last chirp group of a frame the finished sum goes to the output buffer
instead of the partial banks.

Memories
--------

============================ ================================== =================== ===============================
Instance                     Macro                              Size (um)           Use
============================ ================================== =================== ===============================
``u_queue_bank0`` to ``3``   RM_IHPSG13_2P_256x32_c2_bm_bist    702.83 x 136.97     Snapshot queue, port A written
                                                                                    by the ingest, port B read by
                                                                                    the window reader
``u_partial_bank0`` to ``3`` RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78     Running matrix of each
                                                                                    detection
============================ ================================== =================== ===============================

Each macro is instantiated as ``u_macro`` inside its wrapper. The eight macros
cover 757,800 um\ :sup:`2`. A_DLY and B_DLY are tied high. Every DOUT bit goes
straight into a read register at the macro pins, which is loaded only in the
cycle after a read.

Queue banks
~~~~~~~~~~~

The ingest writes element e of the snapshot in slot s into bank e mod 4 at
word 3s + e div 4:

======== ================= ================= =================
Bank     Word 3s           Word 3s + 1       Word 3s + 2
======== ================= ================= =================
0        element 0         element 4         element 8
1        element 1         element 5         element 9
2        element 2         element 6         element 10
3        element 3         element 7         element 11
======== ================= ================= =================

Beat k of a snapshot carries elements 2k and 2k + 1, which lie in two
different banks. Each beat is therefore written in one cycle on port A of two
banks. A snapshot takes three words of each bank, and the 256-word banks hold
85 slots (words 0 to 254, word 255 unused). Any L consecutive elements lie in L
different banks, so a whole window is read in one cycle on port B. This is the
cyclic interleaving of the vector memories in "SSketch: An Automated Framework
for Streaming Sketch-based Analysis of Big Data on FPGA", Section VI.

A slot is released to the window reader only after its sixth beat is written,
and it is freed only after its last window has been read. The reader does not
wait inside a snapshot and does not read a slot that port A is filling. When
the first snapshot of a frame is complete, the ingest writes the frame's
counts and the number of that snapshot's slot into a holding register. The
sequencer takes them when it starts that slot, which restarts it at group 0
and detection 0 and abandons a frame that a framing error cut short. The
ingest does not accept the next frame mark while the holding register is
still full.

Port B is enabled only on the L banks that hold the window. At L = 3 and
p = 9 the fourth bank would otherwise read word 0 of the next slot, which
port A may be writing in the same cycle. The two-port macro has no collision
handling and its simulation model does not show the fault. The queue bank
wrapper asserts that no bank sees a read and a write of one word in one cycle,
and a hit fails the simulation.

Partial banks
~~~~~~~~~~~~~

The running matrix of detection d is kept as the 64-bit beats of its output
image, in the word order of the packing in the interface document except at
L = 3, where the last diagonal word R(2, 2) is stored after the
upper-triangle words. That keeps the real and imaginary sums of each MAC
cell in one beat, and so in one bank and one logic band. Beat w is held in
bank w mod 4 at address 2d + w div 4:

======== ============================ ============================
Bank     Address 2d                   Address 2d + 1
======== ============================ ============================
0        beat 0                       beat 4
1        beat 1                       beat 5 (L = 4 only)
2        beat 2                       beat 6 (L = 4 only)
3        beat 3                       beat 7 (L = 4 only)
======== ============================ ============================

The store and the load use one layout, so the preload register holds the
words in the accumulators' order after the load. At L = 3 the cells (0, 0),
(1, 1), (2, 2) and (0, 1) store in banks 0 and 1 (band A), and the cells
(0, 2) and (1, 2) in banks 2 and 3 (band B). A load
reads addresses 2d and 2d + 1 of the banks that hold beats in two cycles (at
L = 3 only bank 0 has a beat at 2d + 1). The read data
is registered at the bank pins and then copied into the preload register,
which is full before the first window of its snapshot reaches stage A. A
store writes the same two addresses from the store register in two cycles.

Each slot of 2P cycles therefore uses every bank port for 4 cycles. Within a
slot the store of the snapshot that has just finished comes first, and the
load that prepares a later snapshot follows it. The order matters with two
detections in a frame. For back-to-back snapshots d0 g0, d1 g0, d0 g1
(detection, group), the store of d0 g0 and the load for d0 g1 fall in the
slot in which d1 g0 is read, and they use the same words. The single-port macro has no
bypass, and a load ahead of the store would read the value from before d0 g0.
With one detection in a frame the stored sum would come too late, and the
sequencer uses the follow-on described below.

Sequencer
---------

The sequencer starts snapshots in arrival order and counts them by detection
(0 to DET_COUNT - 1) and by chirp group (0 to GROUP_COUNT - 1). All detections
of group 0 arrive first, then all of group 1, and so on. The detection index
travels with the snapshot to stage A and to the output buffer.

Counts are applied per frame. A register write reaches the core's settings
registers through the crossing, and these act as shadow counts. The ingest
registers them beside its copy of the enable in every cycle, and copies that
registered pair into the working counts when it accepts a frame mark, so a
mark accepted under the enable takes the counts that stood with it. It keeps
them for that frame (STATUS.DET_APPLIED and STATUS.GROUP_APPLIED). It passes them to the sequencer through a holding
register with a valid flag, and the sequencer takes them when it starts the
frame-start snapshot of that frame, restarting at group 0 and detection 0. A
frame cut short by a framing error is abandoned the same way. While the
holding register is still full, the ingest does not accept another frame mark
(``snap_tready`` low). You can therefore write the counts for the next frame
while the current frame runs, and they never change a frame in progress.

A snapshot is started when both of these hold:

* it is complete in the queue, and
* if it belongs to the last group, the output buffer has a credit.

Credits are the free output buffer entries less the last-group snapshots that
have started and not yet reached the buffer. A result arrives 26 (24)
cycles after its snapshot starts, while snapshots start every 20 (18) cycles,
so counting free entries alone would admit one result too many. When
``mat_tready`` stays low, the buffer fills, the sequencer stops at a snapshot
boundary, the queue fills behind it, and only then does ``snap_tready`` fall.

Each started snapshot is handled by its group:

============== ==================================== ===================================
Group          Start of the snapshot                End of the snapshot
============== ==================================== ===================================
0              accumulator from zero, no load       store (or output, if GROUP_COUNT
                                                    is 1)
1 to last - 1  preload register, loaded in the      store
               slot before
last           preload register                     output buffer, no store
============== ==================================== ===================================

With DET_COUNT = 1 and GROUP_COUNT above 1, the next snapshot belongs to the
detection that is just finishing, and its partial sum is not yet in the
banks. This is the same-detection follow-on. Its first window adds the product
to the accumulator's own finished sum, and no load is made. The accumulator
holds that sum until the next snapshot starts. The follow-on is exact with or
without a gap between the snapshots, and back-to-back groups keep the rate
of one snapshot per 2P cycles.

While the core is disabled, snapshots already in the queue are still started
and their matrices sent.

Output buffer
-------------

The output buffer has two entries. Each entry holds one finished matrix image
of 5 (8) beats, its detection index and a flag that marks the last matrix of a
frame. Entries are sent in order on the east stream, beat by beat, as the
interface document specifies. The flag raises the frame-done event when the
last beat of that matrix is taken. Two entries hold one matrix being sent
while the next is finishing, which is enough for one matrix per 2P cycles
because a matrix takes only 5 (8) cycles to send. Each entry is loaded
through its own clock gate.

Register side and crossing
--------------------------

The AHB-Lite slave, the register file and the interrupt run on
``fabric_clk``. The configuration registers (CTRL, DET_COUNT, GROUP_COUNT,
IRQ_ENABLE) sit behind one clock gate that is enabled by a write to them.

Settings (ENABLE, DET_COUNT, GROUP_COUNT) and status (the STATUS levels, the
four counters and the event flags) cross between the domains in one
four-phase request and acknowledge handshake that repeats without pause:

#. The fabric side captures the settings into a holding register and raises
   ``req``. It does so only while its synchronized ``ack`` is low.
#. The core side sees the synchronized ``req`` high with its ``ack`` low. It
   copies the settings into its settings registers, loads the status into its
   holding register, clears the pending event flags that it loaded, and raises
   ``ack``. An event in that same cycle stays pending for the next transfer.
#. The fabric side sees the synchronized ``ack`` high. It loads the status
   into its registers, sets the ERROR and IRQ_STATUS bits of the delivered
   events and drops ``req``.
#. The core side sees ``req`` low and drops ``ack``.

Each side shows its ``req`` or ``ack`` to the other only while its own
reset pin has stayed high since its domain last left reset. The
synchronizer's sampled level and its second stage gate it, so it is low from
the pin's fall until the domain leaves reset. Before a domain's first reset its
flops hold their power-up values and it runs on the edges before the reset
takes hold, and the gate keeps a capture or a request made then from
reaching the other side. Every pulse that lowers the gate resets the whole
domain, which clears ``ack`` or ``req`` before the gate opens again, so the
gate never makes an event show twice.

``req`` stays high through a core reset, since only the fabric reset clears
it, so the first transfer that the core acknowledges after its own reset may
hold settings captured before that reset. The core side therefore takes only
the status and events of that transfer and keeps its settings disabled. Its
acknowledgement lets the fabric side start the next transfer, which captures
the settings after the release, and the core takes those. The handshake's
rules are unchanged: the held settings stay stable while sampled, and every
event is delivered once.

``req`` and ``ack`` each cross through a two-flop synchronizer (``cov_sync``).
Every other signal that crosses is held stable by the handshake and is
captured only under a synchronized ``req`` or ``ack``. The constraints bound
those paths to one ``core_clk`` period without clock latency and remove their
hold check. A transfer takes about six cycles of each clock, and a register
write or a core event reaches the other side within 40 ``fabric_clk`` plus 40
``core_clk`` cycles.

Events live only in the core's pending flags and in the holding register of
one transfer. A reset of either domain alone restarts the handshake from its
idle state and cannot show an event that did not happen. Free-running
toggle synchronizers are not used for that reason.

The fabric side sees the core reset through a ``cov_sync`` on ``fabric_clk``
(STATUS.CORE_IN_RESET, whose rising edge sets IRQ_STATUS.CORE_RESET). The core
sees the fabric reset through a ``cov_sync`` on ``core_clk``. No other flop
samples a signal of the other domain.

Clocking
--------

================ ========= ================ ===================== ==================
Clock            Mode      Period           Setup uncertainty     Hold uncertainty
================ ========= ================ ===================== ==================
``core_clk``     func      7.142 ns         0.21 ns               0.05 ns
``fabric_clk``   func      10.0 ns          0.30 ns               0.05 ns
both             shift     40.0 ns          1.2 ns                0.05 ns
================ ========= ================ ===================== ==================

The clocks are asynchronous to each other. Setup is checked at the slow corner
(1.08 V, 125 C) and hold at the slow and the fast corner, with 5% OCV on cells
and nets. Port budgets count from the mean clock arrival at the registers.

The eight macros are clocked about 0.7 ns ahead of the mean arrival at the
registers. The advance is built into the clock tree, not set as a constraint.
It serves two paths:

* Read. The macro clock-to-output is 5.32 ns at the slow corner, which leaves
  about 1.1 ns of the period for the wire to the read register (see Sizes and
  margins). The advance adds about 0.7 ns to that.
* Hold at the macro inputs. Data and mask need about 1.05 ns of hold and the
  address about 0.85 ns at the slow corner (about 0.35 ns at the fast
  corner). A register on the tree changes its output about 0.4 ns after its
  own edge, which with the advance is about 1.1 ns after the macro edge. Most of
  the hold is then met without delay cells on the roughly 500 macro inputs.

Release 1.1's smaller clock tree put the macros 1.28 to 1.34 ns ahead at the
slow corner and 0.46 to 0.49 ns at the fast one (run 34, ``make
clock-report``), against 0.52 to 0.71 ns and 0.17 to 0.31 ns in release
1.0; sign-off's timing of the macro paths passes with that lead.

The paths into the macros lose the advance from their setup window. Their
drivers sit at the macro pins and the macros' setup times are negative in the
kit's Liberty, so the loss is cheap. Because the macros are early, no port
path may end at a macro, which is why every ``bist_`` input is registered
first (see BIST).

Clock gates are ``sg13g2_slgcp_1`` behind the ``cov_clock_gate`` wrapper, one
gate per enable group: the accumulators, the preload register, the store
register, each output buffer entry, the configuration registers, each partial
bank's read register, the BIST groups and read merge, the core side's event counters and its
holding register, and the fabric side's status register. The last five were
added in release 1.1 for registers that load in fewer than one cycle in ten
of the workload, and none of them changes a port's behaviour.

======================== ============================================ ===============
Gated group              Enable                                       Workload duty
======================== ============================================ ===============
Partial bank read data   the read issued in the cycle before          3.7% (bank 0 7.5%)
BIST groups and merge    an access in the pin registers, and six      0%
                         cycles after
Event counters           any counted event                            5%
Holding register         ``capture``                                  7.2%
Status register (fabric) ``load``                                     10.0%
======================== ============================================ ===============

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. A ``cov_reset_sync``
samples each pin on two edges of its own clock, so its domain enters reset on
the second edge after the pin falls and leaves it on the second edge after the
pin rises or after the domain enters reset, whichever is later. Ahead of the
two stages a pulse flop, which the pin clears without a clock, holds the
sampled level low from the pin's fall until the domain is in reset. A pulse
shorter than a cycle, one given while the clock is stopped, and a pin held low
from power-up therefore reset the whole domain once its clock runs, and the
pulse flop and the two stages never disagree about whether a reset was taken.
The release still takes two edges, because the sampled level follows the pin
again once the domain is in reset, and not before.
Every flop of a domain uses that domain's synchronized reset,
except the pass-through flops, which have no reset. Control flops (valid
bits, pointers, counters, state) are reset. Wide datapath registers are not,
and their contents are never used before a valid bit marks them.

Most flops take the synchronized reset on their asynchronous clear, which
then acts just after a clock edge. The registers that drive a port take it
synchronously on the next edge: the ingest's settings copy, alignment, beat,
frame position, counts hand-off and occupancy, the output buffer's valid
flags, pointers and beat count, ``bist_rdata`` and ``irq``. ``snap_tready``
and ``mat_tvalid`` are also gated by the synchronized reset, and
``ahb_hreadyout`` and ``ahb_hrdata`` take it as before. Every stream, AHB,
interrupt and BIST output therefore changes after a clock edge through paths
that static timing covers, and no reset pin reaches an output through a
clear arc. ``ahb_hrdata`` can still pass a cleared register's value in the
cycle in which the register file enters reset, but only while
``ahb_hreadyout`` holds the transfer, so no master takes it. In test mode
the pins bypass the synchronizers, so that scan controls every reset.

Each domain can be reset alone while the other one runs:

======================= ============================================ ============================================
Item                    Core reset alone                             Fabric reset alone
======================= ============================================ ============================================
Ingest                  Cleared. Hunts for the next frame mark       Finishes the snapshot in progress, then
                        once enabled.                                ``snap_tready`` stays low (disabled).
Queue, window reader    Emptied. Contents are discarded.             Kept. Queued snapshots are finished.
Sequencer, accumulators Cleared. The next frame starts at group 0.   Run on.
Partial bank contents   Kept but never read, because every frame     Kept.
                        starts from zero.
Output buffer           Emptied. Matrices in it are lost.            Sent as normal.
Core settings copy      Disabled, counts 1, until the second         Disabled from the synchronized reset until
                        settings transfer after the release, which   the first transfer after it, which brings
                        loads the registers' values after it. The    the reset values (ENABLE = 0).
                        first carries only status and events.
Counters, events        Cleared.                                     Counters kept in the core and delivered by
                                                                     the next transfer. Pending events dropped.
Configuration registers Kept.                                        Reset values.
STATUS                  CORE_IN_RESET = 1, other fields as of the    0 until the first status transfer.
                        last transfer.
ERROR, IRQ_STATUS       Kept. IRQ_STATUS.CORE_RESET is set when the  Cleared. ``irq`` low.
                        reset is seen.
Handshake               ``ack`` low, then restarts by itself.        ``req`` low, then restarts by itself.
Pass-through            Not affected.                                Not affected.
======================= ============================================ ============================================

No port accepts a transfer while the logic behind it is in reset. From the
edge on which the core enters reset ``snap_tready`` and ``mat_tvalid`` are
low and BIST accesses are ignored until the synchronized release. The AHB
port's address-phase stage has no reset, so it takes an address phase while
the register file is in reset, such as one in the first ``fabric_clk`` cycle
after ``fabric_rst_n`` rises, and holds ``ahb_hreadyout`` low in that
transfer's data phase until the register file is out of reset. A transfer
whose data phase is under way when the register file enters reset waits in
the same way. The transfer is then served against the reset values, so none
completes against registers in reset and none is lost. The cube write bus is not a transfer into the
block's logic and passes unchanged.

A core reset cuts a matrix that is partly sent. Its first beat, like the
first beat of every matrix, carries ``mat_tuser[7]``, so the angle solver,
whose state the reset does not touch, drops the cut matrix when the next one
starts.

DFT
---

The block is full scan. Every flop is a scan flop (``sg13g2_sdfrbpq_1`` or
its drive variant). Flops without a reset use the same cell with the reset
pin tied inactive, because the kit has no scan flop without a reset. The
macros are not on the chains and are tested through the BIST port.

There are eight chains, on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0
to 6 hold the ``core_clk`` flops and chain 7 the ``fabric_clk`` flops. No
chain mixes clock domains. The chains are inserted and stitched in placement
order after global placement, and their lengths are balanced within each
domain. ``scan_out`` is tied low in the RTL.

``scan_en`` selects shift on every scan flop and drives the test enable of
every clock gate, which keeps gated registers shifting. ``test_mode``
bypasses both reset synchronizers, and each reset port then drives its flops
directly during test. In scan shift (mode ``shift``) both clocks run at
25 MHz.

BIST
----

The BIST port reaches the macros' own BIST pins, one macro at a time. It is
narrow: one 8-bit address, one 32-bit write word and one 32-bit read word,
with ``bist_upper`` choosing the half of a partial bank's 64-bit word.

``cov_bist`` registers every ``bist_`` input near the south pins on the
register clock tree and decodes ``bist_sel`` gated by ``bist_en`` into a
one-hot select. Each pair of macros that face one band across it (queue banks
0 and 1, queue banks 2 and 3, partial banks 0 and 1, partial banks 2 and 3)
has a register group of its own, ``cov_bist_group``, placed beside their BIST
pins. The group registers the access again and drives every BIST input of
its two macros, and it forms the pair's read word from the two read
registers at the macro pins under a select delayed by two cycles. A group
loads the address, write word and half only for an access to its own pair,
and its write and read only then, so that the four groups differ and
synthesis keeps each of them. The four
group words are merged at the south pins and registered as ``bist_rdata``.
Every BIST path therefore either stays beside one pair of macros or crosses
the die once, from the pin registers out to a group or from a group back.

The groups and the read merge are clocked only while an access is in the pin
registers and for six cycles after, which lets the deepest access finish
(five registers from the pin registers to ``bist_rdata``) and every select,
write and read flag return to 0. The pin registers stay on the free clock,
because ``bist_en`` would reach a clock gate near the root of the tree with
only about a third of the cycle left after its input delay.

=============== ============================== ===================================
Edge            Write (sampled at edge n)      Read (sampled at edge n)
=============== ============================== ===================================
n               inputs registered              inputs registered
n + 1           group registers                group registers
n + 2           word written in the macro      macro read
n + 3                                          read register at the macro pins
n + 4                                          group word
n + 5                                          ``bist_rdata`` holds the word
=============== ============================== ===================================

Both latencies are fixed, and the interface document gives them as seen at the
pins. While ``bist_en`` selects a macro, its BIST pins take over and
functional accesses to it are lost, so BIST runs with the block disabled and
both streams idle.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle near 1.3:1 with the long side east to west. Its area
is set by a starting utilization of 46%::

    core area = (standard-cell area + 757,800 um2) / 0.46
    width     = sqrt(1.3 x core area)
    height    = core area / width

You take the standard-cell area from the synthesized netlist and set the core
size at RTL freeze. For 420,000 to 600,000 um\ :sup:`2` of cells the
core is 2.56 to 2.95 mm\ :sup:`2`, and the table shows both ends of that
range.

At RTL freeze the netlist holds 513,194 um\ :sup:`2` of standard cells, which
fixes the outline. The die adds 15.36 um east and west and 15.12 um north
and south to the core for the supply straps' ends and the pins.

=============================== ===================================
Figure at RTL freeze            Value
=============================== ===================================
Core width x height             1,895.52 x 1,459.08 um (1.299:1)
Core area                       2,765,715 um\ :sup:`2`
Die width x height              1,926.24 x 1,489.32 um
Die area                        2,868,788 um\ :sup:`2`
Starting utilization            45.95%
=============================== ===================================

These figures are the output of the outline check
(``scripts/check_outline.tcl``) on the placed database of run 3. The
floorplan script holds the core at these dimensions, and the outline check
and the floorplan check require them. Runs 7 and 8 still sized the core again
from their own netlists and came out three sites narrower (1,894.08 um). The
changes after the freeze add cells but leave the outline, so the netlist's
own starting utilization rises: 46.59% with the BIST register groups (run
11), which the checks report beside the freeze figure.

=============================== ======================== ========================
Figure                          420,000 um\ :sup:`2`     600,000 um\ :sup:`2`
=============================== ======================== ========================
Core area                       2.56 mm\ :sup:`2`        2.95 mm\ :sup:`2`
Core width x height             1,825 x 1,404 um         1,958 x 1,507 um
Centre column width             338 um                   471 um
Centre column inside halos      298 um                   431 um
Column tracks per layer         about 700                about 980
=============================== ======================== ========================

Macro rows
~~~~~~~~~~

The macros stand in four rows. The queue banks form the west column, flush
with the west core edge, and the partial banks form the east column, flush
with the east core edge. Rows 1 and 4 lie along the north and south edges.

===== ============== ================ ============= =====================
Row   West column    East column      Orientation   Pin edge faces
===== ============== ================ ============= =====================
1     queue bank 0   partial bank 0   R0            south, band A
2     queue bank 1   partial bank 1   MX            north, band A
3     queue bank 2   partial bank 2   R0            south, band B
4     queue bank 3   partial bank 3   MX            north, band B
===== ============== ================ ============= =====================

Every macro has all its pins on one long edge, with the data bits spread over
its whole width and the control pins at the middle. Rows 2 and 3 stand back to
back, 2.52 um apart, so each macro faces a full-width logic band with its pin
edge, and no pin edge depends on a narrow channel between macros. The kit's
SRAM layouts draw NWell out to their outline and Metal2 to within 0.03 um of
the long edge without pins, so rows 2 and 3 may not touch: touching, they
break the kit's NW.b (0.62 um) and M2.b (0.21 um) rules. The gap also holds
NW.b1 (1.8 um between NWell regions of different nets), as sign-off's DRC
reads the two macros' NWells without their taps, and ``make macro-drc`` runs
the kit's decks on the layout around every macro, which sign-off reads as a
black box. The macros are not
rotated by 90 degrees, because their upright Metal4 supply pins must cross the
horizontal Metal5 straps. Halos start at 20 um and are fixed at global route.

Logic bands and centre column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Band A lies between rows 1 and 2 and band B between rows 3 and 4, each about
430 um high on the queue side and 465 um on the partial side at the smallest
outline. The centre column between the two macro columns is the core width
less 1,487 um and runs the full height.

* The read registers of the queue banks and the load registers of the partial
  banks sit at their macros' pins in the bands.
* The ingest sits at the west end of band A beside the ``snap_`` pins, and
  the output buffer at the east end of band A beside the ``mat_`` pins.
* The MAC array, the operand registers and the sequencer sit at the die
  centre, in the centre column above and below the middle macro rows and in
  the inner ends of both bands, where the lanes from the west and the load
  and store path from the east converge.
* The centre column between rows 2 and 3 has no cell rows. It is a routing
  channel for every wire that joins the two bands, since Metal1 to Metal4
  are blocked over the macros on either side. The first placement put logic
  there and overflowed at global route (see the design review, R11).
* The AHB slave, the register file and their synchronizers sit at the top of
  the centre column, and ``cov_bist`` at its bottom.
* The pass-through runs straight down the centre column, stage 1 in band A
  and stage 2 in band B.

Cells cover only about 28 to 32% of the placeable area on average, and the
bands are sparse away from the centre. Placement keeps logic next to its
macros and the centre rather than spreading it evenly.

Pins
~~~~

Rows 1 and 4 block Metal1 to Metal4 along most of the north and south edges,
so the north and south pins lie within the span of the centre column.

============= ========================== ============================================== =======
Edge          Position                   Ports                                          Count
============= ========================== ============================================== =======
North         west half of the column    ``ahb_*``, ``irq``, ``fabric_clk``,            89
                                         ``fabric_rst_n``
North         east half of the column    ``cube_in_*``, ``core_clk``, ``core_rst_n``    74
West          band A                     ``snap_*``                                     68
East          band A                     ``mat_*``                                      75
South         centre                     ``cube_out_*``                                 72
South         east of centre             ``scan_*``, ``test_mode``, ``bist_*``          97
============= ========================== ============================================== =======

Centre column tracks
~~~~~~~~~~~~~~~~~~~~

North-south wires between the bands can only use Metal2 and Metal4 in the
centre column, because the macros block Metal1 to Metal4 on either side and
Metal5 runs east to west. At a 0.48 um pitch the column holds about 700
tracks on each of the two layers at the smallest outline. The wires that pass
rows 2 and 3 are:

================================================================ ==========
Wires past rows 2 and 3                                          Tracks
================================================================ ==========
Pass-through, stage 1 to stage 2                                 72
Ingest writes to queue banks 2 and 3 (data, address, enable)     82
Read addresses and enables of queue banks 2 and 3                18
Elements from queue banks 2 and 3 to the operand registers       48
Load and store data of partial banks 2 and 3                     256
Addresses and controls of partial banks 2 and 3                  20
BIST to both band A groups (address, write word, controls)        about 45
BIST read words of both band A groups                            64
Sequencer, status, clock and scan                                about 50
Total                                                            about 660
================================================================ ==========

That is under half of the roughly 1,400 tracks on the two layers, but the MAC
array's own wiring and the supply via stacks take a share of the same tracks.
The BIST figures assume that the pin registers' outputs cross once and then
split west and east, and that each band A group sends its own 32-bit word
south. The global-route congestion map of the column is read before the
outline is frozen.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses horizontal Metal5 straps and
vertical TopMetal1 straps, and the TopMetal1 straps are the block's supply
pins (VDD and VSS). Over each SRAM a macro grid of Metal5 straps crosses the
macro's Metal4 supply pins (VDD!, VSS! and VDDARRAY!, which joins VDD).
TopMetal2 is left to the chip. Strap widths and pitches are chosen in the grid
script to meet the drop limit below.

Static IR drop must stay within 3% of the supply on each rail, at the power of
the workload run. The drop is analysed with feed points only where the chip's
TopMetal2 straps cross the block's TopMetal1 pins, at the pitch that the
integration notes state, and not along the whole of each strap. The drops
of the block and of the chip's grid add, so the 3% is divided between them.
The block takes 0.5% (6 mV), counted from the feed points, and the chip's grid
has the other 2.5% from the pads down to the feed points. Sign-off holds the
block to the whole 3%, and the integration notes compare its measured drop
with the 0.5% share.

Release 1.1 targets
-------------------

Release 1.1 keeps the function, the latencies, the ports, the outline, the
pin positions and the TopMetal1 supply pattern of release 1.0, so that its
views drop in place of 1.0's. The clock insertion delay inside the block is
not among them: the chip balances the block's clock pins by the figure that
the integration notes give for each release. It recovers area and power that 1.0's
implementation spent without need, and gives away no timing margin. The
targets stand as goals in the sign-off configuration.

======================= ================= ============== =====================================
Figure                  Release 1.0       Release 1.1    Reason
                        (run 13)          target
======================= ================= ============== =====================================
Standard-cell area      704,991 um2       648,000 um2    8% below 1.0. A third of 1.0's area
                                          at most        came after synthesis, from repairs
                                                         against a slower Liberty than
                                                         sign-off's, one tie cell a pin and
                                                         an oversized clock trunk.
Workload power          70.85 mW          67.3 mW        5% below 1.0, with the same
                                          at most        workload run and activity source.
                                                         Idle registers on ungated clocks
                                                         and the clock trunk's buffers are
                                                         the spend.
Setup slack             +0.0614 ns        +0.061 ns      No margin given away.
                                          at least
Hold slack              +0.0033 ns        +0.003 ns      No margin given away.
                                          at least
======================= ================= ============== =====================================

Every other limit of 1.0 still holds: sign-off passes, the outline goals,
20 cycles per snapshot, the pass-through's two cycles and the crossbar's one,
the scan shift simulation through all chains, the four-state reset check,
and each of the project's own checks with its planted fault.

Release 1.2 targets
-------------------

Release 1.2 is release 1.1's layout signed off against the kit's
standard-cell Liberty, revision 0.1.4, in place of the flow platform's
revision 0.1.3 that releases 1.0 and 1.1 were signed off against. The chip
times the block with the kit's current libraries, whose cells are slower. The
change is made as an ECO on 1.1's routed database, which make rebuilds from
1.1's unchanged RTL, constraints and stage scripts, and nothing in the RTL,
the testbench or the vectors changes. Timed at 0.1.4, the 1.1 layout reads
-0.0945 ns of setup slack and +0.0224 ns of hold slack, and 58.968 mW at the
workload (run 36).

======================= ================= ============== =====================================
Figure                  Release 1.1 at    Release 1.2    Reason
                        0.1.4 (run 36)    target
======================= ================= ============== =====================================
Setup slack             -0.0945 ns        +0.061 ns      1.1's target. No margin is given
                                          at least       away for the library.
Hold slack              +0.0224 ns        +0.003 ns      1.1's target.
                                          at least
Standard-cell area      645,417 um2       652,000 um2    1% above 1.1. The ECO only sizes
                                          at most        and buffers a few paths.
Workload power          58.968 mW         59.55 mW       1% above the 1.1 layout at 0.1.4,
                                          at most        with the same workload run and
                                                         activity source. Set before the
                                                         first ECO change.
Start cells moved       0                 10 at most     A resized cell that no longer fits
                                                         where it stands is moved. In the
                                                         first trial 6 of 8 enlarged cells
                                                         had no free site beside them.
======================= ================= ============== =====================================

Sign-off must pass with the locked limits at every corner and in both modes,
with the ECO judged against its start: the ports, pin shapes, pin order,
outline, logic and clock tree of 1.1 are kept. Everything else that 1.1
holds still holds: the outline goals, 20 cycles per snapshot, the
pass-through's two cycles and the crossbar's one, the testbench on both
netlists, the scan shift simulation through all eight chains, the four-state
reset check, the lockstep run beside 1.0's RTL, the abstract and pin order
equal to 1.0's, and every own check with its planted fault.

Sizes and margins
-----------------

Datapath
~~~~~~~~

=========================================== ================== ========= =========
Quantity                                    Formula            L = 3     L = 4
=========================================== ================== ========= =========
Window positions P                          13 - L             10        9
Windows and cycles per snapshot             2P                 20        18
Operand lanes                               L                  3         4
Lane bits (13-bit I and Q)                  26L                78        104
MAC cells, of which diagonal                L(L+1)/2, L        6, 3      10, 4
13 x 13 multipliers                         2 per diagonal,    18        32
                                            4 per other cell
Accumulator bits                            32 per diagonal,   288       512
                                            64 per other cell
Output beats of 64 bits                     ceil(bits / 64)    5         8
=========================================== ================== ========= =========

The throughput is one snapshot per 2(13 - L) cycles, which is 20 (18) cycles
or 143 (129) ns at 140 MHz. The ingest needs 6 of those cycles for the six
beats, the partial banks 4, and the east stream at most 5 (8) when every
snapshot finishes a matrix. The workload run prints
``FIGURE cycles_per_snapshot N``, and the specification's limit is 20.

The largest possible sum, at L = 3, is 4 groups x 20 windows x 2 x
2048\ :sup:`2` = 671,088,640, which is below 2\ :sup:`31` = 2,147,483,648. The factor 2 covers
both I\ :sup:`2` + Q\ :sup:`2` on the diagonal and the two products of each
real or imaginary part. A 32-bit accumulator cannot overflow, and it has
more than a factor 3 to spare.

Lanes carry 13 bits because conjugation negates Q, and -(-2048) = +2048 does
not fit in 12 bits. A 12-bit lane would wrap it to -2048 and the result would
no longer match the reference model.

Bank capacity
~~~~~~~~~~~~~

A snapshot takes three words of each queue bank, so a bank holds
floor(256 / 3) = 85 slots. The queue absorbs 85 snapshots, about 12 us of work
at the full rate, before ``snap_tready`` falls.

The partial banks hold 128 detections x 8 words of 64 bits = 1,024 words,
the whole 4 x 256 words of the four banks. At L = 3, 5 of each detection's
8 words are used (288 of 512 bits).

SRAM read path
~~~~~~~~~~~~~~

=============================================== ==============
Item                                            ns
=============================================== ==============
Period                                          7.142
Macro clock-to-output, slow corner              -5.32
Setup uncertainty                               -0.21
5% late derate on the clock-to-output           -0.27
Setup of the read register (scan flop)          about -0.25
Left for the wire from DOUT to its register     about 1.1
Macro clock advance                             about +0.7
Left with the advance                           about 1.8
=============================================== ==============

The read register must sit at the pins, and the macro clock must not be late.

Stage X
~~~~~~~

The path runs from a queue read register in a band to an operand register at
the die centre. The wire is about 1 mm, and up to about 1.2 mm from the far
west end of a queue bank. The figures below are estimates before placement.

=============================================== ==============
Item                                            ns
=============================================== ==============
Period less setup uncertainty                   6.93
Read register clock-to-output                   about 0.45
Buffered wire, about 1 to 1.2 mm                about 1.0
Rotation by p mod 4 and reversal                about 0.6
13-bit negation of Q                            about 1.0
Operand register setup                          about 0.25
5% late derate                                  about 0.15
Total                                           about 3.5
Left                                            about 3.4
=============================================== ==============

Ports
~~~~~

The inside budget is the period less the outside delay and the setup
uncertainty. It covers the port register and the wire to the pin.

====================================== ============== ========= ============ ============ ==========
Interface                              Clock          Period    Outside      Share of     Inside
                                                      (ns)      (ns)         period       (ns)
====================================== ============== ========= ============ ============ ==========
``snap_``, in and out                  ``core_clk``   7.142     3.2          45%          3.73
``mat_``, in and out                   ``core_clk``   7.142     2.9          41%          4.03
``cube_in_``, ``cube_out_``            ``core_clk``   7.142     3.6          50%          3.33
``ahb_`` in                            ``fabric_clk`` 10.0      5.0          50%          4.70
``ahb_`` out, ``irq``                  ``fabric_clk`` 10.0      4.5          45%          5.20
``scan_``, ``test_mode``, ``bist_``    ``core_clk``   7.142     3.6          50%          3.33
``scan_in[7]``, ``scan_out[7]``        ``fabric_clk`` 10.0      3.6          36%          6.10
every port, mode ``shift``             both           40.0      16.0         40%          22.80
====================================== ============== ========= ============ ============ ==========

Pass-through
~~~~~~~~~~~~

``cube_in_data`` and ``cube_in_side`` pass through two flop stages and leave
as ``cube_out_data`` and ``cube_out_side`` exactly two ``core_clk`` cycles
later, with no logic and no reset. Both stages are on the scan chains. The
three segments are:

===================================== ================ ==============================
Segment                               Budget (ns)      Wire in the centre column
===================================== ================ ==============================
North pin to stage 1 (band A)         3.33 less setup  about 200 um, past row 1
Stage 1 to stage 2 (band B)           6.93 less        about 700 um, past rows 2
                                      clock-to-output  and 3
                                      and setup
Stage 2 to south pin                  3.33 less        about 200 um, past row 4
                                      clock-to-output
===================================== ================ ==============================

Each segment has ample time for a straight wire, but there is no spare cycle,
so the route must stay in the column and take no detour around the macros.
