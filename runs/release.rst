Release runs
============

Each release run is ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8``
(``SIGNOFF_CORES=4`` up to release 1.3, 8 from release 1.4) on a clean
clone with an empty ``build/`` and the locked limits beside it. It synthesizes the RTL, runs the flow to GDS, writes the
hand-off views, runs the own checks and the read-back of the views, and then
the whole sign-off run. The figures that it recorded are in
``runs/signoff.csv``.

Release 1.5
-----------

Release 1.5 is release 1.4 with ``STATUS[10]`` and ``ID`` revision 3, made in
metal with the spare cells on release 1.4's routed database
(``runs/saturation.rst``). ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8 LAYOUT_THREADS=8 THREADS=8`` ran on a clean clone of commit
ae77926 with an empty ``build/`` and the locked limits beside it, in 2 h 11
min. It rebuilt release 1.4's base from the RTL and signed it off with
release 1.4's configuration:

.. code-block:: text

   SIGNOFF PASS aquifer_dgr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_cycles_per_visibility_facet=4 bench_row_lanes=2 synth_cells=76183 die_area_um2=54344 core_area_um2=54344 cell_area_um2=14107 wire_length_um=6.48e+05 power_mw=87.066 period_ns=0.709 setup_slack_ns=0.040289 hold_slack_ns=0.009192 timed_endpoints=73050 exceptions=8 excepted_endpoints=1496 max_delays_ns=0.709 lane_cycles_per_visibility_facet=8

The base's own checks, spare check and read-back passed as at release 1.4,
and the base check found the rebuilt routed DEF and GDS equal to release
1.4's release build::

   base check passed: 2 files equal to the reference

Then release 1.5's stage, GDS and hand-off views were built on that base.
Its spare check passed (1,168 spares placed as listed, 1,140 free and tied,
28 used as the change gives) and failed without the used list (74 faults),
as it must. Its own checks passed (scan flush of all 18 chains with 17,462
registers, four-state reset, design metrics, register fanout, clock tree)
and so did the read-back of its views. Its routed DEF is byte for byte the
one of ``runs/saturation.rst``. Sign-off of release 1.5's configuration
gave:

.. code-block:: text

   SIGNOFF PASS aquifer_dgr_saturation: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_cycles_per_visibility_facet=4 bench_row_lanes=2 synth_cells=77994 die_area_um2=54344 core_area_um2=54344 cell_area_um2=14107 wire_length_um=6.4864e+05 power_mw=87.068 period_ns=0.709 setup_slack_ns=0.037953 hold_slack_ns=0.009192 timed_endpoints=73054 exceptions=8 excepted_endpoints=1500 max_delays_ns=0.709 lane_cycles_per_visibility_facet=8

