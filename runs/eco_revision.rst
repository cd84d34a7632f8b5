ECO revision: load stream on the south edge
==========================================

The ECO revision moves the 67 load-stream pins from the west edge to the south edge east of the
keep-out and tightens three port budgets (load inputs 4.8 ns, ``ld_ready`` 4.3 ns, result outputs
4.8 ns). It is built by ``eco/load_south.tcl`` on the base's routed database before fill, then by
the base's finishing stage, and judged by ``signoff/oolong_qp_eco.toml`` against the base's
sign-off database.

Two runs were made. Run eco-1 took the script before its final summary line was reworded, on run
r11-5's database, at six threads, in scratch folders. Run eco-2 took commit b598807 in a clean
clone (``make eco-revision -o build/oolong_qp/5_5_hold.odb BACKEND_THREADS=8``, with
``build/oolong_qp`` and ``build/flow/reports`` linked to run r11-6's), so the base was not built
again. Run r11-6's ``5_5_hold.odb`` is equal byte for byte to r11-5's, and eco-2's ECO database is
equal byte for byte to eco-1's.

Cause and fix
-------------

Read on the base with the ECO's budgets, before any change, the load inputs had +0.424 ns at slow,
``ld_ready`` +3.043 ns and the result outputs +1.462 ns, so the base already met the ECO's budgets
at its west pins, as the plan asks. The load registers stand at the keep-out's north-east corner,
about 0.6 mm from the south pins against 1.2 mm from the west ones.

The first trial read the base's extraction after moving the pins, which put the moved nets back
at their old west-edge wires, so the slack did not change at all (+0.424 ns). It also ran
``repair_design`` over the whole database, which found 7 fanout violations on nets that the base's
sign-off passes, and inserted 9 buffers on them (``RSZ-0035``, ``RSZ-0038``). The run was
stopped. The script now drops the moved nets from a copy of the base's SPEF and estimates them
from placement, and it repairs only setup and hold.

The port buffers moved from the west edge (``sg13g2_buf_1`` to ``buf_4``) to the end of each wire
with the weak driver, and all 67 became ``sg13g2_buf_8``. The shorter input paths then missed hold
(-0.105 ns at fast on placement estimates), and the hold repair added 64 buffers. No setup repair
was needed.

Results
-------

From ``build/flow/reports_eco/eco_load_south.txt`` of run eco-2:

::

    base, ECO budgets      load inputs     setup slow   0.424 ns
    pins moved             load inputs     setup slow   0.906 ns
    pins moved             setup slow   0.491 ns TNS     0.000 ns, hold slow  -0.195 ns, hold fast  -0.105 ns
    hold repair            setup slow   0.491 ns TNS     0.000 ns, hold slow   0.098 ns, hold fast   0.053 ns
    cells: 64 added, 0 resized, 67 port buffers moved and sized up, 0 others moved, 0 removed, of 87401
    nets routed again 198
    detailed route violations 0
    antenna violations 0
    ECO, extracted         load inputs     setup slow   0.461 ns
    ECO, extracted         ld_ready        setup slow   2.976 ns
    ECO, extracted         result outputs  setup slow   1.461 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r11-6), ECO budgets
     - ECO revision
   * - Load inputs, setup at slow, extracted
     - +0.424 ns (west pins)
     - +0.461 ns (south pins)
   * - ``ld_ready``, setup at slow
     - +3.043 ns
     - +2.976 ns
   * - Result outputs, setup at slow
     - +1.462 ns
     - +1.461 ns
   * - Setup, sign-off, func at slow
     - +0.491 ns (base budgets)
     - +0.456 ns
   * - Hold, sign-off, fast
     - +0.053 ns
     - +0.053 ns
   * - Cells added, removed, resized, moved (sign-off's frozen check)
     -
     - 64, 0, 67, 67 (the 67 port buffers are both moved and resized); nets rerouted 233
   * - Touched cells, of 87,457 placed
     - 3% at most
     - 0.226%
   * - DRC, LVS, antenna, IR
     - 0, clean, 0, 0.141%
     - 0, clean, 0, 0.141%

The stage took 17 minutes at eight threads with a peak of 9.2 GB (eco-2), and 21 minutes at six
(eco-1). Finishing took 26 s.

Sign-off
--------

Run eco-1, judged with ``-D base=`` and ``-D layout=`` pointing at r11-5's and eco-1's folders:
every check passed but ``record``, for which ``runs/signoff.csv`` had no row of the ECO revision
yet (``SIGNOFF FAIL oolong_qp_eco: 30 passed; failed: record``). ``frozen`` passed with the notes
``pins: frozen.except allows 67 changes`` and ``pin_order: frozen.except allows 67 changes``.
The scan shift simulation on eco-1's netlist passed (``SCAN PASS``, all eight chains, 34 min),
and ``scripts/check_eco_pins.tcl`` passed on it (67 pins from 800.16 um to 997.92 um in the
written order). The same script fails on the base's database, where the pins are on the west
edge (134 problems, exit 1).

Run eco-2 was judged with ``--record`` in its clone, which wrote the ECO revision's 16 rows into
``runs/signoff.csv``: ``SIGNOFF PASS oolong_qp_eco: 30 passed; not applicable: rebuilt, levels,
faults, record`` (``eco-2_signoff.txt``, 66 min at seven cores). Its ``record`` check compared
nothing, since the run wrote the figures. Judged again in the same clone against those rows
(``-j 8``, 50 min): ``SIGNOFF PASS oolong_qp_eco: 31 passed; not applicable: rebuilt, levels,
faults``, with ``record`` 18 of 18 items passed (``eco-2_rejudged_signoff.txt``). eco-2's
``final.odb`` and netlist equal eco-1's byte for byte, and ``scripts/check_eco_pins.tcl`` passed on eco-2's database as well.

The stricter antenna deck (``antenna_strict.rst``) on eco-2's GDS found the same two sites as on
the base, 206.0 and 200.6, both under 220, at the places where r11-5's GDS had them.

Hand-off views
--------------

The ECO revision's views were written from eco-2's database by the rule that ``make eco-views``
calls (``make views VIEWS_SOURCE=build/oolong_qp_eco VIEWS_DIR=build/views_eco
ECO_SDC=eco/func_budgets.sdc``, with ``-o`` on the ECO's ``final.odb`` and ``final.gds``, since
the clone's base files were links to r11-6's folder): 17 files in 2 min 23 s, the LEF equal to the
one written from eco-1. Its load pins are on Metal2 and Metal4 at the south edge.

Not checked
-----------

- ``make signoff`` with both revisions, as now written, has not run end to end. The base of eco-2
  comes from run r11-6, whose ``make signoff`` was started before the ECO targets existed.
