Power recovery by clock gating (release 1.3)
============================================

Release 1.2 drew 102.6 mW at TT on the workload run, and the chip carries 32
tiles. Release 1.3 gates the clocks of the registers that idle, at the same
frequency, function, latency, throughput, outline and pins. The locked goal
is ``power_mw`` at most 92.0, and power in the window of the two batches must
fall by at least 5% as well, so that the saving does not come from the idle
part of the run alone.

Power is measured as every release has measured it: the sign-off power check
runs the bench's ``workload`` test on the final netlist, counts toggles and
computes power at TT with the extracted parasitics, and adds the
requirements' per-macro SRAM figure (19.0 mW for the 15 macros) to the
Liberty figures. ``signoff/aquifer_dgr_batches.toml`` is the same
configuration with the power check's window set to the two batches,
3,125.063 to 15,134.105 ns (16,938 of the run's 21,679 core cycles, from the
edge that takes the first record to the edge that takes the last output;
``make batch-window`` finds the times with a monitor bound to the bench and
fails if the configuration differs). The rest of the run, 3,361 ns, is the
register port loading the tables and the first batch's records, and its
power is derived from the two figures. ``scripts/power_groups.py`` groups the
check's instance table by class and by unit and compares two runs, and
``make leakage`` gives leakage at SS.

Baseline
--------

The baseline is the folded sources of commit 1ece0f1 (release 1.2's RTL in
``rtl/``) through the flow of release 1.1, unchanged, at
``LAYOUT_THREADS=8``. It routes with +20.6 ps of setup at SS and +7.1 ps of
hold at FF (route-stage report) and draws 102.06 mW.

.. list-table:: Baseline power by class (commit 1ece0f1, power check at TT)
   :header-rows: 1

   * - class
     - cells
     - whole run, mW
     - batches, mW
   * - SRAM figure added by the check
     - 15
     - 19.00
     - 19.00
   * - SRAMs, Liberty (internal, switching, leakage)
     - 15
     - 16.03
     - 19.96
   * - registers
     - 17,312
     - 32.31
     - 34.43
   * - clock tree buffers
     - 1,062
     - 11.21
     - 11.25
   * - combinational
     - 63,719
     - 22.76
     - 28.37
   * - hold cells
     - 6,109
     - 0.62
     - 0.70
   * - clock gates
     - 46
     - 0.12
     - 0.14
   * - total
     -
     - 102.06
     - 113.84

Before any power change the folded sources passed the locked bench (16 of
16 runs), mutants (30 of 30, and 18 of 20 in control logic with the two
survivors of release 1.2), coverage (100% of lines, 99.56% of branches) and
the equiv and rtl checks on this layout (rtl with 9 of 53,974 compare points
left to 20,000 random cycles), each from ``signoff run --only`` with its own
output folder on the RTL of commit 1ece0f1.

The idle rest of the run draws 60.0 mW. Leakage is 2.08 mW at TT, 1.93 of it
in the SRAMs' Liberty, and 0.90 mW in the cells at SS (``make leakage``; the
SRAMs have one corner only), so a change of threshold voltage buys little.

The registers by unit, with the share of core cycles in which a register's
output changes and in which its clock rises (whole run):

.. list-table:: Baseline registers by unit
   :header-rows: 1

   * - unit
     - registers
     - mW
     - uW each
     - output changes
     - clock rises
   * - grid cache read path
     - 2,534
     - 5.89
     - 2.33
     - 24.0%
     - 100%
   * - rotator
     - 2,317
     - 5.31
     - 2.29
     - 19.2%
     - 100%
   * - weights
     - 1,680
     - 4.51
     - 2.68
     - 27.6%
     - 100%
   * - lanes (two)
     - 3,226
     - 7.63
     - 2.36
     - 22.7%
     - 100%
   * - grid banks (eight, already gated)
     - 3,392
     - 3.02
     - 0.89
     - 6.2%
     - 37.4%
   * - phase
     - 1,168
     - 2.09
     - 1.79
     - 6.8%
     - 100%
   * - grid fill
     - 601
     - 1.40
     - 2.32
     - 24.9%
     - 100%
   * - index delay
     - 342
     - 0.57
     - 1.67
     - 4.2%
     - 100%
   * - accumulator
     - 258
     - 0.52
     - 2.03
     - 11.7%
     - 100%
   * - register port, scheduler, kernel tables, decode, batch buffer, markers
     - 1,796
     - 1.38
     - 0.77
     -
     - 18% to 100%

