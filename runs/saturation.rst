Release 1.5: accumulator saturation in metal
============================================

Release 1.5 adds ``STATUS[10]`` (accumulator saturated) and ``ID`` revision 3
on the base layers of release 1.4, with the spare cells and the metal-only
stage (doc/plan.rst, Release 1.5). This record gives the base that the change
starts from, the change as bound and routed, how its timing was closed, the
bench, and the checks that cover the review rows M1 to M5.

Base of release 1.4
-------------------

No checksum of release 1.4's routed database was recorded at its release, so
we took the reference before any change, from the release build of 1.4 (a
clean clone of 71b0fa0 built with ``LAYOUT_THREADS=8``, the build of
runs/release.rst, Release 1.4), which was still on the machine:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``8_route.def``
     - ``e22c3424120c439c4a2023903d3a6bcccd8ce3a7a224f5f9d8ad8df1a07827da``
   * - ``aquifer_dgr.gds``, with the dates of BGNLIB and BGNSTR set to zero
     - ``44b5204e01a3be00a868a3d731ada6b278ad0cce39caa9d32d408209a03bce44``

The DEF's hash is also that of a clean rebuild of the same code on another
machine with ``LAYOUT_THREADS=8``, and the working build of cf35714 gave both
figures. The raw GDS files differ only in their dates (883bf2eb... and
4179ab29...). The references are in ``eco/base_1_4.sha256``, and ``make
base-check`` (``scripts/check_base.py``) holds the rebuilt base to them in CI
and in ``make signoff``. It fails on a changed byte and passes on changed
dates (``tests/own/test_check_base.py``).

The change
----------

``eco/saturation.tsv`` lists 15 gates and 2 flops by spare kind, on nets of
release 1.4's final netlist that were found by simulating that netlist
against the RTL's functions. ``scripts/eco_bind.py`` bound them (reach 40 um,
``build/saturation/layout/reports/8_route_binding.txt``):

.. list-table::
   :header-rows: 1

   * - gate
     - kind
     - spare
     - farthest pin (um)
   * - ``overflow_i``, ``overflow_q``
     - NAND2
     - ``spare_11_06_nand0``, ``spare_11_07_nand1``
     - 11.6, 18.0
   * - ``valid``
     - INV
     - ``spare_10_07_inv0``
     - 21.4
   * - ``event``
     - OA21
     - ``spare_11_07_or_and0``
     - 21.4
   * - ``saturated_e43``
     - flop, ``core_clk``
     - ``spare_11_07_flop0``
     - 1.9
   * - ``held``, ``kept``, ``next``
     - AO21, INV, OA21
     - ``spare_02_06_and_or0``, ``spare_02_06_inv0``, ``spare_02_07_or_and0``
     - 24.2, 23.5, 24.4
   * - ``saturated``
     - flop, ``core_clk``
     - ``spare_02_06_flop0``
     - 24.4
   * - ``status_read_n``, ``status_bit``, ``rdata_10``
     - NAND2, NOR2, AO21
     - ``spare_02_07_nand1``, ``spare_02_06_nor0``, ``spare_03_06_and_or0``
     - 22.4, 22.8, 22.8
   * - ``address_1``, ``id_address``, ``rdata_8``
     - INV, NOR2, AO21
     - ``spare_02_07_inv1``, ``spare_02_07_nor1``, ``spare_02_07_and_or0``
     - 7.6, 6.3, 11.9

The event flop's output reaches the register file over 10 hops
(``spare_10_06_buf0``, then the inverters of clusters 09_06, 08_06, 07_06,
07_05, 06_05, 05_05, 04_06, 03_06 and 02_06), and ``req_wdata[10]`` over 3
(``spare_04_07_buf0``, ``spare_04_06_inv0``, ``spare_03_06_inv0``). In all,
28 spares are used (12 of them relays) and 1,140 stay free.

Stage
-----

The stage (``flow/eco_metal.tcl``) routed 58 nets again in 17 s, with no
router or filled DRC violation and no antenna violation. It reports the slack
through every changed net before and after (``8_route_change_slack.txt``):

