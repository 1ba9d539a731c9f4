r15: despina_fce, an early clock branch for the receive registers (trial)
======================================================================

Review case C5 gives the 132 receive registers (``rx0`` to ``rx3``, data and valid) a branch of
their own off the ``clk_core`` tree, with at most 250 ps of insertion at SS. The trial built that
branch at the top's clock tree stage, on the placed database of r12 and the partition views written
from r10's routed final stage, and compared it with the unchanged stage on the same inputs. Its two hook
scripts ran from a scratch build and are not part of the flow.

The receive registers' clock pins were taken off the net before ``clock_tree_synthesis``. After
the tree, a BUFx12f beside the first load on the clock pin's net started the branch, ahead of the
root buffer and the delay buffers that balance the partitions. Four BUFx12f repeaters followed
along the spine at about 108 um steps to a split at x = 540 um, one BUFx12f went up the ``rx0`` and
``rx1`` column and one on to the strip under the notch, and eight BUFx12 leaves drove 16 or 17
registers each. The 15 buffers are SLVT, because LVT was about 45 ps slower, and the stage's
``detailed_placement`` and ``check_placement`` passed.

.. list-table::
   :header-rows: 1

   * - clock tree stage, SS, placement parasitics
     - unchanged
     - early branch
   * - receive register insertion, ``rx0`` and ``rx1``
     - 725 to 745 ps
     - 292 to 294 ps
   * - receive register insertion, ``rx2`` and ``rx3``
     - 729 to 769 ps
     - 302 to 309 ps
   * - mean register arrival (SS, FF)
     - 699.7, 427.9 ps
     - 681.0, 418.0 ps
   * - summer to receive register, setup and hold after repair
     - +353.8, +19.4 ps
     - +16.7, +231.2 ps
   * - receive register to port, setup and hold after repair
     - +105.8, +35.9 ps
     - -0.3, +42.6 ps
   * - stage worst setup and hold, hold buffers
     - +3.07, +7.29 ps, 1,004
     - -0.33, +5.77 ps, 1,235

The receive registers lie 550 to 725 um from the ``clk_core`` pin on the west edge, and on the
stage's M7 estimate a repeated wire costs about 0.33 ps per um, with about 45 ps for the pin's
driver and 30 ps at the leaves. On global routes the branch read 342 to 344 ps (``rx0``, ``rx1``)
and 395 to 404 ps (``rx2``, ``rx3``), since the router put the leaf nets on M1 to M3 and part of the
split on M5. The global route stage with its repair stopped with ``[ERROR GRT-0228] Horizontal edge
usage exceeds the maximum allowed`` during setup repair over partition B4, and was not pursued.

The port budgets of the constraints count from the tree's mean arrival, as every port of both
levels does. Against that reference the early registers launched about 400 ps ahead, missed output
hold by 296 ps, and the stage's hold repair added 231 buffers that moved the data back to where the
balanced tree had it. With the receive outputs timed from the clock pin instead (a copy of the
constraints, not in the project), the branch left 119 ps for register, inverter and output buffer,
``rx2_data[28]`` missed setup by 18 ps, and eight scan paths from a receive register into a
register on the balanced tree kept a hold miss of 205 ps after repair (RSZ-0064).

Result: the branch cannot reach 250 ps from the west-edge clock pin, and with the port budgets as
constrained it gains nothing. On the balanced tree the receive registers meet their output budget
with 105.8 ps to spare at this stage. Case C5 stays open in the review table, and the flow keeps
the receive registers on the balanced tree.
