Interface
=========

This document specifies what you see at the ports and registers of
``arlon_cov``, the snapshot covariance and spatial smoothing engine. It is
written so that you can verify the block from it alone. Internal structure is
in the specification.

The block takes 12-element virtual-array snapshots of each detected
range-Doppler cell on the west stream, forms the forward-backward spatially
smoothed covariance sums over subarrays of length L, and sends every finished
matrix on the east stream as exact 32-bit sums. L is the top parameter ``L``
(3 or 4). The figures below are given for L = 3, with L = 4 in parentheses.

Clocks and resets
-----------------

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
core_clk       in    Core clock, 140 MHz. Every port except ``ahb_*`` and
                     ``irq`` is timed on its rising edge.
core_rst_n     in    Core reset, active low, taken on ``core_clk``. The
                     core enters reset on the second rising edge after it
                     falls and leaves it on the second edge after it rises
                     or after the core enters reset, whichever is later.
fabric_clk     in    Register clock, 100 MHz, asynchronous to ``core_clk``.
fabric_rst_n   in    Register reset, active low, taken on
                     ``fabric_clk``. The register side enters reset on the
                     second rising edge after it falls and leaves it on the
                     second edge after it rises or after the register side
                     enters reset, whichever is later.
============== ===== ========================================================

Each clock domain can be reset alone, with the other one running. A reset
pin may change at any time, and its domain takes the change on the edges of
its own clock, so a reset acts only while that clock runs. A fall of the pin
is kept until the domain has entered reset, so a pulse shorter than a cycle,
or one given while the clock is stopped, still resets the whole domain once
its clock runs. The stream, AHB,
interrupt and BIST outputs change on a rising edge of their own clock, through
paths that the block's timing covers, when a reset starts or ends, so a
neighbour that keeps running through the reset never samples them in
transition. With ``test_mode`` high each pin bypasses its synchronizer and
acts at once.

Hold ``core_rst_n`` low for at least one ``core_clk`` cycle plus one
``fabric_clk`` cycle, and ``fabric_rst_n`` low for at least one
``fabric_clk`` cycle plus one ``core_clk`` cycle. A shorter pulse resets its
own domain but may go unseen by the other.

Hold both reset pins low from power-up. Until a domain has taken its first
reset, which needs two edges of its clock after power-up, its outputs are
undefined. Nothing of its state reaches the other domain before then. The
register side takes no status, counts or events from the core, and the core
takes no settings from the register side, until the domain that sends them
has left its first reset. Either clock may start after the other domain has
left reset.

Either clock may be stopped and restarted in normal use. Nothing is lost, and
the bound of 40 ``fabric_clk`` plus 40 ``core_clk`` cycles counts cycles of
running clocks.

A core reset clears the queue, the window reader, the sequencer, the
accumulators, the output buffer, the core's copy of the settings and the
event counters. Both streams work as usual on the two edges after
``core_rst_n`` falls, and beats of an unfinished snapshot or matrix taken there
are lost with the reset. ``snap_tready`` and ``mat_tvalid`` are low after the
second of those edges, on which the core enters reset, until the core leaves
reset (see the ``core_rst_n`` row). After the reset the ingest drops beats until
the next frame mark, and the core is disabled until the settings come back
from the register side, within 40 ``core_clk`` plus 40 ``fabric_clk`` cycles
of the release. The register side shows the reset as
``STATUS.CORE_IN_RESET`` and sets ``IRQ_STATUS.CORE_RESET``.

A core reset keeps nothing of the settings, and needs no register write to
recover. The settings transfer repeats without pause (see the settings and
status transfer below). The core ignores the settings of the first transfer
that it acknowledges after the reset, because the register side may have
loaded them before the reset, and takes the register values from the next
one, which loads them after the release. A register write made while only the
core is in reset therefore reaches it. The ingest then waits for a frame
mark. A core reset never changes a register value.

A fabric reset clears every register to its reset value. The register file
enters and leaves reset as the ``fabric_rst_n`` row gives. The AHB port's
address-phase stage has no reset and samples every address phase, during the
reset too. A transfer whose data phase ends before the register file enters
reset completes as usual. A transfer whose data phase falls while the
register file is in reset, whether its address phase was taken before the
reset or during it, waits with ``ahb_hreadyout`` low until the register file
has left reset, and is then served against the reset values, so no transfer
completes while the registers are in reset and none is lost. The wait ends
at most two ``fabric_clk`` cycles after ``fabric_rst_n`` rises or after the
register file enters reset, whichever is later. With
``test_mode`` high the register file follows the pin without the
synchronizer. With no such transfer, ``ahb_hreadyout`` is high during the
reset. ``ahb_hready`` must be high at least once while the register file is
in reset, as it is on any AHB-Lite bus whose slaves all drive ``HREADYOUT`` high in
reset; that edge clears the stage's power-up state.

