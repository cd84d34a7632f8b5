RTL revision r10: fault test after the clamp
============================================

Reason
------

The algorithm clamps each updated multiplier at 0 and tests the value written for NaN and
infinity (:doc:`../doc/algorithm`, the step; ``model/qp_model.py`` applies ``check`` to
``clamp(...)``). RTL r9 tested the FMA's result before the clamp. A multiplier update that
overflows to -inf is written as +0, so r9 ended such a solve with a fault where the specification
and the model go on. This needs negative tolerances, which the interface allows.

The case
--------

``model/gen_cases.py`` adds "multiplier clamped from -inf" to ``tests/cases/numerics.hex``: n = 2,
J0 = I, a = 0, rows (0, 2) and (-2, -1e20), b = (-1, -1000), TOL_VIOLATION = -1e20,
TOL_DEPENDENCE = -2. The second add's update of u takes it to -inf, the clamp writes +0, and the
model ends optimal after two adds. The negative tolerances leave a point that is not a KKT point,
so the generator skips the KKT check for this case alone (``kkt=False``, with the reason in the
code); the bench compares every result bit with the model as for every other case.

Before and after
----------------

Bench on RTL r9 with the new case (``signoff run --only lock,design,bench``)::

    FAIL  bench        15 of 16 items passed, 82 s
            fail run/test=cases,file=numerics: BENCH FAIL cases: numerics record 8: TERMINATION 4,
            expected 1 (clk edge 7699, 66939458)

The change (commit 6940f2d, ``rtl/qp_seq.sv``, fault tests on writes): both fault tests read
``result_clamped`` in place of ``lane_result``. On r10 (``signoff run --only
lock,design,bench,coverage,mutants``)::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 199 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
     - r10
   * - bench
     - fails the new case
     - passes
   * - coverage, lines and branches
     - 98.0%, 97.4%
     - 98.0%, 97.4%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - cells without ABC buffers (floorplan report)
     - 62,804 (860,252 um2)
     - 62,816 (861,582 um2)
   * - outline
     - 2,736.00 x 1,712.34 um, 51.91%
     - 2,736.96 x 1,712.34 um, 51.92%

The mutant survivors on r10 are 3 and 29 (all) and 92 and 96 (control), each in the report's notes.

The wider outline moves the TopMetal1 straps 0.48 um east, so ``make power-sources`` wrote
``signoff/oolong_qp.power.toml`` again (commit 8741c8f); CI's comparison of the committed sources
with the grid would fail otherwise.
