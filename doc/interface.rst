oolong-qp interface
===================

The host sees oolong-qp through four interfaces. A 32-bit AXI4-Lite slave on ``s_axi_aclk``
holds the configuration, the start command, the status and the performance counters. A 64-bit
load stream brings each problem in as one frame, a 64-bit result stream sends the solution back
as one frame, and a level interrupt reports the end of a solve and the errors. Everything except
the AXI4-Lite slave runs on the core clock ``clk``.

A normal cycle of use is:

1. Send a load frame on ``ld_*``. ``STATUS.LOADED`` is set when it has been checked.
2. Program the tolerances and the iteration limit if they differ from the reset values.
3. Write 1 to ``CONTROL.START``. ``STATUS.BUSY`` is set while the engine solves.
4. At the end of the solve ``INT_STATUS.SOLVE_DONE`` is set and the result frame is sent on
   ``res_*``. ``INT_STATUS.RESULT_SENT`` is set when its last beat has been taken.

This document states what is seen at the ports and registers, cycle by cycle where a testbench
needs it. The algorithm, the termination codes and the exact definitions of the performance
counters are in :doc:`algorithm`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.695 ns
   * - ``rst_n``
     - in
     - 1
     - (async)
     - core reset, active low
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 17.39 ns, rising edges aligned with ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - (async)
     - AXI4-Lite reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``s_axi_aclk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``s_axi_aclk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``s_axi_aclk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - ``s_axi_aclk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``s_axi_aclk``
     - read data channel
   * - ``irq``
     - out
     - 1
     - ``clk``
     - interrupt, level, active high
   * - ``ld_valid``, ``ld_data``, ``ld_last``
     - in
     - 1, 64, 1
     - ``clk``
     - load stream
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - load stream
   * - ``res_valid``, ``res_data``, ``res_last``
     - out
     - 1, 64, 1
     - ``clk``
     - result stream
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result stream
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses both reset synchronizers; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains; ``scan_out`` is 0 in the RTL and driven by the chains stitched after placement

The top-level parameter ``LANES`` is 2. Other values are refused at elaboration.

Every stream port and ``irq`` goes straight to or from a register at the boundary. ``ld_ready``,
``res_valid``, ``res_data``, ``res_last`` and ``irq`` are register outputs. ``ld_valid``,
``ld_data`` and ``ld_last`` are captured in a two-entry buffer. The AXI4-Lite outputs are register
outputs as well.

Clocks
------

``s_axi_aclk`` has twice the period of ``clk``, and each of its rising edges coincides with a
rising edge of ``clk``. We call those ``clk`` edges AXI edges and the others middle edges. The two
clocks are synchronous, so the block passes information between them as levels held in registers,
timed as ordinary paths.

In this document an edge is a rising edge. A signal is sampled at an edge with the value it has
just before that edge, and a transfer on a valid/ready pair is taken at an edge at which both are
sampled high. A register written at an edge shows its new value after that edge.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Address bits 1:0 are ignored. On
read-write registers each byte lane is written only when its ``s_axi_wstrb`` bit is set. Bits not
listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x51A0_0100
     - block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``START``: writing 1 with ``s_axi_wstrb[0]`` set requests a solve. Reads as 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x00C
     - ``INT_STATUS``
     - RW1C
     - 0
     - bit 0 ``SOLVE_DONE``, bit 1 ``FRAME_ERROR``, bit 2 ``START_REFUSED``, bit 3
       ``RESULT_SENT``. Writing 1 to a bit (with ``s_axi_wstrb[0]``) clears it.
   * - 0x010
     - ``INT_ENABLE``
     - RW
     - 0
     - bits 3:0, one enable for each ``INT_STATUS`` bit
   * - 0x014
     - ``TOL_VIOLATION``
     - RW
     - 0x358637BD
     - FP32 violation tolerance (1e-6)
   * - 0x018
     - ``TOL_DEPENDENCE``
     - RW
     - 0x358637BD
     - FP32 dependence tolerance (1e-6)
   * - 0x01C
     - ``ITERATION_LIMIT``
     - RW
     - 200
     - bits 15:0, the iteration limit of a solve
   * - 0x020
     - ``SOLVE_COUNT``
     - RO
     - 0
     - solves started since the core reset
   * - 0x040
     - ``PERF_CYCLES``
     - RO
     - 0
     - cycles of the solve (32 bits)
   * - 0x044
     - ``PERF_ITERATIONS``
     - RO
     - 0
     - iterations of the solve (bits 15:0)
   * - 0x048
     - ``PERF_ADDS``
     - RO
     - 0
     - constraints added (bits 15:0)
   * - 0x04C
     - ``PERF_DROPS``
     - RO
     - 0
     - constraints dropped (bits 15:0)
   * - 0x050
     - ``PERF_MAX_ADD_CYCLES``
     - RO
     - 0
     - cycles of the longest add iteration (bits 15:0)
   * - 0x054
     - ``PERF_MAX_ROTATION_CYCLES``
     - RO
     - 0
     - cycles of the longest rotation recurrence (bits 7:0)

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``BUSY``
     - a solve runs
   * - 1
     - ``LOADED``
     - a problem is loaded (see `Load stream`_)
   * - 2
     - ``RESULT_PENDING``
     - the result frame of the last solve has not been sent completely
   * - 6:4
     - ``TERMINATION``
     - termination code of the last solve: 0 none yet, 1 optimal, 2 infeasible, 3 iteration limit,
       4 numerical fault
   * - 13:8
     - ``ACTIVE_COUNT``
     - number of active constraints at the end of the last solve
   * - 21:16
     - ``N``
     - n of the last frame whose header was valid. A header beat with ``ld_last`` set is not a
       valid header.
   * - 30:24
     - ``M``
     - m of the last frame whose header was valid. A header beat with ``ld_last`` set is not a
       valid header.

