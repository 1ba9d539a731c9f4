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

One routed partition (run r07, 161 x 201 um): the 256x64 SRAM columns on the west and east edges,
the four 128x64 macros at the north, signal wiring on M2 to M5. runs/despina_fce_placed.png shows
the placed top with its eight partitions, the spine and the notch.

## Targets and results

The design is **not signed off**. RTL is frozen (see the specification, *Outline at RTL freeze*).
The partition has been taken to GDS and through a full `signoff run` (r09: 25 checks pass, and
slack, clocks and electrical fail); the top's first pass (r08) stopped in detailed routing. Each miss stands in
signoff/pending with its figure. Figures rest on the kit's typical-only
SRAM models, used at every corner with 10% derates, so SRAM timing is an estimate.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clock | 813.8 ps (1,228.8 MHz) | every run at 813.8 ps | all runs | met |
| sample interval | 5 cycles | 5 | bench `workload`, 26cd0b9 | met |
| transmit-to-receive latency | at most 26 cycles, stated exactly | 24 | bench `workload`, `slot_phase`, 26cd0b9 | met |
| shaper frame | about 2,400 cycles | 2,172 | bench `workload` (status word 2), 26cd0b9 | met |
| placed setup slack, fce_link | within 5% of the period (-41 ps) | +0.9 ps | r07, 40ee436 | met |
| routed timing, fce_link | setup and hold not negative, SS and FF | sign-off: setup +18.3 ps (SS), hold -5.1 ps (FF) on 7 scan-input endpoints | r09, 2de103a | **hold miss** |
| clock slew, fce_link | 60 ps at TT | 115 ps on 52 spare flop clock pins | r09 | **miss** (r07's spares grid) |
| slew and port buffers, fce_link | Liberty limits, a buffer at every port | 0.83 ns on one spare tie net; 82 ports unbuffered | r09 | **miss**; the ECO stage now fixes both, its rerun stopped on DRT-1231 |
| DRC, LVS, equivalence, gate-level simulation, fce_link | clean | clean, all passing | r09 | met |
| IR drop, fce_link | 1.0% inside a partition | 0.39% at 72.7 mW | r09 | met |
| insertion and skew, fce_link | reported | 287 ps, 77 ps at SS | r09, scripts/clock_report.tcl | reported |
| cells per partition | 29,000 estimated; 58,000 planned in the limits | 57,858 synthesized, 63,493 routed | r07 | within 1.5 x planned |
| partition utilization | 53% within one point, routed | 51.35% | r07 | **miss**; the freeze outline gives 53.0% |
| cell area growth, synthesis to routing | 15 to 25% (review R10) | +18% (7,508 to 8,890 um2) | r07 | as expected |
| SLVT share | at most 28% of cells | 9.5% (fce_link), 21.3% (top, placed) | r07, r08 | met |
| routing layers | M1 to M5 in the partition | highest M5 | r07 | met |
| spare cells | 3% of cell area, every point within 25 um, spare flops within 25 um | fce_link 2.74%, 33.3 um, 25.8 um; top 3.05%, 22.4 um, 23.6 um | r07, r08 (placed) | **miss** at the partition (old grid), met at the top |
| channels | at most 12 um | 11.664 um | r08 | met |
| scan | every chain shifts | 8 chains of 964/965 flops pass | `scripts/scan_flush.py`, r07 | met at the partition |
| coverage | 90% of lines and branches | 99.1% / 98.8% (fce_link), 99.3% / 98.9% (top) | signoff `coverage`, 458ff53 | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | top 27/30 and 20/20 | signoff `mutants`, 18b4071 | met, in CI |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the bit-exact reference model, the
frozen RTL of both levels, the self-checking bench (twelve runs, all passing), constraints of both
modes, the flow from synthesis to GDS with an ECO stage, the partition's routed database, GDS and
timing views, and the project's own checks: scan flush, four-state simulation, reset paths, clock
report, layout targets and flat timing.

Open:

- The top (run r08) is not through its first pass. After its clock tree setup is -60 ps; global
  routing leaves 63 overflows at the inner corner; the router's initial route left 6,395
  violations, and detailed routing was stopped in its first optimization iteration, so the top has
  no GDS and no full sign-off run yet. Its function checks (lock, design, bench, coverage, mutants,
  size) have run on it. The reports name three causes, each with a fix for the next pass: the write
  bus leaves one register for all eight partitions (-1,330 ps on global routes into
  `u_link7/cfg_wr_valid`), scan paths into the partitions are timed in the func mode across the
  spine, and the top's registers spread from about 390 to 930 ps of clock insertion.
- The receive registers' clock insertion is far above the 250 ps that the specification sets (review
  case C5): the early branch is not built yet.
- The partition's sign-off (r09) fails hold by 5.1 ps on seven scan-input endpoints, clock slew on
  spare flops, and slew and port buffers. The ECO stage now covers the hold margin, the port buffers
  and the spare tie nets; its rerun stopped on DRT-1231, for which the stage now retries.
- Partition utilization is 51.35% against 53%; the outline at RTL freeze corrects it for the next
  pass.
- The partition's spare clusters in r07 leave the north-west corner 33.3 um from a cluster. The
  rewritten spares stage meets the rule: on the top's r08 placement it gives 3.05% of cell area,
  22.4 um of reach and spare flops within 23.6 um (`clk_core`) and 20.8 um (`clk_cfg`).
- Flat timing across both levels (`make flat-timing`) and the scan flush of the top need the routed
  top; the partition's scan flush passes on its routed netlist.
- CI took 26 minutes in a clean clone on a loaded machine, against its 20-minute aim: the
  partition's global placement alone takes 18 to 20 minutes.
- The bench cannot reach a frame that reads held samples (the first comes about 1.3 M cycles
  after a link is enabled). The shaper's unit bench (tb/unit/shaper) checks such frames, and CI
  runs it.
- Revision B0 (doc/eco.rst holds both gate lists) is for after the A0 top is routed.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). `make fce_link-gds` and `make despina_fce-gds`
run each level from synthesis to GDS through the stages synth, floorplan, tapcell, pdn, scan, spares,
place, repair, detail, cts, groute, route, final and eco; `make fce_link-abstract` writes the
partition's LEF and timing views for the top, one corner a session, from its ECO database;
`make fce_link-abstract ABSTRACT_SOURCE=cts` writes them from its clock tree stage, so that the top
can be placed while the partition is routed. `make signoff` rebuilds both
levels, runs `signoff` on each and then the project's own checks (`make checks layout-checks
flat-timing`); it takes hours and runs outside CI. Each stage keys on the content of its inputs, so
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
| tb/ | the top-level bench, its generated vectors, and unit benches of the shaper and the link |
| tests/cases/ | test inputs written by the project: scenarios, and the bad inputs on which each own check must fail |
| constraints/ | SDC by level and mode |
| flow/ | the flow, one Tcl script per stage, and the settings of each level |
| scripts/ | the project's own checks and the CI driver |
| signoff/, designs/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, integration notes, B0 gate lists |
| runs/ | the table of runs and a record of each run that decided something |
