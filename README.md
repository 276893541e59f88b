# TORNE-SAS

TORNE-SAS is the sparse-attention block selector of a long-context inference
accelerator. For each query head it builds a 128-entry table of partial scores
from the query and the KV head's product-quantization codebook, scans up to
2,048 key blocks four per cycle, keeps the best 64 blocks and issues them as
credit-controlled fetch requests to eight KV staging banks. It is hardened flat
as one ASAP7 macro, `torne_sas`, at 1.125 GHz with eight SRAM macros.

![Routed layout of release 1.3's repaired RTL, M2 to M7](runs/images/signoff_10_route.png)

**Release 1.3** is in work and not signed off. It repairs three defects
of the RTL that tests at the block's ports found in releases 1.0 to 1.2,
and restores two checks. Table entries are rounded half up, as the
requirements ask (TORNE-SAS interface, section 5.1), where release 1.2
and release 1.3's development build (run dev13_1) rounded half to even,
which does not meet the requirements. `query_ready` now counts the
beat transferred at the present edge, so a query source of any rate gets
its fourth beat in (interface, section 2.1), where a source raising valid
at every second edge hung releases 1.0 to 1.2. The ring raises its request
at the edge that writes the hold register, so a run of loads on following
ring cycles no longer holds the core copy off past the commit latency
(interface, section 7). The bench gained a test of each, which fails on
the previous RTL and passes on the repaired one at 8 and 16 MAC lanes.
The floorplan check now fails above 56.00% starting utilization, and the
bench at 16 MAC lanes runs in `make signoff`. Run signoff_10 laid the
repaired RTL out from one clean clone with the release flow: the sign-off
command gave **SIGNOFF PASS** (27 groups), and every own script passed but
the floorplan check, which fails on the starting utilization, 56.175%
against 56.00% (a listed miss, section Status). Release 1.3 is therefore
not signed off. The picture shows signoff_10's final layout, drawn from
its GDS by `scripts/gds_image.py` with M2 to M7 in colour: the eight SRAM
macros along the north edge (the four code macros tall, the four codebook
macros in the north-west corner), the standard-cell area below and east of
them. Earlier pictures are in `runs/images` under their runs' names.
Release 1.3's figures in this README come from run signoff_10 (layout at
commit 9db604d, checks at fa15431), run handoff_6 (its Liberty views made
again and read back at commit 14a1b91) and run ci_25 (commit faeb726).

**Release 1.0** is commit d105ce5, built by the release run signoff_7 and
signed off by it: **SIGNOFF PASS**, on the release bars too
(runs/signoff_7.rst); release 1.1 replaces its Liberty views. Its layout,
which is also signoff_9's, is pictured in runs/images/signoff_7_route.png.

**Release 1.1** is commit 62a9391, built by the release run signoff_9 and
signed off by it: **SIGNOFF PASS**, from a clean checkout in one
uninterrupted `make signoff THREADS=8` with an empty HOME, every own script
passing (runs/signoff_9.rst). It keeps
release 1.0's RTL, constraints, floorplan and every flow stage: signoff_9's
final DEF and netlist are signoff_7's byte for byte, and the sign-off
command's report equals signoff_7's in every check, so the figures below
hold for both releases. It replaces the Liberty views by a late (setup) and
an early (hold) view of each mode at SS, TT and FF that bound the layout's
port timing. Run handoff_4 wrote the hand-off on signoff_9's build after
its checks had ended and read the views back: pass, every port group 0.04 to 0.06 ps worse than flat in both modes at SS, TT and FF, the same table as handoff_3 on signoff_7's layout, and the read-back fails on release 1.0's view
(runs/handoff_4.rst; the method and the 20 fF probe are in
runs/handoff_3.rst). The release bars (`signoff run --release`) were run
on release 1.0's build and not on release 1.1's.