``TERMINATION`` and ``ACTIVE_COUNT`` are written at the end of each solve and keep their values
during the next one. The performance counters belong to the engine. They are cleared when a
solve starts, count during it and hold their values after it, so a read during a solve shows the
running count.

An access to any address not in the table is answered with SLVERR. Such a read returns 0, and such
a write has no effect. A write to a read-only register (``ID``, ``STATUS``, ``SOLVE_COUNT``,
``PERF_*``) is answered with OKAY and has no effect, and so is a write to ``CONTROL`` with bit 0 or
``s_axi_wstrb[0]`` clear. Reads have no side effects.

``irq`` is the OR of the bits of ``INT_STATUS & INT_ENABLE``, registered once in the ``clk``
domain. It follows those registers one ``clk`` cycle later.

Register access
---------------

The slave holds one access at a time, a write or a read. It waits for both ``s_axi_awvalid`` and
``s_axi_wvalid`` before it takes a write, and takes the address and the data at the same edge. The
ready outputs are registered. ``s_axi_awready`` and ``s_axi_wready`` are high together for one
``s_axi_aclk`` cycle, which begins at an edge at which the slave is idle and samples both valids
high. ``s_axi_arready`` is high for one cycle, which begins at an edge at which the slave is idle
and samples ``s_axi_arvalid`` high but not both write valids. So when a complete write and a read
are offered at the same edge, the write goes first and the read is taken after the write's
response. A write address without its data does not hold up a read. The master must keep its
valids high until they are taken, as AXI requires. The slave takes an access only at an edge at
which it samples the valids high together with its ready, so a master that drops its valids in its
own reset, while a ready is high, leaves no access behind.

Each access is passed to the core over a four-phase level handshake. At the edge at which it takes
an access, the slave raises its request and holds the request, the write flag, the word address,
the write data and the strobes. The core performs the access at exactly one ``clk`` edge, the
first at which it samples the request high with its own acknowledge low. At that edge it raises
its acknowledge and registers the read data and the response, and it holds them until it samples
the request low. The slave drops the request at the first ``s_axi_aclk`` edge at which it samples
the acknowledge high, and raises its next request only at an edge at which it samples the
acknowledge low. No pulse crosses between the clocks, so an access is performed once and only
once.

In the absence of resets, an access runs as follows, A0 to A4 being consecutive AXI edges:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - A0
     - The slave is idle and samples the valids high.
   * - A1
     - The access is taken (ready high from A0 to A1). The request rises.
   * - A1 + 1 ``clk``
     - The core performs the access (the middle edge after A1). A read returns the register
       values sampled at this edge, and a write changes them at this edge.
   * - A2
     - The slave samples the acknowledge. ``s_axi_bvalid`` or ``s_axi_rvalid`` rises with the
       response, and ``s_axi_rdata`` holds the read data.
   * - A3
     - The response is taken if ``s_axi_bready`` or ``s_axi_rready`` is high (it waits
       otherwise). The slave is idle from here.
   * - A4
     - The earliest edge at which the slave can grant the next access.

An access therefore takes four ``s_axi_aclk`` cycles when the master is always ready. ``BRESP``
and ``RRESP`` are OKAY (0) or SLVERR (2). ``s_axi_rdata`` is 0 with SLVERR.

Solving
-------

