# arlon-cov

arlon-cov is the snapshot covariance and spatial smoothing engine of a 77 GHz
corner-radar processor. For each detected range-Doppler cell it takes the
12-element virtual-array snapshots of up to four chirp groups, forms the
forward-backward spatially smoothed covariance sums over subarrays of length
L = 3, and sends each finished matrix to the angle solver as exact 32-bit sums.
It is hardened as one flat block (`arlon_cov`) on IHP SG13G2 with a 140 MHz
core clock, a 100 MHz register clock, eight SRAM macros and about 39,000 cells.

![Routed block](runs/routed_final.png)

The block is not signed off. `make signoff` from a fresh clone (run 8,
started at commit 7d6f83c and continued at abc5b7d, see
[runs/clean_signoff.rst](runs/clean_signoff.rst)) ends in SIGNOFF OPEN:
every check passes except the items that `signoff/pending` lists. Setup at
the slow corner misses by 0.059 ns on two bits of the BIST read word, 23
long nets break the slew or capacitance limit, and no record baseline has
been written. The RTL was frozen at commit e1ea728 (L = 3), which fixed the
outline at 46% starting utilization; the three changes made since then, each
with its reason, are listed in the specification.

## Targets and results

Figures come from run 8 unless the table says otherwise.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained throughput | 20 cycles per snapshot at most | 20 | bench `+test=workload`, run 8 |
| Bench, bit-exact matrices | every run passes | 12 of 12, and on both netlists from four starts | sign-off `bench`, `gatesim`, run 8 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 | sign-off `mutants`, run 8 |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off `coverage`, run 8 |
| Cells | about 31,000 planned, 62,000 at most | 38,522 (34,012 without buffers and ties) | synthesis, run 8, 7d6f83c |
| Starting utilization, outline | 46%, near 1.3:1 | frozen at 45.95%, 1895.52 x 1459.08 um core, 1.299:1 (run 3); run 8 45.93%, 1894.08 um wide | own outline check, runs 3 and 8 |
| Setup at 140 MHz, slow corner | 0 ns or better | -0.059 ns (2 of 9,308 endpoints, BIST read word) | sign-off `slack`, run 8 |
| Hold, every corner and mode | 0 ns or better | +0.015 ns | sign-off `slack`, run 8 |
| Port skew, clock slew | sign-off clocks check | pass | run 8 |
| Slew, capacitance, fanout | Liberty limits | 23 slew and 23 capacitance misses | sign-off `electrical`, run 8 |
| Global-route overflow | 0 | 0 | run 8 |
| Static IR drop | 3% per rail | 0.15% on VDD, 0.09% on VSS | sign-off `ir`, run 8 |
| Antennas | none | none | sign-off `antenna`, run 8 |
| DRC | clean | pass, main and extra rules | sign-off `drc`, run 8 |
| LVS | clean | pass (SRAMs as the kit's black boxes) | sign-off `lvs`, run 8 |
| Equivalence to synthesis and RTL | proved | pass (41 multiplier points by random simulation) | sign-off `equiv`, `rtl`, run 8 |

Run records are in [runs/](runs/index.rst).

## What is closed and what is open

Closed: the RTL at full size (L = 3), its freeze and the three changes since
then, the reference model and its vectors, the self-checking testbench
(twelve runs, bit-exact, 20 cycles per snapshot, also on both netlists) with
the directed cases of the second design review, coverage and the mutant bars,
the four-state reset check, the scan shift simulation through all eight
chains, the two fixed latencies, the outline, equivalence, crossings, the
clock tree with the SRAMs clocked early, zero-overflow routing with no router
marker and no antenna violation, hold at every corner, DRC, LVS, static IR
drop, and the hand-off views (GDS, LEF, netlist, SPEF, pin order, and
Liberty at the slow and fast corners, each written in a session with one
corner loaded).

Open, each with its figure in `signoff/pending`: setup on the BIST read word
(the routed ECO only sizes, and buffering on the routed database fails with
RSZ-0074), the slew and capacitance limits on long nets, and the record
baseline (`runs/signoff.csv`), which needs a recording run of the kept
layout. Runs 7 and 8 sized the core again from their netlists and came out
three sites narrower than the frozen outline; the floorplan script now holds
the frozen core, and no run has used that script yet. Run 8 also did not run `make signoff` in one go: it was restarted
from its routed database, as the run record explains.

The block is flat, so flat timing across a hierarchy does not apply.

## Running

You need the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, ImageMagick for the layout picture, and the IHP
SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/arlon_cov.toml --only lock,design,bench,mutants,coverage`,
the four-state reset check (`scripts/reset_xcheck.sh`), and the flow through
placement with the floorplan check and `signoff run --early` on the placed
database. Single stages are `make synth`, `make floorplan`, `make pdn`,
`make place`, `make place-report`, `make picture`, `make cts`, `make route`,
`make eco`, `make finish`, `make models` and `make gds`; `make own-checks`
runs the project's own checks (scan shift simulation, fixed latencies,
outline, four-state reset), and `make signoff` builds everything, runs the
whole sign-off, and then the floorplan check and those checks even when
sign-off fails; either failure fails the target. It takes about two and a
half hours on eight threads, an hour of it in the sign-off's DRC. Results go
to `build/arlon_cov` and the sign-off's to `build/signoff`.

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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and pictures |
