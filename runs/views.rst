Hand-off views of runs r11-6, eco-2 and rel-1
=============================================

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

Figures of run rel-2's views
----------------------------

Run rel-2 (``release.rst``, release 1.0) wrote both revisions' views in its ``make release``. The
figures that ``doc/integration.rst`` now quotes were read from them by the same commands as below
(with ``REL2`` for its build folder), after the run had ended. ``scripts/view_figures.py`` printed
for the base::

    clock tree path, func, cell_rise, ns: clk min, clk max, s_axi_aclk min, s_axi_aclk max
      slow 0.351 2.957 2.871 2.939
      typ  0.232 2.006 1.844 1.901
      fast 0.164 1.458 1.261 1.302
    clock-to-output, func slow, cell_rise over every output and load, ns
      clk        3.567 (ld_ready, 0.001 pF) to 6.135 (irq, 0.300 pF), 75 outputs
      s_axi_aclk 4.444 (scan_out[7], 0.001 pF) to 6.890 (s_axi_rresp[1], 0.300 pF), 40 outputs
    hold, func slow, rise_constraint over every input, ns
      clk        0.805 (ld_valid) to 1.896 (scan_in[4]), 74 inputs
      s_axi_aclk 0.853 (s_axi_wvalid) to 1.372 (s_axi_wdata[13]), 62 inputs

and for the ECO revision::

    clock tree path, func, cell_rise, ns: clk min, clk max, s_axi_aclk min, s_axi_aclk max
      slow 0.351 2.956 2.869 2.936
      typ  0.232 2.005 1.842 1.899
      fast 0.164 1.457 1.260 1.300
    clock-to-output, func slow, cell_rise over every output and load, ns
      clk        3.397 (ld_ready, 0.001 pF) to 6.135 (irq, 0.300 pF), 75 outputs
      s_axi_aclk 4.452 (scan_out[7], 0.001 pF) to 6.886 (s_axi_rresp[1], 0.300 pF), 40 outputs
    hold, func slow, rise_constraint over every input, ns
      clk        0.993 (ld_data[42]) to 1.896 (scan_in[4]), 74 inputs
      s_axi_aclk 0.866 (s_axi_wvalid) to 1.369 (s_axi_wdata[13]), 62 inputs

The base's output equals, line for line, that of models written by ``flow/views.tcl`` from trial
rP's final database (the same layout, ``route_gate.rst``) in a scratch folder before the run
ended. ``scripts/keepout_layers.tcl`` printed the same "over keep-out" and "abstract over
keep-out" lines for both revisions of rel-2 as for rel-1's base below (every line that the
listing below shows, before its "..."); only the visited counts
differ (base: 85,401 nets, 241,885 instances; ECO: 85,461 nets, 241,827 instances).

Figures of run rel-1's views
----------------------------

Run rel-1 (``release.rst``) wrote both revisions' views into its build folder, ``build/views``
and ``build/views_eco``, from ``build/oolong_qp/final.odb`` and ``build/oolong_qp_eco/final.odb``.
The figures that ``doc/integration.rst`` quotes were read from those files by two scripts of
this checkout, nothing being written into the build folder (``REL1`` stands for it)::

    python3 scripts/view_figures.py $REL1/views
    python3 scripts/view_figures.py $REL1/views_eco
    KEEPOUT_DB=$REL1/oolong_qp/final.odb KEEPOUT_LEF=$REL1/views/oolong_qp.lef \
      openroad -no_init -exit -threads 1 scripts/keepout_layers.tcl
    KEEPOUT_DB=$REL1/oolong_qp_eco/final.odb KEEPOUT_LEF=$REL1/views_eco/oolong_qp.lef \
      openroad -no_init -exit -threads 1 scripts/keepout_layers.tcl

``scripts/view_figures.py`` reads the three func models of a folder. It took under a second for
each folder and printed, for the base::

    clock tree path, func, cell_rise, ns: clk min, clk max, s_axi_aclk min, s_axi_aclk max
      slow 0.359 2.922 2.993 3.063
      typ  0.239 1.980 1.893 1.955
      fast 0.169 1.451 1.283 1.327
    clock-to-output, func slow, cell_rise over every output and load, ns
      clk        3.576 (scan_out[5], 0.001 pF) to 6.369 (scan_out[0], 0.300 pF), 75 outputs
      s_axi_aclk 4.628 (scan_out[7], 0.001 pF) to 6.951 (s_axi_wready, 0.300 pF), 40 outputs
    hold, func slow, rise_constraint over every input, ns
      clk        0.924 (ld_valid) to 1.957 (ld_data[47]), 74 inputs
      s_axi_aclk 0.764 (s_axi_wdata[21]) to 1.561 (s_axi_wdata[27]), 62 inputs

and for the ECO revision the same clock tree path arcs but for ``s_axi_aclk`` min 1.282 ns at
fast, with::

    clock-to-output, func slow, cell_rise over every output and load, ns
      clk        3.577 (scan_out[5], 0.001 pF) to 6.369 (scan_out[0], 0.300 pF), 75 outputs
      s_axi_aclk 4.651 (scan_out[7], 0.001 pF) to 6.940 (s_axi_wready, 0.300 pF), 40 outputs
    hold, func slow, rise_constraint over every input, ns
      clk        1.002 (ld_data[1]) to 1.731 (scan_in[2]), 74 inputs
      s_axi_aclk 0.763 (s_axi_wdata[21]) to 1.561 (s_axi_wdata[27]), 62 inputs

