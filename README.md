# Despina-FCE

Despina-FCE is the fading channel emulator core of a wireless test instrument, on ASAP7 at
1,228.8 MHz. It emulates a 2x4 MIMO channel as eight links, one for each pair of transmit stream
and receive port. Each link is a tapped delay line of eight taps whose coefficients are Rayleigh
fading processes with a programmable Doppler spectrum, made by an overlap-save shaper with one
radix-2 butterfly and interpolated by a 64-phase polyphase filter. Each link is the hardened
partition `fce_link`, placed eight times in the top level `despina_fce`, which fans the two
transmit streams out, sums two links per receive port with a 12-bit gain and saturation, and
decodes configuration packets on its own 250 MHz clock.

![fce_link routed](runs/fce_link_routed.png)

One routed partition (run r32, 156 x 201 um, ECO stage): the 256x64 SRAM columns on the west and
east edges, the four 128x64 macros at the north, signal wiring on M2 to M5.

![despina_fce routed](runs/despina_fce_routed.png)

The routed top (run r33, 830 x 417 um, final stage): eight partitions, the spine between the rows
with its M6 wiring, the corner region and the notch.

## Targets and results

The design is **not signed off**: no single `make signoff` run has yet given SIGNOFF PASS at
every level. The partition gives **SIGNOFF PASS** (r35, setup +2.9 ps, hold +7.8 ps), and so does
its revision B0 (setup +1.5 ps, hold +7.1 ps). The top's stages up to its final stage equal r33's
(setup -49.5 ps, hold -26.6 ps, one router spacing at `rx3_data[16]`, spares 3.13%). In run r36
its ECO stage closed A0 with no new cell: clock buffers and data cells took other threshold
flavours, and the pin of `rx3_data[16]` moved 36 nm with its wire. Sign-off of that database
passed every check, 28 in one run and DRC in a run of its own (the deck on the 706 of the die's
3,528 windows that sign-off draws), with setup +5.0 ps,
hold +0.46 ps and the worst port register 30.5 ps from the mean against 40.7 ps. Flat timing,
scan flush and layout checks pass on it, and its hand-off constraints name sign-off's reference
registers. The
top's B0 gates were written again so that they find every A0 net by a rule, and the B0 top was
built on r36's A0 with 30 spare cells. Its sign-off without DRC failed only the two goals that
count cells by name, since the four hold flops are spares renamed to the hold register's names
(a 'tool:' row in signoff/pending; the layer XOR below M1 shows every cell in place), with setup
+5.0 ps and hold +0.46 ps, and its DRC passed in a run of its own. Its scan flush fails on those
four flops, which no chain reaches.
There is no release 1.0. RTL is frozen (see the specification, *Outline at RTL freeze*); since then
the shaper's frame queue was rewritten for the reason given in run r17, each partition's reset
register at the top was kept apart for the reason given in r26, and the status read's start waits
for the crossing reset (r32). Each open item stands in signoff/pending with its figure. Figures rest
on the kit's typical-only SRAM models, used at every corner with 10% derates, so SRAM timing, power
and IR drop are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clock | 813.8 ps (1,228.8 MHz) | every run at 813.8 ps | all runs | met |
| sample interval | 5 cycles | 5 | bench `workload`, b3a36c8 | met |
| transmit-to-receive latency | at most 26 cycles, stated exactly | 24 | bench `workload`, `slot_phase`, b3a36c8 | met |
| shaper frame | about 2,400 cycles | 2,172 | bench `workload` (status word 2), b3a36c8 | met |
| placed setup slack | within 5% of the period (-41 ps) | fce_link +22.1 ps, top +32.6 ps | r28 (r21 the same) | met |
| timing, fce_link | setup and hold not negative, SS and FF | setup +2.9 ps (SS), hold +7.8 ps; B0 setup +1.5 ps, hold +7.1 ps (the first B0 stage of r32 failed hold at FF by 13.3 ps) | sign-off of r32 (8430288, B0 81f682a) | met |
| timing, despina_fce | setup and hold not negative, SS and FF | setup +5.0 ps (SS), hold +0.46 ps (FF), +5.9 ps (TT), +4.4 ps (SS) in both modes; B0 setup +5.0 ps, hold +0.46 ps | sign-off of r36's ECO stage (1ba64ae) and B0 (9b70ff9) | met |
| flat timing, both levels | setup and hold not negative, every mode at SS and FF | passes in both modes at SS and FF: setup +5.0 ps and hold +8.3 ps at SS, hold +0.5 ps at FF, in A0 and in B0 | `scripts/flat_timing.tcl` on the sign-off runs' netlists and extractions, r36 (1ba64ae, B0 9b70ff9) | met |
| router violations | 0 | fce_link 0, its B0 0; top 1 after its final stage's 30 iterations (`rx3_data[16]` against a VDD via stack), 0 after the ECO stage moves that pin with its wire | r28, r36 | met |
| DRC, LVS, equivalence, gate-level simulation | clean | both revisions of the partition clean (r28, r31, r35); the top's A0 clean in all four, DRC with the deck on 706 of 3,528 windows (r36); the top's B0 clean in all four, DRC on the same windows (r36) | sign-off of r35 (partition) and r36 (top, 1ba64ae, B0 9b70ff9) | met |
| slew | Liberty limits | none over at either level; top 314.6 ps at `_23846_/B` against 320 ps | sign-off of r32 (partition) and r36 (top) | met |
| clock slew | 60 ps at TT | none over at either level (fce_link 46.3 ps, top 54.1 ps) | sign-off of r32 and r36 | met |
| port registers' clock | within 5% of the period (40.7 ps) of the mean arrival, every corner | fce_link 15.2 ps at worst (FF); top 30.5 ps (SS), 24.9 ps (TT), 29.7 ps (FF) | sign-off of r32 and r36 | met |
| IR drop, fce_link | 1.0% inside a partition | passes at 72.8 mW | sign-off of r32 | met |
| IR drop, despina_fce | 2.0% at the top | 1.21% at 593.4 mW, the partitions' power included | sign-off of r36 | met |
| insertion and skew | reported | fce_link 271.9 to 338.5 ps (mean 298.0 ps), skew 66.5 ps at SS (r32); top registers 842.9 to 1,117.8 ps (mean 883.7 ps), partition flops 880.5 to 913.8 ps at SS (r31) | `scripts/clock_report.tcl` | reported |
| cells per partition | 29,000 estimated; 58,000 planned in the limits | 58,248 synthesized | r21 | within 1.5 x planned |
| partition utilization | 53% within one point, routed | 53.74% | `scripts/check_layout.tcl`, r32 | met |
| cell area growth, synthesis to routing | 15 to 25% (review R10) | +21% (7,546 to 9,147 um2) | r21 | as expected |
| SLVT share | at most 28% of cells | 8.84% (fce_link, r32), 16.32% (top, r36) | `scripts/check_layout.tcl` | met |
| routing layers | M1 to M5 in the partition, M1 to M7 at the top | highest M5 and M7, nothing in the notch | r28 | met |
| spare cells | at least 3% of cell area (at most 3.5%), every point within 25 um, spare flops within 25 um | fce_link 3.06%, 22.5 um, 23.6 um (r32, A0 and B0); top 3.13%, 22.3 um, 23.0 um (`clk_core`) and 22.6 um (`clk_cfg`) (r36) | `scripts/check_layout.tcl` | met |
| channels | at most 12 um | 11.664 um | r28 | met |
| scan | every chain shifts | fce_link 8 chains of 964 or 965 flops (r32, A0 and B0); top 16 chains of 4,007 or 4,008 flops and one of 466 (r36, A0 and B0); the B0 top's 4 hold flops, spare flops renamed, are on no chain (r36) | `scripts/scan_flush.py` | met in A0, B0 top open |
| CI time | about 20 minutes | 1,131 s on a quiet machine (46a43b9, r32); 1,266 s beside the top's ECO stage (ffaed0a, r34); 2,838 s beside the top's detailed route and the partition's B0 stage, 17 steps passed (5b4c44f, r35) | `.ci/run` from a clean clone with an empty HOME | met on a quiet machine |
| coverage | 90% of lines and branches | passes at both levels | signoff `coverage`, r28 | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | passes at both levels | signoff `mutants`, r28 | met, in CI |
| static IR of the top's grid, layer by layer | derived in the specification | 7.6 mV worst (1.3 M5, 1.9 V5, 3.6 M6, 0.7 V6) | r16 | estimate |

