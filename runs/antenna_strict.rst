Antennas at the SRAM pins, with a stricter deck
===============================================

OpenROAD's abstract of the SRAMs has no antenna values, and the kit's antenna deck counts a driver
that only a higher metal joins as a diode. A net from a register to an SRAM input can then break
the rule in the GDS while the router's check and sign-off's antenna check pass. The route stage
puts an ``sg13g2_antennanp`` beside each macro input and beside each gate that a macro drives
(``flow/route.tcl``) for this reason.

We ran a stricter copy of the kit's ``antenna.drc`` on the final GDS, in which no driver counts as
a diode and only a diode of more than 0.16 um2 of its own clears a gate. The copy is made at run
time from the installed deck by ``sed`` and is not committed::

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
     -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=final.gds -rd topcell=oolong_qp -rd report=antenna.lyrdb

Ratios up to 220 against the kit's limit of 200 are taken as standing, since this copy ignores
the protection that the driver's own junction gives.

.. list-table::
   :header-rows: 1

   * - Layout
     - Run time
     - Gates over 200
     - Worst cumulative ratio
   * - r10-1 (RTL r10)
     - 23 min, 3.8 GB, one thread
     - 5 gate pairs, each marked on the layers from its top metal up
     - 210.3 (Metal3, at 407.2, 695.4 um); the others 200.1 to 202.5
   * - r11-5 (RTL r11, ``make signoff`` of 1217073 and 0656285)
     - 21 min, 3.8 GB, one thread
     - 2 sites, 4 gate shapes, each marked on the layers from its top metal up
     - 206.0 (Metal3, at 407.2, 695.4 um, inside SRAM H); 200.6 at 2,062.3, 866.2 um
   * - eco-2 (ECO revision on r11-6, equal to r11-5)
     - 19 min, 3.8 GB, one thread
     - the same 2 sites as r11-5, 4 gate shapes
     - 206.0 (Metal3, at 407.2, 695.4 um, inside SRAM H); 200.6 at 2,062.3, 866.2 um

Two of the five sites lie inside SRAM outlines by their pin rows, so they are gates of the SRAMs'
own input stages: in H (210.3) and in R_even (202.5). The other three are standard cells in the
logic band: ``sg13g2_nand2_1`` at 1,781.4, 829.9 um (200.1), ``sg13g2_nor2_1`` at 826.8,
1,006.1 um (200.2), and a ``sg13g2_nand2_1`` and an ``sg13g2_inv_1`` on one net at 1,352.8,
1,018.9 um (200.3 and 200.1). Every one is under 220, so r10-1 has no site that this copy treats
as a fault, but the two SRAM inputs show that the diodes of ``flow/route.tcl`` leave H's input at
5% over the kit's ratio. The check is not part of ``make signoff``.

On r11-5 the worst site is again inside H's outline by its pin row (``u_core.u_h.u_macro``), two
gate shapes at 206.0; the other is a scan flop, ``u_core.u_seq.rf_read_address[6]``
(``sg13g2_sdfrbpq_2``), at 200.6. Both are under 220. The sites were placed by reading the
report's shapes and finding the cell under each in ``final.odb``.
