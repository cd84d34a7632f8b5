oolong-qp implementation plan
=============================

oolong-qp solves one strictly convex quadratic program per call in FP32, with up to 32 variables
and 96 inequality constraints, by the Goldfarb-Idnani dual active-set method. The vehicle-motion
controller runs one solve per 1 ms control period. The block is laid out flat as the level
``oolong_qp`` in IHP SG13G2 at 115 MHz, with nine kit SRAMs, and ships in two revisions: the base,
and an ECO that moves the load stream to the south edge and tightens three port budgets.

This document is the specification. The algorithm, its numerics and its cycle budget are in
:doc:`algorithm`, and everything seen at the ports and registers is in :doc:`interface`. The
integration rules for the top level are in :doc:`integration`.

Units
-----

We build one engine from the units below. The cell figures are the planning estimates. Measured
counts replace them in ``runs/`` after each synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Planned cells
   * - FMA lane (two)
     - ``qp_fma``
     - FP32 a*b+c, one rounding, 4 cycles, one issue a cycle
     - 7,500 each
   * - Divide and square root
     - ``qp_divsqrt``
     - a/b, 1/b, sqrt(a), correctly rounded, one at a time, at most 12 cycles
     - 3,000
   * - Constraint scan
     - ``qp_scan``
     - most violated slack, smallest multiplier ratio, 2 cycles after the last input
     - 1,500
   * - Sequencer
     - ``qp_seq`` in ``qp_core``
     - GI iteration, active set, addresses for all nine macros, Givens recurrence
     - 5,500
   * - Host interface
     - ``qp_host_axi``, ``qp_host_regs``, ``qp_load``, ``qp_result``
     - AXI4-Lite registers, load and result streams, interrupt, counters
     - 4,000
   * - Memory wrappers
     - ``qp_sram_2p_512x32``, ``qp_sram_1p_512x64``, ``qp_sram_1p_512x32``
     - one macro each, read data captured beside the macro
     - 2,000

The lane count is the top-level parameter ``LANES``. The requirements accept one to three lanes. We
implement two, which is the plan's figure and the one the 6,000-cycle iteration bound was derived
for. ``qp_core`` refuses any other value at elaboration, so a changed parameter cannot produce a
silently wrong engine.

Every unit reads a subnormal operand as a zero of its sign, returns a zero of the result's sign for
a result below 2^-126 after rounding to 24 bits with an unbounded exponent, and returns 0x7FC00000
for every NaN result.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_j_even``, ``u_j_odd``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - working factor J, column k in the even macro when k is even, word (k/2)*32 + row
   * - ``u_r_even``, ``u_r_odd``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - triangular factor R as a full square, row i in the even macro when i is even, word
       (i/2)*32 + column
   * - ``u_h``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - J0 = L^-T, word row*16 + k holds columns 2k and 2k+1
   * - ``u_c0``, ``u_c1``, ``u_c2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - constraints 32c to 32c+31, word (p%16)*32 + j holds c_2p[j] and c_2p+1[j]
   * - ``u_v``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - a, x, z, d, r, u, b, s, the active-set list and scalars

Each wrapper ties the BIST inputs off, ties A_DLY and B_DLY to 1 as the macro datasheet asks, and
captures read data in a register bank inside the wrapper, so a read takes two cycles. The capture
register is placed within about 100 um of the macro's output pins with no logic between, because
the macro leaves little of the cycle for the wire (see the timing budget below).

The 512x64 wrapper (``H`` and ``C0`` to ``C2``) also registers writes beside the macro and performs
them a cycle later, so the load data cross the die in a cycle of their own. A read requested in the
cycle after a write is not performed. Only the load port writes these macros, and the engine reads
them no earlier than two cycles after the last write of a load.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Mode
     - Period
   * - ``clk``
     - ``clk``
     - func
     - 8.695 ns
   * - ``s_axi_aclk``
     - ``s_axi_aclk``
     - func
     - 17.39 ns, waveform {0 8.695}
   * - ``scan_clk``
     - ``clk``
     - shift
     - 40 ns
   * - ``scan_aclk``
     - ``s_axi_aclk``
     - shift
     - 40 ns

The AXI clock is divided from the core clock outside the block, with its rising edges aligned to
the core clock's. We time the two clocks together as synchronous: there are no clock groups, and
every path between them is an ordinary timed path. The pins may arrive skewed by up to 150 ps
either way. The constraints add this to the setup and hold uncertainty between the two clocks, and
:doc:`integration` states it as a limit for the top level.

