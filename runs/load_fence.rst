Load-stream registers: fence region stopped the placer
======================================================

The load stream's boundary registers belong near the keep-out's north-east corner, within reach of
the west pins of the base revision and of the south pins of the ECO revision. The first attempt
fenced them in an exclusive region of 200 x 200 um east of H's halo. Global placement diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                 40000.000 um^2
   [INFO GPL-0017] Fixed instances area:        84997.382 um^2
   [INFO GPL-0019] Utilization:                    -9.019 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density -0.0900.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
   step length (Inf or NaN).

The placer counted more fixed area in the region than the region holds, which gave a negative
density. It did so with and without the keep-out's placement blockage, so the region itself was the
cause.

Fix
---

The floorplan stage now finds the registers by query (every flop within two gates of an ``ld_*``
input, and the flop driving ``ld_ready``), sets them down in legal rows beside the corner, four to a
row, and holds them fixed through global placement. The scan stage releases them after global
placement, so detailed placement and repair may still move them.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Exclusive region
     - GPL-0305, no placement
   * - Registers set down and held
     - placement completes; 134 load registers beside the corner (current RTL)

Not checked yet: the load paths' slack against the ECO budgets (4.8 ns in, 4.3 ns out), which needs
the ECO constraints.
