Cell count by unit
==================

The flow synthesizes the design flat, so only its total is counted by unit here. Each unit was
synthesized alone with Yosys (``synth -flatten``, ``dfflibmap`` and ``abc -D 8695`` against the
slow-corner library, SRAMs as black boxes), from the RTL of commit 6598166. The total is the
flow's own figure at the floorplan of the same RTL, without the ABC buffers that the floorplan
stage removes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Measured
   * - ``qp_fma`` (each of two)
     - 7,500
     - 7,192
   * - ``qp_divsqrt``
     - 3,000
     - 2,985
   * - ``qp_scan``
     - 1,500
     - 15,746
   * - ``qp_seq`` with the register file
     - 5,500
     - 27,649
   * - host units (``qp_host_axi``, ``qp_host_regs``, ``qp_load``, ``qp_result``)
     - 4,000
     - 2,424
   * - memory wrappers (capture registers)
     - 2,000
     - about 420
   * - whole design, flow synthesis without ABC buffers
     - about 31,000
     - 60,926 (826,847 um2)

Two units account for the difference. The scan holds two exact 25 x 24 cross-products for each
ratio compare, and after the timing rework it multiplies each entry against both the entry ahead
and the best, so it has four product trees. The sequencer holds the 32-word register file, the
eight-stage operation descriptors, operand selectors of up to 26 sources and about 30 scalar
registers.

``LANES`` stays at 2. One lane would remove about 7,200 cells but roughly double the lane-bound
phases of the phase table in the algorithm chapter. By that table (an estimate, not a run) the add
iteration would grow from the measured 5,169 cycles to about 9,000 against the specification's
6,000, so no lane count brings the design near 31,000 cells while meeting the throughput bound. The
specification's ``cells`` figure of 62,000 is a ceiling of twice the 31,000 estimate, with 1.5
times the ceiling allowed at synthesis, and the design is sized against that ceiling, not against
the estimate.

Frozen RTL
----------

The flow's synthesis of the frozen RTL (d2d5c1d, run rtl-8) gives 62,764 cells without ABC buffers
(859,998 um2), 130,278 with them. The units measured alone after their retiming, with the same
Yosys and ABC steps as above, were ``qp_fma`` 7,565 each, ``qp_scan`` 14,912, ``qp_divsqrt`` 3,694,
``qp_result`` 836, ``qp_host_regs`` 862 and each 512x64 wrapper 173 (RTL 1f62bef), and ``qp_seq``
with the register file 20,510 (RTL 259693e, before the merge of its timing rework). ``LANES`` stays
at 2. The total is 1.2% over the 62,000 ceiling, twice the 31,000 estimate, and well inside the 93,000
allowed at synthesis. Revision r11 measures 63,094 (run r11-4).
