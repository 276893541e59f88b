# TORNE-SAS

TORNE-SAS is the sparse-attention block selector of a long-context inference
accelerator. For each query head it builds a 128-entry table of partial scores
from the query and the KV head's product-quantization codebook, scans up to
2,048 key blocks four per cycle, keeps the best 64 blocks and issues them as
credit-controlled fetch requests to eight KV staging banks. It is hardened flat
as one ASAP7 macro, `torne_sas`, at 1.125 GHz with eight SRAM macros.

![Routed layout, M2 to M7](runs/images/signoff_2_route.png)

The picture shows the final layout of run signoff_2 (release run started at
commit 4f94495, finished at 3843749 with the Vt recovery script of 6ca5662;
run signoff_3 changed only 30 cells' flavour, which the picture does not
show), drawn from its GDS by `scripts/gds_image.py` with M2 to M7 in colour: the eight SRAM macros
along the north edge (the four code macros tall, the four codebook macros
in the north-west corner), the standard-cell area below and east of them.
The placed picture by unit of run place_2b is `runs/images/place_2b_units.png`.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and the commit that made it. Timing rests on the
SRAMs' typical-only views with a 10% derate, so every timing figure that
touches a macro is an estimate. Run signoff_2 is the second release run: it
ran from a clean checkout of 4f94495 through detailed route, and was resumed
in the same checkout past an ECO stage that did not complete, so its final
database carries no ECO (runs/signoff_2.rst). Run signoff_3 went on in the
same checkout with the Vt recovery that this README's commit holds, which
also repairs slew by flavour (runs/signoff_3.rst). Neither is an end-to-end
run of `make signoff` from a clean checkout. "signoff_3" below stands for
that run on the checkout of 3843749 with `flow/vt_recovery.tcl` of this
commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, 0.889 ns, 5% OCV | met at SS | +2.0 ps at SS, +178.1 ps at TT, +268.0 ps at FF (extracted) | signoff_3 |
| Hold | met at every corner | -0.42 ps at FF (1 endpoint), +11.9 ps at TT, +22.4 ps at SS | signoff_3 |
| Port registers | within 30 ps of the mean arrival at every corner (the command's bar: 44.45 ps) | 26.3 ps at SS, 24.6 at TT, 23.5 at FF, 456 registers | signoff_3 |
| Clock-pin slew | 60 ps at TT | 61.6 ps, 8 of 18,507 pins over | signoff_3 |
| Slew, capacitance | Liberty's | 18 pins over 0.32 ns at SS (worst 0.332 ns), 8 at TT, 11 at FF (worst 0.349 ns); capacitance clean | signoff_3 |
| Static IR drop | 2% per rail | VDD 1.84%, VSS 1.69% | signoff_3 |
| DRC | clean | clean on the 82 windows the command drew; routing 0 violations | signoff_3 |
| LVS, equivalence, gate simulation | clean | pass | signoff_3 |
| Throughput | 512 cycles per head at most | 512 | signoff_3 (bench `test=workload`) |
| Score latency | 5 cycles at most | 3 cycles, held by an assertion | every bench run |
| Cells | about 50,000 (estimate), 100,000 ceiling | 92,457 synthesized, 99,824 final, 18,491 flops | signoff_3 |
| Utilization at start | 56% | 55.84% before repair, 62.27% final | signoff_3 |
| Outline | 1.4 to 1 | die 232.85 x 166.32 um (1.400, 38,727 um2), core 225.56 x 161.46 um | place_3, 3b04280 |
| Global route overflow | none | none | signoff_2 (as groute_7), 4f94495 |
| Vt mix | SLVT at most 28%, RVT at least 32% | SLVT 3.3%, RVT 72.5%, LVT 24.2% after the Vt recovery (before: 22.3%, 49.0%, 28.7%) | signoff_3 |
| Leakage at TT | reported before and after the Vt recovery | 1,300.76 uW before, 1,138.63 uW after | signoff_3 |
| Power | (no limit) | 80.7 mW on the workload at TT | signoff_3 |
| Bench and coverage | every run, 90% lines and branches | 16 of 16 items, 100% and 100% | signoff_3 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (seed 2: 30 of 30, 18 of 20) | runs/mutants.rst, 945d75a |

## Status

RTL is frozen at commit 3b04280: after it, an RTL change needs a reason from
a report, a review or a failing test. The frozen netlist sets the outline
above.

The design is not signed off. Closed: the specification, interface and
design review, the reference model, the RTL, the testbench with coverage and
mutants, the constraints of both modes, a flow that runs from synthesis to
GDS, LEF, SPEF and Liberty views at SS, TT and FF, and the Vt recovery with
its TT leakage figures. In runs signoff_2 and signoff_3 the command passed
every group but three (its verdict: SIGNOFF FAIL); the IR drop and DRC,
misses of signoff_1, now pass, and failed there only on their pending rows,
removed since. The project's own scripts all passed on that run: four-state reset on
RTL and on the final netlist, the scan shift through all 16 chains, the
floorplan and scan check, utilization, the Vt counts and TT leakage.

Open, each in `signoff/pending` with its figure:

- Hold: -0.42 ps at FF on one endpoint (query_data[11] into the LUT
  builder), in func and shift.
- Slew: 18 pins over 0.32 ns at SS, 8 at TT and 11 at FF (signoff_3).
- Clock-pin slew: 61.6 ps at TT on 8 pins (limit 60), on the same
  register as the hold miss.
- The ECO stage, which repairs hold and slew on the extracted wires, did not
  complete in signoff_2: its first attempt stopped in legalization
  (DPL-0036, since given a wider reach), and its second detailed route stopped on a pin with no access
  point (DRT-1231) on a register it had not changed. Until it completes,
  `make signoff` does not run end to end.
- The cell count, 99,824, is twice the plan's estimate of about 50,000 and
  176 under the 100,000 ceiling.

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
minutes at d60f3ca (run ci_7) and in 22 minutes at b999d93 (run ci_8);
later commits change only run records and documents.

`make signoff` rebuilds every result from a clean checkout (synthesis,
placement, clock tree, routing, the timing ECO, fill, GDS, LEF, SPEF and
Liberty at three corners), then runs `signoff run signoff/torne_sas.toml
--record` and the project's own scripts side by side, whatever each gives,
and fails at the end if any failed; the results are in
`build/signoff/logs`. Between the timing ECO and fill, the Vt recovery swaps
logic cells to slower flavours by slack and reads TT leakage before and
after (`build/torne_sas/reports/vt_leakage.txt`). In run signoff_2, on
eight threads, the stages through global route took 44 minutes, detailed
routing 78 minutes (34.5 GB at most), the ECO stage stopped after 47
minutes (38.1 GB), the Vt recovery took 5 minutes and the checks 25. It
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
