The core_clk tree and the hold cells
====================================

The whole sign-off run of commit 47fba09 failed one clocks item,
``port_skew/func/SS/core_clk`` at 43.5 ps against 35.45 ps, on
``u_batch_buffer.vis_ready``. The core_clk skew had risen from 35 ps on the
layout of commit 34b567d to 62 ps, and hold at FF passed by only 0.4 ps. This
record covers the diagnosis on that layout and the tree that replaced it, as
committed in 74abff5.

Diagnosis
---------

We listed every leaf net of the routed layout with the mean, earliest and
latest arrival of its registers (extracted parasitics, SS, no derate) and the
chain of buffers up to the root. All but three of the 474 upright leaves
arrived between 329 and 357 ps. The three late ones were::

     mean    min    max  sinks  leaf
    383.8  382.9  384.9     30  clknet_leaf_36_core_clk
    387.1  385.9  387.7     30  clknet_leaf_35_core_clk
    390.8  390.1  391.6     30  clknet_leaf_34_core_clk

They shared one branch, a BUFx4 (``clkbuf_5_0_0``) driving a BUFx8
(``clkbuf_6_1__f``) driving the three leaf buffers, with 83 ps of slew at the
leaf inputs. That BUFx4's parent net also carried the gate of batch buffer
bank 0, which the flow had hung there after the tree was built. The three
leaves clock the phase unit's registers and the west port registers, among
them ``vis_ready``.

Run again at commit 5d36e34 with the flow unchanged, the tree builder made the
same kind of branch elsewhere. The timer's placement estimate showed the
leaf outputs within 10 ps of each other right after the tree was built, and
43 ps apart once the SRAM gates had been hung. So the cause is the SRAM gates, each
with its wire, loading small branch buffers. The tree builder balances the
tree before the gates are added, and nothing balanced it again.

Fix
---

The flow's clock tree stage (``flow/cts.tcl``) now does three things after the
tree is built. Each SRAM gate is hung on the tree net that clocks its SRAM
``SRAM_CLOCK_ADVANCE`` (20 ps) ahead of the registers' mean, where the delay
the gate adds to the registers below a candidate net counts against that net.
The branch buffers that drive SRAM gates are made at least BUFx12f. Then every
leaf buffer whose output is more than ``CLOCK_LEAF_WINDOW`` (10 ps) later than
the leaves' mean moves to a nearby branch net that brings it to the mean (10
leaves on this layout).

The SRAM clocks lead because their inputs need 50 ps of hold at every corner.
On the layout of 47fba09, the read paths out of the SRAMs had 230 to 375 ps of
setup slack and the paths into them 18 to 258 ps. Of the 7,191 hold cells on
that layout, 3,132 padded scan inputs and 1,731 SRAM write data.

The global route stage now ends on hold repair. It used to end on a slew
repair, which buffered a padded path and left 0.4 ps of hold at FF on grid
bank 5's ``wd_in[47]``. The stage now repairs slew and then hold, twice.

Runs that decided it
--------------------

A first try moved late leaves before the SRAM gates were hung. It found none
late, and after routing the skew was 39.2 ps, with 62 leaves 16 to 30 ps after
the leaves' mean of 339 ps, below a BUFx4 that had taken an SRAM gate. A
second try hung the gates first and moved the late leaves after. It moved
more than 20 leaves onto a few branch nets, which then ran late themselves,
and we stopped it at the tree stage. The third try, committed, strengthens
the nine branch buffers that take gates, which brings the leaf outputs from
43 ps apart down to 27 ps, and moves the 10 leaves that remain late, which
leaves them 19 ps apart (placement estimates).

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 47fba09
     - layout of 74abff5
   * - core_clk skew at SS, ``make clock-tree`` (ps)
     - 62.2
     - 26.2
   * - core_clk insertion at SS (ps)
     - 329.4 to 391.6
     - 330.3 to 356.5
   * - SRAM clock pins from the registers' mean (ps)
     - -29.8 to +13.9
     - -41.5 to -21.3
   * - port skew, func SS core_clk, sign-off (ps)
     - 43.5 (fail)
     - 12.1
   * - hold cells (HB1 to HB4)
     - 7,191
     - 5,987
   * - of them on scan inputs / SRAM write data / D pins
     - 3,132 / 1,731 / 1,516
     - 2,981 / 1,394 / 1,387
   * - setup at SS, route stage (ps)
     - +18.3
     - +20.0
   * - hold at SS / FF, route stage (ps)
     - +19.3 / +4.8
     - +19.5 / +9.7
   * - sign-off slack: setup SS / hold FF (ps)
     - +26.1 / +0.4
     - +23.1 / +9.6
   * - routed utilization
     - 62.4%
     - 61.9%