## What is closed and what is open

Closed: the specification, interface, integration notes and review tables (doc/), the bit-exact
reference model with its revision B0 option, the frozen RTL of both levels, the self-checking
bench (the top bench's runs and the partition's own runs, all passing), constraints of both modes,
the flow from synthesis to GDS with an ECO stage and the hand-off views (`make handoff`), and the
project's own checks: scan flush, four-state simulation, reset paths, clock report, layout targets,
flat timing and the layer XOR below M1, each seen to fail on its bad input in tests/cases. The
partition passes its full sign-off run (SIGNOFF PASS in r32, recorded in runs/signoff.csv) and its
layout targets and scan flush; its ECO stage met setup with three threshold swaps that change no
wire. The top's A0 of r36 passes every sign-off check in two runs (DRC alone in the second), with
flat timing, layout targets, scan flush and hand-off constraints that name sign-off's reference
registers; its ECO stage closes it with threshold flavours and one pin moved with its wire. CI passes, in 19 minutes on a quiet machine (r32) and in 47 beside the top's detailed route (r35). Revision B0's RTL and bench patches, its runs and its sign-off configurations pass
lock, design and bench (eco/, `make b0-function`).
The hand-off constraints of both levels and both revisions name the port budgets' reference
register that each sign-off run chose, in both modes and at every corner (the partition's A0 in
r32, the rest in r36).
Review case C5 is closed as no fault: port budgets count from the mean clock arrival.

