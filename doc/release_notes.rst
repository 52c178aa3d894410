Release notes
=============

arlon_cov 1.4
-------------

Release 1.4 is release 1.3's RTL, constraints and flow with macro rows 2
and 3 set 2.52 um apart, laid out again through every stage. Release 1.3's
rows 2 and 3 touched at the core's middle, and the kit's SRAM layouts, which
draw NWell out to their outline and Metal2 to within 0.03 um of the edge
that those rows turn to each other, broke the kit's NW.b and M2.b rules
along the whole width of both macro columns. Sign-off's DRC passed it,
because it reads the kit's macros as black boxes. ``make record`` on 1.4's
layout (run 67 at commit d5343e6, ``runs/macro_spacing_1_4.rst``)
ended::

    SIGNOFF PASS arlon_cov: 31 passed; not applicable: frozen, levels, record

Every goal was met, and the floorplan check, every own check, ``make
reset-timing`` and ``make macro-drc`` passed on the same build. The
committed views and ``runs/signoff.csv`` are run 67's. ``make release`` has
not run on this layout yet, so 1.4 is recorded but not released.

What changed
~~~~~~~~~~~~

* Rows 2 and 3 of both macro columns stand 2.52 um apart, 1.26 um above and
  below the core's middle, which holds NW.b (0.62 um) and M2.b (0.21 um)
  with the macros' full layouts, and NW.b1 (1.8 um between NWell regions of
  different nets) as sign-off's DRC reads the macros without their taps.
  The die, the core, every pin and the pin order are unchanged (``make
  compare-views``).
* ``make macro-drc`` runs the kit's DRC runner, main deck and extra rules,
  on windows around every macro cut out of the final GDS with the macros'
  own layouts, and ``make signoff`` runs it after the own checks. The fault
  ``macro_touch`` moves a macro back onto its neighbour and must see it
  fail.
* The third ECO round takes out each ``sg13g2_buf_1`` or ``sg13g2_buf_2``
  with a single load on the paths within 0.05 ns of its setup target and
  routes the load's net again, since the routing stage's repair can leave
  such buffers on a path that extraction makes critical (run 65's worst
  path, +0.0109 ns at sign-off) and the routed repair can't remove them.
* The floorplan check holds rows 2 and 3 between 1.8 and 3.78 um apart,
  where it required them to touch.

What it gained
~~~~~~~~~~~~~~

======================================= ============== ============== ================
Figure                                  1.4 (run 67)   1.3 (run 62)   Goal
======================================= ============== ============== ================
Setup slack, slow, at Liberty 0.1.4     +0.0655 ns     +0.1575 ns     +0.061 at least
Hold slack, every corner and mode       +0.0678 ns     +0.0630 ns     +0.003 at least
Standard-cell area                      650,475 um2    647,191 um2    652,000 at most
Power at the workload (estimate)        59.509 mW      59.295 mW      59.55 at most
Sign-off DRC markers                    0              0              0
Markers around the macros, with their   0              NW.b 4 and     0
full layouts (``make macro-drc``)                      M2.b 2,322
                                                       on 1.3's
                                                       placed layout
======================================= ============== ============== ================

Setup and power lie close to their goals, 0.0045 ns above +0.061 ns and
0.041 mW under 59.55 mW, where 1.3 had 0.097 ns and 0.26 mW to spare.

Listed misses
~~~~~~~~~~~~~

* Releases 1.0, 1.1 and 1.3 place rows 2 and 3 the same way, touching, and
  carry the same NW.b and M2.b faults; only 1.3's placed layout was checked
  (``runs/macro_spacing_1_4.rst``). Use 1.4.
* ``make macro-drc`` does not judge the markers within 1 um of the edges of
  its windows, which the cutting makes, nor anything further than 6 um
  from a macro, which sign-off's DRC checks. The partial banks' eight
  off-grid Metal1 pin boxes each are the kit's own and listed.
