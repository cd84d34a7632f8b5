ECO on run rtl-8's routed database
==================================

Run rtl-8's sign-off (``signoff_base.rst``) failed extracted setup by 3.684 ns, with 394 slew and
101 capacitance misses, while the flow's last estimate had read -0.467 ns. This record finds the
gap, calibrates the ECO stage against sign-off's extraction, and takes the routed database
(``5_route.odb`` of rtl-8, flow unchanged since de3c742) through the stage, eight threads.

Where the gap comes from
------------------------

Sign-off's parasitics, read into a flow session on ``5_route.odb`` with the flow's SDC, give
setup -3.684 ns at slow, the same figure as sign-off; the placement estimate on the same database
gives -0.056 ns. So the netlist and constraints agree and only the wires differ. Three causes:

- Sign-off's SPEF states ``*C_UNIT 1.12 PF``: every capacitance is read 12% over OpenRCX's
  figure. The ECO's own extraction (same rules, the technology LEF's 20 ohm per via cut) read
  -2.680 ns, TNS -116.3 ns, in units of 1 pF, and -3.684 ns, TNS -440.5 ns, 394 slew pins in units
  of 1.12 pF. The stage now writes its SPEF in the same unit.
- Long routed nets carry more capacitance than any estimate. Over 321 sampled nets (every 97th),
  extraction read 1.21 to 1.33 times the placement estimate's wire capacitance at every size. Over
  3,530 nets (every 23rd), it read 0.62 times the global-route estimate below 5 fF, 1.18 times at
  20 to 60 fF, 1.48 times at 60 to 150 fF and 1.57 times above.
- Some nets detour far beyond either estimate. On the worst path, the ``nor4_2`` at x 1,124 um
  drives a ``nand4_1`` at x 1,541 um: 73.0 fF estimated from placement, 171.2 fF extracted; the
  ``nand4_1`` then drives ``lane1_a[9]`` at x 2,064 um: 90.4 fF against 148.0 fF.

Repair (``flow/eco.tcl``)
-------------------------