**Release 1.2** is commit e7cc24e, the latest signed-off release, on the
release bars too. It
rounds table entries half to even in place of half up, which does not meet
the requirements (they ask for half up, as release 1.3 does again), by a functional ECO on release 1.1's routed
database: `make eco-signoff` at its commit (section Use, Older releases). Outline, pins, clock tree,
power grid and every start cell stay where they are. 142 cells were added,
8 dead gates removed and 15 cells changed flavour, and only the nets whose
pins the patch changed were touched (176 routed, and 8 that went with the
dead gates), no clock net among them. Release run patch_4 built and
signed it off from one clean clone of e7cc24e in one uninterrupted run
with an empty HOME: `make eco-signoff` gave **SIGNOFF PASS** with the
frozen table and every own script passing, `signoff run --release` gave
SIGNOFF PASS with 29 groups, and `make eco-handoff-check` passed
(runs/patch_4.rst). Its final DEF, netlist, database, LEF and views equal
those of the earlier run patch_2 byte for byte, and its DEF, netlist and
database those of patch_3 (runs/patch_2.rst), and its LEF and hand-off SDCs are release 1.1's. The
picture below, drawn from patch_2's final database, shows
the patch: start cells as outlines, new cells in red and the changed
nets' wires by layer, drawn by two scripts of release 1.2's commit.