Open:

- The top's ECO pass of new cells and wires has not routed clean since r29. It routes its changed
  nets in windows with every other net held as special wiring, and the check of the spliced wiring
  finds shorts, corner spacings and end-of-line keep-outs to nets of the window (in r36 207, 168 and
  146 in three rounds, for one delay cell and its 2 nets). r36's A0 needs no pass, since the
  flavours and the pin move close it, but the stage still runs one for its hold endpoint at
  +0.46 ps, under its trigger of 1 ps, and drops it after about 40 minutes (r36_top_flavour_closure.rst).
- `make signoff` also runs the four-state simulation, scan flush, layout checks and flat timing on
  revision B0; a whole run from a clean clone has not been timed against the six-hour aim. In r35
  the partition was built to its views in 116 minutes (detailed route 76), and the top from its
  floorplan to its final stage in 147 (global route 12, detailed route 110), beside the
  partition's sign-off, its B0 stage and CI. In r36 the top's ECO stage took 55 minutes, 40 of
  them in the pass that it drops, the top's B0 stage 43 minutes, and the sign-off runs of the
  top's A0 about 50 minutes without DRC and 139 minutes for DRC alone on 10 jobs.
- The global router's parasitics of the eastern clock trunk read about twice the extraction's
  capacitance (65.2 fF against 41.0 fF on `clktrunk_east_3_net`, 159 ps against 38 ps), so the
  repairs on the global routes see the strip's registers late and put hold buffers on paths that
  the extraction finds short of setup (an HB4xp67 of 112 ps into `u_summer3.result[4]`). The ECO
  stage's balance by flavour on the extraction recovers it (r30); the cause in the global routes
  is not found.
