# TORNE-SAS

TORNE-SAS is the sparse-attention block selector of a long-context inference
accelerator. For each query head it builds a 128-entry table of partial scores
from the query and the KV head's product-quantization codebook, scans up to
2,048 key blocks four per cycle, keeps the best 64 blocks and issues them as
credit-controlled fetch requests to eight KV staging banks. It is hardened flat
as one ASAP7 macro, `torne_sas`, at 1.125 GHz with eight SRAM macros.

![Placed layout by unit](runs/images/place_2b_units.png)

The picture shows run place_2b (legal placement, commit 61b7cd6): SRAM macros
in grey along the north edge, the LUT builder in blue, the LUT table in cyan,
the scanner in green, the four sorters in red, the merge unit in orange, the
fetch scheduler in purple, the ring configuration in pink and the stream
loader in brown.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and the commit that made it. Timing rests on the
SRAMs' typical-only views with a 10% derate, so every timing figure is an
estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.889 ns, 5% OCV | met | -4.7 ps at legal placement (ideal clocks) | place_2b, 61b7cd6 |
| | | +4.8 ps after the clock tree (placement wires) | cts_1, 5938f1a |
| | | -304.3 ps on global routes | groute_1, b9b2b35 |
| Hold at FF | met | -0.5 ps after the clock tree, -129.4 ps on global routes | cts_1, groute_1 |
| Throughput | 512 cycles per head at most | 512 | bench `test=workload`, 44c820b |
| Score latency | 5 cycles at most | 3 cycles, held by an assertion | every bench run |
| Placed cells | about 50,000 (estimate) | 91,292 (93,041 synthesized), 18,491 flops | place_2b, 61b7cd6 |
| Utilization at start | 56% | 55.85% before repair, 59.4% after | place_2b, 61b7cd6 |
| Outline | 1.4 to 1 | die 232.85 x 166.32 um (1.400), core 226.69 x 161.46 um | place_2b, 61b7cd6 |
| Global route overflow | none | none, 27.8% of tracks | groute_1, b9b2b35 |
| Bench and coverage | every run, 90% lines and branches | 12 of 12 runs, 100% and 100% | ci_2, b188b50 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (seed 2: 30 of 30, 18 of 20) | runs/mutants.rst, 44c820b |
| Static IR drop | 2% per rail | not run yet | |
| Vt mix | SLVT at most 28%, RVT at least 32% | not measured (recovery follows closure) | |
| DRC, LVS | clean | not run yet | |

## Status

The design is not signed off, and RTL is not frozen. Closed: the
specification, interface and design review, the reference model, the RTL at
full size with `MAC_LANES` = 8, the testbench with coverage and mutants, the
constraints of both modes, and the flow through legal placement with timing met
within 5 ps, which `make ci` runs. Open: timing after the clock tree and on
global routes, where leaf clock buffers stand far from their registers and
hold repair added 8,892 buffers; detailed routing and every stage after it;
the whole sign-off run; the Vt recovery. Every miss is listed in
`signoff/pending`. Three mutants survive the bench (runs/mutants.rst). The
timing of this block is its own flat timing, since there is one level.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the function checks (lock, design, bench, coverage, mutants), the
flow from synthesis through legal placement with its constraint and supply
checks, the early sign-off on the placed database, the floorplan and scan
check, and the four-state reset simulation. It passed from a clean clone
with an empty HOME in 25 minutes at commit b188b50 (run ci_2).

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
