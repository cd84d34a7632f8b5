Hand-off views of runs r11-6 and eco-2
======================================

The views of both revisions were written from their signed-off databases, with nothing upstream
built again: the base from run r11-6's ``final.odb`` and ``final.gds``, the ECO revision from run
eco-2's. Each was written by the views rule of ``flow/backend.mk`` as it now stands, which adds
the pin list (``scripts/pin_list.tcl``) and names every file of the common session as a target.
Make's ``-o`` held the source databases old, and the folders were outside every rule of the layout,
so no layout stage could start. The flow scripts were those of commit 17f6c1b with the changes
that this record describes. For the base::

    make build/h_views/base/oolong_qp.lef build/h_views/base/oolong_qp_pins.csv $ARGS
    make -j2 views $ARGS
    ARGS = VIEWS_SOURCE=/var/cache/oolong-qp/s13/oolong_qp VIEWS_DIR=build/h_views/base
           BACKEND_LOGS=build/h_views/logs_base BACKEND_REPORTS=build/h_views/reports_base
           -o /var/cache/oolong-qp/s13/oolong_qp/final.odb -o /var/cache/oolong-qp/s13/oolong_qp/final.gds

and the same for the ECO revision with ``VIEWS_SOURCE=/var/cache/oolong-qp/s14/oolong_qp_eco``,
``VIEWS_DIR=build/h_views/eco`` and ``ECO_SDC=eco/func_budgets.sdc``, which are the settings that
``make eco-views`` passes. The common session ran alone at four threads, then the six model
sessions two at a time at two threads each. A third ``make views`` on each folder found nothing to
do. The common session took 80 s (base) and 67 s (ECO) with a peak of 1.36 GB, and each model
session 28 to 39 s. No log has a warning or an error.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Base (r11-6), bytes
     - ECO (eco-2), bytes
   * - ``oolong_qp.gds``
     - 103,672,750
     - 103,765,872
   * - ``oolong_qp.lef``
     - 45,448
     - 45,392
   * - ``oolong_qp_pins.csv``
     - 13,935
     - 13,978
   * - ``oolong_qp.v``
     - 10,267,729
     - 10,273,020
   * - ``oolong_qp_pg.v``
     - 12,890,062
     - 12,897,303
   * - ``oolong_qp_slow.spef``
     - 97,786,339
     - 97,872,751
   * - ``oolong_qp_typ.spef``
     - 97,786,336
     - 97,872,748
   * - ``oolong_qp_fast.spef``
     - 97,786,339
     - 97,872,751
   * - ``oolong_qp_func_slow.lib``, ``_typ``, ``_fast``
     - 201,204, 201,203, 201,205
     - 201,204, 201,203, 201,205
   * - ``oolong_qp_shift_slow.lib``, ``_typ``, ``_fast``
     - 201,680, 201,679, 201,681
     - 201,680, 201,679, 201,681
   * - ``func.sdc``, ``case_func.sdc``, ``shift.sdc``
     - 3,132, 270, 2,770
     - 3,132, 270, 2,770
   * - ``func_budgets.sdc``
     -
     - 716

The base has 17 files and the ECO revision 18. The ECO files equal those written from eco-2's
database when that run was recorded (``eco_revision.rst``, hand-off views) byte for byte, except
the date line of each SPEF and the pin list, which is new. The pin lists hold 263 signal pins each:
111 north, 85 east and 67 west in the base, and 111 north, 85 east and 67 south in the ECO, where
they run from 800.16 um to 997.92 um as ``scripts/check_eco_pins.tcl`` found.

The func models of the two revisions differ most at the load pins (up to 0.826 ns on a setup arc
of ``ld_data[50]`` at slow, and the hold of ``ld_last`` from 1.711 ns to 1.225 ns). The arcs of 22
other pins also move by more than 10 ps at slow (11 at fast). The largest is the clock-to-output of
``s_axi_rdata[31]``, 0.181 ns later in the ECO (5.245 ns against 5.064 ns at the smallest load),
with the same cells on the path. Its register's output net extracts at 0.183 pF in the ECO against
0.128 pF in the base, which points to that wire having been routed again by the ECO. This was not
traced further. The comparison below reads only the abstracts and pin lists, so it does not see
such changes, and sign-off of eco-2 passed with them.

Comparison
----------