* The routing stage and the clock tree leave about 1,300 hold buffers.
* Run 67's mutants check kept bit 25 of the drop counter stuck at 0, which
  changes DROP_COUNT only after 2^25 dropped beats; no bench run reaches
  it. The partial store's control mutant (line 109) also survives.
* The final stage's own timing report reads the constraints before the
  parasitics, so its port-path figures differ from sign-off's.

arlon_cov 1.3
-------------

Release 1.3's layout breaks the kit's NW.b and M2.b rules where macro rows
2 and 3 touch (see 1.4); it is kept for its record and builds from commit
1947d8b.

Release 1.3 is release 1.1's design with four faults of the resets and the
settings crossing mended, the scan enable timed in scan shift, and a new
layout from the RTL through every stage at the kit's standard-cell Liberty,
revision 0.1.4, which the locked limits time. ``make record`` on its layout
(run 62 at commit 02783d3, ``runs/layout_1_3.rst``) ended::

    SIGNOFF PASS arlon_cov: 31 passed; not applicable: frozen, levels, record

Every goal was met, and the floorplan check, every own check and ``make
reset-timing`` passed on the same build. The committed views and
``runs/signoff.csv`` are run 62's. ``make release`` rebuilt the block from a
fresh clone of commit 7be7ed7 into an empty build folder with the same
figures, and on that build a clone of commit 2a4cbe7 ended (run 63)::

    SIGNOFF PASS arlon_cov: 32 passed; not applicable: frozen, levels

What changed
~~~~~~~~~~~~

* The core ignores the settings of the first transfer that it acknowledges
  after its own reset, and takes them from the next one. The register side
  keeps ``req`` high through a core reset, so that transfer could carry
  values loaded before the reset: a block disabled during a core reset took
  a frame after it, and a frame ran with counts that had been rewritten
  during the reset, or with a pair that stood in the registers for one bus
  cycle.
* The ingest registers the core's counts beside its copy of the enable and
  takes that pair at a frame mark, so a mark never takes counts that did not
  stand with ``CTRL.ENABLE`` = 1. It used to accept a mark with counts 1 x 1
  in the cycle in which the core fell back to disabled at a fabric reset.
* Both reset synchronizers sample their pin on two edges in and out of
  reset, so each domain enters reset on a clock edge. The registers behind
  ``snap_tready``, the output buffer's valid flags, pointers and beat count,
  ``bist_rdata`` and ``irq`` clear synchronously, and ``snap_tready`` and
  ``mat_tvalid`` are gated by the synchronized reset. Every stream, AHB,
  interrupt and BIST output then moves on an edge of its own clock through
  timed paths, where a reset pin used to reach them through clear arcs and
  gates at moments that nothing timed. A reset now acts only while its clock
  runs.
* A pulse flop ahead of each synchronizer keeps a fall of its pin until the
  domain is in reset, and gates ``req`` or ``ack`` from the pin's fall until
  the domain leaves reset. At power-up the core used to run on the edges
  before its reset took hold and could acknowledge a transfer with undefined
  status and events, which set ERROR and IRQ_STATUS when ``core_clk`` started
  after the fabric reset had ended. Both reset pins must be low from
  power-up.
* The shift constraints no longer hold ``scan_en`` constant, so its 16 ns
  budget is timed into every scan enable and clock-gate test enable, rising
  and falling. The routed ECO repairs that path's hold and the reset pins'
  hold into their synchronizers, and a fourth round buffers the slow drivers
  of the paths that only the shift mode times and drives the reset pins'
  bypass into the other domain's synchronizers from the head of the reset
  tree.
* The routed ECO keeps the weakest buffers and the delay cells out of its
  setup and electrical repairs, leaves buffering out of the setup repair
  after its first round, places each buffer of its third round beside the
  slow driver that it relieves, and reads the constraints again on the
  extracted parasitics, so that it judges port paths from the reference
  that sign-off uses. The routing stage repairs slew to the kit's limit and
  inserts antenna diodes only after its repairs.
