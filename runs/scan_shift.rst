Scan shift simulation, chain 0
==============================

The shift simulation (``scripts/scan_shift_sim.sh``) failed on runs rtl-8 and rtl-8-eco in the
same way: chain 0 shifted 111 of 201 compared bits wrong, and chains 1 to 7 none. Sign-off's shift
mode met hold on both layouts, apart from one output port on rtl-8-eco.

Cause
-----

Logging ``scan_out[0]`` against the applied pattern at offsets around the traced length of 1,052
flops matched every bit at 1,051 and about half at every other offset, so one flop took its
neighbour's new value. Dumping each flop of chain 0 at cycle 1,100 placed it at position 325
(``u_host_regs.solving``), which holds the same value as position 324
(``u_host_regs.cfg_tol_dependence[1]``). The launching flop sits behind the configuration clock gate,
the capturing one on a leaf of the register tree.

Sign-off's extracted timing of that path at the fast corner in shift mode (run rtl-8-eco, same
SPEF and SDC as its ``timing`` check) reads::

   1.295   u_host_regs.cfg_tol_dependence[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   0.275   1.570 v u_host_regs.cfg_tol_dependence[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   1.480   u_host_regs.solving$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.206   slack (MET)

The simulation's delay file gave that flop 0.138 ns from clock to output, half the figure above: the
extraction in its script was never read back, so cell delays saw pin loads only, and the file's
wire delays (``INTERCONNECT``) were dropped, since Icarus reads IOPATH entries only ("SDF WARNING:
INTERCONNECT not supported"). Without the 0.1 pF of wire on the launching flop's output and the
long wires on the two clock branches, the capture edge came after the new value.

Fix
---

The script now extracts with the LEF's cut resistances, writes the SPEF in sign-off's fast unit
(0.88 pF) and reads it back before writing the delay file, and it places every wire delay as a
delayed copy of the net in front of the cell input that it reaches (``assign #(rise, fall)``,
133,320 of them). Nothing in the design changed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Before (commit a9b4380)
     - After (commit 1504849)
   * - rtl-8-eco
     - chain 0: 111 of 201 wrong; chains 1 to 7: 0
     - all eight chains 0 wrong, ``SCAN PASS`` (51 min 49 s)
   * - cal-1-eco
     - not run
     - all eight chains 0 wrong, ``SCAN PASS`` (55 min 49 s)
   * - r9-2
     - not run
     - all eight chains 0 wrong, ``SCAN PASS`` (29 min 51 s, 135,859 wire delays)
   * - r9-2c
     - not run
     - all eight chains 0 wrong, ``SCAN PASS`` (33 min 29 s, 135,880 wire delays)
   * - r9-3
     - not run
     - all eight chains 0 wrong, ``SCAN PASS`` (in its ``make signoff``, 135,784 wire delays)
   * - r10-1
     - not run
     - all eight chains 0 wrong, ``SCAN PASS`` (36 min 10 s by hand, 135,882 wire delays)

On its first run the new SDF reader stopped at an ``INTERCONNECT`` with a single delay triple
(``SCAN FAIL unparsed SDF line``, a tie cell to a reset pin), which it now takes for both edges.
The simulation now takes 30 to 56 minutes on one core, against a few minutes before, because of the
delayed copies. It is run by ``make signoff``, outside CI.

Weakness: the testbench reads its delay file from ``build/scan`` whatever folder the script writes
to. A hand run on r10-1 with the output folder moved ran without delays ("SDF WARNING ... Unable to
open SDF file ... Skipping this annotation") and reported 1,299 mismatches over all chains; it
should stop with "no delays" instead. The script's own runs use ``build/scan`` and are not
affected (``runs/r10_route.rst``).