Extracted wires stand for every net; a net that the repair splits or resizes is estimated from
placement with the signal wire capacitance scaled by 1.3 (``flow/wire_rc.tcl``). Two other ways
failed: the global router's estimate with layer capacitance scaled by 1.5 read -2.600 ns and TNS
-2,513 ns on the routed database, and stopped the electrical repair (RSZ-0074, "found route to 1
pins, expected 2"); the global router's incremental mode stopped the setup repair (GRT-0703).

::

   eco: routed, extracted      setup slow  -3.684 ns TNS  -440.521 ns, hold slow   0.024 ns, hold fast  -0.153 ns, slew pins 394, cap pins 104
   eco: electrical repair      setup slow  -3.171 ns TNS  -574.412 ns, hold slow   0.023 ns, hold fast  -0.153 ns, slew pins 1, cap pins 6
   eco: setup repair           setup slow   0.014 ns TNS     0.000 ns, hold slow   0.023 ns, hold fast  -0.153 ns, slew pins 1, cap pins 5
   eco: hold repair            setup slow   0.014 ns TNS     0.000 ns, hold slow   0.129 ns, hold fast   0.052 ns, slew pins 1, cap pins 5
   eco: 2506 cells new, resized or moved

The electrical repair resized 88 cells and inserted 270 buffers on 343 nets (184 slew, 33 fanout
and 156 capacitance misses found); the setup repair removed 11 buffers, inserted 104, resized 300
cells and swapped pins on 97 (1,016 endpoints); the hold repair inserted 154 buffers (158
endpoints). Hold is read with ``scan_en`` free, so the shift paths count. The readings after the
repair rest on estimates for every changed net, which drop those nets' detours, so they are
optimistic until the layout is extracted again.

Routing (``flow/eco_route.tcl``)
--------------------------------

Three attempts:

1. Only the nets of changed cells and of the block's pins taken up, then routed around the other
   wires: the detailed router stopped 20% into its first pass on existing wires that it read as
   non-orthogonal (``DRT-1010 Unsupported non-orthogonal wire begin=(2021.28, 1136.52)
   end=(2022.72, 1182.01), layer Metal3 on net net1511``). The database holds those wires as
   orthogonal segments ending in an extension point onto an off-track pin; the router reads the
   extension as the end of a segment that starts two points back. 2,276 nets had such a jog.
2. Those 2,276 nets taken up as well, and the supply pins of 524 new buffers joined:
   the router's first pass had 843,327 violations at 80%, against 16,644 at the same point of
   rtl-8's full route. Stopped.
3. Every signal wire taken up and the layout routed again on a fresh global route: see below.

The third attempt (``ECO_REROUTE_ALL=1`` in that run; the committed ``flow/eco_route.tcl`` now
always takes up every wire; the run's repaired database came from the repair stage as first
written, which also took up the changed nets' wires and drew a global route before writing it,
both undone or redone by the routing stage, so the committed stages should rebuild this input;
that was not rerun to confirm) routed clean in the pattern of rtl-8's own route: 32,484, 11,363,
10,230, 269, 5, 1, 1, 0 violations; antenna repair then put in 533 diodes for 273 nets and 23
for 16, each round followed by a route to 0 violations, and left 3 nets over the ratio. Stage
walls: repair 1,139 s (including the first routing attempt, which stopped), routing 4,898 s, peak
6.5 GB; finish 38 s.

::

   eco: eco, extracted         setup slow  -1.309 ns TNS   -22.828 ns, hold slow   0.146 ns, hold fast  -0.094 ns, slew pins 49, cap pins 36

The repair had read +0.014 ns on estimates; extracted after the new route the worst path is the
same sequencer select as before, 2.4 ns better. Every net was routed again, so the detours that
the estimates left out came back, on the very nets that the repair had judged fixed.

Weakness found after the run: sign-off reads the kit's nominal extraction rules at 1.12 times
their capacitance at the slow corner and 0.88 times at the fast one ("IHP_rcx_patterns.rules is
nominal only" in its log); the ECO stage writes 1.12 for both corners, so its fast-corner hold is
read on heavier wires than sign-off's. Left as run, so that the committed flow rebuilds this
layout; to be corrected with the next flow run.

Sign-off of run rtl-8-eco
-------------------------

Two invocations on a checkout of commit b7486c9 whose ``build/`` held this layout:
``signoff run signoff/oolong_qp.toml --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,gatesim -j 10``
(1,529 s) and ``--only drc -j 2`` beside it. Bench, coverage and mutants, which do not read the
layout, were left out; CI runs them on the same RTL and testbench.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure, crossings, placement, macros, grid, equiv, parasitics,
       corners, sdc, constrained, exceptions, clocks, gatesim, lvs
     - pass
     - 85,413 placed cells, 55.8% of the core; LVS clean
   * - power, ir
     - pass
     - 86.1 mW on the workload at typical; static drop 0.147% (1.76 mV)
   * - slack
     - fail
     - setup -1.309 ns at slow (98 of 15,515 endpoints, TNS -22.8 ns), worst
       ``pick_a_low[2]`` to ``lane1_a[1]``; hold -0.028 ns at fast (one endpoint,
       ``acknowledge_rdata[16]`` to ``s_axi_rdata[16]``) in both modes; recovery met
   * - electrical
     - fail
     - slew over 2.507 ns on 49 pins (worst 2.977 ns); capacitance over 300 fF on 31 pins at
       slow, 19 at typical, 14 at fast (worst ``u_core.u_c1.read_data[60]`` 463 fF)
   * - antenna
     - fail
     - 3 nets on Metal3 over the ratio of 200 (804, 485, 375)
   * - routing
     - fail
     - 16,445 minimum-area markers on Metal2, 2,313 on Metal3, 834 on Metal4; 11 Metal2 spacing
   * - rtl
     - fail
     - 216 registers and 82 macro inputs, as on rtl-8 (``rtl_compare.rst``)
   * - goals
     - error
     - the bench figures were not measured in this invocation
   * - drc
     - not finished
     - started at the same time; it took 7,239 s on rtl-8 and had not ended when this was written

Against rtl-8: setup -3.684 to -1.309 ns, failing endpoints 790 to 98, TNS -423.6 to -22.8 ns,
recovery -0.447 ns to met, hold -0.074 ns (3 endpoints) to -0.028 ns (1), slew pins 394 to 49,
capacitance pins 101 to 31.

The routing failure is the stage's own: it wrote ``5_2_eco.odb`` after extracting, and extraction
drops the router's patches ("no wire has a patch" in sign-off's note). The stage now writes the
database first; the layout was not rebuilt with it, and the antenna and routing figures above stand
for this run only.
