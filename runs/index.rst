Runs
====

One row for each run that decided something. Setup figures are at the slow
corner (1.08 V, 125 C) with the functional constraints, 5% OCV and 0.21 ns
uncertainty; hold is at the fast corner. Before the clock tree, clocks are
ideal and parasitics are the platform's per-layer estimates. Area is the
standard-cell area of the netlist at that stage, without the macros.

===== =========== ============ ======== ======== ======== ========= ===== ========== ======================
Run   Commit      Stage        WNS (ns) TNS (ns) Hold WNS Overflow  DRC   Area (um2) Record
===== =========== ============ ======== ======== ======== ========= ===== ========== ======================
1     d2e67b2     synthesis    n/a      n/a      n/a      n/a       n/a   500,961    `trial_synthesis.rst`
2     53f584d     placement    -0.009   -0.009   -0.240   3,534     n/a   n/a        `first_placement.rst`
3     5e7eadc     placement    -0.226   -0.453   -0.211   0         n/a   513,187    `channel_placement.rst`
4     8551f15     route        -2.682   -34.1    -0.033   0         0     n/a        `first_route.rst`
5     8551f15     sign-off     -2.617   n/a      -0.0075  0         n/a   n/a        `first_signoff.rst`
6     2b2ecfc     global route -0.918   -14.8    +0.050   0         n/a   n/a        `wire_capacitance.rst`
7     dd3520d     sign-off     -1.316   n/a      pass     0         0     512,915    `clean_signoff.rst`
8     7d6f83c     sign-off     -0.0589  -0.080   +0.0152  0         0     511,485    `clean_signoff.rst`
9     d30c80b     sign-off     -0.1128  n/a      -0.0097  0         0     521,665    `bist_groups.rst`
10    620653a     global route -5.911   -682     +0.013   0         n/a   521,591    `closure_runs.rst`
11    4eaa5c9     sign-off     +0.0060  0        +0.0026  0         0     530,652    `closure_runs.rst`
12    bf015de     sign-off     +0.0614  0        +0.0033  0         0     530,652    `closure_runs.rst`
13    d792181     sign-off     +0.0614  0        +0.0033  0         0     530,652    `closure_runs.rst`
14    95f9102     release      +0.0614  0        +0.0033  0         0     530,652    `release_1_0.rst`
15    8d75862+    placement    -0.525   n/a      n/a      n/a       n/a   n/a        `recovery_1_1.rst`
16    8d75862+    clock tree   -0.634   n/a      n/a      n/a       n/a   n/a        `recovery_1_1.rst`
17    2bbcef3+    clock tree   -1.011   -5.558   -0.024   n/a       n/a   n/a        `recovery_1_1.rst`
18    2bbcef3+    clock tree   -0.910   -33.8    -0.007   n/a       n/a   n/a        `recovery_1_1.rst`
19    7d341dc+    clock tree   -0.475   -0.475   -0.002   n/a       n/a   n/a        `recovery_1_1.rst`
20    1fde22a     clock tree   +0.045   0        -0.004   n/a       n/a   n/a        `recovery_1_1.rst`
21    39df777     global route -1.939   -302.5   +0.065   0         n/a   n/a        `recovery_1_1.rst`
22    a4e553f     route        -0.340   -6.80    +0.009   0         0     n/a        `recovery_1_1.rst`
23    a4e553f+    global route -0.625   -22.7    +0.001   0         n/a   n/a        `recovery_1_1.rst`
24    3be2151     global route -8.369   -687     -0.372   failed    n/a   n/a        `recovery_1_1.rst`
25    526c951     global route -8.369   -687     -0.372   failed    n/a   n/a        `recovery_1_1.rst`
26    2e10ddb     route        stopped  n/a      n/a      n/a       n/a   n/a        `recovery_1_1.rst`
27    94cf229     sign-off     +0.1737  0        +0.0260  0         0     656,557    `recovery_1_1.rst`
28    d0fbfda     clock tree   -0.350   -0.350   +0.053   n/a       n/a   638,366    `recovery_1_1.rst`
29    d0fbfda     sign-off     +0.0962  0        +0.0426  0         0     656,167    `recovery_1_1.rst`
30    aff4d15     route + ECO  +0.012   0        +0.049   0         0     649,767    `recovery_1_1.rst`
31    1c0cb76     route + ECO  -0.225   -0.579   +0.047   0         0     648,102    `recovery_1_1.rst`
32    e8771f5     global route -0.304   -2.959   +0.011   0         n/a   647,407    `recovery_1_1.rst`
33    c0b24ef     sign-off     +0.0641  0        +0.0436  0         0     645,417    `recovery_1_1.rst`
34    f17ba41     record       +0.0641  0        +0.0436  0         0     645,417    `recovery_1_1.rst`
35    ab11579     release      +0.0641  0        +0.0436  0         0     645,417    `release_1_1.rst`
36    b86b64e     sign-off     -0.0945  -0.262   +0.0224  0         0     645,417    `library_eco_1_2.rst`
37    b86b64e+    ECO, est.    -0.017   n/a      n/a      n/a       n/a   n/a        `library_eco_1_2.rst`
38    b86b64e+    ECO          +0.0370  n/a      n/a      0         0     n/a        `library_eco_1_2.rst`
39    b86b64e+    ECO          +0.0227  n/a      n/a      0         0     n/a        `library_eco_1_2.rst`
40    b86b64e+    ECO          +0.0320  n/a      n/a      0         0     n/a        `library_eco_1_2.rst`
41    b86b64e+    ECO          +0.0094  n/a      n/a      0         0     n/a        `library_eco_1_2.rst`
42    909e7bd     ECO          -0.0215  n/a      n/a      0         0     n/a        `library_eco_1_2.rst`
43    12b4a5e     ECO          -0.0390  n/a      n/a      0         0     n/a        `library_eco_1_2.rst`
44    388cbe5     sign-off     -0.0176  -0.0195  +0.0211  0         9,600 645,649    `library_eco_1_2.rst`
45    afb62eb     sign-off     -0.0176  -0.0195  +0.0211  0         0     n/a        `library_eco_1_2.rst`
46    99d4d62     sign-off     +0.1602  0        +0.0490  0         1     656,770 ~  `resets_1_3.rst`
47    fec580a     record       +0.0813  0        +0.0489  0         1     656,804    `resets_1_3.rst`
48    b8ad651     sign-off     +0.0813  0        +0.0489  0         0     656,804    `resets_1_3.rst`
49    33ed8f9     record       +0.0813  0        +0.0489  0         0     656,804    `resets_1_3.rst`
50    2e97052     route        -0.140   -0.255   -0.065   0         0     654,389    `recovery_1_3.rst`
51    2e97052+    global route stopped  n/a      n/a      n/a       n/a   n/a        `recovery_1_3.rst`
52    a23f02b     route        -0.073   -0.138   -0.031   0         0     648,383    `recovery_1_3.rst`
53    2e97052+    ECO round    -0.780   -0.780   -0.006   n/a       0     650,582    `recovery_1_3.rst`
54    5f0b5b9     record       +0.0359  0        +0.0551  0         n/a   651,292    `recovery_1_3.rst`
55    9e816af     route        -0.101   -0.468   +0.030   0         0     644,161    `layout_1_3.rst`
56    9e816af+    ECO round    n/a      n/a      n/a      n/a       n/a   n/a        `layout_1_3.rst`
57    9e816af+    ECO round    +0.042   0        +0.077   n/a       0     n/a        `layout_1_3.rst`
58    9e816af+    sign-off     +0.0105  0        +0.0703  0         0     646,500    `layout_1_3.rst`
59    9e816af+    ECO round    n/a      n/a      n/a      n/a       n/a   n/a        `layout_1_3.rst`
60    0b01221     record       +0.1312  0        +0.0773  0         0     646,197    `layout_1_3.rst`
61    12c82e2     ECO round    +0.157   0        +0.063   0         0     n/a        `layout_1_3.rst`
62    02783d3     record       +0.1575  0        +0.0630  0         0     647,191    `layout_1_3.rst`
63    2a4cbe7     release      +0.1575  0        +0.0630  0         0     647,191    `layout_1_3.rst`
64    00fca4e     record       +0.1036  0        +0.0536  0         0     641,637    `macro_spacing_1_4.rst`
65    3d89610     record       +0.0109  0        +0.0678  0         0     650,540    `macro_spacing_1_4.rst`
66    0f0cc07     ECO round    +0.063   0        +0.068   n/a       0     n/a        `macro_spacing_1_4.rst`
67    d5343e6     record       +0.0655  0        +0.0678  0         0     650,475    `macro_spacing_1_4.rst`
===== =========== ============ ======== ======== ======== ========= ===== ========== ======================