The sign-off figures for 74abff5 come from ``signoff run --only
clocks,slack,electrical`` on that layout. All three passed: clocks 16 of 17
items, the 17th being the pending row for port skew, which that run found
nothing under. The port registers' skew was 12.1 ps at SS, 9.3 ps at TT and
7.7 ps at FF, all at ``u_grid_fill.input_data[146]``. The largest clock slew
was 27.9 ps at TT against 60 ps.

Hold cells still number about 6,000. Half pad scan inputs, where a chain
joins flops on leaves that arrive a few picoseconds apart, and the margin of
10 ps plus the 8 ps hold uncertainty applies to every such hop. Ordering the
chains by leaf net was not tried.

Release 1.3: clock gates and scan order
---------------------------------------

Release 1.3 puts 87 unit clock gates into the core_clk tree (runs/power.rst),
over 11,645 of the 17,232 registers. The stage above saw none
of them: it walked the tree through buffers and inverters only and did not
count a buffer that drives a gate as a leaf. Its SRAM hang and its late-leaf
moves then ignored every register below a unit gate, and a naive fix could
have hung an SRAM gate, or moved a leaf, below a gate that it was not under,
where it is clocked only while that unit is enabled.

The stage now traces through clock gates (the Liberty clock pin of each
``is_clock_gate`` cell) and gives every tree net its gating domain, the chain
of gates above it. SRAM gates hang only in the free domain, a late leaf moves
only to a branch net of its own domain, and the stage records the domain of
every clock pin before the tree and fails if any pin ends under other gates,
once after the tree builder and once at the end. Each check was seen to fail
on a scratch copy of the stage: a free leaf and an SRAM gate moved onto a
lane's net (29 pins reported), a register moved after the tree (1 pin), and
an SRAM gate put below a lane's gate before the tree.

The tree builder balances the gated branches well. In the clock-tree stage
of layout G3 (the code of commit 4a25c84, ``LAYOUT_THREADS=8``, SS, placement
parasitics), after the moves:

.. list-table::
   :header-rows: 1

   * - domain
     - registers
     - mean against all (ps)
     - skew (ps)
   * - all core_clk registers
     - 17,232
     - 426.5
     - 34.3
   * - free
     - 2,288
     - +4.8
     - 34.3
   * - rotator, 26 stage gates
     - 2,317
     - -0.5
     - 16.5
   * - grid read path
     - 2,530
     - -2.5
     - 9.9
   * - grid bank entries
     - 2,176
     - -0.2
     - 14.1
   * - weights
     - 1,680
     - -1.3
     - 9.9
   * - lane 0 / lane 1
     - 1,602 each
     - -1.9 / -1.4
     - 8.4 / 6.6
   * - phase, 16 stage gates
     - 1,168
     - -0.9 to +0.1
     - 10.4 to 11.9
   * - index delay, 38 stage gates
     - 342
     - +8.7
     - 20.4
   * - register port staging
     - 256
     - +6.6
     - 21.4

The spread is in the free domain and in the small gated domains. The stage
left 37 late leaves where they were, because no branch net of their own
domain was nearer (13 free, 16 of the index delay, 6 of the register port's
staging, 2 of the rotator); moving a small domain's gate within its parent domain would reach
them and is not done. The SRAM clocks lie -21.7 to +15.9 ps from the
registers' mean against a target of -20 ps. In the route-stage report the
registers span 370.2 to 412.1 ps at SS (skew 41.9 ps, against 29.7 ps for
the folded sources on the stage of release 1.1).

