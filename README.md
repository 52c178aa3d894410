# arlon-cov

arlon-cov is the snapshot covariance and spatial smoothing engine of a 77 GHz
corner-radar processor. For each detected range-Doppler cell it takes the
12-element virtual-array snapshots of up to four chirp groups, forms the
forward-backward spatially smoothed covariance sums over subarrays of length
L = 3, and sends each finished matrix to the angle solver as exact 32-bit sums.
It is hardened as one flat block (`arlon_cov`) on IHP SG13G2 with a 140 MHz
core clock, a 100 MHz register clock, eight SRAM macros and about 38,000 cells.

![Routed block](runs/routed_run67.png)

The head is release 1.4, release 1.3's RTL, constraints and flow with macro
rows 2 and 3 set 2.52 um apart and the block laid out again. Release 1.3's
rows 2 and 3 touched at the core's middle, where the kit's SRAM layouts
broke the kit's NW.b and M2.b rules along both macro columns; sign-off's
DRC passed that GDS, because it reads the kit's macros as black boxes.
`make macro-drc` now runs the kit's DRC decks around every macro with the
macros' full layouts, the floorplan check holds rows 2 and 3 between 1.8
and 3.78 um apart, and the third ECO round takes out the weak single-load
buffers on the paths near its setup target
([runs/macro_spacing_1_4.rst](runs/macro_spacing_1_4.rst)).
`make record` on that layout (run 67 at commit d5343e6, in a clone
on a build folder that started empty) ends in `SIGNOFF PASS arlon_cov: 31 passed; not applicable: frozen, levels, record`. Every goal is met (cell area, power, setup and hold), and the floorplan check, every own check, `make reset-timing` and `make macro-drc` pass on the same build. The
committed views and `runs/signoff.csv` are run 67's. `make release` has not
run on this layout yet, so 1.4 is recorded but not released.

Release 1.3 (commit 1947d8b, record run 62, release run 63) carries the
macro fault, and so do releases 1.1 (ab11579, run 35) and 1.0 (95f9102),
which stand rows 2 and 3 the same way. Release 1.2, a library ECO on 1.1's
layout, was not released (best setup -0.0176 ns at 0.1.4) and builds from
commit 47e6de4. The [release notes](doc/release_notes.rst) list what each
release holds and leaves open, and the [integration
notes](doc/integration.rst) describe the block at the head.

The RTL was frozen at commit e1ea728 (L = 3), which fixed the outline at 46%
starting utilization; the changes made since then, each with its reason,
are listed in the specification.

## Targets and results

Release 1.4's figures come from run 67 (`make record` at commit d5343e6,
[runs/macro_spacing_1_4.rst](runs/macro_spacing_1_4.rst)), with its clock
report and port budgets; release 1.3's are in
[runs/layout_1_3.rst](runs/layout_1_3.rst). Release 1.1's
figures come from run 34 (`make record` from a fresh clone at
commit f17ba41, [runs/recovery_1_1.rst](runs/recovery_1_1.rst)) and release
1.0's from run 13 (`make record` at commit d792181,
[runs/closure_runs.rst](runs/closure_runs.rst)), unless a cell says
otherwise. Each release run gave its record's sign-off figures again: run 35
at commit ab11579 for 1.1 ([runs/release_1_1.rst](runs/release_1_1.rst)),
run 14 at 95f9102 for 1.0 ([runs/release_1_0.rst](runs/release_1_0.rst)).
Power and IR drop rest on the SRAMs' Liberty views, so they are estimates.