* Every flow stage reads the kit's Liberty 0.1.4. The library ECO of release
  1.2 on 1.1's layout no longer builds at the head; its scripts stay in
  ``eco/`` and run at commit 47e6de4.
* The testbench checks that no port output moves between edges of its clock,
  holds the stimulus until a core reset has taken effect, and ends the
  core_reset and fabric_reset runs with directed cases of settings across
  resets, of a power-up with ``core_clk`` stopped and of reset pulses
  shorter than a cycle. ``make reset-timing``
  reports the paths from each synchronized reset to the outputs and from
  ``scan_en`` in shift, and fails on a planted fault.

What it gained
~~~~~~~~~~~~~~

======================================= ============== ================
Figure                                  1.3 (run 62)   Goal
======================================= ============== ================
Setup slack, slow, at Liberty 0.1.4     +0.1575 ns     +0.061 at least
Hold slack, every corner and mode       +0.0630 ns     +0.003 at least
Standard-cell area                      647,191 um2    652,000 at most
Power at the workload (estimate)        59.295 mW      59.55 at most
DRC markers                             0              0
======================================= ============== ================

Setup at revision 0.1.4 is met, which the library ECO of 1.2 could not do on
1.1's held clock tree (-0.0176 ns), and area and power are within 1% of
release 1.1's layout at that revision.

Listed misses
~~~~~~~~~~~~~

* The routing stage and the clock tree leave about 1,300 hold buffers; the
  trial to take back the unneeded ones (run 56) was stopped.
* Run 62's mutants check kept bit 25 of the drop counter stuck at 0, which
  changes DROP_COUNT only after 2^25 dropped beats; no bench run reaches
  it. The partial store's control mutant (line 109) also survives.
* The final stage's own timing report reads the constraints before the
  parasitics, so its port-path figures differ from sign-off's.

arlon_cov 1.2, not released
---------------------------

Release 1.2 was to be release 1.1's layout signed off against the kit's
standard-cell Liberty, revision 0.1.4, by a timing ECO on 1.1's routed
database. It is not released; release 1.3 took its place. The ECO's best result, from ``make signoff`` at commit afb62eb
(run 45), misses setup at the slow corner by 0.0176 ns, where the
specification asks for +0.061 ns. Seven attempts, each on a different
cause, missed that target (runs 37 to 43, ``runs/library_eco_1_2.rst``), so
the misses were listed in ``signoff/pending`` with their best figure and
what limits them. Sign-off of the ECO's result::

    SIGNOFF FAIL arlon_cov (not signed off): 30 passed; failed: slack, rebuilt, goals; not applicable: levels

Each of the three failures was on the pending list at commit 47e6de4, the
last commit of 1.2's work, which still builds its ECO.

What changed
~~~~~~~~~~~~

Nothing in the RTL, the testbench, the vectors, the constraints or release
1.1's stage scripts; make rebuilds 1.1's routed database byte for byte
(run 44, on another machine than run 34's).

* The locked limits time the standard cells with the kit's revision 0.1.4
  at all three corners.
* ``make eco-analysis`` times 1.1's layout at both revisions, tables the
  misses by class and the ten worst paths arc by arc, and splits power by
  unit (run 36).
* ``eco/library_update.tcl`` reads 1.1's final database with revision
  0.1.4 at the slow and fast corners and its extraction, and repairs in
  rounds: electrical limits, setup by sizing (each pass judged on the
  extraction read again), then buffering with ``sg13g2_buf_2`` and larger,
  then hold. Only new and resized cells move. The near-critical nets'
  wires are detached for the repair and put back where their pins are
  unchanged; the touched nets are routed by incremental global route and
  detailed route; each round is written and then extracted in a session of
  its own (``eco/extract.tcl``), and the round with the most setup slack
  that meets hold and the electrical limits is kept.
* ``eco/final_timing.tcl`` reads the final extraction ahead of the
  constraints, as sign-off does: it read -0.0191 ns where sign-off read
  -0.0176 ns (run 44).
* ``signoff/arlon_cov_eco.toml`` judges the ECO with the same locked limits,
  a ``[frozen]`` table whose start is 1.1's final database (ports, pins, pin
  order, outline, logic and clock tree kept), the 1.2 goals, the planted
  faults on the ECO's netlist and database, and the committed views.
  ``make signoff`` runs it; ``signoff/arlon_cov.toml`` stays for 1.1's
  layout and CI.
