Release run 14
==============

Run 14 is ``make release`` in a fresh clone of commit 95f9102 with an empty
build folder: the whole flow, the hand-off views, ``signoff run -j 8
signoff/arlon_cov.toml --release`` and then the floorplan check and the
project's own checks, in one invocation of 1 h 31 min. ``--release`` leaves
no item open and holds the main figures to ``runs/signoff.csv`` from run 13.

The RTL, the constraints and the stage scripts are those of run 13 (commit
d792181), and the routed database of run 14 is byte for byte the one of
run 13. What run 13 did not have is the four ``[[rebuilt]]`` entries, which
hold the committed views to the rebuilt ones, and the abstract's pin antenna
areas.

Result
------

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        42 of 42 items passed, 186 s
    PASS  drc          3 of 3 items passed, 832 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS arlon_cov: 32 passed; not applicable: frozen, levels

    check: all passed
    own-checks: PASS on the final design

Every one of the report's 88 figures equals run 13's, except the RTL
simulation's run time. The record check compared 15 figures with
``runs/signoff.csv`` and found each one equal. ``frozen`` does not apply,
since no ECO is held to a frozen design, and ``levels`` does not apply to a
flat block.

In release mode the sign-off's DRC ran 590 of the kit's rules and left out
its extra rules, as it does for any release of over 10,000 cells. Run 13 ran
all 862 rules on the same layout, with no violation. Neither run checked
density (see the integration notes, Fill and density).

A new user's run
----------------

Fresh clones were tried as a new user would, each with an empty ``HOME``,
only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` in the environment and no link
for the build folder. The README's ``make ci`` passed in 8 min 22 s at commit
6917166 and in 6 min 38 s at 7901570 (the release notes' commit, which
changes documents only), and ``.ci/run`` passed in 5 min 29 s at 7901570.
``make views`` built every view at 95f9102 in 74 min. That run's netlist,
abstract, both Liberty models and pin order equal the release run's byte for
byte, and its GDS differs only in the date stamps of its library and cell
headers.
