# TORNE-SAS

TORNE-SAS is the sparse-attention block selector of a long-context inference
accelerator. For each query head it builds a 128-entry table of partial scores
from the query and the KV head's product-quantization codebook, scans up to
2,048 key blocks four per cycle, keeps the best 64 blocks and issues them as
credit-controlled fetch requests to eight KV staging banks. It is hardened flat
as one ASAP7 macro, `torne_sas`, at 1.125 GHz with eight SRAM macros.

![Routed layout, M2 to M7](runs/images/signoff_4_route.png)

The picture shows the final layout of run signoff_4 (the last run that
reached a final layout, in a clean clone of commit 08d491c), drawn from its
GDS by `scripts/gds_image.py` with M2 to M7 in colour: the eight SRAM macros
along the north edge (the four code macros tall, the four codebook macros
in the north-west corner), the standard-cell area below and east of them.
The picture of run signoff_2 is `runs/images/signoff_2_route.png`, and the
placed picture by unit of run place_2b is `runs/images/place_2b_units.png`.

## Targets and results

The table below gives each target of the specification against the latest
measured figure, with the run and the commit that made it. Timing rests on the
SRAMs' typical-only views with a 10% derate, so every timing figure that
touches a macro is an estimate. Run signoff_4 is the last run of `make
signoff` that reached a verdict (runs/signoff_4.rst). Run signoff_6 is
`make signoff THREADS=8` in a clean clone of commit f7e2ea9, whose ECO was
taken on by hand from its third route attempt at f2078a0
(runs/signoff_6.rst). Its figures below come from its stages up to the
detailed route; it had not reached a verdict at this commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, 0.889 ns, 5% OCV | met at SS | Sign-off: -86.3 ps at SS (2,231 endpoints), +119.1 ps at TT, +203.4 ps at FF after a full re-route in the ECO. Detailed route's extraction, LVT and SLVT netlist: +2.7 ps at SS | signoff_4, 08d491c; signoff_6, f7e2ea9 |
| Output setup | met at SS | Sign-off: -7.3 ps on query_ready. Its gate is now fed from the reset tree's root, within the +2.7 ps above | signoff_4; signoff_6 |
| Hold | met at every corner | Sign-off: -0.49 ps at FF (2 endpoints), +9.8 ps at TT, +23.0 ps at SS. Detailed route's extraction: -9.3 ps (2 endpoints), before the ECO, whose repair added 2 hold buffers | signoff_4; signoff_6 |
| Incremental ECO | repairs on the wires that sign-off sees | two rounds on signoff_4's route (setup +0.3 ps, hold -3.5 ps before): setup +3.4 and +3.5 ps, hold +0.3 and +1.8 ps after rounds 1 and 2, with 280 and 23 nets routed again; in signoff_5 and signoff_6 the route over the old wires stopped on DRT-1231 (signoff_6: twice, with 2 changed cells), and signoff_6's third attempt routes the block along the kept guides | eco_1, 4d6c3d1; signoff_5; signoff_6 |
| Port registers | within 30 ps of the mean arrival at every corner (the command's bar: 44.45 ps) | Sign-off: 25.7 ps at SS, 22.7 at TT, 20.9 at FF. Clock tree of signoff_5 and signoff_6: 37.1 ps on placement estimates (the core reset's flop, no earlier leaf within reach); 26.7 ps on signoff_6's detailed route with its SPEF | signoff_4; signoff_6; handoff_1 |
| Clock-pin slew | 60 ps at TT | 43.9 ps, no pin over | signoff_4, 08d491c |
| Slew, capacitance | Liberty's | Sign-off: 16 pins over 0.32 ns at SS, 2 at TT, 2 at FF; 1 pin over 23.04 fF. Detailed route's extraction: none in the timer's count, after the margins at global route (61 slew pins in signoff_5) | signoff_4; signoff_6 |
| Static IR drop | 2% per rail | VDD 1.86%, VSS 1.69% | signoff_4, 08d491c |
| DRC | clean | clean on the 82 windows the command drew; routing 0 violations | signoff_4, 08d491c |
| LVS, equivalence, gate simulation | clean | pass | signoff_4, 08d491c |
| Throughput | 512 cycles per head at most | 512 | signoff_4 (bench `test=workload`) |
| Score latency | 5 cycles at most | 3 cycles, held by an assertion | every bench run |
| Cells | about 50,000 (first estimate); 100,000 planned at 8 lanes | 92,077 synthesized and 102,525 after global route (signoff_5, 13173f0); 99,934 final in signoff_4 | signoff_5; signoff_4 |
| Utilization at start | 56% | 55.84% before repair, 62.31% final | signoff_4, 08d491c |
| Outline | 1.4 to 1, die area at most 38,728 um2 | die 232.85 x 166.32 um (1.400, 38,727 um2), core 225.56 x 161.46 um | frozen at 3b04280; signoff_5 |
| Global route overflow | none | none | signoff_6, f7e2ea9 |
| Closure on LVT and SLVT | no RVT before the Vt recovery | synthesis 75.3% LVT, 24.7% SLVT, no RVT | groute_8, signoff_5 |
| Vt mix | SLVT at most 28%, RVT at least 32% | SLVT 6.3%, RVT 69.1%, LVT 24.6% after the Vt recovery of signoff_4 (whose netlist held RVT before it) | signoff_4, 08d491c |
| Leakage at TT | reported before and after the Vt recovery | 1,301.26 uW before, 1,162.28 uW after | signoff_4, 08d491c |
| Power | (no limit) | 81.0 mW on the workload at TT | signoff_4, 08d491c |
| Bench and coverage | every run, 90% lines and branches | 16 of 16 items, 100% and 100% | signoff_4, 08d491c; ci_11, 13173f0 |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (seed 2: 30 of 30, 18 of 20); the three survivors are taken by proofs that pass | runs/mutants.rst, 945d75a; ad08508 |
| Hand-off views | every view from `make handoff`, read back | 9 views built and read back on signoff_6's detailed route; the read-back fails in shift mode (OpenSTA passes no edge through a clock gate held open) | handoff_1, 1be23dd |

