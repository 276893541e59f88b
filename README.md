# TORNE-SAS

TORNE-SAS is the sparse-attention block selector of a long-context inference
accelerator. For each query head it builds a 128-entry table of partial scores
from the query and the KV head's product-quantization codebook, scans up to
2,048 key blocks four per cycle, keeps the best 64 blocks and issues them as
credit-controlled fetch requests to eight KV staging banks. It is hardened flat
as one ASAP7 macro, `torne_sas`, at 1.125 GHz with eight SRAM macros.

![Routed layout, M2 to M7](runs/images/signoff_1_route.png)

The picture shows the final layout of run signoff_1 (release run of commit
200d56f), drawn from its GDS by `scripts/gds_image.py` with M2 to M7 in colour: the eight SRAM macros
along the north edge (the four code macros tall, the four codebook macros
in the north-west corner), the standard-cell area below and east of them.
The placed picture by unit of run place_2b is `runs/images/place_2b_units.png`.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and the commit that made it. Timing rests on the
SRAMs' typical-only views with a 10% derate, so every timing figure that
touches a macro is an estimate. Run signoff_1 is the first release run; it
was resumed twice and patched by hand (runs/signoff_1.rst), so it is not yet
an end-to-end run of `make signoff` from a clean checkout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, 0.889 ns, 5% OCV | met at SS | +6.0 ps at SS, +195.8 ps at TT, +296.8 ps at FF (extracted) | signoff_1, 200d56f |
| Hold | met at every corner | -9.2 ps at FF (227 endpoints), -5.0 ps at TT, +1.4 ps at SS | signoff_1, 200d56f |
| Port registers | within 30 ps of the mean arrival at every corner (the command's bar: 44.45 ps) | 29.4 ps at SS, 27.3 at TT, 25.9 at FF, 456 registers | signoff_1, 200d56f |
| Clock-pin slew | 60 ps at TT | 56.2 ps | signoff_1, 200d56f |
| Slew, capacitance | Liberty's | 38 pins over 0.32 ns at SS (worst 0.342 ns); TT and FF clean | signoff_1, 200d56f |
| Static IR drop | 2% per rail | VDD 2.28%, VSS 1.37% | signoff_1, 200d56f |
| DRC | clean | 149 markers of M7.W.2 (via stacks M6 to M9); routing 0 violations | signoff_1, 200d56f |
| LVS, equivalence, gate simulation | clean | pass | signoff_1, 200d56f |
| Throughput | 512 cycles per head at most | 512 | signoff_1 (bench `test=workload`) |
| Score latency | 5 cycles at most | 3 cycles, held by an assertion | every bench run |
| Cells | about 50,000 (estimate), 100,000 ceiling | 92,457 synthesized, 98,035 final, 18,491 flops | signoff_1, 200d56f |
| Utilization at start | 56% | 55.84% before repair, 61.92% final | signoff_1, 200d56f |
| Outline | 1.4 to 1 | die 232.85 x 166.32 um (1.400, 38,727 um2), core 225.56 x 161.46 um | place_3, 3b04280 |
| Global route overflow | none | none, 47.9% of M2 | groute_5, d444bc2 |
| Vt mix | SLVT at most 28%, RVT at least 32% | SLVT 22.6%, RVT 48.0%, LVT 29.3% | signoff_1, 200d56f |
| Power | (no limit) | 81.9 mW on the workload at TT | signoff_1, 200d56f |
| Bench and coverage | every run, 90% lines and branches | 16 of 16 items, 100% and 100% | signoff_1, 200d56f |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (seed 2: 30 of 30, 18 of 20) | runs/mutants.rst, 945d75a |

## Status

RTL is frozen at commit 3b04280: after it, an RTL change needs a reason from
a report, a review or a failing test. The frozen netlist sets the outline
above.

The design is not signed off. Closed: the specification, interface and
design review, the reference model, the RTL, the testbench with coverage and
mutants, the constraints of both modes, and a flow that runs from synthesis
to GDS, LEF, SPEF and Liberty views at SS, TT and FF. In run signoff_1 the
command passed everything but four items: hold (-9.2 ps at FF), slew at SS
in the code memory's read select, the VDD drop (2.28%) and one DRC rule
(M7.W.2). The project's own scripts all passed on that run: four-state
reset on RTL and on the final netlist, the scan shift through all 16
chains, the floorplan and scan check, utilization and the Vt counts.

Open: those four misses, for which the next run carries changes that have
not been through routing and sign-off yet: a hold margin of 10 ps on the
global routes, an ECO stage that repairs slew and routes changed cells'
neighbours again, clock-buffer nets named apart from their buffers, port
registers moved onto a leaf at most eight at a time (run cts_3), and M6 to
M9 via stacks of four columns with the M9 pairs starting with VDD (commit
61f9cd8). With them the global route of run groute_7 has setup +0.3 ps and
hold +7.0 ps, at 99,824 cells, 176 under the ceiling. Also open: a run of `make signoff` from a clean checkout end to
end, and the Vt recovery with its TT leakage figures. Every miss
is listed with its figure in `signoff/pending`. Three mutants survive the
bench; a proof shows that one of them changes no port, and the other two
wait on two undecided invariants (runs/mutants.rst). The timing of this
block is its own flat timing, since there is one level.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the function checks (lock, design, bench, coverage, mutants), the
flow from synthesis through legal placement with its constraint and supply
checks, the early sign-off on the placed database, the floorplan and scan
check, and the four-state reset simulation. It passed from a clean clone
with an empty HOME in 28 minutes at commit 956478b (run ci_5); later commits
change only run records and documents.

`make signoff` rebuilds every result from a clean checkout (synthesis,
placement, clock tree, routing, the timing ECO, fill, GDS, LEF, SPEF and
Liberty at three corners), then runs `signoff run signoff/torne_sas.toml
--record` and the project's own scripts side by side, whatever each gives,
and fails at the end if any failed; the results are in
`build/signoff/logs`. In run signoff_1, on eight threads, the stages through
global route took 35 minutes and detailed routing 90 minutes (34 GB at
most); the ECO stage stopped there after 52 minutes, and the checks took 24
minutes with twelve threads. It runs outside CI.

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
| `scripts/` | Own checks: floorplan and scan, four-state reset, scan shift, lanes, mutant proofs, layout pictures |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Runs table, run records, pictures and report excerpts; `signoff.csv` is written by `signoff run --record` |
