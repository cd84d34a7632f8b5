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
  The block has no cells and no routing below Metal5 there, and the top level may place those
  macros in it. The block's Metal5 and TopMetal1 straps cross the keep-out, so the layers left to
  the top level there are those of the next section.

Layers over the keep-out
------------------------

The keep-out is the rectangle from (0, 0) to (790, 520) um of the outline. Which layers are taken
there was read from the abstract that ``make views`` writes (its obstructions and pins over that
rectangle) and from the final database (every wire, via, cell, pin and obstruction whose box
overlaps it) by ``scripts/keepout_layers.tcl``, for both revisions of run r12c
(``runs/r12.rst``). The two revisions are the same, and the same as runs rel-2, r11-6, eco-2 and
rel-1 were (``runs/views.rst``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Abstract over the keep-out
     - Layout over the keep-out
   * - Metal1 to Metal4, Via1 to Via3
     - free (obstructed only north and east of it)
     - nothing: no cells, wires or vias, only the floorplan's routing obstructions, which are not
       streamed
   * - Metal5, Via4
     - Metal5 obstructed over all of it, Via4 free
     - 16 supply straps running east-west, 2 um wide, VSS and VDD in turn every 30.24 um from
       y = 34.91 um to y = 490.51 um, and no Via4
   * - TopVia1
     - free
     - 128 cuts where the Metal5 and TopMetal1 straps cross
   * - TopMetal1
     - obstructed over all of it, and crossed by 16 straps of the ``VDD`` and ``VSS`` pins
     - those 16 straps, running north-south, 4 um wide
   * - TopVia2, TopMetal2
     - not in the abstract
     - nothing

The abstract therefore leaves exactly Metal1 to Metal4 (with Via1 to Via3) and TopMetal2 free over
the keep-out. The top level cannot route to its sensor macros on Metal5 and above there, although
the keep-out was meant for that. Metal5 is obstructed in the abstract, and in the layout the
supply straps occupy it with 28.24 um gaps between them. Since Metal5 and TopMetal1 are both
obstructed, a top-level route cannot come down from TopMetal2 into the keep-out either. With these
views the sensor macros must be reached on Metal1 to Metal4 across the block's south or west edge,
where the keep-out meets the outline, and TopMetal2 can only pass over it. Routing on Metal5 there
would need the abstract opened between the straps, or the straps taken out of the keep-out. Neither
has been done.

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
   * - ``oolong_qp_pins.csv``
     - the pin list, read from the database by ``scripts/pin_list.tcl``: port, direction, edge, order
       along the edge (from the west end on the north and south edges, from the south end on the
       east and west edges), centre in um and layer of every signal pin
   * - ``oolong_qp.v``, ``oolong_qp_pg.v``
     - the netlist without fill cells, and the same with supply pins for LVS at the top level
   * - ``oolong_qp_slow.spef``, ``oolong_qp_typ.spef``, ``oolong_qp_fast.spef``
     - OpenRCX extraction with the kit's rules; the slow and fast files state capacitance 12% above
       and below the typical one, as the ECO stages do to match sign-off's extraction
   * - ``oolong_qp_func_slow.lib`` and the other five of func and shift at slow, typ and fast
     - timing models written by OpenSTA, one mode and one corner to a session, without the ports'
       driving cell, which the top level gives
   * - ``func.sdc``, ``case_func.sdc``, ``shift.sdc``
     - the block's constraints by mode, as sign-off reads them
   * - ``oolong_qp_func_slow.sdc`` and the other five of func and shift at slow, typ and fast
     - each mode's constraints as OpenSTA holds them in the model's session (``write_sdc``), with
       the port budgets resolved against that corner's clock tree and without the driving cell

``make eco-views`` writes the same views of the ECO revision into ``build/views_eco``. Its
functional constraints are ``func.sdc`` followed by ``func_budgets.sdc``, which is copied beside
them and read in the same order for its functional timing models. Its abstract has the load pins
on the south edge between 800 um and 998 um from the west edge. ``make compare-views`` compares the
two folders' abstracts pin by pin (shapes, layers, direction and use) with their obstructions, and
their pin lists row by row (``scripts/compare_views.py``). It fails unless exactly the 67 ``ld_*``
pins differ and nothing else does, and also when a folder's pin list and abstract disagree.

The timing models refer every arc to the block's clock pins: the setup, hold and clock-to-output
figures include the block's own clock tree, so the top level's clock must reach ``clk`` and
``s_axi_aclk`` with the skew between them that :doc:`interface` allows and with no latency assumed
inside the block.

The models are written so by ``flow/views.tcl``. Each session sets the flag under which the mode's
SDC propagates every clock, loads only the libraries of its corner, reads the routed database and
the SPEF of that corner, and only then reads the SDC, so that the mean clock arrivals that the port
budgets refer to are taken on the extracted tree. The ports' driving cell is left out and the model
is written by OpenSTA's ``write_timing_model``. Each clock pin carries its insertion delay as
clock tree path arcs, and the clock-to-output arcs include it (rise arcs at slow in func, base,
run r12c, from the smallest to the largest load of the tables: 3.94 to 6.55 ns from ``clk``,
4.81 to 7.46 ns from ``s_axi_aclk``). The input hold arcs at slow in func are 0.90 to 1.68 ns after
``clk`` and 0.94 to 1.94 ns after ``s_axi_aclk`` (base), and 0.46 ns at the least after ``clk`` in
the ECO revision, whose load inputs have their buffers beside the pins.

.. list-table::
   :header-rows: 1

   * - Clock tree path, func models, ns
     - ``clk`` min
     - ``clk`` max
     - ``s_axi_aclk`` min
     - ``s_axi_aclk`` max
   * - slow, base
     - 1.643
     - 3.184
     - 3.318
     - 3.404
   * - typ, base
     - 1.102
     - 2.171
     - 2.152
     - 2.224
   * - fast, base
     - 0.792
     - 1.596
     - 1.497
     - 1.547
   * - slow, ECO
     - 1.643
     - 3.184
     - 3.319
     - 3.404

These are the rise arcs of the models that run r12c's base and ECO databases gave, as
``scripts/view_figures.py`` prints them from ``build/views`` and ``build/views_eco``
(``runs/r12.rst``; release 1.0's in ``runs/views.rst``). The minimum on ``clk`` is the earliest of its sinks, and the maximum is what
the top level balances against.

The SDCs source the sign-off tool's clock-arrival procedures from its installation and pick the
register nearest the mean clock arrival as the reference of each port budget. They describe the
block in its own context and can be read only with the block's netlist and that installation.
The resolved SDCs (``oolong_qp_MODE_CORNER.sdc``) need neither. Each names its reference registers
by their clock pins, so it is read with the block's netlist.

Hand-off by revision
--------------------

Both revisions hand off the same set of files, each written from the revision's final database.
The modes are defined by the SDCs. In func, ``case_func.sdc`` holds ``scan_en`` and ``test_mode`` at
0 and ``func.sdc`` clocks ``clk`` at 8.695 ns and ``s_axi_aclk`` at 17.39 ns. In shift,
``shift.sdc`` holds both at 1 and clocks both pins at 40 ns. The corners are those of the kit's
libraries that each model session loads.

Base revision, from run r12c:

.. list-table::
   :header-rows: 1

   * - File
     - For
     - Mode and corner
   * - ``oolong_qp.gds``
     - stream of the block into the top level
     -
   * - ``oolong_qp.lef``
     - top-level placement and routing, pins on the north, west and east edges
     -
   * - ``oolong_qp_pins.csv``
     - pin places for the top level's floorplan and its checks
     -
   * - ``oolong_qp.v``
     - top-level timing and simulation
     -
   * - ``oolong_qp_pg.v``
     - LVS at the top level
     -
   * - ``oolong_qp_slow.spef``, ``oolong_qp_typ.spef``, ``oolong_qp_fast.spef``
     - parasitics for timing the block flat in the top level
     - slow (capacitance x1.12), typical (OpenRCX), fast (x0.88)
   * - ``oolong_qp_func_slow.lib``, ``oolong_qp_shift_slow.lib``
     - timing model
     - func and shift, slow: 1.08 V, 125 C, for cells and SRAMs
   * - ``oolong_qp_func_typ.lib``, ``oolong_qp_shift_typ.lib``
     - timing model
     - func and shift, typical: 1.20 V, 25 C
   * - ``oolong_qp_func_fast.lib``, ``oolong_qp_shift_fast.lib``
     - timing model
     - func and shift, fast: 1.32 V, -40 C for the cells and -55 C for the SRAMs, as the kit gives
       them
   * - ``case_func.sdc``, ``func.sdc``
     - the block's constraints, read in this order
     - func
   * - ``shift.sdc``
     - the block's constraints
     - shift
   * - ``oolong_qp_func_slow.sdc`` to ``oolong_qp_shift_fast.sdc``
     - the constraints resolved at one corner, readable without the sign-off tool
     - func and shift at slow, typ and fast

ECO revision, from run r12c:

.. list-table::
   :header-rows: 1

   * - File
     - For
     - Mode and corner
   * - ``oolong_qp.gds``
     - stream of the block into the top level
     -
   * - ``oolong_qp.lef``
     - top-level placement and routing, the load stream's 67 pins on the south edge
     -
   * - ``oolong_qp_pins.csv``
     - pin places for the top level's floorplan and its checks
     -
   * - ``oolong_qp.v``
     - top-level timing and simulation
     -
   * - ``oolong_qp_pg.v``
     - LVS at the top level
     -
   * - ``oolong_qp_slow.spef``, ``oolong_qp_typ.spef``, ``oolong_qp_fast.spef``
     - parasitics for timing the block flat in the top level
     - slow (capacitance x1.12), typical (OpenRCX), fast (x0.88)
   * - ``oolong_qp_func_slow.lib``, ``oolong_qp_shift_slow.lib``
     - timing model, func written with the ECO's budgets read
     - func and shift, slow: 1.08 V, 125 C, for cells and SRAMs
   * - ``oolong_qp_func_typ.lib``, ``oolong_qp_shift_typ.lib``
     - timing model
     - func and shift, typical: 1.20 V, 25 C
   * - ``oolong_qp_func_fast.lib``, ``oolong_qp_shift_fast.lib``
     - timing model
     - func and shift, fast: 1.32 V, -40 C for the cells and -55 C for the SRAMs
   * - ``case_func.sdc``, ``func.sdc``, ``func_budgets.sdc``
     - the block's constraints with the ECO's budgets, read in this order
     - func
   * - ``shift.sdc``
     - the block's constraints
     - shift
   * - ``oolong_qp_func_slow.sdc`` to ``oolong_qp_shift_fast.sdc``
     - the constraints resolved at one corner, readable without the sign-off tool
     - func and shift at slow, typ and fast

What the top level must check
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - From
   * - Skew between ``clk`` and ``s_axi_aclk`` at the block's pins, at every corner, after the top
       level's clock tree is built
     - at most 150 ps either way. The block's constraints add it to the uncertainty between the
       two clocks (0.41 ns for setup, 0.20 ns for hold)
     - :doc:`interface`, Integration limits
   * - Static IR drop of the top level's grid and bumps, per rail
     - at most 1% of the supply. The limit for the whole path is 3%, of which the block holds 2%
     - :doc:`plan`, Power grid
   * - The block's own static drop (for reference against its 2%)
     - base: ``VDD`` 0.131% (1.57 mV), ``VSS`` 0.118% (1.42 mV). ECO revision: the same,
       ``VDD`` 0.131% (1.57 mV), ``VSS`` 0.118% (1.42 mV)
     - sign-off ``ir`` check of run rel-2, both revisions
   * - Feed points of the top level's TopMetal2 grid
     - the points at which the block's drop was computed, listed below
     - sign-off power table, written by ``scripts/power_sources.tcl``
   * - Reset lengths
     - ``rst_n`` low at 4 consecutive ``clk`` edges (2 ``s_axi_aclk`` edges), ``s_axi_aresetn`` low
       at 3 consecutive ``s_axi_aclk`` edges (6 ``clk`` edges), with both clocks running
     - :doc:`interface`, Resets, Minimum lengths
   * - Port budgets of the revision that is integrated
     - the table below
     - :doc:`plan`, Port budgets
   * - Hold at the block's inputs against the timing models
     - the hold arcs are large because the block's insertion delay is inside them (rise, func,
       slow, over every input, base: 0.90 to 1.68 ns after ``clk``, 0.94 to 1.94 ns after
       ``s_axi_aclk``; ECO revision: 0.46 to 1.68 ns after ``clk``, 0.94 to 1.94 ns after
       ``s_axi_aclk``)
     - the func models of run r12c (``runs/r12.rst``)

A reset pulse longer than one period more than the edge count (43.5 ns for ``rst_n`` and 69.6 ns
for ``s_axi_aresetn`` at 115 MHz) gives the required edges at any phase.

The block's drop was computed with ideal supplies where the top level's TopMetal2 straps would
cross its TopMetal1 straps, and holds only for a top-level grid fed there:

- Each net has 27 TopMetal1 straps running north-south, 4 um wide on a 100.32 um pitch. ``VDD``
  straps are centred at x = 72.08 + 100.32k um and ``VSS`` straps at x = 41.84 + 100.32k um, for
  k = 0 to 26.
- The top level's straps are taken as east-west on a 100 um pitch for each net, ``VDD`` at
  y = 50 + 100k um and ``VSS`` at y = 100 + 100k um from the block's origin.
- A crossing is a feed point where it lies more than 2 um inside the strap's ends. That gives 17
  rows of ``VDD`` (y = 50 to 1650 um) and 16 rows of ``VSS`` (y = 100 to 1600 um), so 459 ``VDD``
  and 432 ``VSS`` points, the counts that sign-off reports.

The port budgets are the external delays that the top level may use, counted from the mean clock
arrival at the block's registers. Inputs are driven by ``sg13g2_buf_2`` and outputs drive 20 fF,
and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base, ns
     - ECO, ns
   * - ``ld_valid``, ``ld_data``, ``ld_last`` in
     - 3.5
     - 4.8
   * - ``ld_ready`` out
     - 3.5
     - 4.3
   * - ``res_valid``, ``res_data``, ``res_last`` out
     - 3.9
     - 4.8
   * - ``res_ready`` in
     - 3.9
     - 3.9
   * - AXI4-Lite in and out, against ``s_axi_aclk``
     - 7.0
     - 7.0
   * - ``irq`` out
     - 3.9
     - 3.9
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in func
     - 3.5
     - 3.5
   * - every port in shift
     - 10 of 40
     - 10 of 40
   * - ``rst_n``, ``s_axi_aresetn``, as a maximum delay without clock latency
     - 5.0 in func, 30 in shift
     - 5.0 in func, 30 in shift

Because the budgets and the models count from inside the block's tree, a top-level register that
launches into the block must be clocked about as late as the block's own registers (the maximum
clock tree path above), or its hold against the models must be repaired at the top level.
