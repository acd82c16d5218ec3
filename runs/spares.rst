Spare cells and the metal-only change (release 1.4)
===================================================

Release 1.4 puts spare cells into the base layers, so that a change after the
chip's base layers are frozen can be made in metal (design plan, Spare
cells). Spares touch more than the logic check: the scan scripts count and
chain every scan flop, the route gate fails on an unconstrained endpoint, and
sign-off's structure, equiv, rtl and constrained checks see cells that the
RTL and the synthesized netlist lack. We settled how each part takes them on
a first layout with a few clusters, and only then laid out the whole grid.
The plan's section was committed (2113230) while that first layout was being
routed, before the whole grid.

First layout with a few clusters
--------------------------------

The flow of commit 5e175a1 ran on the release 1.3 sources with
``SPARE_PITCH=70``, which gives 10 clusters (160 cells, one of its flops on
``cfg_clk``) on a 4 by 3 grid. The spare flops were clocked and scanned as
the plan has them, and the gates and the clock gate tied off. Everything
passed at the first attempt, so the plan's scheme stood and no check needed
an entry for the spares:

.. list-table::
   :header-rows: 1

   * - part
     - what it did with the spares
   * - scan stitch and reorder
     - every spare flop joined a chain by place; chain 17 took the
       ``cfg_clk`` spare flop (85 flops), the core chains 1,014 or 1,015
       each. The reorder's count check held.
   * - floorplan and scan check (``make layout_check``)
     - 96 checks passed, 18 chains of 85 to 1,015 flops
   * - scan shift simulation
     - 18 chains hold 17,336 of 17,336 registers, every chain flushed on
       the placed and final netlists
   * - timing repair
     - left the tie nets alone, as they are dont_touch (RSZ-9918 on 10 tie
       cells); nothing else about the spares in the stage logs
   * - route gate (``check_endpoints``)
     - 0 unconstrained endpoints. The tied clock gates' enables are driven
       by a constant, so the timer does not count them as endpoints.
   * - ``signoff run --early`` on the placed DEF
     - PASS lock, placement, constrained 19 of 19, exceptions, sdc
   * - ``--only structure,equiv,rtl,constrained``
     - structure 6 of 6, equiv 6 of 6, rtl 7 of 7 and constrained 19 of 19
       passed (in rtl 13 of 53,970 points rest on random cycles, 9 at
       release 1.3)
   * - spare check (``scripts/check_spares.py``, reach 80 um)
     - 160 spares placed as listed, all tied, largest distance 74.2 um

The route stage ended at +17.5 ps of setup at SS and +9.1 ps of hold at FF,
with no router violation. Structure needed no ``[[allow]]`` entry: a gate
whose inputs all sit on a tie and whose output is open is not taken as a
constant output. A flop that is clocked and scanned is a register that the
RTL lacks, but its output reaches only the next flop's scan input, which the
functional mode does not compare, so equiv and rtl pass with the scan entry
alone. No 'tool:' row was needed.

The whole grid
--------------

The flow of commit 81d3d48 (``SPARE_PITCH=22``) put 73 clusters on the
release 1.3 floorplan, 1,168 cells of 155.4 um2, as the plan expected. 35 of
the 108 squares lie in macros or channels and have none.

.. code-block:: text

   Spares: 73 clusters, 1168 cells, 155.4 um2; 35 grid squares without room
   distance to the nearest free spare from 1731765 row sites, reach 25 um
     flop           146      23.81       0  (269.055, 0.135)      spare_11_00_flop0
     clock_gate      73      22.87       0  (89.937, 111.915)     spare_03_04_clock_gate0
     inv            146      24.00       0  (0.027, 67.365)       spare_00_02_inv0
     tiehi           73      24.35       0  (0.027, 67.095)       spare_00_02_tiehi
   spare check passed: 1168 spares placed as listed, 1168 free and tied, 0 used as the change gives, every site within 25 um of each kind

Against release 1.3's route stage the whole grid moved setup at SS from +9.3
to +29.3 ps and hold at FF from +5.5 to +8.3 ps. The hold cells rose from
6,932 to 7,470, most of the rise on OAI22 inputs (120 to 416), which the new
placement brings. The spares' own nets carry 69 hold cells, all on the chain
hops into (33) and out of (36) the spare flops. runs/clock_tree.rst takes the
hold cells up class by class.

