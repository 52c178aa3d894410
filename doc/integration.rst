Integration notes
=================

``arlon_cov`` is the covariance and spatial smoothing engine of the
corner-radar processor, delivered as one flat hard block on IHP SG13G2. It
takes snapshots from the detection stage on its west edge, sends finished
matrices to the angle solver on its east edge, and carries the radar-cube
write bus from the Doppler FFT (north) to the cube memory (south). Its
registers sit on the fabric's AHB-Lite bus at the north edge. The die is
1926.24 x 1489.32 um (2.869 mm\ :sup:`2`, aspect 1.29), with the long side
east to west.

The ports and registers are specified in the interface document, and the
internal design in the specification. These notes cover what you need to
place, connect, time and power the block in the chip. They describe the
block at the head of the repository, release 1.4, whose record (run 67,
``make record`` at commit d5343e6, in a clone) ends in ``SIGNOFF
PASS``; ``make release`` has not run on it yet. Release 1.4 is release 1.3
with macro rows 2 and 3 set apart (see DRC around the SRAM macros) and laid
out again. Release 1.1's notes are at commit ab11579. Figures come from run
67 unless a section names another run.

Changes from release 1.1
------------------------

The abstract drops in for 1.1's and 1.0's: the outline, every pin with its
layer, position and shape, the pin order and the TopMetal1 supply pattern
are the same (``make compare-views``, run 67). The function and latencies are
the same. What changes for the chip:

* Each reset pin is taken on its own clock. A domain enters reset on the
  second edge after its pin falls, so a reset acts only while its clock
  runs, and every stream, AHB, interrupt and BIST output changes on an edge
  of its own clock when a reset starts or ends (see Resets).
* Both reset pins must be low from power-up, and nothing of a domain's state
  crosses to the other before the domain has taken its first reset.
* A register write made while only the core is in reset now reaches the
  core after the reset, and a frame never runs with counts that did not
  stand in the registers with ``CTRL.ENABLE`` = 1.
* ``scan_en`` is timed in scan shift with its 16 ns budget, rising and
  falling.
