Run r11-5: make signoff of RTL r11
==================================

``make signoff BACKEND_THREADS=8`` in a clean clone, pinned to cores 0 to 7
(``taskset -c 0-7``), with ``build/`` a link to an empty scratch folder. The clone was made at
commit 1217073 (RTL r11 as in 47e4186, with the clock and hold ECOs' routing settings). While the
first ECO round was routing, the clone was brought to commit 0656285 by a fast-forward
``git pull``. Between the two commits only files that no stage before the clock ECO reads
changed: ``flow/clock_eco.tcl``, ``flow/hold_eco.tcl``, the new ``flow/eco_antenna.tcl``,
``flow/backend.mk`` (already read by the running make), ``scripts/scan_shift_sim.sh``,
``tests/scan/scan_tb.sv`` and ``runs/r11_route.rst``. So every stage ran on the files of 0656285:
the stages up to the antenna stage read the same content at both commits, and the clock ECO, the
hold ECO, finishing, sign-off and the project's checks started after the pull. The make itself is
the one started at 1217073, whose rules for the two ECO stages do not yet list
``flow/eco_antenna.tcl`` as an input; the stages' scripts source it all the same.

Stages
------

Wall times and peaks from ``/usr/bin/time`` in each stage's log (eight threads from the clock tree
on, six before):

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Wall, peak
   * - synthesis to scan
     - 63,094 cells without ABC buffers, 861,116 um2, as in r11-4
     - 137 s
   * - placement
     - -0.311 ns, TNS -2.6 ns; ``3_place.odb`` equal byte for byte to that of the CI check of
       89268c5 (``.ci/run``, 17 min 44 s, passed)
     - 617 s, 0.9 GB
   * - clock tree, after repair
     - -0.611 ns, TNS -3.7 ns; hold +0.174 / +0.051 ns; every SRAM clocked 0.80 to 2.35 ns ahead
       of its registers
     - 310 s, 1.2 GB
   * - global route, after repair
     - -2.968 ns, TNS -8.2 ns (a chain of about forty ``rebuffer`` cells of the smallest size on
       ``u_seq.busy`` to ``perf_cycles[3]``), hold fast +0.038 ns, 0 overflow; routed on request
     - route stage in all 3,590 s, 6.7 GB
   * - detailed route
     - 0 violations, 0 antenna nets
     -
   * - ECO round 1, extracted before repair
     - -0.959 ns, TNS -8.9 ns, 16 slew pins, 17 capacitance pins; 85 chained ``rebuffer`` cells
       removed
     - 340 s, 2.0 GB
   * - ECO round 1, estimate after repair
     - +0.671 ns, hold fast +0.050 ns; 6,291 cells changed, 3,004 nets
     -
   * - ECO round 1 routed, extracted
     - **+0.491 ns**, TNS 0, hold slow +0.098 ns, hold fast +0.047 ns, 0 slew and 0 capacitance
       pins, 0 violations, 1 antenna net
     - 3,789 s, 9.7 GB
   * - ECO round 2
     - setup and hold met: passed on unchanged
     - 94 s and 11 s
   * - antenna stage
     - 1 net before, 0 after one round; 0 violations; +0.491 ns
     - 298 s, 5.6 GB
   * - clock ECO
     - 2 leaf buffers (register clock slew 0.157 ns at worst before, 0.146 ns after), no register
       clocked later, 4 nets routed again, 0 violations, 0 antenna nets; port registers at most
       0.299 ns off their mean
     - 431 s, 6.7 GB
   * - hold ECO
     - no net over its slew or capacitance limit; hold fast +0.047 to +0.053 ns; 2 nets routed
       again, 0 violations, 0 antenna nets; setup +0.491 ns
     - 391 s, 6.9 GB
   * - finish (fill, netlist, GDS)
     -
     - 28 s, 1.0 GB

To GDS the run took 2 hours 47 minutes (20:29 to 23:17 by the clock), with a largest peak of
9.7 GB in the first ECO round's routing. The chain of rebuffer cells at global route is the
listed weakness of the timing repair (``place_chains.rst``); the ECO stage removed it with 84
others before its repair.

Sign-off
--------

The sign-off step of the make (``signoff run signoff/oolong_qp.toml -j 8``, 23:17 to 00:15)
passed every check in both modes but ``record`` (``r11-5_signoff.txt``)::

   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 4838, recorded as 4810 (within 0.02)
           fail setup_slack_ns: 0.49109, recorded as 0.001956 (within 0.174)
   SIGNOFF FAIL oolong_qp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``record`` compared with runs/signoff.csv as it stood, which held r10-1's figures, another RTL
revision: the setup slack is 0.49 ns better and 28 more endpoints lie under timing exceptions.
Its main figures, from the report:

