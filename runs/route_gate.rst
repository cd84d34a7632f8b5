Routing gate: rebuffer chains at the clock tree and at global route
===================================================================

Run r11-6 routed past the gate of ``flow/route.tcl`` (setup within 5% of the period, -0.43 ns)
because the global route read -2.968 ns after its repair. The worst path ran from the sequencer's
``busy`` register through 48 ``sg13g2_buf_1`` cells in series to ``perf_cycles[3]``:

.. code-block:: text

   2    0.015    0.133    0.158    6.414 ^ _129511_/Y (sg13g2_nor2b_2)
   1    0.006    0.054    0.159    6.573 ^ rebuffer18740/X (sg13g2_buf_1)
   1    0.005    0.050    0.119    6.692 ^ rebuffer18739/X (sg13g2_buf_1)
   ...
   1    0.011    0.081    0.154   14.275 ^ rebuffer18688/X (sg13g2_buf_1)
                                 -2.968   slack (VIOLATED)

The first post-route ECO round then changed 6,291 cells and 3,004 nets on the routed layout
before it reached +0.491 ns.

Diagnosis
---------

We ran the global-route stage again on r11-6's ``4_cts.odb`` with the worst slack, the slack at
``perf_cycles[3]`` and the count of chained rebuffer cells printed after each step (trial grt0):

.. list-table::
   :header-rows: 1

   * - Step
     - WNS ns
     - ``perf_cycles[3]`` ns
     - Rebuffer cells, chained
   * - Global route, before repair
     - -3.063
     - +2.397
     - 272, 43
   * - After the setup repair
     - -0.747
     - -0.725
     - 875, 85
   * - After hold repair and legalization
     - -0.747
     - -0.725
     - 875, 85
   * - After the incremental route
     - -2.968
     - -2.968
     - 875, 85

The net from ``_129511_`` feeds the critical ``perf_cycles[31]`` carry chain and the short
``perf_cycles[3]`` branch. Each buffering pass put the short branch behind one more rebuffer cell,
which unloads the critical branch, until the short branch was as late as the critical one. The
repair judged those cells before the incremental route was opened, on estimates that counted their
nets as nearly free. Once routed, the 48 nets added 2.2 ns. The clock-tree stage does the same on a
smaller scale: its repair ended at -0.260 ns with 43 chained cells and read -0.611 ns after
legalization.

Fix
---

- Clock tree and global route follow the buffering pass with the removal of chained rebuffer
  cells, electrical repair, and a pass that only sizes and swaps pins, as placement does
  (``place_chains.rst``). The removal is one procedure, ``flow/rebuffer_chains.tcl``, shared by
  placement, clock tree, global route and the ECO stage.
- The global route's incremental session is opened before the repair instead of after it, so that
  every net the repair changes is routed again and estimated from its route.

Each was judged at global route on r11-6's placement (the frozen outline leaves
``2_floorplan.odb`` equal byte for byte to r11-6's). Trials ctsA, grtA, grtB and grtC, six or
eight threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock tree WNS, TNS ns
     - Global route after repair WNS, TNS ns
     - Worst endpoint
   * - r11-6
     - -0.611, -3.667
     - -2.968, -8.225
     - ``perf_cycles[3]``
   * - grtA: chains removed and sizing pass at clock tree and global route
     - -0.225, -0.443
     - -0.592, -2.775
     - ``perf_cycles[31]``
   * - grtB: grtA with the incremental session open through the repair
     - -0.225, -0.443
     - -0.513, -2.848
     - C2 ``A_ADDR[1]``
   * - grtC: grtB with a second round of buffering, chain removal and sizing
     - -0.225, -0.443
     - -0.512, -2.608
     - C2 ``A_ADDR[1]``

The flow takes grtB. The second round of grtC took the repair's own figure from -0.621 to
-0.544 ns, but after the incremental route it gained 1 ps, so it is not worth the run time.

Run r11-7
---------

Run r11-7 built commit d561599 from synthesis in a clean clone at eight threads. Placement and the
clock tree equal trial ctsA byte for byte. At eight threads the global route reads -0.457 ns after
repair (TNS -1.853 ns, 0 overflow, 57 chained rebuffer cells removed), 27 ps short of the gate, so
the route was started on request. The same repair at six threads gave -0.513 ns (grtB): the
repair does not repeat across thread counts, so the flow pins the count (``BACKEND_THREADS``).