The metal-only trial
--------------------

The trial is a change that keeps the function: the net ``_000276_``
(``u_cfg_port.req_wdata[5]``'s output, which feeds a buffer of the crossing
into ``core_clk`` and the next flop's scan input) is split by two spare
inverters in series. ``flow/eco_trial_change.tcl`` takes the two free spare
inverters nearest the driver, here both of cluster 04_08, 7.5 and 7.9 um
away, and writes the change:

.. code-block:: text

   instance	pin	net
   spare_04_08_inv0	A	_000276_
   spare_04_08_inv0	Y	eco_trial_inverted
   spare_04_08_inv1	A	eco_trial_inverted
   spare_04_08_inv1	Y	eco_trial_restored
   _105885_	A	eco_trial_restored
   u_cfg_port.req_wdata\[4\]$_DFFE_PP_	SI	eco_trial_restored

The stage (``make eco-trial`` on the routed database of commit cf35714, the
layout with every change of runs/clock_tree.rst) rerouted 4 nets in 22 s of
its own time (26 s with loading), with no router violation and no antenna
violation. It is a trial, not a release. Slack through the change's nets,
in ps, from the stage's own report:

.. list-table::
   :header-rows: 1

   * - through the change's nets
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - before (``_000276_``)
     - 376.9
     - 63.0
     - 553.9
     - 22.0
   * - after
     - 344.1
     - 93.0
     - 538.3
     - 36.1

The block's worst slack stayed at +33.8 ps setup and +15.7 ps hold at SS and
+9.8 ps hold at FF. On the spare grid's layout before the clock changes
(commit 81d3d48) the same change took the same cluster and gave the same
picture (417.4 to 384.8 ps setup at SS, 19 s), and ``signoff run
signoff/aquifer_dgr_eco_trial.toml --only frozen,goals`` on it passed frozen
(5 of 5) with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` all 0 and ``nets_rerouted`` 4, and the goals on those four
figures. Its other goals (power, latency, die area) have no figure in a
partial run.
On the trial of cf35714, ``--only structure,equiv,rtl,frozen`` with its own
output folder passed all four (structure 6 of 6, equiv 6 of 6, rtl 7 of 7
with 19 of 54,033 points resting on random cycles, frozen 5 of 5 with the
four cell figures 0 and 4 nets rerouted). The whole configuration has not
run yet.

Each check was seen to fail once:

- a copy of the trial's DEF with one inverter moved by a site fails frozen
  on ``base_layers`` and ``placement``, and the goal ``cells_moved: 1 (at
  most 0)``;
- the spare check on the trial's layout without its used list fails with 5
  faults, among them ``2 spares are off their ties and no used list names
  them (spare_04_08_inv0, spare_04_08_inv1)``;
- with the used and free lists it passes. After the change, the reach is
  reported rather than held, because a change thins the spares out: with
  both inverters of 04_08 taken, 180 sites lie up to 27.1 um from a free
  inverter.

The trial's equiv, rtl and full configuration run in ``make signoff``
after the release's.

CI time
-------

CI runs the trial's change, its stage with the route gates and the spare
check on its layout (``make eco-trial-check``), and leaves the trial's
equiv, rtl, frozen and whole configuration to ``make signoff``. On a clean
clone of commit 7b56976 with an empty HOME, ``.ci/run`` passed in 30 min 18
s, with another sign-off run going beside it. The trial's part took about
30 s of that (its stage 17.7 s, the spare check 9.2 s), so CI without it
takes about 29 min 48 s. At release 1.3 it took 28 min 23 s. The rest of
the rise is the spare check on the release layout (9 s) and the clock-tree
stage, whose SRAM hang now runs twice.

The CI run of commit 093ae08 (the same code as 7b56976, with only documents
changed) passed in 1,954 s, 32 min 34 s, installation included, so CI is
now above its aim of 30 minutes. The trial's part of that is about 30 s,
which the aim does not turn on; the layout stages and the bench's mutants
take most of it.