| Target | Specification | Release 1.4 | Run, commit | Release 1.1 | Run, commit | Release 1.0 | Run, commit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Standard-cell Liberty signed off against | the kit's current revision (0.1.4 in the locked limits from 1.2 on) | 0.1.4, the kit's; signed off (`SIGNOFF PASS` in run 67) | run 67, d5343e6 | 0.1.3, the flow platform's copy | run 35, ab11579 | 0.1.3 | run 14, 95f9102 |
| Cell area (1.1 target) | 648,000 um2 at most in 1.1 | 650,475 um2 (652,000 at most for 1.3 and 1.4) | sign-off `placement`, `goals`, run 67, d5343e6 | 645,417 um2 | sign-off `placement`, `goals`, run 34, f17ba41 | 704,991 um2 | run 13, d792181 |
| Power at the sustained workload (1.1 target) | 67.3 mW at most in 1.1, same workload and activity source as 1.0 | 59.509 mW (59.55 at most); clock network 8.12, SRAMs 9.59 (estimate) | sign-off `power`, `goals`, run 67, d5343e6 | 57.85 mW at the typical corner, 7.81 of it in the clock network and 9.59 in the SRAMs (estimate: the SRAMs' power comes from their Liberty views, and glitches are left out) | sign-off `power`, `goals`, run 34, f17ba41 | 70.85 mW (clock network 14.66, SRAMs 9.59) | run 13, d792181 |
| Setup at 140 MHz, slow corner | 0 ns or better; +0.061 ns at least in 1.1 | +0.0655 ns at 0.1.4 (+0.061 at least) | sign-off `slack`, `goals`, run 67, d5343e6 | +0.0641 ns | sign-off `slack`, `goals`, run 34, f17ba41 | +0.0614 ns | run 13, d792181 |
| Hold, every corner and mode | 0 ns or better; +0.003 ns at least in 1.1 | +0.0678 ns | sign-off `slack`, `goals`, run 67, d5343e6 | +0.0436 ns | sign-off `slack`, `goals`, run 34, f17ba41 | +0.0033 ns | run 13, d792181 |
| Sustained throughput | 20 cycles per snapshot at most | 20 | bench `+test=workload`, run 67, d5343e6 | 20 | bench `+test=workload`, run 34, f17ba41 | 20 | run 13, d792181 |
| Bench, bit-exact matrices | every run passes | every bench run passes (16 of 16 items, with the directed reset and power-up cases), 24 of 24 on both netlists | sign-off `bench`, `gatesim`, run 67, d5343e6 | 12 of 12 runs, and 24 of 24 on both netlists from four starts | sign-off `bench`, `gatesim`, run 34, f17ba41 | the same | run 13, d792181 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30 (two proved equivalent), 19 of 20; survivors: bit 25 of the drop counter stuck at 0 (it takes 2^25 dropped beats to reach, see Open) and the partial store's line 109 | sign-off `mutants`, run 67, d5343e6 | 29 of 30, 19 of 20 | sign-off `mutants`, run 34, f17ba41 | 30 of 30, 19 of 20 | run 13, d792181 |
| Coverage | 90% of lines and branches | 100% of lines (625 of 625), 99.58% of branches (235 of 236) | sign-off `coverage`, run 67, d5343e6 | 100% of lines (610 of 610), 99.56% of branches (227 of 228) | sign-off `coverage`, run 34, f17ba41 | 100%, 99.57% (230 of 231) | run 13, d792181 |
| Cells | about 39,000 (the first plan was 31,000), 62,000 at most | 38,248 after synthesis (33,632 without buffers and ties), 4,362 flops | synthesis of run 64 (as run 62's), used by run 67, d5343e6 | 38,160 (33,650 without buffers and ties) | synthesis, run 34, f17ba41 | 39,141 (34,631) | run 13, d792181 |
| Outline | die 2,860,000 to 2,869,000 um2, aspect 1.27 to 1.33 | the same as 1.1 | sign-off `goals`, own outline check, run 67, d5343e6 | die 1926.24 x 1489.32 um, 2,868,788 um2, 1.293 | sign-off `goals`, own outline check, run 34, f17ba41 | the same | run 13, d792181 |
| Starting utilization | 46%, which fixes the outline at RTL freeze | 46.3% with the current netlist on the same outline | floorplan, own outline check, run 67, d5343e6 | 45.95% at freeze (run 3); 46.27% with the current netlist on the same outline | own outline check, run 34, f17ba41 | 46.59% | run 13, d792181 |
| Pins, layers, positions, supply pattern | the same as 1.0 in 1.1 | equal to 1.0's abstract and pin order | `make compare-views`, run 67, d5343e6 | equal to 1.0's abstract and pin order | `make compare-views`, run 34, f17ba41 | reference | 95f9102 |
| Port skew, clock slew | sign-off clocks check | pass; port skew 0.43 ns (shift mode, at most 1.2; 0.31 ns in the functional mode, at most 0.5), clock slew 144 ps (at most 150); the partial banks' read registers are listed as clocked apart | sign-off `clocks`, run 67, d5343e6 | pass; port skew 0.61 ns (shift mode, at most 1.2), clock slew 120 ps | sign-off `clocks`, run 34, f17ba41 | pass; port skew 0.25 ns | run 13, d792181 |
| Clock insertion delay and skew at the port registers | measured | core_clk 2.739 to 3.616 ns (skew 0.877) slow, 1.056 to 1.338 ns (0.282) fast; fabric_clk 1.268 to 1.437 ns (skew 0.169) slow, 0.505 to 0.564 ns (0.059) fast | `make clock-report`, run 67, d5343e6 | core_clk 2.704 to 3.287 ns (skew 0.583) slow, 1.051 to 1.277 ns (0.226) fast; fabric_clk 1.052 to 1.182 ns (0.129) slow, 0.425 to 0.488 ns (0.063) fast | `make clock-report`, run 34, f17ba41 | core_clk 1.646 to 2.139 ns (0.493) slow, 0.723 to 0.903 ns (0.180) fast; fabric_clk 0.749 to 0.792 ns (0.044) slow, 0.321 to 0.341 ns (0.020) fast | run 13, d792181 |
| Slew, capacitance, fanout | Liberty and macro pin limits | pass, 19 of 19 | sign-off `electrical`, run 67, d5343e6 | pass, 19 of 19 | sign-off `electrical`, run 34, f17ba41 | pass, 19 of 19 | run 13, d792181 |
| Global-route overflow | 0 | 0 after the routing stage's final global route | run 67, d5343e6 | 0 | run 34, f17ba41 | 0 | run 13, d792181 |
| Static IR drop | 3% per rail | 0.091% on the worse rail (estimate) | sign-off `ir`, run 67, d5343e6 | 0.100% on VDD, 0.094% on VSS, within the block's 0.5% share of the chip's 3% (estimate, as for power) | sign-off `ir`, run 34, f17ba41 | 0.139%, 0.147% | run 13, d792181 |
| Antennas | none | none | sign-off `antenna`, run 67, d5343e6 | none | sign-off `antenna`, run 34, f17ba41 | none | run 13, d792181 |
| DRC | clean | 0 violations, 862 rules; around the SRAM macros with their full layouts, no marker of the block's own (`make macro-drc`); release 1.3's rows 2 and 3 touched and broke NW.b and M2.b, which sign-off did not see | sign-off `drc`, `make macro-drc`, run 67, d5343e6 | 0 violations, 862 rules in run 34 and 590 in run 35 (density not checked: the block has no fill, and the chip fills it) | sign-off `drc`, runs 34 and 35 | 0 violations, 862 rules in run 13 and 590 in run 14 | runs 13 and 14 |
| LVS | clean | pass (SRAMs as the kit's black boxes) | sign-off `lvs`, run 67, d5343e6 | pass (SRAMs as the kit's black boxes, so their insides are not compared) | sign-off `lvs`, run 34, f17ba41 | pass | run 13, d792181 |
| Equivalence to synthesis and RTL | proved | pass (36 of 15,753 RTL points by random cycles, in MAC cell (0, 1)) | sign-off `equiv`, `rtl`, run 67, d5343e6 | pass (36 of 15,711 RTL points by random cycles, in the MAC array) | sign-off `equiv`, `rtl`, run 34, f17ba41 | pass (38 of 15,693 by random cycles, in MAC cell (0, 1)) | run 13, d792181 |
| Clock-domain crossings | every crossing listed and checked | pass, 12 of 12 items (the pulse flops' clear and the reset bypass on their stated reason) | sign-off `crossings`, run 67, d5343e6 | pass | sign-off `crossings`, run 34, f17ba41 | pass | run 13, d792181 |
| Planted faults | each caught | 11 of 11 | sign-off `faults`, run 67, d5343e6 | 9 of 9 | sign-off `faults`, run 34, f17ba41 | 6 of 6 | run 13, d792181 |
| Reset and scan enable paths | outputs move only at timed moments; `scan_en` timed in shift | each synchronized reset times into the outputs that it gates (worst +0.351 ns setup, into `snap_tready`) and reaches none of them through a clear arc; scan_en +15.59 ns setup, +0.120 ns hold in shift | `make reset-timing`, run 67, d5343e6 | not timed (resets through clear arcs, scan_en held) | | not timed | |

Run records are in [runs/](runs/index.rst).

## What is closed and what is open

Closed: the RTL at full size (L = 3), its freeze and the changes since then,
among them 1.1's five clock gates with their review and a lockstep test
against 1.0's RTL (with 1.3's functional changes applied to it), and 1.3's
settings crossing after resets, resets taken on clock edges and the gate
that keeps a domain's power-up state from the other domain; the reference
model and its vectors; the self-checking testbench (twelve runs, bit-exact,
20 cycles per snapshot, also on both netlists) with the directed cases of
the second design review, the BIST latency of n + 5, the settings across
core and fabric resets, a power-up with `core_clk` stopped, reset pulses
shorter than a cycle, and the check that no port output moves between clock
edges; coverage and the mutant bars; the four-state reset check with all
eight bits of `mat_tuser`; the scan shift simulation through all eight
chains; the two fixed latencies (pass-through repeaters accepted, a gate or
a reset refused); the frozen outline; equivalence; the clock tree with the
SRAMs clocked early; zero-overflow routing with no router marker and no
antenna violation; setup and hold at every corner in both modes at the
kit's Liberty 0.1.4, with `scan_en` timed in shift and the reset paths into
the outputs timed (`make reset-timing`); the electrical limits, LVS and
static IR drop; the cell area and power goals; the hand-off views that
`make views` writes, with the abstract, both timing models and the pin
order committed in `views/` (run 67's) and held to the rebuilt ones, the
abstract and pin order held equal to 1.0's; the [integration
notes](doc/integration.rst); release 1.0 (run 14) and release 1.1 (run 35),
with every 1.1 target met; release 1.3 at the locked limits (record run
62, release run 63), with every goal met; and release 1.4's record (run
67), with every goal met and, with the macros' full layouts, no marker of
the kit's decks around any SRAM macro.

Open:

- Release 1.4 is recorded (run 67) but `make release` has not run on its
  layout, so it is not released. Releases 1.0, 1.1 and 1.3 stand macro
  rows 2 and 3 touching and break the kit's NW.b and M2.b there; only 1.3's
  placed layout was checked (`runs/macro_spacing_1_4.rst`).
- Release 1.4 meets setup and power by little: +0.0655 ns against
  +0.061 ns and 59.509 mW against 59.55 mW (run 67). Run 65, the same
  floorplan before the ECO took the weak buffers out, missed setup at
  +0.0109 ns, so a layout from other stage inputs may miss again.
- Sign-off's DRC reads the kit's SRAM macros as black boxes: it checks a
  copy of the GDS in which they keep their NWell and metal but not their
  taps, contacts and vias, and reads no marker inside them. `make
  macro-drc`, the project's own check, stands in for the layout next to
  the macros. It cuts windows 6 um outside and 4 um inside each outline,
  runs the kit's runner flat without density, and does not judge markers
  within 1 um of a window's edge, which the cutting makes (4,428 to 8,393
  a macro on run 67). Each partial bank gives eight `metal1_pin_Offgrid` markers of
  the kit's own layout (Metal1 pin boxes 1 nm off the 5 nm grid), which
  the master gives standing alone; they are listed, not judged. Rules that
  depend on nets are weakly covered, since a window holds only part of
  each macro's connections: on run 64's GDS it found no NW.b1 marker where
  sign-off's DRC, without the macros' taps, found 392.
