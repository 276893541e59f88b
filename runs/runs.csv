run,stage,mac_lanes,cells,flops,clock_gates,cell_area_um2,core_um,utilization_pct,wns_ps,tns_ps,hold_wns_ps,overflow,drc,note
synth_1,synthesis,16,113512,18358,101,14216,,,,,,,,first full RTL; -noabc with the delay-mapping ABC script; 7349 buffers and 15949 inverters; Vt L 22% SL 35% R 43%
synth_2,synthesis,16,95758,18362,,12873,,,,,,,,comparison only: stock ABC speed script without -noabc on the same RTL; not used
place_1,legal placement,16,117244,18717,77,16128,241.97 x 172.80,55.85,0.0,0.0,0.0,0,not run,worst setup slack +53.8 ps at SS with ideal clocks; hold with ideal clocks; global route usage 22.3%
synth_3,synthesis,8,107026,,,,,,,,,,,ABC_AREA=1 (area script) with -noabc; 7063 buffers removed at floorplan
synth_4,synthesis,8,93041,,,,,,,,,,,ABC_AREA=0 (ABC's own script) with -noabc; 7833 buffers removed at floorplan; kept
place_2a,legal placement,8,106493,18491,77,15894,232.58 x 166.32,59.3,-11.2,-40.4,7.5,not run,not run,ABC_AREA=1; synthesis buffers removed; repair_timing at legalization; ideal clocks
place_2b,legal placement,8,91292,18491,77,14661,226.69 x 161.46,59.4,-4.7,-5.5,8.4,not run,not run,ABC_AREA=0 (kept); same stages; without repair_timing both missed by about 400 ps
cts_1,clock tree,8,,18491,77,,226.69 x 161.46,,4.8,0.0,-0.5,not run,not run,BUFx12 trees; setup at SS and hold at FF repaired with placement estimates; 8892 hold buffers mostly on scan inputs
groute_1,global route,8,,18491,77,,226.69 x 161.46,,-697.7,-161866.1,-292.0,0,not run,no overflow (27.8% of tracks); timing on routed wires far from the placement estimate; repair after global route added
groute_2,global route,8,,18491,77,,226.69 x 161.46,,-209.2,,,0,not run,repair_design on routed wires (281 buffers); repair_timing made no move in 7 min and was stopped
ci_1,legal placement (make ci),8,,18491,77,,226.69 x 161.46,,,,,not run,not run,clean .ci/run passed in 1574 s with THREADS=4; signoff groups 16 min; flow 10 min
groute_3,global route,8,,18491,77,,226.69 x 161.46,,-304.3,-155776.7,-129.4,0,not run,clock tree buffers fixed before hold repair; no repair after global route
ci_2,legal placement (make ci),8,,18491,77,,226.69 x 161.46,,,,,not run,not run,clean clone with an empty HOME at b188b50: .ci/run passed in 1514 s; function checks 16 min (mutants 11); flow and checks 9 min
groute_4,global route,8,,18491,77,,226.69 x 161.46,,-22.2,-673.0,-22.8,0,not run,tree of groute_3 routed with -critical_nets_percentage 20 -resistance_aware; -33.0/-1113.7/-20.3 with -resistance_aware alone; no repair
place_3,legal placement,8,90820,,77,,225.56 x 161.46,55.84,10.0,0.0,,not run,not run,RTL 3b04280 (bias select a cycle ahead); stitch by clock gate; pins inside the die; ideal clocks
cts_2,clock tree,8,,,77,,225.56 x 161.46,,1.7,0.0,0.0,not run,not run,gated groups balanced (2 free-root and 161 gate buffers); port registers within 26.4 ps of the mean; 2625 hold buffers
groute_5,global route,8,98035,,77,15335,225.56 x 161.46,61.92,0.0,0.0,-2.6,0,not run,cts_2 routed with critical nets on low-resistance layers; repair on global routes (196+149 buffers; 150 hold buffers); Vt L 29.3% SL 22.6% R 48.0%
ci_3,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at d0318ab with THREADS=4: .ci/run passed in 1498 s; bench 16 items and coverage 421 s; mutants 634 s
cts_3,clock tree,8,,,77,,225.56 x 161.46,,1.7,0.0,0.0,not run,not run,as cts_2 with at most eight port registers moved onto one leaf within 80 um; port registers within 20.7 ps of the mean; 2616 hold buffers
groute_6,global route,8,,,77,,225.56 x 161.46,,0.2,0.0,-1.9,0,not run,cts_3 routed and repaired (-28.8/-8.6 ps before repair); clock-pin slew at TT at most 46.4 ps (cts_2's routes: 16 pins over 60 ps; 62.3 ps)
signoff_1,release (final database),8,98035,,77,15335,225.56 x 161.46,61.92,6.0,0.0,-9.2,0,149 (M7.W.2),make signoff from a clean clone at 2543861 resumed at 200d56f; ECO stopped (DRT-1231) so finished from detailed route; clock nets renamed by hand; SIGNOFF FAIL: hold; 38 slew pins at SS; VDD drop 2.28%; M7.W.2
ci_4,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 091b1f3 with THREADS=8: .ci/run passed in 1629 s; bench 16 items and coverage 291 s; mutants 684 s
groute_7,global route,8,99824,,77,15465,225.56 x 161.46,62.27,0.3,0.0,7.0,0,not run,grid of 61f9cd8 (four-column stacks; VDD first) with cts_3 and hold repaired with 10 ps of margin on global routes (2001 hold buffers; -27.7/-8.2 ps before repair); Vt L 28.7% SL 22.3% R 49.0%
ci_5,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 956478b with THREADS=8: .ci/run passed in 1678 s; bench 16 items and coverage 314 s; mutants 716 s
ci_6,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at d28c8bd with THREADS=6 beside a detailed route on 8 threads: .ci/run passed in 1420 s; bench 16 items 314 s and coverage 456 s; mutants 678 s
signoff_2,release (final database),8,99824,,77,15464,225.56 x 161.46,62.27,2.0,0.0,-0.42,0,0 (82 windows),make signoff from a clean clone at 4f94495 through detailed route; ECO stopped (DPL-0036; then DRT-1231 at 3843749) so 12_eco is the detailed route; Vt recovery with the script of 6ca5662 (SLVT 3.3% RVT 72.5%; TT leakage 1300.8 -> 1138.4 uW); SIGNOFF FAIL: hold -0.42 ps FF on 1 endpoint; slew 26 pins SS; clock-pin slew 61.6 ps TT; IR and DRC passed
ci_7,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at d60f3ca with THREADS=8 beside the resumed release run on 6 threads: .ci/run passed in 1353 s; bench 16 items and coverage 273 s
signoff_3,release (final database),8,99824,,77,15464,225.56 x 161.46,62.27,2.0,0.0,-0.42,0,0 (82 windows),signoff_2 resumed in its checkout with the Vt recovery of the next commit (30 slew drivers to SLVT; 0 hold swaps); SIGNOFF FAIL: hold -0.42 ps FF on 1 endpoint; slew 18 pins SS (worst 0.332 ns); clock-pin slew 61.6 ps TT; IR and DRC passed
ci_8,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at b999d93 with THREADS=8: .ci/run passed in 1328 s
ci_9,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 08d491c with THREADS=4 beside the release run signoff_4 on 8 threads: .ci/run passed in 1402 s
signoff_4,release (final database),8,99934,,77,15479,225.56 x 161.46,62.31,-86.3,-48400,-0.49,0,0 (82 windows),first end-to-end make signoff: clean clone of 08d491c with an empty build folder in 4 h 17 min on 8 threads; ECO routed every net again in its SPEF session (less wire on M6 and M7; fixed for the next run in 11f1efc); Vt recovery SLVT 6.3% RVT 69.1% (TT leakage 1301.3 -> 1162.3 uW); SIGNOFF FAIL: setup -86.3 ps SS on 2231 endpoints; output setup -7.3 ps; hold -0.49 ps FF on 2 endpoints; slew 16 pins SS; capacitance 1 pin; clock-pin slew 43.9 ps passed
ci_10,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 11f1efc with THREADS=4 beside the release run signoff_4 (then in its checks): .ci/run passed in 1286 s
groute_8,global route,8,104967,,77,15802,225.50 x 161.46,63.21,0.1,0.0,7.3,0,not run,382bfc8: LVT and SLVT only before the Vt recovery (synthesis 92077 cells L 75.3% SL 24.7% R 0); hold margin 15 ps at global route took 7606 hold buffers and 46.5 min; margin set to 12 ps after it; core one site narrower (recomputed outline; frozen in 5b177b4)
place_4,legal placement,8,,,77,,225.50 x 161.46,,,,,not run,not run,4d6c3d1's legalization on groute_8's stitched database: the gates of query_ready stream_ready and fetch_valid fed from the reset tree's root; output slack +131.0 and +59.8 ps on placement estimates with ideal clocks; its clock tree and global route were stopped unfinished
eco_1,ECO round on a routed database,8,,,77,,225.56 x 161.46,,3.4,0.0,0.3,,0,incremental ECO round of 4d6c3d1 on signoff_4's routed database: 166 changed cells and 280 nets routed again in 46 min (37.5 GB); no DRT-1231; figures from its own extraction; second round stopped for the release run
ci_11,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 13173f0 with THREADS=4 beside the release run signoff_5 (detailed route on 8 threads): .ci/run passed in 1128 s
signoff_5,release (stopped in the ECO),8,102525,,77,15615,225.56 x 161.46,62.68,2.0,0.0,-1.6,0,0 (route),make signoff from a clean clone of 5b177b4 advanced to 13173f0 before its ECO: LVT and SLVT only (synthesis 92077 cells no RVT); global route -9.8/+10.5 ps on estimates; detailed route 65 min 0 violations with +2.0/-1.6 ps and 61 slew pins on its extraction; ECO round 1 stopped on DRT-1231 three times (SE and SI pins of untouched flops) and the run ended at 20:50 without a verdict; cells and utilization of the global route database
ci_12,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 41bca83 with THREADS=4 beside the resumed signoff_5 ECO on 8 threads: .ci/run passed in 1141 s
cts_4,clock tree,8,,,77,,225.56 x 161.46,,,,,not run,not run,make cts THREADS=3 at f7e2ea9 with every late port register (over 20 ps) lacking an earlier leaf hung on its leaf buffer's input net: port registers within 58.9 ps at FF (was 37.1); not kept
cts_5,clock tree,8,,,77,,225.56 x 161.46,,,,,not run,not run,as cts_4 for registers over 30 ps only: 10 registers on clknet_4_2__leaf_core_clk_regs; within 59.0 ps at FF; not kept
cts_6,clock tree,8,,,77,,225.56 x 161.46,,,,,not run,not run,as cts_5 with a BUFx4 of their own from that net per net: 50 registers behind three buffers; within 105.6 ps at SS; not kept
handoff_1,hand-off views on a detailed route,8,,,77,,225.56 x 161.46,,,,,,,make handoff handoff-check clock-insertion with THREADS=4 on signoff_6's detailed-route database copied in as the final stage (before its ECO): 9 views; SDC check and its fault cases pass; read-back fails in shift mode on scan_in[15] (OpenSTA leaves most shift paths untimed); core_clk insertion 415.2/303.3/239.6 ps at SS/TT/FF; port registers within 26.7 ps
ci_13,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 1be23dd with THREADS=4 beside the release run signoff_6 (ECO route on 8 threads): .ci/run passed in 1370 s
signoff_6,release,8,102886,18507,77,15669,225.56 x 161.46,62.83,2.1,0.0,1.2,0,0,make signoff from a clean clone of f7e2ea9 (ECO attempt 3 along the guides by hand at f2078a0): SIGNOFF FAIL on the static VDD drop alone (2.0094% against 2%); setup +2.09 ps at SS and hold +1.16 ps at FF by the command; no slew or capacitance pin; Vt SLVT 1.7% RVT 72.2%; TT leakage 1306.65 -> 1127.84 uW; own scan_shift failed on a zero-delay race in its simulation (passes with 10 ps clock-to-output since the fix); other own scripts pass
ci_14,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 6c109bf (pending list emptied) with THREADS=4 beside the release run's sign-off checks: .ci/run passed in 1625 s
irprobe,IR probe on a final layout,8,102886,18507,77,15669,225.56 x 161.46,62.83,,,,,,signoff_6's final database with its M9 VDD strap at x=94.6 um and via stacks copied to x=88.0 um over the channel between code macros 0 and 1 (scripts/ir_probe.tcl step 1); signoff run --only ir: VDD 1.77% (12.4 mV) at the same cell against 2.01%; VSS 1.69%
irprobe2,IR probe on a final layout,8,102886,18507,77,15669,225.56 x 161.46,62.83,,,,,,as irprobe with the strap at x=89.0 um and the M5 VDD strap at x=85.05 um copied to x=83.2 and 89.2 um (step 2; the grid of a4e5068 in that channel): VDD 1.62% (11.3 mV) at codebook macro 1's pins; code channel 3.6 mV; VSS 1.69%
ci_15,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 4310a60 (grid change in the channels; two-attempt ECO; empty pending list) with THREADS=4 beside the release run signoff_7: .ci/run passed in 1685 s
signoff_7,release,8,102983,18507,77,15676,225.56 x 161.46,62.85,0.2,0.0,1.9,0,0,make signoff THREADS=8 from a clean clone of 4310a60 (channel straps on M9 and M5; two-attempt ECO); stopped by the ECO recipe's time-limit status and continued at d105ce5 (attempt 2 by hand; make flow final views; make signoff-checks): SIGNOFF PASS (28 groups); setup +0.24 ps at SS and hold +1.92 ps at FF by the command; IR VDD 1.61% VSS 1.69%; Vt SLVT 1.8% RVT 72.3%; TT leakage 1306.74 -> 1127.89 uW; the command's timing groups pass on 12_eco (pre_vt); every own script passes; signoff run --release on the same build: SIGNOFF PASS (29 groups)
handoff_2,hand-off views on the final layout,8,102983,18507,77,15676,225.56 x 161.46,62.85,,,,,,make handoff handoff-check clock-insertion THREADS=3 on signoff_7's final layout at d105ce5: 9 views; both SDCs pass their check; read-back passes in both modes at SS TT FF (Liberty up to 58.1 ps optimistic at the inputs); core_clk insertion 415.8/303.7/239.9 ps at SS/TT/FF; port registers within 27.4 ps
handoff_3,hand-off views on the final layout,8,102983,18507,77,15676,225.56 x 161.46,62.85,,,,,,make -j 6 views then make handoff handoff-check handoff-check-fails handoff-sdc-fails clock-insertion on signoff_7's final layout at aa361ed (first at 7cb6b9e with -j 3): a late and an early Liberty view of each mode at SS TT FF (derated flat delays; the top's driver off the port wires; reset arcs without latency; output tables on flat paths at each table load; reference arrivals folded in; 0.05 ps guard); read-back passes with the new bounds: every group 0.04 to 0.06 ps worse than flat in both modes at the three corners; at 20 fF on every output (func SS and FF) 0.04 to 0.08 ps worse; handoff-check-fails fails on a lost port and on release 1.0's own slow view (up to 275.0 ps optimistic); SDCs and clock insertion not rewritten (up to date)
signoff_8,release (ended in detailed route),8,,,77,,225.56 x 161.46,,,,,0,not run,make signoff THREADS=8 with an empty HOME from a clean clone of 8fa242d: synthesis to global route as signoff_7 (global route 2938 s; no overflow); the kernel's out-of-memory killer ended the detailed route 55 min in (34.2 GB resident) when ci_16 ran two 6.8 GB Yosys processes beside it; no verdict
ci_16,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 657e311 (late and early Liberty views; read-back bounds) with THREADS=4: .ci/run passed in 1872 s; started beside signoff_8's detailed route and took the memory it needed
ci_18,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at f54881b (views-unit first; late and early Liberty views) with THREADS=4: .ci/run passed in 1612 s
signoff_9,release,8,102983,18507,77,15676,225.56 x 161.46,62.85,0.2,0.0,1.9,0,0,make signoff THREADS=8 with an empty HOME from a clean clone of 62a9391 (release 1.1) uninterrupted 21:12 to 03:51 (6 h 39 min) exit 0: SIGNOFF PASS (28 groups) and every own script passes; ECO attempt 1 stopped at its 30-minute limit and attempt 2 routed along the guides (6675 s); final DEF and netlist byte-identical to signoff_7's and the sign-off report equal in every check; runs/signoff.csv unchanged by --record; signoff run --release not run
handoff_4,hand-off views on the release build,8,102983,18507,77,15676,225.56 x 161.46,62.85,,,,,,make handoff handoff-check handoff-check-fails handoff-sdc-fails clock-insertion THREADS=8 READBACK_JOBS=6 on signoff_9's build at 62a9391 after its checks: 12 Liberty views from make signoff byte-identical to handoff_3's; read-back passes with every group 0.04 to 0.06 ps worse than flat in both modes at SS TT FF (table line for line handoff_3's); handoff-check-fails fails on a lost port and on release 1.0's slow view (up to 275.02 ps optimistic); SDCs written again and checked; clock insertion 415.8/303.7/239.9 ps at SS/TT/FF and port registers within 27.4 ps (handoff_2's report line for line); exit 0 in 833 s
patch_1,functional ECO (development),8,103117,18507,77,15687,225.56 x 161.46,62.88,0.2,0.0,1.9,0,0,release 1.2's ECO stages one at a time in the working checkout on release 1.1's final database: 1 changed register (table_write_data[0]); 142 cells added and 8 removed; the route of the changed nets left 11 to 55 shorts against held wires with the new cells in the old cone's holes and was stopped; with blockages over crowded sites it ended clean in 4 passes; round 1 swapped 15 cells to a faster flavour (setup -2.55 to +0.24 ps) and round 2 found nothing; sign-off 28 groups passed and frozen failed on the 8 removed gates not yet listed under except
patch_2,release (functional ECO),8,103117,18507,77,15687,225.56 x 161.46,62.88,0.2,0.0,1.9,0,0,make eco-signoff THREADS=8 with an empty HOME from a clean clone of 7763b1e (clone moved to e7cc24e before its sign-off step; only a goal bound changed) uninterrupted 07:56 to 09:33 (5795 s) exit 0: SIGNOFF PASS (28 groups; frozen 142 added 8 removed 15 resized 0 moved 184 nets rerouted) and every own script passes; register comparison 1170 s finds only table_write_data[0]; route of 176 nets clean in 4 passes (284 s); round 1 15 flavour swaps (-2.55 to +0.24 ps) and round 2 nothing; LEF and SDCs byte-identical to release 1.1's; eco-handoff-check after it passed (555 s; every group 0.04 to 0.06 ps worse than flat); signoff run --release on its build SIGNOFF PASS (29 groups, 2338 s)
patch_3,functional ECO (repeat),8,103117,18507,77,15687,225.56 x 161.46,62.88,,,,,,make eco-rtl eco-synth eco-start build/eco1/final.odb THREADS=8 in a clean clone of 7763b1e with an empty HOME beside patch_2: 2198 s; final DEF netlist and database byte-identical to patch_2's (DEF sha256 68d792c7) and the DEF to patch_1's
ci_19,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at 7763b1e with THREADS=4 (release 1.1's and release 1.2's function checks side by side): .ci/run passed in 2030 s; a first start at 08:12 was stopped for memory, since its two mutant groups held 26 GB beside patch_1's sign-off and two ECO runs
refprobe_1,probe (port reference),8,,,,,,,,,,,,scripts/reference_register.tcl on signoff_9 (release 1.1) and patch_2 (release 1.2) final layouts in both modes at SS TT FF plus release 1.2 with release 1.1's reference register; scripts/spef_clock_caps.py and scripts/changed_neighbours.py: the core_clk port groups move up to 1.16 ps because the register nearest the mean clock arrival changed at SS and FF (36 clock nets gained coupling; mean moved 1 to 22 fs); with the old reference the slacks equal release 1.1's within 0.01 ps; scan_in_ring -0.42 ps from new wires beside its last net
patch_4,release (functional ECO; one commit),8,103117,18507,77,15687,225.56 x 161.46,62.88,0.2,0.0,1.9,0,0,clean clone of e7cc24e with an empty HOME; uninterrupted: make eco-signoff THREADS=8 10:48 to 12:28 (6008 s) exit 0 with SIGNOFF PASS (28 groups; frozen 142 added 8 removed 15 resized 0 moved 184 nets rerouted) and every own script passing; signoff run --release SIGNOFF PASS (29 groups; 2345 s); make eco-handoff-check PASS (568 s; every group 0.04 to 0.06 ps worse than flat); final DEF netlist database LEF and views equal to patch_2's byte for byte; then handoff-check-fails handoff-sdc-fails and clock-insertion on its build passed (clock insertion table equal to release 1.1's)
ci_20,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at eb3b8d6 with THREADS=4 (release 1.1's and release 1.2's function checks side by side): .ci/run passed in 1921 s
handoff_5,hand-off read-back at 20 fF,8,,,,,,,,,,,,make eco-handoff-check-load THREADS=4 READBACK_JOBS=3 on patch_4's build (release 1.2) and scripts/handoff/readback.sh with READBACK_LOAD=20 on signoff_9's build (release 1.1) at ed043cc: both PASS with every group in both modes at SS TT FF 0.03 to 0.08 ps worse than flat; release 1.1's figures equal handoff_3's hand probe; handoff-check-fails passed with the new bad-load and load-mismatch cases
ci_21,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at d4d144f with THREADS=4 (release 1.1's and release 1.2's function checks side by side): .ci/run passed in 1827 s
rtl_function_1,function checks (release 1.3 RTL),8,,,,,,,,,,,,signoff run --only lock design bench coverage mutants -j 4 on rtl/ with the half-to-even rounding at 0a9e21f: every group PASS (bench 16 of 16 at 512 cycles a head; lines 668 of 668 and branches 261 of 261; mutants 29 of 30 and 20 of 20); scripts/rounding_mutants/run.sh on rtl/: 7 of 7 caught
eco_resize_1,ECO round case (forced resize),8,,,,,225.56 x 161.46,,,,,,0,make eco-resize-case on release 1.2's first routed database (patch_4 e2_route) at 7b74965 THREADS=3 (run twice; second with a resized cell's own sites open): BUFx2 to BUFx4 forced; 8 cells added 21 resized 3 moved; 97 nets listed including both of the cell's; routed clean in 5 passes (338 39 9 3 3 0) in 786 s at 12.0 GB; held-net check of 102734 nets clean; the check failed on the net withheld with its old wire (held net eco1_net_65729 is open)
older_releases_1,start check of release 1.2 (clean clone of e7cc24e),8,,,,,,,,,,,,the README's commands up to the start check as a new user: make eco-start stopped on release 1.2's own final database as start (three hashes FAILED; is not release 1.1's final database) and linked release 1.1's; found that a passed start is not checked again when its files change behind the same path
ci_22,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at d6ae2bd with THREADS=4 (the one design's function checks; release 1.2's second set gone): .ci/run passed in 1069 s
eco_attempts_1,ECO route case (second attempt),8,,,,,225.56 x 161.46,,,,,,0,release 1.2's patch made again without placement blockages (e7cc24e clone; congestion limit raised in the clone only) routed by flow/eco_route.sh of d6ae2bd at four threads: attempt 1 ended at pass 20 with 19 violations (12 M2 shorts against held nets); the 10 held signal nets its markers name were listed; attempt 2 routed 186 nets clean in 4 passes (231 62 50 0; 138 s); check passed; wire compare against release 1.1 PASS (44 rerouted 8 removed 142 added no clock net); an earlier try with 64 passes was stopped by hand in pass 50 after 65 minutes with 29 violations
ci_23,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at cff2a6f with THREADS=4 beside run dev13_1's views: .ci/run passed in 1584 s
dev13_1,sign-off checks (development build of release 1.3),8,102577,18507,,15748,225.56 x 161.46,63.05,2.3,0.0,2.6,0,0,copy of the working tree outside the checkout made in pieces (RTL 0a9e21f; stages to detailed route as cff2a6f; ECO scripts as cff2a6f after four stopped starts): detailed route 4425 s 35.9 GB (setup -20.09 hold -11.70 ps extracted); ECO three rounds 1165 s (31 added 9 resized 1 moved 89 nets routed clean first attempt; no clock net; setup +1.96 hold +2.54 ps); Vt recovery SLVT 1.7% RVT 72.7% TT leakage 1307.97 to 1126.65 uW; SIGNOFF PASS 27 groups (lock N/A); own scripts PASS but clock_insertion FAIL (u_stream_loader/in_data[99] +32.2 ps SS; 32.6 ps already at the detailed route); handoff-check PASS (0.04 to 0.06 ps worse); LEF equal to release 1.2's
dev13_1_repeat,final database (repeat of the ECO),8,102577,18507,,15748,225.56 x 161.46,63.05,2.3,0.0,2.6,0,0,make final THREADS=8 from a copy of dev13_1's detailed route and extraction in another copy of the tree: ECO 1273 s with the same round record; 12_eco.odb 13_vt.odb final.odb final.def and final.v equal to dev13_1's byte for byte
ci_24,legal placement (make ci),8,,,77,,225.56 x 161.46,,,,,not run,not run,clean clone with an empty HOME at d1a63c8 with THREADS=4 beside a clock-tree experiment's global and detailed route: .ci/run passed in 1374 s
rtl_repairs_1,bench (three repair tests),8,,,,,,,,,,,,tests rounding_half_up query_half_rate load_run in the last bench run (sign-off takes at most 12 runs): each fails on the RTL before 9db604d and passes on the repaired RTL at 8 and 16 MAC lanes; whole bench 16 of 16 at 8 and 16 lanes on the repaired RTL and 0 of 12 runs on the old; rounding mutants 7 of 7 caught; idle-load pairs (faeb726) take the survivor staged_write = in_load
signoff_10,layout (release 1.3 repaired RTL),8,103059,18506,,15736,225.56 x 161.46,63.02,2.1,0.0,2.5,0,0,clean clone with an empty HOME: make flow final and views at 9db604d 02:09 to 05:36 (12418 s; detailed route 6394 s 35.3 GB; ECO one round 792 s: 4 added 1 resized 1 moved 13 nets clean; Vt SLVT 1.7% RVT 66.5% TT leakage 1307.64 to 1133.17 uW); make signoff-checks at fa15431: SIGNOFF PASS 27 groups (lock N/A in the clone); own scripts PASS but floorplan FAIL on starting utilization 56.175% (over 56.00%); clock insertion 19.9 to 20.7 ps PASS
ci_25,legal placement (make ci),8,,,,,225.56 x 161.46,56.18,,,,not run,not run,clean clone with an empty HOME at faeb726 with THREADS=4 beside run signoff_10's sign-off checks: .ci/run passed in 2530 s; bench 16 of 16; lines 663 of 663; branches 258 of 258; mutants 29 of 30 and 20 of 20; floorplan utilization 56.175% a listed miss
ci_26,legal placement (make ci),8,,,,,225.56 x 161.46,56.18,,,,not run,not run,clean clone with an empty HOME at 8c76526 (bench loops folded into tasks) with THREADS=4: .ci/run passed in 2653 s; bench 16 of 16; lines 663 of 663; branches 258 of 258; mutants 29 of 30 and 20 of 20; scripts/lanes/run.sh at 16 lanes PASS in the working tree
handoff_6,hand-off views of signoff_10's layout made again,8,,,,,,,,,,,,views of signoff_10's final layout made again in its clone with flow/derate_sdf.py giving every arc between the same two pins of a cell the group's worst value: at 14a1b91 make -j 6 final views 821 s (no stage rebuilt) then make handoff handoff-check PASS (every group in both modes at SS TT FF 0.04 to 0.06 ps worse than flat; signoff_10's first views had query_in setup 0.27 ps SS and 0.58 ps TT optimistic) and make handoff-check-load PASS (20 fF; 0.01 to 0.13 ps worse) and handoff-check-fails handoff-sdc-fails PASS; repeated at a49b95c with THREADS=4: the 12 views byte for byte the same and both tables the same
ci_27,legal placement (make ci),8,,,,,225.56 x 161.46,56.18,,,,not run,not run,clean clone with an empty HOME at a49b95c with THREADS=4 beside run handoff_6's repeat: .ci/run passed in 2232 s; views-unit PASS with the conditional-arc cases; bench 16 of 16; lines 663 of 663; branches 258 of 258; mutants 29 of 30 and 20 of 20; floorplan utilization 56.175% a listed miss
