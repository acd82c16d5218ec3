aquifer_dgr integration notes
=============================

aquifer_dgr is delivered as a flat hard macro of 269.082 x 201.96 um. The
chip places 32 of them, each beside its memory-fabric router on the west
side. ``make handoff`` writes the views below to ``build/handoff`` from the
routed database, and ``make handoff-check`` reads each of them back in a
fresh session and fails on any mismatch.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``aquifer_dgr.gds``
     - the routed DEF merged with the cell layouts (SRAMs stay empty boxes)
   * - abstract
     - ``aquifer_dgr.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` pins on the M8 and M9
       straps, and obstructions that leave the keep-out open below M5
   * - netlist
     - ``aquifer_dgr.v``
     - the routed block without fill and taps, the same file that gate
       simulation runs and ``make final-equiv`` proves
   * - timing
     - ``aquifer_dgr_ss.lib``, ``aquifer_dgr_ff.lib``
     - setup, hold and clock-to-output arcs of the functional mode at one
       corner each
   * - parasitics
     - ``aquifer_dgr_ss.spef``, ``aquifer_dgr_ff.spef``
     - extraction of the routed block with the platform's rules
   * - constraints
     - ``aquifer_dgr_func.sdc``, ``aquifer_dgr_shift.sdc``
     - each mode as the timer applies it to the routed block, with every
       port reference resolved to a register clock pin
   * - spare cells (from release 1.4)
     - ``aquifer_dgr_spares.tsv``
     - the free spare cells, one row each: name, cell, lower left corner in
       um, cluster and, for a flop, its clock

Release 1.2
~~~~~~~~~~~

Release 1.2 is release 1.1 with the table read-back (Interface, "Table
read-back"), made as an ECO on the routed database of release 1.1
(``runs/eco.rst``). ``make eco-handoff`` writes its views to
``build/eco/handoff``, under the same names as above, and ``make
eco-handoff-check`` reads them back with the same checks; the views in
``build/handoff`` stay those of release 1.1. A parent that takes release 1.2
takes all nine files from ``build/eco/handoff``.

What changes for the parent, as measured in the release 1.2 run (``runs/release.rst``):

- Function: a read of ``KERNEL_U``, ``KERNEL_V`` (parts 0 to 2) or ``FACET``
  (parts 0 to 7) while no batch runs and no start is queued returns the part
  as stored, and is answered one ``cfg_clk`` edge later than other accesses
  (5 edges after the take, next take at 7). Firmware that relied on such a
  read being refused must change. ``ID`` reads ``0xA9D0_0202`` (revision 2);
  release 1.1 reads ``0xA9D0_0102``, so firmware can tell them apart.
- Ports, pins and outline: unchanged. The abstract is the same file byte for
  byte as release 1.1's.
- Timing views: new files. Over the ports that the read-back compares, the
  figures moved by up to 7.8 ps at SS and 3.8 ps at FF, most at the west
  edge (``vis_data[63]`` setup -74.90 to -82.37 ps and hold 229.66 to 237.46 ps
  at SS; ``vis_ready`` clock-to-output 599.79 to 606.91 ps at SS;
  ``cfg_rdata[0]`` clock-to-output 325.58 to 332.03 ps at SS). A parent
  that closed against the views of release 1.1 with less margin than that
  must time again.
- Constraints: the same budgets; the ``-reference_pin`` of each port delay
  names the register that the timer picks on the ECO layout (for the
  ``cfg_*`` inputs ``u_cfg_port.cfg_rdata[10]$_DFF_P_/CLK`` in place of
  ``u_cfg_port.req_wdata[7]$_DFF_P_/CLK``).
- Netlist, GDS and SPEF: new files; 781 cells added and 97 removed against
  release 1.1, no cell of release 1.1 moved or resized.
- Scan: chain 16 holds 1,017 flops (was 1,014); the three new flops
  ``u_regs.fetch_step[2:0]`` follow ``u_regs.ack_level``. Chain 16 inverts
  as before.

Release 1.3
~~~~~~~~~~~

Release 1.3 is release 1.2 with clock gates where the datapath idles
(runs/power.rst), laid out anew from the RTL rather than as an ECO. ``make
handoff`` writes its views to ``build/handoff`` under the names above, and a
parent that takes release 1.3 takes all nine files from there. What changes
for the parent, as measured in the release 1.3 run (``runs/release.rst``):

- Function, registers (``ID`` still reads ``0xA9D0_0202``), latency,
  throughput, ports, pins and outline: unchanged. The abstract is
  ``lef/aquifer_dgr.lef``, the same file byte for byte as that of releases
  1.1 and 1.2 without its first comment line, and sign-off fails if the
  built one differs.
- Power: 86.7 mW per tile at TT on the workload run, 15% less than release
  1.2 (Power below).
- Timing views: new files, which a parent must time again. Against release
  1.2's views, compared by the first entry of every table, the input setup
  and hold figures at SS moved by -210 to +97 ps (``cfg_req`` needs 210 ps
  less setup, ``fill_data[204]`` 97 ps more hold), the clock-to-output
  figures by -14 to +17 ps and the minimum period of ``cfg_clk`` by -93 ps;
  at FF by at most 96 ps. All stay within the port budgets below, which
  sign-off checks.
- Netlist, GDS and SPEF: new files from the new layout.
- Scan: the same 18 chains and ports, of 1,013 or 1,014 ``core_clk`` flops
  and 84 ``cfg_clk`` flops, but each chain's flops and order follow the new
  placement and its clock leaves (Scan below).

The abstract starts as the router's bloated abstract, which blocks every
layer over the whole block. We then cut the 40 x 40 um keep-out out of the
obstructions on M1 to M4 and on the implant layers, and clip them to the
outline there, so the parent can place the process and thermal monitor in
the corner and reach it on M1 to M4 from the south and west. M5 to M9 stay
blocked over the whole block. Note that the M9 straps, and with them the
``VDD`` and ``VSS`` pins and the M5 to M9 obstructions, overhang the south
and north edges by up to 40 nm.

The timing views are written from the functional constraints without
``set_driving_cell``, since the parent adds its own driver. Each view is
written in a session that holds only its own corner, because with both
corners loaded the fast view took the slow corner's clock-to-output delays.
The setup and hold arcs already contain the block's 5% on-chip derate, while
the clock-to-output arcs do not and take the parent's cell derate like any
other cell. Neither contains clock uncertainty. ``scan_en`` has no arcs,
because the functional mode holds it low, so shift timing is checked on the
netlist with the shift constraints. The SRAM models are the kit's estimates
(typical view only), so every figure whose path passes through an SRAM is an
estimate. In the layout of release 1.1 (release run, commit d172c42) every port is registered ahead of
or behind the SRAMs, so no port arc passes through one, but the minimum
period of ``core_clk`` in each view comes from internal paths and is an
estimate.

The kit has one set of extraction rules, so the SS and FF parasitics are the
same extraction. The two files differ only in the last digit of a few
coupling capacitances, because each corner's session extracts again.

The constraint files source nothing. The port delays that the project's
constraints place against the mean clock arrival at the port registers are
written with the register clock pin that the timer chose as
``-reference_pin``, so the files need only the netlist and the Liberty of the
cells and SRAMs.

Release 1.4
~~~~~~~~~~~

Release 1.4 is release 1.3 with spare cells in the base layers (Spare cells
below) and changes to the clock tree and to the grid read path's clocking
(``runs/clock_tree.rst``), laid out anew from the RTL. ``make handoff``
writes its views to ``build/handoff``, and a parent that takes release 1.4
takes all ten files from there, the spare list among them. What changes for
the parent, as measured on the release 1.4 build (``runs/release.rst``):

- Function, registers (``ID`` still reads ``0xA9D0_0202``), latency,
  throughput, ports, pins and outline: unchanged. The grid read path's E5
  register now takes the read path's gated clock, which changes no value at
  any port. The abstract is ``lef/aquifer_dgr.lef``, byte for byte the
  one that release 1.3 built, and sign-off fails if the built one differs.
- Power: 87.07 mW per tile at TT on the workload run (86.70 at release 1.3),
  the 146 spare flops' clocks and the 1,168 spare cells' leakage included.
- Timing views: new files, which a parent must time again. Against release
  1.3's views, compared by the first entry of every table, the input setup
  and hold figures at SS moved by -121 to +140 ps (``cfg_req`` needs 140 ps
  more setup, ``fill_data[141]`` 121 ps less setup and 116 ps more hold),
  the clock-to-output figures by -12 to +9 ps, the minimum period of
  ``cfg_clk`` by +134 ps (820 ps) and that of ``core_clk`` by -25 ps (675
  ps); at FF by at most 77 ps. The ``cfg_clk`` tree is 43 ps shorter at SS.
  All stay within the port budgets below, which sign-off checks.
- Constraints: the same budgets. The ``-reference_pin`` of the port delays
  names ``u_cfg_port.cfg_rdata[22]$_DFF_P_/CLK`` for ``cfg_clk`` and
  ``u_datapath.rotator.gen_iteration[0].stage.y_out[6]$_DFF_P_/CLK`` for
  ``core_clk``, the registers that the timer picks on the new layout.
- Netlist, GDS and SPEF: new files from the new layout, with the spare
  cells (``spare_`` names) in them.
- Spare list: new view ``aquifer_dgr_spares.tsv``, all 1,168 spares free.
- Scan: the same 18 chains and ports. Chains 0 to 16 hold 1,021 or 1,022
  ``core_clk`` flops each, 139 spare flops among them, and chain 17 holds
  the 84 ``cfg_clk`` flops and 7 spare flops over the register port. Each
  chain's flops and order follow the new placement and its clock leaves,
  and chains 0, 5, 11 and 17 now invert (Scan below).

Release 1.5
~~~~~~~~~~~

Release 1.5 is release 1.4 with ``STATUS[10]``, accumulator saturated, and
``ID`` revision 3 (``doc/interface.rst``, Registers and Accumulator
saturation), made in metal alone on release 1.4's base layers (``doc/plan.rst``,
Release 1.5). ``make saturation-handoff`` writes its views to
``build/saturation/handoff``, and a parent that takes release 1.5 takes all
ten files from there. What changes for the parent, as measured on the
release 1.5 build (``runs/saturation.rst``, ``runs/release.rst``):

- Masks: M1 to M7 and the vias between them (V1 to V6) change. The cells,
  every layer below M1, and M8, M9, V7 and V8 (the power grid) are those of
  release 1.4, and sign-off's frozen check holds the placement, the pins,
  the outline and those layers to release 1.4's routed database. No cell is
  added, removed, moved or resized.
- Registers: ``ID`` reads ``0xA9D0_0302``, and ``STATUS[10]`` is the sticky
  saturation bit (R, W1C). Software that reads revision 2 or 1 must take
  ``STATUS[10]`` as 0. Ports, pins, outline, latency and throughput are
  unchanged, and the abstract is still ``lef/aquifer_dgr.lef``.
- Spares: the change uses 28 of the 1,168 spares (2 flops, 14 gates and 12
  relay cells), and ``aquifer_dgr_spares.tsv`` lists the 1,140 still free.
  The used ones are in ``build/saturation/layout/spares_used.tsv`` with
  every pin's net.
- Netlist, GDS and SPEF: new files, with the spares' new connections.
- Timing views: new files. Against release 1.4's, every port figure at SS
  moved by at most 0.73 ps (``scan_in[12]``) and at FF by at most 0.32 ps.
  The minimum period of ``core_clk`` is unchanged at SS (675 ps) and grows
  by 17.7 ps at FF (412 ps), where the sticky bit's relay is now the
  longest path. The ``-reference_pin`` of the ``core_clk`` port delays
  names ``u_grid_cache.g_bank[3].u_bank.g_entry[1].stored_data[39]$_DFF_P_/CLK``,
  which the timer picks on the changed layout, and ``cfg_clk`` keeps
  ``u_cfg_port.cfg_rdata[22]$_DFF_P_/CLK``.
- Scan: the same chains, orders and ports. The two spare flops that the
  change uses keep their places in chains 14 and 12 and now also drive the
  change's logic, and the scan shift simulation flushes every chain.

Read-back
~~~~~~~~~

``make handoff-check`` runs the parts below one after another and fails if
any of them fails. The results in the table are from the release 1.1 run
(commit d172c42). In the release 1.3 run (commit 1d05c6f) every part passed
again: 511 signal pins equal to the DEF's and the keep-out free of the
block's 1,471,023 routed shapes on M1 to M4; 87,512 instances in the
netlist; the 42 timing figures at each corner within 0.73 ps (``fill_ready``
clock-to-output at SS); 96,969 nets in each SPEF with every loaded driver
annotated; and both constraint files read cleanly, the functional one giving
9.8 ps of setup slack with the SS parasitics. In the release 1.4 run (commit
71b0fa0) every part passed as well: 511 signal pins equal to the DEF's and
the keep-out free of the block's 1,466,560 routed shapes on M1 to M4;
86,898 instances in the netlist, the spare cells among them; the 42 timing
figures at each corner within 0.45 ps (``fill_ready`` clock-to-output at
SS); 95,479 nets in each SPEF with every loaded driver annotated; and both
constraint files read cleanly, the functional one giving 34.3 ps of setup
slack with the SS parasitics. In the release 1.5 run (commit ae77926) every
part passed on release 1.5's views: 511 signal pins equal to the DEF's and
the keep-out free of 1,467,120 routed shapes; 86,898 instances in the
netlist; both timing views within their tolerance; 95,505 nets in each SPEF
(26 more than release 1.4's, the change's new nets) with every loaded driver
annotated; and both constraint files read cleanly, the functional one giving
34.3 ps of setup slack with the SS parasitics.

.. list-table::
   :header-rows: 1

   * - view
     - read back in
     - held to
     - result
   * - abstract
     - OpenROAD, as a library cell beside the kit's LEF
     - the routed DEF and the floorplan
     - 511 signal pins equal to the DEF's in layer and shape (325 west,
       65 east, 121 north); ``VDD`` on 38 M8 and 33 M9 straps, ``VSS`` on 37
       and 34, every strap a pin and every pin shape on a strap; M1 to M4
       blocked over exactly the outline less the keep-out, M5 to M9 over the
       whole outline; the DEF holds no instance and none of its 1,453,862
       routed shapes on M1 to M4 in the keep-out
   * - netlist
     - a text comparison with the DEF
     - the DEF's components and pins, and the final netlist byte for byte
     - 87,524 instances (15 SRAMs), none of them fill or tap, equal to the
       178,779 components of the DEF less its 91,255 fill and tap cells
   * - timing
     - OpenSTA, the view as the only cell under a top with the block's ports
     - the block's own timing on the routed database with its extraction and
       the same constraints, at the same corner
     - 42 figures at each corner within the tolerance (below)
   * - parasitics
     - OpenSTA on the hand-off netlist with the corner's Liberty
     - ``report_parasitic_annotation``
     - 96,896 nets; every driver with a load annotated; 526 drivers without
       a load (unused adder and SRAM outputs) have no parasitics
   * - constraints
     - OpenSTA on the hand-off netlist with the kit's and the SRAM Liberty at
       SS
     - no warning or error on reading, no ``source`` or port-reference procedure, both
       clocks defined
     - both modes read cleanly, 1,012 port delays each with a reference pin;
       the functional mode with the SS parasitics gives 35.8 ps of setup
       slack, as the routed database does

The timing figures are taken for a few ports of each edge and both clocks:
``vis_valid``, ``vis_data[0]``, ``vis_data[63]``, ``fill_valid``,
``fill_last``, ``fill_data[0]`` and ``fill_data[255]`` (setup and hold),
``vis_ready``, ``fill_ready``, ``pred_valid``, ``pred_data[0]`` and
``pred_data[63]`` (clock-to-output, ``core_clk``), and ``cfg_req``,
``cfg_we``, ``cfg_addr[0]``, ``cfg_wdata[0]``, ``cfg_wdata[31]``,
``cfg_ack``, ``cfg_err``, ``cfg_rdata[0]`` and ``cfg_rdata[31]``
(``cfg_clk``). On the routed database the worst path through each port gives
the time at the port and the slack. The view is then timed with the same
constraints and the same port times, and each setup, hold and clock-to-output
figure must agree within 2 ps. A figure is marked as an SRAM estimate when its
path in the block passes through an SRAM. In the release 1.1 run (commit d172c42)
the largest difference was 0.81 ps at SS and 0.46 ps at FF (both ``fill_ready``
clock-to-output), and the setup and hold figures agreed within 0.01 ps. Some of
the figures (ps, arcs at zero input slew):

.. list-table::
   :header-rows: 1

   * - port
     - figure
     - SS block
     - SS view
     - FF block
     - FF view
   * - ``vis_valid``
     - setup / hold
     - -45.22 / 245.59
     - -45.22 / 245.59
     - -35.45 / 140.95
     - -35.45 / 140.95
   * - ``fill_data[0]``
     - setup / hold
     - -73.01 / 178.27
     - -73.01 / 178.27
     - -71.15 / 127.80
     - -71.15 / 127.79
   * - ``pred_data[0]``
     - clock-to-output, late / early
     - 532.23 / 452.71
     - 532.83 / 452.70
     - 288.71 / 250.47
     - 288.85 / 250.31
   * - ``cfg_addr[0]``
     - setup / hold
     - -21.70 / 92.15
     - -21.69 / 92.15
     - -15.16 / 51.26
     - -15.17 / 51.26
   * - ``cfg_rdata[0]``
     - clock-to-output, late / early
     - 325.58 / 278.13
     - 325.75 / 277.87
     - 158.50 / 138.33
     - 158.65 / 138.27

The large hold figures of the west inputs come from the block's clock
insertion delay, which the views carry in their clock tree path arcs. The
same delay makes their setup figures negative: data may reach the pin after
the clock edge at the clock pin, because the registers see that edge about
365 ps later at SS.

The abstract check was seen to fail on the router's own abstract, whose
obstructions cover the keep-out, and the test in ``tests/own`` runs it on a
small case with the keep-out covered, with a wire in the keep-out and with a
pin on the wrong layer. The other parts were each seen to fail once by hand:
the timing check with the SS view put in place of the FF view, the
parasitics check with 50 nets taken out of the SPEF, and the constraints
check on a copy that sources a file and names a port that does not exist.
Not checked: the GDS, which only the sign-off
run reads; the shift mode's timing against the views, since the timing views
cover the functional mode only; and ports other than those listed above.

Boundary
--------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget
   * - west
     - ``vis_*``, ``fill_*``
     - inputs arrive 285 ps after the clock, ready outputs are needed 285 ps
       before the next edge (``core_clk``)
   * - east
     - ``pred_*``
     - outputs are needed 355 ps before the next edge (``core_clk``)
   * - north
     - ``cfg_*``
     - half the ``cfg_clk`` period in and out
   * - north
     - ``core_clk``, ``cfg_clk``, resets, ``scan_*``
     - scan ports at half a period of their chain's clock

The budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. A parent that times the block with its
Liberty views gets this automatically, because the views carry the clock
insertion delay in their arcs. A parent that balances its own tree to the
block must allow for the insertion and skew below.

.. list-table::
   :header-rows: 1

   * - clock (release 1.4 run, commit 71b0fa0)
     - SS
     - FF
   * - ``core_clk`` insertion at the registers (``make clock-tree``)
     - 386.6 to 424.0 ps, skew 37.4 ps
     - not reported by this run
   * - ``core_clk`` port registers, mean and largest distance from it
       (sign-off clocks check)
     - 397.1 ps, 20.0 ps
     - 218.4 ps, 12.1 ps
   * - ``cfg_clk`` insertion at the registers (``make clock-tree``)
     - 160.7 to 167.6 ps, skew 6.9 ps
     - port registers' mean 85.7 ps

Release 1.3 (commit 1d05c6f) gave 378.7 to 423.7 ps (skew 44.9 ps) for
``core_clk`` at SS, with its port registers within 28.4 ps of their mean of
387.9 ps, and 193.5 to 198.9 ps for ``cfg_clk``. At release 1.4 the worst
port register at SS is ``u_grid_fill.input_data[212]``; at FF it is the
spare flop ``spare_11_04_flop0``, which ends a chain at the east edge and
so counts as a port register (``runs/clock_tree.rst``).

In release 1.1 (commit d172c42) ``core_clk`` reached the registers at 352.9
to 388.1 ps at SS (skew 35.1 ps) and its port registers lay within 14.4 ps of
their mean of 364.9 ps. The clock gates of release 1.3 add their delay to the
gated branches, which the tree builder balances against the rest, so the
insertion rose by about 25 ps.

The south edge has no pins. The 40 x 40 um keep-out at the southwest corner
holds no cells, pins, or routing of the block below M5, and the abstract
leaves it open on M1 to M4, so the parent places the process and thermal
monitor there and reaches it on M1 to M4 from the south and west. The block's
M5 to M9 pass over it.

Power
-----

Supplies are ``VDD`` and ``VSS`` on the M8 (horizontal) and M9 (vertical)
straps, which are the block's power pins. The figures below are from the
release 1.4 run (commit 71b0fa0), at TT with the activity of the sustained
workload run. The SRAM figures rest on the kit's abstract models (typical
view only) and the block requirements' per-macro power, so every total that
includes them is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - one tile
     - 32 tiles
   * - total power at TT, workload (estimate)
     - 87.07 mW
     - 2.79 W
   * - of it leakage at TT
     - 2.07 mW
     - 66 mW
   * - leakage of the cells at SS (``make leakage`` on the same layout)
     - 0.88 mW
     - 28 mW
   * - static IR drop, ``VDD``
     - 2.20% (15.4 mV) at one BUFx24 clock buffer, 0.80% elsewhere
     -
   * - static IR drop, ``VSS``
     - 0.80% (5.6 mV)
     -

Release 1.3 drew 86.7 mW with 0.89% of drop on ``VDD``. The worst ``VDD``
point of release 1.4 is the tree buffer ``clkbuf_leaf_8_core_clk``
(BUFx24), at the west end of a row beside the batch buffer's SRAM at (48.4,
167.7) um; every instance more than 6 um from it drops 0.80% at most.
Release 1.2 drew 102.6 mW (3.28 W for 32 tiles). Power now depends more on
what the block does: with the datapath's clocks gated, the tile draws about
31 mW of its own (with the SRAM figures) while no pass runs and about
102 mW while the batches run (runs/power.rst), so a parent that budgets
power by phase can use the two.

The IR drop is the block's own, fed at its M9 pins, and the parent's drop
to those pins adds to it. The block requirements allow 3% per rail in all.

Resets
------

Both resets are active low and asynchronous at the pin, and each is
synchronized inside. ``core_rst_n`` must be low for at least 4 ``core_clk``
cycles and ``cfg_rst_n`` for at least 6 ``cfg_clk`` cycles, with both clocks
running. At power-up both are asserted together, and either may be released
first. A reset of one domain alone is defined in the plan (Resets). The ports
show it as follows:

.. list-table::
   :header-rows: 1

   * - event
     - at the ports
   * - ``core_rst_n`` low
     - ``vis_ready``, ``fill_ready`` and ``pred_valid`` fall at the third or
       fourth edge after the pin falls and stay low until the third or fourth
       edge after it rises. A partial batch or tile is dropped, so the
       sources restart at a batch and a tile boundary. Register accesses seen in this time are refused.
   * - ``cfg_rst_n`` low
     - ``cfg_ack`` is low. An access in flight may have been performed and
       is acknowledged only if its answer arrives before the reset. Requests
       that the core sees until the third or fourth ``core_clk`` edge after
       the pin rises are refused.

Spare cells
-----------

From release 1.4 the block carries 1,168 spare cells in 73 clusters (design
plan, Spare cells), so that a late change to one tile can be made in metal
while the chip's base layers stay frozen. A cluster holds two scan flops, a
clock gate, ten gates and two tie cells. Every row site lies within 25 um of
a spare of each kind. The gates and the clock gate are tied off, while the
flops are clocked from the free clock and sit in the scan chains, so every
spare flop is tested by scan like any other.

``aquifer_dgr_spares.tsv`` lists the spares that are free. A change is
written as rows of instance, pin and net, with its gates mapped to spares of
that list within 40 um of the pins that they connect, and the change stage
(``flow/eco_metal.tcl``) makes it on the routed database. It rewires and
reroutes only the nets that the change touches, never places, moves or
resizes a cell, and stops where the change needs a spare farther away, since
that change is a base change. It writes the list of the spares that it used
and a new free list, which becomes the view of that change's release. The
parent needs nothing new for this, because pins, outline and abstract stay
as they are, and only the netlist, GDS, SPEF and timing views of the tile are
replaced. A change that uses spare flops keeps the chains' order and lengths, although
the scan patterns of the tile must be generated again for the changed logic.

Scan
----

There are 18 chains. Chains 0 to 16 hold the 17,232 ``core_clk`` flops and
139 spare flops, 1,021 or 1,022 each, and chain 17 holds the 84 ``cfg_clk``
flops and the 7 spare flops over the register port. No chain mixes the
clocks, so there are no lockup latches. Inside each chain the flops follow
their clock leaves, so that a hop joins flops whose clocks arrive together.
Chains 0, 5, 11 and 17 invert from ``scan_in`` to ``scan_out``, because the
scan flop has only an inverted output; the others do not. In shift mode
``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en`` also enables
every clock gate, and it must be 0 in functional mode. The scan flush of
every chain passes on the placed and final netlists (release 1.4 run,
commit 71b0fa0).

Function at the ports
---------------------

A visibility's prediction leaves on ``pred_data`` at a fixed latency of 44
cycles after the batch buffer read of its last-facet pass (output at E0 +
45). The block takes one visibility per facet every 4 cycles for batches of
256 visibilities or more, measured at 4.0 cycles by the sustained workload
run on batches of 512 (release 1.3 run, commit 1d05c6f). A shorter batch can
run slower, because each of its passes waits for its tile (design plan,
Fill rate).

The block does not check the following rules, which the host and the
memory fabric must keep (interface document, Ports, Table words and Where
requests meet):

- Each batch brings exactly ``L`` records on the visibility port and exactly
  ``F`` tiles of 512 beats on the fill port, in pass order.
- A register request holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` with
  ``cfg_req`` until ``cfg_ack`` is sampled high.
- All parts of a table entry are written before its last part, and the
  parts of two entries are not interleaved, since the staging register is
  shared.
- ``pred_valid`` has no ready, so the receiver takes every output in the
  cycle it is offered.
- After a core reset the sources restart at a batch and a tile boundary.
- The host drops a register request when ``cfg_rst_n`` falls. One held
  through the reset is taken again, and is performed twice if the core had
  performed it.