* The sign-off and the timing models in ``views/`` use the kit's
  standard-cell Liberty, revision 0.1.4 (1.1: the flow platform's 0.1.3).
* The mean ``core_clk`` arrival over every flop is 3.05 ns at the slow corner
  and 1.18 ns at the fast one (1.1: 3.10 and 1.21 ns), and the models'
  ``max_clock_tree_path`` lies 1.33 ns and 0.51 ns after it (1.1: 0.53 and
  0.23 ns), because the partial banks' read registers are clocked after
  the mean. Balance the block's clock pins by the mean arrival
  (see Clocks).
* Workload power is 59.509 mW (1.1: 57.85 mW), and the static IR drop 0.091%
  on the worse rail (1.1: 0.100%).
* Macro rows 2 and 3 stand 2.52 um apart (1.0 to 1.3: touching, which
  breaks the kit's NW.b and M2.b), so the layout inside the block and the
  abstract's obstructions change; the outline, pins and supply pins do not.
* The block has 4362 flops (1.1: 4348), and chains 0 to 6 hold 593 or 594
  (1.1: 592 each).
* Setup margin is 0.0655 ns and hold margin 0.0678 ns at revision 0.1.4 (1.1:
  0.064 and 0.044 ns at 0.1.3).

Views
-----

``make views`` builds every view from a clean checkout into
``build/arlon_cov/views/``. The abstract, both timing models and the pin order
are also committed in ``views/``, each headed by a line that names its
generator. Sign-off holds the committed copies to the rebuilt ones, and
``make hand-off`` copies them across and reads them back.

============================= ======================================== ===============================================
View                          File                                     Content
============================= ======================================== ===============================================
Layout                        ``arlon_cov.gds``                        Full layout, Metal1 to TopMetal1, with the
                                                                       kit's cell and SRAM layouts
Abstract (committed)          ``arlon_cov.lef``                        Outline, signal pins on Metal2 to Metal4 with
                                                                       their antenna areas, VDD and VSS pins on
                                                                       TopMetal1, obstructions up to TopMetal1
Timing model, slow            ``arlon_cov_slow.lib``                   Port arcs at 1.08 V, 125 C
(committed)
Timing model, fast            ``arlon_cov_fast.lib``                   Port arcs at 1.32 V, -40 C (the SRAMs' fast
(committed)                                                            view is at -55 C)
Pin order (committed)         ``arlon_cov.pins``                       One line per pin: edge, position along the
                                                                       edge, layer, direction and name
Netlist                       ``arlon_cov.v``                          Scan-inserted netlist with the chains stitched
Parasitics                    ``arlon_cov_slow.spef``,                 Extracted at the slow and the fast corner
                              ``arlon_cov_fast.spef``
Constraints                   ``arlon_cov_func.sdc``,                  Each mode's constraints as written out on the
                              ``arlon_cov_shift.sdc``                  final design, with the port delays in numbers
============================= ======================================== ===============================================

Each signal pin of the abstract gives the gate area and the diffusion area
that its net reaches inside the block and the net's metal area on each layer
(``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``, ``ANTENNAPARTIALMETALAREA``), so
your router's antenna check sees the block's side of every net that crosses
its edge. The metal areas are taken at each layer's default width, which
understates the clock nets' wider wires. The 22 unread inputs reach no gate.

Each timing model is written in a session that loads only its own corner, so
the fast model carries fast delays only. The models are written from the
functional constraints without the input driving cells, so no arc holds the
delay of a driver on the clock port. The models contain the block's clock
insertion delay in every arc, and give it separately as
``max_clock_tree_path`` and ``min_clock_tree_path`` on each clock pin (see
Clocks).

Clocks
------

============== =============== ================ ==========================================
Clock          func            shift            Drives
============== =============== ================ ==========================================
``core_clk``   140 MHz         25 MHz           Everything except the AHB-Lite slave, the
               (7.142 ns)                       register file and ``irq``
``fabric_clk`` 100 MHz         25 MHz           The AHB-Lite slave, the register file and
               (10.0 ns)                        ``irq``
============== =============== ================ ==========================================

The two clocks are asynchronous and need no phase relation. The only paths
between them are inside the block, through its own handshake and
synchronizers. The cube write bus, the snapshot stream, the matrix stream and
the BIST port are all timed on ``core_clk``, and the Doppler FFT, the cube
memory, the detection stage and the angle solver must be synchronous to it at
the block's pins. In scan shift the chains do not cross domains, and the two
25 MHz clocks may come from one test clock or two.

``make clock-report`` measures the clock arrival at the port registers on the
final database with extracted parasitics and the 5% derates. A port register
is a flop whose data, scan data or scan enable input is reached from an input
port other than a clock, or whose output reaches an output port. The arrival
of a pin is the midpoint of its early and late arrival. On run 67's layout:

============== ======== ============= ================================== ========== ============
Clock          Corner   Port          Insertion delay, min / mean / max  Skew       Mean over
                        registers     (ns)                               (ns)       every flop
                                                                                    (ns)
============== ======== ============= ================================== ========== ============
``core_clk``   slow     971 of 4157   2.739 / 3.028 / 3.616              0.877      3.049
``core_clk``   fast     971 of 4157   1.056 / 1.176 / 1.338              0.282      1.184
``fabric_clk`` slow     182 of 205    1.268 / 1.311 / 1.437              0.169      1.310
``fabric_clk`` fast     182 of 205    0.505 / 0.523 / 0.564              0.059      0.523
============== ======== ============= ================================== ========== ============

The constraints count every port delay from the mean arrival over every flop
of the clock (the last column), so your clock tree should reach the block's
clock pins earlier than your own registers by that figure: 3.05 ns at the
slow corner and 1.18 ns at the fast one on ``core_clk``, 1.31 ns and
0.52 ns on ``fabric_clk``. Balanced that way, every arc meets its budget,
as sign-off's timing of the constraints shows (see Liberty models against
the budgets).

Do not balance by the models' ``max_clock_tree_path``, the latest leaf of
each clock: on ``core_clk`` it is 4.37 ns at the slow corner and 1.69 ns at
the fast one, 1.33 ns and 0.51 ns later than the mean, because the partial
banks' read registers sit on the bank branch after the mean to take the
SRAMs' read data. ``fabric_clk``'s lies within 0.03 ns of its mean
(1.34 and 0.54 ns). A tree builder that reads the insertion delay of a macro
from that attribute must be given the mean figures instead, for example as
a pin insertion delay on each clock pin. ``min_clock_tree_path``, the
earliest leaf, is 1.38 ns and 0.59 ns on ``core_clk`` and 1.15 ns and
0.47 ns on ``fabric_clk``.

The eight SRAM macros are clocked ahead of the registers. Their lead, the mean
arrival over every flop less the arrival at the macro's clock pin, is
1.29 to 1.44 ns at the slow corner and 0.46 to 0.52 ns at the fast corner
on run 67's layout (1.1: 1.28 to 1.34 ns and 0.46 to 0.49 ns).
The lead is built into the clock tree. It serves the read path, because the
macros' clock-to-output at the slow corner (5.32 ns) leaves little of the
period for the wire to the read registers, and it meets most of the macro
inputs' long hold times without delay cells. Because of it, no port path ends
at a macro, and every ``bist_`` input is registered first. You need not
account for the lead at the chip level, because no port arc reaches a macro.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low, and each is taken by a
two-flop synchronizer on its own clock. You can change either pin at any time,
from any source, and assert either one alone while the other domain runs. Its
domain enters reset on the second edge of its own clock after the pin falls
and leaves it on the second edge after the pin rises or after the domain
enters reset, whichever is later, so the clock must run for a reset to take
effect. The synchronizer keeps a fall of the pin until the domain is in reset,
so a short pulse, or one given while the clock is stopped, resets the whole
domain once its clock runs. No order between the two resets is required. The
wire from each reset pin to its synchronizer is held to 3.0 ns in the
functional mode.

Hold both pins low from power-up. A domain's outputs are undefined until it
has taken its first reset, two edges of its clock after power-up, and
nothing of its state reaches the other domain before then, so either clock
can start after the other domain has left reset.

Every stream, AHB, interrupt and BIST output changes on a rising edge of its
own clock when a reset starts or ends, through paths that the block's timing
and its models cover, so the AHB master, the other slaves on the bus, the
detection stage and the angle solver can keep running through either reset.
While the logic behind a port is in reset, the port accepts no transfer:

* Core reset. Both streams and the BIST port work as usual on the two edges
  after ``core_rst_n`` falls. From the edge on which the core enters reset
  ``snap_tready`` and ``mat_tvalid`` are low and BIST accesses are ignored. A
  snapshot cut by the reset is dropped, and the block waits for the next frame
  mark, so the detection stage must restart with a frame. The block takes its
  settings back from the registers by itself within 40 ``fabric_clk`` plus 40
  ``core_clk`` cycles after the release, including any register write made
  while only the core was in reset.
* Fabric reset. The registers return to their reset values, and the core
  finishes the snapshots it holds and then stalls the west stream at a
  snapshot boundary, keeping its place in the frame. You must write the
  counts and CTRL.ENABLE again to restart it, and the frame then goes on. A
  transfer whose data phase ends before the register file enters reset
  completes as usual. One whose data phase falls while the registers are in
  reset (its address phase taken just before the reset, during it, in the
  first cycle after ``fabric_rst_n`` rises, or from a master that is not in
  reset) waits with ``ahb_hreadyout`` low until the registers are out of
  reset, and is then served against the reset values. ``ahb_hready`` must be
  high at least once while the register file is in reset, as on any AHB-Lite
  bus.
* Matrix stream. A core reset can cut a matrix after any beat. The first beat
  of every matrix has ``mat_tuser[7]`` high: the angle solver must drop any
  beats it holds of an unfinished matrix when it sees that flag.

The pass-through has no reset, and neither reset disturbs the cube write bus.
``test_mode`` must be low in functional use. When it is high, each reset pin
drives its flops directly.

Pins
----

The pin order is in ``views/arlon_cov.pins``. Positions are in um from the
die's south-west corner, along x on the north and south edges and along y on
the east and west edges. Pins on the north and south edges alternate between
Metal2 and Metal4, mostly 1.44 um apart. Pins on the east and west edges are on
Metal3.

================ ===================================== ====================== ============== ==================
Edge             Ports, in order                       Position (um)          Layers         Neighbour
================ ===================================== ====================== ============== ==================
North            ``ahb_haddr``, ``ahb_hrdata``,        720.96 to 852.00       Metal2, Metal4 Fabric
                 ``ahb_hready``, ``ahb_hreadyout``,
                 ``ahb_hresp``, ``ahb_hsel``,
                 ``ahb_hsize``, ``ahb_htrans``,
                 ``ahb_hwdata``, ``ahb_hwrite``,
                 ``irq``
North            ``fabric_rst_n``, ``fabric_clk``,     853.44 to 860.16       Metal2, Metal4 Clock and reset
                 ``core_rst_n``, ``core_clk``
North            ``cube_in_data``, ``cube_in_side``    863.04 to 981.60       Metal2, Metal4 Doppler FFT
South            ``cube_out_data``, ``cube_out_side``  863.04 to 981.60       Metal2, Metal4 Cube memory
South            ``scan_en``, ``scan_in``,             991.20 to 1014.72      Metal2, Metal4 Test controller
                 ``scan_out``, ``test_mode``
South            ``bist_addr``, ``bist_en``,           1015.68 to 1123.68     Metal2, Metal4 Test controller
                 ``bist_rdata``, ``bist_re``,
                 ``bist_sel``, ``bist_upper``,
                 ``bist_wdata``, ``bist_we``
West             ``snap_tdata``, ``snap_tlast``,       904.68 to 1314.18      Metal3         Detection stage
                 ``snap_tready``, ``snap_tuser``,
                 ``snap_tvalid``
East             ``mat_tdata``, ``mat_tlast``,         886.62 to 1332.24      Metal3         Angle solver
                 ``mat_tready``, ``mat_tuser``,
                 ``mat_tvalid``
================ ===================================== ====================== ============== ==================

The north and south pins lie within the centre column, between the two macro
columns, and the SRAM rows block Metal1 to Metal4 along the rest of those
edges. Place the neighbours' pins in the same order to avoid crossing wires,
and take the cube write bus straight north and south of the block, because
the pass-through has no spare cycle for a detour. ``cube_out_*`` lies exactly
below ``cube_in_*``.

Port budgets
------------

The constraints give every port the budgets below, counted from the mean clock
arrival at the block's port registers. Minimum delays are 0 ns. Every input is
driven by ``sg13g2_buf_4`` and every output loaded with 20 fF.

======================= =================================================== ============== ============ ============
Edge                    Ports                                               Clock          Input        Output
                                                                                           (max, ns)    (max, ns)
======================= =================================================== ============== ============ ============
West                    ``snap_*``                                          ``core_clk``   3.2          3.2
East                    ``mat_*``                                           ``core_clk``   2.9          2.9
North, centre           ``cube_in_*``                                       ``core_clk``   3.6
South, centre           ``cube_out_*``                                      ``core_clk``                3.6
North, west of centre   ``ahb_*``, ``irq``                                  ``fabric_clk`` 5.0          4.5
South, east of centre   ``scan_*`` (chains 0 to 6), ``test_mode``,          ``core_clk``   3.6          3.6
                        ``bist_*``
South, east of centre   ``scan_in[7]``, ``scan_out[7]``                     ``fabric_clk`` 3.6          3.6
======================= =================================================== ============== ============ ============

In the shift mode both clocks run at 40 ns, ``test_mode`` is held high, and
every port of either clock has 16.0 ns outside the block for input and output
alike, with 0 ns minimum. ``scan_en`` is timed there with that budget, rising
into shift and falling before a capture edge.

Setup uncertainty is 0.21 ns on ``core_clk``, 0.30 ns on ``fabric_clk`` and
1.2 ns in shift, and hold uncertainty is 50 ps. Your side of each port must fit
in the outside delay above at the slow corner, and must meet hold at the fast
corner with the 0 ns minimum. In the functional mode the reset pins are held
only to the 3.0 ns wire bound above, since their synchronizers sample them.

Liberty models against the budgets
----------------------------------

``make port-budgets`` reads both models and judges every setup,
clock-to-output and hold arc against the budget of its port in the functional
mode, counted three ways: from the block's clock pin, from the models'
``max_clock_tree_path`` and from the mean register arrival that
``make clock-report`` gives. A setup or clock-to-output arc leaves the
neighbour the period less the arc; an input's hold arc asks the neighbour to
hold its data that long after its edge; and an output's fastest
clock-to-output arc says when the output first changes after the
neighbour's edge, which must not come before it (the minimum output delay is
0 ns). On run 67's models:

=============================== ================ =================== ===================
Arcs short of their budget      From the clock   From                From the mean
                                pin              max_clock_tree_path register arrival
=============================== ================ =================== ===================
Setup and clock to output,      139              6                   0
both corners
Input hold, 225 a corner        225 slow,        0                   0
                                225 fast
Output hold, 221 a corner       not counted      109 slow, 109 fast  0
=============================== ================ =================== ===================

Counted from the clock pin, every output arc of the table below is short,
and every input asks for hold, for one reason: each arc contains the block's
clock insertion delay, while the budget counts from the mean register
arrival.

================== ======= ======== ============= ========= ======== ========== ===============
Port               Bits    Corner   Arc           Arc (ns)  Left     Budget     Left from the
                                                            (ns)     (ns)       tree (ns)
================== ======= ======== ============= ========= ======== ========== ===============
``ahb_hrdata``     29/32   slow     clock to out  5.857     4.143    4.5        5.482
``bist_rdata``     28/32   slow     clock to out  4.407     2.735    3.6        7.110
``mat_tdata``      64/64   slow     clock to out  6.459     0.683    2.9        5.057
``mat_tlast``      1/1     slow     clock to out  4.491     2.651    2.9        7.026
``mat_tuser``      8/8     slow     clock to out  5.385     1.757    2.9        6.132
``mat_tvalid``     1/1     slow     clock to out  4.756     2.386    2.9        6.760
``scan_out``       7/8     slow     clock to out  5.248     1.894    3.6        6.269
``snap_tready``    1/1     slow     clock to out  5.934     1.208    3.2        5.582
================== ======= ======== ============= ========= ======== ========== ===============

