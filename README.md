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

One routed partition (run r10, 156 x 201 um, final stage): the 256x64 SRAM columns on the west and
east edges, the four 128x64 macros at the north, signal wiring on M2 to M5.

![despina_fce routed](runs/despina_fce_routed.png)

The routed top (run r14, 830 x 417 um, ECO stage): eight partitions, the spine between the rows
with its M6 wiring, the corner region and the notch.

## Targets and results

The design is **not signed off**. RTL is frozen (see the specification, *Outline at RTL freeze*).
Both levels of the second pass went to GDS and through a full `signoff run`: the partition from
its routed final stage (r10; its sign-off run is r13), since its ECO stage stops on DRT-1231, and the
top from its ECO stage on that partition's views (r14). Each miss stands in signoff/pending with
its figure. Figures rest on the kit's typical-only SRAM models, used at every corner with 10%
derates, so SRAM timing, power and IR drop are estimates.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clock | 813.8 ps (1,228.8 MHz) | every run at 813.8 ps | all runs | met |
| sample interval | 5 cycles | 5 | bench `workload`, b3a36c8 | met |
| transmit-to-receive latency | at most 26 cycles, stated exactly | 24 | bench `workload`, `slot_phase`, b3a36c8 | met |
| shaper frame | about 2,400 cycles | 2,172 | bench `workload` (status word 2), b3a36c8 | met |
| placed setup slack | within 5% of the period (-41 ps) | fce_link +0.26 ps, top +1.7 ps | r10, r12 | met |
| timing, fce_link | setup and hold not negative, SS and FF | setup +1.7 ps (SS), hold +4.7 ps (FF) | sign-off r13 of r10, eb17f82 | met |
| timing, despina_fce | setup and hold not negative, SS and FF | setup -27.2 ps on 8 endpoints of the last summer stage (SS); hold -9.4 ps on one scan input port (SS) | sign-off r14, b5818a2 | **miss** |
| flat timing, both levels | setup and hold not negative, every mode at SS and FF | between registers: func SS setup -27.2 ps (the top's own paths), func FF hold -1.4 ps on 5 endpoints; shift passes | `scripts/flat_timing.tcl` on the sign-off extractions, r13 and r14 | **miss** |
| router violations | 0 | fce_link 0; top 1 (M4 spacing to the notch's routing blockage, no drawn shape) | r10, r14 | met at the partition |
| DRC, LVS, equivalence, gate-level simulation | clean | clean at both levels | r13, r14 | met |
| slew | Liberty limits | fce_link 5 pins up to 374 ps; top 66 pins up to 644 ps, against 320 ps | r13, r14 | **miss** |
| clock slew | 60 ps at TT | fce_link 117.9 ps on 98 pins, top 250.7 ps on 108 pins, worst on spare flops | r13, r14 | **miss** |
| receive registers' clock | early branch, at most 250 ps at SS | about 880 ps on the balanced tree; a trial branch reached 292 to 309 ps before routing and 342 to 404 ps after global routing | r14, r15 | **miss** (review case C5) |
| IR drop, fce_link | 1.0% inside a partition | 0.96% at 72.7 mW | r13 | met |
| IR drop, despina_fce | 2.0% at the top | 4.99% (VDD), 5.01% (VSS), worst over the upper row's partitions | r14 | **miss** |
| insertion and skew | reported | fce_link 264 to 330 ps, skew 67 ps at SS; top registers 765 to 903 ps, partition registers 653 to 800 ps at SS | `scripts/clock_report.tcl`, r13, r14 | reported |
| cells per partition | 29,000 estimated; 58,000 planned in the limits | 57,846 synthesized, 63,979 routed | r13 | within 1.5 x planned |
| partition utilization | 53% within one point, routed | 53.08% | r13 | met |
| cell area growth, synthesis to routing | 15 to 25% (review R10) | +19% (7,508 to 8,936 um2) | r10 | as expected |
| SLVT share | at most 28% of cells | 9.05% (fce_link), 15.42% (top) | r10, r14 | met |
| routing layers | M1 to M5 in the partition, M1 to M7 at the top | highest M5 and M7, nothing in the notch | r10, r14 | met |
| spare cells | 3% of cell area (within 0.5), every point within 25 um, spare flops within 25 um | fce_link 2.80%, 22.4 um, 23.3 um; top 2.84%, 22.3 um, 23.6 um (`clk_core`) and 23.1 um (`clk_cfg`) | r10, r14 | met |
| channels | at most 12 um | 11.664 um | r14 | met |
| scan | every chain shifts | fce_link 8 chains; top 16 chains of 4,007 or 4,008 flops and one of 465, all pass | `scripts/scan_flush.py`, r13, r14 | met |
| coverage | 90% of lines and branches | 99.1% / 98.8% (fce_link), 99.3% / 98.9% (top) | signoff `coverage`, r13, r14 | met, in CI |
| mutants | 85% of 30, 70% of 20 in control | fce_link 86.7% and 85.0%; top 27 of 30 | signoff `mutants`, r13, b3a36c8 | met, in CI |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the bit-exact reference model, the
frozen RTL of both levels, the self-checking bench (the top bench's sixteen runs and the
partition's own run, all passing), constraints of both modes, the flow from synthesis to GDS with
an ECO stage, and the project's own checks: scan flush, four-state simulation, reset paths, clock
report, layout targets and flat timing, each seen to fail on its bad input in tests/cases. The
partition passes every timing, DRC, LVS, IR-drop and function check of its sign-off run.

Open:

- The partition's ECO stage stops on DRT-1231 at two scan inputs that it did not change, with
  their neighbours locked or free, and each retry costs about 40 minutes (r13). The partition of
  this pass is signed off from its final stage, without the ECO's hold margin, spare tie split and
  slew repair. Its sign-off run fails on five slew pins and on clock slew at spare flop clock
  pins; runs/signoff.csv now holds its figures (written by `signoff run --record`).
- The top misses setup by 27.2 ps on the last summer stage and hold by 9.4 ps on one scan input
  port, after an ECO stage whose repair on estimated wires had left -4.2 ps. A first ECO run with
  slew repair took setup to -452 ps, because the buffers that it added had no parasitics through
  the repairs (r14), so the top repairs no slew.
- The top's tree was balanced to partition views from the partition's clock tree stage, whose
  clock insertion is 25 to 40 ps above the routed partition's, and its floorplan uses that stage's
  outline. Its registers reach 765 to 903 ps at SS and the partitions' 653 to 800 ps. Rebuilding
  the top from its clock tree stage on the routed partition's views is the next step.
- The top's static IR drop is 5.0% on each rail against its 2.0% share, worst over the upper
  row's partitions, with every M7 strap fed; its cause in the top grid is not yet analysed.
- The receive registers sit on the balanced tree (review case C5). A trial branch off the clock
  pin's net (r15) could not reach 250 ps from the west edge and gained nothing against port
  budgets that count from the tree's mean arrival.
- Flat timing at FF finds hold 1.4 ps short on five scan inputs inside `u_link7`, which the
  partition alone passes with 4.7 ps; the ECO stage's 15 ps hold margin is meant to cover that.
- CI took 28 minutes at the last landing, against its 20-minute aim; the top's mutants take 29
  minutes on three cores.
- Mutants that survive the benches: at the top, 15 (equivalent, proved with Yosys's equivalence
  commands), 18 (equivalent while both clocks run at their stated frequencies, compared in 20,000
  random reset pulses) and 29 (changes only fading samples 64 to 127 of a frame, which the top
  bench does not reach; the partition bench and the shaper's unit bench fail on it). In the
  partition, 4, 21, 103 and 105 are equivalent by reasoning, not proved, and 12, 23 and 92 change
  only frame 1 and later, which no bench run reaches; the shaper's unit bench fails on all three.
  A partition run that reached frame 1 failed on the unchanged RTL, because Verilator shifts the
  frame queue's indexed write the wrong way in the RTL as Yosys reads it.
- A reset that ends while `clk_core` is stopped leaves both sides of the crossings in reset until
  the next reset with both clocks running (the interface description, *Resets*).
- The bench cannot reach a frame that reads held samples (the first comes about 1.3 M cycles
  after a link is enabled). The shaper's unit bench (tb/unit/shaper) checks such frames, and CI
  runs it.
- Revision B0 (doc/eco.rst holds both gate lists) is for after the A0 top is signed off.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). `make fce_link-gds` and `make despina_fce-gds`
run each level from synthesis to GDS through the stages synth, floorplan, tapcell, pdn, scan, spares,
place, repair, detail, cts, groute, route, final and eco; `make fce_link-abstract` writes the
partition's LEF and timing views for the top, one corner a session, from its ECO database;
`make fce_link-abstract ABSTRACT_SOURCE=cts` writes them from its clock tree stage, so that the top
can be placed while the partition is routed. `fce_link_LAST_STAGE=final` takes the partition's GDS,
views, own checks and sign-off run from its final stage instead, as this pass does while the ECO
route stops on DRT-1231. `make signoff` rebuilds both levels, runs `signoff` on each and then the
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