- One mutant of run 67's draw survives that no bench can reach: bit 25
  of the core's 32-bit drop counter stuck at 0 changes DROP_COUNT only
  after 2^25 dropped beats, about 33.5 million `core_clk` cycles at one
  beat a cycle, and the bench cannot preset the counter through the ports.
  It stays listed, without a test. The control mutant in the partial store
  (line 109) also survives, as in 1.0.
- In runs 61, 62, 65 and 67 the second ECO round's setup repair stopped on
  RSZ-0074 (a net without a whole global route) before it changed
  anything; the round goes on after such a stop, and the third round's
  buffer removal, driver step and repair closed setup (run 67: +0.063 ns
  in the flow's extraction).
- The crossing check takes the reset pins' clear of the synchronizers'
  pulse flops on its stated reason (scheme `other`), as it does the reset
  pins' bypass in scan shift; it verifies the structure of every other
  crossing.
- The routed ECO repairs on placement estimates for the nets that it adds or
  changes, which miss routed detours: runs 55 and 57 extracted 0.35 to
  0.63 ns below their repairs until weak repeaters were kept out. It now
  takes four rounds, the fourth for the shift mode's reset paths (whose
  crossings it drives from the head of the reset tree), and run
  57's fourth round ended with an error status after writing its database,
  which a rerun of that round did not repeat. Its first round still routes
  again the nets beside run 47's Metal2 notch at (373.92, 1081.75), a place
  that no longer holds that net.
