Macros and supply grid held in the ECO revision
===============================================

The ECO revision's sign-off now holds TopVia1 and TopMetal1 as frozen layers
(``layers = ["TopVia1", "TopMetal1"]`` in ``signoff/oolong_qp_eco.toml``). Every
``set_routing_layers`` in ``flow/`` routes signals and clocks on Metal2 to Metal5, so those two
layers carry only the grid. The nine macros and the Metal5 straps
cannot be named there without holding every cell's place and every signal wire on Metal5.
``scripts/check_eco_frozen.tcl`` compares them with the base instead, together with the TopMetal1
straps and the TopVia1 vias. It is ``make check-eco-frozen`` and runs among the project checks of
``make signoff``.

Neither revision's final database exists on this machine yet, so we tried both holds on the placed
database of the r12 layout run, copied once its place stage had finished. ``build/fz_base`` and
``build/fz_same`` hold byte-identical copies of it as ``final.odb``. ``build/fz_moved`` was written
by the demo script, which moves one macro and two VDD straps::

   DEMO_INPUT=build/fz_base/final.odb DEMO_OUTPUT=build/fz_moved/final.odb \
     openroad -no_init -exit scripts/frozen_demo.tcl

   frozen_demo: u_core.u_v.u_macro moved 10.08 um east
   frozen_demo: VDD strap on TopMetal1 at (2678.400 18.680) (2682.400 1694.070) moved by (4.56 0.00) um
   frozen_demo: VDD strap on Metal5 at (1418.785 1385.000) (2091.985 1387.000) moved by (0.00 2.52) um

Project check
-------------

We ran the make target with the two folders in place of the revisions, and with ``-o`` on both
databases so that make would not try to build them::

   make -o build/fz_base/final.odb -o build/fz_same/final.odb check-eco-frozen \
     BACKEND_OUT=build/fz_base ECO_OUT=build/fz_same

   check_eco_frozen: PASS 9 macros, 6888 Metal5 supply shapes, 54 TopMetal1 shapes, 8637 TopVia1 vias unchanged

The same against ``build/fz_moved`` failed, and make stopped with error 1::

   check_eco_frozen: macro in the base only (1): u_core.u_v.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist 270.240 1210.440 R0 FIRM
   check_eco_frozen: macro in the ECO only (1): u_core.u_v.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist 280.320 1210.440 R0 FIRM
   check_eco_frozen: Metal5 in the base only (1): VDD Metal5 wire STRIPE 1418.785 1385.000 2091.985 1387.000
   check_eco_frozen: Metal5 in the ECO only (1): VDD Metal5 wire STRIPE 1418.785 1387.520 2091.985 1389.520
   check_eco_frozen: TopMetal1 in the base only (1): VDD TopMetal1 wire STRIPE 2678.400 18.680 2682.400 1694.070
   check_eco_frozen: TopMetal1 in the ECO only (1): VDD TopMetal1 wire STRIPE 2682.960 18.680 2686.960 1694.070
   check_eco_frozen: FAIL differences from the base: 2 macro, 2 Metal5, 2 TopMetal1

Each run took about 5 s and 545 MB. A check that cannot judge fails as well. A missing ECO database
gave ``check_eco_frozen: FAIL cannot read build/oolong_qp_eco/final.odb``, and the r12 floorplan
database as the base, which has no grid yet, gave
``check_eco_frozen: FAIL no supply shape on Metal5 in /var/cache/oolong-qp/r12/oolong_qp/2_floorplan.odb``.

Sign-off's frozen check
-----------------------

::

   signoff run signoff/oolong_qp_eco.toml --only frozen -D base=fz_base -D layout=fz_moved \
     --out build/signoff/fz_moved -j 2

   FAIL  frozen       7 of 9 items passed, 73 s
           fail layer/TopMetal1: 1 changes: VDD (wire 4000 new at 2684.96 18.68)
           fail listed: 4 frozen.except names that match no change: ld_valid, ld_ready, ld_last, ld_data*

``report.json`` gives ports, logic, clock_tree, pins, pin_order, outline and layer/TopVia1 as
passed with 0 changes. The moved macro only shows as ``cells_moved`` = 1, which the 3% goal
absorbs, and the moved Metal5 strap does not show at all. Those two are what the project check is
for. The ``listed`` item fails because the demo moves no load-stream port, so it says nothing about
the holds.

Sign-off would not judge the identical copy. With ``-D layout=fz_same`` it stopped with
``error run: frozen.start is the final layout itself``. We therefore wrote ``build/fz_marked``, the
base with one block property added (``odb::dbStringProperty_create`` on the block, then
``write_db``) and nothing else changed. Against it, all items but ``listed`` passed, both layer
items with 0 changes and every ``cells_*`` and ``nets_rerouted`` figure at 0.
``check_eco_frozen`` passed on it with the same counts as above.

On run r12c's layouts
---------------------

Both holds were then judged on run r12c's final databases (``runs/r12.rst``), the ECO revision built
on the base by ``make eco-revision`` with the flow of commit 9383c5e::

   make check-eco-frozen
   check_eco_frozen: PASS 9 macros, 6888 Metal5 supply shapes, 54 TopMetal1 shapes, 8637 TopVia1 vias unchanged

   signoff run signoff/oolong_qp_eco.toml -j 6 --record
   PASS  frozen       9 of 9 items passed, 964 s

The ECO stage moved 67 port cells and routed 165 signal nets again, and none of them reached
TopVia1 or TopMetal1, so both layer items passed on a routed layout.

Not checked
-----------

- ``make signoff`` as one command was not run with the new check in its list: on run r12c the
  check ran by hand with the same target, while both sign-off runs were under way.
- The failure on a base with no macros was not seen, for want of such a database.
