Port registers and the core reset
=================================

The load port took a beat at the third edge of a core reset (E3, the edges as the interface's Core
reset section numbers them) into a buffer that was already in reset. ``ld_ready`` was cleared
synchronously by the synchronized core reset, so it fell only after E3, while the buffer, its
pointers and the frame state were cleared asynchronously by the same signal right after E2. The
result port was built the same way: ``res_valid`` and ``res_last`` were high at E3 while the output
buffer and the frame sequence were in reset.

Fix
---

The core's ``qp_reset_sync`` has a third flop (RTL of commit 7aa03f0). The port registers
(``ld_ready``, ``res_valid``, ``res_last``, ``irq`` and the core's side of the access handshake)
take the reset from the second flop, as before, and all other logic from the third. The logic
behind a port now enters reset right after E3, the edge at which the port register is cleared,
and leaves it right after R3, the edge at which the port register can rise again. The waveforms at
the pins do not change: ``ld_ready`` is sampled low from E4 through R3 and the first load beat can
be taken at R4, as before.

Clearing the port registers from the first flop instead would have kept the logic's edges, but
the first flop can be metastable after an edge close to ``rst_n``, and the port register and the
second flop could then resolve it differently. The third flop keeps every register on a reset that
has passed two stages.

Test
----

The difference is inside the block, so the test is a unit bench of the whole block that observes
the reset of the logic behind each port (``tests/unit/tb_reset_ports.sv``, run by
``tests/unit/run.sh`` in ``make test``). At every ``clk`` edge it fails if ``ld_ready`` is high while
``u_load`` is in reset, if ``res_valid`` is high while ``u_result`` is in reset, or if an access is
performed while ``u_host_regs`` is in reset, and it holds the pin rules of the Core reset section.
It runs 53 resets: a load frame cut inside J0 with a beat taken at E3, a result frame held with
``res_ready`` low, and AXI reads and writes in flight with E1 swept over ten edges around an AXI
edge, each with E1 on and between AXI edges and with 4- and 7-edge resets.

On this RTL::

    RESET PORTS PASS (53 core resets, 3363 clk edges)

On the RTL of commit 3f40636 (before the fix), built with ``UNIT_RTL`` pointing at its files::

    RESET PORTS FAIL: ld_ready high while the load logic is in reset (dut.u_load.rst_n low) at clk
    edge 41 (E3, AXI edge) 352.148 ns [load, E1 AXI edge, 4-edge reset, rest of the frame after it]
    (52 failed checks)

All eight load cases and all four result cases fail at E3 there. The access checks pass on both,
because the access handshake already took the two-stage reset. They were seen to fail once, on a
copy of ``qp_host_axi.sv`` changed to answer an acknowledge sampled at the reset edge with OKAY.

The sign-off bench (twelve runs) passes on this RTL, and the four-state simulation gives ``XPROP
PASS 187 cycles checked``.

Not covered
-----------

- Reset pins change 1 ns after an edge, never inside an edge's setup and hold window.
- No AXI reset, both resets together or ``test_mode`` in this bench. The sign-off bench's
  ``reset_axi`` and ``reset_both`` runs drive the first two, at the pins only.
- The load reset always cuts J0, never the header check or the a and b parts. The result cases
  hold the header beat, and no beat is taken at E3 on the result port.
- Verilator is two-state, so the synchronizer flops' unknown state at power-on is not modelled.