Counted from the mean register arrival, as the constraints count, every arc
meets its budget: the worst input hold leaves 0.22 ns at the fast corner
(``ahb_haddr[7]``), and the earliest output change comes 0.109 ns after
the neighbour's edge at the fast corner and 0.183 ns at the slow one
(``cube_out_data[52]``, the pass-through). Counted from
``max_clock_tree_path`` instead, six input setup arcs lose budget (the
report counts them without naming them), and 109 outputs at each corner,
the pass-through among them, change before the neighbour's edge, by up to
1.142 ns at the slow corner and 0.398 ns at the fast one
(``cube_out_data[52]``). That is why your tree must balance the block's
clock pins by the mean arrival (see Clocks). On release 1.0's models the
same report counted none short from either point.

Twenty-five ports that have a budget have no arc in the models. Of these, 22
are inputs that the function does not read (the byte-lane address bits,
``ahb_hsize``, ``ahb_htrans[0]`` and the ignored snapshot bits, as the
interface document lists), ``ahb_hresp`` is tied low, and ``scan_en`` and
``test_mode`` are held low in the functional mode.

Power
-----

The supply pins are VDD and VSS, 21 vertical TopMetal1 straps each, 4.0 um
wide and running the full height of the block. Each net repeats every
90.72 um and the two nets alternate every 45.36 um, starting with VSS centred
at x = 49.38 um and VDD at x = 94.74 um. The block's own grid uses Metal1
rails, Metal5 straps and TopMetal1, and TopMetal2 is yours. Connect the block
by crossing its TopMetal1 pins with horizontal TopMetal2 straps, one VDD and
one VSS strap every 100 um over the whole height of the block, with a
TopVia2 array at every crossing of a strap and a pin of the same net. The
analysis places the VDD straps at 50 um plus each multiple of 100 um from the
die's south edge, and the VSS straps at each multiple of 100 um, so the two
nets alternate every 50 um (15 VDD and 14 VSS straps, 315 and 294 crossings).