The core sees the fabric reset through a synchronizer and treats the block as
disabled from then until the first settings transfer after the reset ends
(see Enable below). Counter and status registers read 0 after a fabric reset
until the next status transfer, which brings the core's current values.

The pass-through has no reset and is not affected by either reset.

West: snapshot stream
---------------------

AXI4-Stream slave on ``core_clk``.

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
snap_tvalid    in    Beat valid
snap_tready    out   Beat accepted when high together with ``snap_tvalid``
snap_tdata     in    [63:0] two samples, described below
snap_tlast     in    Last (sixth) beat of a snapshot
snap_tuser     in    Frame mark, high on the first beat of the first snapshot
                     of a frame
============== ===== ========================================================

A snapshot holds the 12 elements of the virtual array (3 TX by 4 RX) and is
sent as six beats. Beat k carries elements 2k in bits [31:0] and 2k+1 in bits
[63:32]. Each 32-bit half holds one complex sample:

========= ===========================================================
Bits      Content
========= ===========================================================
[11:0]    I, two's complement
[15:12]   ignored
[27:16]   Q, two's complement
[31:28]   ignored
========= ===========================================================

``snap_tlast`` must be high on the sixth beat and low on the first five.
``snap_tuser`` must be high on the first beat of the first snapshot of a
frame and low on every other beat.

Frames
~~~~~~

A frame is ``GROUP_COUNT`` chirp groups of ``DET_COUNT`` snapshots each, in
this order: the snapshots of detections 0 to ``DET_COUNT`` - 1 of group 0,
then those of group 1, and so on. The detection index of a snapshot is its
position within its group. The counts are taken from the ``DET_COUNT`` and
``GROUP_COUNT`` registers at the moment the frame mark is accepted, as the
core holds them together with the ``CTRL.ENABLE`` under which it accepts the
mark, and hold for the whole frame. A register write during a frame only
affects later frames.

The frame that follows the last snapshot of a frame must start with a frame
mark. Gaps (``snap_tvalid`` low) are allowed anywhere.

Framing errors
~~~~~~~~~~~~~~

The ingest is either aligned or hunting. It is hunting after a core reset and
after every framing error. While hunting it accepts and drops every beat
until a beat with ``snap_tuser`` high, which starts a new frame. Each dropped
beat counts in ``DROP_COUNT``.

While aligned, each of the following is a framing error:

============== ================================================================
ERROR bit      Case
============== ================================================================
TLAST_EARLY    ``snap_tlast`` high on beats 1 to 5 of a snapshot
TLAST_LATE     ``snap_tlast`` low on the sixth beat
MARK_INSIDE    ``snap_tuser`` high on any beat other than the first beat of the
               first snapshot of a frame
MARK_MISSING   ``snap_tuser`` low on the first beat of the first snapshot of a
               frame
============== ================================================================

On an error the offending beat is dropped, the part of its snapshot that was
already taken is discarded, every matching ``ERROR`` bit is set (one beat can
break more than one rule), ``IRQ_STATUS.ERROR`` is set, and the ingest starts
hunting at once. Note that the offending beat is dropped even if it carries a
frame mark, so the next frame starts at the next frame mark after it. After
TLAST_LATE the ingest is already hunting on the beat that follows, so a frame
mark there starts a new frame.

The beat with the frame mark that ends hunting is the first beat of an
aligned frame and is checked as such, so a ``snap_tlast`` on it is
TLAST_EARLY.

``DROP_COUNT`` counts the offending beat of each error and every beat dropped
while hunting. Beats of a discarded snapshot that were taken before its error
are not counted. Snapshots that were complete before the error are processed
normally. The frame is abandoned: matrices of it that were finished before
the error are sent, and the rest are never sent. The next frame starts at
detection 0 of group 0 with the counts taken at its own mark, whatever
position the abandoned frame had reached; the sequencer learns of the new
frame from its first snapshot, not from the error.