.. list-table::
   :header-rows: 1

   * - Item
     - r11-5
   * - setup, slow, functional
     - +0.491 ns, ``u_divsqrt.result[27]`` to ``u_seq.rec_height[11]``
   * - hold, fast, both modes
     - +0.053 ns, ``u_c1.macro_write_data[30]`` to C1's ``A_DIN[30]``
   * - slew, capacitance, fanout
     - 0 pins over; the closest is C1's ``A_ADDR[0]``, 0.590 ns against 0.595 ns at slow
   * - register clock slew, typical
     - 99.4 ps at most
   * - port-register skew, slow
     - 0.390 ns (``clk``), 0.048 ns (``s_axi_aclk``), against 0.5 ns
   * - IR drop
     - 0.141% VDD, 0.125% VSS
   * - DRC, LVS, routing, antenna
     - 0 markers of 862 rules; clean, 241,236 instances; 0 violations, 0 opens; 0 nets
   * - power, workload, typical
     - 86.6 mW
   * - cells, registers
     - 63,092 logic cells, 7,473 registers, 87,392 placed cells

``make record`` then wrote these figures to ``runs/signoff.csv`` (commit 16685cc), and the same
layout was judged again in the run's checkout with that file (``signoff run ... -j 10 --out
build/signoff_rec``, 58 min): every check passed, ``record`` too (17 of 17 items), and the verdict
is ``SIGNOFF PASS oolong_qp: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(``r11-5_rejudged_signoff.txt``).

The project's checks
--------------------

The make ran them after sign-off (``make -k check-floorplan check-clocks scan-sim xprop
check-power-sources``), each passing:

- ``check_floorplan: all passed`` (outline 2,736.48 x 1,712.34 um, 1.598:1; start utilization
  51.92% of the core less the keep-out; keep-out empty and blocked on Metal1 to Metal4; nine SRAMs
  facing south; pin edges and order; routing layers; eight chains of 1,055 x 7 and 88, chain 7
  alone on ``s_axi_aclk``).
- ``CLOCKS PASS`` on ``4_cts.odb``: ``clk`` 7,385 registers, 0.410 ns of skew at slow;
  ``s_axi_aclk`` 88 registers, 0.185 ns; every SRAM clocked 0.802 to 2.336 ns ahead of its
  registers at slow; port registers at most 0.150 ns (``clk``) and 0.159 ns (``s_axi_aclk``) off
  their mean.
- ``SCAN PASS``: all eight chains, 7,473 flops, 0 wrong bits, with 135,745 wire delays.
- ``XPROP PASS 187 cycles checked``.
- The power sources written from the grid equal ``signoff/oolong_qp.power.toml`` (``diff``
  printed nothing).

The scan shift simulation was also run by hand in the same checkout, beside the make, with its
working folder moved (``SCAN_OUT=/var/cache/oolong-qp/s12scan``), which the testbench of
29eb613 follows: ``SCAN PASS``, 0 wrong bits, no "Unable to open SDF" in its log (39 min 24 s,
2.8 GB). Its new stop on an unopened delay file was seen to fire only in a small Icarus test of the
message; the full script has not been run with its delay file missing.

The make ended with status 2, since sign-off had failed ``record``. ``/usr/bin/time`` for the
whole ``make signoff``: 4 hours 22 minutes wall, 9.7 GB peak (2 hours 47 minutes to GDS, 58
minutes of sign-off, 37 minutes of the project's checks).

The stricter antenna deck on the GDS found two sites, 206.0 inside SRAM H and 200.6 at a scan
flop, both under 220 (``antenna_strict.rst``).

Weaknesses seen in this run
---------------------------

- Timing repair at global route strung about forty ``rebuffer`` cells on one path
  (-2.968 ns there); the ECO's first round removed 85 chained cells and closed it. The route stage's
  own repair does not remove them.
- C1's ``A_ADDR[0]`` has 5 ps of slew margin at slow (0.590 ns against 0.595 ns).
- The clone was brought to a new commit during the run, as described at the top; the make's rules
  for the two ECO stages came from 1217073.

Run r11-6: make signoff of 6c928ef
----------------------------------

To remove the mid-run pull of r11-5, ``make signoff BACKEND_THREADS=8`` was run again in a clean
clone of 6c928ef, pinned to cores 0 to 7, with nothing changed in the clone during the run. Every
database from ``3_place.odb`` to ``final.odb`` and the final netlist equal r11-5's byte for byte
(compared with ``cmp``). The GDS differs in 2,856 bytes, and the first thirty of them lie in the
date fields of the stream's structure headers. GDS after 2 hours 50 minutes, sign-off in 51
minutes.

Sign-off read ``runs/signoff.csv`` as recorded from r11-5, so ``record`` passed, and the verdict
is ``SIGNOFF PASS oolong_qp: 30 passed; not applicable: frozen, rebuilt, levels, faults``
(``r11-6_signoff.txt``).

The project's checks in the same make all passed: ``check_floorplan: all passed``, ``CLOCKS
PASS`` (the same figures as r11-5), ``SCAN PASS`` (all eight chains, 7,473 flops, 0 wrong bits,
135,745 wire delays), ``XPROP PASS 187 cycles checked``, and the power sources equal to the
committed table. The make ended with status 0. ``/usr/bin/time`` for the whole ``make signoff``:
4 hours 14 minutes wall, 9.7 GB peak.
