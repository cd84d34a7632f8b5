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
