RTL comparison of run rtl-8
===========================

Sign-off's ``rtl`` check compared run rtl-8's final netlist with the RTL (commit d2d5c1d, the same
RTL as the run) and left these points unproved (``rtl/points.txt`` of the run): 6 registers that
differ, 24 undecided, 210 unmatched, 82 unmatched macro inputs, 114 RTL registers and 15 netlist
registers without a partner. ``equiv`` (synthesized against final netlist) passed, so every point
was already in the synthesized netlist, and each was traced there.

How they were traced
--------------------

Read: the RTL, ``1_synth.v``, ``6_final.v``, the synthesis script and the points list. Run: Yosys
SAT proofs on single units (``qp_fma``, ``qp_divsqrt``, ``qp_scan``, ``qp_seq``), each with a
control that fails; a bit-parallel evaluation of flop input cones of ``1_synth.v`` (cell functions
from the slow Liberty) against the RTL expressions; a small module through the flow's synthesis
steps. Sign-off itself was not run again.

.. list-table::
   :header-rows: 1

   * - Fact
     - Scope
     - Result
   * - ``base_exponent[10:9] == 0`` (``qp_fma``)
     - all operands, SAT
     - proved
   * - ``product_sum[48] == product_carry[48]``
     - all operands, SAT
     - proved (control on bit 47 fails)
   * - ``special_value[29:23] == special_value[30]`` (``qp_divsqrt``)
     - all inputs, SAT
     - proved
   * - ``initial_residual[2:0] == 0`` (``qp_divsqrt``)
     - all inputs, SAT
     - proved (control on bits 5:3 fails)
   * - ``new_exponent[9] == new_exponent[8]`` (``qp_scan``)
     - all inputs, SAT
     - proved
   * - ``rec_e[9] == rec_e[8]``, ``next_e[9] == next_e[8]`` (``qp_seq``)
     - all inputs, SAT
     - proved
   * - lane stage-3 flags, netlist against RTL, base bits 9 and 10 equal
     - 155,648 cases
     - 0 mismatches (83,220 of 311,296 with RTL bit 9 free)
   * - 156 stage-2 registers per lane, ``stage1_sum[48]`` tied to ``stage1_carry[48]``
     - 2,560 random states per lane
     - 0 mismatches (exactly the 59 listed registers with it free)
   * - 28 stage-1 flags per lane; ``u_load.loaded_m[5]``
     - all 2^24 exponent triples; all 2^25 header values
     - 0 mismatches

Causes
------

No difference reachable from reset was found. Each point comes from synthesis merging two
registers that the RTL keeps apart, or tying one low, so that the comparison cannot pair both RTL
copies with the one netlist flop and leaves the other free:

- Differs (6), ``stage3_flush_carry``, ``stage3_flush_plain``, ``stage3_overflow`` in both lanes:
  the base exponent lies in 1 to 411, so bits 9 and 10 of ``stage1_base`` and ``stage2_base`` are
  always 0. Synthesis merged them and the last ABC pass tied the merged stage-1 flop's D low; the
  flop keeps bit 9's instance name and bit 10's net name. Both designs hold 0 after two edges and
  ``out_valid`` is reset, so no result reads the difference.
- Lanes: ``stage1_sum[48]`` merged with ``stage1_carry[48]`` (equal for every operand because of
  the hidden bits), which frees 59 stage-2 registers per lane; ``stage1_clear_copy[7]`` removed as
  unused.
- Divider: ``result_special_value[23..29]`` merged into bit 30; ``round_up[0]`` merged with
  ``chunk_up``, since copy 0 takes residual bits that are always 0. The RTL's comment that the round
  copies stay apart is therefore wrong for copy 0, and quarter 0 loses the fan-out split it was meant
  to have.
- Scan: exponent bits 8 and 9 merged; ``entry1_new_sum`` and ``entry1_old_sum`` are named by
  element in the comparison's reading and flattened by synthesis (naming only).
- Sequencer: ``rec_shift`` bits 8 and 9 merged (both reset; matching only); the J write bank
  (``j_write_address_q``, ``j_write_data_q``) merged with the R write bank, which has the same
  inputs, so one bank drives both the J macros on the south row and the R macros on the north row
  (the 82 unmatched macro inputs).
- Undecided (24): proofs given up on after the adders were rebuilt and the load state machine
  recoded; all matched in the exhaustive evaluations above.

Remedy (next RTL revision, each needing a new synthesis and layout)
-------------------------------------------------------------------

- Hold each value at its true width: lane base 9 bits unsigned; scan exponents and ``rec_shift``
  9 bits signed.
- Register only the product bits that vary and rebuild the fixed ones in stage 2; drop
  ``stage1_clear_copy[7]``.