- The partitions' input pins carry no slew limit in their timing views, so neither the repair nor
  sign-off judges them; the top's repair now splits the write bus's long nets (r30), and flat
  timing passes setup across the boundary, but the views should still carry the library's limit
  on those pins, since the constraints cannot (`set_max_transition` takes no pins, STA-0100).
- The top's ECO stage routes only small changes: in r30 one net in a window of 31 um. A window
  that holds a partition pin holds the whole partition, and such windows did not converge in r29
  (111 nets), r32 (51) and r33 (24); on r32's final database one of 71 nets stopped the router
  with signal 11 while it read the design. Until r34 the window check's report lost its violation
  lines, so the stage counted none where the check had found some (r34_top_eco.rst). The cause of the missing access points that stopped a
  route of the whole top (DRT-1231, r24 and r28) is not found.
- Mutants that survive the benches: at the top, 15 (equivalent, proved with Yosys's equivalence
  commands), 18 (equivalent while both clocks run at their stated frequencies, compared in 20,000
  random reset pulses) and 29 (changes only fading samples 64 to 127 of a frame, which the top
  bench does not reach; the partition bench and the shaper's unit bench fail on it). In the
  partition (r17's draw on the rewritten frame queue), 12, 23 and 92 change only frame 1 and
  later, and the partition bench's run `held_frames`, which reaches frame 1 of every tap, now
  fails on all three. 104 (the engine's tap on an abort), 106 (the coefficient word loaded in
  invalid steps), 97 (frame queue entry 5 written only in reset) and 21 (lane 1's first valid
  stage held high) are proved equivalent by `scripts/prove_mutants.sh`, 97 under the enable and
  request-order rules and 21 under slot strobes at least five cycles apart with `scan_en` low.
  4 (the shaper's read strobes in the cycle after a disable) gives the strobes of one more step in
  that cycle, and is proved equivalent in 32 to 55 s. A flag beside each register, memory output and
  pending spectrum commit that this step can reach marks where the changed shaper may differ, and an
  invariant confines the flags to the disabled period and to the first frame of the next enable,
  before each register is loaded again, and the flag of a history word to the time before its tap's
  first frame rewrites it. The rules are the enable rule, an enable that changes only at slot
  starts, spectrum writes at least 8 cycles apart and at least 3 cycles from a change of the enable,
  and no memory sweep while the link is enabled, which a second proof shows for the whole partition
  (588 to 773 s). The write spacing is needed, because a spectrum write that reaches the shaper in
  the first disabled cycle, followed by a core reset in the next, is committed by the RTL and
  dropped by the changed shaper. A bad input that also calls the noise source in the last steps of
  pass 0 fails under the same property, and one whose enable does not wait for the sweep fails the
  second proof. 107 (queue entry 0 loaded in every cycle) is proved equivalent in 26 to 34 s under
  the enable rule, requests at least 2,560 cycles apart and a first request more than 20,480 cycles
  after the start. Its property compares entry 0 only where `begin_frame` reads it, together with an
  invariant that ties the cycles counted since the start or the last request to the shaper's
  remaining work (2,176 cycles a frame), so every request finds the shaper idle. The register
  correspondence accepts both invariants only with a higher SAT conflict limit than ABC's default. A
  bad input whose entry the start does not set fails under the same property in the first frame.
- A reset taken while `clk_core` is stopped, at power-up or later, leaves the crossings undefined
  until a reset taken with both clocks running, and words sent meanwhile may be lost. Both clocks
  must run from the fall of either reset pin until `cfg_in_ready` is high again (the interface
  description, *Resets*).
- Revision B0: the partition's B0 stage on r32's A0 failed sign-off hold at FF by 13.3 ps
  (`u_lane0.write_enable` to the delay-line macros' `we_in`) while a gate read the flop's own
  output ahead of its two hold buffers; each gate now reads the net that its loads read, and the
  partition's B0 gives SIGNOFF PASS (setup +1.5 ps, hold +7.1 ps). The top's B0 gates find every
  A0 net by a rule (doc/eco.rst), and on r36's A0 they took 30 spare cells and routed clean in three
  rounds. Sign-off of the B0 top (r36, every check but DRC) passed equivalence to the B0 RTL,
  gate-level simulation with the queued read after a core reset, timing and routing, and failed
  the goals `cells_added` and `cells_removed` (4 each), which count cells by name: the four hold
  flops are spare flops renamed to the hold register's names, which have no reset, so that
  equivalence can pair them. The layer XOR below M1 passes, so no cell was added, moved or
  resized. The B0 top's scan flush fails on the same four flops, since no chain reaches the 8
  spare flops that the change uses. Flat timing of the B0 top passes as A0's does, and its DRC passes in a run
  of its own (123 minutes on 9 jobs). Release 1.0 waits for a clean `make signoff` that passes.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). `make fce_link-gds` and `make despina_fce-gds`
run each level from synthesis to GDS through the stages synth, floorplan, tapcell, pdn, scan, spares,
place, repair, detail, cts, groute, route, final and eco; `make fce_link-abstract` writes the
partition's LEF and timing views for the top, one corner a session, from its ECO database;
`make fce_link-abstract ABSTRACT_SOURCE=cts` writes them from its clock tree stage, so that the top
can be placed while the partition is routed. `fce_link_LAST_STAGE=final` takes the partition's GDS,
views, own checks and sign-off run from its final stage instead, and `despina_fce_LAST_STAGE=final`
does the same for the top, whose sign-off run then takes `-D stage=final` (as in r28). `make handoff` writes each
level's hand-off views (GDS, LEF, timing views at SS, TT and FF, netlist, extraction per corner,
constraints by mode and corner) into build/handoff/a0, and those of revision B0 into build/handoff/b0
(`make handoff-b0` alone). `make b0-rtl` patches copies of the RTL and the top
bench with revision B0's changes, and `make b0-function`, `make b0-on-a0` and `make b0-cases` run
its sign-off function checks, its runs on A0 (which must fail) and its bad inputs. The file
eco/despina_fce_b0_gates_r31.tcl keeps the top's B0 gate list as last written for the A0 top of
commit 1ce8f9a (r31), which took the answer strobe's inverse at the input of an INVx1. It runs only
on that layout, with that commit's flow in place of flow/despina_fce/eco_b0.tcl, and neither the
build nor CI uses it.
`make signoff` builds both revisions of both levels, runs `signoff` on each of the four
configurations and the project's own checks (scan flush, four-state simulation, layout targets
and flat timing on the sign-off runs' netlists and extractions, each on both revisions, and the
reset paths, clock report and layer XOR), running side by side what does not depend on each other; `make signoff RELEASE=1` runs the
four configurations against the release bars. It takes hours and runs outside CI, and each step's
time goes to build/signoff_logs/times. Each stage keys on the content of its inputs, so
a stage runs again only when they change. Results go to build/, which is best made a link to a
folder outside the checkout.

The project needs these tools on the machine: the `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the ASAP7 platform files of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, which the flow reads in place.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/tables/ holds ROMs generated by model/gen_rtl_tables.py |
| sim/ | the project's simulation models of the two SRAM macros and of the clock-gate cell |
| model/ | the reference model, its self-checks and the scenario and vector generators |
| tb/ | the top-level bench, the partition bench, their generated vectors, and unit benches of the shaper and the link |
| tests/cases/ | test inputs written by the project: scenarios, and the bad inputs on which each own check must fail |
| constraints/ | SDC by level and mode |
| flow/ | the flow, one Tcl script per stage, and the settings of each level |
| scripts/ | the project's own checks and the CI driver |
| signoff/, designs/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, integration notes, B0 gate lists |
| runs/ | the table of runs and a record of each run that decided something |