Most hold cells padded scan hops between flops on different leaves, and
with the gates far more hops crossed domains: G2 carried 12,365 hold cells.
``flow/scan_reorder.tcl``, sourced in this stage after the tree and the
moves and before repair, keeps each chain's flops, ports, synchronizer first
stages and last flop and walks the leaf groups by place, so that a hop joins
flops on one leaf net. On G3 the hops between leaf nets fell from 9,482 to
1,541, the summed arrival difference over all hops from 31.5 to 7.4 ns, and
the hop wire from 58.5 to 32.5 mm. The stage's hold repair added 3,916 cells
where G2's added 6,859, and the routed layout has 6,932 hold cells. The
script stops on a changed membership, length or end of a chain or an
unconnected scan input, as seen on four broken copies. On the folded
sources without gates the same reorder took the routed hold cells from
6,109 to 3,700 (a trial at ``LAYOUT_THREADS=4``, not committed as a layout).

Hold cells by the pin that each chain of hold cells drives, in the routed
netlists (the folded sources on the flow of release 1.1 at commit 1ece0f1,
and the release layout of 1.3; counted from the final netlists by following
each hold cell's output through further hold cells to the first other pin):

.. list-table::
   :header-rows: 1

   * - hold cells driving
     - folded sources, flow of 1.1
     - release 1.3
   * - scan inputs
     - 3,133
     - 1,404
   * - SRAM write data
     - 1,731
     - 1,753
   * - SRAM address and control
     - 98
     - 97
   * - D pins
     - 882
     - 3,450
   * - other cells
     - 265
     - 228
   * - total
     - 6,109
     - 6,932

The reorder took 1,729 cells off the scan inputs, but the D pins gained
2,568, so the total is 823 cells above that of the ungated layout. Most of
the new ones sit on the grid read path's word register at E6 (1,181, against
51 before), which the read-path gate clocks while its source at E5 beside the
banks stays on the free clock, and on the
fill port's word and input registers (927, against 426) and the phase and
rotator stages (624, against 112), whose neighbouring stages now hang below
different gates. These paths were not examined one by one.

Release 1.4: what the clock gates cost
--------------------------------------

Release 1.3 left three costs of its clock gates open: 823 more hold cells
than the ungated sources, port skew doubled to 28.4 ps at SS, and register
skew up from 38.9 to 44.9 ps. We took them apart path by path on release
1.3's placement, with the clock-tree stage run once more without its hold
repair (hold then stood at -68.9 ps at SS and -47.0 ps at FF) and every hold
endpoint probed at both corners with its clock paths.

Hold cells
~~~~~~~~~~

The gated registers don't arrive late. E6 of the grid read path even
arrives about 7 ps before E5 on nominal clocks. What changed is how much
clock path a launch and its capture share. The read-path gate hangs two
buffers below the root, so E5 (free clock) and E6 (below the gate) share
only ``core_clk``, ``clkbuf_0`` and ``clkbuf_leaf_0``. The 5% early and late
derate then applies to about 300 ps of clock path at SS (190 ps at FF) that
the two don't share, where in the ungated tree both ends share a branch
down to a low level. Medians over each group at FF, in ps:

.. list-table::
   :header-rows: 1

   * - group (release 1.3)
     - nominal skew
     - shared-path credit
     - derate on the rest
     - ungated: credit / derate
   * - E5 to E6
     - -6.9
     - 10.0
     - 25.9
     - 27.0 / 5.2
   * - fill port input to word
     - +3.4
     - 20.8
     - 15.7
     - 26.9 / 4.9
   * - phase delay stages
     - -0.8
     - 25.3
     - 10.5
     - 26.2 / 5.0