Summary lines of the report:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 112 s
   PASS  size         2 of 2 items passed, 124 s
   PASS  grid         7 of 7 items passed, 137 s
   PASS  structure    6 of 6 items passed, 141 s
   PASS  design       14 of 14 items passed, 197 s
   PASS  crossings    5 of 5 items passed, 330 s
   PASS  frozen       9 of 9 items passed, 412 s
   PASS  electrical   13 of 13 items passed, 727 s
   PASS  parasitics   3 of 3 items passed, 730 s
   PASS  slack        36 of 36 items passed, 738 s
   PASS  corners      11 of 11 items passed, 738 s
   PASS  lvs          7 of 7 items passed, 750 s
   PASS  routing      6 of 6 items passed, 1284 s
   PASS  equiv        6 of 6 items passed, 1441 s
   PASS  macros       15 of 15 items passed, 1469 s
   PASS  bench        16 of 16 items passed, 1599 s
   PASS  power        4 of 4 items passed, 1723 s
   PASS  rtl          7 of 7 items passed, 1780 s
   PASS  coverage     3 of 3 items passed, 1915 s
   PASS  ir           2 of 2 items passed, 2058 s
   PASS  gatesim      24 of 24 items passed, 2203 s
   PASS  exceptions   3 of 3 items passed, 2543 s
   PASS  constrained  19 of 19 items passed, 2544 s
   PASS  clocks       16 of 16 items passed, 2544 s
   PASS  sdc          21 of 21 items passed, 2545 s
   PASS  drc          3 of 3 items passed, 2894 s
   PASS  mutants      2 of 2 items passed, 2910 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures beside release 1.4's run (same base):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - setup slack at SS, func and shift
     - +37.95 and +94.99 ps
     - +40.29 and +125.10 ps
   * - hold slack at SS, TT, FF
     - +18.07, +13.76, +9.19 ps
     - +18.07, +13.75, +9.19 ps
   * - port skew of ``core_clk`` at SS, TT, FF
     - 19.95, 13.33, 12.09 ps
     - 19.95, 13.3, 12.1 ps
   * - power at TT, workload
     - 87.068 mW
     - 87.066 mW
   * - IR drop, VDD and VSS
     - 2.203% and 0.800%
     - 2.202% and 0.80%
   * - frozen: cells added, removed, moved, resized; nets routed again
     - 0, 0, 0, 0; 58
     - not frozen
   * - rtl check: compare points on random cycles
     - 7 of 54,039
     - 19 of 54,033

``signoff run signoff/aquifer_dgr_saturation.toml --release -j 8 --out
build/signoff-saturation-release`` on the same build gave the release bars
in 45 min 19 s, with the figures that ``--record`` had just written compared:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dgr_saturation: 31 passed; not applicable: antenna, levels, faults

Release 1.5 is signed off at commit ae77926. The commits after it change
the documents and the spare picture's mark size only.

Release 1.4
-----------

Release 1.4 is release 1.3 with the spare cells, the metal-only change
stage and the clock changes of ``runs/clock_tree.rst``, built from the RTL
with the configuration ``signoff/aquifer_dgr.toml``. ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 LAYOUT_THREADS=8`` ran on a clean
clone of commit 71b0fa0 with an empty ``build/``, an empty home folder and
the locked limits beside it. Its routed DEF is byte for byte that of the
layout of commit cf35714 in the clock-tree record (later commits change only
documents). The own checks passed (scan flush of all 18 chains on the placed
and final netlists, four-state reset, design metrics, register fanout,
clock tree report), as did the spare check (1,168 spares placed as listed,
all free and tied, every site within 25 um of each kind) and the read-back
of the hand-off views. Sign-off of the release gave:

.. code-block:: text

   SIGNOFF PASS aquifer_dgr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_cycles_per_visibility_facet=4 bench_row_lanes=2 synth_cells=76183 die_area_um2=54344 core_area_um2=54344 cell_area_um2=14107 wire_length_um=6.48e+05 power_mw=87.066 period_ns=0.709 setup_slack_ns=0.040289 hold_slack_ns=0.009192 timed_endpoints=73050 exceptions=8 excepted_endpoints=1496 max_delays_ns=0.709 lane_cycles_per_visibility_facet=8

Summary lines of the report:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    6 of 6 items passed, 99 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  crossings    5 of 5 items passed, 263 s
   PASS  lvs          7 of 7 items passed, 573 s
   PASS  electrical   13 of 13 items passed, 790 s
   PASS  parasitics   3 of 3 items passed, 790 s
   PASS  slack        36 of 36 items passed, 795 s
   PASS  corners      11 of 11 items passed, 795 s
   PASS  equiv        6 of 6 items passed, 872 s
   PASS  coverage     3 of 3 items passed, 1017 s
   PASS  bench        16 of 16 items passed, 1030 s
   PASS  rtl          7 of 7 items passed, 1196 s
   PASS  power        4 of 4 items passed, 1207 s
   PASS  routing      6 of 6 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  macros       15 of 15 items passed, 1540 s
   PASS  gatesim      24 of 24 items passed, 1641 s
   PASS  exceptions   3 of 3 items passed, 2598 s
   PASS  constrained  19 of 19 items passed, 2599 s
   PASS  clocks       16 of 16 items passed, 2600 s
   PASS  sdc          21 of 21 items passed, 2600 s
   PASS  drc          3 of 3 items passed, 2610 s
   PASS  mutants      2 of 2 items passed, 2643 s
   PASS  goals        4 of 4 items passed, 0 s