## Status

RTL is frozen at commit 3b04280: after it, an RTL change needs a reason from
a report, a review or a failing test. The outline frozen with it is set by
the floorplan script as it stands.

The design is not signed off. The last sign-off verdict is that of run
signoff_4 (SIGNOFF FAIL on setup, output setup, hold, slew and
capacitance, runs/signoff_4.rst). Run signoff_5 stopped in its ECO route,
and run signoff_6 had not reached a verdict at this commit: its ECO's route
over the old wires stopped twice on DRT-1231, and its third attempt routes
the block along the kept guides (runs/signoff_6.rst).

Closed: the specification, interface and design review, the reference
model, the RTL, the testbench with coverage and mutants (the three
surviving mutants are taken by proofs that pass, runs/mutants.rst), the
constraints of both modes, a flow from synthesis to GDS, LEF, SPEF and
Liberty views at SS, TT and FF, `make handoff` with its own checks and the
integration notes (doc/integration.rst), and the Vt recovery with its TT
leakage figures. The block is synthesized and repaired on LVT and SLVT
alone before the Vt recovery (groute_8, signoff_5, signoff_6). Slew and
capacitance are repaired at global route with a margin, and signoff_6's
detailed route had none of either on its extraction.

Open (the timing and electrical misses stand in `signoff/pending` with
their figures):

- The ECO's detailed route over the old wires stops on DRT-1231 on the scan
  pins (SE, SI) of untouched flops in its later passes: in signoff_2, three
  times in signoff_5 and twice in signoff_6, where only two cells and four
  nets had changed and the first pass already found 877 violations on a
  database that its detailed route had left with none. The stops come from
  routing again over old wires, not from the changes. Since f2078a0 the
  third attempt routes the whole block along the kept guides; whether that
  keeps the detailed route's slack is what signoff_6 is to show.
- Setup, output setup, hold, slew and capacitance: signoff_4's sign-off
  misses stand until a run reaches a verdict. signoff_6's detailed route
  gave setup +2.7 ps and hold -9.3 ps (2 endpoints) on its extraction, with
  no slew or capacitance pin, before its ECO.
- The port registers' spread was 37.1 ps in the clock trees of signoff_5
  and signoff_6 on placement estimates (the core reset's synchronizer flop),
  over the specification's 30 ps; three ways of lifting late registers up
  the tree spread them further (runs/cts_4.rst). On signoff_6's detailed
  route with its SPEF the spread was 26.7 ps (handoff_1).
- The Vt recovery has not yet run on an LVT and SLVT netlist to the end, so
  its "before" counts with no RVT are not yet recorded.
- The read-back of the hand-off views fails in shift mode, where OpenSTA
  leaves the registers behind the open clock gates unclocked, and the
  Liberty views are optimistic at the inputs (up to 53.4 ps), so boundary
  timing is to be signed off flat (handoff_1).

The timing of this block is its own flat timing, since there is one level.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the function checks (lock, design, bench, coverage, mutants), the
flow from synthesis through legal placement with its constraint and supply
checks, the early sign-off on the placed database, the floorplan and scan
check, and the four-state reset simulation. It passed from a clean clone
with an empty HOME in 23 minutes at commit 1be23dd (run ci_13), on four
threads beside the release run; later commits change only records and
documents.

`make signoff` rebuilds every result from a clean checkout (synthesis,
placement, clock tree, routing, the timing ECO, the Vt recovery, fill, GDS,
LEF, SPEF and Liberty at three corners), then runs `signoff run
signoff/torne_sas.toml --record` and the project's own scripts side by side,
whatever each gives, and fails at the end if any failed; the results are in
`build/signoff/logs`. `make handoff` then copies the views into
`build/torne_sas/handoff` with a stand-alone SDC for each mode, and `make
handoff-check` reads them back against flat timing. Synthesis and every repair up to the ECO use LVT and
SLVT cells only. The timing ECO runs two rounds on the routed database, each
on the previous round's extracted wires: it repairs slew, setup and hold,
legalizes the changed cells and routes only their nets. The Vt recovery then
swaps logic cells to RVT by slack and reads TT leakage before and after
(`build/torne_sas/reports/vt_leakage.txt`). In run signoff_6, on eight threads, the stages through global route took
63 minutes, detailed routing 76 minutes (34.2 GB at most), and each ECO
route attempt over the old wires about 45 minutes (38.3 GB). It runs outside CI.

The project needs these installed tools: `signoff` (the sign-off command,
whose SIGNOFF PASS alone is sign-off), OpenROAD, OpenROAD-flow-scripts with
its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog and
KLayout.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, design review and integration notes |
| `rtl/`, `models/` | RTL, one module per file, and the SRAM models |
| `model/`, `tb/`, `tests/cases/` | Reference model, testbench and directed cases |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Synthesis settings and the flow's own Tcl stages |
| `scripts/` | Own checks: floorplan and scan, four-state reset, scan shift, lanes, mutant proofs, layout pictures, region density, the ECO neighbour probe |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Runs table, run records, pictures and report excerpts; `signoff.csv` is written by `signoff run --record` |
