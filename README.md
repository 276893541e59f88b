# TORNE-SAS

TORNE-SAS is the sparse-attention block selector of a long-context inference
accelerator. For each query head it builds a 128-entry table of partial scores
from the query and the KV head's product-quantization codebook, scans up to
2,048 key blocks four per cycle, keeps the best 64 blocks and issues them as
credit-controlled fetch requests to eight KV staging banks. It is hardened flat
as one ASAP7 macro, `torne_sas`, at 1.125 GHz with eight SRAM macros.

![Routed layout, M2 to M7](runs/images/signoff_4_route.png)

The picture shows the final layout of run signoff_4 (the first end-to-end
`make signoff`, in a clean clone of commit 08d491c), drawn from its GDS by
`scripts/gds_image.py` with M2 to M7 in colour: the eight SRAM macros
along the north edge (the four code macros tall, the four codebook macros
in the north-west corner), the standard-cell area below and east of them.
The picture of run signoff_2 is `runs/images/signoff_2_route.png`, and the
placed picture by unit of run place_2b is `runs/images/place_2b_units.png`.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and the commit that made it. Timing rests on the
SRAMs' typical-only views with a 10% derate, so every timing figure that
touches a macro is an estimate. Run signoff_4 is the first run of `make
signoff` from a clean checkout to the end, at commit 08d491c
(runs/signoff_4.rst). Its ECO routed every net again in the session that
had read the first route's parasitics, and that route lost setup; the
earlier runs signoff_2 and signoff_3 (runs/signoff_2.rst,
runs/signoff_3.rst) carried no ECO and met setup at +2.0 ps.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, 0.889 ns, 5% OCV | met at SS | -86.3 ps at SS (2,231 endpoints), +119.1 ps at TT, +203.4 ps at FF (extracted); output setup -7.3 ps at SS on query_ready | signoff_4, 08d491c |
| Hold | met at every corner | -0.49 ps at FF (2 endpoints), +9.8 ps at TT, +23.0 ps at SS | signoff_4, 08d491c |
| Port registers | within 30 ps of the mean arrival at every corner (the command's bar: 44.45 ps) | 25.7 ps at SS, 22.7 at TT, 20.9 at FF, 456 registers | signoff_4, 08d491c |
| Clock-pin slew | 60 ps at TT | 43.9 ps, no pin over | signoff_4, 08d491c |
| Slew, capacitance | Liberty's | 16 pins over 0.32 ns at SS (worst 0.504 ns), 2 at TT, 2 at FF; 1 pin over 23.04 fF (24.97 fF at FF) | signoff_4, 08d491c |
| Static IR drop | 2% per rail | VDD 1.86%, VSS 1.69% | signoff_4, 08d491c |
| DRC | clean | clean on the 82 windows the command drew; routing 0 violations | signoff_4, 08d491c |
| LVS, equivalence, gate simulation | clean | pass | signoff_4, 08d491c |
| Throughput | 512 cycles per head at most | 512 | signoff_4 (bench `test=workload`) |
| Score latency | 5 cycles at most | 3 cycles, held by an assertion | every bench run |
| Cells | about 50,000 (estimate), 100,000 ceiling | 92,457 synthesized, 99,934 final, 18,491 flops | signoff_4, 08d491c |
| Utilization at start | 56% | 55.84% before repair, 62.31% final | signoff_4, 08d491c |
| Outline | 1.4 to 1 | die 232.85 x 166.32 um (1.400, 38,727 um2), core 225.56 x 161.46 um | place_3, 3b04280 |
| Global route overflow | none | none, in the route stage and in the ECO | signoff_4, 08d491c |
| Vt mix | SLVT at most 28%, RVT at least 32% | SLVT 6.3%, RVT 69.1%, LVT 24.6% after the Vt recovery (before: 22.3%, 48.9%, 28.8%) | signoff_4, 08d491c |
| Leakage at TT | reported before and after the Vt recovery | 1,301.26 uW before, 1,162.28 uW after | signoff_4, 08d491c |
| Power | (no limit) | 81.0 mW on the workload at TT | signoff_4, 08d491c |
| Bench and coverage | every run, 90% lines and branches | 16 of 16 items, 100% and 100% | signoff_4, 08d491c |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (seed 2: 30 of 30, 18 of 20) | runs/mutants.rst, 945d75a |

## Status

RTL is frozen at commit 3b04280: after it, an RTL change needs a reason from
a report, a review or a failing test. The frozen netlist sets the outline
above.

The design is not signed off. Closed: the specification, interface and
design review, the reference model, the RTL, the testbench with coverage and
mutants, the constraints of both modes, a flow that runs from synthesis to
GDS, LEF, SPEF and Liberty views at SS, TT and FF, and the Vt recovery with
its TT leakage figures. `make signoff` ran end to end from a clean checkout
in run signoff_4 (4 h 17 min on eight threads) and gave the verdict SIGNOFF
FAIL: every group passed but slack, electrical and clocks, and clocks
failed only on its pending row for the clock-pin slew, which now passes
(43.9 ps) and is removed. The project's own scripts all passed on that run:
four-state reset on RTL and on the final netlist, the scan shift through
all 16 chains, the floorplan and scan check, utilization, the Vt counts and
TT leakage.

Open, each in `signoff/pending` with its figure:

- Setup: -86.3 ps at SS on 2,231 endpoints and output setup -7.3 ps on
  query_ready (signoff_4). The ECO routed every net again in the session
  that had read the first route's SPEF for its repair, and that global
  route put less wire on M6 and M7. Commit 11f1efc routes the ECO in a
  session of its own; on signoff_4's repaired database its global route
  matches the route stage's layer use (setup -17.7 ps on the global routes'
  estimates), but its detailed route has not been run.
