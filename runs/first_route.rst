Clock tree and first detailed route
===================================

Run 4 starts from the placed database of run 3 (RTL e1ea728) and runs the
clock tree (``flow/cts.tcl``), routing (``flow/route.tcl``) and the routed
ECO stage (``flow/eco.tcl``). It is the first run through detailed routing.

The GDS of run 5, drawn by ``scripts/gds_picture.py`` (macros, the routing
channel between the middle macro rows, Metal1 to TopMetal1):

.. image:: routed_first.png
   :width: 640

Clock tree
----------

The eight SRAM clock pins are taken off ``core_clk`` before the tree and hung
afterwards on a branch of their own, so that they lead the register tree as
the specification plans. ``core_clk`` and the gated clocks that feed both
bands are split into a band A branch and a band B branch, each starting at
one mouth of the routing channel, so that no clock net crosses a macro
column. The stock tree of the first trial had 28 such nets.

=================================================== ============== ==============
Figure                                              Stock tree     Band-split tree
=================================================== ============== ==============
Mean register arrival, slow / fast (ns)             2.179 / 1.200  2.163 / 1.177
Register spread about the mean, slow (ns)           -0.240/+0.228  -0.213/+0.103
Clock nets across a macro column                    28             0
Setup WNS after the tree's repair, slow (ns)        -0.607         +0.020
Hold WNS after the tree's repair, fast (ns)         +0.041         +0.044
Hold WNS at global route, fast (ns)                 -1.000         -0.071
=================================================== ============== ==============

The macros lead the register mean by 0.589 to 0.673 ns at the slow corner
and 0.201 to 0.272 ns at the fast corner, and arrive within 84 ps of each
other. Registers on port paths lie within -0.202 and +0.094 ns of the mean.
The largest clock-pin slew is 111 ps at the slow corner. The ``fabric_clk``
tree stays inside x 682 to 972 um, y 1232 to 1444 um, next to the register
file.

Routing
-------

================================================== ==================== ===========
Step                                               Slow setup WNS / TNS Fast hold
================================================== ==================== ===========
Global route (zero overflow on every layer)        -1.561 / -48.3 ns    -0.071 ns
Repair on the global routes                        -0.193 / -0.676 ns   +0.051 ns
Detailed route, extracted                          -2.682 / -34.1 ns    -0.033 ns
================================================== ==================== ===========

Detailed routing converged in four passes (2,235, 1,870, 42, 0 markers),
with about 2.9 m of wire and 278,000 vias. 53 nets still broke the antenna
rule, because the stage had no repair after detailed routing. The stage now
repeats antenna repair and routing up to three times.

The extracted slack is 2.5 ns worse than at global route. The worst paths::

    partial_read_data[92]$_DFFE_PP_/Q    1.832 ns
    _60531_/Y (sg13g2_inv_1)             2.467 ns
    _60533_/Y (sg13g2_o21ai_1)           2.391 ns
    ...                                  -2.682 ns slack at bist_rdata[28]

    ...partial_low[2][0]$_DFF_P_ -> _39910_/Y (sg13g2_xnor2_1)   4.244 ns
                                         -2.531 ns slack at ...product_sum[44]

The cause is placement. 256 of the 288 accumulator and store flops and parts
of the MAC cells sit in the east ends of both bands, beside the partial bank
column. A net such as ``_39910_`` (driver at 1459, 495 um, load at 1461,
990 um) must leave the east column, cross in the routing channel and come
back, which makes it about three times its placed length. The BIST read
multiplexer gathers all eight macros' read registers in the same way. The
fix belongs in placement (keep each MAC cell and the accumulators in one band
next to the channel) and is the next run.

The routed ECO stage could not repair setup on this database: the resizer
stops with RSZ-0074 (it cannot build a net's tree from the routed guides).
The stage now reports that and goes on with hold repair, antenna repair,
routing and fill.