![Release 1.2's patch: new cells in red, changed nets by layer](runs/images/patch_2_area.png)

## Targets and results

The table below gives each target of the specification against the measured
figure, with the run and the commit that made it. Timing rests on the
SRAMs' typical-only views with a 10% derate, so every timing figure that
touches a macro is an estimate. Run signoff_7 is `make signoff THREADS=8` in
a clean clone of commit 4310a60; it stopped in its ECO on a fault of the
make recipe, and went on at d105ce5, which fixes that recipe, with the
ECO's second route attempt started by hand and then `make flow final views`
and `make signoff-checks` (runs/signoff_7.rst, section 6). Sign-off figures
are the command's on its final database. Run signoff_9, release 1.1's clean
`make signoff` of 62a9391, gave the same layout and the same sign-off
report (runs/signoff_9.rst), so each signoff_7 figure below is signoff_9's
as well.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, 0.889 ns, 5% OCV | met at SS | Sign-off: +0.24 ps at SS, +131.0 ps at TT, +184.2 ps at FF in func; +676.9 ps at SS in shift (signoff_4: -86.3 ps) | signoff_7, 4310a60 / d105ce5 |
| Output setup | met at SS | Sign-off: met, within the +0.24 ps above | signoff_7 |
| Hold | met at every corner | Sign-off: +1.92 ps at FF, +7.43 ps at TT, +13.67 ps at SS, in both modes | signoff_7 |
| Timing ECO | repairs on the wires that sign-off sees | signoff_7: round 1 added 2 hold buffers and 2 slew repairs on the detailed route's extraction (+4.4 / -7.8 ps); the attempt over the old wires reached the 30-minute limit, the route along the kept guides ended clean (+0.2 / +1.9 ps), and round 2 had nothing to repair | signoff_7 |
| Port registers | within 30 ps of the mean arrival at every corner (the command's bar: 44.45 ps) | Sign-off: 27.4 ps; clock-insertion script 27.0 to 27.4 ps at SS, TT and FF. The clock tree's placement estimate was 37.1 ps | signoff_7; handoff_2 |
| Clock-pin slew | 60 ps at TT | 54.3 ps, no pin over | signoff_7 |
| Slew, capacitance | Liberty's | Sign-off: no pin over (signoff_4: 16 slew pins and 1 capacitance pin) | signoff_7 |
| Static IR drop | 2% per rail | VDD 1.61% (11.3 mV, codebook macro 1's pins), VSS 1.69% (11.9 mV); signoff_6: VDD 2.009% before the channel straps | signoff_7, a4e5068 |
| DRC | clean | clean; routing 0 violations | signoff_7 |
| LVS, equivalence, gate simulation | clean | pass | signoff_7 |
| Throughput | 512 cycles per head at most | 512 | signoff_7 (bench `test=workload`) |
| Score latency | 5 cycles at most | 3 cycles, held by an assertion | every bench run |
| Cells | about 50,000 (first estimate); 100,000 planned at 8 lanes | 92,077 synthesized, 102,983 placed in the final layout | signoff_7 |
| Utilization at start | 56% | 55.83% at the taps, 62.85% final | signoff_7 |
| Outline | 1.4 to 1, die area at most 38,728 um2 | die 232.85 x 166.32 um (1.400, 38,727 um2), core 225.56 x 161.46 um | frozen at 3b04280; signoff_7 |
| Global route overflow | none | none | signoff_7 |
| Closure on LVT and SLVT | no RVT before the Vt recovery | ECO database: 83.1% LVT, 16.9% SLVT, no RVT; the command's timing groups pass on it (pre_vt) | signoff_7 |
| Vt mix | SLVT at most 28%, RVT at least 32% | SLVT 1.8%, RVT 72.3%, LVT 26.0% after the Vt recovery | signoff_7 |
| Leakage at TT | reported before and after the Vt recovery | 1,306.74 uW before, 1,127.89 uW after | signoff_7 |
| Power | (no limit) | 80.9 mW on the workload at TT | signoff_7 |
| Bench and coverage | every run, 90% lines and branches | 16 of 16 items, 100% and 100% | signoff_7; ci_18, f54881b |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (seed 2: 30 of 30, 18 of 20); the three survivors are taken by proofs that pass | runs/mutants.rst, 945d75a; ad08508 |
| Hand-off views | every view from `make handoff`, read back; Liberty views no better than flat and at most 10 ps worse | Release 1.3: the 12 Liberty views of signoff_10's layout made again and read back in both modes at SS, TT and FF: pass, every port group 0.04 to 0.06 ps worse than flat, and 0.01 to 0.13 ps worse at 20 fF on every output; the read-back fails on views with a port renamed and on release 1.0's view. Release 1.1: 18 views (a late and an early Liberty view of each mode at SS, TT and FF) built by release 1.1's `make signoff` and read back on its build in both modes at the three corners: pass, every port group 0.04 to 0.06 ps worse than flat (release 1.0's views: up to 236.7 ps optimistic); the read-back fails on release 1.0's view | handoff_6, 14a1b91 (release 1.3); handoff_4, 62a9391; handoff_3, aa361ed |

Release 1.2 (run patch_4, commit e7cc24e) meets every target above
with release 1.1's figures, but for these: 103,117 placed cells, 62.88%
final utilization, Vt mix of 26.0% LVT, 1.8% SLVT and 72.2% RVT, TT
leakage 1,128.24 uW, setup at FF in func +183.9 ps, and synthesis of
93,174 cells. Its bench, coverage and mutant figures are in
runs/eco_function.rst.

Release 1.3's layout (run signoff_10: flow and views from a clean clone
of 9db604d, checks at fa15431) misses one target, the utilization at
start: 56.175% at the taps against 56.00% (release 1.1's 55.83%), with
63.02% final. Its other figures: setup +2.06 ps at SS, +186.7 ps at TT
and +273.8 ps at FF in func, +712.3 ps at SS in shift; hold +2.53 ps at
FF, +10.66 ps at TT, +17.61 ps at SS; port registers 19.9 to 20.7 ps from
core_clk's mean at SS, TT and FF (sign-off and clock-insertion step);
clock-pin slew 52.3 ps; static drop 1.63% on VDD and 1.70% on VSS; DRC,
LVS, equivalence and gate simulation clean; 93,312 cells synthesized and
103,059 placed; Vt mix 31.8% LVT, 1.7% SLVT, 66.5% RVT; TT leakage
1,307.64 uW before and 1,133.17 uW after the Vt recovery; 81.9 mW on the
workload; 739,761 um of wire (runs/signoff_10.rst). Its bench passes 16
of 16 items at 512 cycles a head, with 100% of lines and branches and
mutants 29 of 30 and 20 of 20 (run ci_25, commit faeb726).

## Status

RTL was frozen at commit 3b04280: after it, an RTL change needs a reason
from a report, a review or a failing test. The outline frozen with it is
set by the floorplan script as it stands. Release 1.3 changes `rtl/` in
three places, each for a failing test at the ports: the rounding of a
table entry in `lut_builder.sv` (half up, the requirements' rule, with
the tie clear of release 1.2 gone), the ready of the query port in
`lut_builder.sv` (it counts the beat transferred at the present edge, not
its own value) and the request of the ring in `ring_config.sv` (raised
at the edge that writes the hold register; the pending flag is gone).
Ports, register map, pipeline, latency and throughput are release 1.1's.
The bench, the reference model and the generated cases round half up,
and the rounding ties, built so that the two rules part, run first. The
last bench run also runs the three tests of the repairs
(`rounding_half_up`, `query_half_rate`, `load_run`), and every run holds
`query_ready` high from a query's first beat to its fourth. Each of the
three fails on the previous RTL and passes on the repaired one at 8 and
16 MAC lanes; the whole bench passes 16 of 16 items at 8 lanes, and
`scripts/lanes/run.sh` passes at 16 lanes, on the repaired RTL, and
fails all 12 runs on the previous RTL at both. The seven rounding mutants
of `scripts/rounding_mutants/run.sh`, rewritten for the half-up lines,
are all caught. A survivor of the command's mutants on the repaired RTL,
`staged_write = in_load` in `ring_config.sv` (a redundant second
handshake after an idle load), got a test of its own: pairs of idle loads
8 to 10 ring cycles apart in `load_run`, which it fails. With that bench,
run ci_25 (`make ci` from a clean clone of faeb726) gave 100% of lines
and branches and mutants 29 of 30 and 20 of 20, the one survivor being
that of runs/mutants.rst (runs/rtl_repairs_1.rst).

Run signoff_10 laid the repaired RTL out from one clean clone with an
empty HOME: `make flow final` and `make -j 6 views` at 9db604d (12,418 s:
detailed route 107 minutes, 35.3 GB), then `make signoff-checks` in the
same clone moved to fa15431, whose changes touch no stage input (`make
final views` rebuilt nothing there). The timing ECO needed one round on
the detailed route's extraction (setup at SS from -13.68 to +2.13 ps,
hold at FF +2.53 ps): 4 cells added, 1 resized and 1 moved, 13 nets
routed clean in the first attempt in 173 s, no clock wire changed, and
the second round found nothing to repair. The sign-off command gave
SIGNOFF PASS with 27 groups (lock not applicable outside the checkout).
Every own script passed, the bench at 16 MAC lanes and the
clock-insertion step (19.9 to 20.7 ps) among them, but the floorplan
check, which fails on the starting utilization alone (56.175% against
56.00%; signoff/pending, row floorplan_utilization). The layout
therefore misses one target of the requirements, and release 1.3 is not
signed off. Release 1.1's RTL synthesized on the same machine starts at
55.835%; most of the 140 um2 more of synthesis lie in modules whose RTL
did not change (runs/signoff_10.rst). The clock-insertion miss of run
dev13_1 did not recur, so its pending row is gone. Run handoff_6 made
signoff_10's Liberty views again at 14a1b91, on the same layout with no
stage rebuilt, and read them back (`make handoff handoff-check
handoff-check-load`): every port group of both modes at SS, TT and FF is
0.04 to 0.06 ps worse than flat at the hand-off load and 0.01 to 0.13 ps
worse at 20 fF (runs/handoff_6.rst). The views' model session gives every
arc of a cell between the same two pins the worst of them
(`flow/derate_sdf.py`), as the flat timer times a path through the worst
arc.

Before the repairs, release 1.3's timing ECO was proved on a build of
release 1.2's function outside the checkout (run dev13_1, made in pieces from a copy of the working tree):
three rounds on the detailed route added 31 cells, resized 9 and moved 1,
routed 89 nets, each route clean in its first attempt, changed no clock
wire and took 19 minutes, against release 1.1's 144 minutes of ECO in
signoff_9. Setup at SS ended at +1.96 ps and hold at FF at +2.54 ps on the
ECO's extraction, and at +2.33 and +2.56 ps in the sign-off after the Vt
recovery. On that build the sign-off command gave SIGNOFF PASS (27 groups;
the lock is not applicable outside the checkout) and every own script
passed but the clock-insertion step, which failed at 32.2 ps (below, and
signoff/pending); the views read back 0.04 to 0.06 ps worse than flat, and
the LEF equals release 1.2's byte for byte. The forced-resize case (run
eco_resize_1), a second route attempt on release 1.2's unblocked patch
(run eco_attempts_1) and a new user's start of release 1.2 from its
commit (run older_releases_1) ran as well. A second run of the ECO and
every later stage from a copy of dev13_1's detailed route gave the same
ECO, Vt recovery and final databases, DEF and netlist byte for byte.