Two cases follow from these rules. A frame that is one or more snapshots
short ends in MARK_INSIDE on the next frame's mark, and that mark is dropped
with the error, so the next frame is lost too and the ingest starts at the
mark after it. A snapshot without a mark after the last snapshot of a frame
is MARK_MISSING, so it never starts a frame.

Enable
~~~~~~

While ``CTRL.ENABLE`` is 0 (as seen by the core), the ingest finishes the
snapshot in progress and then holds ``snap_tready`` low. Snapshots already in
the queue are processed and their matrices sent. While hunting, the ingest
drops beats only when enabled.

Disabling stops the west stream at a snapshot boundary; it does not drop
beats and does not end the frame. The frame position, the counts taken at the
frame's mark and the partial sums are kept, so when the block is enabled
again the ingest takes the next snapshot of the same frame, and counts
written while disabled apply from the next frame mark. This holds whether
the block was disabled by a write of ``CTRL.ENABLE`` or by a fabric reset: a
fabric reset in mid-frame stalls the stream at the next snapshot boundary,
and after software writes the counts and ``CTRL.ENABLE`` again, the frame
goes on and its matrices are those of an uninterrupted frame. A source that
cannot wait must end its frame itself; the ingest's framing rules then
apply.

Flow control
~~~~~~~~~~~~

