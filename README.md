# arlon-cov

arlon-cov is the snapshot covariance and spatial smoothing engine of a 77 GHz
corner-radar processor. For each detected range-Doppler cell it takes the
12-element virtual-array snapshots of up to four chirp groups, forms the
forward-backward spatially smoothed covariance sums over subarrays of length
L = 3, and sends each finished matrix to the angle solver as exact 32-bit sums.
It is hardened as one flat block (`arlon_cov`) on IHP SG13G2 with a 140 MHz
core clock, a 100 MHz register clock, eight SRAM macros and about 38,000 cells.

![Placed block](runs/placement_first.png)

The block is not signed off. It has been taken through placement; clock tree,
routing, GDS and the whole sign-off run are the next work.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained throughput | 20 cycles per snapshot at most | 20 | bench `+test=workload`, ae69192 |
| Bench, bit-exact matrices | 11 runs pass | 11 of 11 pass | sign-off `bench`, ae69192 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, ae69192 |
| Cells | about 31,000 planned, 62,000 at most | 37,923 (33,574 without buffers and ties) | run 1, d2e67b2 |
| Starting utilization, outline | 46%, near 1.3:1 | 46.0%, 1886.40 x 1451.52 um core | run 2, 53f584d |
| Setup at 140 MHz, slow corner | WNS 0 at sign-off; within 5% of the period at placement | -0.009 ns at placement | run 2, 53f584d |
| Hold, fast corner | 0 | -0.240 ns at placement, ideal clocks | run 2, 53f584d |
| Global-route overflow | 0 | 3,534 | run 2, 53f584d |
| Static IR drop | 3% per rail | not analysed | |
| DRC, LVS | clean | not run | |

Run records are in [runs/](runs/index.rst).

## What is closed and what is open

Closed: the RTL at full size (L = 3), the reference model and its vectors,
the self-checking testbench (all eleven runs, bit-exact, 20 cycles per
snapshot), the mutant bars, the four-state reset check, the constraints for
both modes, and the flow through placement with placed setup within 9 ps of
the period.

Open: global-route congestion over the middle macro rows, Metal5 straps in
the core grid, the clock tree with the macros' early clock, routing, GDS, the
hand-off views, the whole sign-off run, coverage as a gate, and RTL freeze.

## Running

You need the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3, ImageMagick for the layout picture, and the IHP
SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/arlon_cov.toml --only lock,design,bench,mutants`,
the four-state reset check (`scripts/reset_xcheck.sh`), and the flow through
placement with the floorplan check and `signoff run --early` on the placed
database. Single stages are `make synth`, `make floorplan`, `make pdn`,
`make place`, `make place-report` and `make picture`. Results go to
`build/arlon_cov`.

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