Every one of the 1,181 E6 cells sits on such a path, as do 294 of the 373
cells on the fill port's word stage and 434 of the 602 probed phase and
rotator cells (423 hops whose two stage gates hang on different branches).
The 1,836 phase and rotator hops that share a long path took 52. The late
leaves are not the cause: the 39 leaves that stayed late are at one end of
only 116 of the E6 cells, 79 of the 980 fill cells and 65 of the 602 phase
and rotator cells.

The flow can't give E5 and E6 a longer shared path, since they sit in two
gating domains. The fix is in the RTL: the capture register at E5 beside
each bank now takes the read path's gated clock as well (commit below), so
E5 and E6 share the gate and the tree below it. The boundary moves to the
SRAM's read data into E5, where the SRAM's own clock-to-output covers hold.
The gate is open at every edge that loads E5 for a row pair, because its
enable holds while the pair stands at E4 (``valid_tag[1]``), and E6 is the
only reader of E5. The locked bench passed 16 of 16 on the changed RTL.

Port skew
~~~~~~~~~

At release 1.3 the worst port register was ``u_grid_fill.input_data[169]``,
at -6.3 ps from the port registers' mean at release 1.2 and +28.4 ps at 1.3
(sign-off, SS). Release 1.2 placed it at x = 10.6 um on a leaf 7 buffers
deep. Release 1.3 placed it beside grid bank 3, in the free domain, on leaf
171, 10 buffers deep, below ``clkbuf_7_9_0``. That buffer also drives the
SRAM gates of banks 4, 5 and 6 and a moved leaf (40.9 fF in all). The SRAM
hang judges each gate by the delay that it adds to one sampled register,
and each adds only about 7 ps, so three of them together made the leaf 21.4
ps late. Without the three gates on that net the leaf would have arrived at
430.0 ps against its 450.6 ps (leaf mean 426.3 ps). The late-leaf step had
tried only the three nearest branch nets and left it there.

The late-leaf step now tries six nets. On release 1.3's placement that left
8 free leaves late instead of 13, and the fill port's input registers moved
back: port skew 27.5 to 21.7 ps (measured on the routed database with the
route-stage timer, which gives 27.5 ps where sign-off gave 28.4). Other
changes to the tree were tried and dropped:

.. list-table::
   :header-rows: 1

   * - trial on release 1.3's placement
     - hold cells
     - setup SS
     - hold FF
     - skew (route)
     - port skew SS
   * - release 1.3
     - 6,932
     - +9.3
     - +5.5
     - 41.9
     - 27.5
   * - SRAM gates priced against the tree as built, leaves moved for hold
     - 6,984
     - +2.9
     - +7.9
     - 54.1
     - 40.4 (over the 35.45 limit)
   * - leaves moved for hold within the 10 ps window
     - 6,885
     - +10.3
     - +6.2
     - 40.3
     - 26.0
   * - late leaves try six nets (kept)
     - 6,513
     - +18.7
     - +8.5
     - 40.5
     - 21.7

Hold cells move by about 150 in each group from run to run after small
changes to the tree, so a single run cannot tell how much of the 419 fewer
cells in the last row is real. Slack and skew are the firm figures there.

Register skew
~~~~~~~~~~~~~

