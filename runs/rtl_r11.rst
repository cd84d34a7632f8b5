RTL revision r11: carry sweep operations built after stage 1
=============================================================

Reason
------

Placement of RTL r10 in run r10-1 missed the -0.43 ns gate with -0.722 ns, TNS -13.8 ns, and
CI's placement of the same RTL read -1.052 ns (``runs/r10_route.rst``). In the functional mode
the sequencer held 57 of the failing endpoints, and its 18 worst, down to -0.241 ns, were one
family::

    u_core.u_seq   -0.722   -10.8   57  u_core.u_seq.rec_drop$_DFFE_PN0P_/Q -> u_core.u_seq.stage1_operands[23]$_DFF_P_/D
    u_core.g_lane  -0.263    -1.7   26  u_core.g_lane[1].u_fma.g_clamp[0].g_bit[0].kept$_DFF_P_/Q -> ...stage2_signed_sum[61]
    u_core.u_scan  -0.137    -1.2   17  u_core.u_scan.entry1_new_sum[13]$_DFF_P_/Q -> u_core.u_scan.took_copy[2]$_DFF_PN0_/D

Their endpoints were the varying fields of the lane operations in stage 1: ``rf_read`` and
``rf_word`` of both lanes, lane 1's ``valid`` and ``rf_write``, lane 0's ``bank`` and
``a_negate``. We traced the fan-in of every gate on the worst path in r10-1's placed database:

.. list-table::
   :header-rows: 1

   * - Arrival ns
     - Stage of the path
   * - 0.39 to 1.37
     - ``rec_drop`` and its buffer tree
   * - 1.37 to 3.88
     - recurrence requests (``rec_want``, ``rec_use_lane``, ``rec_use_r``), ``rec_running`` joins last
   * - 3.81
     - B of the carry sweep joins (``sweep_urgent``, ``sweep_head_entry``, ``sweep_staged``)
   * - 5.68 to 6.26
     - A joins (``lead_row``, ``ready_bits``, ``sweep_pop_*``, ``sweep_count``)
   * - 6.26 to 8.47
     - lane operation muxes, the phase cases and the recurrence override, then a ``nand3_1``
       into 120 fF (1.36 ns)

