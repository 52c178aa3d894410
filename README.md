# arlon-cov

arlon-cov is the snapshot covariance and spatial smoothing engine of a 77 GHz
corner-radar processor. For each detected range-Doppler cell it takes the
12-element virtual-array snapshots of up to four chirp groups, forms the
forward-backward spatially smoothed covariance sums over subarrays of length
L = 3, and sends each finished matrix to the angle solver as exact 32-bit sums.
It is hardened as one flat block (`arlon_cov`) on IHP SG13G2 with a 140 MHz
core clock, a 100 MHz register clock, eight SRAM macros and about 39,000 cells.

![Placed block](runs/placement_channel.png)

The block is not signed off. The RTL is frozen at commit e1ea728 (L = 3),
which fixed the outline at 46% starting utilization. The first whole
sign-off run on the routed block (run 5) ends in SIGNOFF FAIL: setup at the
slow corner misses by 2.6 ns on nets that detour between the two logic
bands, with the slew, capacitance and antenna misses that
`signoff/pending` lists. Everything else it checks passes, DRC, LVS and IR
drop included.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained throughput | 20 cycles per snapshot at most | 20 | bench `+test=workload`, run 5, 8551f15 |
| Bench, bit-exact matrices | every run passes | 12 of 12, and on both netlists | sign-off `bench`, `gatesim`, run 5 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, run 5 |
| Coverage | 90% of lines and branches | 598 of 598 lines, 225 of 225 branches | sign-off `coverage`, run 5 |
| Cells | about 31,000 planned, 62,000 at most | 38,749 (34,250 without buffers and ties) | run 3, 5e7eadc |
| Starting utilization, outline | 46%, near 1.3:1 | 45.95%, 1895.52 x 1459.08 um core, 1.299:1 | run 3, 5e7eadc |
| Setup at 140 MHz, slow corner | 0 ns or better | -2.617 ns (50 of 9,308 endpoints) | run 5, 8551f15 |
| Hold, fast corner | 0 ns or better | -0.0075 ns (1 endpoint) | run 5, 8551f15 |
| Port skew, clock slew | sign-off clocks check | pass | run 5, 8551f15 |
| Global-route overflow | 0 | 0 | run 4, 8551f15 |
| Static IR drop | 3% per rail | 0.15% on VDD and VSS | run 5, 8551f15 |
| Antennas | none | 53 nets | run 5, 8551f15 |
| DRC | clean | pass, main and extra rules | run 5, 8551f15 |
| LVS | clean | pass (SRAMs as the kit's black boxes) | run 5, 8551f15 |
| Equivalence to synthesis and RTL | proved | pass (40 multiplier points by random simulation) | run 5, 8551f15 |

Run records are in [runs/](runs/index.rst).

## What is closed and what is open

Closed: the RTL at full size (L = 3) and its freeze, the reference model and
its vectors, the self-checking testbench (twelve runs, bit-exact, 20 cycles
per snapshot, also on both netlists), coverage and the mutant bars, the
four-state reset check, the scan shift simulation through all eight chains,
the two fixed latencies, the outline, equivalence, crossings, the clock tree
with the SRAMs clocked early, zero-overflow routing with no router marker,
LVS and static IR drop.

Open, each with its figure in `signoff/pending`: setup at the slow corner and
the slew and capacitance limits (cells of the MAC array and the accumulators
sit in both bands' east ends, and their nets detour through the routing
channel), the antenna repair after detailed routing, a 7.5 ps hold miss and
the shift-mode reset bound. The routed ECO stage stops on RSZ-0074 and has
not repaired anything yet. The hand-off views (GDS, LEF, netlist, SPEF, pin
order, and Liberty at the slow and fast corners, each written in a session
with one corner loaded) exist for run 5's database only, and `make signoff`
has not yet run from a clean checkout: run 5 ran the stages one by one in
the working build folder.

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
outline, four-state reset), and `make signoff` builds everything and runs
the whole sign-off and those checks. Results go to `build/arlon_cov`.

## Contents

| Folder | What it holds |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `arlon_cov.sv` is the top |
| `tb/`, `tests/` | testbench, generated vectors, the reset check's bench and planted faults |
| `model/` | bit-exact reference model, which also writes the vectors |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and pictures |
