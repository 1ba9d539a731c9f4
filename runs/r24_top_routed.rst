r24: top routed on the signed-off partition, and its trunk trimmed on the extraction
=================================================================================

The top was built from its clock tree stage on the ECO views of r21's partition (the flow of
1bbbce1), with every stage alone on 8 threads beside the partition's revision B0 runs. The floorplan
and placement stand from r22, since the partition's LEF is the same from every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - clock tree and repair
     - 6.6
     - port register groups within 36.6 ps of the mean on estimated wires; setup +2.2 ps, hold
       +21.6 ps, 2,098 hold buffers
   * - global route and repair
     - 12.3
     - no overflow; setup -31.6 ps and hold +10.7 ps before the repair, -12.5 ps and +10.7 ps after
       it; 6 pins over the slew limit, 488 ps at worst (``return_data[192]``)
   * - detailed route
     - 139.5 (12.8 GB)
     - 7,449 violations after the first iteration, 24 after the fourth, 4 after the 30th (the limit)
   * - final
     - 2.1
     - setup -100.4 ps, TNS -3,368 ps, hold -15.2 ps; 33 pins over the slew limit
   * - ECO
     - see below
     -

The router's four violations are three M3 spacings to the notch's guard strips at y = 208.37 um
(``net4950``, ``net5562``) and one M3 spacing between ``rx3_data[16]`` and a VDD strap. The ECO stage
routes those nets again.

Trunk against its estimate
--------------------------

On the final extraction the worst setup path runs from ``return_data[13]``, a register of partition
column 79, to ``u_summer0.g_row[0].extended_q[16]`` in the corner region, and its launch clock comes
196 ps after its capture clock at SS. The worst hold path (``tx0_data[22]`` to
``u_ingress.edge0_data[22]``) has the transmit register's clock 110 ps after the register that the
port budget counts from. Mean clock arrival of each group of top registers at SS (late, with OCV):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - extracted (ps)
     - placement estimate of the tree stage (ps)
   * - corner
     - 1,191
     - 934
     - 832
   * - columns 79, 247, 415
     - 169, 250, 367
     - 1,017, 1,011, 1,013
     - 845, 826, 842
   * - strips 573 to 771
     - 233
     - 904 to 944
     - 832 to 866
   * - transmit port registers
     - 64
     - 1,021 to 1,023
     - 846 to 852

The column branches thus arrive 78 to 83 ps (SS) and 57 to 59 ps (FF) after the corner, where the
tree stage had them within 20 ps. The trunk's segments are on M6 as planned (82 to 84 um each), but
each 2-pin segment of the spine and the west arm takes 19 to 27 ps more on the extraction than on
the tree stage's estimate (M7's wire values for every clock wire), while the east arm's last
segment, an eight-load net, takes 16 ps less. The column branches pass eight such segments
after the root, and the corner's path ends on that eight-load net. Fitted over the top's nets that run 90% on one layer,
the extraction has these wire values against the platform's estimate:

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - resistance (ohm/um), extracted / estimate
     - capacitance (fF/um), extracted / estimate
   * - M2
     - 260
     - 32.8 / 46.2
     - 0.168 / 0.184
   * - M4
     - 401
     - 20.8 / 20.3
     - 0.203 / 0.189
   * - M6 (signal)
     - 247
     - 13.9 / 11.9
     - 0.243 / 0.176
   * - M6 (clock)
     - 19
     - 14.1 / 11.9
     - 0.239 / 0.176
   * - M7 (clock)
     - 77
     - 16.0 / 12.5
     - 0.131 / 0.147

Scaling the estimate's layers to these values did not reproduce the extraction: it moved the
column branches to within 20 to 40 ps of it but put the strips 80 to 100 ps late, because the
strips' feed (``clktrunk_east_3``, eight loads) is estimated far longer than it is routed. A
per-layer correction alone is therefore not a fix for the tree stage.

ECO: chains trimmed on the extraction
-------------------------------------

Each column's own registers hang below a chain of BUFx4 delay stages that the tree stage sized.
The ECO stage now measures every branch's mean arrival against the corner's on the extraction and
removes the number of last stages that best closes the gap at both corners
(``flow/eco.tcl``)::

   clock chain 79: 11 stages, registers 83.4 ps (late) and 59.1 ps (early) from the corner's, 3 stages removed, 18.3 ps left
   clock chain 415: 11 stages, registers 79.3 ps (late) and 57.0 ps (early) from the corner's, 3 stages removed, 16.2 ps left
   clock chain 247: 10 stages, registers 77.8 ps (late) and 59.1 ps (early) from the corner's, 3 stages removed, 18.4 ps left
   worst slack max -47.01
   worst slack min -19.28

With the columns back at the corner's arrival (928 to 935 ps at SS), the worst setup path is the
configuration side's status selection (``u_status.first_word[19]`` to
``u_status.selected_frame[12]``, -47.0 ps against its 813.8 ps datapath limit), which the flavour
swaps then take to +3.6 ps.

The ECO then added 6 hold buffers (hold -19.3 ps on ``return_data[247]/SI`` after the trims) and
changed 15 cells besides 35 threshold swaps; no net lost its wires in the repair this time (112 did
in a first ECO run without the trims, which was stopped). Its detailed route stopped once::

   [ERROR DRT-1231] Pin column_wr_addr\[1\]$_DFFE_PP_/SE does not have access point
   rerouting net7914 after: Pin column_wr_addr\[1\]$_DFFE_PP_/SE does not have access point

``net7914`` is a scan enable net that the ECO did not touch; the flop stands at (202.3, 210.9) um,
45 um from the nearest trimmed chain, and its neighbours were not looked at. Run again, the route's first iteration took 31 minutes, as long as the
full route's, and left 267 violations; from the 7th iteration on it held at 88 (M1 spacing 14,
M2 spacing 22, M2 shorts 17, the rest on M3 to M6). It was still iterating when this record was
written, so r24 has no ECO database, GDS, sign-off run or flat timing, and the ECO's figures above
are the flow's own, before routing.

Not done in this run: the post-route slew repair at the top (33 pins on the final extraction), the
cause of the missing access point, and the cause of the 88 violations that the ECO's route left,
which need its DRC report.