Notes worth keeping: the rtl check rests 19 of 54,033 compare points on
20,000 random cycles (lane adder bits); the mutants check reports the same
two survivors as release 1.3, 96 (``aq_delay_line.sv:24``) and 98
(``aq_regs.sv:169``), both proved not to show by ``make mutant-proof``;
the DRC deck ran on 114 of the die's 567 windows, with 115,847 markers in 16
rules that stock blocks break too; port skew at SS is 20.0 ps against 35.45
ps (``u_grid_fill.input_data[212]``). No check needed an entry for the spare
cells. The recorded figures replaced release 1.3's rows of ``aquifer_dgr``
in ``runs/signoff.csv``; the rows of ``aquifer_dgr_eco`` stay as release 1.2
recorded them.

The same ``make signoff`` call then ran the metal-only change trial on the
release's routed database (``make eco-trial eco-trial-check``: 4 nets
rerouted in 19.5 s with 8 threads, spare check passed with 2 spares used)
and the trial's configuration ``signoff/aquifer_dgr_eco_trial.toml``:

.. code-block:: text

   SIGNOFF PASS aquifer_dgr_eco_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check passed 5 of 5 (base layers, placement, pins, pin order and
outline, each with 0 changes) and its goals 8 of 8 (cells added, removed,
moved and resized all 0, 4 nets rerouted). Through the changed net, setup at
SS went from 376.9 to 344.1 ps and hold at SS from 63.0 to 93.0 ps, and the
block's worst slack stayed +40.3 ps at SS and +9.2 ps at FF. The trial is
not a release: its figures went to ``runs/signoff.csv`` under the name
``aquifer_dgr_eco_trial`` as a record of this run. The whole ``make
signoff`` took 1 h 51 min.

On the same routed DEF (the build of commit cf35714 in the working tree),
``signoff run signoff/aquifer_dgr_batches.toml --only power`` with its own
output folder gave 103.45 mW in the batches' window, 9.1% below the folded
sources' 113.84 mW (release 1.3: 102.4 mW, 10.1% below), and ``make
leakage`` gave 0.883 mW of cell leakage at SS (0.78 mW at release 1.3).

Then ``signoff run signoff/aquifer_dgr.toml --release -j 8 --out
build/signoff-release`` on the same clone and build, with the recorded
figures in place, took 42 minutes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dgr: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.4 is signed off at commit 71b0fa0. The commits after it change
only documents.

Release 1.3
-----------

Release 1.3 is the clock gating of ``runs/power.rst`` on the folded sources
of release 1.2, built from the RTL with the configuration
``signoff/aquifer_dgr.toml``. ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of commit 1d05c6f with an empty ``build/`` and the locked limits
beside it took 92 minutes (``LAYOUT_THREADS=8``, ``SIGNOFF_CORES=4``). Its
routed DEF is byte for byte that of layout G3 in the power record. The own
checks passed (scan flush of all 18 chains on the placed and final netlists,
four-state reset, design metrics, register fanout, clock tree report), and
so did the read-back of the hand-off views. Sign-off gave:

.. code-block:: text

   SIGNOFF PASS aquifer_dgr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_cycles_per_visibility_facet=4 bench_row_lanes=2 synth_cells=76183 die_area_um2=54344 core_area_um2=54344 cell_area_um2=14013 wire_length_um=6.3797e+05 power_mw=86.703 period_ns=0.709 setup_slack_ns=0.013862 hold_slack_ns=0.009787 timed_endpoints=72758 exceptions=8 excepted_endpoints=1496 max_delays_ns=0.709 lane_cycles_per_visibility_facet=8

