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
which fixed the outline at 46% starting utilization. The flow is closed
through placement; clock tree, routing, GDS and the whole sign-off run are
the next work.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained throughput | 20 cycles per snapshot at most | 20 | bench `+test=workload`, ae69192 |
| Bench, bit-exact matrices | every run passes | 12 of 12 pass | sign-off `bench`, a1c8e36 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants`, ae69192 |
| Coverage | 90% of lines and branches | 598 of 598 lines, 225 of 225 branches | sign-off `coverage`, a1c8e36 |
| Cells | about 31,000 planned, 62,000 at most | 38,749 (34,250 without buffers and ties) | run 3, 5e7eadc |
| Starting utilization, outline | 46%, near 1.3:1 | 46.0%, 1895.52 x 1459.08 um core | run 3, 5e7eadc |
| Setup at 140 MHz, slow corner | WNS 0 at sign-off; within 5% of the period at placement | -0.226 ns at placement | run 3, 5e7eadc |
| Hold, fast corner | 0 | -0.211 ns at placement, ideal clocks | run 3, 5e7eadc |
| Global-route overflow | 0 | 0 | run 3, 5e7eadc |
| Static IR drop | 3% per rail | not analysed | |
| DRC, LVS | clean | not run | |

Run records are in [runs/](runs/index.rst).

## What is closed and what is open

Closed: the RTL at full size (L = 3), the reference model and its vectors,
the self-checking testbench (all eleven runs, bit-exact, 20 cycles per
snapshot), the mutant bars, the four-state reset check, the constraints for
both modes, and the flow through placement: placed setup within 5% of the
period, zero global-route overflow, and a power grid with Metal5 and
TopMetal1 straps and macro grids.

Open: the clock tree with the macros' early clock, routing, GDS, the
hand-off views, IR drop and the whole sign-off run.

## Running

You need the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, Python 3, ImageMagick for the layout picture, and the IHP
SG13G2 kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/arlon_cov.toml --only lock,design,bench,mutants,coverage`,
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