A register whose clock runs draws about 1.7 uW whatever its data does (the
scheduler's, clocked in 31% of cycles, draw 0.52 uW). The phase, rotator,
index delay and accumulator take a visibility once per facet, which is 4,096
of the 21,679 cycles (18.9%). The weights, lanes and grid read path work in
every cycle of a pass, 16,384 cycles (75.6%), and idle while the tables and
tiles load.

Budget
------

The budget counts, for each gate, the clock pins that stop (1.7 uW a
register at full rate, times the share of cycles that the gate shuts) and
the leaf level of the tree below it (70% of the tree's 11.2 mW spread over
the registers, 0.45 uW each). The data's own power falls too where a stage
now holds its value between visibilities, which only the rotator's long
chain of adders makes large. We set this method and the shares before the
first gated layout; the figures below were worked out again on the folded
sources' table, which came later than release 1.2's that we started from.

.. list-table:: Budget against the goal
   :header-rows: 1

   * - unit and gates
     - registers
     - clock share after
     - clock pins, mW
     - tree, mW
   * - rotator and gain, 26 stage gates
     - 2,317
     - 18.9%
     - 3.19
     - 0.85
   * - phase, 16 stage gates
     - 1,168
     - 18.9%
     - 1.61
     - 0.43
   * - index delay, 38 stage gates
     - 342
     - 18.9%
     - 0.47
     - 0.13
   * - accumulator buffer word and sum, 2 gates
     - 128
     - 18.9%
     - 0.18
     - 0.05
   * - weights, 1 idle gate
     - 1,680
     - 76%
     - 0.69
     - 0.18
   * - lanes, 1 idle gate each
     - 3,226
     - 76%
     - 1.32
     - 0.35
   * - grid cache read path, 1 idle gate
     - 2,530
     - 76%
     - 1.03
     - 0.28
   * - total
     -
     -
     - 8.49
     - 2.27

With 1 to 3 mW from the rotator's data and about 0.1 mW for the 87 new gates,
the budget is about 12 to 14 mW against the 10.1 mW that the goal needs. The
margin lies in the rotator and the tree. The SRAMs, the kernel taps and the
grid banks are gated already, and the idle gates of the weights, lanes and
read path save only in the quarter of the run without a pass, so most of the
batches' saving has to come from the per-visibility stages.

Layouts
-------

Each layout went through the whole flow at ``LAYOUT_THREADS=8`` and was
judged by ``signoff run --only power`` (and ``slack`` for the last) with its
own output folder. Slack is the route-stage report's unless marked.

.. list-table::
   :header-rows: 1

   * - layout
     - mW, whole run
     - mW, batches
     - setup SS
     - hold SS / FF
     - hold cells
     - core_clk skew SS
   * - baseline, commit 1ece0f1
     - 102.06
     - 113.84
     - +20.6
     - +20.2 / +7.1
     - 6,109
     - 29.7
   * - G1: per-stage gates (phase, rotator, index delay, accumulator) and
       idle gates (weights, lanes), clock-tree stage of release 1.1
     - 91.28
     -
     - +26.5
     - +14.1 / +8.7
     - 9,233
     - 42.7
   * - G2: G1 with the grid read path and fill word stage gated, and the
       clock-tree stage traced through the gates
     - 86.01
     - 101.49
     - +4.7
     - +18.4 / +8.2
     - 12,365
     - 39.3
   * - G3: G2 with the scan chains reordered by clock leaf (commit 4a25c84)
     - 86.70
     - 102.36
     - +9.3 (sign-off +13.9)
     - +15.5 / +5.5 (sign-off +27.8 / +9.8)
     - 6,932
     - 41.9

G1 and G2 were built from working trees. G1's RTL is that of commit 2f359e4
without the grid read path and fill gates and with the index delay's stages
in one array; G2's is that of 2f359e4. G3 is the code of commit 4a25c84,
which the release run built again.

G1. The per-visibility stages took 6.0 mW off their registers (rotator 3.86,
phase 1.47, index delay 0.43, accumulator 0.21), close to their budget of
5.45 mW in clock pins, since the rotator's data now changes in 8.4% of
cycles where it changed in 19.2%. The idle gates of the weights and lanes
took 1.3 mW, a little under budget, because they are open in 75.8% of
cycles. The tree fell by 2.6 mW and combinational power by 1.4 mW, while
3,124 more hold cells appeared. Nearly all of the layout's hold cells drive
scan inputs, most of them in the gated units (weights, phase, rotator,
lanes): a chain stitched by location hops from one gate's branch to
another's every few flops, and each such hop sees the difference of two
leaves' arrivals.

G2. The grid read path (1.0 mW) and the fill port's word stage (0.45 mW) add
their idle time. The clock-tree stage now traces through the gates, so its
SRAM hang and late leaves see the registers below them (runs/clock_tree.rst).
Setup at SS fell to +4.7 ps and the hold cells rose to 12,365, almost all on
scan inputs again, since more flops sit below gates.

G3. The scan chains are reordered inside the clock-tree stage, after the
tree is built and before repair, so that a hop joins flops on the same leaf
net: 1,541 hops between leaf nets instead of 9,482, and 32.5 mm of hop wire
instead of 58.5 mm. The stage's hold repair added 3,916 cells instead of
6,859, and the routed layout carries 6,932 hold cells, 823 more than the
baseline. Power rose by 0.7 mW from G2 with the changed repair, and sign-off
slack is +13.9 ps at SS in func mode and +9.8 ps of hold at FF (sign-off
``slack`` check, 36 of 36 items).

Every gate's enable meets setup at SS against the gate's own, earlier clock
in G3 (sign-off slack check, functional mode): the worst is the grid read
path's gate at +105.4 ps, whose enable is an OR of ``pair_valid`` and the
path's valid flops, and the worst hold is +130.0 ps on an index delay gate.
The per-stage gates take their enable straight from a marker flop, and the
idle gates of the weights and lanes from a register computed one cycle
ahead, so no gate had to be cloned.

Result
------

.. list-table:: Power before and after (baseline at 1ece0f1, layout G3)
   :header-rows: 1

   * - class
     - whole run, before
     - whole run, after
     - batches, before
     - batches, after
   * - SRAM figure added by the check
     - 19.00
     - 19.00
     - 19.00
     - 19.00
   * - SRAMs, Liberty
     - 16.03
     - 16.05
     - 19.96
     - 19.98
   * - registers
     - 32.31
     - 22.96
     - 34.43
     - 27.93
   * - clock tree buffers
     - 11.21
     - 8.12
     - 11.25
     - 9.52
   * - combinational
     - 22.76
     - 19.57
     - 28.37
     - 24.82
   * - hold cells
     - 0.62
     - 0.78
     - 0.70
     - 0.85
   * - clock gates
     - 0.12
     - 0.23
     - 0.14
     - 0.27
   * - total
     - 102.06
     - 86.70 (-15.0%)
     - 113.84
     - 102.36 (-10.1%)

The idle rest of the run falls from 60.0 to 30.8 mW. Leakage at SS in the
cells falls from 0.90 to 0.78 mW. By unit the registers save: rotator 3.90
mW, phase 1.47, lanes 1.10, grid read path 1.02, weights 0.49, fill port
0.45, index delay 0.43, grid banks 0.30 (less switching on their inputs),
accumulator 0.22. The measured saving of 15.4 mW exceeds the budget's 12 to
14 mW in the combinational logic (3.2 mW, which the instance table does not
split by unit; the gated stages' adders no longer switch between
visibilities) and in the grid read path and fill port, which the budget did
not count before G2.

Open
----

- The hold cells are 823 more than the baseline's. Those left on scan inputs
  sit on hops between leaves; ordering the leaf groups by arrival time as
  well as by place was not tried.
- core_clk skew at the registers is 41.9 ps in the route-stage report (29.7
  for the baseline). The gated domains are balanced within a few ps of the
  mean; the spread is in the free domain (runs/clock_tree.rst).
- Setup at SS is +13.9 ps at sign-off on G3, where the baseline routed with
  +20.6 ps in the route-stage report; the baseline was not signed off, so
  the cost in sign-off slack is not measured against it.
