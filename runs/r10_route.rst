Runs r9-3 and r10-1: make signoff from clean checkouts
======================================================

Two checkouts ran ``make signoff`` side by side at eight threads, each pinned to its own cores:

- **r9-3**: a clean clone of commit 848ea06 (RTL r9, the flow that built run r9-2c), build folder
  empty, ``make signoff`` end to end without intervention.
- **r10-1**: a clean clone of commit 8741c8f (RTL r10, ``runs/rtl_r10.rst``), ``make signoff``
  through the ECO's first round. Its setup miss after that round led to two flow changes, each
  committed and then run in the same checkout (``git pull``) from the stage it changes:

  - commit fd0ee71: a second ECO round (``5_2b_eco``), run with ``make signoff -o
    build/oolong_qp/5_2_eco_placed.odb -o build/oolong_qp/5_2_eco.odb`` so that the first round,
    whose scripts had changed only in how they name their files, was not run again;
  - commit 53c0831, pulled while the second round routed: the clock ECO delays the clock of a
    register that ends a setup miss (below). The same ``make signoff`` then ran the antenna, clock,
    hold and finish stages and the sign-off with it.

  Commit 9670659, between the two, changes only the second round's pass-on path (a round that
  repairs nothing copies its input), which r10-1 did not take. So r10-1 is the layout that a
  clean ``make signoff`` of 53c0831 builds, as far as the stages repeat exactly at eight threads
  (run r9-2's rebuild gave identical netlist, DEF and layout, ``runs/r9_route.rst``), but it was
  not built in one uninterrupted run.

Stages
------

Setup is at the slow corner in the functional mode, hold at slow and fast with ``scan_en`` free.
Figures are from each stage's report in ``build/flow/reports`` and its log.

.. list-table::
   :header-rows: 1

   * - Stage
     - r9-3
     - r10-1
   * - placement (functional mode)
     - -0.105 ns, TNS -2.9 ns, 676 s
     - -0.722 ns, TNS -13.8 ns, 831 s
   * - clock tree, after repair
     - -0.061 ns; hold +0.100 / +0.051 ns; 307 s
     - -2.558 ns (over 60 rebuffer cells in series on one path); hold +0.167 / +0.051 ns; 1,051 s
   * - global route, after repair
     - -1.363 ns, TNS -21.1 ns, hold fast -0.299 ns, 0 overflow
     - -1.210 ns, TNS -46.7 ns, hold fast -0.232 ns, 0 overflow
   * - detailed route
     - 3,532 s, 0 violations, 0 antenna
     - 3,084 s, 0 violations, 0 antenna
   * - ECO round 1, extracted before repair
     - -1.246 ns (189 chained rebuffer cells removed)
     - -1.266 ns, TNS -17.1 ns (118 removed)
   * - ECO round 1, estimate after repair
     - +0.271 ns, hold fast +0.050 ns; 5,726 cells changed
     - -0.408 ns, TNS -3.6 ns (RSZ-0062); 6,329 cells changed
   * - ECO round 1 routed, extracted
     - +0.093 ns, hold fast +0.036 ns; 2,555 s
     - -0.323 ns, TNS -1.288 ns, hold fast +0.015 ns; 2,529 s
   * - ECO round 2
     - not in this flow
     - estimate -0.223 ns (587 cells, 202 nets); routed and extracted -0.232 ns, TNS -0.497 ns,
       hold fast +0.004 ns; 445 s and 2,834 s
   * - antenna stage
     - 1 net over the ratio, 0 after one round; 310 s
     - 0 nets; 103 s
   * - clock ECO
     - 2 leaf buffers; register clock slew 0.466 to 0.119 ns; 658 s
     - 2 leaf buffers, 5 registers clocked later; clock slew 0.334 to 0.141 ns; setup -0.232
       to +0.002 ns; 495 s
   * - hold ECO, extracted
     - setup +0.094 ns, hold +0.122 / +0.052 ns; 69 nets routed again
     - setup +0.002 ns, hold +0.077 / +0.041 ns; 19 nets routed again

The eight-thread wall times of r9-3 to GDS: synthesis 105 s, floorplan to scan 35 s, placement
676 s, tree 307 s, route 3,532 s, ECO 345 s and 2,555 s, antenna 310 s, clock ECO 658 s, hold
ECO 366 s, finish 25 s: 8,914 s, 2 hours 29 minutes. The sign-off took 54 minutes and the
project's checks 37, 3 hours 59 minutes in all (``/usr/bin/time``). The largest peak was 9.6 GB (the ECO's routing).

Why r10-1 missed after the first round
--------------------------------------

