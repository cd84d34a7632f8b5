Run r11-3: make signoff of RTL r11 in its first form
====================================================

Run r11-3 was ``make signoff`` on a clean checkout of 280e40c (RTL r11 as first written, with the
floorplan fix of b77fff9), eight threads on eight cores, started 15:59. Setup is at the slow corner
in the functional mode, hold at slow and fast with ``scan_en`` free. Figures are from each stage's
report in ``build/flow/reports``.

.. list-table::
   :header-rows: 1

   * - Stage
     - r11-3
     - r10-1, for comparison
   * - placement
     - -0.275 ns, TNS -3.2 ns, 755 s
     - -0.722 ns, TNS -13.8 ns
   * - clock tree, after repair
     - -0.043 ns; hold +0.210 / +0.050 ns; 345 s
     - -2.558 ns
   * - global route, after repair
     - -0.578 ns, TNS -4.1 ns, hold fast -0.015 ns, 0 overflow
     - -1.210 ns, TNS -46.7 ns
   * - detailed route
     - 2,990 s, 0 violations, 1 antenna net
     - 3,084 s, 0, 0
   * - ECO round 1, extracted before repair
     - -1.680 ns, TNS -23.2 ns, 51 pins over the slew limit, 17 chained rebuffer cells removed
     - -1.266 ns
   * - ECO round 1, estimate after repair
     - +0.065 ns, hold fast +0.050 ns; 6,286 cells changed, 3,075 nets
     - -0.408 ns
   * - ECO round 1 routed, extracted
     - -0.244 ns, TNS -0.630 ns, hold fast +0.057 ns, 1 pin over its capacitance limit; 3,531 s
     - -0.323 ns
   * - ECO round 2, estimate
     - +0.131 ns after setup repair (469 cells, 153 nets), but 49 pins over the slew limit after
       its electrical repair, where the round began with none
     - -0.223 ns
   * - ECO round 2 routed, extracted
     - -0.197 ns, TNS -0.539 ns, hold fast +0.059 ns, 1 pin over the slew limit; 0 violations
     - -0.232 ns
   * - antenna stage
     - 0 nets; 107 s
     - 0 nets
   * - clock ECO
     - 4 leaf buffers, 5 ``rec_carried`` registers clocked later by 1 to 3 buffers, 135 nets
       routed again; the incremental global route ended with congestion (GRT-0115) and detailed
       routing stopped at once: ``[ERROR DRT-0352] Input route guides are congested``; 483 s
     - +0.002 ns

On the first round's extracted database the worst paths were slew-bound: electrical repair alone
took setup from -1.680 to +0.065 ns by the estimate. The second round's electrical repair, which
mended the one capacitance pin, left 49 slew pins by the estimate; that is recorded here as a flow
weakness to read on the routed database.

Four-state simulation
---------------------

The project's checks that need no routed database were run by hand in r11-3's checkout, on cores
that the flow did not use, while the flow routed: the floorplan check (``check_floorplan: all
passed``), the clock trees (``CLOCKS PASS``), the power sources (no difference) and the four-state
simulation, which failed to compile (``XPROP FAIL the RTL does not compile in Icarus``). The
merge was written again in commit 47e4186 (``rtl_r11.rst``). That commit's netlist differs from
280e40c's, so r11-3 is not a build of the design now in the repository.

Where the run ended
-------------------

``make signoff`` stopped with status 2 at the clock ECO, so r11-3 has no hold ECO, no GDS and no
sign-off verdict. The later clocks were placed on the five ``rec_carried`` registers that ended
the -0.197 ns miss, each with 3.5 ns or more of slack on its own paths::

   clock_eco: register u_core.u_seq.rec_carried\[18\]$_DFFE_PN0P_ misses setup by 0.197 ns; its own paths have 3.588 ns; clock delayed by 3 buffers
   clock_eco: leaf buffers added 4, leaf buffers moved up 0, registers clocked later 5, nets routed again 135
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [ERROR DRT-0352] Input route guides are congested.

The stage was run again on the same database up to the end of its global route, with
``-congestion_report_file`` added in a scratch copy of the script. It gave the same registers and
buffers and GRT-0115 again; legalizing the added cells moved cells by up to 26.5 um (471 um in
all). The report option wrote no file, so the congested region is still unknown.

The stage routes incrementally with ``-allow_congestion`` and then hands the guides to the
detailed router, which refuses congested guides. The stage needs either its added buffers placed where the global route
has room, or to stop with its own message on GRT-0115 before the detailed route. Until that is
done, the flow from the clock ECO on is open for RTL r11.

Not run: the hold ECO, finishing, sign-off, the scan shift simulation and the strict antenna deck
on r11.