A write of 1 to ``CONTROL.START`` is a start request. It is judged on the state right after the
edge X at which the core performs the write, where a load beat taken at X counts as taken before
it. The start is accepted when, at that point, ``LOADED`` is 1, ``BUSY`` is 0 and
``RESULT_PENDING`` is 0. Otherwise it is refused: ``INT_STATUS.START_REFUSED`` is set at edge X+1
and nothing else changes.

An accepted start sets ``BUSY`` and increments ``SOLVE_COUNT`` at edge X+1. The engine reads
``STATUS.N``, ``STATUS.M``, ``TOL_VIOLATION``, ``TOL_DEPENDENCE`` and ``ITERATION_LIMIT`` at its
start, one cycle later. Every register write performed before the START write is therefore seen by
the solve, and every write after it (in the order the slave took them) takes effect at the next
solve. Writes to these registers during a solve are allowed and answered OKAY.

The tolerances are meant for ``TOL_VIOLATION`` from 0 to 0.1 and ``TOL_DEPENDENCE`` from 1e-7 to
1e-5. Other values are taken as written, but the result and its termination code need not be right
with them.

At the end of the solve, at one edge D, ``BUSY`` falls, ``RESULT_PENDING`` rises, ``TERMINATION``
and ``ACTIVE_COUNT`` are written and ``INT_STATUS.SOLVE_DONE`` is set. The result frame follows on
the result stream. ``LOADED`` stays set, so another start solves the same problem again with the
configuration then programmed.

A START write of 1 also holds ``ld_ready`` low for the ``clk`` cycle after X, whether the start is
accepted or refused. This is how a load beat and an accepted start are kept out of the same edge.

Load stream
-----------

A problem is loaded as one frame of 64-bit beats: a header beat, then the payload, with ``ld_last``
on the last payload beat. With n2 = ceil(n/2) and m2 = ceil(m/2):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Header bits
     - Contents
   * - 63:48
     - 0x51A0
   * - 47:40
     - n, 1 to 32
   * - 39:32
     - m, 0 to 96
   * - 31:0
     - payload beat count N = n*n2 + n2 + m2*n + m2

The payload follows in this order. The notation {hi, lo} puts hi in bits 63:32 and lo in bits 31:0,
each an FP32 value.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Part
     - Beats, in order
     - Beat contents
   * - J0
     - r = 0..n-1, then k = 0..n2-1 within each r
     - {J0[r][2k+1], J0[r][2k]}
   * - a
     - k = 0..n2-1
     - {a[2k+1], a[2k]}
   * - C
     - p = 0..m2-1, then j = 0..n-1 within each p
     - {c_(2p+1)[j], c_(2p)[j]}
   * - b
     - k = 0..m2-1
     - {b[2k+1], b[2k]}

When n or m is odd, the unused high halves (J0[r][n], a[n], c_m[j] and b[m]) are ignored, and the
load stores +0 in their place.

A frame is correct when its header has the code 0x51A0, n in 1 to 32, m in 0 to 96 and the count N
above, and ``ld_last`` is set on the N-th payload beat and on no beat before it. Any other frame is
bad. A bad frame sets ``INT_STATUS.FRAME_ERROR`` and leaves ``LOADED`` clear. Its beats are
discarded up to and including the next beat with ``ld_last``, so every frame, good or bad, ends at
a beat with ``ld_last``. The first beat taken after a core reset, and the first beat taken after a
beat with ``ld_last``, is treated as a header. In particular a header beat with ``ld_last`` set is
a bad frame of one beat, and a beat that does not carry a valid header starts a bad frame that
lasts until the next ``ld_last``.

``LOADED`` follows these rules:

- It is cleared at the edge at which the first beat of a frame is taken, whether or not that beat
  turns out to be a valid header.
- It is set when a frame has been checked correct, at most 8 ``clk`` cycles after the edge at which
  its last beat was taken, unless the first beat of a further frame has been taken by then.
- A bad frame sets ``FRAME_ERROR`` at most 8 ``clk`` cycles after the edge at which the beat that
  shows the fault was taken (the header, the early ``ld_last`` beat, or the N-th payload beat
  without ``ld_last``).
- A core reset clears it.

A start written while a frame is being loaded is therefore refused, and so is a start performed at
the same edge as the first beat of a frame. ``STATUS.N`` and ``STATUS.M`` take the header's values
when a valid header has been checked, at most 8 ``clk`` cycles after the edge at which the header
beat was taken.

``ld_ready`` is low:

- for the ``clk`` cycle after the edge X of any START write of 1;
- after an accepted start, from X while the solve runs and while its result frame is pending, up to
  and including the edge one cycle after the one at which the last result beat is taken, so the
  next load beat can be taken two cycles after that beat at the earliest;