The block's static IR drop on the sustained workload, fed only at those
crossings, is 1.10 mV (0.091%) on the worse rail (sign-off ``ir``, run
67). If your straps are farther apart, or miss any pin, the
analysis no longer holds and must be run again with your pitch
(``make power-sources`` writes the feed points).

Drops at the two levels add, so the 3% per-rail limit (36 mV at 1.2 V) is
shared out. The block takes 0.5% (6 mV) of it, counted from the crossings,
and uses a fifth of that. The remaining 2.5% (30 mV) is yours, from
the pads to the crossings over the block.

Power at the sustained workload is 59.509 mW at the typical corner (1.20 V,
25 C), from sign-off's ``power`` check on run 67 (1.1: 57.85 mW, 1.0:
70.85 mW), split below by group. The activity comes from the
testbench's workload run (``+test=workload``, 4.69 ms at 20 cycles per
snapshot, ``core_clk`` at 7.142 ns and ``fabric_clk`` at 10 ns) on the final
netlist, simulated without cell delays, so glitch power is left out. The
SRAMs' share comes from their Liberty views, so the figure is an estimate.

======================= ============ ============ ============
Group                   Power (mW)   Release 1.1  Release 1.0
======================= ============ ============ ============
Clock network           8.12         7.81         14.66
Sequential cells        19.64        19.65        24.56
Combinational cells     22.16        20.80        22.04
SRAM macros             9.59         9.59         9.59
Leakage (in the above)  0.010        0.010        0.011
Total                   59.509       57.85        70.85
======================= ============ ============ ============

DRC around the SRAM macros
--------------------------