Release 1.2 is signed off by release run patch_4, one uninterrupted run
from a clean clone of e7cc24e with an empty HOME: `make eco-signoff
THREADS=8` (6,008 s) gave SIGNOFF PASS on all 28 groups that apply, the
frozen group among them (142 cells added, 8 removed, 15 resized, none
moved, 184 nets rerouted), and every own script passed on the ECO's
build; `signoff run --release` on release 1.2's configuration then gave
SIGNOFF PASS with 29 groups (2,345 s), and `make eco-handoff-check` read
the views back: every port group 0.04 to 0.06 ps worse than flat. On the
same build `handoff-check-fails` and `handoff-sdc-fails` failed their
broken inputs as they must, and the clock-insertion table equals release
1.1's (runs/patch_4.rst). The changed bench fails on release 1.1's RTL (0
of 12 runs) and passes on the changed RTL, with 100% of lines and branches
and mutants at 29 of 30 and 20 of 20 (runs/eco_function.rst).
The checks of this paragraph ran at release 1.2's commit, whose ECO set
and configuration are no longer on `main`.

Release 1.1 is signed off: release run signoff_9, one clean and
uninterrupted `make signoff THREADS=8` of 62a9391, gave SIGNOFF PASS on all
28 groups that apply and every own script passed (runs/signoff_9.rst); its
views were read back on that build in run handoff_4. Release 1.0 was
signed off before it: release run signoff_7 gave SIGNOFF PASS on all 28
groups of the sign-off command that apply, and every own script passed:
scan shift through all 16 chains of the final netlist, four-state reset on
RTL and final netlist, the floorplan and scan check, utilization, Vt counts
and TT leakage (runs/signoff_7.rst); their starting utilization, 55.83%,
also meets the restored floorplan check. The pending list holds one row,
release 1.3's starting utilization (below).
The release bars passed on signoff_7's build: `signoff run
signoff/torne_sas.toml --release` gave SIGNOFF PASS with 29 groups
(runs/signoff_7.rst, section 5); they were not run on signoff_9's.

Closed: the specification, interface and design review, the reference
model, the RTL, the testbench with coverage and mutants (the three
surviving mutants are taken by proofs that pass, runs/mutants.rst), the
constraints of both modes, the flow from synthesis to GDS, LEF, SPEF and
Liberty views that bound the layout's port timing at SS, TT and FF in both
modes (runs/handoff_3.rst, runs/handoff_4.rst; release 1.3's in
runs/handoff_6.rst), `make handoff` with its own checks and the
integration notes (doc/integration.rst), the Vt recovery
(runs/vt_recovery.rst), and the static drop, which the channel straps of
a4e5068 took from 2.009% to 1.61% on VDD (runs/ir_probe.rst), and release
1.2's functional ECO with its own checks (runs/patch_4.rst,
runs/patch_2.rst, runs/eco_function.rst).

Open:

- Release 1.3 is not signed off: its layout (run signoff_10) misses the
  starting utilization (below) and its sign-off is described in section
  Status. It was built in pieces from one clean clone (flow and views at
  the RTL's commit, the checks at a later commit whose changes touch no
  stage input), not in one uninterrupted `make signoff`, and the release
  bars and a second run of the ECO from the same detailed route were not
  run on it.
- Starting utilization: the repaired RTL starts at 56.175% in the frozen
  outline, over the requirements' 56.00% (run signoff_10;
  signoff/pending, row floorplan_utilization). Release 1.1's RTL,
  synthesized on the same machine, starts at 55.835%; of the 140 um2
  more in synthesis, most lie in modules whose RTL did not change (sorter
  0 +122, sorter 1 +64, fetch scheduler -41 um2), so the three repairs
  themselves add little. The floorplan check fails on it in `make
  signoff`, and CI passes it only as this listed miss
  (`scripts/listed_misses.sh`).
- Releases 1.0 to 1.2 carry the two port defects that release 1.3
  repairs: a query source that raises valid at every second edge can
  hang them, and a load line held high for several ring cycles delays
  the core copy past 10 ring cycles. Release 1.2 also rounds half to
  even, which the requirements do not allow.
- `signoff run --release` (the release bars) has not run on release
  1.1's build; it passed on release 1.0's, whose layout and sign-off
  report signoff_9 reproduced (runs/signoff_9.rst, section 3).
- Nothing of more than a few GB, `make ci` included, may run beside a
  detailed route of this block (34 to 38 GB): signoff_8 was ended by the
  kernel's out-of-memory killer so (runs/signoff_8.rst).
- Releases 1.0 to 1.2 close setup at SS by 0.24 ps and hold at FF by
  1.92 ps; nothing is left for a later change.
- Release 1.1's timing ECO (at its commit) routed over the old wires
  without an end in every release run (DRT-1231 stops in signoff_2, 5 and
  6; the time limit in signoff_7 and 9), so each of its ECO rounds cost a
  route of the block along the guides (72 minutes in signoff_7, 111 in
  signoff_9 on a slower machine). The cause of the stops is not found.
  Release 1.3's rounds route only the listed nets with every other net
  held: in run signoff_10 one round routed 13 nets clean in 173 s.
- In release 1.1's layout the port registers' spread is 37.1 ps in the
  clock tree's placement estimate, over the specification's 30 ps, and
  27.4 ps at sign-off; three
  ways of lifting late registers up the tree spread them further
  (runs/cts_4.rst).
- The Liberty views were read back with the hand-off's driver only: the
  driver delay taken off the input wires is that of `BUFx2_ASAP7_75t_L`
  into the pin's capacitance, so a chip driver of another strength sees
  the block's input wires slightly differently; loads other than 5 and
  20 fF were not read back (doc/integration.rst, section 2.2). At 20 fF
  (`make handoff-check-load`) release 1.1's and 1.2's views read 0.03 to
  0.08 ps worse than flat in both modes at SS, TT and FF (run handoff_5),
  release 1.3's 0.01 to 0.13 ps (run handoff_6). The top must
  set the derate of the block's cell to 1.0.
- Release 1.1's timing ECO (at its commit) chooses its path by a
  wall-clock limit (`ECO_TIME_LIMIT`, 30 minutes): on a faster machine the
  first attempt over the old wires could end before the limit (signoff_7's
  log gives 18 min 43 s for its first pass; signoff_9's had not ended it at
  30 minutes), and the same commit would then give another database than
  the route along the guides gives here (section Use, Older releases).
  Release 1.3's flow chooses no path by time (run signoff_10's ECO took
  one round and 13 minutes), but release 1.3 is not signed off, so the
  item stays listed.

Open for release 1.2 (its ECO at commit e7cc24e):

- The register comparison models clock gates as an AND of clock and
  enable, so a changed enable shows only in the command's equiv group, and
  it proves one step with free registers, so a register whose new next
  state differed only in unreachable states would be patched as well.
- Synthesis of the changed RTL also restructured five modules whose
  sources did not change (`lut_table`, `merge_unit` and three sorters).
  Their registers are proved unchanged and the layout keeps release 1.1's
  gates there, so the layout's netlist and `files.synth` differ in those
  modules; the equiv group proves them equal.
- The patch copies the changed register's whole cone (142 cells, 20 of
  them synthesis buffers) beside the old shifter instead of reusing it.
- The patch's placement blockages close sites under 6 or more held M2 and
  M3 segments within two sites. The limit comes from one case (patch_1,
  whose route failed without it); a larger patch may need another.
  Release 1.3's rounds keep the limit and add a second route attempt.
- The scratch route's global router does not count held signal wires as
  used tracks; only the detailed router sees them.
- The start must match release 1.1's hashes byte for byte. A rebuild of
  release 1.1 on a machine where the release flow's own ECO takes its
  first route (above) gives another database, and the ECO stops there; the
  start then has to be copied from this machine's build.
- The new loads on `shift[1]` left setup at SS short by 2.55 ps until 15
  cells changed flavour; release 1.2 keeps release 1.1's margins of
  +0.24 ps (setup at SS) and +1.92 ps (hold at FF) and adds none.
- Against release 1.1, the core_clk port groups move by up to 1.16 ps
  (inputs better, outputs worse) in flat timing and in the views alike.
  Run refprobe_1 traced it: the ECO's new wires add coupling to 36 clock
  nets (none rerouted), core_clk's mean arrival moves by 1 to 22 fs, and
  the constraints' reference register, the one nearest the mean, changes
  at SS and FF; with release 1.1's reference, release 1.2's port slacks
  equal release 1.1's within 0.01 ps. `scan_in_ring` loses 0.42 ps of
  setup from new wires beside its last net (runs/refprobe_1.rst). A top
  that swaps release 1.1's views for release 1.2's sees these shifts.

The timing of this block is its own flat timing, since there is one level.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the views'
generators on small inputs, good and broken (`make views-unit`,
tests/cases/views), the listed-miss filter on good and broken logs (`make
listed-misses-fails`), the sign-off command on the function checks (lock,
design, bench, coverage, mutants) of the one design in `rtl/`, the flow
from synthesis through legal placement with its constraint and supply
checks, the early sign-off on the placed database, the floorplan and scan
check, and the four-state reset simulation. The floorplan check fails on
the repaired RTL's starting utilization; CI passes a failed floorplan item
only when signoff/pending lists it as a row `floorplan_ITEM`
(`scripts/listed_misses.sh`), and fails on any other item or on a log
without a verdict. It passed from a clean clone with an empty HOME at
commit faeb726 (run ci_25, 2,530 s on four threads, beside run
signoff_10's sign-off checks) and again at 8c76526, the last commit with
code, which folds two repeated loops of the bench into tasks (run ci_26,
2,653 s: lines 663 of 663 and mutants 29 of 30 and 20 of 20 as in ci_25;
the bench at 16 MAC lanes passed on it as well); the commit after it adds
that record only. Nothing of more
than a few GB, `make ci` included, may run beside a detailed route of this
block (run ci_16, started beside the detailed route of run signoff_8, took
the memory that route needed; runs/signoff_8.rst).

`make signoff` rebuilds every result from a clean checkout (synthesis,
placement, clock tree, routing, the timing ECO, the Vt recovery, fill, GDS,
LEF, SPEF, and a late and an early Liberty view of each mode at three
corners, the six corner and mode chains side by side), then runs `signoff
run signoff/torne_sas.toml --record` and the project's own scripts side by
side, whatever each gives, and fails at the end if any failed; the results
are in `build/signoff/logs`. The own scripts are the scan shift through all
16 chains, the four-state reset on RTL and final netlist, the bench at 16
MAC lanes (`scripts/lanes/run.sh`), the floorplan and scan check (it fails
above 56.00% starting utilization), utilization, Vt counts and TT leakage, the ECO's wire
comparison against the detailed route (`make eco-wire-compare`) and the
clock-insertion step at SS, TT and FF, which fails when a port register is
more than 30 ps from its clock's mean arrival (`make clock-insertion`). `make
handoff` then copies the views into `build/torne_sas/handoff` with a
stand-alone SDC for each mode, `make handoff-check` reads them back against
flat timing and fails when a port group's view is better than flat or over
10 ps worse, and `make handoff-check-load` does the same with 20 fF on every
output. Synthesis and every repair up to the ECO use LVT and SLVT cells
only. The Vt recovery then swaps logic cells to RVT by slack and reads TT
leakage before and after (`build/torne_sas/reports/vt_leakage.txt`). It
runs outside CI.

The timing ECO (`flow/eco_rounds.sh`) works in rounds on the routed
database. Each round reads the previous stage's extraction, repairs slew,
capacitance, setup and hold with 2 ps of margin (`flow/eco.tcl`),
legalizes only the new and resized cells with every other cell locked and
with placement blockages over the sites under dense held M2 and M3 wiring,
and lists every net with a pin on a new, resized or moved cell and every
net whose pins changed. `flow/eco_route.sh` routes the listed nets in a
scratch session in which every other net is held as special wiring
(`eco/route_nets.py`, the implementation of release 1.2's ECO), copies
their wires back and checks the result shape for shape; the check also
fails when a held net's wire no longer reaches its pins. A route that ends
with violations is tried once more with the held signal nets that its
markers name listed too (`ECO_ROUTE_ATTEMPTS`, 2); a route still left with
violations, or one past `ECO_ROUTE_TIME_LIMIT` (4 hours), fails the stage,
and no round routes the whole block. The round is extracted in a session of
its own and every wire is compared with the round's input: a changed wire
outside the list, or any changed clock wire, fails the stage. Rounds go on
until one finds nothing to repair; `ECO_ROUNDS` (4) rounds without that
fail the stage. `build/torne_sas/reports/eco_rounds.txt` records each
round's cells added, resized and moved, nets routed, the route's
violations by pass and its time, and the timing on each extraction.
`make eco-resize-case` forces one footprint-changing resize on the routed
database and shows the round listing and routing that cell's nets, and the
route's check failing when one of them is withheld; `make
eco-wire-compare-fails` shows the wire comparison failing on a lost clock
wire, and `make clock-insertion-fails` the clock-insertion step failing on
one port register's clock delayed.

### Older releases

Each older release is built from its own commit in a full clone, since
release 1.2's start rebuild checks out release 1.1 from the clone's
history. The release runs used eight threads and an environment of PATH,
an empty HOME, THREADS and PYTHON_EXE (the Python that has the klayout
module), for example:

```sh
git clone <repository> torne_sas-1.1 && cd torne_sas-1.1 && git checkout 62a9391
env -i PATH="$PATH" HOME="$(mktemp -d)" THREADS=8 PYTHON_EXE=/opt/eda/bin/python3 make signoff THREADS=8
```

| Release | Commit | Commands | Results | Release run |
|---|---|---|---|---|
| 1.0 | d105ce5 | `make signoff`, then `make handoff handoff-check` | `build/torne_sas`, three Liberty views | signoff_7 (stopped once and went on) |
| 1.1 | 62a9391 | `make signoff`, then `make handoff handoff-check` | `build/torne_sas`, twelve Liberty views | signoff_9, 6 h 39 min |
| 1.2 | e7cc24e | `make eco-signoff`, then `make eco-handoff-check` | `build/eco1` | patch_4, 6,008 s once the start is there |

Release 1.2 is a functional ECO on release 1.1's final database, and its
start must be that database byte for byte. `make eco-start` (part of `make
eco-signoff`) reads it from `ECO_START`, by default
`/var/cache/torne_sas/release_1.1`, which must be release 1.1's whole build
folder (`build/torne_sas`), since the ECO also reads its synthesized
netlist, scan chains and tap and grid databases. It checks `final.def`,
`final.v` and `final.odb` against the commit's `eco/start.sha256`, the hashes of run
signoff_9's build (signoff_7's files are the same), and stops on any other
start with "is not release 1.1's final database". When `ECO_START` holds no
`final.odb`, `make eco-start-rebuild` builds release 1.1 from 62a9391 in
`$ECO_START.work` (`make flow final`, 5 h 35 min in signoff_9) and links
`ECO_START` to it, so `ECO_START` must not be an existing folder then.

A rebuild of release 1.1 gives another database when its timing ECO's
first attempt ends. Each round of that ECO saves its repaired database and
routes the changed nets over the old wires in a session that make stops
after `ECO_TIME_LIMIT` (30 minutes); after a stop, a failure or the limit,
a new session routes the whole block along the kept guides. In signoff_7
and signoff_9 the limit stopped the first attempt and the route along the
guides made the released database. On a machine where the first attempt
ends within 30 minutes, its database is kept and release 1.2's start
check stops. A shorter limit that still lets the round save its repaired
database avoids that path: the save came within 217 s (signoff_7) and
324 s (signoff_9) of the session's start, so `ECO_TIME_LIMIT=10m` on the
make line, which also reaches the build that `make eco-start-rebuild`
starts, leaves the route along the guides as the only path. No run has
used a limit other than 30 minutes. A rebuild is checked against the
hashes:

```sh
git show e7cc24e:eco/start.sha256 > /tmp/release_1.1.sha256
(cd build/torne_sas && sha256sum -c /tmp/release_1.1.sha256)
```

A new user's trial of release 1.2 from a clean clone stopped as it must on
a start that was release 1.2's own final database, and linked the start
on release 1.1's (run older_releases_1).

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
| `flow/` | Synthesis settings, the flow's own Tcl stages and the timing ECO's rounds |
| `scripts/` | Own checks: floorplan and scan, four-state reset, scan shift, clock insertion, lanes, mutant proofs, rounding mutants, layout pictures, region density, and the probes of run refprobe_1 (port reference registers, clock nets' capacitance) |
| `eco/` | The timing ECO's route of listed nets with every other net held, its wire comparison and the congestion map of its placement blockages |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Runs table, run records, pictures and report excerpts; `signoff.csv` is written by `signoff run --record` |