The late leaves that remain (8 free ones, 16 of the index delay and 6 of the
register port's staging) set the register skew, but they cause few of the
hold cells (above), so we did not implement moving a small domain's gate
within its parent domain.

Layouts of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Each change was laid out with the spares in place (route-stage figures, and
sign-off's slack, clocks and power checks with their own output folders).
Hold cells are counted by the pin that each chain of hold cells drives, as
above.

.. list-table::
   :header-rows: 1

   * - layout
     - hold cells
     - D pins / SRAM write data / scan inputs / other (SRAM address and control included)
     - setup SS (route)
     - hold SS / FF (route)
     - register skew (clock-tree stage)
   * - release 1.3 (1d05c6f)
     - 6,932
     - 3,450 / 1,753 / 1,404 / 325
     - +9.3
     - +15.5 / +5.5
     - 34.3
   * - spare grid (81d3d48)
     - 7,470
     - 3,597 / 1,655 / 1,512 / 706
     - +29.3
     - +14.2 / +8.3
     - 23.9
   * - and late leaves try six nets
     - 7,470
     - the same
     - +29.3
     - +14.2 / +8.3
     - 23.9
   * - and E5 under the read-path gate
     - 5,080
     - 1,343 / 2,059 / 1,238 / 440
     - +22.9
     - +23.8 / +6.7
     - 39.3
   * - and SRAM gates hung in two passes
     - 4,915
     - 1,412 / 1,866 / 1,280 / 357
     - +33.8
     - +15.7 / +9.8
     - 34.7

On the spare grid's placement, six nets changed nothing: the stage reports,
the routed layout's slack and its hold cells came out the same, because no
late leaf found a better net among the three added ones. It stays, for the
gain on release 1.3's placement. The spare grid alone, judged by sign-off's
slack, clocks and power checks (``--only slack,clocks,power``), gave +37.4
ps of setup at SS, +9.3 ps of hold, port skew 21.8 ps at SS and 11.6 ps at
FF (``u_grid_fill.input_data[197]``) and 87.97 mW.

Moving E5 under the gate took every hold cell off E6 (2,170 on the spare
grid's layout, none after) and 2,254 off the D pins in all. The grid banks'
SRAM clocks then moved: four gates hung on one net, each judged alone, and
bank 4's clock ended 15.4 ps behind the registers' mean, so the SRAM write
data took 404 more hold cells. Hanging the gates in a second pass, with all
of them in place, brought the SRAM clocks back to -34.1 to +7.3 ps and took
193 of those cells off again. The last two rows ran their clock-tree, global
and detailed route stages at 4 threads.

The last layout, judged by sign-off's slack, clocks and power checks
(``signoff run signoff/aquifer_dgr.toml --only slack,clocks,power`` with
its own output folder, commit cf35714, the same routed DEF as CI's), beside
the spare grid alone and release 1.3's sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - spare grid (81d3d48)
     - release 1.4 layout (cf35714)
   * - setup at SS, func / shift
     - +13.9 / +121.5 ps
     - +37.4 / +114.1 ps
     - +40.3 / +125.1 ps
   * - hold at SS / TT / FF
     - +27.8 / +16.5 / +9.8 ps
     - +15.5 / +12.9 / +9.3 ps
     - +18.1 / +13.8 / +9.2 ps
   * - port skew of core_clk at SS / TT / FF
     - 28.4 / 15.5 / 10.2 ps
     - 21.8 / 15.2 / 11.6 ps
     - 20.0 / 13.3 / 12.1 ps
   * - clock skew (sign-off figure)
     -
     - 36.2 ps
     - 36.7 ps
   * - power at TT, workload run
     - 86.70 mW
     - 87.97 mW
     - 87.07 mW
   * - hold cells
     - 6,932
     - 7,470
     - 4,915

The worst port register at SS is now ``u_grid_fill.input_data[212]``, 20.0
ps after the port registers' mean, and at TT and FF the spare flop
``spare_11_04_flop0``, which ends a scan chain at the east edge and so
counts as a port register. Port skew is still above release 1.2's 14.2 ps
at SS. At release 1.3 the fill port's input registers were late because
they sat beside the grid banks, under a branch buffer that also carried
three SRAM gates.

Traced on the same layout (commit cf35714) with sign-off's SS parasitics
and only the slow corner loaded, the 256 input registers of the fill port
arrive at 397.0 to 416.9 ps, against a mean of 397.0 ps over all 17,371
``core_clk`` registers. Those at the west edge (leaves 22 to 34, under
``clkbuf_5_0__f`` and ``clkbuf_5_1__f``) arrive at 401 to 404 ps. The 94
that sit above grid banks 2 to 5 (x 85 to 133 um, y 91 to 111 um) are on 14
free leaves under three branch buffers (``clkbuf_6_0__f``, ``6_2__f`` and
``6_3__f``, a BUFx6f, a BUFx4f and a BUFx3 with 7, 7 and 5 leaves) below
``clkbuf_5_6_0``, and arrive at 410.6 to 415.4 ps. Their leaf buffers
receive the clock at 363 to 367 ps (median of all leaves 354.2 ps) with a
slow slew, and then take 47 to 50 ps (median 41.7 ps) for 10 to 18
registers. The late-leaf step had moved 7 of these leaves onto the three
nets, each judged alone (leaf 119: +16.6 ps from the leaf mean, hung on
``clknet_6_0__f``, then +15.7 ps), and no other net of the free domain
within reach was nearer. We tried three fixes:

.. list-table::
   :header-rows: 1

   * - fix
     - where judged
     - port skew at SS
     - other effects
   * - none (release 1.4 layout)
     - sign-off slack, clocks and power
     - 20.0 ps (``input_data[212]``)
     -
   * - the late-leaf step in a second pass, with all moves in place
     - clock-tree stage, 4 threads
     - not routed
     - leaves 111, 112, 118 and 119 stayed on ``clknet_6_0__f`` (no nearer
       net), while 9 other leaves moved
   * - ``clkbuf_6_0__f``, then ``6_3__f``, then ``6_2__f`` to BUFx12f, then
       ``clkbuf_5_6_0`` to BUFx16f
     - what-if on the routed database, wires unchanged
     - 20.0, 18.2, 13.2, 13.7 ps
     - register skew 36.5 to 33.2 ps
   * - in the clock-tree stage, each branch buffer whose leaves arrive more
       than 10 ps late on average made at least BUFx12f (9 buffers, among
       them ``6_0__f`` and ``6_2__f`` but not ``6_3__f``)
     - routed at 4 threads, sign-off slack, clocks and power
     - 21.9 ps (``input_data[194]``); TT 12.5, FF 9.2
     - setup at SS +39.7 ps, hold at FF +8.9 ps, 4,984 hold cells, 87.03 mW

The last trial was not kept. In the clock-tree stage the placement estimate
ranks the branches otherwise than the routed extraction does, so
``6_3__f`` stayed, and the stronger buffers elsewhere moved the registers'
mean 5 ps earlier. The what-if shows that three swaps would bring port skew
to 13.2 ps, below release 1.2's 14.2 ps, but they are a change to the
routed database, whose cells must then be legalized and whose nets rerouted,
and the layout then needs a new sign-off. This was found after the release
1.4 run had started, so it stays open for the next layout. Against the spare grid alone the clock changes saved 0.90
mW (registers 0.62, clock buffers 0.46, hold cells 0.18), most of it from
the 1,024 E5 registers that now idle with the read path. Setup kept its
gain from the new placement (+40.3 against +13.9 ps at 1.3).

The own checks passed on the same layout (``make own-checks``: both scan
flushes, both four-state resets, utilization, SLVT, register fanout 32).
``make clock-tree`` gives core_clk insertion 386.6 to 424.0 ps and skew 37.4
ps at SS (44.9 at release 1.3 and 38.9 at 1.2), and the SRAM clocks -36.4
to +11.2 ps from the flops' mean.

Still open: the phase and rotator stage-to-stage hops whose two stage gates
hang on different branches (434 of the 602 probed cells at 1.3). One trial
on the layout of cf35714 moved each stage gate onto the net of the gate of
the stage before it, where that shifted the registers below it and the
net's other registers by 5 ps at most. It moved 9 of 37 gates, and at the
clock-tree stage it saved 33 hold cells (2,971 against 3,004) and took setup
at SS from +0.7 to -38.0 ps, so it was dropped before routing and not
committed.

Also still open: port skew at SS, 20.0 ps against release 1.2's 14.2 ps
(limit 35.45 ps), whose cause and measured fixes are above. The SRAM write
data took 1,866 hold cells on the release 1.4 layout, against 1,655 on the
spare grid alone, since the grid banks' SRAM clocks moved with the E5
change (Layouts of release 1.4, above).

Release 1.4 (commit 71b0fa0) is the layout of cf35714: the release run
rebuilt the same routed DEF byte for byte, so the figures of that layout
above are release 1.4's (``runs/release.rst``).