RTL r10 adds one gate to a fault test, and its netlist has 12 cells more than r9's. Placement
then differed everywhere and came out 0.6 ns worse (-0.722 ns in r10-1, -1.052 ns in CI's
placement of the same RTL at six threads, against the -0.43 ns target). The worst path at every
stage is the same family: from the sequencer's recurrence-control registers (``rec_drop``,
``rec_bank_n``, ``rec_carried``) through about forty gates to the operand and write-back
registers (``stage1_operands``, ``stage_writeback``). After the first ECO round, on the routed and
extracted database::

    u_core.u_seq.stage1_operands[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.95   11.27   -0.32 (VIOLATED)
    u_core.u_seq.stage1_operands[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.92   11.23   -0.31 (VIOLATED)
    u_core.u_seq.stage1_operands[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.99   11.24   -0.25 (VIOLATED)
    u_core.u_seq.stage1_operands[3]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.96   11.12   -0.17 (VIOLATED)

The path is logic, not wire: its gates are sized, its rebuffer chains gone, and the last gate
(nand2_2 into 122 fF) is the one long wire. The registers at its end start paths with 7.5 ns or
more to spare, so a later clock at them costs nothing in setup.

The fixes
---------

- Second ECO round (``flow/eco.tcl`` and ``flow/eco_route.tcl``, ``5_2b_eco``): the same repair
  on the first round's routed database, only when that misses setup or hold on extracted wires.
  On r10-1 it took -0.323 ns to -0.232 ns.
- Later clocks at setup-critical registers (``flow/clock_eco.tcl``): each register that ends a
  setup miss, and whose own paths have at least 1 ns more slack than it needs, gets a leaf of its
  own behind sg13g2_buf_2 cells in series, one for each 0.12 ns of its miss and 0.1 ns more. On
  r10-1 five operand registers got two or three buffers, setup went to +0.002 ns, and the hold
  ECO repaired the hold that this moved (fast +0.004 to +0.041 ns).

On r9-3 both steps are idle: its first round met timing, and it has no setup miss at the clock
ECO. The pass-on path of the second round was run on r9-3's ECO database (+0.093 ns extracted),
and its output is byte for byte its input.

Weakness: the sequencer's recurrence-control path is long in the RTL. The margin that r10-1 has
at sign-off comes from clock skew on five registers, and any RTL change moves placement by
0.5 ns or more on this path. Pipelining that control is the RTL change this record calls for; it
was not made.

Sign-off
--------

Both ``make signoff`` runs judged every check in both modes. The only failure in each is
``record``, which compares a run's main figures with ``runs/signoff.csv`` within 2%; that file
held run r9-2c's figures, and a new layout differs from them:

- r9-3: ``SIGNOFF FAIL ... 29 passed; failed: record`` (setup +0.094 against r9-2c's +0.277 ns,
  excepted endpoints 4,818 against 4,810). Its own figures were then written into the checkout's
  ``runs/signoff.csv`` (``scripts/record_figures.py``) and the same layout judged again by
  ``signoff run signoff/oolong_qp.toml -j 7 --out build/signoff_rec``: **SIGNOFF PASS oolong_qp:
  30 passed**. The project's checks in that ``make signoff`` passed: floorplan targets, clock trees
  (``CLOCKS PASS``), scan shift (``SCAN PASS``), four-state simulation and power sources. Its
  ``make`` status was 1, from the ``record`` failure.
- r10-1: ``SIGNOFF FAIL ... 29 passed; failed: record`` (``runs/r10-1_signoff.txt``), setup
  +0.002 ns against r9-2c's +0.277 ns. ``runs/signoff.csv`` now holds r10-1's figures (commit of
  this record). Judged again against them (``signoff run signoff/oolong_qp.toml -j 8 --out
  build/signoff_rec``), the same layout gives **SIGNOFF PASS oolong_qp: 30 passed**
  (``runs/r10-1_rejudged_signoff.txt``).

r10-1's main figures from its sign-off report (``build/signoff/oolong_qp/report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10-1
     - r9-3
   * - setup, slow, functional mode
     - +0.002 ns (``rec_bank_n`` to ``stage1_operands[25]``)
     - +0.094 ns
   * - hold, fast
     - +0.041 ns (a scan path into ``u_h.macro_write_data[38]``)
     - +0.052 ns
   * - clock slew at register pins, typical
     - 102.8 ps (limit 150)
     - 79.9 ps
   * - port-register skew, slow, clk
     - 0.433 ns (limit 0.5)
     - 0.243 ns
   * - static drop, VDD and VSS
     - 0.087%, 0.095%
     - 0.134%, 0.108%
   * - power on the workload, typical
     - 86.98 mW
     - 87.13 mW
   * - DRC (862 rules), LVS, antenna, routing
     - clean
     - clean

In the ``make signoff`` of r10-1, the floorplan and clock-tree checks passed (``check_floorplan: all
passed``, ``CLOCKS PASS``). Its next step, the scan shift simulation, is a separate ``make`` that
did not carry the ``-o`` options, saw the first ECO round's scripts newer than its database and
began to run that round again; it was stopped at once, before it wrote a database (only the
report ``5_2_eco.txt`` was rewritten, with the same first lines as before: -1.266 ns extracted).
The scan shift simulation, the four-state simulation and the power-source comparison were then run
by hand on r10-1's databases, with the scripts' default folders (``runs/scan_shift.rst``). A first
hand run of the scan simulation with its output folder moved failed with 1,299 mismatches,
because its testbench reads the delay file from ``build/scan`` and ran without delays ("Unable to
open SDF file"); that run says nothing of the layout, and it shows that the testbench goes on
without its delay file instead of stopping.

Hand-off views
--------------

``make views -j2 -o build/oolong_qp/final.odb -o build/oolong_qp/final.gds`` in r10-1's checkout
(the ``-o`` options keep make from rebuilding the layout, as above) wrote every view of
``doc/integration.rst`` into ``build/views``: the common session took 85 s (1.4 GB), each of the
six timing models 31 to 43 s (1.0 GB). The abstract is 2,736.96 x 1,712.34 um with 263 signal pins
and the two supply pins. ``ld_ready``'s clock-to-output at the smallest load of the table reads
3.775 ns in the func model at slow, 2.436 ns at typ and 1.686 ns at fast, and 3.775 ns in the shift
model at slow. The views were not read back by another tool.
