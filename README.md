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

One routed partition (run r21, 156 x 201 um, ECO stage): the 256x64 SRAM columns on the west and
east edges, the four 128x64 macros at the north, signal wiring on M2 to M5.

![despina_fce routed](runs/despina_fce_routed.png)

The routed top (run r14, 830 x 417 um, ECO stage): eight partitions, the spine between the rows
with its M6 wiring, the corner region and the notch.

## Targets and results

The design is **not signed off**. RTL is frozen (see the specification, *Outline at RTL freeze*);
the shaper's frame queue was rewritten since, for the reason given in run r17. The partition was
built again from a clean checkout in r21, from synthesis to GDS, and through a full `signoff run`,
which ended **SIGNOFF PASS** (commit 7862e37, flow of 15a56b7). Its revision B0, built from
spare cells by the metal-only ECO, gave **SIGNOFF PASS** with its figures recorded (r25). The top was routed on that partition in r24,
with a designed clock trunk, spare flops on chains of their own and port budgets counted from the
routes, and its ECO stage trimmed the column branches' delay chains on the extraction. Sign-off
judged that ECO database in r26 with every check but the DRC deck and the function checks: setup,
hold, port skew, routing rules, LVS and the partition's LEF pass, and slew (31 pins) and clock slew
(16 pins at TT) miss. Flat timing fails by 69.7 ps on the reset of three partitions, whose eight
registers synthesis merged into one. Each miss stands in signoff/pending with its
figure. Figures rest on the kit's typical-only SRAM models, used at every corner with 10% derates,
so SRAM timing, power and IR drop are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clock | 813.8 ps (1,228.8 MHz) | every run at 813.8 ps | all runs | met |
| sample interval | 5 cycles | 5 | bench `workload`, b3a36c8 | met |
| transmit-to-receive latency | at most 26 cycles, stated exactly | 24 | bench `workload`, `slot_phase`, b3a36c8 | met |
| shaper frame | about 2,400 cycles | 2,172 | bench `workload` (status word 2), b3a36c8 | met |
| placed setup slack | within 5% of the period (-41 ps) | fce_link +22.1 ps, top +9.7 ps | r21, r22 | met |
| timing, fce_link | setup and hold not negative, SS and FF | setup +8.1 ps (SS), hold +9.3 ps | sign-off of r21, 7862e37 | met |
| timing, despina_fce | setup and hold not negative, SS and FF | setup +0.95 ps (SS), hold +15.2 ps (FF), both modes, after the ECO's chain trims (r24's final extraction read -100.4 ps and -15.2 ps before them) | sign-off r26 of r24's ECO, 1bbbce1 | met |
| flat timing, both levels | setup and hold not negative, every mode at SS and FF | func SS setup -69.7 ps on 3 endpoints (the merged reset register `link_rst_n[0]` to lane 1's reset register in `u_link1`, `u_link0`, `u_link7`); hold +18.3 ps (SS), +20.1 ps (FF); shift passes | `scripts/flat_timing.tcl` on r26's sign-off extraction of the top and r21's partition | **miss** |
| router violations | 0 | fce_link 0, its B0 0; top 4 after 30 iterations, and 84 after the ECO's route of the whole top, which sign-off's own rule check does not find (0 violations, 0 shorts) | r21, r25, r24, r26 | met at the partition |
| DRC, LVS, equivalence, gate-level simulation | clean | clean at both levels in r21 and r14; the top routed in r24 passes LVS and equivalence (r26), and the DRC deck has not judged it | r21, r14, r26 | met at the partition |
| slew | Liberty limits | fce_link none over; top 31 pins at SS up to 472 ps and 7 at FF up to 321.7 ps, against 320 ps | r21, r26 | met at the partition |
| clock slew | 60 ps at TT | fce_link 46.3 ps, none over; top 62.6 ps on 16 of 2,983 pins, behind two leaf buffers of 20 registers | r21, r26 | met at the partition, **miss** at the top |
| port registers' clock | within 5% of the period (40.7 ps) of the mean arrival, every corner | fce_link 15.2 ps at worst (FF); top 28.3 ps (SS), 22.6 ps (TT), 24.5 ps (FF) | r21, r26 | met |
| IR drop, fce_link | 1.0% inside a partition | 0.37% at 72.8 mW | r21 | met |
| IR drop, despina_fce | 2.0% at the top | 1.20% on the new grid with r14's cells and power; r26's run on the routed top read 0.54% but counted none of the partitions' power | r16, r26 | estimate, not yet read with the partitions' power on a routed top |
| insertion and skew | reported | fce_link 265.4 to 307.6 ps (mean 286.6 ps), skew 42.2 ps at SS; top registers 852.0 to 1,122.6 ps (mean 886.0 ps), partition registers 871.7 to 971.3 ps at SS after the ECO's trims | `scripts/clock_report.tcl`, r21, r24 (ECO) | reported |
| cells per partition | 29,000 estimated; 58,000 planned in the limits | 58,248 synthesized | r21 | within 1.5 x planned |
| partition utilization | 53% within one point, routed | 53.78% | `scripts/check_layout.tcl`, r21 | met |
| cell area growth, synthesis to routing | 15 to 25% (review R10) | +21% (7,546 to 9,147 um2) | r21 | as expected |
| SLVT share | at most 28% of cells | 8.85% (fce_link), 14.59% (top) | r21, r24 (ECO) | met |
| routing layers | M1 to M5 in the partition, M1 to M7 at the top | highest M5 and M7, nothing in the notch | r17, r24 (ECO) | met |
| spare cells | 3% of cell area (within 0.5), every point within 25 um, spare flops within 25 um | fce_link 2.72%, 22.4 um, 23.5 um; top 2.74%, 22.3 um, 23.2 um (`clk_core`) and 20.6 um (`clk_cfg`) | r21, r24 (ECO) | met |
| channels | at most 12 um | 11.664 um | r24 (ECO) | met |
| scan | every chain shifts | fce_link 8 chains of 964 or 965 flops; top 16 chains of 4,007 or 4,008 flops and one of 465, all pass | `scripts/scan_flush.py`, r21, r26 | met |
| CI time | about 20 minutes | 918 s (15.3 min) from a clean clone, beside the top's detailed route on 8 threads; the top's function checks (916 s) set it | `.ci/run`, r28 | met |
| coverage | 90% of lines and branches | fce_link passes (r21), 99.3% / 98.9% (top) | signoff `coverage`, r21, r14 | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | fce_link passes in r21's sign-off; top 27 of 30 | signoff `mutants`, r21, r14 | met, in CI |
| static IR of the top's grid, layer by layer | derived in the specification | 7.6 mV worst (1.3 M5, 1.9 V5, 3.6 M6, 0.7 V6) | r16 | estimate |

## What is closed and what is open

Closed: the specification, interface, integration notes and review tables (doc/), the bit-exact
reference model with its revision B0 option, the frozen RTL of both levels, the self-checking
bench (the top bench's runs and the partition's own runs, all passing), constraints of both modes,
the flow from synthesis to GDS with an ECO stage and the hand-off views (`make handoff`), and the
project's own checks: scan flush, four-state simulation, reset paths, clock report, layout targets,
flat timing and the layer XOR below M1, each seen to fail on its bad input in tests/cases. The
partition of r21 passes its full sign-off run (SIGNOFF PASS, recorded in runs/signoff.csv) and its
layout targets and scan flush; its ECO stage met setup with five threshold swaps that change no
wire. Revision B0's RTL and bench patches, its
runs and its sign-off configurations pass lock, design and bench (eco/, `make b0-function`).
Review case C5 is closed as no fault: port budgets count from the mean clock arrival.

Open:

- The top routed in r24 passes sign-off's timing, port skew, routing rules and LVS after its ECO
  (r26), but 31 pins miss the slew limit at SS, on long nets of the spine and the strip around the
  notch's corner, and 16 register clock pins miss the clock slew limit at TT behind two leaf
  buffers. The cause of the slew misses is the estimate at global route: M6 extracts about 38%
  more capacitance per um than the platform's figure, so the repair there passed nets that the
  extraction puts over. Resizing 76 drivers and clock leaves in the ECO stage met the limit on
  all but one pin, but the route of the whole top around the moved cells stood at 675 violations
  (r27), so that stage went back to r24's; slew is to be repaired at global route, on estimates
  that match the extraction, in the top's next build.
- Flat timing fails by 69.7 ps at SS on the reset of three partitions (r26): synthesis merged the
  eight `link_rst_n` registers into one, which drives all eight partitions' reset pins over nets of
  175 to 219 um. Each must keep a register of its own beside its partition, which needs the top
  to be built again from synthesis.
- The DRC deck has not judged the top since r14; a run on r24's ECO GDS was stopped after 35 of its
  706 windows, for lack of cores beside the ECO's route.
- The IR check of r26 counted none of the partitions' power, because the run wrote its results
  outside build/signoff, where the tool looks for a block's own run. The top's configuration now
  names the partition's report.
- The ECO stage of the top routes the whole top again (up to 30 iterations), which moves nets that
  it did not change and left 84 router violations in r24. Routing only the changed nets with every
  other net held, as revision B0 does, left 873 to 4,409 violations at the top (r27).
- The top's hold repair after the tree adds about 2,000 buffers on its back-to-back scan hops, which
  read +17 to +19 ps of hold against the 22 ps margin.
- The top's ECO route stopped once on DRT-1231 at `column_wr_addr[1]/SE` (r24), a scan enable net
  that the ECO did not touch, and ran again with that net's wires destroyed; the cause of the
  missing access point is not found yet.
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
- A reset that ends while `clk_core` is stopped leaves both sides of the crossings in reset until
  the next reset with both clocks running (the interface description, *Resets*).
- Revision B0 of the partition runs through make and gave SIGNOFF PASS in r25, after two fixes: its patch keeps `slot_start` as a register of its own, as the RTL has it,
  since synthesis had merged it into a different one of two equal registers than A0's netlist and
  `equiv` failed 854 registers; and its routing step checks its wires beside the held nets as
  routed nets, since the router had not seen 7 corner spacings to special wiring. Its stage now
  takes three rounds, the limit it allows. The top's B0, the layer XOR and release 1.0 wait for the
  top's A0 database.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). `make fce_link-gds` and `make despina_fce-gds`
run each level from synthesis to GDS through the stages synth, floorplan, tapcell, pdn, scan, spares,
place, repair, detail, cts, groute, route, final and eco; `make fce_link-abstract` writes the
partition's LEF and timing views for the top, one corner a session, from its ECO database;
`make fce_link-abstract ABSTRACT_SOURCE=cts` writes them from its clock tree stage, so that the top
can be placed while the partition is routed. `fce_link_LAST_STAGE=final` takes the partition's GDS,
views, own checks and sign-off run from its final stage instead. `make handoff` writes each
level's hand-off views (GDS, LEF, timing views at SS, TT and FF, netlist, extraction per corner,
constraints by mode) into build/handoff/a0. `make b0-rtl` patches copies of the RTL and the top
bench with revision B0's changes, and `make b0-function`, `make b0-on-a0` and `make b0-cases` run
its sign-off function checks, its runs on A0 (which must fail) and its bad inputs.
`make signoff` rebuilds both levels, runs `signoff` on each and then the
project's own checks (`make checks layout-checks flat-timing`, flat timing on the sign-off runs'
netlists and extractions); it takes hours and runs outside CI. Each stage keys on the content of its inputs, so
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