.. code-block:: text

   chained rebuffer cells removed 57
   repaired         slow  setup WNS  -0.457 ns  TNS    -1.853 ns
   repaired         fast  hold  WNS  -0.242 ns  TNS    -0.417 ns
   route: 0 overflow markers and setup WNS -0.457 ns, routed on request

The first post-route ECO round is not yet a cleanup. It changes about as much as it did on r11-6:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route after repair
     - Routed, extracted
     - ECO round 1: cells new, resized or moved
     - Nets changed
   * - r11-6
     - -2.968 ns
     - -0.959 ns
     - 6,291
     - 3,004
   * - r11-7
     - -0.457 ns
     - -1.354 ns
     - 6,152
     - 2,987
   * - trial rT (1.0 ns slew bound at global route)
     - -0.813 ns
     - +0.180 ns
     - 2,947
     - 1,248

Most of the round's work is its electrical repair. The ECO stage holds transitions to 1.0 ns
(``flow/eco.tcl``, from run r9-2), while the stages before it repair against the kit's 2.507 ns.
On r11-7's routed database that repair alone takes setup from -1.354 to +0.251 ns. The global
route's estimate does not show those slow transitions on long wires, which is why it reads
-0.457 ns where the extraction reads -1.354 ns.

Trial rT moved the 1.0 ns bound into the global route's repair (``set_max_transition 1.0`` before
its ``repair_design``, on r11-7's ``4_cts.odb``, six threads). The repair buffered 1,317 nets for
slew, and the estimate at global route fell to -0.813 ns, but the routed, extracted database met
setup at +0.180 ns before any ECO, and the first round changed 2,947 cells and 1,248 nets, mostly
for slew margin and hold. The trial has not been taken to GDS or sign-off, so the flow does not
carry it yet.

Trial c2: C2 clocked at the aim
-------------------------------

The clock tree stage hangs each SRAM's clock pins on a tap of the register tree that clocks the
macro 0.75 ns ahead of its registers (``flow/cts.tcl``). Of the taps that can make that aim, it
takes the one with the fewest buffers. In r11-7 and in the release run that gave C2 a tap at level
1, 115 um from its clock pins, and an advance of 2.347 ns where the other eight macros have 0.796
to 0.973 ns. Paths into C2 (address, data, enables) therefore lose about 1.5 ns against the other
macros, and C2's address pins end the worst path at global route.

The trial took the latest tap that makes the aim with at most three buffers (a copy of
``flow/cts.tcl`` outside the repository), on the release run's ``3_place.odb``, six threads. C2
got a level-9 tap, 675 um and two buffers away, and an advance of 0.800 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release run (flow as committed)
     - Trial c2
   * - clock tree, after repair, slow setup
     - -0.225 ns, TNS -0.443 ns
     - -0.192 ns, TNS -0.513 ns
   * - global route, after repair, slow setup
     - -0.457 ns, TNS -1.853 ns, 0 overflow; fast hold -0.242 ns (as in r11-7)
     - -0.646 ns, TNS -3.156 ns, 0 overflow; fast hold -0.040 ns
   * - worst endpoint at global route
     - C2's address pins
     - ``u_core.u_seq.perf_cycles[3]`` and ``[31]`` (``busy`` through the counter's carry)

With C2's inputs relieved, the repair at global route ends on the cycle counter instead, 0.19 ns
worse than the committed flow. The trial was stopped at the gate (not routed) and is not adopted.
It shows that the gap is not C2's clock alone: the counter path behind ``busy`` misses the gate
whichever macro path the repair spends its effort on.

Open
----

The three attempts (and trial c2 as a fourth) miss the gate, by 0.08 ns at six threads and by 0.027 ns in run r11-7, so
``make signoff`` still routes past it (``ROUTE_ANYWAY``). What is left is geometry, not chains. The worst path leaves ``busy`` through
its fanout tree (a ``buf_16`` with 0.745 ns on its wire) and a string of ``o21ai_1`` gates with
wire buffers to C2's address pins at the north edge. The next worst is ``busy`` to
``perf_cycles[31]`` through the counter's ripple carry. Repair cannot restructure either path, and
the RTL is frozen.

The hold repair at global route now stops early (RSZ-0064) at ``u_core.u_c2.read_data[26]``'s scan
input, -0.264 ns at fast, and inserts 4 buffers where r11-6's inserted 164. After the incremental
route the fast corner reads -0.242 ns, TNS -0.381 ns. The hold ECO stages on extracted wires repair
it.