- The routing stage's hold repair on the global routes (margin 0.08 ns)
  and the clock-tree stage leave about 1,300 hold buffers, many on scan data
  pins. Taking back those that extraction shows unneeded (450 of them on run
  55's routed design) was tried in run 56 and stopped: `remove_buffers`
  refused them and removing them by hand broke the parasitics estimator.
- The final stage's own timing report reads the constraints before the
  parasitics, so `at_mean_arrival` picks its port budgets' reference pins
  on estimates: on run 67 it read +0.082 ns of setup where sign-off read
  +0.0655 ns. Only the ECO rounds read them again after the extraction.
- The flow repairs the shift mode only in its routed ECO (the hold of
  `scan_en` and of the reset pins, and the reset pins' bypass paths);
  earlier stages hold `scan_en` and `test_mode` at 0.
- The models' `max_clock_tree_path` of `core_clk` lies 1.33 ns after
  the mean register arrival at the slow corner (4.374 against 3.049 ns) and
  0.51 ns at the fast one, because the partial banks' read registers are
  clocked late on purpose. A chip that balances the block's clock pins by
  that attribute leaves outputs short of hold at the neighbour (109 output
  hold arcs at each corner) and six input setup arcs short; balanced by the
  mean arrival, every port meets its budget (`make port-budgets`, run 67).
- Read against the budgets from the clock pin, the timing models leave 139
  setup and output arcs and every input's hold short, because every
  arc contains the block's clock insertion delay.

The block is flat, so flat timing across a hierarchy does not apply.

## Running

You need the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, ImageMagick for the layout picture, the IHP
SG13G2 kit under `$PDK_ROOT`, and the OpenROAD flow scripts under
`$FLOW_HOME` (for the kit's KLayout layer map). Set both variables before
you run make, for example:

    export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/arlon_cov.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check (`scripts/reset_xcheck.sh`), and the flow through
placement with the floorplan check and `signoff run --early` on the placed
database. Single stages are `make synth`, `make floorplan`, `make pdn`,
`make place`, `make place-report`, `make picture`, `make cts`, `make route`,
`make eco`, `make finish`, `make models` and `make gds`. `make own-checks`
runs the project's own checks (scan shift simulation, fixed latencies with
the repeater edit, outline, lockstep against 1.0's RTL, the abstract and pin
order against 1.0's with its fault target, four-state reset).

`make signoff` builds everything from the RTL (the routed ECO runs in up to
three rounds and a fourth on the shift mode's paths, then the shift check), runs the whole sign-off with
`signoff/arlon_cov.toml`, and then the floorplan check, the own checks,
`make reset-timing` and `make macro-drc` on the final design, even when
sign-off or one of them fails; any failure fails the target. `make
reset-timing` times each synchronized reset into the outputs that it gates
or clears, lists any output that a reset reaches through a clear arc, and
times `scan_en` in shift. `make macro-drc` runs the kit's DRC runner (the
main deck and the extra rules, flat, without density) on windows 6 um
outside and 4 um inside every SRAM macro's outline, cut out of the final GDS
with the macros' own layouts, because sign-off's DRC reads the kit's macros
as black boxes; it takes about six minutes on four runs of two processes. Its run time depends on the machine. For 1.1, `make record` took
about 1 h 27 min (run 34) and `make release` 1 h 8 min (run 35) on one
machine; on this one, run 55 took 34 minutes from synthesis to the routed
design (eight threads from the clock tree on), run 62's four ECO rounds and
the final stage, models and views 37 minutes, and run 62's sign-off about 30
minutes, 20 of them in DRC, with the own checks after it.
`make record` is the same run with `--record`, which writes the figures to
`runs/signoff.csv` (commit that file afterwards; CI can't record), and
`make release` runs it with the release bars, comparing the figures with the
record. Results go to `build/arlon_cov` and the sign-off's to
`build/signoff`.

`make views` gathers the hand-off views in `build/arlon_cov/views` (GDS, LEF
abstract, scan-inserted netlist, SPEF and Liberty at the slow and fast
corners, both modes' constraints written out as numbers, pin order), building
whatever it needs first. `make hand-off` copies the LEF, the two Liberty
models and the pin order into `views/` and reads them back; sign-off holds
the committed copies to the rebuilt ones. `make clock-report` gives the clocks' insertion delay and skew at
the port registers and the SRAM lead, `make port-budgets` lists the ports
whose model arcs leave a neighbour less than its budget, counted from the
clock pin, from the models' clock tree and from the clock report's mean
register arrival, and
`make load-compare` compares the estimated and extracted load of the heavy
nets on the routed design.

## Contents

| Folder | What it holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `arlon_cov.sv` is the top |
| `tb/`, `tests/` | testbench, generated vectors, the reset check's bench, the lockstep bench and its reference patch, and planted faults |
| `model/` | bit-exact reference model, which also writes the vectors |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks, the GDS stream and picture, the wire capacitance fit and the worst-path table |
| `signoff/` | the sign-off configuration (`arlon_cov.toml`, with the modes, crossings and faults it shares in `arlon_cov_common.toml`), the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `views/` | the committed hand-off views: LEF abstract, slow and fast Liberty models, pin order |
| `runs/` | run table, run records and pictures |
| `eco/` | release 1.2's library ECO on release 1.1's layout and its sign-off configuration (`signoff/arlon_cov_eco.toml`), kept outside the build and CI; they run at commit 47e6de4, whose Makefile has their targets |