- whenever the two-entry input buffer could not take another beat. The J0 and C parts are stored at
  one beat per ``clk`` cycle. The header is checked in two cycles, so the third payload beat is
  taken two cycles after the second at the earliest. The a and b parts are stored at one beat per
  two cycles, so ``ld_ready`` falls for a cycle in every two during a and b;
- while the core is in reset (see `Resets`_).

A source that holds ``ld_valid`` high is refused at no more than two consecutive edges in all
other cases.

Result stream
-------------

After each solve the block sends one result frame of 1 + n2 + q beats, q being the active count,
with ``res_last`` on the last beat. The header beat is offered from the edge after D (see
`Solving`_).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Beat
     - Contents
   * - header
     - [63:48] 0x51A1, [47:40] n, [39:32] q, [31:29] 0, [28:26] termination code, [25:16]
       iterations (bits 9:0 of ``PERF_ITERATIONS``), [15:0] solve number (bits 15:0 of
       ``SOLVE_COUNT``, so 1 for the first solve after a core reset)
   * - x, k = 0..n2-1
     - {x[2k+1], x[2k]}, with the high half 0 when 2k+1 = n
   * - active set, k = 0..q-1
     - [63:32] the multiplier u of active slot k (FP32), [31:7] 0, [6:0] the index of the
       constraint in slot k

The frame is sent for every termination code. ``res_valid`` may fall between beats, and the block
waits for ``res_ready`` for as long as the sink holds it low. ``res_valid`` is low for at least the
cycle after each transfer, so the stream carries at most one beat every two cycles.
``RESULT_PENDING`` is cleared and ``INT_STATUS.RESULT_SENT`` is set one ``clk`` cycle after the
edge at which the beat with ``res_last`` is taken. A start performed at or before the edge at
which that beat is taken is refused, and one performed at a later edge can be accepted.

Resets
------

Each reset is synchronized in its own domain by two flops, for assertion as well as release. The
logic therefore sees a reset two edges of its own clock after the pin, and only at a clock edge.
In the core domain a third flop gives the logic behind the ports its reset one ``clk`` edge later,
while the port registers take it from the second, so that no port takes a transfer into logic that
is in reset.
The resets are independent, and each may be asserted alone or with the other, at any time. If a
reset pin changes within the setup and hold window of an edge, that edge may or may not count as
the first one that samples the new value.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Reset
     - ``clk`` edges
     - ``s_axi_aclk`` edges
     - Covers
   * - ``rst_n``
     - 4
     - 2
     - two synchronizer stages, then two ``clk`` edges, one of which is an AXI edge at which the
       slave sees the core in reset
   * - ``s_axi_aresetn``
     - 6
     - 3
     - two synchronizer stages, then one ``s_axi_aclk`` edge that clears the slave while the core
       ignores it

A reset pin must be sampled low at least at that many consecutive edges of the clock named first
(``clk`` for ``rst_n``, ``s_axi_aclk`` for ``s_axi_aresetn``). Both clocks must run during a reset.
With ``test_mode`` high the synchronizers are bypassed and the pins act directly. That is for the
tester only.

Core reset
~~~~~~~~~~

