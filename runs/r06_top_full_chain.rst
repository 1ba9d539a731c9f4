r06: despina_fce placed by one make command on the r04 partition
================================================================

``make despina_fce`` at commit f6eb9e5 ran the whole chain in one build: fce_link through detailed
placement (r04), its LEF and its timing views for the slow, typical and fast corners, each written
in a session of its own, and then the top through detailed placement on those views. The top's RTL
is that of commit 42e3b88, which later commits do not change.

.. list-table::
   :header-rows: 1

   * - run
     - partition views
     - cells
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - repair time
   * - r05
     - r02
     - 21,015
     - +2.9
     - 0
     - 9.5%
     - 10.5 min
   * - r06
     - r04
     - 20,883
     - +1.1
     - 0
     - 9.6%
     - 0.8 min

The tightest paths are the fan-out register of stream 1 into ``u_link7`` (+1.1 ps), the
``tx1_valid`` input (+1.3 ps), the write bus into ``u_link0`` and ``u_link1`` (+4.2 ps), and the
summers' first stage (+4.6 ps). Every one of them crosses the die or a partition boundary, so the
clock tree between the levels will move them. Hold, the tree and the partition's inside are not
judged here.
