First whole sign-off run
========================

Run 5 is the first ``signoff run signoff/arlon_cov.toml`` on a routed block,
in both modes (``func``, ``shift``) at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners. It reads the database of
run 4 after detailed routing. The ECO stage was stopped before it finished
(its setup repair had failed with RSZ-0074, and its antenna rerouting would
not have ended in the time left), so the finish stage and the GDS took the
routed database as it was. This run was not made by ``make signoff`` from a
clean checkout: the stages ran one by one in the working build folder, from
the scripts of commit 8551f15 (the route stage still without its
post-route antenna loop).

The run was stopped during its last check, ``faults``, after every other
check had reported, so it printed no verdict line. Its fault entries then
called ``make``, which began to rebuild the flow inside the fault copy. The
entries now name the final netlist and database directly, and ``faults`` was
run alone afterwards (below). With slack, electrical and antenna failing,
the verdict is SIGNOFF FAIL. Every failing item stands in
``signoff/pending``.

Results
-------

============ ======== =========================================================
Check        Result   What it says
============ ======== =========================================================
lock         pass
design       pass
size         pass     38,749 cells in the synthesized netlist
bench        pass     12 runs, 20 cycles per snapshot
coverage     pass     598 of 598 lines, 225 of 225 branches
mutants      pass     3 survivors, as in the bench record
gatesim      pass     every run on the synthesized and the final netlist
equiv        pass     with scan_en = 0
rtl          pass     40 of 14,762 points rest on random cycles (multipliers)
structure    pass
crossings    pass
grid         pass
placement    pass
routing      pass     no router marker, no open or short
antenna      fail     53 nets over the ratio (227.8 to 334.9, limit 200)
power        pass
ir           pass     0.15% on VDD and on VSS (limit 3%)
parasitics   pass
corners      pass
macros       pass
clocks       pass     port skew and clock slew (design review R9)
constrained  pass
exceptions   pass
sdc          pass
electrical   fail     slew and capacitance on nets that cross between bands
slack        fail     see below
lvs          pass     the SRAMs are the kit's black boxes
drc          pass     main and extra rules, 56 minutes; density not checked
goals        pass     bench_cycles_per_snapshot 20 (limit 20)
levels       n/a      no hardened block inside
============ ======== =========================================================

Slack items that fail::

    setup/func/slow_1p08V_125C: -2.6168 ns, partial_read_data[92] to bist_rdata[28]; 50 of 9308 endpoints
    output_setup/func/slow_1p08V_125C: -0.066254 ns, u_core.u_output.entry_image[226] to mat_tdata[34]
    hold/func/fast_1p32V_m40C: -0.00753 ns, u_core.partial_write_data[119] to u_core.u_partial_bank1.u_macro/A_DIN[55]
    setup/shift/slow_1p08V_125C: -12.367 ns, fabric_rst_n to u_link_core.u_fabric_reset_sync.stage[0]/D
    setup/shift/typ_1p20V_25C: -10.962 ns, same path
    setup/shift/fast_1p32V_m40C: -10.186 ns, same path
    removal/shift/fast_1p32V_m40C: -0.000261 ns, core_rst_n to u_core_reset_sync.stage[0]/RESET_B
    hold/shift/fast_1p32V_m40C: -0.007509 ns, u_core.partial_write_data[119] to u_partial_bank1 A_DIN[55]

Every other setup, hold, recovery and removal item passes at every corner.

Diagnosis
---------

* Functional setup and the slew and capacitance misses have one cause,
  described in run 4: MAC cells, accumulators and store registers placed in
  the east ends of both bands, whose nets detour through the routing channel.
  The next placement keeps each group in one band.
* The shift-mode setup miss is a constraint fault. In shift, ``test_mode``
  bypasses the reset synchronizers, so ``fabric_rst_n`` reaches the core
  side's synchronizer of the fabric reset directly. The shift SDC times that
  crossing from the port with its 16 ns input delay against the functional
  7.142 ns bound. The path needs its own bound from the port, as the
  functional SDC gives the reset pins.
* The hold misses at ``A_DIN`` (7.5 ps) and the removal miss (0.3 ps) are
  within the repair that the ECO stage would have made.
* The antenna misses are on the database before the route stage gained its
  post-route repair loop. A trial of one repair round on a copy left 4 nets
  and no router markers.

Own checks on the final netlist
-------------------------------

====================== ======== =================================================
Check                  Result   Output
====================== ======== =================================================
scan shift simulation  pass     8 chains (526, 525, 526, 525, 526, 525, 525, 204)
fixed latencies        pass     72 of 72 pass-through bits through two registers;
                                225 operand registers loaded from 96 queue read
                                registers in one stage
outline                pass     45.95%, 1.299:1
four-state reset       pass     no control output unknown in 400 cycles
====================== ======== =================================================

The latency check first failed on 13 pass-through bits, because it counted
the router's antenna diodes on those nets as logic loads. A diode has no
output, so the check now skips it. Its planted faults still fail it.

The block is flat, so the flat timing check across a hierarchy does not
apply.

Hand-off views
--------------

The finish stage wrote the DEF, the netlists, the abstract LEF, the pin
order and the SPEF at both corners, and KLayout streamed the GDS with no
error. The Liberty models were written afterwards from the same database,
one OpenROAD session for each corner (``mat_tvalid`` clock-to-output 4.24 ns
slow, 1.72 ns fast at the smallest load). No check has compared them with
the layout.

Planted faults
--------------

``signoff run --only faults`` on the same build, with the fault entries
naming the final netlist and database (and listing them under ``needs``, as
the build folder is over 3 GB): 5 of 5 pass. Each planted fault (a lost
reset on a control output, a cut scan enable, a reset on the pass-through,
an operand register that skips the queue read register, a shrunken core)
turns the project's own check from pass to fail.

The sign-off ``record`` check has no ``runs/signoff.csv`` yet, since no
layout of this block is meant to be kept as a baseline.

Shift-mode reset bound
----------------------

The shift constraints now bound each reset pin's path to the other domain's
synchronizer from the pin (16 ns of pin budget plus one functional period).
``signoff run --only sdc,constrained,exceptions,slack`` on the same database
then showed no shift setup miss, and ``sdc``, ``constrained`` and
``exceptions`` passed; the other slack items were unchanged.