- Register the divider's special result as sign and kind; give round copy 0 residual bits that vary,
  or read ``chunk_up`` for quarter 0 on purpose.
- Declare the scan sums per candidate, so both readings name the bits alike.
- Drive the J and R write ports from one register set in the RTL, or keep both banks through
  synthesis (a keep on both banks held them apart in the small module; a keep on one did not).

Keeping flop names through synthesis does not cure these merges, and nothing was retimed, so no
``[[retimed]]`` entry applies. Not done: none of the remedies was tried on the full design or judged
by the check.

Revision r9
-----------

Revision r9 applies the remedy above. Each change keeps the function bit for bit, and its reason is
the failing ``rtl`` check of run rtl-8:

- ``qp_fma``: ``stage1_base`` and ``stage2_base`` hold the base exponent in 9 unsigned bits (1 to
  411). Only the product bits that vary are registered (``stage1_sum[47:0]``,
  ``stage1_carry[49:0]``), and stage 2 rebuilds sum bit 48 from carry bit 48 and the fixed top
  (sum bits 75:49 all ones, carry bits 75:50 zero, each proved by SAT for every operand). The carry's
  top quarter needs no clear, so ``stage1_clear_copy`` has 7 bits. The ``base_low`` term of the
  flush flag is dropped, because the base is at least 1.
- ``qp_divsqrt``: the special result is registered as ``result_special_sign`` and
  ``result_special_kind`` (zero, infinity or quiet NaN). The round copies take initial residual
  bits 3 to 26, which vary, so copy 0 no longer merges with ``chunk_up`` and keeps its fan-out split.
- ``qp_scan``: the ratio exponents are 9 bits signed, and ``entry1_new_sum``, ``entry1_old_sum`` and
  their carries are packed by candidate, so synthesis and the check name their bits alike.
- ``qp_seq``: ``exponent_of``, ``rec_e``, ``next_e`` and ``rec_shift`` are 9 bits signed. One
  register set for each lane (``write_address_q``, ``write_data_q``) drives both the J and the R
  write ports. Synthesis had already merged the two banks in rtl-8, and that merged bank had
  6.19 ns of setup slack at slow and 0.32 ns of hold slack at fast to both rows at the sign-off of
  rtl-8-eco, so we kept it rather than holding two banks apart.

We compared the flops of the r9 synthesis with the RTL's registers after Yosys's structural
optimisation. Apart from renames, only ``partial[31]`` and ``partial_minus[31]`` of the divider
(unread) and the sequencer's operand selects and write-back fields that both lanes share are
missing. The rtl-8 check had already paired these.

Results
~~~~~~~

The unit tests, the bench, coverage and mutants pass on r9 (``build/signoff_fn``,
``build/signoff_mut``):

.. list-table::
   :header-rows: 1

   * - Figure
     - rtl-8 (d2d5c1d)
     - r9
   * - unit tests (fma, divsqrt, scan vectors)
     - pass
     - 204,820, 150,042 and 6,000 streams, 0 errors
   * - bench, twelve runs
     - pass, 35 to 45 s
     - pass, 42.0 s and 36.0 s (machine loaded)
   * - coverage, lines and branches
     - 98.0%, 97.4%
     - 98.0%, 97.4%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20 (the same five survivors)
   * - cells without ABC buffers at the floorplan
     - 62,764 (859,998 um2)
     - 62,804 (860,252 um2)
   * - ``rtl`` check
     - 6 differ, 24 undecided, 210 unmatched, 82 macro inputs unmatched
     - every point proved

The check was run on the synthesized netlist, standing in for a layout, with the scan-stage
database of the r9 synthesis copied to ``build/rtlcheck/final.odb`` (``-D layout=rtlcheck``, run
folder ``build/signoff_rtl``)::

    PASS  rtl          6 of 6 items passed, 126 s
    pass registers | 7492 of 7492 registers' next states proved equal to the RTL
    pass outputs   | 109 of 109 outputs proved equal to the RTL
    pass macros    | 2540 of 2540 macro inputs proved equal to the RTL

``points.txt`` is empty. The floorplan database was tried first and could not serve
(``build/signoff_rtl_floorplan``). The floorplan stage swaps every flop for a scan flop and
leaves SCE unconnected until the scan stage, so 6,986 of 7,072 registers were reported as
different. The scan stage ties SCE to ``scan_en``, which the check holds at 0.

The ``oolong_qp:rtl`` row stays in ``signoff/pending`` until an r9 layout is judged, since the
latest judged layout (run cal-1-eco) is of d2d5c1d. CI's placement of r9 (commit 1aacc32's RTL on
the flow of 1504849) read -0.206 ns, TNS -3.6 ns, at the slow corner. Not done: no r9 layout was
routed or signed off, so timing and the other layout checks of r9 are not known, and the check
must be run again on r9's final layout.
