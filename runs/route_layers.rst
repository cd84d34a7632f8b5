Routing: layer adjustments and the first routed database
========================================================

``flow/route.tcl`` routes the clock-tree database on Metal2 to Metal5, with Metal1 for pin access
only. It reads the SDC with the tree built, global-routes, repairs timing and antennas on the
global-route estimate, and starts detailed routing only when global routing leaves no overflow and
setup is within 5% of the period (0.435 ns).

Global route: layer adjustments
-------------------------------

The first global route held back Metal2 by 0.65, Metal3 by 0.5 and the upper layers by 0.15, which
had halved detailed-route time on another IHP block. Here it ran all 50 congestion passes and left
overflow in the C channel and at the east opening beside ``R_odd`` (556 of the 644 congested gcells
had no capacity left at all)::

    Metal2          241271        138444           57.38%             1 /  2 / 60
    Metal3          427240        277628           64.98%            13 /  1 / 298
    Metal4          584526        189391           32.40%             0 /  2 / 125
    Metal5          801739        256594           32.00%             6 /  0 / 317
    Total          2054776        862057           41.95%            20 /  5 / 800
    [INFO GRT-0303] Global routing runtime = 00:22:28

The detours also spoilt the estimate (setup WNS -13.96 ns and hold WNS -2.48 ns at global route,
against -2.89 ns and +0.13 ns after the tree). The C channel is 100 um tall and carries three 64-bit
read buses and their write data past the R row, so Metal3's capacity there decides.

With 0.5 on Metal2, 0.25 on Metal3 and 0.1 above, the same database routed without overflow::

    Total          2463053        812996           33.01%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:02:26

.. list-table::
   :header-rows: 1

   * - Adjustment (Metal2, Metal3, Metal4/5)
     - Total overflow
     - Runtime
     - Setup WNS, slow
     - Hold WNS, slow / fast
   * - 0.65, 0.5, 0.15
     - 800
     - 22 min
     - -13.96 ns
     - -2.48 / -2.15 ns
   * - 0.5, 0.25, 0.1
     - 0
     - 2 min
     - -3.79 ns
     - -0.29 / -0.49 ns

Detailed route
--------------

The database misses the gate on setup (-3.79 ns from logic depth, see ``cts_sram_clock.rst``), so
it was routed with ``ROUTE_ANYWAY=1`` and ``ROUTE_REPAIR=0`` (no timing or antenna repair) only to
show sign-off every class of violation. A database for sign-off proper needs the repaired route.

The router reached zero violations after 35 minutes on eight threads (5.8 GB at peak)::

    Completing 100% with 16464 violations.
    Completing 100% with 6536 violations.
    ...
    Completing 100% with 0 violations.
    [INFO ANT-0002] Found 399 net violations.

The 399 antenna nets are left because antenna repair was skipped. A first attempt reached the same
point and then stopped on a line of the script that had been edited while it ran, before the
database was written; the script is not edited while a stage runs.

Not yet run: the repaired route (timing and antenna repair at global route, antenna rounds after
detailed route) on a database that passes the gate.
