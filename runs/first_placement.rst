First placement
===============

Run 2, commit 53f584d, ``make place place-report``: the full-size netlist at
L = 3 on the designed floorplan, scan flip-flops swapped in at the floorplan,
eight chains stitched by location after global placement, then
``repair_design``, ``repair_timing`` and detailed placement.

.. image:: placement_first.png
   :width: 640

Queue banks stand in the west column and partial banks in the east column,
in four rows, with the two logic bands between rows 1 and 2 (band A) and
rows 3 and 4 (band B) and the centre column between the macro columns.

Timing
------

The first placement read -0.79 ns. Two causes were found in the paths:

* ``repair_timing`` chased the ``scan_en`` fanout at 140 MHz (-8.9 ns in
  one pass), because the flow leaves ``scan_en`` and ``test_mode`` free so
  that shift paths get hold repair. The flow now false-paths those two ports
  inside its own optimization steps. The committed constraints are
  unchanged.
* One crossing register (``held_enabled``) was missing from the bounded
  crossing exceptions and was timed as a same-clock path (-0.58 ns). It was
  added, with its reason, to the crossing exceptions.

After both fixes:

================================ ==========
Figure                           Value
================================ ==========
Setup WNS, core_clk              -0.009 ns
Setup TNS                        -0.009 ns
Setup WNS, fabric_clk            +0.130 ns
Hold WNS, fast corner            -0.240 ns
Hold TNS, fast corner            -29.1 ns
================================ ==========

The target for this stage, a WNS no worse than 5% of the period (-0.36 ns),
is met. The worst path is the first multiply stage::

    Startpoint: u_core.lane_i[18]$_DFF_P_
    Endpoint: u_core.u_mac_array.gen_row[1].gen_column[2].gen_pair.u_cell.partial_low[0][19]$_DFF_P_
      0.710    0.710 ^ u_core.lane_i[18]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
      0.517    1.228 ^ place15729/X (sg13g2_buf_1)
      ...
      0.231    6.595 ^ place11830/X (sg13g2_buf_8)
                        -0.009   slack (VIOLATED)

Each operand bit feeds about 130 partial-product gates across the array.
Before repair its buffer tree cost 2.6 ns. The next RTL change gives each MAC
cell its own copy of its operand registers. The second path, the queue read
address from the slot pointer (about 25 levels, +0.012 ns), is shortened in
the same change.

Every hold miss is at an SRAM ``A_DIN`` pin with ideal clocks: clock to
output 0.15 ns against 0.337 ns of macro hold. The clock tree clocks the
macros about 0.7 ns early, as the specification plans, which is expected to
remove them. Hold is judged after the tree.

Density and congestion
----------------------

=========================== ========
Region                      Density
=========================== ========
centre column               50.5%
centre, between rows 2, 3   54.5%
band A, west / east end     13.4% / 39.3%
band B, west / east end     6.3% / 39.3%
=========================== ========

The global-route trial (Metal2 to Metal5, adjustments 0.65, 0.5, 0.15, 0.15,
10 rip-up rounds) left 3,534 overflowing cells: Metal2 1,633, Metal3 23,
Metal4 1,864, Metal5 14. Vertical overflow was 2,679 in the east column, 414
in the west and 410 in the centre. Nets crossing the centre column:

====== ========== ========== ==============
y (um) Metal2     Metal4     Tracks (each)
====== ========== ========== ==============
1104   313        231        831
741    454        649        831
378    365        295        831
====== ========== ========== ==============

The column itself has room (design review R8). The overflow comes from 254
nets in the east and 120 in the west that have pins in both bands beside one
macro column: the output buffer's matrix image, the partial banks' read data
on its way to the preload register and the BIST read mux, the preload image,
and gated clocks. Metal1 to Metal4 are blocked over the macros, so the
router takes them across the middle macro rows instead of through the
centre column. The next placement keeps each of these groups in its own
band.

Not run
-------

No clock tree, routing, extraction or sign-off timing has run on this
database. The power grid has no core-wide Metal5 straps yet: ``pdngen``
stopped with PDN-0179 (unrepairable channels) when they were added, so the
standard-cell rails reach TopMetal1 straps directly, and Metal5 appears only
in the macro grids. ``check_power_grid`` passes on both nets. IR drop has not
been analysed.