Both resets are active low. Each goes through ``qp_reset_sync``, two ordinary flops in its own
domain, so assertion and release both reach the logic two cycles after the pin, on a clock edge.
In the core domain the port registers (``ld_ready``, ``res_valid``, ``res_last``, ``irq`` and the
core's side of the access handshake) take the reset from the second flop and all other logic from
a third, one edge later. A port register is cleared synchronously, so that it changes only at a
clock edge, and its output therefore falls one edge after the reset reaches it. The third stage
puts the logic behind the port into reset at that same edge, and takes it out at the edge at which
the port register can rise again, so a port is never ready or valid at an edge at which the logic
behind it is in reset.
Nothing downstream sees an asynchronous edge, and the reset state that each domain sends to the
other is a timed register output. In ``test_mode`` the synchronizer is bypassed and the tester
drives the reset directly. Every transfer between the domains is a four-phase level handshake. Its
rules, the minimum reset lengths and the first accepted transfer after each reset are given in
:doc:`interface`.

Modes and scan
--------------

The two modes are ``func`` and ``shift``. Case analysis holds ``scan_en`` and ``test_mode`` at 0 in
``func`` and at 1 in ``shift``. The flow itself times with both left free, so that shift paths get
hold repair too.

Every flop is a scan flop. We stitch eight chains by location after global placement. Chains 0 to
6 hold the core clock's flops and are balanced in length. Chain 7 holds only the AXI domain's flops
(about 150), so that no chain crosses a clock. No chain ends on a synchronizer's first stage. Clock
gates are ``sg13g2_slgcp_1`` inside ``qp_clock_gate``, with the test enable on ``scan_en``. In
``shift`` the top level must drive ``s_axi_aclk`` at 25 MHz in phase with ``clk``, with its divider
bypassed.

Timing budget
-------------

The stage budget at the slow corner (1.08 V, 125 C) is derived as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.695
   * - Setup uncertainty
     - -0.260
   * - 5% late derate on a 7.5 ns path (cells and nets)
     - -0.375
   * - Clock-to-output of the launching flop
     - -0.35
   * - Scan mux and setup of the capturing flop
     - -0.40
   * - Logic and wire per stage
     - about 7.3

The lanes, the divide unit and the sequencer are pipelined to this budget. Each stage was sized for
about 7.0 ns with ideal wires at trial synthesis, leaving the rest for placement.

The SRAM read path is the tightest. At the slow corner the macros' clock-to-output is 6.56 to
6.86 ns for the two-port macros and 6.4 to 6.7 ns for the single-port ones. That leaves 0.9 to
1.2 ns for the wire to the capture register, whose net must also stay under the pin's 64 fF. The
capture register therefore sits beside the macro, and the next stage gets a full cycle to cross the
die to the operand selectors.

The macros' input hold is also large (0.75 ns on A_ADDR and 0.91 ns on A_DIN at the slow corner,
where hold is signed off as well). We build every macro's clock at least 0.6 ns ahead of the
registers around it, as a measured tap off the trunk. The advance shortens the read path's clock
skew penalty and covers most of the input hold together. The input setup side keeps over 5 ns.
Hold buffers that remain are counted in the clock-tree run record.

Placed timing, with scan flops, clock gates, 5% OCV and 260 ps uncertainty, must come within 5% of
the period (worst setup slack at least -0.43 ns) before detailed routing is tried.

Port budgets
------------

Every stream port and ``irq`` is registered at the boundary, with a two-entry skid buffer on each
stream. The port budgets are the specification's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Base
     - ECO
   * - ``ld_valid``, ``ld_data``, ``ld_last`` in
     - 3.5 ns
     - 4.8 ns
   * - ``ld_ready`` out
     - 3.5 ns
     - 4.3 ns
   * - ``res_valid``, ``res_data``, ``res_last`` out
     - 3.9 ns
     - 4.8 ns
   * - ``res_ready`` in
     - 3.9 ns
     - 3.9 ns
   * - AXI4-Lite in and out, against ``s_axi_aclk``
     - 7.0 ns
     - 7.0 ns
   * - ``irq`` out
     - 3.9 ns
     - 3.9 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in func
     - 3.5 ns
     - 3.5 ns
   * - every port in shift
     - 10 ns of 40
     - 10 ns of 40

Inputs are driven by ``sg13g2_buf_2`` and outputs drive 20 fF in both modes. The base design closes
the load and result paths against the ECO's budgets as well, so that the ECO is a pin move and a
local repair.

Floorplan
---------

The outline was first derived from the synthesized area, at a start utilization of 52%: the cell
area at synthesis plus the macro area, over the core area less the keep-out. Sign-off's
``utilisation_pct`` divides the same area by the whole core, so it reads lower for the same
floorplan. Both figures are reported by the floorplan stage and held by the floorplan check. Since
RTL revision r11 the outline is frozen (below), and the start utilization is what the netlist gives
inside it.

