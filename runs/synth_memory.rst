Synthesis: register file left as a memory
==========================================

The first synthesis of the full RTL stopped in the ORFS check after technology mapping:

.. code-block:: text

   Not mapping memory \words in module \qp_regfile (write clock 1 is incompatible with other clocks).
   Warning: Cell oolong_qp.u_core.u_seq.u_regfile.words is an unmapped internal cell of type $mem_v2.
   ERROR: Found 1 problems in 'check -assert'.

The register file writes each of its 32 words on the word's own gated clock (one ``qp_clock_gate``
per word). The slang front end infers every unpacked array as a memory, and Yosys's memory mapper
only turns a memory into flops when all its write ports share one clock.

Fix
---

Apart from the nine SRAM macros, which are instantiated, the design holds no memory. We pass
``--no-implicit-memories`` to the front end (``SYNTH_SLANG_ARGS`` in ``flow/config.mk``), so
arrays are elaborated as registers. The register file has since been rewritten with one register per
word, and the option stays so that no array can turn into an unmapped memory again.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Without the option
     - stopped at ``check -assert``
   * - With the option
     - 1_synth.v written; 1,024 register-file flops behind 32 clock gates
