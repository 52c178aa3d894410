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
place, connect, time and power the block in the chip. Figures come from
run 13 (commit d792181), the run that signed the block off, unless a row says
otherwise. The release notes name the release run, which built the same
layout. These notes describe release 1.0 (commit 95f9102). The views
committed in ``views/`` after it are those of the release 1.1 candidate
(run 33), whose pins, layers, positions, outline and supply pattern equal
1.0's; its clock, power and timing-model figures come into these notes with
the 1.1 release.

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
of a pin is the midpoint of its early and late arrival.

============== ======== ============= ================================== ==========
Clock          Corner   Port          Insertion delay, min / mean / max  Skew
                        registers     (ns)                               (ns)
============== ======== ============= ================================== ==========
``core_clk``   slow     967 of 4138   1.646 / 1.993 / 2.139              0.493
``core_clk``   fast     967 of 4138   0.723 / 0.855 / 0.903              0.180
``fabric_clk`` slow     181 of 204    0.749 / 0.761 / 0.792              0.044
``fabric_clk`` fast     181 of 204    0.321 / 0.331 / 0.341              0.020
============== ======== ============= ================================== ==========

The constraints count every port delay from the mean arrival at the
registers, so your clock tree should reach the block's clock pins earlier
than your own registers by about the mean insertion delay. The models'
``max_clock_tree_path`` is close to it (``core_clk`` 1.96 ns slow and
0.87 ns fast, ``fabric_clk`` 0.67 ns slow and 0.31 ns fast), and a tree
builder that balances a macro by that attribute does this for you. Balanced
that way, every arc meets its budget (see Liberty models against the budgets).

The eight SRAM macros are clocked ahead of the registers. Their lead, the mean
arrival over every flop less the arrival at the macro's clock pin, is
0.52 to 0.71 ns at the slow corner and 0.17 to 0.31 ns at the fast corner.
The lead is built into the clock tree. It serves the read path, because the
macros' clock-to-output at the slow corner (5.32 ns) leaves little of the
period for the wire to the read registers, and it meets most of the macro
inputs' long hold times without delay cells. Because of it, no port path ends
at a macro, and every ``bist_`` input is registered first. You need not
account for the lead at the chip level, because no port arc reaches a macro.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. You can
assert either at any time, with or without its clock running, and either one
alone while the other domain runs. The block releases each on the second edge
of its own clock after the pin rises, so the clock must run for the release to
take effect. No order between the two resets is required. The wire from each
reset pin to its synchronizer is held to 3.0 ns in the functional mode.

While the logic behind a port is in reset, the port accepts no transfer:

* Core reset. ``snap_tready`` and ``mat_tvalid`` are low and BIST accesses are
  ignored. A snapshot cut by the reset is dropped, and the block waits for the
  next frame mark, so the detection stage must restart with a frame. The block
  takes its settings back from the registers by itself within 40
  ``fabric_clk`` plus 40 ``core_clk`` cycles after the release.
* Fabric reset. The registers return to their reset values, and the core
  finishes the snapshots it holds and then stalls the west stream at a
  snapshot boundary, keeping its place in the frame. You must write the
  counts and CTRL.ENABLE again to restart it, and the frame then goes on. A
  transfer whose address phase the block takes while its registers are in
  reset (one in the first cycle after ``fabric_rst_n`` rises, or one from a
  master that is not in reset) waits with ``ahb_hreadyout`` low until the
  registers are out of reset, and is then served. ``ahb_hready`` must be high
  at least once while ``fabric_rst_n`` is low, as on any AHB-Lite bus.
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

In the shift mode both clocks run at 40 ns, ``scan_en`` and ``test_mode`` are
held high, and every port of either clock has 16.0 ns outside the block for
input and output alike, with 0 ns minimum.

Setup uncertainty is 0.21 ns on ``core_clk``, 0.30 ns on ``fabric_clk`` and
1.2 ns in shift, and hold uncertainty is 50 ps. Your side of each port must fit
in the outside delay above at the slow corner, and must meet hold at the fast
corner with the 0 ns minimum. The reset pins are not timed against a clock.

Liberty models against the budgets
----------------------------------

``make port-budgets`` reads both models and judges every setup,
clock-to-output and hold arc against the budget of its port in the functional
mode. Counted from the block's clock pin, these arcs leave the neighbour less
than its budget on run 13's models:

