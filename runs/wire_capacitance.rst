Wire capacitance and placement trials
=====================================

Run 4 read -0.19 ns of setup slack after repair on the global routes and
-2.68 ns once the detailed routes were extracted. Run 6 finds the cause,
changes the flow's estimates and tries three placements of the MAC array.
The trials start from run 4's floorplan and clock tree (RTL e1ea728); only
the chosen flow goes on into the clean run that follows.

Cause
-----

Global routing already took the long way round the macro rows. A trial
that removed every Metal2 to Metal4 track over the macros from the global
router's capacity gave exactly the same routes and slack (-1.561 ns before
repair). The gap was the capacitance per micron that the estimates used.
``scripts/layer_lengths.tcl`` measured each routed net's length by layer in
run 5's database, and ``scripts/fit_layer_rc.py`` divided the extracted
capacitance of the nets that run at least 85% on one layer by their length:

======== ====== ========================== ===========================
Layer    Nets   Extracted, nominal (fF/um) Platform estimate (fF/um)
======== ====== ========================== ===========================
Metal2   83     0.109                      0.169
Metal3   237    0.158                      0.183
Metal4   286    0.159                      0.166
Metal5   335    0.183                      0.086
======== ====== ========================== ===========================

Global routing lifts the long nets between the bands to Metal5, where the
estimate was half the extracted figure. ``flow/setup.tcl`` now gives each
layer the larger of the two figures, 12% up at the slow corner and 12% down
at the fast one, as the extraction does. On run 4's tree the global-route
slack then reads -3.61 ns (TNS -532 ns) before repair, no longer better than
the extracted -2.68 ns, so repair sees the misses.

Placement trials
----------------

Two cells of the MAC array store one word in each band, and run 5 found
them spread over both. Holding each MAC cell's registers and their input
cone in one box per band during global placement was tried against the
placement of run 3 with the fitted capacitance. Slack is at the slow corner
with ideal clocks.

========================================== ================ =================
Placement                                  Placement (ns)   Global route (ns)
========================================== ================ =================
C: no MAC boxes, timing driven (run 3)     -0.226 / -0.48   -3.01 / -390
N: MAC boxes, not timing driven            -1.637 / -4.12   -4.62 / -599
T: MAC boxes, timing driven                -0.469 / -2.89   -3.39 / -517
========================================== ================ =================

With the boxes, timing-driven placement stopped in its trial buffering
(RSZ-2008) on the select net that joins both boxes, whatever the wire
figures. Trial T kept the placer's buffering off the five nets that join
both boxes, and finished, but the boxes packed the array to 61% and global
routing left overflow. Placement C, without boxes, stays.

Clock tree and repair of C
--------------------------

============================================= ====================== ===========
Step                                          Slow setup WNS / TNS   Fast hold
============================================= ====================== ===========
After the tree's repair (placement estimates) -0.198 / -0.43 ns      +0.071 ns
Global route, fitted capacitance              -3.290 / -475 ns       -0.060 ns
Repair on the global routes                   -0.918 / -14.8 ns      +0.050 ns
============================================= ====================== ===========

After repair, 32 of the remaining misses, and the worst at -1.24 ns, end at
``bist_rdata``. The synthesized OR of the eight BIST read words was one chain
of AND-OR gates in bank order, so the word ran from the west column to the
east column and back four times within a cycle. Commit 6b56eb6 merges the
words by band, which halves the depth. The other misses were below 0.26 ns,
on ``snap_tuser`` into the ingest and the preload select into the
accumulators.

Not done in this run: the detailed route of C was not judged, because the
clean run that follows starts from the changed RTL.