The path ends (r10-1's placement report, fanout, cap, slew, delay, time)::

         1    0.004    0.159    0.100    7.040 ^ _125398_/Y (sg13g2_o21ai_1)
         1    0.120    1.623    1.362    8.401 v _125425_/Y (sg13g2_nand3_1)
                       1.626    0.069    8.470 v u_core.u_seq.stage1_operands[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        -0.722   slack (VIOLATED)

The startpoints of this family lie within 0.2 ns of each other (``rec_drop`` -0.722,
``rec_bank_n`` -0.714, ``drop_slot[4]`` -0.705, ``rec_carried[25]`` -0.701, ``sweep_push``
-0.691 ns), so a copy of any one register would not have moved the worst slack. The tail after
A's issue decision, about 2.2 ns, is common to all of them.

The change
----------

Stage 1 of the operand and write-back pipeline only delays the generator's output into stage 2. So
the lane operations of the sweep can be built after stage 1 instead of before it, and stage 2
still sees the same value in the same cycle.

- In ``PH_DROP_ROTATE`` the generator no longer writes the operations of B and A into
  ``gen_operands`` and ``gen_writeback``. B raises ``sweep_issue_b`` and A raises
  ``sweep_product`` (A issues on a lane, that is, its row is not skipped).
- Stage 1 registers both flags and the fields the operations are built from: skip, row and
  column of B's entry, and column and row parity of A (19 flops).
- Between stage 1 and stage 2, each lane takes B's or A's operation where its flag is set and the
  column's parity names the lane, or else the generator's registered value.
- The recurrence's fresh and carried reads still set lane 0's ``rf_read`` over any operation there,
  as they did in the generator. Only the recurrence issues ``ACT_FRESH`` and ``ACT_CARRIED``, so
  the condition is read from ``stage1_action``.

B takes a lane only where the recurrence has none, and A only where neither the recurrence nor B
has one, so at most one of the three owns a lane and the order of the merge does not matter.
No cycle is added.

Function
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r10 (commit 29d2222)
     - r11
   * - bench, ``signoff run --only lock,design,bench``
     - PASS, 16 of 16
     - PASS, 16 of 16
   * - ``rotation_cycles``
     - 38 (limit 40)
     - 38
   * - ``add_iteration_cycles``
     - 5,169 (limit 6,000)
     - 5,169
   * - lines, branches (``--only ...,coverage``)
     - 98.02% (2,568 of 2,620), 97.36% (1,070 of 1,099)
     - 98.03% (2,583 of 2,635), 97.46% (1,075 of 1,103)
   * - mutants, all and control
     - 28 of 30, 18 of 20 (sign-off of r10-1)
     - 28 of 30 (93.3%), 18 of 20 (90%)
   * - ``make test-model test-units``
     - not run
     - PASS

The survivors are the same four as on r10 (3 and 29 of all, 92 and 96 of control).

The r10 column was run on a clone of commit 29d2222, except the mutants, which are sign-off's of
r10-1 on the same RTL.

The skip branch of B (a copy of the row below after a skipped rotation) is not reached by the
bench, on r10 as on r11. We therefore also proved the change with Yosys (``equiv_make``,
``equiv_simple``). The proof used check copies of both sequencers that differ from the committed
files in two ways. Stage 1 is a wire in both, so that every register pairs
with one of the same name, and the register file is modeled with write enables instead of gated
clocks. All 6,044 equivalence points, every output port included, were proved. A control copy
with A's bank inverted fails. The copies were not committed.

Placement
---------

``make place`` at six threads on this RTL, in its own checkout (run r11-1)::

    functional mode, setup at slow: WNS -0.181 ns  TNS -2.7 ns
      u_core.g_lane      -0.167   -0.7   15  ...g_lane[1].u_fma.g_clamp[0].g_bit[0].kept$_DFF_P_/Q -> ...stage2_negative_copy[0]
      u_core.u_divsqrt   -0.088   -0.5   11  u_core.u_divsqrt.first_up_wide$_DFF_P_/Q -> u_core.u_divsqrt.residual_sum[10]$_DFF_P_/D
      u_core.u_j_odd     -0.018   -0.1    4  u_core.u_j_odd.u_macro/A_DOUT[17] -> u_core.u_j_odd.read_data[17]$_DFF_P_/D
      u_core.u_scan      -0.104   -0.5    9  u_core.u_scan.mode_held[0]$_DFF_PN0_/Q -> u_core.u_scan.entry1_old_sum[36]$_DFF_P_/D
      u_core.u_seq       -0.181   -1.0   21  u_core.u_seq.active_count[0]$_DFFE_PN0P_/Q -> u_core.u_seq.r_read_address[6]$_DFF_P_/D

The worst sequencer path now runs from ``q`` through the phases' R read addresses to
``r_read_address``, and it ends in a small gate on a long wire::

         1    0.017    0.458    0.360    6.939 ^ _126780_/Y (sg13g2_a221oi_1)
         1    0.105    1.018    1.021    7.960 v _126782_/Y (sg13g2_o21ai_1)
                       1.022    0.053    8.013 v u_core.u_seq.r_read_address[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        -0.181   slack (VIOLATED)

The old family reads as follows on the placed database (same estimate as the report):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - r10-1
     - r11-1
   * - ``stage1_operands``
     - -0.722 (from ``rec_drop``)
     - +0.075 (from ``drop_last[3]``)
   * - ``stage_writeback``
     - -0.688 (from ``rec_drop``)
     - +0.369
   * - ``stage1_product_issue``, ``stage1_carry_issue``
     -
     - +0.853, +2.301
   * - worst path from ``rec_drop``, ``rec_bank_n``
     - -0.722, -0.714
     - +0.009, -0.088 (both to ``r_read_address[6]``)

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (run r10-1)
     - r11 (run r11-1)
   * - placed setup, functional mode, slow
     - -0.722 ns, TNS -13.8 ns
     - -0.181 ns, TNS -2.7 ns
   * - cells without ABC buffers (floorplan report)
     - 62,816 (861,582 um2)
     - 62,913 (865,238 um2)
   * - scan flops
     - 7,454
     - 7,473
   * - outline
     - 2,736.96 x 1,712.34 um, 51.92%
     - 2,738.88 x 1,712.34 um, 51.97% (47.53% over the whole core)

After the commit, ``make -j2 ci`` in a clean clone of it (run r11-2, six threads) exited 0.
Lock was not applicable in that clone, and every other step passed: the model and unit tests,
bench, coverage and mutants with the same figures, placement, ``--early``, the floorplan check
and the power-source comparison. Its synthesized netlist is
byte for byte the one of r11-1, but its placement is not, and it reads -0.177 ns, TNS -3.3 ns.
Its worst sequencer endpoints are ``rec_ri``, loaded under ``rec_running`` (-0.177 ns).
The recurrence requests read +0.077 ns at ``stage1_operands``, +0.086 ns at
``stage1_product_issue`` and -0.037 ns at ``r_read_address[6]``.

The outline is 1.92 um wider, so ``make power-sources`` wrote ``signoff/oolong_qp.power.toml``
again. ``make check-floorplan`` passed (``check_floorplan: all passed``), ``make
check-power-sources`` found no difference, and ``signoff run --early`` on the placed database
passed lock, exceptions, constrained and sdc.

Four-state simulation and the merge written again
-------------------------------------------------

``make signoff`` of 280e40c (run r11-3) ran the four-state simulation of the project's own checks
early, on cores the flow did not use, and it failed to compile::

    rtl/qp_seq.sv:1828: error: A reference to a net or variable (`l') is not allowed in a constant expression.
    rtl/qp_seq.sv:1828: error: Array index expressions must be constant here.
    XPROP FAIL the RTL does not compile in Icarus

Icarus does not take a field of a packed-array element whose index is a loop variable
(``stage1_merged_operands[l].a_select = ...``). Yosys and the bench's simulator do, so neither the
bench, coverage, mutants nor CI saw it; CI does not run the four-state simulation.

The merge now builds each lane's operation in ``merge_operands`` and ``merge_writeback`` and
places it on its lane at once, as the generator does with ``op_build``. The logic is the same,
but the synthesized netlist is not: once the source-line attributes are stripped, it still
differs from 280e40c's, so run r11-3's layout is not the layout of this change.

The rewritten form, in one working tree on top of 280e40c (run r11-4):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state simulation, ``scripts/xprop_sim.sh``
     - ``XPROP PASS 187 cycles checked``
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - all PASS; bench 16 of 16, lines 98.03%, branches 97.46%, mutants 93.3% and 90%
   * - ``rotation_cycles``, ``add_iteration_cycles``
     - 38, 5,169
   * - cells without ABC buffers, outline
     - 63,094 (861,116 um2), 2,736.48 x 1,712.34 um, 51.92%
   * - placement (``make place``, six threads)
     - WNS -0.311 ns, TNS -2.6 ns
   * - ``make check-floorplan``
     - all passed
   * - ``make power-sources``, then ``make check-power-sources``
     - sources written again for the narrower outline, no difference after

Its worst placed paths by unit::

    u_core.g_lane     -0.091   -0.3    9  ...g_lane[0].u_fma.g_clamp[0].g_bit[0].kept$_DFF_P_/Q -> ...stage2_negative_copy[2]
    u_core.u_c0       -0.109   -0.2    4  u_core.u_seq.busy$_DFFE_PN0P_/Q -> u_core.u_c0.macro_write_data[61]$_DFFE_PP_/D
    u_core.u_scan     -0.311   -0.8   11  u_core.u_scan.entry1_new_sum[99]$_DFF_P_/Q -> u_core.u_scan.took_copy[2]$_DFF_PN0_/D
    u_core.u_seq      -0.050   -1.2   38  u_core_reset.stage_second$_DFF_P_/Q -> u_core.u_seq.skip_bits[15]$_DFFE_PN0P_/RESET_B

The sequencer is no longer the worst unit; the scan's compare into ``took_copy`` is.

The rewrite was also proved equal to 280e40c's sequencer with Yosys (``read_slang`` of both,
the register file as a black box and the kit's clock-gate cell as an empty black box, ``proc``,
``memory``, ``async2sync``, ``equiv_make``, ``equiv_simple -seq 1``, ``equiv_induct -seq 1``):
all 5,468 equivalence points proved. A control copy with A's ``a_negate`` cleared left 3 points
unproven. The script was run from a scratch folder and is not committed.

Not run and open
----------------

- Nothing past placement: clock tree, routing, the ECO stages, sign-off, the scan shift and
  four-state simulations, gate-level simulation and sign-off's RTL comparison.
- Two placements only, which agree within 4 ps although their paths differ. The figures of
  r10-1 and CI differ by 0.33 ns on the same RTL, so another flow run can read worse.
- The same netlist at the same thread count placed differently in two checkouts (r11-1 and
  r11-2). Both checkouts lacked the floorplan fix of commit b77fff9, which orders the load and C
  write registers that the floorplan had set down in an order that changed from run to run
  (``r10_repeat.rst``).
- The remaining sequencer paths to ``r_read_address`` end in small gates on long wires to the
  register that feeds the R macros. The fan-in of the path from ``rec_bank_n`` (-0.088 ns)
  suggests that synthesis shares the zero test of the pair (``rec_skip``) with the request
  logic's test of ``rec_carried``, so the buffer tree of the pair data's bank copy reaches the
  requests although that copy was kept apart for them.
- The lanes (-0.167 ns), the scan (-0.104 ns) and the divider (-0.088 ns) are not touched by
  this revision. They missed in r10-1 as well (-0.263, -0.137 and -0.066 ns).