Summary lines of the report:

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    6 of 6 items passed, 95 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  crossings    5 of 5 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 448 s
   PASS  macros       15 of 15 items passed, 762 s
   PASS  equiv        6 of 6 items passed, 963 s
   PASS  parasitics   3 of 3 items passed, 1458 s
   PASS  electrical   13 of 13 items passed, 1458 s
   PASS  slack        36 of 36 items passed, 1464 s
   PASS  corners      11 of 11 items passed, 1465 s
   PASS  bench        16 of 16 items passed, 1857 s
   PASS  routing      6 of 6 items passed, 2059 s
   PASS  power        4 of 4 items passed, 2238 s
   PASS  coverage     3 of 3 items passed, 2526 s
   PASS  ir           2 of 2 items passed, 2542 s
   PASS  rtl          7 of 7 items passed, 2689 s
   PASS  exceptions   3 of 3 items passed, 3400 s
   PASS  constrained  19 of 19 items passed, 3401 s
   PASS  clocks       16 of 16 items passed, 3401 s
   PASS  sdc          21 of 21 items passed, 3402 s
   PASS  gatesim      24 of 24 items passed, 3448 s
   PASS  drc          3 of 3 items passed, 4361 s
   PASS  mutants      2 of 2 items passed, 4437 s
   PASS  goals        4 of 4 items passed, 0 s

Notes worth keeping: the rtl check rests 15 of 53,962 compare points on
20,000 random cycles (lane adder bits); the mutants check reports survivors
96 (``aq_delay_line.sv:24``, the marker line's stage 22 without reset) and
98 (``aq_regs.sv:169``), both proved not to show by ``make mutant-proof``;
the DRC deck ran on 114 of the die's 567 windows; port skew at SS is 28.4 ps
against 35.45 ps (``u_grid_fill.input_data[169]``). The recorded figures
replaced release 1.1's rows of ``aquifer_dgr`` in ``runs/signoff.csv``; the
rows of ``aquifer_dgr_eco`` stay as release 1.2 recorded them.

Then ``signoff run signoff/aquifer_dgr.toml --release -j 4 --out
build/signoff-release`` on the same clone and build, with the recorded
figures in place, took 73 minutes:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dgr: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3 is signed off at commit 1d05c6f. The commits after it change
only documents and CI's list of targets (``make batch-window`` joined
``make ci``).

Release 1.2
-----------

Release 1.2 is the functional ECO of ``runs/eco.rst`` (table read-back) on
the routed database of release 1.1. Its sign-off configuration is
``signoff/aquifer_dgr_eco.toml``, and ``make signoff`` runs release 1.1 and
then the ECO.

The first release run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit b1a53d0 with an empty ``build/``, gave SIGNOFF PASS for
release 1.1 (28 passed, the same figures as the release 1.1 run, so
``runs/signoff.csv`` did not change) and then failed the ECO's parasitics
check on the three new flops' nets (``runs/eco.rst``, What failed on the
way); the rest of that ECO run was stopped. Commit c316980 mends the flops'
names and changes nothing that release 1.1 reads: the routed DEF of release
1.1 and the ECO's routed DEF are byte for byte those of the working build.
The same clone was then brought to c316980 and ran the ECO half of ``make
signoff`` as its recipe gives it (``make eco-handoff``, ``make
eco-own-checks``, ``make eco-handoff-check``, then ``signoff run
signoff/aquifer_dgr_eco.toml --record --out build/signoff-eco``, at ``-j 5``
in place of 4, in 4,005 s). So the release 1.2 figures come from a clean
clone, but release 1.1 and the ECO were not signed off by one ``make
signoff`` call of the same commit.