.. list-table::
   :header-rows: 1

   * - net (ps, SS setup / SS hold / FF hold)
     - before
     - after
   * - block's worst
     - +33.8 / +15.7 / +9.8
     - +33.8 / +15.7 / +9.8
   * - Q positive overflow, complement (``_070213_``)
     - +89.5 / +135.5 / +64.8
     - +34.6 / +142.3 / +68.2
   * - I positive overflow, complement (``_069574_``)
     - +110.9 / +138.0 / +66.0
     - +44.7 / +140.4 / +67.3
   * - event flop's D (``eco_sat_event``)
     - new
     - +34.6 / +139.4 / +58.4
   * - relayed event at the sticky bit (``eco_sat_relay_next_a1_9``)
     - new
     - +106.4 / +369.2 / +160.9
   * - sticky bit's D (``eco_sat_d``)
     - new
     - +173.0 / +81.1 / +40.4
   * - answer bit 10's D (``eco_sat_rdata_10``)
     - new
     - +87.2 / +126.4 / +54.2
   * - answer bit 8's D (``eco_sat_rdata_8``)
     - new
     - +174.3 / +127.4 / +58.9

The first bindings missed setup at SS. With three gates from the overflow
nets to a flop placed by the valid marker, 30 um from the add, the event
path was -60.7 ps. With two gates (NAND2 and OA21, the early valid marker
taking the inverter) it was -16.0 ps, and +34.6 ps once the binding took the
least total wire instead of the least farthest pin, which put the OA21 and
the flop in the cluster beside the add. The relay to the register file then
failed at -10.8 ps with nine buffers and three gates behind them, and at
-78.6 ps with buffers and two gates. A relay of single inverters (an odd
count, so that the sticky bit's OA21 takes the event itself) reaches +106.4
ps. No hold fix was needed: every changed net keeps at least +40.4 ps at FF.

Layers
------

The change's wires are guided by the global route on M2 to M4
(``ECO_ROUTING_LAYERS``). Holding the detailed router to fewer layers than
the base's wires use does not work: with its top layer at M4 it stopped,
because 83 port pins on M5 had no access point (DRT-0073), and with M2 to M5
it took up the
wires of the nets on M6 and M7 and routed the block again, leaving 14,529
violations after 28 minutes. With the whole range, M2 to M7, it routes the
change in seconds and takes a few of its vias and wires up where M2 to M4 are
full. Frozen checks of the changed layout with the lower layers added to the
list found new vias and wires on every layer from M1 to M7, all on nets that
the change routed again:

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8, M9, V7, V8
   * - changes
     - 55
     - 58
     - 55
     - 46
     - 23
     - 15
     - 10
     - none

So the change's masks are M1 to M7 and V1 to V6, and the configuration
freezes M8, M9, V7 and V8.

Clock of a spare flop
---------------------

The binding takes a flop only from the spares of the clock that the change
names, and the stage traces each used spare flop's clock pin to its port.
With the sticky bit moved by hand to ``spare_02_06_flop1``, a ``cfg_clk``
flop over the register port, the stage stopped before any rewiring::

   Error: eco_metal.tcl, 134 change names core_clk for the spare flop spare_02_06_flop1, which is clocked from 'cfg_clk'

Spares
------

``make saturation-check`` passed on the changed layout: 1,168 spares placed
as listed, 1,140 free and tied, 28 used as the change gives. Without the used
list (``make saturation-check-unlisted``) the same check failed with 74
faults, one for each pin that the change took off its tie, as it must.

Bench
-----

``eco/tb.patch`` edits exactly these checks of the locked bench and adds
everything else:

.. list-table::
   :header-rows: 1

   * - place
     - before
     - after
   * - ``aq_tb_model.sv:4``
     - ``ID_VALUE = 32'hA9D0_0202``
     - ``32'hA9D0_0302``
   * - ``aquifer_dgr_tb.sv:798``
     - comment, revision 2
     - revision 3
   * - ``aquifer_dgr_tb.sv:802`` and ``803``
     - STATUS mask ``~32'h0000_0303``, bits 0, 1, 8, 9
     - ``~32'h0000_0703``, bits 0, 1, 8, 9, 10
   * - ``aquifer_dgr_tb.sv:965``
     - expected STATUS: running bits and the two marker errors
     - the same and bit 10 from the model's saturations
   * - ``aquifer_dgr_tb.sv:2524``
     - message, revision 2
     - message, revision 3

The reference model gives every saturating add of a batch
(``model/aquifer_model.py``), and ``model/make_saturation_vectors.py`` writes
seven batches to ``tests/cases/saturation`` (one saturating only on each of
I+, I-, Q+ and Q-, one with large terms on a first facet only, a near miss
2^-11 inside full scale, and a sweep of 31 facets). The new cases sit in
existing runs:

.. list-table::
   :header-rows: 1

   * - run
     - case
   * - ``fullscale``
     - the 16-facet batch sets the bit and the one-facet batches don't; each
       one-axis batch sets it, the near miss and the first-facet batch
       don't; writes of 0 and of ``0xFFFF_FBFF`` leave it set; a clear in
       idle reads 0, and again 200 cycles later with the add's operands
       still overflowing
   * - ``core_reset``
     - a saturating batch, then a 4-cycle core reset: the bit reads 0, and
       again 100 cycles later
   * - ``markers``
     - 20 probes place the add's set at planned edges -2 to 7 from the take
       of a read or a clear: reads see the bit from a set 1 edge after the
       take, and clears keep it from a set 2 edges after, which includes a
       set and a clear in one cycle; then a clear in idle
   * - ``tables``
     - ``ID`` reads ``0xA9D0_0302`` exactly

On the patched RTL the bench passed 16 of 16 (``make saturation-bench``), and
mutants and coverage passed: 30 of 30 and 18 of 20, the same two survivors as
release 1.4 (``aq_delay_line.sv:24`` and ``aq_regs.sv:185``), with no mutant
drawn in the new logic; lines 100% and branches 99.57%. The locked bench
fails 6 of 12 runs on the patched RTL (ID), and the patched bench fails 8 of
12 on release 1.4's RTL (ID and ``STATUS[10]``). Six mutants of the new logic
made by hand (clear wins, no ``valid_e42``, Q or I dropped, never cleared, no
reset) each fail at least one run.

The bench cannot see the edge at which the core takes an access. It measures
that edge with reads and takes writes at the same edge, as the interface
states (Register port), and the probes rest on the bench's own clock phases.

Proofs
------

Before the release run, on the stage's layout: sign-off's equiv check proved
the final netlist equal to the patched synthesis (6 of 6, 104 s, ``make
saturation-equiv``), and its rtl check matched it to the patched RTL, with 7
of 54,039 compare points on random cycles (lane products, as at release 1.4).
The structure and crossings checks passed. The release run gave the same
(runs/release.rst, Release 1.5). The own proof of that final netlist against
the patched RTL ended INCONCLUSIVE with the stages of either synthesis as
hints, so it is not used (tools/README.rst).

The two surviving control mutants are those of release 1.4, and their proofs
(``make mutant-proof``) run on release 1.4's RTL. The register-port proof was
not run on the patched ``aq_regs``, which adds the sticky bit beside the
table address registers that the survivor touches.

CI time
-------

CI's aim is 30 minutes, and the CI run of 093ae08 took 32 min 34 s (the
landing before this release took 30 min 8 s). Release 1.5 takes the trial's
stage and spare check out of CI (about 30 s) and adds these items, timed
here one by one with the base layout already built:

.. list-table::
   :header-rows: 1

   * - item
     - time
   * - ``make base-check``
     - 10 s
   * - binding and stage (``saturation-route``)
     - about 50 s
   * - spare check, and its failure without the used list
     - 12 s and 11 s
   * - patched bench (``saturation-bench``, 16 runs)
     - 199 s on 8 cores (141 s for the placeholder bench on 4)
   * - patched synthesis and sign-off's equiv check (``saturation-equiv``)
     - 151 s on 8 cores

So CI grows by about 7 minutes, to roughly 37 to 40 minutes, above its aim.
The patched bench and the patched synthesis take most of it. CI's run of
3f5a32d, the first with release 1.5, took 37 min 56 s.