- Hold: -0.49 ps at FF on 2 endpoints into the code memory macro.
- Slew: 16 pins over 0.32 ns at SS (worst 0.504 ns), 2 at TT and 2 at FF;
  capacitance: 1 pin at 24.97 fF (limit 23.04). The ECO repaired slew and
  hold on the first route's wires; the second route changed them.
- The cell count, 99,934, is twice the plan's estimate of about 50,000 and
  66 under the 100,000 ceiling.

Three mutants survive the bench; a proof shows that one of them changes no
port, and the other two wait on two undecided invariants (runs/mutants.rst).
The timing of this block is its own flat timing, since there is one level.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the function checks (lock, design, bench, coverage, mutants), the
flow from synthesis through legal placement with its constraint and supply
checks, the early sign-off on the placed database, the floorplan and scan
check, and the four-state reset simulation. It passed from a clean clone
with an empty HOME in 24 minutes at commit d28c8bd (run ci_6), in 23
minutes at d60f3ca (run ci_7), in 22 minutes at b999d93 (run ci_8) and
in 23 minutes at 08d491c (run ci_9) and in 21 minutes at 11f1efc (run
ci_10), both on four threads beside the release run; later commits change
only run records and documents.

`make signoff` rebuilds every result from a clean checkout (synthesis,
placement, clock tree, routing, the timing ECO, fill, GDS, LEF, SPEF and
Liberty at three corners), then runs `signoff run signoff/torne_sas.toml
--record` and the project's own scripts side by side, whatever each gives,
and fails at the end if any failed; the results are in
`build/signoff/logs`. The timing ECO repairs slew, setup and hold on the
detailed route's extracted wires and routes every net again. Between the
ECO and fill, the Vt recovery swaps logic cells to slower flavours by
slack and reads TT leakage before and after
(`build/torne_sas/reports/vt_leakage.txt`). In run signoff_4, on eight
threads, the stages through global route took 41 minutes, detailed routing
84 minutes (34.7 GB at most), the ECO 90 minutes (37.7 GB), the Vt
recovery 4, fill and views 7, and the checks 30: 4 h 17 min in all. It
runs outside CI.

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
