Integration notes
=================

oolong-qp is one hard block, ``oolong_qp``, with its pins on the north, west, east and (in the ECO
revision) south edges. These notes list what the top level must provide and check. The ports,
registers, frames and reset behaviour are specified in :doc:`interface`, and the floorplan, power
grid and port budgets in :doc:`plan`.

Clocks
------

- ``clk`` is the core clock at 115 MHz. ``s_axi_aclk`` is divided by two from it outside the
  block, and every rising edge of ``s_axi_aclk`` coincides with a rising edge of ``clk``.
- The block times the two clocks as one synchronous pair and passes information between them in
  held registers, so the top level must keep them related. The skew allowed between the two pins
  is given in the integration limits of :doc:`interface`. The top level must check it after its
  own clock tree is built, at every corner, because the block's hold repair counts on it.
- In scan shift both pins carry the 25 MHz tester clock in phase, with the divider bypassed, so
  that chain 7 (the AXI domain) shifts with chains 0 to 6.
- Both clocks must run whenever either reset is asserted. The synchronizers and the clears need
  clock edges to act.

Resets
------

- ``rst_n`` and ``s_axi_aresetn`` are independent and active low. They may be asserted and released
  at any time and in any order, without reference to a clock edge, because the block synchronizes
  both edges of each.
- Each must be held for the minimum length given in :doc:`interface`. A shorter pulse may be missed
  or may reset only part of the logic.
- ``test_mode`` must be 0 in functional operation. With ``test_mode`` at 1 the reset pins drive the
  logic directly, which the tester uses to control the resets during scan.
- A core reset does not reset the AXI4-Lite slave, and an AXI reset does not stop a solve. Software
  that resets only the core must expect SLVERR on accesses in flight. The load source must resend
  the whole frame, and the result sink must drop a result frame that was cut by the reset.

Streams and bus
---------------

- The load source sends each problem as one frame and may insert idle cycles anywhere. It must keep
  ``ld_valid`` and its data stable until the beat is taken. ``ld_ready`` is low during a solve and
  while a result frame is pending, which can last as long as the result sink holds ``res_ready``
  low. The source must not treat a long ``ld_ready`` low as an error.
- The result sink may apply back-pressure for any length of time. A new solve cannot start until
  the whole result frame has been taken.
- The AXI4-Lite master must keep each valid high until its handshake, as the protocol requires. The
  slave holds one access at a time and takes about four ``s_axi_aclk`` cycles for each, so
  software should poll ``STATUS`` sparingly and use ``irq`` for the end of a solve.
- ``irq`` is a level output from a register. It stays high until software clears the bits in
  ``INT_STATUS`` that caused it.

Port timing
-----------

Every stream port and ``irq`` is registered at the block boundary, and the AXI4-Lite outputs come
from registers. The budgets the top level may use for its own paths are the specification's, listed
in :doc:`plan` under port budgets, with the input drive and output load stated there. In the ECO
revision the load stream's pins move to the south edge and take the ECO column of that table.
Resets and test ports are bounded by the block's constraints in both modes, so the top level must
route them with the same budgets.

Power and floorplan
-------------------

- The block's power pins are its TopMetal1 straps. The top level feeds them from its TopMetal2 grid
  where the straps cross, and nothing of the block is placed on TopMetal2.
- The 3% static drop is shared. The block holds its own drop to 2%, and the top level's grid and
  bumps must stay within the remaining 1%.
- The south-west corner of the outline is a keep-out for the temperature sensor and process monitor.
  The block has no cells and no routing below Metal5 there. The top level may place those macros in
  it and route to them on Metal5 and above.

Memories
--------

The block contains nine IHP SRAM macros. Their BIST inputs are tied off inside the wrappers, so the
top level has no memory test port to connect.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views`` from ``final.odb``
(``flow/views.tcl``):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``oolong_qp.gds``
     - the layout, with the SRAMs' and cells' layouts merged
   * - ``oolong_qp.lef``
     - the abstract: outline, signal pins in the written pin order (:doc:`plan`), the supply pins
       (the TopMetal1 straps), and obstructions over the whole outline on Metal5 and TopMetal1 and
       outside the keep-out on Metal1 to Metal4
   * - ``oolong_qp.v``, ``oolong_qp_pg.v``
     - the netlist without fill cells, and the same with supply pins for LVS at the top level
   * - ``oolong_qp_slow.spef``, ``oolong_qp_typ.spef``, ``oolong_qp_fast.spef``
     - OpenRCX extraction with the kit's rules; the slow and fast files state capacitance 12% above
       and below the typical one, as the ECO stages do to match sign-off's extraction
   * - ``oolong_qp_func_slow.lib`` and the other five of func and shift at slow, typ and fast
     - timing models written by OpenSTA, one mode and one corner to a session, without the ports'
       driving cell, which the top level gives
   * - ``func.sdc``, ``case_func.sdc``, ``shift.sdc``
     - the block's constraints by mode

``make eco-views`` writes the same views of the ECO revision into ``build/views_eco``. Its
functional constraints are ``func.sdc`` followed by ``func_budgets.sdc``, which is copied beside
them and read in the same order for its functional timing models. Its abstract has the load pins
on the south edge between 800 um and 998 um from the west edge.

The timing models refer every arc to the block's clock pins: the setup, hold and clock-to-output
figures include the block's own clock tree, so the top level's clock must reach ``clk`` and
``s_axi_aclk`` with the skew between them that :doc:`interface` allows and with no latency assumed
inside the block.
