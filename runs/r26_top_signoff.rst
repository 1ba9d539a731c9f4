r26: sign-off of the top routed in r24, after its ECO
====================================================

The top's ECO stage of r24 (flow of 1bbbce1, with the chain trims of facfb67) ended on its database
and GDS, and ``signoff run signoff/despina_fce.toml`` judged them with every layout and timing check
but ``drc``: placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, goals, equiv, structure, crossings and frozen, on 6
threads in 28 minutes. The kit's DRC deck (about two hours at the top) and the function checks were
not run, and ``goals`` stopped on the bench figures that only a run with ``bench`` measures.

::

   PASS  slack        setup/func/SS 0.00095 ns, return_data[87]$_DFF_P_/QN to u_summer2.g_row[0].extended_i[15]$_DFF_P_/D
                      hold/func/FF 0.015167 ns, tx0_data[22] to u_ingress.edge0_data[22]$_DFF_P_/D
   PASS  clocks       port_skew/func/SS/clk_core 0.028254 ns (at most 0.04069), return_data[227]$_DFF_P_/CLK at 0.9143, mean 0.886
           fail slew/func/TT: 62.644 ps (at most 60), cfg_out_data[12]$_SDFFE_PN0P_/CLK; 16 of 2983 pins over
   OPEN  electrical   fail slew/func/SS: 31 pins over; worst return_data[192]$_DFF_P_/D 0.4718 ns (at most 0.32)
                      fail slew/func/FF: 7 pins over; worst _20920_/B 0.3217 ns (at most 0.32)
   PASS  ir           drop/VDD 0.53762 % (at most 2), 3.39 mV at clktrunk_delay_strip_573_7 (668.925, 153.09)
                      drop/VSS 0.46619 % (at most 2), 2.94 mV at clkport_rx0 (553.068, 234.9)
   PASS  routing      rules 0 violations; opens 0 of 25052 signal nets; shorts 0
   PASS  lvs          7 of 7 items passed
   PASS  macros       lef/fce_link 0 differences from the LEF that the layout was made with

Pending rows that nothing failed under any more (setup, hold, port skew, the partition's LEF, the
routing rules and the grid's drop) made their checks fail, as the tool requires, and are removed.
The drop's row goes with a caveat, given below.

Findings
--------

Setup and hold pass in both modes at SS, TT and FF, so the chain trims of the ECO stage, which the
flow's own extraction had put at +3.6 ps before the hold buffers, hold on sign-off's extraction
(+0.95 ps). Every port register lies within 28.3 ps of the mean arrival at SS (limit 40.7 ps).

The IR check read 0.54% on VDD and 0.47% on VSS against the top's 2.0%, but on 11.1 mW: the
partitions' power was left out (``macro_power_mw`` 0, and every ``u_link`` node at 0.630 V in the
voltage file), where r14's run counted each copy with its own run's 72.7 mW (591 mW in all). The
tool takes a block's power from its own run under build/signoff, and this run wrote elsewhere
(``--out``), so it found none. The figure is therefore not a reading of the grid under load. The
top's configuration now names the partition's report (``report`` of its ``[[macro]]``), so that
every run counts it.

Sign-off's rule check found no violation, where the router's report after the ECO's route listed 84
(44 metal spacings, 27 shorts), most of them at nets that the ECO had not changed: clock nets under
their double-spacing rule, against the rails, and nets near the notch's guard strips. Sign-off
holds nets with a non-default rule to the LEF's spacing, and its note says so. Only the DRC deck,
not run here, can settle the shorts that the router reported.

Slew is over the limit on 31 pins at SS, all on long nets of the spine and the strip around the
notch's corner, where global routing's estimate had passed them. Clock slew is over on 16 pins at
TT, behind two leaf buffers of 20 sinks each: ``clkbuf_leaf_21_clk_cfg`` (the status hold and
packet registers, 62.6 ps) and ``clkbuf_leaf_4_clk_core_column_79`` (return registers, 60.2 ps).
The same pins read 1.18 times their TT slew at SS (74.1 against 62.6 ps).

Flat timing
-----------

``scripts/flat_timing.tcl`` read the top's netlist and SS and FF extractions of this sign-off run
with r21's partition netlist and its ECO stage's extraction, in both modes:

::

   FAIL func setup between registers: worst slack -69.7 ps, TNS -144.9 ps over 3 endpoints of the 20000 worst endpoints
      -69.7  link_rst_n[0]$_DFF_P_/QN -> u_link1/g_lane1.u_lane1.rst$_DFF_P_/D
      -66.8  link_rst_n[0]$_DFF_P_/QN -> u_link0/g_lane1.u_lane1.rst$_DFF_P_/D
       -8.4  link_rst_n[0]$_DFF_P_/QN -> u_link7/g_lane1.u_lane1.rst$_DFF_P_/D
   PASS func hold between registers: worst slack 18.3 ps (SS); 20.1 ps (FF)
   flat_timing shift SS: pass
   flat_timing func FF: pass
   flat_timing shift FF: pass

Synthesis merged the eight equal registers of ``link_rst_n`` into one, so a single flop drives the
reset pins of all eight partitions through three buffers, over nets of 175 to 219 um that also read
401 and 446 ps of slew. The top's sign-off, which times a partition by its Liberty view, passed the
same endpoints. The fix belongs in the top's synthesis: each partition's reset register must stay
a register of its own beside its partition, which needs the top to be built again from synthesis.

Project checks
--------------

On the same ECO database, ``scripts/scan_flush.py`` shifted every chain of the top with the
partitions' netlists (16 ``clk_core`` chains of 4,007 or 4,008 flops and the ``clk_cfg`` chain of
465, all PASS, in 1,103 s), and ``scripts/check_layout.tcl`` passed all its targets: channels at
most 11.664 um, SLVT 14.59%, nothing above M7 or in the notch, spare area 2.74% with every point
within 22.3 um of a cluster, and spare flops within 23.2 um (``clk_core``) and 20.6 um
(``clk_cfg``) of every register. The kit's DRC deck was started on the GDS with 6 threads and
stopped after 35 of its 706 windows, because it could not end beside the next ECO's route.

Fixes that followed
-------------------

- The ECO stage resizes each driver whose net passes 300 ps at SS on the extraction to the smallest
  cell of its function and flavour that meets it, and swaps the clock leaves whose sinks pass 68 ps
  at SS to SLVT, or to a larger cell where that is not enough. Neither adds a buffer, so both are
  timed on the extraction as they stand.
- The ECO stage routes only the nets that it changed, each group in a window of its own with every
  other net held, instead of a detailed route of the whole top, which took most of the stage's 2.7
  hours and moved nets that the ECO had not touched.
