Placement of the retimed RTL
============================

The sequencer and the arithmetic units were retimed against the failing endpoints of run rtl-6b
(-1.86 ns). Each run below is the project flow from synthesis to legal placement on a clean tree,
five threads, setup at the slow corner in the functional mode with 5% OCV and 260 ps uncertainty.
The placements move by about 0.5 ns from run to run on the same logic, so a unit is judged over
several runs, not one.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - WNS ns
     - TNS ns
     - Lanes
     - Divider
     - Scan
     - Sequencer
   * - rtl-6b
     - 6598166
     - one repair round
     - -1.86
     - -244.8
     - -0.75
     - -0.54
     - -0.66
     - -1.86
   * - rtl-7a
     - 0abfdbd (sequencer retimed, units to 9ff5800)
     - one repair round
     - -0.435
     - -8.8
     - -0.286
     - -0.321
     - -0.419
     - -0.435
   * - rtl-7b
     - 03eb16d (drop-sweep lead issue merged)
     - one repair round
     - -1.105
     - -46.7
     - -0.688
     - -1.105
     - -0.744
     - -0.587
   * - rtl-7c
     - ad5b701 (units finished)
     - two repair rounds
     - -0.583
     - -3.4
     - -0.012
     - -0.583
     - -0.126
     - -0.186

The sequencer's worst paths went from 37 logic levels to under 25 once the dependence test, the
operand selects and the sweep queue's head were registered a cycle earlier. In rtl-7b the worst
path was the divider's rounding, with three weak gates on long wires (1.14 to 1.55 ns each at
slews up to 1.8 ns)::

     1    0.122    1.816    1.553    4.410 ^ _226143_/Y (sg13g2_o21ai_1)
     1    0.095    1.428    1.137    7.450 ^ _226430_/Y (sg13g2_o21ai_1)
     1    0.067    1.109    1.450    8.900 v _226475_/Y (sg13g2_nand3_1)
                                    -1.105   slack (VIOLATED)

The first setup repair had stopped at -2.00 ns after buffering and the sizing pass after it at
-1.05 ns. A second round of buffering, rebuffer-chain removal and sizing took rtl-7c to -0.247 ns
before legalization, and legalization lost 0.34 ns of it. The flow now adds a sizing pass after
legalization and legalizes again. The place stage took 872 s with two rounds, against 860 s for one.

A flow limit of 1.0 ns on data slew was tried on rtl-7c's netlist to fix the weak drivers at
electrical repair instead; its repair_design had not finished after 30 minutes and was stopped.

rtl-7b was taken through the clock tree (-1.175 ns, TNS -12.4 ns, hold +0.059 / +0.050 ns at slow /
fast) into global routing, which ended with 2,897 overflow, setup -13.3 ns and hold -2.0 ns::

   Metal2          364734        207263           56.83%             0 /  3 / 580
   Metal3          684137        383487           56.05%             6 /  1 / 354
   Metal4          675767        175453           25.96%             1 /  3 / 1405
   Metal5          903455        232179           25.70%             8 /  0 / 558

Nearly all of it was vertical, over R_even and R_odd. Nets with pins both north of the R row and
south of it numbered 611, against 382 in the older trial that routed with none. The write registers
that the 512x64 wrapper had just gained were equal in all four wrappers, so synthesis merged them
into one bank (``u_core.u_h.macro_write_data``), placed south of the R row, whose nets to C0 to C2
crossed it. The wrapper now loads its write registers only on its own writes, and the floorplan
stage sets C0 to C2's write registers down in the channel under their macro, held through global
placement. On the next netlist (d2d5c1d) 199 registers were placed so, and 332 nets cross the row.
The run was stopped in global routing.

Not checked in these runs: hold before the clock tree, and the routing estimate of rtl-7a and
rtl-7c.
