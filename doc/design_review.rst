Design review
=============

The plan was reviewed twice, each time by reviewers who had only the requirements and the plan.
Each row gives the failing case they showed, its severity, the fix now in the specification, and
the test or run that covers it. The last column gives the state of that test or run in the CI run
of the commit that carries this table (``make ci``: testbench, mutants, flow through placement and
``signoff run --early``). Rows whose run needs the clock tree or routing are not covered yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - n = 2, G = I, a = 0, 4x1 >= 4, x1 + x2 >= 3, -1.5x2 >= 0: a new scan after the drop of
       c1 picks c3 and ends with u = (0, 2, 2), which fails stationarity.
     - serious
     - After a drop the solver returns to d = J^T n_p with the same p and its partial multiplier;
       only an add leads to a scan.
     - case "drop then same p" in ``tests/cases/review.hex`` (bench run ``test=cases +file=review``);
       KKT check in ``model/gen_cases.py``
     - passed
   * - 2
     - n = 1 with x >= 1 and -x >= -0.5, and with 10x >= 10 then x >= 2: both divide by
       z^T n_p = 0 and end in a fault.
     - serious
     - t2 is infinite when q = n or the dependence test holds, t1 is infinite with no r_j > 0, and
       infeasible means both are; the fault test covers x, u, J and R only.
     - cases "q=n infeasible", "q=n partial step", "duplicated rows", "parallel row" and "random
       n32 m96 infeasible" in ``review.hex`` (bench run ``test=cases +file=review``)
     - passed
   * - 3
     - Diagonal J0 and one bound as the first add: 25 of 31 rotations compute 0/0 and write NaN into
       J. Magnitudes beyond 2^-63 and 2^64 flush or overflow when squared.
     - serious
     - A rotation whose element to zero is exactly 0 is skipped. Each pair is scaled by a power of
       two before squaring.
     - cases "diagonal J0 single bound" in ``review.hex``, "rows scaled 1e+30", "rows scaled 1e-30"
       and "tiny pairs in d" in ``numerics.hex`` (bench runs ``test=cases``)
     - passed
   * - 4
     - A core reset after an accepted AXI write left BVALID low for ever, or replayed the write. An
       AXI reset after an odd number of accesses left toggles unequal.
     - serious
     - Four-phase level handshake. Each side sees the other's synchronized reset. On a core reset
       the slave withdraws its request and answers every accepted access with SLVERR.
     - bench runs ``test=reset_core``, ``test=reset_axi``, ``test=reset_both`` and
       ``test=reset_stream``
     - passed
   * - 5
     - s_axi_aresetn falling just before a core edge cleared request, address and data flops at
       different times, so the core could take a torn address.
     - serious
     - Registers that send across the domains are cleared synchronously by their own domain's
       synchronized reset.
     - the reset runs of row 4 with the edge before, on and after each clock edge; the crossing
       check of sign-off
     - bench passed; crossing check of sign-off passed (runs r9-2c, r9-3 and r10-1, 4 of 4 items)
   * - 6
     - An 80 um channel between stacked rows with 40 um halos on both sides left no rows, so C's
       read nets would run 340 to 690 um.
     - serious
     - 100 um channel: 40 um halo on C's pin edge, 50 um of rows, 10 um on the R row's pinless
       edge.
     - floorplan stage and ``scripts/check_floorplan.tcl``; capture register distance in the
       placement record; electrical check at sign-off
     - channel built and held by the floorplan check (runs rtl-8 and r9-2); C's write registers
       set down in it; capture distance not measured; the electrical check failed on rtl-8 (101
       pins over 300 fF, the worst on C's capture registers) and passes on runs r9-2c, r9-3,
       r10-1 and r11-5, after the ECO's repair on extracted wires, with no pin over any limit
       (``runs/r9_route.rst``, ``runs/r10_route.rst``, ``runs/r11_signoff.rst``)
   * - 7
     - The drop recurrence passed through the R update and took 42 cycles against the fixed 40.
     - moderate
     - The recurrence computes the next R element itself during the square root (35 cycles).
     - workload with drops, figure ``rotation_cycles`` of bench run ``test=workload``
     - passed (38 cycles)
   * - 8
     - A one-cycle strobe crossing 2:1 is seen twice (start or W1C acts twice) and a one-cycle
       event can miss the AXI edge.
     - moderate
     - Only held levels cross.
     - back-to-back writes to START and INT_STATUS, interrupts in both core phases, bench run
       ``test=axi``
     - passed
   * - 9
     - d and n_p both live need 64 words in a 32-word register file.
     - moderate
     - n_p is read from C, and z^T n_p is taken as d2.d2.
     - synthesis cell count of ``qp_seq`` against its estimate (runs/)
     - measured 27,649 cells for qp_seq with the register file against 5,500 (runs/synth_cells.rst).
       Closed as a size statement: the design measures 63,094 cells without buffers at ``LANES`` = 2
       (run r11-4), twice the 31,000 estimate, mostly the sequencer and the scan's product trees.
       The specification's 62,000 is a ceiling, which synthesis may exceed by half; one lane
       would miss the add-iteration bound.
   * - 10
     - SRAM input hold at the slow corner (A_DIN 0.91 ns, A_ADDR 0.75 ns) was not budgeted, about
       530 hold cells.
     - moderate
     - Macro clocks built at least 0.6 ns ahead and measured; remaining hold cells counted.
     - clock-tree run record; hold at slow and fast at sign-off
     - every SRAM clocked 0.80 to 1.24 ns ahead at the slow corner, ``CLOCKS PASS`` (run r9-2,
       ``runs/r9_route.rst``); hold at sign-off of run r9-2c met in both modes at every corner
       (+0.017 ns at fast), with the ECO's hold buffers counted in that record; r9-3 +0.052 ns,
       r10-1 +0.041 ns and r11-5 +0.053 ns at fast (``runs/r10_route.rst``); on r11-5 every SRAM
       clocked 0.80 to 2.34 ns ahead at slow, ``CLOCKS PASS`` (``runs/r11_signoff.rst``)
   * - 11
     - A core reset at beat 1,000 of a 2,100-beat load made beat 1,001 a new header.
     - moderate
     - Header beat with code, n, m and count; after a reset, beats are discarded through ld_last
       unless the first is a valid header; start refused until a complete load.
     - bench runs ``test=reset_core`` and ``test=reset_stream`` (reset in mid-load and mid-result)
     - passed
   * - 12
     - A start or a load while results were pending overwrote them.
     - moderate
     - ld_ready low during a solve and while a result frame is pending; start refused until the
       frame has gone.
     - bench run ``test=backpressure`` (res_ready held low over 1 ms with START written)
     - passed
   * - 13
     - qp_scan gave no result on an empty stream, and a NaN passed silently.
     - moderate
     - Done strobe on an empty stream, found and NaN flags, extended-exponent compare.
     - cases "m=0" and "NaN in b" in ``numerics.hex``; scan unit test in ``tests/unit``
     - passed
   * - 14
     - Near-tied multipliers went negative by rounding and the next step ran backwards.
     - moderate
     - Updated multipliers are clamped at 0; a zero multiplier with r_j > 0 is a zero step.
     - cases "tied multipliers exact" and "tied multipliers near" in ``review.hex``
     - passed
   * - 15
     - Ports constrained in one mode only, so check_setup failed in both.
     - moderate
     - Every port has a delay in both modes; resets bounded in both modes.
     - ``signoff run --early`` in CI, both modes
     - passed at placement in CI
   * - 16
     - The add-iteration table left out about 180 cycles.
     - minor
     - Table corrected to about 4,970 cycles.
     - figure ``add_iteration_cycles`` of bench run ``test=workload`` against the table in
       :doc:`algorithm`
     - passed (5,169 cycles)
   * - 17
     - The two-port macros' clock-to-output is 6.56 to 6.86 ns, not 6.4 to 6.7.
     - minor
     - Capture registers within about 100 um; macro clock slew at most 0.2 ns.
     - read-path slack at sign-off
     - setup at sign-off of run r9-2c met by 0.277 ns at slow, r9-3 by 0.094 ns, r10-1 by
       0.002 ns and r11-5 by 0.491 ns, with no capacitance or slew miss
       (``runs/r11_signoff.rst``) (``runs/r9_route.rst``, ``runs/r10_route.rst``); earlier layouts missed (rtl-8 by 3.68 ns, cal-1-eco by 0.915 ns)
   * - 18
     - The plan's utilization formula differs from sign-off's utilisation_pct (52.0% against
       46.6%).
     - minor
     - Both are stated and reported; the project's own check holds the 52%.
     - floorplan stage report and ``scripts/check_floorplan.tcl``
     - passed; on run r11-5 51.92% by the plan's formula (``check_floorplan: all passed``) and
       56.7% by sign-off's utilisation_pct, which counts the routed cell area
       (``runs/r11_signoff.rst``)
   * - 19
     - Chain 7 cannot be balanced with chains 0 to 6, and s_axi_aclk in shift depends on the top
       level.
     - minor
     - Chains 0 to 6 balanced; the integration notes require s_axi_aclk at 25 MHz in phase with
       clk in shift.
     - scan shift simulation of every chain
     - passed on runs r9-2, r9-2c, r9-3 and r10-1 (all eight chains, 7,454 flops, chain 7 alone on
       s_axi_aclk; ``runs/scan_shift.rst``, ``runs/r9_route.rst``) and on r11-5 (7,473 flops, 0
       wrong bits; ``runs/r11_signoff.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Problem A solved and sent, so "problem loaded" stays set; B's frame begins and START is
       written halfway through it. The start is accepted and the engine solves a mixture of A and
       B.
     - serious
     - "Problem loaded" is cleared when a header beat is taken and set again only when that frame
       completes. A start in the same core cycle as a header beat is refused.
     - bench run ``test=reload``
     - passed
   * - R2
     - n = 1, G = 1e7, a = 0, x >= 1, tolerance 1e-6: d2.d2 = 1e-7 against |n_p|^2 = 1 made t2
       infinite and the problem infeasible; with G = 1e-4 I a dependent constraint passed as
       independent.
     - serious
     - d2.d2 is compared with the tolerance times d.d over the whole of d, which scales with the
       inverse Hessian as d2.d2 does.
     - case "stiff hessian x>=1" in ``review.hex`` (bench run ``test=cases +file=review``)
     - passed
   * - R3
     - An asynchronous reset assertion changed the "ignore request" gating inside the other
       domain's setup window, so part of a tolerance write could load.
     - serious
     - Assertion is synchronized too, by two ordinary flops in each domain, and only their output
       is used or sent across.
     - reset runs of row 4; crossing check of sign-off
     - bench passed; crossing check of sign-off passed (runs r9-2c, r9-3 and r10-1, 4 of 4 items)
   * - R4
     - With s_axi_aclk arriving 200 ps after clk at the block, a core-to-AXI path repaired to zero
       hold slack fails by 150 ps.
     - moderate
     - A maximum pin skew of 150 ps each way is added to the uncertainty between the two clocks and
       stated in :doc:`integration` as a limit the top level must check.
     - constraints (inter-clock uncertainty) and hold at sign-off
     - uncertainty in the constraints; hold at sign-off of runs r9-2c, r9-3 and r10-1 met everywhere,
       between the two clocks too
