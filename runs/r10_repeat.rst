Runs r10-2 and r10-3: a floorplan that did not repeat
=====================================================

Run r10-2: the same commit placed differently
---------------------------------------------

Run r10-2 was ``make signoff`` on a clean checkout of 29d2222, the commit whose layout r10-1 had
signed off, at the same thread counts. Its netlist was byte for byte r10-1's, but its placement
was not:

.. code-block:: text

   r10-1  functional mode, setup at slow: WNS -0.722 ns  TNS -13.8 ns
   r10-2  functional mode, setup at slow: WNS -0.699 ns  TNS -10.2 ns

The databases first differed after the floorplan. Written out as DEF, the two floorplans differed
only in the fixed registers that drive C0 to C2::

   <     - u_core.u_c0.macro_write_data\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + FIXED ( 469440 1455300 ) N ;
   >     - u_core.u_c0.macro_write_data\[0\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + FIXED ( 450720 1455300 ) N ;

``flow/floorplan.tcl`` set these registers, and the load registers, down in the order of
``lsort -unique`` over their object handles. A handle is a memory address, so the order changed
from run to run, and every later stage followed. r10-2 was stopped in the clock tree stage.

The fix (commit b77fff9): the load registers are ordered by name, and the C write registers by the
x of the macro pin that each drives, so that each register sits under its own pin. Two floorplan
and scan runs from one netlist then gave identical databases (``cmp`` on ``2_floorplan.odb`` and
``3_scan.odb``). With the fix, two clean checkouts of 280e40c (RTL r11), one in ``make signoff``
(run r11-3) and one in CI's steps, wrote the same ``3_place.odb`` byte for byte at six threads.

Run r10-3
---------

Run r10-3 was ``make signoff`` on a clean checkout of b77fff9, RTL r10 with the fix. It placed at
-0.967 ns, TNS -19.7 ns, and was stopped in the clock tree stage once RTL r11 had passed the bench
(``runs/rtl_r11.rst``), since r11 was then the design to sign off. Its worst path::

   u_core.u_seq   -0.967   -17.4   49  u_core.u_seq.rec_bank_n$_DFFE_PN1P_/Q -> u_core.u_seq.stage_writeback[442]$_DFF_PN0_/D

        1    0.095    1.703    1.393    8.663 v _127007_/Y (sg13g2_nand4_1)
                      1.705    0.043    8.707 v u_core.u_seq.stage_writeback[442]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The placements of RTL r10 show how far this path moves while the logic stays the same: -0.722 ns
(r10-1), -0.699 ns (r10-2, same netlist), -0.967 ns (r10-3, the C write registers in pin order)
and -1.052 ns in CI's placement of 53c0831. Each worst path is the sequencer's recurrence control,
from ``rec_drop`` or ``rec_bank_n`` through about thirty gates.