``make compare-views VIEWS_DIR=build/h_views/base ECO_VIEWS_DIR=build/h_views/eco`` printed 134
lines of differences, one for each load pin in the abstract and in the pin list, such as::

    lef pin ld_data[0]: Metal3 RECT 0 782.73 1 783.03 -> Metal4 RECT 808.65 0 808.95 1
    pin list ld_data[0]: edge west -> south, x_um 0.500 -> 808.800, y_um 782.880 -> 0.500, layer Metal3 -> Metal4
    compare_views: abstract: 67 pins differ, 67 of them ld_*, 0 others; 0 ld_* pins unchanged; other differences: none
    compare_views: pin list: 67 pins differ, 67 of them ld_*, 0 others; 0 ld_* pins unchanged; other differences: none
    compare_views: PASS exactly the 67 ld_* pins differ, in the abstract and in the pin list

The obstructions and the macro's outline are equal, and the order numbers of the load pins did not
change, since both edges list them in the written order.

The comparison was made to fail on altered copies of the ECO folder:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - pin list with ``res_data[5]`` moved from y = 620.34 um to 1300 um
     - ``FAIL pin list: pins other than ld_* differ: res_data[5]``, and the folder's abstract and
       pin list disagree; exit 1, and ``make compare-views`` on it ends with error 1
   * - abstract and pin list with ``irq`` moved 29 um west, and the Metal5 and TopMetal1
       obstructions cut to 1700 um
     - ``FAIL abstract: pins other than ld_* differ: irq``, ``FAIL abstract: obstructions``,
       ``FAIL pin list: pins other than ld_* differ: irq``; exit 1
   * - pin list with ``ld_last`` left at its base place
     - ``FAIL pin list: 1 ld_* pins did not change``; exit 1
   * - the base folder against itself
     - ``FAIL abstract: 67 ld_* pins did not change``; exit 1
   * - a folder with no files
     - ``FAIL .../oolong_qp.lef: missing``; exit 2

The rule's own check was made to fail too. Given one more file in its list of common views than the
session writes, the common session ran and make stopped with ``views: .../oolong_qp_never.txt was
not written`` (error 1). ``scripts/pin_list.tcl``, run on eco-2's database with ``res_data[5]``'s
pin moved about 736 um inside the outline in memory, stopped with ``pin_list: res_data[5] touches 0
edges of the outline`` and wrote no list (exit 1).

Layers over the keep-out
------------------------

In both abstracts the obstructions cover none of the keep-out (0, 0 to 790, 520 um) on Metal1 to
Metal4 and all of it on Metal5 and TopMetal1, and 8 ``VDD`` and 8 ``VSS`` TopMetal1 pin straps
cross it. There is no obstruction on any cut layer and nothing on TopMetal2.

The databases were read by an OpenROAD query kept in the build folder, not committed, which visits
every special and signal wire shape and via of every net (1,272,111 signal shapes in r11-6,
1,273,723 in eco-2), every instance, pin and obstruction, and counts those whose box overlaps the
keep-out. Both revisions give the same counts::

    over keep-out: obstruction Metal1 1   (and one each on Metal2, Metal3, Metal4)
    over keep-out: pin TopMetal1 16
    over keep-out: special Metal5 16
    over keep-out: special TopMetal1 16
    over keep-out: special_via Metal5 128, TopMetal1 128, TopVia1 128

No signal wire, no via below Metal5 and no instance lies over it. The Metal5 straps run east-west
every 30.24 um from y = 34.91 um to 490.51 um, and the TopMetal1 straps north-south at the grid's
100.32 um pitch.

The integration notes stated that the top level may route to its sensor macros on Metal5 and
above over the keep-out. Neither the abstract nor the layout gives that: Metal5 and TopMetal1 are
obstructed in the abstract and carry supply straps in the layout. What is free over the keep-out is
Metal1 to Metal4 and TopMetal2. The obstruction logic of ``flow/views.tcl`` was not changed, and
the integration notes now state the finding.

Not checked
-----------

- No top-level tool has read the views: no placement with the abstract, no timing with the models
  or the SPEF, no LVS with the supply netlist.
- The models were not compared with sign-off's timing of the block.
- ``make views`` and ``make eco-views`` were not run with their own folders, since that would build
  the layout in ``build/``. ``make eco-views`` passes the same settings to the same rule as above.
- The SDCs source the sign-off tool's procedures from its installation, so they cannot be read
  where that is not installed.
- The keep-out query is not a committed script.