Sign-off's DRC reads the kit's SRAM macros as black boxes: it checks the
block's shapes against the macros' pins and obstructions, on a copy of the
GDS in which the macros keep their NWell and metal but not their taps,
contacts and vias, and reads no marker inside a macro. ``make macro-drc``
covers the rest next to the macros. It runs the kit's DRC runner, with the
main deck and the extra rules (``sg13g2_maximal``), flat and without
density, on windows that reach 6 um outside and 4 um into every macro's
outline, cut out of the block's GDS with the macros' full layouts, and found
no marker of the block's own on run 67's GDS. It does not judge the markers
within 1 um of a window's edge, which the cutting makes (4,428 to 8,393 a
macro).

Rows 2 and 3 of both macro columns stand back to back 2.52 um apart, 1.26 um
above and below the core's middle (y = 744.66 um). Touching, as in releases
1.0 to 1.3, the kit's SRAM layouts break NW.b and M2.b there. A chip-level
DRC with the macros' full layouts will also show eight
``metal1_pin_Offgrid`` markers in each partial bank
(``RM_IHPSG13_1P_256x64_c2_bm_bist``), 32 in all: Metal1 pin boxes of the
kit's cell ``RM_IHPSG13_1P_BLDRV`` lie 1 nm off the 5 nm grid wherever the
macro stands. The master gives the same markers standing alone; they are the
kit's.

Fill and density
----------------

The block carries filler cells in its rows but no Activ, GatPoly or metal
fill, and sign-off's DRC does not check density. The kit's density deck, run
once on release 1.1's GDS (run 34), and not on run 67's, reads these
densities over the whole block::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=build/arlon_cov/views/arlon_cov.gds --topcell=arlon_cov \
        --density_only --density_thr=4 --run_dir=build/density


=========== ========= ============= ==================
Layer       Density   Release 1.0   Kit's limits
=========== ========= ============= ==================
Activ       30.91%    31.32%        35% to 55%
GatPoly     22.15%    21.79%        15% at least
Metal1      23.93%    24.49%        35% to 60%
Metal2      15.59%    15.60%        35% to 60%
Metal3      18.89%    18.82%        35% to 60%
Metal4      18.04%    17.66%        35% to 60%
Metal5      14.43%    13.63%        35% to 60%
TopMetal1   8.72%     8.72%         25% to 70%
TopMetal2   0.00%     0.00%         25% to 70%
=========== ========= ============= ==================

You must therefore fill the block's area with the chip, using the kit's fill
scripts on the merged layout, and check density there. The fill adds
coupling capacitance that the block's extraction did not include. Setup has
0.0655 ns and hold 0.0678 ns of margin in the block (run 67), so time the block again
with the chip's fill in place.

Scan
----

The block is full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``,
all non-inverting and with every one of its 4360 flops on a chain:

======== ================ ===========
Chain    Clock            Length
======== ================ ===========
0 to 6   ``core_clk``     594 (3, 6: 593)
7        ``fabric_clk``   204
======== ================ ===========

In scan shift:

* ``scan_en`` is high. It selects shift on every flop and opens every clock
  gate.
* ``test_mode`` is high, so the reset pins drive their flops directly. Hold
  ``core_rst_n`` and ``fabric_rst_n`` high during shift.
* Both clocks run at 25 MHz, so a full load takes 594 cycles.

The two pass-through stages are on the chains, so ``cube_out_*`` carries scan
data during shift. Keep the cube memory from writing while the chip is in test.
The SRAM macros are not on the chains and are tested through the BIST port.

BIST
----

The BIST port on the south edge reaches the macros' own BIST pins, one macro
at a time, on ``core_clk``. ``bist_sel`` chooses the macro (0 to 3 the queue
banks, 4 to 7 the partial banks) and ``bist_upper`` the 32-bit half of a
partial bank. Every ``bist_`` input is registered at the south edge and again
beside the macros that it reaches. A write sampled at edge n is written at
edge n + 2, and a read sampled at edge n shows its word on ``bist_rdata`` from
just after edge n + 5. Use it only with the block disabled and both streams
idle, and never raise ``bist_we`` and ``bist_re`` together.

Pass-through
------------

``cube_out_data`` and ``cube_out_side`` repeat ``cube_in_data`` and
``cube_in_side`` exactly two ``core_clk`` cycles later. The path holds two flop
stages and no logic, and no setting, reset or traffic of the block changes it.
Count the two cycles in your write path from the Doppler FFT to the cube
memory.
