Release run 1.0
===============

The release run is ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8
SIGNOFF_CORES=4`` on a clean clone of commit 16eaa67 with an empty
``build/``. It synthesized the frozen RTL, ran the flow to GDS, wrote the
hand-off views, ran the own checks and the read-back of the views, and then
the whole sign-off run. The whole command took 5,853 s (98 minutes), of which
the sign-off run took about 80 minutes at ``-j 4``. The figures that it
recorded are in ``runs/signoff.csv``.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN aquifer_dgr (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_visibility_facet=4 bench_row_lanes=2 synth_cells=78077 die_area_um2=54344 core_area_um2=54344 cell_area_um2=14105 wire_length_um=6.3527e+05 power_mw=102.51 period_ns=0.709 setup_slack_ns=0.02313 hold_slack_ns=0.009647 timed_endpoints=72556 exceptions=8 excepted_endpoints=13

The one open item is the rtl check's report on the 64 capture registers
``u_datapath.accumulator.buffer_e42``, which stands in ``signoff/pending``
as a fault of the check (``runs/rtl_check.rst``), with ``make final-equiv``
in its place. The lock check was not applicable, because the clone had no
locked limits beside it to compare. Since the verdict is not SIGNOFF PASS,
``signoff run --release`` was not run.

Summary lines of the report:

.. code-block:: text

   PASS  size         2 of 2 items passed, 79 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 112 s
   PASS  grid         7 of 7 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 521 s
   PASS  lvs          7 of 7 items passed, 593 s
   PASS  crossings    5 of 5 items passed, 1357 s
   PASS  parasitics   3 of 3 items passed, 1615 s
   PASS  electrical   13 of 13 items passed, 1615 s
   PASS  slack        36 of 36 items passed, 1620 s
   PASS  corners      11 of 11 items passed, 1620 s
   PASS  coverage     3 of 3 items passed, 1830 s
   PASS  power        4 of 4 items passed, 1961 s
   PASS  macros       15 of 15 items passed, 2392 s
   PASS  routing      6 of 6 items passed, 2560 s
   PASS  ir           2 of 2 items passed, 2812 s
   PASS  bench        16 of 16 items passed, 2855 s
   PASS  exceptions   3 of 3 items passed, 3265 s
   PASS  constrained  19 of 19 items passed, 3266 s
   PASS  clocks       16 of 16 items passed, 3266 s
   PASS  sdc          21 of 21 items passed, 3267 s
   OPEN  rtl          5 of 6 items passed, 3408 s
   PASS  gatesim      24 of 24 items passed, 3521 s
   PASS  drc          3 of 3 items passed, 4806 s
   PASS  mutants      2 of 2 items passed, 4814 s
   PASS  goals        3 of 3 items passed, 0 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack SS / TT / FF (ps)
     - +23.1 / +139.8 / +186.7
     - +137.1 / +320.6 / +418.4
   * - hold slack SS / TT / FF (ps)
     - +20.3 / +14.0 / +9.6
     - +20.3 / +14.0 / +9.6
   * - port skew, ``core_clk``, SS / TT / FF (ps)
     - 12.1 / 9.3 / 7.7
     - the same

The worst setup path at SS runs from ``vis_valid`` to the batch buffer, and
the worst hold paths at every corner are scan hops between neighbouring
flops. IR drop was 0.69% on ``VDD`` and 0.53% on ``VSS``. Power was 102.5 mW
at TT on the workload run, 2.1 mW of it leakage and 35.1 mW the SRAMs'
estimate. DRC gave 0 markers in the judged rules (116,831 in 17 rules that
stock blocks also break), the router 0 violations, and LVS passed. Mutants
were 29 of 30 and 19 of 20 (control), with the two survivors of
``runs/bench_resets.rst``. Coverage was 100% of lines and 99.5% of branches.
The bench passed 12 of 12 runs on the RTL and gate simulation 24 of 24.

Own checks and hand-off views
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan flush, placed and final netlists
     - pass, 18 chains, 17,309 of 17,309 registers
   * - four-state reset, synthesized and final netlists
     - pass
   * - utilization and SLVT share
     - 60.5% placed, 61.9% routed; SLVT 6.0% placed, 20.3% routed (pass,
       limit 25%)
   * - register fanout, synthesized, placed and final netlists
     - pass, at most 32 loads
   * - clock tree
     - pass, ``core_clk`` insertion 330.3 to 356.5 ps, skew 26.2 ps;
       ``cfg_clk`` 133.8 to 136.9 ps, skew 3.0 ps
   * - hand-off read-back (abstract, netlist, timing at SS and FF,
       parasitics at SS and FF, constraints of both modes)
     - pass

The views written to ``build/handoff``: ``aquifer_dgr.gds``,
``aquifer_dgr.lef``, ``aquifer_dgr.v``, ``aquifer_dgr_ss.lib``,
``aquifer_dgr_ff.lib``, ``aquifer_dgr_ss.spef``, ``aquifer_dgr_ff.spef``,
``aquifer_dgr_func.sdc`` and ``aquifer_dgr_shift.sdc``.

The routed SLVT share rose from 13.4% on the layout of commit 47fba09 to
20.3% here, with the new clock tree and the new order of repairs at global
route. It stays under the limit of 25%. The cause of the rise was not looked
into.

The layout is the same as that of the run in ``runs/clock_tree.rst``: its
placement report and route-stage slacks are identical, as the flow repeats
exactly at a fixed thread count.