With the plan's estimate of 560,000 um2 of cells:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Macro area (4 x 685.49 x 219.77, 4 x 784.48 x 191.34, 416.64 x 191.34)
     - 1,282,728 um2
   * - Cells plus macros
     - 1,842,728 um2
   * - Core less keep-out at 52%
     - 3,543,700 um2
   * - Die at 1.6:1, core inset 20 um
     - about 2,568 x 1,605 um
   * - Keep-out at the south-west corner
     - 790 x 520 um, about a tenth of the die
   * - Sign-off's utilisation_pct
     - about 46.6%

The frozen outline under RTL freeze replaces these figures.

The macros are arranged from the data flow. Every macro has all its pins on one edge, and every
macro faces the logic band between the rows.

- ``C0``, ``C1`` and ``C2`` form the north row in R0, with their pins facing south. The constraint
  scan reads them in turn, one 64-bit word a cycle.
- ``V``, ``R_even`` and ``R_odd`` form a second row in R0, 100 um below the C row. The channel
  holds a 40 um halo on C's pin edge, 50 um of rows for C's capture and write registers, and 10 um
  above the R row's pinless edge. The write registers are set down under their macro by the
  floorplan stage and held there through global placement, because the R row has no vertical
  tracks for nets that would cross it. C's nets leave the channel at its west opening (250 um, west of
  ``V``) and at its east opening, which joins the AXI channel.
- ``H`` sits in MX directly above the keep-out, and ``J_even`` and ``J_odd`` form the south row in
  MX, east of a free stretch of the south edge. Their pins face north into the logic band, where
  the lanes and the sequencer sit between J and R, with the divide unit and the scan beside them and
  the host interface towards the east. The scan's ratio registers (the u and r digits of its two
  entries and the compare's sum and carry registers) are set down in one block east of ``H`` and
  held through global placement, because the placer, which ignores timing, otherwise splits the u
  and r sides and stretches the compare between them.
- Halos are 40 um on pin edges and 20 um between macros in a row. Soft placement blockages keep the
  mouths of the channels free of unrelated logic.
- The keep-out has no rows, no cells and no metal below Metal5. Metal5 and TopMetal1 straps may
  cross it.

Pins: the AXI4-Lite ports, ``irq``, ``clk`` and ``rst_n`` are on the north edge in the channel at
the north-east corner. The load stream is on the west edge north of the keep-out, the result stream
on the east edge, and the scan and test ports on the east edge south of the result stream. The
south edge from the keep-out to ``J_even`` stays free of macros and pins for the ECO's load pins,
with a routing path into the logic band. The load stream's boundary registers are placed near the
keep-out's north-east corner, within reach of both pin sites.

RTL freeze
----------

The RTL is frozen at commit d2d5c1d. From there on, an RTL change needs a reason from a report, a
review or a failing test, and is recorded in ``runs/``.

Revision r9 (commit 1aacc32) changes register widths and merges the J and R write registers,
because sign-off's RTL comparison of the frozen RTL's layout could not pair registers that
synthesis had merged or tied (``runs/rtl_compare.rst``). Revision r10 (commit 6940f2d) makes the
sequencer's fault test read a multiplier after its clamp at 0, as the algorithm specifies
(:doc:`algorithm`), because the numerics case "multiplier clamped from -inf" failed on r9 with a
fault where the model ends optimal (``runs/rtl_r10.rst``). Revision r11 builds the lane operations
of a drop's carry sweep after the first pipeline stage instead of in the generator, because the
sequencer's recurrence control held placement of r10 at -0.722 ns against the -0.43 ns gate
(``runs/rtl_r11.rst``). It adds no cycle. Its merge was then written again so that Icarus compiles
it, with the same logic.

Until r11 the floorplan stage sized the die from each revision's synthesized area, so the outline
moved by a site with each revision and the power sources were written again. A top level reserves
the block's outline, so the outline that r11 gave is now frozen. The floorplan stage takes it as
fixed figures (``flow/outline.tcl``), reports the start utilization that the netlist gives inside
it, and the floorplan check fails on any other outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,736.48 x 1,712.34 um
   * - ``die_area_um2``
     - 4,685,784 (the specification allows at most 4,690,000)
   * - Core
     - 2,696.16 x 1,674.54 um, inset 20.16 um east and west, 18.90 um north and south
   * - Keep-out part inside the core
     - 385,767 um2
   * - r11 netlist without ABC buffers
     - 63,094 cells, 861,116 um2
   * - Start utilization, core less keep-out
     - 51.92%
   * - Utilization over the whole core
     - 47.48%

The core insets put rows (3.78 um), sites (0.48 um) and horizontal tracks (0.42 um) on the core's
corner, and the core is a whole number of rows and sites.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps running east-west across
the core and over every macro, and TopMetal1 straps running north-south, which are the block's power
pins. The macros' VDD!, VDDARRAY! and VSS! run north-south on Metal4 and are joined by the Metal5
straps that cross them. There is no ring and nothing on TopMetal2, which belongs to the top level.

