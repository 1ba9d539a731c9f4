# Despina-FCE

Despina-FCE is the fading channel emulator core of a wireless test instrument, on ASAP7 at
1,228.8 MHz. It emulates a 2x4 MIMO channel as eight links, one for each pair of transmit stream
and receive port. Each link is a tapped delay line of eight taps whose coefficients are Rayleigh
fading processes with a programmable Doppler spectrum, made by an overlap-save shaper with one
radix-2 butterfly and interpolated by a 64-phase polyphase filter. Each link is the hardened
partition `fce_link`, placed eight times in the top level `despina_fce`, which fans the two
transmit streams out, sums two links per receive port with a 12-bit gain and saturation, and
decodes configuration packets on its own 250 MHz clock.

![despina_fce placed](runs/despina_fce_placed.png)

Placement density of the placed top (run r06, 854 x 417 um): eight partitions in two rows with the
spine between them, the receive summers in the corner west of the notch, and the notch itself
(black) kept empty for the transceiver quad. runs/fce_link_placed.png shows one partition.

## Targets and results

The design is **not signed off**. It has been placed at both levels; clock tree, routing, GDS and
the full sign-off run come next. The placed slacks are estimates: they rest on the typical-only
SRAM models and on placement without a clock tree or extracted wiring. Misses that the project's
own checks track stand in signoff/pending.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| clock | 813.8 ps (1,228.8 MHz) | all placement at 813.8 ps | all runs | met |
| sample interval | 5 cycles | 5 | bench `workload`, 42e3b88 | met |
| transmit-to-receive latency | at most 26 cycles, stated exactly | 24 | bench `workload` and `slot_phase`, 42e3b88 | met |
| shaper frame | about 2,400 cycles | 2,172 | bench `workload` (status word 2), 42e3b88 | met |
| placed setup slack, fce_link | within 5% of the period (-41 ps) | -41.1 ps (r02: -6.4 ps before the kept-flop change) | r04, f6eb9e5 | at the goal, not within it |
| placed setup slack, despina_fce | within 5% of the period (-41 ps) | +1.1 ps (r03: -313.4 ps before the summer fix) | r06, f6eb9e5 | met |
| cells per partition | 29,000 estimated; 58,000 planned in the limits | 56,878 synthesized, 59,777 placed | r01, r04 | see runs/r01_lanes.rst |
| cells in the top | 16,000 estimated; 32,000 planned in the limits | 19,212 synthesized, 20,883 placed | r06 | within the planned size |
| partition utilization | 53% on the routed database | 49.6% after placement | r04 | open until routing |
| SLVT share | at most 28% of cells | 6.0% (fce_link), 9.6% (top) after placement | r04, r06 | met so far |
| spare cells | 3% of cell area, 25 um coverage | 3.03% (fce_link), 3.92% (top) | r02, r03 | top over 3%, see below |
| mutants | 26 of 30, 14 of 20 in control | fce_link 26/30 and 17/20, top 28/30 and 19/20 | signoff `mutants` in CI, f6eb9e5 | met |
| coverage | 90% of lines and branches | not run yet | | open, joins CI at RTL freeze |
| hold, IR drop, DRC, LVS, antennas | as in the limits | not run yet | | open |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the bit-exact reference model
(model/), the RTL of both levels, the self-checking bench with eleven runs that all pass, the
constraints of both modes, and the flow through detailed placement of both levels.

Open, in the order they will be worked:

- Clock trees, routing, GDS and the full `signoff run` of both levels, with every miss listed in
  signoff/pending.
- The top's spare clusters take 3.92% of its cell area, because its cell area is small and every
  point must still lie within 25 um of a cluster. The specification asks for 3%.
- The partition's placed slack (-41.1 ps in r04) sits at the 5% goal rather than within it. The
  worst path is the interpolator's FIR accumulator. Commit f1b302b takes the first-term decode out
  of that loop; the bench passes on it, and its placement has not been run yet.
- CI took 24 to 28 minutes in clean clones, over its 20-minute aim: the partition's global placement
  alone takes 13 to 16 minutes, because routing is limited to M5 and the placer spends most of its
  iterations on congestion. The same congestion figure (1.19) is a risk for the partition's
  routing.
- The bench cannot reach a frame that reads held samples (the first comes about 1.3 M cycles
  after a link is enabled), so three mutants in the shaper's history path survive the top-level
  bench. The shaper's unit bench (tb/unit/shaper) checks such frames, and CI runs it.
- Revision B0 (doc/eco.rst holds both gate lists) is for after the A0 database is routed.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). `make fce_link` and `make despina_fce` run
the flow through placement; `make fce_link-abstract` writes the partition's LEF and timing views
for the top. Results go to build/, which is best made a link to a folder outside the checkout.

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
| tests/cases/ | test inputs written by the project (scenarios, a bad floorplan) |
| constraints/ | SDC by level and mode |
| flow/ | the flow, one Tcl script per stage, and the settings of each level |
| scripts/ | the project's own checks and the CI driver |
| signoff/, designs/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, design review, integration notes, B0 gate lists |
| runs/ | the table of runs and a record of each run that decided something |