Let E1, E2, ... be the ``clk`` edges at which ``rst_n`` is sampled low, and R1, R2, ... the edges
from the first one that samples it high again. The port registers (``ld_ready``, ``res_valid``,
``res_last``, ``irq`` and the core's side of the access handshake) see the reset at every edge
from E3 through R2, and the logic behind them one edge later, from E4 through R3.

- The engine is cleared and any solve stops. No result frame is sent for it.
- ``INT_STATUS``, ``INT_ENABLE``, the tolerances, ``ITERATION_LIMIT``, ``SOLVE_COUNT``, ``STATUS``
  and the performance counters return to their reset values. ``LOADED`` is cleared, so a start is
  refused until a new frame has been loaded.
- ``ld_ready``, ``res_valid``, ``res_last`` and ``irq`` are cleared at edge E3, so they are sampled
  low from E4 on, at every edge at which the load and result logic is in reset. A transfer can
  still be taken at E3 or before, while that logic is not yet in reset, so a result frame whose
  last beat goes out by E3 is complete. A load frame that was not complete is lost, and a result
  frame that was being sent stops where it is, without ``res_last``. The sink must drop such a
  partial frame.
- The load stream's buffer is emptied. The first beat taken after the reset is treated as a header,
  so the rest of a frame cut by the reset is discarded through its ``ld_last`` and flagged as a bad
  frame (see `Load stream`_).
- The AXI slave sees the core in reset at every AXI edge from E3 through R2. ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` are low in every ``s_axi_aclk`` cycle that begins at such
  an edge.
- An access taken at an AXI edge that sees the core in reset is answered with SLVERR from that
  edge. An access that the slave has taken and not yet answered when it first sees the core in
  reset is answered with SLVERR and read data 0, even if it samples the acknowledge at that same
  edge. The slave drops its request at that edge, before the core leaves reset, so the access is
  never performed after the reset. It may have been performed just before it, but the reset clears
  everything it could have changed. An access answered with OKAY was performed before the reset.

After the release:

- ``ld_ready`` rises after R3, so the first load beat can be taken at R4, the first edge at which
  the load logic is out of reset.
- The slave can grant an access at the first AXI edge at or after R3, so the first AXI transfer is
  taken at the second AXI edge at or after R3.
- ``irq`` and ``res_valid`` stay low until an event or a solve.

AXI reset
~~~~~~~~~

Let F1, F2, ... be the ``s_axi_aclk`` edges at which ``s_axi_aresetn`` is sampled low, and G1, G2,
... the edges from the first one that samples it high again. The synchronized AXI reset is low from
F3 through G2, and the core ignores requests at every ``clk`` edge from the one after F2 through
G2.

- Only the slave is cleared. The core goes on solving, loading and sending results, and every
  register keeps its value.
- The slave's outputs are cleared at F3: ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are low in every ``s_axi_aclk`` cycle that begins at an
  edge from F3 through G2.
- An access taken at or before F1 is performed once by the core. An access taken at F2 is never
  performed. No access in progress at F3 gets a response.
- The request to the core is cleared at F3. If the core had already acknowledged, it drops its
  acknowledge when it samples the request low, and the slave waits for that before its first
  request after the reset.

After the release the slave can grant an access at G3, so the first AXI transfer is taken at G4.

Both resets
~~~~~~~~~~~

When both resets are asserted together, each domain behaves as above. The core and the slave each
leave reset on their own, and the first transfer on each port follows the later of the rules that
apply to it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_arvalid`` sampled high at the same idle edge
     - The write is taken first, the read after the write's response. Both complete.
   * - ``s_axi_awvalid`` and ``s_axi_arvalid`` high, ``s_axi_wvalid`` low
     - The read is taken. The write is taken once its data arrives and the slave is idle.
   * - AW before W, or W before AW
     - The slave waits until both are valid and takes them at the same edge.
   * - Two START writes back to back
     - Each is performed once. The second is refused if the first started a solve.
   * - Two writes of 1 to the same ``INT_STATUS`` bit back to back
     - Each clears the bit once. A bit set again between them is cleared by the second.
   * - A write of 1 to an ``INT_STATUS`` bit at the edge at which the block sets that bit
     - The bit stays set (set wins), and ``irq`` follows.
   * - A read of any register at the edge at which the block changes it
     - The read returns the value from before that edge.
   * - START during a load frame
     - Refused, because ``LOADED`` is clear from the frame's first beat.
   * - START at the same edge as the first beat of a frame
     - Refused. The frame loads normally.
   * - START one or more edges before the first beat of a frame, with a problem loaded
     - Accepted. ``ld_ready`` is low from the next edge, and the frame waits at the pins until
       the result frame has been sent.
   * - START while a solve runs, or while a result frame is pending
     - Refused. The running solve and the pending frame are not affected.
   * - Write to ``TOL_VIOLATION``, ``TOL_DEPENDENCE`` or ``ITERATION_LIMIT`` during a solve
     - OKAY. It takes effect at the next start.
   * - Write to ``INT_ENABLE`` during a solve
     - Takes effect at once. ``irq`` follows one cycle later.
   * - Load beats while a result frame is pending
     - Not taken: ``ld_ready`` is low.
   * - A load frame's last beat and the next frame's first beat close together
     - The second frame's first beat clears ``LOADED``. The first frame is checked and flagged
       normally, but ``LOADED`` is not set by it.
   * - Core reset during an AXI access
     - See `Core reset`_: SLVERR unless the acknowledge was sampled first, never performed after the
       reset.
   * - AXI reset during an AXI access
     - See `AXI reset`_: performed once or not at all, no response.
   * - Core reset during a load, a solve or a result frame
     - The frame or the solve is abandoned. See `Core reset`_.

Integration limits
------------------

Every rising edge of ``s_axi_aclk`` must coincide with a rising edge of ``clk``. At the block's
pins the two clocks may be skewed by at most 150 ps either way. The block's constraints add this to
the uncertainty between the two clocks, and the top level must check that its clock tree meets it.
The other rules for the top level are in :doc:`integration`.