================ ======= ======== ============= ========= ======== ========== ===============
Port             Bits    Corner   Arc           Arc (ns)  Left     Budget     Left from the
                                                          (ns)     (ns)       tree (ns)
================ ======= ======== ============= ========= ======== ========== ===============
``mat_tdata``    63/64   slow     clock to out  5.207     1.935    2.9        3.898
``snap_tready``  1/1     slow     clock to out  4.069     3.073    3.2        5.036
every timed      201     fast     hold          up to     below 0  0 minimum  0.201 or more
input            of 225                         0.518
================ ======= ======== ============= ========= ======== ========== ===============

The reason is the same for all of them. Each arc contains the block's clock
insertion delay, while the budget counts from the mean register arrival.
Counted from the model's ``max_clock_tree_path``, as the last column does,
every arc meets its budget: the outputs leave about 1.0 ns or more beyond
their budgets, and no input needs its data held past the clock edge at its
neighbour. Your tree must therefore balance the block's clock pins by their
insertion delay (see Clocks). If it balanced them only to the earliest leaf
(``min_clock_tree_path``, 0.44 ns at the fast corner on ``core_clk``), 62
inputs at the fast corner would ask for up to 0.08 ns of hold at the
neighbour.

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
crossings, is 1.67 mV (0.139%) on VDD and 1.76 mV (0.147%) on VSS (sign-off
``ir``, run 13). If your straps are farther apart, or miss any pin, the
analysis no longer holds and must be run again with your pitch
(``make power-sources`` writes the feed points).

Drops at the two levels add, so the 3% per-rail limit (36 mV at 1.2 V) is
shared out. The block takes 0.5% (6 mV) of it, counted from the crossings,
and uses less than a third of that. The remaining 2.5% (30 mV) is yours, from
the pads to the crossings over the block.

Power at the sustained workload is 70.85 mW at the typical corner (1.20 V,
25 C), from sign-off's ``power`` check on run 13. The activity comes from the
testbench's workload run (``+test=workload``, 4.69 ms at 20 cycles per
snapshot, ``core_clk`` at 7.142 ns and ``fabric_clk`` at 10 ns) on the final
netlist, simulated without cell delays, so glitch power is left out. The
SRAMs' share comes from their Liberty views, so the figure is an estimate.

======================= ============
Group                   Power (mW)
======================= ============
Clock network           14.66
Sequential cells        24.56
Combinational cells     22.04
SRAM macros             9.59
Leakage (in the above)  0.011
Total                   70.85
======================= ============

Fill and density
----------------

The block carries filler cells in its rows but no Activ, GatPoly or metal
fill, and sign-off's DRC does not check density. The kit's density deck, run
once on run 13's GDS, reads these densities over the whole block::

    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=build/arlon_cov/views/arlon_cov.gds --topcell=arlon_cov \
        --density_only --density_thr=4 --run_dir=build/density


=========== ========= ==================
Layer       Density   Kit's limits
=========== ========= ==================
Activ       31.32%    35% to 55%
GatPoly     21.79%    15% at least
Metal1      24.49%    35% to 60%
Metal2      15.60%    35% to 60%
Metal3      18.82%    35% to 60%
Metal4      17.66%    35% to 60%
Metal5      13.63%    35% to 60%
TopMetal1   8.72%     25% to 70%
TopMetal2   0.00%     25% to 70%
=========== ========= ==================

You must therefore fill the block's area with the chip, using the kit's fill
scripts on the merged layout, and check density there. The fill adds
coupling capacitance that the block's extraction did not include. Setup has
0.061 ns and hold 0.003 ns of margin in the block, so time the block again
with the chip's fill in place.

Scan
----

The block is full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``,
all non-inverting and with every one of its 4342 flops on a chain:

======== ================ ===========
Chain    Clock            Length
======== ================ ===========
0        ``core_clk``     592
1 to 6   ``core_clk``     591 each
7        ``fabric_clk``   204
======== ================ ===========

In scan shift:

* ``scan_en`` is high. It selects shift on every flop and opens every clock
  gate.
* ``test_mode`` is high, so the reset pins drive their flops directly. Hold
  ``core_rst_n`` and ``fabric_rst_n`` high during shift.
* Both clocks run at 25 MHz, so a full load takes 592 cycles.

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
