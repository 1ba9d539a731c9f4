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

The routed top (run r12, 830 x 417 um, final stage): eight partitions, the spine between the rows
with its M6 wiring, the corner region and the notch.

## Targets and results

The design is **not signed off**. RTL is frozen (see the specification, *Outline at RTL freeze*).
The partition's first pass went to GDS and through a full `signoff run` (r07, r09). In the second
pass both levels are routed: the partition on the outline of RTL freeze (r10) and the top with its
column stages, its clock on M6 and M7 and no global-route overflow (r11, r12). Neither level's ECO
stage, GDS or sign-off run of this pass has completed yet; rows from r07 and r09 describe the first
pass. Each miss stands in signoff/pending with its figure. Figures rest on the kit's typical-only
SRAM models, used at every corner with 10% derates, so SRAM timing is an estimate.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clock | 813.8 ps (1,228.8 MHz) | every run at 813.8 ps | all runs | met |
| sample interval | 5 cycles | 5 | bench `workload`, b3a36c8 | met |
| transmit-to-receive latency | at most 26 cycles, stated exactly | 24 | bench `workload`, `slot_phase`, b3a36c8 | met |
| shaper frame | about 2,400 cycles | 2,172 | bench `workload` (status word 2), b3a36c8 | met |
| placed setup slack | within 5% of the period (-41 ps) | fce_link +0.26 ps, top +1.7 ps | r10, r12 | met |
| routed timing, fce_link | setup and hold not negative, SS and FF | first pass, sign-off: setup +18.3 ps (SS), hold -5.1 ps (FF) on 7 scan-input endpoints; second pass, flow's extraction before ECO: -9.0 ps, +4.7 ps | r09 (2de103a), r10 | **miss**; the ECO stage repairs both |
| routed timing, despina_fce | setup and hold not negative, SS and FF | flow's extraction before ECO: setup -51.0 ps, hold -12.0 ps | r12 | **miss**; the ECO stage repairs both |
| router violations | 0 | fce_link 0, top 1 (M4 spacing to the notch's routing blockage) | r10, r12 | met at the partition |
| clock slew, fce_link | 60 ps at TT | 115 ps on 52 spare flop clock pins | r09 | **miss** in the first pass (spread spare clusters) |
| slew and port buffers, fce_link | Liberty limits, a buffer at every port | first pass 0.83 ns on a spare tie net, 82 ports unbuffered; second pass every port buffered, 5 pins at up to 374 ps against 320 ps | r09, r10 | **miss** |
| DRC, LVS, equivalence, gate-level simulation, fce_link | clean | clean, all passing | r09 | met in the first pass |
| IR drop, fce_link | 1.0% inside a partition | 0.39% at 72.7 mW | r09 | met in the first pass |
| insertion and skew | reported | fce_link 287 ps, 77 ps at SS (r09); top registers 884 to 1,024 ps at SS on placement parasitics (r11) | r09, r11 | reported |
| cells per partition | 29,000 estimated; 58,000 planned in the limits | 57,858 synthesized, 63,979 routed | r10 | within 1.5 x planned |
| partition utilization | 53% within one point, routed | 53.08% | r10 (final stage) | met |
| cell area growth, synthesis to routing | 15 to 25% (review R10) | +19% (7,508 to 8,936 um2) | r10 | as expected |
| SLVT share | at most 28% of cells | 9.05% (fce_link), 15.49% (top) | r10, r12 (routed) | met |
| routing layers | M1 to M5 in the partition, M1 to M7 at the top | highest M5 and M7, nothing in the notch | r10, r12 | met |
| spare cells | 3% of cell area (within 0.5), every point within 25 um, spare flops within 25 um | fce_link 2.80%, 22.4 um, 23.3 um; top 2.71%, 22.4 um, 23.6 um (`clk_core`) and 23.1 um (`clk_cfg`) | r10, r12 (routed) | met |
| channels | at most 12 um | 11.664 um | r12 | met |
| scan | every chain shifts | 8 chains of 964/965 flops pass | `scripts/scan_flush.py`, r07 | met at the partition in the first pass |
| coverage | 90% of lines and branches | 99.1% / 98.8% (fce_link), 99.3% / 98.9% (top) | signoff `coverage`, 458ff53 and b3a36c8 | met, in CI |
| mutants | 26 of 30, 14 of 20 in control | passing at both levels | signoff `mutants`, b3a36c8 | met, in CI |

## What is closed and what is open

Closed: the specification, interface and review tables (doc/), the bit-exact reference model, the
frozen RTL of both levels, the self-checking bench (twelve runs, all passing), constraints of both
modes, the flow from synthesis to GDS with an ECO stage, and the project's own checks: scan flush,
four-state simulation, reset paths, clock report, layout targets and flat timing. The layout
targets (utilization, SLVT, routing layers, channels, notch, spares) pass on both routed levels of
the second pass.

Open:

- The second pass has no GDS and no sign-off run yet at either level. The ECO stage of the
  partition (r10) stopped twice on DRT-1231, on the scan input of a flop that a new hold buffer had
  been legalized against. The stage now legalizes only the cells that it adds or changes, each a
  site clear of its neighbours, and reroutes the nets of every pin that the router names. Its
  rerun (955 violations after the first pass, no DRT-1231 so far) and the top's ECO stage (1
  violation, iteration 39 of 64) had not finished when this pass was recorded.
- The top (r12) reads setup -51.0 ps and hold -12.0 ps on the flow's extraction before its ECO
  stage, which repaired them to -4.2 ps and +15 ps on its own estimate. Flat timing across both
  levels and the top's scan flush wait for its ECO stage.
- The top's tree reaches its registers at about 930 ps at SS, behind nine delay buffers that
  balance them with the partitions, and the receive registers sit on it, far above the 250 ps that
  the specification sets (review case C5): the early branch is not built yet.
- The partition's first-pass sign-off (r09) failed hold by 5.1 ps on seven scan-input endpoints,
  clock slew on spare flops, and slew and port buffers. The second pass buffers every port, keeps
  spare clusters compact and repairs hold with 15 ps of margin; five pins over the slew limit remain
  after its final stage, which no stage repairs.
- The top's one router violation is an M4 spacing to the notch's routing blockage beside the
  receive pins, which is no drawn shape.
- CI took 26 minutes in a clean clone on a loaded machine, against its 20-minute aim: the
  partition's global placement alone takes 13 to 20 minutes.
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
