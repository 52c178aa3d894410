Release notes
=============

arlon_cov 1.0
-------------

Release 1.0 is the signed-off hard block at commit 95f9102. ``make release``
from a fresh clone of that commit, with an empty build folder, rebuilt the
whole design and its views and ran the sign-off with its release bars
(run 14, recorded in ``runs/release_1_0.rst``)::

    SIGNOFF PASS arlon_cov: 32 passed; not applicable: frozen, levels

The floorplan check and every one of the project's own checks passed on the
same final design. The release bars leave no item open and hold the main
figures to ``runs/signoff.csv``, which run 13 recorded at commit d792181.
Between the two commits the RTL, the constraints and every stage script
stayed as they were. What changed is how the views are gathered (the
abstract now carries pin antenna areas), the port budget report, and the
sign-off configuration, which now holds the four committed views to their
rebuilt copies. Runs at a fixed thread count repeat exactly, so both runs
built the same layout. Later commits change documents only.

Contents
~~~~~~~~

============================= ====================================================================
Item                          Where
============================= ====================================================================
RTL                           ``rtl/``, 21 modules, ``arlon_cov.sv`` at the top
Testbench and vectors         ``tb/``, ``tests/``, ``model/``
Constraints                   ``constraints/func.sdc`` and ``constraints/shift.sdc``
Flow                          ``flow/`` (synthesis, scan, floorplan, grid, placement, clock tree,
                              routing, ECO, finish, timing models)
Sign-off configuration        ``signoff/``, with the locked limits
Hand-off views (committed)    ``views/``: LEF abstract with pin antenna areas, Liberty at the slow
                              and fast corners, pin order
Documents                     ``doc/``: specification, interface, design review, integration notes
Run records                   ``runs/``
============================= ====================================================================

Hand-off views
~~~~~~~~~~~~~~

Set ``PDK_ROOT`` and ``FLOW_HOME`` as the README says, then run ``make views``
in a fresh clone. It builds the design first and gathers the views in
``build/arlon_cov/views/``: GDS, LEF abstract, the scan-inserted netlist,
SPEF and Liberty at the slow and fast corners, the SDC of both modes and the
pin order. ``make hand-off`` copies the abstract, both Liberty models and the
pin order into ``views/`` and reads them back, and sign-off's ``rebuilt``
check holds the committed copies to the rebuilt ones. The integration notes
tell you how to place, connect, time, power and fill the block.

Results
~~~~~~~

================================= ==============================================
Figure                            Run 14
================================= ==============================================
Setup, slow corner, 140 MHz       +0.0614 ns
Hold, every corner and mode       +0.0033 ns
Cells after synthesis             39,141 (34,631 without buffers and ties)
Die                               1926.24 x 1489.32 um (2,868,788 um2)
Power at the sustained workload   70.85 mW at the typical corner (estimate)
Static IR drop                    0.139% on VDD, 0.147% on VSS (estimate)
DRC, LVS, antennas                0 violations, clean, none
================================= ==============================================

Listed misses and partial checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these stops sign-off, but each is a limit of what was shown:

* Margins are thin. Setup has 0.061 ns in MAC cell (0, 1) at the slow corner
  and hold 0.003 ns at partial bank 3's data pins at the fast corner. The
  flow's own timing reads both worse than sign-off (-0.120 ns and
  -0.021 ns after the ECO) because it times with ``test_mode`` and
  ``scan_en`` free.
* One control mutant survives: inverting ``next_index == STORE_CYCLE`` in
  ``rtl/cov_partial_store.sv`` line 109, in the logic of the bank address.
  No test sees it, and by the reasoning in
  ``runs/bench_and_mutants.rst`` it changes only addresses that the macro
  ignores or that equal the right one, but the sign-off's proof of that did
  not finish.
* One branch is never reached by the testbench: the ``else`` of
  ``rtl/cov_regfile.sv`` line 125 (230 of 231 branches).
* Equivalence with the RTL is not a full proof. 38 of 15,693 compare points,
  in MAC cell (0, 1), rest on 20,000 random cycles. Both equivalence checks
  compare the functional mode only (``scan_en`` = 0), so the scan outputs are
  not compared; the project's scan shift simulation covers shifting through
  all eight chains.
* DRC and LVS treat the SRAM macros as the kit's black boxes and do not check
  inside them. In release mode the sign-off's DRC ran 590 rules and left out
  the kit's extra rules, as it does for any release of over 10,000 cells; run
  13 ran all 862 on the same layout with no violation.
* Density is not checked by sign-off. The block has no fill, and every layer
  reads below the kit's minimum density (integration notes, Fill and
  density). The chip must fill the block and time it again with the fill.
* The crossing check is structural, and does not search the shift mode.
* The router's own checker skips some ``LEF58_ENCLOSURE`` rules, and nets
  with a non-default rule are held to the LEF's spacing. The KLayout DRC
  passes on the GDS.
* The extraction rules are nominal, and the slow and fast corners scale
  their capacitance by 1.12 and 0.88.
* Power and IR drop are estimates: the SRAMs' power comes from their Liberty
  views, and the activity comes from a simulation without cell delays, so
  glitch power is left out. IR drop is static, with ideal supplies at the
  crossings of the chip's straps that the integration notes give.
* The timing models contain the block's clock insertion delay in every arc.
  Counted from the clock pin, 64 output arcs and 201 fast hold arcs leave a
  neighbour less than its budget; counted from the models' clock tree, none
  does. The integration notes say how to balance the clock pins.
* The abstract's metal areas are taken at each layer's default width.
