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
estimate. In the layout of commit 47fba09 every port is registered ahead of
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

Read-back
~~~~~~~~~

``make handoff-check`` runs the parts below one after another and fails if
any of them fails. The results are from the layout of commit 47fba09.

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
       whole outline; the DEF holds no instance and none of its 1,497,418
       routed shapes on M1 to M4 in the keep-out
   * - netlist
     - a text comparison with the DEF
     - the DEF's components and pins, and the final netlist byte for byte
     - 91,249 instances (15 SRAMs), none of them fill or tap, equal to the
       179,779 components of the DEF less its 88,530 fill and tap cells
   * - timing
     - OpenSTA, the view as the only cell under a top with the block's ports
     - the block's own timing on the routed database with its extraction and
       the same constraints, at the same corner
     - 42 figures at each corner within the tolerance (below)
   * - parasitics
     - OpenSTA on the hand-off netlist with the corner's Liberty
     - ``report_parasitic_annotation``
     - 100,509 nets; every driver with a load annotated; 510 drivers without
       a load (unused adder and SRAM outputs) have no parasitics
   * - constraints
     - OpenSTA on the hand-off netlist with the kit's and the SRAM Liberty at
       SS
     - no warning or error on reading, no ``source`` or helper procedure, both
       clocks defined
     - both modes read cleanly, 1,012 port delays each with a reference pin;
       the functional mode with the SS parasitics gives 18.3 ps of setup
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
path in the block passes through an SRAM. In the layout of commit 47fba09
the largest difference was 0.80 ps at SS (``fill_ready`` clock-to-output) and
0.29 ps at FF, and the setup and hold figures agreed within 0.01 ps. Some of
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
     - -1.11 / 191.78
     - -1.12 / 191.78
     - -23.81 / 120.20
     - -23.81 / 120.20
   * - ``fill_data[0]``
     - setup / hold
     - -103.35 / 198.89
     - -103.35 / 198.89
     - -78.35 / 128.30
     - -78.35 / 128.30
   * - ``pred_data[0]``
     - clock-to-output, late / early
     - 504.56 / 426.45
     - 505.33 / 426.06
     - 269.87 / 232.95
     - 270.14 / 232.92
   * - ``cfg_addr[0]``
     - setup / hold
     - 23.34 / 53.64
     - 23.33 / 53.64
     - 3.19 / 35.05
     - 3.19 / 35.05
   * - ``cfg_rdata[0]``
     - clock-to-output, late / early
     - 297.92 / 256.42
     - 298.12 / 256.14
     - 146.50 / 127.59
     - 146.61 / 127.53

The large hold figures of the west inputs come from the block's clock
insertion delay, which the views carry in their clock tree path arcs.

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
     - 285 ps input and output delay against ``core_clk``
   * - east
     - ``pred_*``
     - 355 ps output delay against ``core_clk``
   * - north
     - ``cfg_*``
     - half the ``cfg_clk`` period in and out
   * - north
     - ``core_clk``, ``cfg_clk``, resets, ``scan_*``
     - scan ports at half a period of their chain's clock

The port delays count from the mean clock arrival at the port registers, so
the parent's tree must deliver ``core_clk`` at the pin with the block's own
insertion delay in mind (322 to 357 ps at SS in the routed block). The south
edge has no pins. The 40 x 40 um keep-out at the southwest corner holds no
cells, pins or routing below M5, so the parent can route over it from M5 up.

Supplies are ``VDD`` and ``VSS`` on the M8 (horizontal) and M9 (vertical)
straps, which are the block's power pins. The block's own static IR drop,
fed on its M9 pins, was 0.81% on VDD and 1.34% on VSS in the sign-off run of
commit 34b567d (ideal supplies on every pin), and the parent's
drop adds to it.

Resets and test
---------------

Both resets are asynchronous at the pin and synchronized inside, and their
minimum lengths and the behaviour of each alone are given in the plan
(Resets). At power-up both must be asserted with both clocks running. Scan
uses 18 chains with ``scan_en`` as the shift enable and no lockup latches,
since no chain mixes the two clocks. Chain 17 is the ``cfg_clk`` chain. The
shift mode runs both clocks at 100 MHz.