.. code-block:: text

   SIGNOFF PASS aquifer_dgr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_visibility_facet=4 bench_row_lanes=2 synth_cells=77610 die_area_um2=54344 core_area_um2=54344 cell_area_um2=14084 wire_length_um=6.5994e+05 power_mw=102.56 period_ns=0.709 setup_slack_ns=0.03785 hold_slack_ns=0.009615 timed_endpoints=72568 exceptions=8 excepted_endpoints=1496 max_delays_ns=0.709 lane_cycles_per_visibility_facet=8

Summary lines of the report:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  size         2 of 2 items passed, 124 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  structure    6 of 6 items passed, 142 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  crossings    5 of 5 items passed, 438 s
   PASS  frozen       7 of 7 items passed, 455 s
   PASS  lvs          7 of 7 items passed, 725 s
   PASS  equiv        6 of 6 items passed, 1031 s
   PASS  parasitics   3 of 3 items passed, 1127 s
   PASS  electrical   13 of 13 items passed, 1127 s
   PASS  slack        36 of 36 items passed, 1133 s
   PASS  corners      11 of 11 items passed, 1134 s
   PASS  macros       15 of 15 items passed, 1866 s
   PASS  power        4 of 4 items passed, 2020 s
   PASS  bench        16 of 16 items passed, 2153 s
   PASS  ir           2 of 2 items passed, 2322 s
   PASS  routing      6 of 6 items passed, 2396 s
   PASS  coverage     3 of 3 items passed, 2474 s
   PASS  rtl          7 of 7 items passed, 2623 s
   PASS  exceptions   3 of 3 items passed, 2663 s
   PASS  clocks       16 of 16 items passed, 2664 s
   PASS  constrained  19 of 19 items passed, 2664 s
   PASS  sdc          21 of 21 items passed, 2664 s
   PASS  gatesim      24 of 24 items passed, 2983 s
   PASS  drc          3 of 3 items passed, 3942 s
   PASS  mutants      2 of 2 items passed, 3984 s
   PASS  goals        8 of 8 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack SS / TT / FF (ps)
     - +37.9 / +140.4 / +188.8
     - +66.9 / +256.1 / +346.2
   * - hold slack SS / TT / FF (ps)
     - +17.6 / +14.1 / +9.6
     - +17.6 / +14.1 / +9.6
   * - port skew, ``core_clk``, SS / TT / FF (ps)
     - 14.2 / 8.6 / 9.1
     - the same