Overflow is the global-route trial on the placed database (Metal2 to Metal5),
and the routing stage's own global route from run 4 on. DRC is the detailed
router's marker count. Runs 4 and 5 time with extracted parasitics and the
built clock tree. Run 6 is a trial on run 4's floorplan and tree, timed on
the global routes after their repair with the fitted wire capacitance.
Runs 7 and 8 are ``make signoff`` from fresh clones, and their figures are
the sign-off command's; their area is the synthesized netlist's. Run 9 was
built stage by stage in a fresh clone (its routing stage once more after a
fix) and judged by the sign-off command. Runs 10 to 13 are ``make record``
from fresh clones; run 10 was stopped during the repair on its global
routes, and its figures are from before that repair. Run 14 is ``make
release`` from a fresh clone, the release run of 1.0. Runs 15 to 25 are trials of release 1.1, from a working
tree with changes on top of the commit named where it is marked +, judged
with the flow's estimates after placement, after the clock tree or on the
global routes after their repair, and run 22 with the flow's extraction of
its routed design, all with sign-off's Liberty. Runs 24 and 25 give figures
from before the repair on their global routes, whose incremental route
failed. Their area is left out here,
since the record gives it by stage. Runs 26 to 29 ran from clones of the
commit named, on run 25's placement: run 26 was stopped in its routing
stage, run 28 is the clock tree stage alone (its last version), and runs
27 and 29 went through ``make signoff``, whose figures these are; their
area is sign-off's cell area of the final layout, and run 28's that of its
tree stage. Runs 30 to 32 are judged with the flow's extraction after the
ECO (30, 31) or on the repaired global routes (32), and run 33 by
``make signoff`` in its clone. Run 34 is ``make record`` from a fresh
clone, which rebuilt run 33's layout, and run 35 is ``make release`` from a
fresh clone, the release run of 1.1.

