# arlon-cov

arlon-cov is the snapshot covariance and spatial smoothing engine of a 77 GHz
corner-radar processor. For each detected range-Doppler cell it takes the
12-element virtual-array snapshots of up to four chirp groups, forms the
forward-backward spatially smoothed covariance sums over subarrays of length
L = 3, and sends each finished matrix to the angle solver as exact 32-bit sums.
It is hardened as one flat block (`arlon_cov`) on IHP SG13G2 with a 140 MHz
core clock, a 100 MHz register clock, eight SRAM macros and about 39,000 cells.

![Routed block](runs/routed_final.png)

The block is signed off and released as 1.0 at commit 95f9102. `make release`
from a fresh clone of that commit (run 14, in one invocation) ends in
`SIGNOFF PASS arlon_cov: 32 passed; not applicable: frozen, levels`, with the
floorplan check and every own check passing on its final design, and holds
the figures to `runs/signoff.csv`. Run 13, `make record` at commit d792181,
wrote that record and built the same layout. The
[release notes](doc/release_notes.rst) list what the release holds and every
check that it leaves partial.
The RTL was frozen at commit e1ea728 (L = 3), which fixed the outline at 46%
starting utilization; the five changes made since then, each with its
reason, are listed in the specification.

## Targets and results

Figures come from run 13 (`make record` from a fresh clone at commit d792181,
[runs/closure_runs.rst](runs/closure_runs.rst)) unless the table says
otherwise. Run 14, the release run at commit 95f9102
([runs/release_1_0.rst](runs/release_1_0.rst)), gave the same sign-off
figures, all but the RTL simulation's run time. Power and IR drop rest on the SRAMs' Liberty views, so they are
estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained throughput | 20 cycles per snapshot at most | 20 | bench `+test=workload`, run 13, d792181 |
| Bench, bit-exact matrices | every run passes | 12 of 12 runs, and 24 of 24 on both netlists from four starts | sign-off `bench`, `gatesim`, run 13, d792181 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants`, run 13, d792181 |
| Coverage | 90% of lines and branches | 100% of lines, 99.57% of branches (230 of 231) | sign-off `coverage`, run 13, d792181 |
| Cells | about 39,000 (the first plan was 31,000), 62,000 at most | 39,141 (34,631 without buffers and ties) | synthesis, run 13, d792181 |
| Outline | die 2,860,000 to 2,869,000 um2, aspect 1.27 to 1.33 | die 1926.24 x 1489.32 um, 2,868,788 um2, 1.293 | sign-off `goals`, own outline check, run 13, d792181 |
| Starting utilization | 46%, which fixes the outline at RTL freeze | 45.95% at freeze (run 3); 46.59% with the current netlist on the same outline | own outline check, runs 3 and 13 |
| Setup at 140 MHz, slow corner | 0 ns or better | +0.0614 ns | sign-off `slack`, run 13, d792181 |
| Hold, every corner and mode | 0 ns or better | +0.0033 ns | sign-off `slack`, run 13, d792181 |
| Port skew, clock slew | sign-off clocks check | pass | run 13, d792181 |
| Clock insertion delay and skew at the port registers | measured | core_clk 1.646 to 2.139 ns (skew 0.493) slow, 0.723 to 0.903 ns (0.180) fast; fabric_clk 0.749 to 0.792 ns (0.044) slow, 0.321 to 0.341 ns (0.020) fast | `make clock-report`, run 13, d792181 |
| Slew, capacitance, fanout | Liberty and macro pin limits | pass, 19 of 19 | sign-off `electrical`, run 13, d792181 |
| Global-route overflow | 0 | 0 | run 13, d792181 |
| Static IR drop | 3% per rail | 0.139% on VDD, 0.147% on VSS, within the block's 0.5% share of the chip's 3% (estimate: the currents include the SRAMs' power from their Liberty views) | sign-off `ir`, run 13, d792181 |
| Power at the sustained workload | reported | 70.85 mW at the typical corner, 9.59 mW of it in the SRAMs (estimate: the SRAMs' power comes from their Liberty views, and glitches are left out) | sign-off `power`, run 13, d792181 |
| Antennas | none | none | sign-off `antenna`, run 13, d792181 |
| DRC | clean | 0 violations, 862 rules in run 13 and 590 in run 14, whose release mode leaves out the kit's extra rules (density not checked: the block has no fill, and the chip fills it) | sign-off `drc`, runs 13 and 14 |
| LVS | clean | pass (SRAMs as the kit's black boxes, so their insides are not compared) | sign-off `lvs`, run 13, d792181 |
| Equivalence to synthesis and RTL | proved | pass (38 of 15,693 RTL points by random cycles, in MAC cell (0, 1)) | sign-off `equiv`, `rtl`, run 13, d792181 |
| Planted faults | each caught | 6 of 6 | sign-off `faults`, run 13, d792181 |

Run records are in [runs/](runs/index.rst).

## What is closed and what is open

Closed: the RTL at full size (L = 3), its freeze and the five changes since
then, the reference model and its vectors, the self-checking testbench
(twelve runs, bit-exact, 20 cycles per snapshot, also on both netlists) with
the directed cases of the second design review and the BIST latency of
n + 5, coverage and the mutant bars, the four-state reset check, the scan
shift simulation through all eight chains, the two fixed latencies
(pass-through repeaters accepted, a gate or a reset refused), the frozen
outline, equivalence, crossings, the clock tree with the SRAMs clocked early,
zero-overflow routing with no router marker and no antenna violation, setup
and hold at every corner in both modes, the electrical limits, DRC, LVS,
static IR drop, the record of the figures, the hand-off views that
`make views` writes, with the abstract, both timing models and the pin order
committed in `views/` and held to the rebuilt ones, the
[integration notes](doc/integration.rst), and release 1.0 (run 14).

Open: the margins are thin. Setup has 0.061 ns in MAC cell (0, 1) at the slow
corner and hold 0.003 ns at partial bank 3's data pins at the fast corner,
and the flow's own timing reads both more pessimistically than sign-off
(run 13's flow extraction after the ECO: -0.120 ns of setup, -0.021 ns of
hold), because it times with `test_mode` and `scan_en` free. One control
mutant in the partial store survives without changing any port. Read
against the budgets from the clock pin, the timing models leave 64 output
arcs and 201 fast hold arcs short, because every arc contains the block's
clock insertion delay; counted from the tree they all meet their budgets,
and the integration notes say how to balance the block's clock pins.

Release 1.1, the recovery of area and power at the same frequency, outline,
pins and function, is not released yet; 1.0 stays the release. Its targets
(cell area at most 648,000 um2, workload power at most 67.3 mW, setup at
least +0.061 ns, hold at least +0.003 ns) stand in the specification and as
goals in `signoff/arlon_cov.toml`, so a `make signoff` of the current commit
checks them. The candidate is run 33 (commit c0b24ef,
[runs/recovery_1_1.rst](runs/recovery_1_1.rst)): `make signoff` in its
clone read 645,417 um2 of cells, 57.85 mW at the workload, setup +0.0641 ns
and hold +0.0436 ns, and its LEF abstract and pin order equal release 1.0's
(`make compare-views`). `views/` now holds run 33's abstract and timing
models; release 1.0's views are those of commit 95f9102. Run 34,
`make record` from a fresh clone of commit f17ba41, rebuilt run 33's layout
and views and ended `SIGNOFF PASS arlon_cov: 31 passed; not applicable:
frozen, levels, record`, every 1.1 goal met, with its figures in
`runs/signoff.csv`. Still to do for 1.1: `make release` from a fresh clone,
the release notes, the integration notes' figures and the targets table
below with a 1.0 column. Until then the table gives release 1.0's figures,
and `runs/signoff.csv` holds run 34's, so a `make release` of release
1.0's commit compares with the file of that commit.

What 1.1 changed, each line of the analysis in the run record cited: the
flow reads sign-off's Liberty and functional constraints (its timing of run
13 equals sign-off's), with `make shift-check` for the shift mode; shared
tie cells (4,490 to about 770); a placement region for each MAC cell; a
clock tree of `sg13g2_buf_4` and `sg13g2_buf_8` without dummy loads, whose
clock nets that spread over 500 um are split into local groups; repair
margins from measured estimate against extraction; recovery on the global
routes; hold repaired with plain buffers where a miss is small; and five
RTL clock gates, reviewed, with a lockstep test against 1.0's RTL.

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
the repeater edit, outline, four-state reset).

`make signoff` builds everything, runs the whole sign-off, and then the
floorplan check and the own checks even when sign-off or one of them fails;
any failure fails the target. Its run time depends on the machine. It took
about an hour and three quarters with eight threads on the machine of runs
13 and 14, half an hour of it in the sign-off's DRC (run 13), and the release
run, whose DRC leaves out the kit's extra rules, took an hour and a half
(run 14). A fresh clone of commit c29bd22 took 2 h 43 min on another
machine, 50 min of it in DRC.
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
whose model arcs leave a neighbour less than its budget, and
`make load-compare` compares the estimated and extracted load of the heavy
nets on the routed design.

## Contents

| Folder | What it holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `arlon_cov.sv` is the top |
| `tb/`, `tests/` | testbench, generated vectors, the reset check's bench and planted faults |
| `model/` | bit-exact reference model, which also writes the vectors |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks, the GDS stream and picture, the wire capacitance fit and the worst-path table |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `views/` | the committed hand-off views: LEF abstract, slow and fast Liberty models, pin order |
| `runs/` | run table, run records and pictures |