The worst setup path at SS in both modes is the new read path from
``u_cfg_port.req_addr[1]`` to ``u_regs.ack_rdata[12]`` under the 709 ps
bound of the register-port crossing (``runs/eco.rst``). IR drop was 0.98%
at most. Power was 102.6 mW at TT on the workload run (2.1 mW leakage,
35.1 mW the SRAMs' estimate). DRC gave 0 markers in the judged rules
(116,447 in the rules that stock blocks also break), the router 0
violations, and LVS passed. The frozen figures were 781 cells added, 97
removed, 0 moved, 0 resized and 1,566 nets rerouted, within the goals. The
wire length grew by 4.1% (633,663 to 659,944 um), most of it the facet
table's 256-bit output, whose upper half fed nothing in release 1.1 and now
runs to the answer word's part select. Mutants were 30 of 30 and 18 of 20
(control), coverage 100% of lines and 99.56% of branches, the bench 12 of
12 runs and gate simulation 24 of 24 on the ECO netlist. The rtl check left
11 of 53,971 compare points to its random runs.

.. list-table::
   :header-rows: 1

   * - own check or view (ECO)
     - result
   * - scan flush, final netlist
     - pass, 18 chains, 17,312 of 17,312 registers (chain 16: 1,017)
   * - four-state reset, synthesized and final netlists
     - pass
   * - utilization and SLVT share, routed
     - 61.9%; SLVT 14.8%
   * - register fanout, synthesized and final netlists
     - pass, at most 32 loads
   * - clock tree
     - pass, ``core_clk`` insertion 354.5 to 393.4 ps, skew 38.9 ps (1.1:
       352.9 to 388.1, 35.1); ``cfg_clk`` 157.5 to 161.5 ps, skew 4.0 ps;
       SRAM clocks 37.9 ps ahead of the registers' mean to 13.3 ps behind
   * - hand-off read-back of ``build/eco/handoff``
     - pass

The release bars were then run on the same clone and build, ``signoff run
signoff/aquifer_dgr_eco.toml -j 5 --release --out
build/signoff-eco-release``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dgr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 3,728 s. Every check passed again with the same figures, and
``record`` compared them with the ``runs/signoff.csv`` rows of
``aquifer_dgr_eco`` that the first run had written. Release 1.2 is signed
off.

Release 1.1
-----------

Release 1.1 is built from commit d172c42. It differs from 1.0 by the packed
declarations of the two-dimensional register arrays (``runs/rtl_check.rst``),
the merge of repeated register inputs after synthesis, the choice of the
last flop of each scan chain, and the unit picture. The whole command took
5,933 s (99 minutes), of which the sign-off run took 4,710 s at ``-j 4``.

.. code-block:: text

   SIGNOFF PASS aquifer_dgr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_visibility_facet=4 bench_row_lanes=2 synth_cells=76892 die_area_um2=54344 core_area_um2=54344 cell_area_um2=14016 wire_length_um=6.3366e+05 power_mw=102.46 period_ns=0.709 setup_slack_ns=0.038977 hold_slack_ns=0.009615 timed_endpoints=72556 exceptions=8 excepted_endpoints=1396 max_delays_ns=0.709 lane_cycles_per_visibility_facet=8

Summary lines of the report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    6 of 6 items passed, 79 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  crossings    5 of 5 items passed, 677 s
   PASS  electrical   13 of 13 items passed, 998 s
   PASS  parasitics   3 of 3 items passed, 1001 s
   PASS  slack        36 of 36 items passed, 1006 s
   PASS  corners      11 of 11 items passed, 1006 s
   PASS  macros       15 of 15 items passed, 2058 s
   PASS  bench        16 of 16 items passed, 2060 s
   PASS  rtl          7 of 7 items passed, 2521 s
   PASS  exceptions   3 of 3 items passed, 2550 s
   PASS  constrained  19 of 19 items passed, 2551 s
   PASS  clocks       16 of 16 items passed, 2551 s
   PASS  sdc          21 of 21 items passed, 2551 s
   PASS  power        4 of 4 items passed, 2762 s
   PASS  routing      6 of 6 items passed, 2826 s
   PASS  coverage     3 of 3 items passed, 2844 s
   PASS  ir           2 of 2 items passed, 3041 s
   PASS  gatesim      24 of 24 items passed, 3112 s
   PASS  drc          3 of 3 items passed, 4647 s
   PASS  mutants      2 of 2 items passed, 4710 s
   PASS  goals        3 of 3 items passed, 0 s

The rtl check passes with 15 of 53,968 compare points left to its random
runs (bits of the lanes' ``pair_*_e10`` adders), and 0 differences in 64 runs
of 20,000 cycles. The not-applicable items have nothing to judge in this
configuration: no frozen database, no antenna rules in the kit, no rebuilt
view, no hardened macro, no listed fault, and ``record`` writes the figures
rather than comparing them.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack SS / TT / FF (ps)
     - +39.0 / +143.7 / +192.3
     - +172.3 / +344.0 / +437.5
   * - hold slack SS / TT / FF (ps)
     - +17.6 / +14.1 / +9.6
     - +17.6 / +14.1 / +9.6
   * - port skew, ``core_clk``, SS / TT / FF (ps)
     - 14.4 / 8.8 / 9.3
     - the same

The worst setup path at SS now runs inside lane 1, from
``carry_re_e9[5][9]`` to ``pair_re_e10[2][32]``. The worst hold paths are
scan hops, as before. IR drop was 0.80% on ``VDD`` and 0.92% on ``VSS``.
Power was 102.5 mW at TT on the workload run, 2.1 mW of it leakage and
35.1 mW the SRAMs' estimate. DRC gave 0 markers in the judged rules (115,809
in the rules that stock blocks also break), the router 0 violations, and LVS
passed. Mutants were 29 of 30 and 19 of 20 (control) with the same two
survivors, coverage 100% of lines and 99.5% of branches, the bench 12 of 12
runs and gate simulation 24 of 24.

.. list-table::
   :header-rows: 1

   * - own check or view
     - result
   * - scan flush, placed and final netlists
     - pass, 18 chains, 17,309 of 17,309 registers
   * - four-state reset, synthesized and final netlists
     - pass
   * - utilization and SLVT share
     - 60.4% placed, 61.7% routed; SLVT 4.8% placed, 14.5% routed
   * - register fanout, synthesized, placed and final netlists
     - pass, at most 32 loads
   * - clock tree
     - pass, ``core_clk`` insertion 352.9 to 388.1 ps, skew 35.1 ps;
       ``cfg_clk`` 155.2 to 158.7 ps, skew 3.6 ps
   * - hand-off read-back (abstract, netlist, timing at SS and FF,
       parasitics at SS and FF, constraints of both modes)
     - pass

The views written to ``build/handoff`` are the same nine files as in 1.0.

The release bars were then run on the same clone and build, ``signoff run
signoff/aquifer_dgr.toml -j 4 --release --out build/signoff-release``,
in 4,716 s:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS aquifer_dgr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed again with the same figures, and ``record`` compared
them with the ``runs/signoff.csv`` that the first run had written. Release
1.1 is signed off.

Before this run, a release candidate from a clean clone of commit ef0f54c
failed the own register fanout check. On the synthesized, placed and final
netlists ``u_grid_cache.rotation_select_e6[82]`` drove 33 loads, because
synthesis read it on A2 and A3 of one AO32. On the placed and final netlists
``u_grid_cache.rotation_select_e6[70]`` also drove 33, because scan chain 1
ended on it and the scan output counted as a load. The merge of repeated
inputs (commit fa33483) and the choice of a lightly loaded last flop for each
chain (commit 145f14f) mended both. That candidate's sign-off run had passed
every check up to gate simulation when it was stopped.

The tree's skew at the registers rose from 26.2 to 35.1 ps and its insertion
by about 25 ps, with the new synthesis and scan order. The port skew, which
the port budgets rest on, stayed at 14.4 ps against the limit of 35.45 ps.
The SRAM clocks now range from 39.7 ps ahead of the registers' mean to 13.6 ps
behind it (grid banks 1 and 2 behind), where 1.0 had all of them 21 to 42 ps
ahead; hold still passes at every corner. The routed SLVT share fell from
20.3% to 14.5%. None of these changes was looked into further.

Release 1.0
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8
SIGNOFF_CORES=4`` on a clean clone of commit 16eaa67 with an empty
``build/``. It synthesized the frozen RTL, ran the flow to GDS, wrote the
hand-off views, ran the own checks and the read-back of the views, and then
the whole sign-off run. The whole command took 5,853 s (98 minutes), of which
the sign-off run took about 80 minutes at ``-j 4``. The figures that it
recorded are in ``runs/signoff.csv``.

Verdict
~~~~~~~

.. code-block:: text

   SIGNOFF OPEN aquifer_dgr (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_visibility_facet=4 bench_row_lanes=2 synth_cells=78077 die_area_um2=54344 core_area_um2=54344 cell_area_um2=14105 wire_length_um=6.3527e+05 power_mw=102.51 period_ns=0.709 setup_slack_ns=0.02313 hold_slack_ns=0.009647 timed_endpoints=72556 exceptions=8 excepted_endpoints=1396 ...

The figures line above was cut short when it was first copied here (it had read
``excepted_endpoints=13``); the run's ``runs/signoff.csv`` holds 1396.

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
~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