* The views, the clock report and the port budgets read the ECO's result,
  and the timing models are written with revision 0.1.4.

What it gained
~~~~~~~~~~~~~~

==================================== ============== ============== ================
Figure                               1.1 at 0.1.4   1.2 ECO        1.2 target
                                     (run 36)       (runs 44, 45)
==================================== ============== ============== ================
Setup slack, slow corner             -0.0945 ns     -0.0176 ns     +0.061 at least
Setup endpoints below 0              4              2
Hold slack, every corner and mode    +0.0224 ns     +0.0211 ns     +0.003 at least
Standard-cell area                   645,417 um2    645,649 um2    652,000 at most
Power at the workload (estimate)     58.968 mW      58.973 mW      59.55 at most
Start cells moved                    0              9              10 at most
Cells added / resized / removed                     17 / 12 / 0
==================================== ============== ============== ================

The cell counts are sign-off's ``frozen`` figures, equal in runs 44 and 45;
run 45 routed 156 nets again.

Listed misses
~~~~~~~~~~~~~

* Setup at the slow corner, -0.0176 ns on 2 endpoints, and the setup goal
  of +0.061 ns (``signoff/pending``). Both misses, and the two other
  endpoints under the goal, are the snapshot ingest's occupancy count from
  ``snap_tvalid``. Its input delay counts from the mean clock arrival, the
  held clock tree clocks those registers 0.3 to 0.45 ns before it, several
  cells on the path come in one size only, and the repair's estimate of a
  changed net ran 0.05 to 0.07 ns ahead of its extraction in every attempt.
* The committed timing models are 1.1's, at revision 0.1.3, so sign-off's
  ``rebuilt`` check fails on both against the ECO's models
  (``signoff/pending``). The abstract and pin order equal 1.1's and 1.0's.
* Run 44's ECO wrote its rounds after extracting them, which dropped the
  router's patches: sign-off's routing and DRC checks failed on 9,600 and
  41,416 minimum-area markers. Commit afb62eb extracts each round from its
  file in a session of its own; run 45 gives the result.