The queue holds 85 snapshots. ``snap_tready`` is low when the queue is full.
It is also low when the next beat is due to carry a frame mark (the first
beat after a frame's last snapshot, or any beat while hunting) while the
sequencer has not yet taken the counts of the previous frame, which it does
when it starts that frame's first snapshot. While hunting, beats are
therefore dropped only while the queue has space. A sustained stream at full rate is accepted at one
snapshot per 2(13 - L) ``core_clk`` cycles, which is 20 (18) cycles.

East: matrix stream
-------------------

AXI4-Stream master on ``core_clk``.

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
mat_tvalid     out   Beat valid
mat_tready     in    Beat taken when high together with ``mat_tvalid``
mat_tdata      out   [63:0] two 32-bit words, described below
mat_tlast      out   Last beat of a matrix
mat_tuser      out   [7:0] bits [6:0] detection index of the matrix, on
                     every beat; bit 7 high on the first beat of a matrix
============== ===== ========================================================

Each matrix is sent once, after the snapshot of its detection in the last
group of the frame, as 5 (8) beats. Matrices leave in the order in which
their last snapshots arrived. ``mat_tvalid``, once high, stays high and
``mat_tdata``, ``mat_tlast`` and ``mat_tuser`` stay constant until the beat
is taken.

The matrix is R = sum over groups g and positions p = 0 to 12 - L of
(f f^H + b b^H), where f is the forward window (elements p to p + L - 1 of
the snapshot) and b is the backward window (the same elements in reverse
order, each conjugated). Entry (i, j) of f f^H is f_i times the conjugate of
f_j. Every sum is exact in 32-bit two's complement, with no rounding,
scaling or halving.

The matrix is packed as a sequence of 32-bit words w, with word 2n in bits
[31:0] and word 2n + 1 in bits [63:32] of beat n:

============================ =========================================
Words                        Content
============================ =========================================
0 to L - 1                   diagonal R(i, i), i = 0 to L - 1
then, for each (i, j) with   real part of R(i, j), then imaginary part
i < j in row order           ((0,1), (0,2), ..., (L-2, L-1))
rest of the last beat        zero
============================ =========================================

At L = 3 this is 9 words (R00, R11, R22, re R01, im R01, re R02, im R02,
re R12, im R12) in five beats, the upper half of the fifth beat zero. At
L = 4 it is 16 words in eight beats.

A core reset that comes while a matrix is partly sent cuts it: ``mat_tvalid``
falls and the rest of that matrix is never sent, so no ``mat_tlast`` ends it.
The receiver's own state is not reset. The first beat of every matrix has
``mat_tuser[7]`` high, so a receiver that sees it while a matrix is
unfinished discards the beats it holds and starts a new matrix; it never
joins beats of two matrices, even when both have the same detection index.

The output buffer holds two matrices. When it is full the sequencer stops at
a snapshot boundary, the queue fills, and then ``snap_tready`` falls. No
matrix is lost or repeated under any pattern of ``mat_tready``.

North: cube write bus pass-through
----------------------------------

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
cube_in_data   in    [63:0]
cube_in_side   in    [7:0]
cube_out_data  out   [63:0] ``cube_in_data`` two ``core_clk`` cycles later
cube_out_side  out   [7:0] ``cube_in_side`` two ``core_clk`` cycles later
============== ===== ========================================================

The latency is exactly two cycles, with no logic between the stages and no
reset. The bus is not otherwise used by the block.

North: register interface
-------------------------

AHB-Lite slave on ``fabric_clk``, zero wait states and OKAY except while
its register file is in reset (see Clocks and resets).

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
ahb_hsel       in    Slave select
ahb_haddr      in    [11:0] byte address
ahb_htrans     in    [1:0] transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite     in    Write
ahb_hsize      in    [2:0] not decoded
ahb_hwdata     in    [31:0] write data, in the data phase
ahb_hready     in    Previous transfer complete
ahb_hreadyout  out   High, except while a transfer's data phase falls in a
                     register file reset (see Clocks and resets). A data
                     phase under way when ``fabric_rst_n`` falls ends as
                     usual if it ends before the register file enters reset.
                     Otherwise this output falls on the entering edge, and
                     the transfer waits and is served against the reset
                     values after the release.
ahb_hresp      out   Always low (OKAY)
ahb_hrdata     out   [31:0] read data, in the data phase, and 0 while a
                     transfer waits for the end of a reset
irq            out   Interrupt, high while any bit of IRQ_STATUS and
                     IRQ_ENABLE are both set. Registered on ``fabric_clk``,
                     and low from the edge after the register file enters
                     reset.
============== ===== ========================================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. Accesses are 32 bits; the size is not decoded, so a narrower write
writes the whole register from ``ahb_hwdata``. Bits [1:0] of the address are
ignored. Unmapped addresses read 0 and ignore writes. Read data is taken in
the data phase from the register's value at that time, so a read directly
after a write to the same register returns the value written.

Registers
~~~~~~~~~

====== ============== ====== ======== ============================================
Offset Name           Access Reset    Fields
====== ============== ====== ======== ============================================
0x00   CTRL           RW     0        [0] ENABLE
0x04   DET_COUNT      RW     1        [7:0] detections per group, 1 to 128
0x08   GROUP_COUNT    RW     1        [2:0] chirp groups per frame, 1 to 4
0x0C   STATUS         RO     L << 24  see below
0x10   ERROR          W1C    0        [0] TLAST_EARLY, [1] TLAST_LATE,
                                      [2] MARK_INSIDE, [3] MARK_MISSING
0x14   IRQ_ENABLE     RW     0        [0] ERROR, [1] FRAME_DONE, [2] CORE_RESET
0x18   IRQ_STATUS     W1C    0        [0] ERROR, [1] FRAME_DONE, [2] CORE_RESET
0x1C   SNAPSHOT_COUNT RO     0        [31:0] snapshots taken into the queue
0x20   MATRIX_COUNT   RO     0        [31:0] matrices sent on the east stream
0x24   FRAME_COUNT    RO     0        [31:0] frames whose last matrix was sent
0x28   DROP_COUNT     RO     0        [31:0] beats dropped by the ingest
====== ============== ====== ======== ============================================

Bits outside the listed fields read 0 and ignore writes.

A write whose 32-bit value is 0 or more than 128 to ``DET_COUNT``, or 0 or
more than 4 to ``GROUP_COUNT``, is ignored and the register keeps its value.
The whole word is checked, so a write of 0x105 to ``DET_COUNT`` is ignored.

STATUS fields:

======== ================ ==================================================
Bits     Name             Meaning
======== ================ ==================================================
[0]      CORE_IN_RESET    The core domain is in reset (synchronized level)
[1]      ENABLED          The core's copy of CTRL.ENABLE
[2]      ALIGNED          The ingest is aligned to frames (not hunting)
[3]      BUSY             A snapshot, complete or partly received, is in the
                          queue, or the window reader, the array or the
                          output buffer is working on one. Sums kept for
                          later groups of a frame do not count.
[15:8]   DET_APPLIED      ``DET_COUNT`` of the frame that the ingest is in or,
                          between frames, of the frame just ended. Undefined
                          while it is hunting.
[18:16]  GROUP_APPLIED    ``GROUP_COUNT`` of the frame that the ingest is in
                          or, between frames, of the frame just ended.
                          Undefined while it is hunting.
[27:24]  SUBARRAY         The parameter L
======== ================ ==================================================

Fields [3:1] and [18:8] come from the core by the status transfer described
below and read 0 after a fabric reset until the first transfer. While the
core is in reset they read as of the last transfer.

Counters wrap at 2^32 and are cleared by a core reset.

Settings and status transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Settings (ENABLE, DET_COUNT, GROUP_COUNT) and status (STATUS fields, counters
and events) cross between the clock domains in one request and acknowledge
handshake that repeats without pause. A register write reaches the core, and
a core event or count reaches the registers, within 40 ``fabric_clk`` plus 40
``core_clk`` cycles. Events that happen in the core between two transfers are
all delivered by the next one, each at most once. A reset of either domain
alone never creates an event that did not happen. Three cases lose events or
show older status, and software must allow for them:

* events pending in the core when a core reset starts are lost,
* events in the core while it sees the fabric domain in reset are dropped,
* a transfer that the core acknowledged just before its own reset may still
  complete and deliver the status from before that reset.

If the core is in reset when a fabric reset ends, ``STATUS.CORE_IN_RESET``
reads 0 for about two ``fabric_clk`` cycles, then rises and sets
``IRQ_STATUS.CORE_RESET``.

Events and interrupt
~~~~~~~~~~~~~~~~~~~~

================ ==============================================================
Event            Sets
================ ==============================================================
framing error    its ERROR bit and IRQ_STATUS.ERROR
frame done       IRQ_STATUS.FRAME_DONE, when the last beat of the last matrix
                 of a frame is taken on the east stream
core reset       IRQ_STATUS.CORE_RESET, when the synchronized core reset rises
================ ==============================================================

Writing 1 to a bit of ERROR or IRQ_STATUS clears it. When a clearing write
and a new event meet on the same bit in the same cycle, the event wins and
the bit stays set.

South: scan and test
--------------------

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
scan_en        in    Scan shift enable; also the clock gates' test enable
scan_in        in    [7:0] chain inputs. Chains 0 to 6 are on ``core_clk``,
                     chain 7 on ``fabric_clk``.
scan_out       out   [7:0] chain outputs, low in the RTL before scan
                     insertion. In functional use each follows its chain's
                     last flop, which a reset clears just after the
                     entering edge, and nothing samples it.
test_mode      in    Bypasses the reset synchronizers, so that each reset
                     port drives its flops directly. Low in functional use.
============== ===== ========================================================

In scan shift both clocks run at 25 MHz. ``scan_en`` is timed with its 16 ns
budget in that mode, rising into shift and falling before a capture edge.

South: memory BIST
------------------

The BIST port reaches the macros' own BIST pins, one macro at a time. It is
on ``core_clk``.

============== ===== ========================================================
Port           Dir   Description
============== ===== ========================================================
bist_en        in    BIST access enable
bist_sel       in    [2:0] macro: 0 to 3 queue banks 0 to 3, 4 to 7 partial
                     banks 0 to 3
bist_we        in    Write
bist_re        in    Read
bist_upper     in    Partial banks: the 32-bit half, 1 for bits [63:32].
                     Ignored for the queue banks.
bist_addr      in    [7:0] word address
bist_wdata     in    [31:0] write data
bist_rdata     out   [31:0] read data
============== ===== ========================================================

Every ``bist_*`` input is registered at the south edge, and registered again
beside the pair of macros that it reaches. A write sampled with ``bist_en``
and ``bist_we`` high at clock edge n is written into the selected macro at
edge n + 2. A read sampled with ``bist_en`` and ``bist_re`` high at edge n
reads the macro at edge n + 2 and shows its word on ``bist_rdata`` from just
after edge n + 5 until the next read's word replaces it. For a partial bank,
the half chosen by ``bist_upper`` at edge n is shown. A write to a partial
bank changes only the chosen half. Accesses may follow each other in every
cycle, and a read sampled at edge n + 1 or later returns a write sampled at
edge n.

``bist_we`` and ``bist_re`` together are not allowed. The read word is then
undefined, and on a partial bank the write may not take place.

``bist_rdata`` clears on the edge after the core enters reset and stays 0
until a read after the reset replaces the word. BIST accesses sampled while
the core is in reset are ignored.

While ``bist_en`` is high the selected macro serves only the BIST port.
Functional reads and writes to it are lost, so BIST must be used with the
block disabled and both streams idle. Matrices computed during BIST are
undefined. The other seven macros are not affected.
