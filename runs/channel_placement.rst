Routing channel and zero overflow
=================================

Run 3, commit 5e7eadc, ``make ci-place`` from an empty build folder, then
``make place-report picture`` on the same database. The RTL has the per-cell
operand registers (38,749 cells, 34,250 without buffers and ties, 513,187 um2
of cells). The core follows the netlist at 46.0% starting utilization:
1895.52 x 1459.08 um.

.. image:: placement_channel.png
   :width: 640

Power grid
----------

Core-wide Metal5 straps made ``pdngen`` stop with PDN-0179 (unrepairable
channels). The warnings before the error named Metal1 VDD channels about
15.6 um tall every 22.68 um around the straps. Each strap lay exactly over a
VDD rail (offset 11.34 um is three rows), which removes that rail's stacked
vias up to TopMetal1 along its whole length, so rails in the centre column
were left unconnected. The straps are now centred between two rails (offset
13.23 um), and the TopMetal1 offset moved to 34.02 um so that no strap
straddles a macro column's inner edge.

========================== ========== ======== ======================
Part                       Layer      Width    Pitch
========================== ========== ======== ======================
Rails                      Metal1     0.44 um  rows
Core straps, horizontal    Metal5     2.2 um   90.72 um (VDD, VSS)
Core straps, vertical      TopMetal1  4.0 um   90.72 um
Macro grids                Metal5     2.2 um   22.68 um
========================== ========== ======== ======================

Metal5 straps take 4.85% of Metal5 outside the macros and 8.8% of the core.
``check_power_grid`` passes on VDD and VSS. IR drop is not analysed yet.

Congestion
----------

Two causes were found in the first trial route (run 2). Cells placed in the
centre column between the middle macro rows added about 560 crossings to the
part of the column that every inter-band net must use. The output buffer
was spread over both bands beside the partial banks, so its nets crossed the
middle macro rows, where only Metal5 is open. Fixes:

* The rows between macro rows 2 and 3 in the centre column (x 718 to 1126,
  y 608 to 882) are removed, which makes that part of the column a pure
  routing channel. Rows are removed rather than blocked, because global
  placement counts a blockage into its density target.
* The output buffer's registers, its clock gates and its multiplexer cone
  are held at the east end of band A during global placement.

A region for the 288-bit store register at the channel mouths was tried as
well. It also gave zero overflow but cost 0.43 ns of setup, so it was
dropped.

=========================================== ================== ===============
Figure                                      Run 2              Run 3
=========================================== ================== ===============
Overflow (Metal2 / 3 / 4 / 5)               1,633/23/1,864/14  0/0/0/0
Vertical overflow, east / west / centre     2,679/414/410      0/0/0
Channel crossings, Metal2 / Metal4          454/649 of 831     138/539 of 850
Setup WNS, slow corner                      -0.009 ns          -0.226 ns
Hold WNS, fast corner (ideal clocks)        -0.240 ns          -0.211 ns
=========================================== ================== ===============

=========================== ==============
Region                      Density
=========================== ==============
band A, west / east end     21.8% / 44.5%
band B, west / east end     7.3% / 39.4%
centre column (with rows)   48.7%
channel                     no rows
=========================== ==============

The two failing setup endpoints are ``bist_rdata[31]`` and ``[30]``: the
BIST read multiplexer takes words from all eight macros across the die in
one cycle. The hold misses are all at SRAM ``A_DIN`` pins with ideal clocks,
which the macros' early clock addresses. The operand fanout path of run 2
now has +2.5 ns in synthesis-only timing.

The floorplan check (``scripts/check_floorplan.tcl``) now also fails when
the channel holds a row or a cell. It failed as expected on a copy with
queue bank 1 flipped to R0 (wrong orientation, rows 2 and 3 not back to
back, 2,384 cells inside the keep-outs).

Outline at RTL freeze
---------------------

The RTL was frozen on this netlist (commit e1ea728). The outline check read
the placed database of this run and the synthesized netlist::

    outline:                          width um  height um     area um2
    outline: die                       1926.24    1489.32      2868788
    outline: core                      1895.52    1459.08      2765715
    outline: standard cells (38749)                             513194
    outline: macros (8)                                         757789
    outline: starting utilization 45.95%, core aspect 1.299:1
    OUTLINE PASS
