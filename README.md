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

The routed top (run r28, 830 x 417 um, final stage): eight partitions, the spine between the rows
with its M6 wiring, the corner region and the notch.

## Targets and results

The design is **not signed off**. RTL is frozen (see the specification, *Outline at RTL freeze*);
since then the shaper's frame queue was rewritten for the reason given in run r17, and each
partition's reset register at the top was kept apart for the reason given in r26. Both levels were
built again from a clean checkout on a new machine in r28. The partition repeated r21 figure for
figure, and both of its configurations give **SIGNOFF PASS**: A0, and B0 built from spare cells by
the metal-only ECO. The top was built with a clock tree estimated on each direction's own layer,
clock leaves checked for slew after the tree, and two repair rounds at global route. Its ECO
stage's route of the whole top stood at 129 violations and was stopped, so sign-off judged its
final stage: setup, hold, port skew, slew, clock slew and the router's rules miss, and DRC, IR
drop (with the partitions' power), LVS, equivalence, the function checks and the partition's views
pass. The earlier top of r24, on the flow before r28, had met setup, hold and port skew after its
ECO (r26). In r29 the top's ECO stage was written again to repair each of these misses on the final
extraction and route only the changed nets in windows; its repairs met setup (+3.7 ps) and hold
before routing, but the route around the corner region and the strip did not converge, so r28's
final stage remains the top's best. Each miss stands in signoff/pending with its figure. Figures rest on the kit's
typical-only SRAM models, used at every corner with 10% derates, so SRAM timing, power and IR drop
are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clock | 813.8 ps (1,228.8 MHz) | every run at 813.8 ps | all runs | met |
| sample interval | 5 cycles | 5 | bench `workload`, b3a36c8 | met |
| transmit-to-receive latency | at most 26 cycles, stated exactly | 24 | bench `workload`, `slot_phase`, b3a36c8 | met |
| shaper frame | about 2,400 cycles | 2,172 | bench `workload` (status word 2), b3a36c8 | met |
| placed setup slack | within 5% of the period (-41 ps) | fce_link +22.1 ps, top +32.6 ps | r28 (r21 the same) | met |
| timing, fce_link | setup and hold not negative, SS and FF | setup +8.1 ps (SS), hold +9.3 ps; B0 setup +8.1 ps, hold +7.7 ps | sign-off of r28 (r21's figures), 154c941 | met |
| timing, despina_fce | setup and hold not negative, SS and FF | setup -42.1 ps at SS on 16 endpoints (`u_summer3.product_sum_q[15]` to `u_summer3.result[1]`); hold -12.7 ps at FF on 9 transmit inputs (`tx0_data[17]`) and -4.8 ps at SS on two strip registers (`u_return6.stage_data[25]` to `return_data[217]`); r26 had met both on r24's ECO database | sign-off of r28's final stage, 5a6708c | **miss** |
| flat timing, both levels | setup and hold not negative, every mode at SS and FF | func SS setup -149.1 ps (`column_wr_data[288]` into `u_link7`, a write-bus inverter whose slew at the partition's pin nothing limits) and -42.1 ps on the summers; hold -4.8 ps (SS) and -5.2 ps (FF) on the two strip registers; shift setup passes; the partitions' resets no longer appear | `scripts/flat_timing.tcl` on r28's final extraction of the top and the partition's ECO extraction | **miss** |
| router violations | 0 | fce_link 0, its B0 0; top 9 after 30 iterations (M3 spacing at the notch's guard strips), and 129 in the ECO stage's route of the whole top | r28 | met at the partition |
| DRC, LVS, equivalence, gate-level simulation | clean | clean at both levels: the partition and its B0 in full, the top's final stage of r28 with the deck on 706 of its 3,528 windows | sign-off of r28 | met |
| slew | Liberty limits | fce_link none over; top 23 pins at SS up to 474.6 ps, 14 at TT, 12 at FF, against 320 ps | sign-off of r28 | met at the partition |
| clock slew | 60 ps at TT | fce_link 46.3 ps, none over; top 83.7 ps on 2 of 2,990 pins (`u_status.acknowledge_sync`); the leaves of 20 registers that missed in r26 now pass | sign-off of r28 | met at the partition, **miss** at the top |
| port registers' clock | within 5% of the period (40.7 ps) of the mean arrival, every corner | fce_link 15.2 ps at worst (FF); top 75.9 ps (SS) and 53.3 ps (TT) on 2 of 215 port registers (`u_return6.stage_data[23]`, early), the rest within | sign-off of r28 | met at the partition |
| IR drop, fce_link | 1.0% inside a partition | 0.37% at 72.8 mW | r21 | met |
| IR drop, despina_fce | 2.0% at the top | 1.20% on VDD and VSS at 593 mW, the partitions' power included | sign-off of r28 | met |
| insertion and skew | reported | fce_link 265.4 to 307.6 ps (mean 286.6 ps), skew 42.2 ps at SS; top registers 831.9 to 1,140.1 ps (mean 909.9 ps), partition flops 871.8 to 934.8 ps at SS | `scripts/clock_report.tcl`, r28 | reported |
| cells per partition | 29,000 estimated; 58,000 planned in the limits | 58,248 synthesized | r21 | within 1.5 x planned |
| partition utilization | 53% within one point, routed | 53.78% | `scripts/check_layout.tcl`, r28 | met |
| cell area growth, synthesis to routing | 15 to 25% (review R10) | +21% (7,546 to 9,147 um2) | r21 | as expected |
| SLVT share | at most 28% of cells | 8.86% (fce_link), 17.16% (top) | `scripts/check_layout.tcl`, r28 | met |
| routing layers | M1 to M5 in the partition, M1 to M7 at the top | highest M5 and M7, nothing in the notch | r28 | met |
| spare cells | 3% of cell area (within 0.5), every point within 25 um, spare flops within 25 um | fce_link 2.72%, 22.4 um, 23.5 um; top 2.70%, 22.3 um, 22.9 um (`clk_core`) and 21.4 um (`clk_cfg`) | r28 | met |
| channels | at most 12 um | 11.664 um | r28 | met |
| scan | every chain shifts | fce_link 8 chains of 964 or 965 flops; top 16 chains of 4,007 or 4,008 flops and one of 465, all pass | `scripts/scan_flush.py`, r28 | met |
| CI time | about 20 minutes | 642 s (10.7 min) from a clean clone with an empty HOME, beside the top's ECO route; 918 s in r28 beside its detailed route on 8 threads | `.ci/run`, babf33e (r29) | met |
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
partition, rebuilt from a clean checkout in r28 with r21's figures, passes its full sign-off run
(SIGNOFF PASS, recorded in runs/signoff.csv) and its layout targets and scan flush, and so does its
revision B0; its ECO stage met setup with five threshold swaps that change no wire. CI passes in
about 15 minutes (r28). Revision B0's RTL and bench patches, its
runs and its sign-off configurations pass lock, design and bench (eco/, `make b0-function`).
Review case C5 is closed as no fault: port budgets count from the mean clock arrival.

Open:

- The top of r28 fails sign-off on its final stage (setup -42.1 ps, hold -12.7 ps, port skew
  75.9 ps on 2 registers, 23 slew pins, 2 clock pins over the clock slew limit, 9 router
  spacings). Two causes stand out. On the global routes the east arm of the clock trunk reads
  its nets 15 to 33% heavier and half again slower than the tree's estimate, so the strip's
  registers come about 75 ps after the corner's; chains set again on the global routes, inside or
  outside the incremental routing, stop the repair with EST-0104, so the tree must be balanced on
  global-route parasitics in its own stage. And the two repair rounds at global route do not
  converge on slew, because each round's nets are routed again longer than its repair assumed.
- The partitions' input pins carry no slew limit in their timing views, so neither the repair nor
  sign-off judges them; the write bus's inverters reach about 430 ps there, and flat timing fails
  by 149.1 ps into `u_link7` on one of them. The partition's views should carry the library's
  limit on those pins, since the constraints cannot: `set_max_transition` takes no pins (STA-0100).
- The top's ECO stage cannot yet route its changes. A detailed route of the whole top moved nets
  that it had not changed, stopped on DRT-1231 at `column_wr_addr[1]/SE` (r24) and at
  `u_summer0.product_sum_i[16]/D` (r28), and ended at 84 (r24) and stood at 129 (r28) violations;
  the cause of the missing access points is not found. The stage of r29 repairs on the final
  extraction (setup +3.73 ps with threshold swaps and two cells sized up, delay cells for hold,
  larger drivers for slew, two chain ends and two `clk_cfg` registers moved to nearer leaves) and
  routes the 111 changed nets in windows with every other net held: the west edge's window routed
  clean, but the window around the corner region and the strip (442 x 261 um, since two status
  nets reach `u_link6` and `u_link7`) ended its first round at 51 router violations and 133
  spacings to held wiring, and its second round grew to 1,641 and was stopped. The misses belong in
  the stages that cause them (r29_top_eco.rst): the next build of the top starts from its clock
  tree stage.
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
  takes three rounds, the limit it allows. It gave SIGNOFF PASS again in r28, and in r29 after its routing step began to cut held wiring to its windows. The top's B0 stage
  ran on r28's final stage as a trial (29 spare cells, 60 nets, no router violation); its
  sign-off, the layer XOR and release 1.0 wait for a top A0 database that passes.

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