The static drop limit is 3% per rail for the whole supply path. Because the drops of the levels
add, we hold the block's own drop to 2% (21.6 mV at 1.08 V) and leave 1% for the top level's
TopMetal2 grid and bumps. Sign-off is fed at the points where the top level's TopMetal2 straps
cross the block's TopMetal1 pins, on a 100 um pitch, not over whole straps. The top level's straps
are taken as east-west, VDD at y = 50 + 100k um and VSS at y = 100 + 100k um from the block's
origin. ``scripts/power_sources.tcl`` writes these points from the grid into
``signoff/oolong_qp.power.toml`` (``make power-sources``), and CI fails if the committed table
differs from the grid it builds. The strap widths and pitches are derived in the power-grid run
record from the block's estimated power.

Clock trees
-----------

CTS builds two trees, one for ``clk`` and one for ``s_axi_aclk``. The fanout limit of the IHP
library (8) binds the leaves, so the cluster size is at most 8. The SRAM clock pins are taken off
the register tree and fed from a tap at least 0.6 ns earlier, measured after the tree is built.
Registers on port paths are held near the mean arrival, as the port budgets count from it. The
latency difference between the two trees is closed by the flow's setup and hold repair, since the
clocks are timed as synchronous. The tree builder leaves a few registers directly on branch nets,
whose routed wires then slow their clock edge, and some leaves late. After routing, a clock ECO on
the extracted database gives each register with a clock transition over 0.15 ns at the slow corner
a leaf buffer of its own, moves the leaf of each port register more than 0.45 ns after the port
registers' mean one level up the tree, and hold is repaired after it (``runs/r9_route.rst``).
The same step clocks later each register that ends a setup miss and whose own paths have at least
1 ns more slack than it needs, behind one sg13g2_buf_2 for each 0.12 ns of its miss and 0.1 ns
more; on run r10-1 five operand registers of the sequencer took two or three (``runs/r10_route.rst``).
The setup repair on the routed database runs in two rounds. A round repairs only on a setup miss or
a slew or capacitance pin over its limit on extracted wires, and routes the whole layout again when
it does; it leaves hold to the clock and hold ECOs, and a setup miss too where the miss ends only
at registers (at most twenty) that the clock ECO clocks later by the rule above. On run r12c the
second round so passed three missing registers to the clock ECO, which routed 19 nets, in place of
a second whole route (``runs/r12.rst``).

ECO revision
------------

The ECO revision is a stage on the base's routed database before fill (``eco/load_south.tcl``),
followed by the base's own fill and stream stage. The RTL, the base's scripts and its database
stay as they are, so ``make`` rebuilds the base first and the ECO on top of it.

- The 67 load-stream pins move to the south edge, from 10 um east of the keep-out at a 3 um pitch,
  on Metal2 and Metal4 in turn. They keep the written order (``flow/pin_order.tcl``), read west to
  east. The stretch from the keep-out to ``J_even``'s halo is 515 um wide, so the pins use the
  part nearest the load registers.
- ``eco/func_budgets.sdc`` is read after ``constraints/func.sdc`` and replaces the three budgets
  with the ECO column of the port-budget table.
- Each port's buffer moves to the end of its wire that has the weak driver. An input's buffer goes
  beside its pin, so the top level's driver sees only the stub, and ``ld_ready``'s goes beside the
  register that drives it. Each then drives 0.5 to 0.8 mm of wire, so all 67 become
  ``sg13g2_buf_8``. Where the base's hold repair put a delay cell between an input and its buffer,
  that cell is the one that moves and is sized up, and the hold repair below restores the delay.
- Setup and hold are repaired with 50 ps of margin. Nets that the ECO touches are estimated from
  placement, and every other net keeps the base's extraction. Only new and moved cells are
  legalized, and only changed nets are routed again, with antenna repair on them.
- No register moves, and no clock net or clock cell changes, so every register stays on its leaf.

The ECO's sign-off configuration, ``signoff/oolong_qp_eco.toml``, reads the same locked limits with
the ECO's budgets ahead of them (``signoff/oolong_qp_eco.limits.toml``). Its ``[frozen]`` table
holds the ports, the logic, the clock tree, the outline, and the pins and their order against the
base's sign-off database, with the 67 load pins excepted, and every wire and via on TopVia1 and
TopMetal1, which carry only the supply grid. The table could hold the nine macros only with every
cell's place, and the Metal5 straps only with every signal wire on Metal5, so
``scripts/check_eco_frozen.tcl`` compares the macros and the supply wiring on Metal5, TopVia1 and
TopMetal1 with the base, and ``scripts/check_eco_pins.tcl`` checks the moved pins' edge, stretch,
layers and order. A goal bounds the cells that the ECO adds, removes, resizes or moves at 3% of the
placed cells.
