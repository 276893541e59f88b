# TORNE-SAS

TORNE-SAS is the sparse-attention block selector of a long-context inference
accelerator. For each query head it builds a 128-entry table of partial scores
from the query and the KV head's product-quantization codebook, scans up to
2,048 key blocks four per cycle, keeps the best 64 blocks and issues them as
credit-controlled fetch requests to eight KV staging banks. It is hardened flat
as one ASAP7 macro, `torne_sas`, at 1.125 GHz with eight SRAM macros.

![Placed layout by unit](runs/images/place_1_units.png)

The picture shows run place_1 (legal placement, commit 7242bac): SRAM macros
in grey along the north edge, the LUT builder in blue, the LUT table in cyan,
the scanner in green, the four sorters in red, the merge unit in orange, the
fetch scheduler in purple, the ring configuration in pink and the stream
loader in brown.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and the commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV | 0.889 ns | setup met at placement, worst slack +53.8 ps (ideal clocks, 16 lanes) | place_1, 7242bac |
| Hold at FF | met | not run yet (no clock tree) | |
| Throughput | 512 cycles per head at most | 512 | bench `test=workload`, 1e43f1a |
| Score latency | 5 cycles at most | 3 cycles, checked by an assertion | scanner assertion, every bench run |
| Placed cells | about 50,000 (estimate) | 117,244 at 16 lanes | place_1, 7242bac |
| Utilization at start | 56% | 55.85% | place_1, 7242bac |
| Aspect ratio | 1.4 | 1.391 | place_1, 7242bac |
| Bench, coverage | every run passes, 90% lines and branches | 12 of 12 runs, 100% and 100% | signoff `--only bench,coverage` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | signoff `--only mutants` |
| Static IR drop | 2% per rail | not run yet | |
| Vt mix | SLVT at most 28%, RVT at least 32% | not run yet (closure first) | |
| DRC, LVS | clean | not run yet | |

## Status

The design is not signed off. The RTL, the testbench, the constraints and the
flow through legal placement are in place and pass the checks that CI runs.
Clock tree synthesis, routing, the full sign-off run and the Vt recovery are
open, and every miss is listed in `signoff/pending`. RTL is not frozen.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the function checks (lock, design, bench, coverage, mutants), the
flow from synthesis through legal placement with its constraint and supply
checks, the early sign-off on the placed database, the floorplan and scan
check, and the four-state reset simulation.

`make signoff` rebuilds every result from a clean checkout and runs the whole
sign-off with the project's own scripts. It takes hours and runs outside CI.

The project needs these installed tools: `signoff` (the sign-off command,
whose SIGNOFF PASS alone is sign-off), OpenROAD, OpenROAD-flow-scripts with
its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and
KLayout.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface and design review |
| `rtl/`, `models/` | RTL, one module per file, and the SRAM models |
| `model/`, `tb/`, `tests/cases/` | Reference model, testbench and directed cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Synthesis settings and the flow's own Tcl stages |
| `scripts/` | Own checks: floorplan and scan, four-state reset, scan shift, lanes, layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Runs table, run records, pictures and report excerpts |