Runs 36 to 44 belong to the library ECO of release 1.2 and time the
standard cells with the kit's Liberty revision 0.1.4 (``library_eco_1_2.rst``).
Run 36 is sign-off's timing and power checks on release 1.1's layout, rebuilt
from a fresh clone. Runs 37 to 43 are the ECO script as it stood then, from a
working tree with changes on top of the commit named where it is marked +, on
the same start; each gives the extracted setup of its best routed round, and
the figures of other rounds and checks that the record does not give were not
kept. Run 37 was not routed: its figure is the repair's own estimate, and
runs 38 to 41 read the port paths about 0.025 ns off sign-off's (the record,
L2.3). Runs 44 and 45 are ``make signoff``, whose figures are the sign-off
command's: run 44 from a fresh clone, run 45 from a fresh clone whose build
folder held run 44's results of release 1.1's stages. Their DRC column is
sign-off's routing check (run 44's markers are the patches that its ECO
dropped).

Runs 46 and 47 build release 1.3 from the RTL through every stage at the
kit's Liberty revision 0.1.4 (``resets_1_3.rst``), in a worktree at eight
threads, whose stage inputs equal the commit named. Run 46's figures are
``make signoff``'s from that build folder, after four trials of its ECO that
the record describes. Run 47 reran the ECO and the final stage on run 46's
routed database and was judged by ``make record``, whose figures were not
kept. Run 48 reran the ECO on run 47's build to mend the DRC marker and was
judged by ``make signoff``, and run 49 is ``make record`` on run 48's build,
whose figures ``runs/signoff.csv`` holds. Their DRC column is sign-off's DRC
marker count. Run 46's area is sign-off's 6.5677e+05 um2, shown to the ten.

Runs 50 to 53 are trials of area recovery (``recovery_1_3.rst``) on a new
machine at eight threads, run 53's ECO round at six. Their figures are the
flow's: its extraction of the routed design before the ECO (run 53: after
its first ECO round), with the router's marker count, and the cell area of
the stage's database.

Run 54 is the routed ECO in three rounds on run 52's build, judged by
``make record`` at commit 5f0b5b9. Its figures are those that the record
wrote to ``runs/signoff.csv``. The machine was replaced before the verdict,
the DRC result and the own checks were read, so its DRC column is n/a.

Runs 55 to 61 lay out the power-up mend (``layout_1_3.rst``) at eight
threads. Run 55 built commit 9e816af from the RTL through the routing stage;
its figures are the flow's extraction of the routed design. Runs 56 to 59
are trials of the routed ECO on run 55's routed database, from a working
tree with changes on top of that commit (+). Run 56 stopped in its first
round and has no figures. Run 57's are the flow's extraction after its third
round, and run 58's are sign-off's slack, power and placement checks
(``signoff run --only``) on its final database. Run 59 was stopped
unfinished. Run 60 is the ECO of commit 0b01221 on the same routed database,
judged by ``make record``, whose figures ``runs/signoff.csv`` holds. Run 61
built the RTL of the commit named through every stage; its figures are the
flow's extraction after its third ECO round, with the hold of its shift
round's start, and it stopped at the shift check. Run 62 is the ECO of
commit 7459e75 on run 61's routed database, whose stage inputs equal that
commit's, and ``make record`` on its build at commit 02783d3; its figures
are those that the record wrote to ``runs/signoff.csv``. Run 63 is ``make
release``: a fresh clone of commit 7be7ed7 built every stage into an empty
build folder and signed off there, and a clone of commit 2a4cbe7 then ran
``make release`` on that build; its figures are that sign-off's.

Runs 64 to 67 lay out release 1.4 (``macro_spacing_1_4.rst``) at eight
threads. Run 64 built commit f4824f4 from the RTL (macro rows 2 and 3
1.26 um apart) and ``make record`` judged it at commit 00fca4e; sign-off's
DRC failed on 392 NW.b1 markers, which the DRC column, the router's count,
does not show. Run 65 built commit 67e024d (rows 2.52 um apart) from the
floorplan on and was judged at commit 3d89610, where setup missed its goal.
Run 66 is the ECO of commit 0f0cc07 on run 65's routed database, rebuilt in
an empty build folder from a fresh clone; its figures are the flow's
extraction after its third round, which the stage's constraint check then
failed. Run 67 is the ECO of commit c2b8292 on the same database and ``make
record`` on that build at commit d5343e6, whose figures ``runs/signoff.csv``
holds.