* The models' ``max_clock_tree_path`` lies 0.53 ns after the mean
  ``core_clk`` arrival that the port budgets count from, as in 1.1; the
  clock tree is held, so it stays (with the ECO's models at 0.1.4 it lies 0.55 ns after the mean arrival of 3.096 ns at the slow corner and 0.24 ns after 1.206 ns at the fast one, run 45).
* The ECO picture's own count of changed cells (18 added, 22 resized)
  differs from sign-off's ``frozen`` figures (17 and 12); the cause was not
  read.
* Everything listed for 1.1 below still stands.

arlon_cov 1.1
-------------

Release 1.1 is the signed-off hard block at commit ab11579. ``make release``
from a fresh clone of that commit, with an empty build folder, rebuilt the
whole design and its views and ran the sign-off with its release bars
(run 35, recorded in ``runs/release_1_1.rst``)::

    SIGNOFF PASS arlon_cov: 32 passed; not applicable: frozen, levels

The floorplan check and every one of the project's own checks passed on the
same final design. The release bars hold the main figures to
``runs/signoff.csv``, which run 34 recorded from a fresh clone of commit
f17ba41. Every commit between f17ba41 and ab11579 changes documents and the
record only, and runs at a fixed thread count repeat exactly, so both runs
built the same layout. The commits after ab11579 change documents and
``make port-budgets``, a report that no build step or check reads: it now
also counts every arc from the mean register arrival and judges output
hold, the figures that the integration notes give.

It recovers area and power that release 1.0 spent without need, at the same
140 MHz, in the same outline, with the same pins, supply pins, function and
latencies, and gives away no timing margin. Release 1.0 stays buildable from
its commit, 95f9102.

What changed
~~~~~~~~~~~~

Each change answers a line of the analysis of release 1.0 in
``runs/recovery_1_1.rst``, which also gives the runs that judged it.

* The flow reads the same standard-cell Liberty and the same functional
  constraints as sign-off (``scan_en`` and ``test_mode`` held at 0). Its
  timing of 1.0's layout then equals sign-off's, where it had read 180 ps
  more pessimistically and over-repaired. The shift mode's paths are covered
  by ``make shift-check`` on the ECO's database, which stops the flow on a
  miss.
* Constants come from shared tie cells: loads are gathered in 60 um
  squares, and each tie serves at most eight of them. 4,490 ties became
  767.
* Each MAC cell is placed in a region of its own, in its band, with all of
  its adders, so that no MAC cell's registers span the macros.
* The clock tree uses ``sg13g2_buf_4`` at the root and trunk and
  ``sg13g2_buf_8`` for local groups, without dummy loads, and clock nets
  that spread over 500 um are split into local groups.
* Repair margins come from measured estimate against extraction: 25% for
  slew and capacitance, no setup margin for the recovery on the global
  routes, and a 2.0 ns slew limit on the global routes. Cells are sized
  down and buffers removed on paths with positive slack, chained rebuffer
  cells are removed after each setup repair, and hold is repaired with
  ``sg13g2_buf_1`` where a miss is small and with delay cells only where it
  is over 0.08 ns.
* The routing stage falls back to a full global route when the incremental
  one ends with an error (GRT-0116).
* Five clock gates in the RTL (commits 44a7e00 and 1fde22a): the partial
  banks' read registers, the BIST port, the core side's event counters and
  holding register, and the fabric side's status register. They were
  reviewed against the specification, and a lockstep run beside release
  1.0's RTL (``make lockstep``, among the own checks) shows the ports
  unchanged.
* The four-state reset check connects all eight bits of ``mat_tuser``, fails
  on a port width warning, and has planted faults for both
  (``xcheck_port_width``, ``xcheck_first_beat``).
* ``make compare-views`` holds the abstract and the pin order to release
  1.0's, with a moved pin as its fault target. The planted fault
  ``scan_enable_cut`` now picks a flop whose scan input differs from its
  data input.

What it gained
~~~~~~~~~~~~~~

==================================== ============== ============== ================
Figure                               Release 1.0    Release 1.1    1.1 target
                                     (run 13)       (run 34)
==================================== ============== ============== ================
Standard-cell area                   704,991 um2    645,417 um2    648,000 at most
Power at the workload (estimate)     70.85 mW       57.85 mW       67.3 at most
of it the clock network              14.66 mW       7.81 mW
Setup slack, slow corner             +0.0614 ns     +0.0641 ns     +0.061 at least
Hold slack, every corner and mode    +0.0033 ns     +0.0436 ns     +0.003 at least
Cells after synthesis                39,141         38,160
Tie cells, area                      32,594 um2     5,574 um2
Clock tree cells, area               32,129 um2     19,200 um2
Hold delay cells, area               13,701 um2     3,037 um2
Static IR drop, VDD / VSS            0.139 / 0.147% 0.100 / 0.094%
==================================== ============== ============== ================

The area by stage is in ``runs/recovery_1_1.rst``. 582 ``sg13g2_buf_1`` hold
cells (4,224 um2) count there with the repair buffers.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract, the pin order and the supply pins are equal to 1.0's. The
timing models change, and the integration notes give their new figures:

* The clock arrives later inside the block: the mean ``core_clk`` arrival
  over every flop is 3.10 ns at the slow corner and 1.21 ns at the fast one
  (1.0: 1.89 and 0.82 ns). Your tree must lead the block's clock pins by
  these figures, as the constraints count every port budget from them.
* Balance the clock pins by that mean, not by the models'
  ``max_clock_tree_path``, which is 0.53 ns later on ``core_clk`` at the
  slow corner (0.23 ns at the fast one). Balanced by that attribute, 75
  output arcs at the fast corner, the pass-through's among them, change up
  to 0.174 ns before the neighbour's edge, and ``snap_tvalid`` and
  ``snap_tuser`` are left 23 and 18 ps less than their 3.2 ns budget. In
  1.0 the two points lay within 0.08 ns of each other and this did not
  arise.
* The SRAMs lead the registers by 1.28 to 1.34 ns at the slow corner
  (1.0: 0.52 to 0.71 ns); no port arc reaches a macro.
* 4348 flops on the chains, 592 in each of chains 0 to 6 and 204 in chain 7.

Listed misses and partial checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of these stops sign-off, but each is a limit of what was shown:

* Setup has 0.064 ns of margin, 3 ps over the 1.1 target, from the
  ``snap_tvalid`` input to the snapshot ingest's occupancy count. The
  flow's extraction after the ECO read it 14 ps optimistic on run 33.
* The timing models' ``max_clock_tree_path`` is not the point to balance the
  block by (above). ``make port-budgets`` counts the arcs from both points.
* Two mutants survive without changing any port. The control mutant in
  ``rtl/cov_partial_store.sv`` line 109, as in 1.0 (see 1.0's notes below).
  And ``u_link_core.drop_count[25]`` stuck at 0 in ``rtl/cov_link_core.sv``
  line 117: no bench run counts 2\ :sup:`25` dropped snapshots. The bench is
  locked for this release, so no test was added.
* One branch is never reached by the testbench: the ``else`` of
  ``rtl/cov_regfile.sv`` line 125 (227 of 228 branches).
* Equivalence with the RTL is not a full proof: 36 of 15,711 compare points,
  in the MAC array, rest on 20,000 random cycles. Both equivalence checks
  compare the functional mode only; the scan shift simulation covers
  shifting through all eight chains.
* DRC and LVS treat the SRAM macros as the kit's black boxes. In release mode the sign-off's DRC ran
  590 rules and left out the kit's extra rules, as it does for any release
  of over 10,000 cells; run 34 ran all 862 on the same layout with no
  violation.
* Density is not checked by sign-off, and the block has no fill. The kit's
  density deck reads every layer below its minimum on run 34's GDS
  (integration notes, Fill and density). The chip must fill the block and
  time it again with the fill.
* Sign-off and the flow read the flow platform's standard-cell Liberty,
  revision 0.1.3; the kit ships revision 0.1.4, whose cells are slower.
  Both releases are signed off against 0.1.3 only.
* The routing stage's own extracted report reads the constraints from before
  the extraction, so its port-path figures can be stale (run 33: -0.156 ns
  there, -0.025 ns in the ECO's reading). The ECO and sign-off read them
  after extraction.
* The incremental global route after the repairs ended with GRT-0116 in some
  trials; the full global route that follows passed each time, and the
  cause was not read.
* Many hold cells feed scan data pins (430 in run 30, a trial of this
  release), since the scan chains are stitched by location without regard
  to clock arrival.
* The crossing check is structural and does not search the shift mode. The
  router's own checker skips some ``LEF58_ENCLOSURE`` rules, and nets with
  a non-default rule are held to the LEF's spacing; the KLayout DRC passes
  on the GDS.
* The extraction rules are nominal, and the slow and fast corners scale
  their capacitance by 1.12 and 0.88.
* Power and IR drop are estimates: the SRAMs' power comes from their Liberty
  views, and the activity comes from a simulation without cell delays, so
  glitch power is left out. IR drop is static, with ideal supplies at the
  crossings of the chip's straps that the integration notes give.
* The abstract's metal areas are taken at each layer's default width.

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