The clock tree path arcs are those that ``release.rst`` lists for rel-1 (the first value of each
``cell_rise`` table), and the integration notes give r11-6's as the rise arcs too. How the notes'
other ranges were read from r11-6's models is not recorded, and those models were not at hand
here, so their definition was inferred: the script reads the rise values, and at each end of each
range rel-1's rise values lie within 0.07 ns of r11-6's (clock-to-output 3.60 to 6.05 ns from ``clk``, 4.60 to
6.91 ns from ``s_axi_aclk``; hold 0.99 to 1.95 ns after ``clk``, 0.80 to 1.63 ns after
``s_axi_aclk``), while the fall constraints would put the smallest hold after ``clk`` at 1.21 ns
(``ld_valid``). The one exception is the latest clock-to-output from ``clk``, 6.369 ns in rel-1
against r11-6's 6.05 ns: it is ``scan_out[0]`` at the tables' largest load (0.30 pF), whose arc
at the smallest load is 5.063 ns, with ``irq`` next at 6.162 ns. Which output gave r11-6's figure
was not checked.

The script stops with exit 1 on a bad input, as seen on copies in ``/tmp`` of rel-1's base
models:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - ``func_slow.lib`` cut to its first 100,000 bytes
     - ``the file ends inside cell_fall(template_1) opened at line 3230, in the middle of a
       statement``
   * - ``func_slow.lib`` cut to its first 3,000 lines
     - ``the file ends inside pin(res_data[28]) opened at line 3000``
   * - ``func_typ.lib`` removed
     - ``.../oolong_qp_func_typ.lib: missing``
   * - ``ld_last``'s hold value written ``1.71O33``
     - ``line 165: pin ld_last: rise_constraint value '1.71O33' is not a number (line 168)``
   * - ``s_axi_aclk``'s ``max_clock_tree_path`` arc removed
     - ``no max_clock_tree_path arc on s_axi_aclk``

``scripts/keepout_layers.tcl`` is the keep-out query above written as a script. It took 17 s
(base) and 20 s (ECO) at one thread and printed for the base::

    keepout_layers: visited 86134 nets (1270107 signal shapes and vias, 49298 special), 241301 instances, 265 block terminals, 4 obstructions, 2 blockages
    over keep-out: obstruction Metal1 1, Metal2 1, Metal3 1, Metal4 1
    over keep-out: blockage none
    over keep-out: instance none
    over keep-out: pin TopMetal1 16
    over keep-out: special Metal5 16, TopMetal1 16
    over keep-out: special_via Metal5 128, TopMetal1 128, TopVia1 128
    over keep-out: signal none
    over keep-out: signal_via none
    over keep-out: special Metal5: VSS 8, VDD 8, east-west, width 2.0 um, y = 34.91 to 490.51 um (centres 35.91 to 489.51, steps 30.24 um)
    over keep-out: special TopMetal1: VSS 8, VDD 8, north-south, width 4.0 um, x = 39.84 to 776.32 um (centres 41.84 to 774.32, steps 30.24/70.08 um)
    keepout_layers: abstract .../views/oolong_qp.lef, 327 rectangles, keep-out 0.0 0.0 790.0 520.0 um
    abstract over keep-out: obstruction Metal5 1, TopMetal1 1
    abstract over keep-out: pin TopMetal1 16
    abstract over keep-out: obstruction Metal1 covers 0.0% of it
    ...
    abstract over keep-out: obstruction Metal4 covers 0.0% of it
    abstract over keep-out: obstruction Metal5 covers 100.0% of it
    abstract over keep-out: obstruction TopMetal1 covers 100.0% of it
    abstract over keep-out: pin TopMetal1: 16 shapes of 2 pins: VSS 8, VDD 8

The ECO revision printed the same lines but for its paths and the visited line (86,197 nets,
1,272,137 signal shapes and vias, 241,242 instances). These are the counts that r11-6 and eco-2
gave above. A via counts once on each layer it has a box on, so the 128 supply vias, each with
four TopVia1 cuts, count 128 on TopVia1. The number of signal shapes visited differs from that
given above for r11-6 and eco-2 (1,272,111 and 1,273,723), since the databases differ and that
query's way of counting was not kept. To see that the walk finds signal wiring where there is
some, the base was read over the rectangle north of the keep-out,
``KEEPOUT_UM="0 520 790 1040"``: 55,046 signal wire shapes on Metal2 to Metal5, 19,839 instances
(one SRAM macro and 11,763 fill and decap cells among them), and 46 Metal3 pins in the database
and in the abstract.
An abstract with a ``POLYGON`` in place of the Metal5 obstruction, a ``RECT`` with three numbers,
and a missing file each stopped the script with a message (exit 1).

Not checked
-----------

- No top-level tool has read the views: no placement with the abstract, no timing with the models
  or the SPEF, no LVS with the supply netlist.
- The models were not compared with sign-off's timing of the block.
- ``make views`` and ``make eco-views`` were not run with their own folders, since that would build
  the layout in ``build/``. ``make eco-views`` passes the same settings to the same rule as above.
- The SDCs source the sign-off tool's procedures from its installation, so they cannot be read
  where that is not installed.
- The keep-out counts of r11-6 and eco-2 came from a query that was not kept.
  ``scripts/keepout_layers.tcl`` gives the same counts on rel-1's databases and abstracts.
