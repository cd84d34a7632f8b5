ECO stage on a routed database
==============================

``flow/eco.tcl`` repairs setup and hold on a routed database with wires extracted by OpenRCX
(``IHP_rcx_patterns.rules``), takes up the wires of every net on a new, resized or moved cell, and
routes them again with an incremental global route and the detailed router. It is ``make eco``,
and it is not yet part of the chain to the GDS.

It was tried only on the routed database of the rtl-4 trial (``signoff_first_route.rst``), with the
setup repair left out, four threads. Extraction and the first reading gave::

   eco: routed   setup slow  -5.950 ns, hold slow  -0.091 ns, hold fast  -0.268 ns
   eco: 274 nets routed again

against sign-off's -7.337 ns and -0.231 ns on the same layout. The detailed router then stopped
while reading the existing wires::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2656.8, 405.3) end=(2665.44, 405.72), layer Metal3 on net scan_out[3]
   Error: eco_test.tcl, 74 DRT-1010

75 such lines named nets on the block's pins, where the wire jogs one track onto an off-track pin,
and the trial's single tie net of 5,155 loads. The database itself holds these wires as orthogonal
segments. With the wires of every pin net (259) and of the tie net taken up first, the router read
the database and ran its first pass in 6 minutes (1,609 violations left after it, on a database
whose repair had moved 274 nets), and the trial was stopped there. The stage now takes up the pin
nets' wires as well.

Not checked: the stage on the final database, its setup repair, the routed result after the
router's later passes, and sign-off of an ECO'd layout.
