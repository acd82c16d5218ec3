ECO of release 1.2: table read-back
===================================

Release 1.2 adds the read-back of the kernel and facet tables over the
register port (Interface, "Table read-back"). The change came after release
1.1 was signed off, so it is made as a functional ECO on the routed database
of release 1.1, as the block requirements' Verification and sign-off
paragraph describes. Release 1.1, its RTL and its scripts stay as they are,
and ``make`` still builds and signs them off first.

How it is built
---------------

``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy of ``rtl/``,
``tb/`` and ``constraints/`` in ``build/eco/src`` (``make eco-src``). The
project's synthesis script then synthesizes the patched RTL, followed by the
same merge of repeated register inputs as for release 1.1 (``make
eco-synth``); that netlist is ``files.synth`` of the ECO configuration. Then:

#. ``scripts/eco_cones.py`` compares the synthesized netlists of release 1.1
   and of the patched RTL endpoint by endpoint. Registers, SRAM and clock-gate
   pins and ports are the cut points, matched by name; each endpoint (a
   register's data input, an SRAM or clock-gate input, an output port) gets a
   signature of its cone from a simulation of 8,192 random words at every cut
   point. Endpoints whose signature differs, and those of registers that only
   the new netlist has, are the changed ones, and the gates of their cones in
   the new netlist are the patch (``build/eco/layout/eco_plan.json``).
   Equal signatures are not taken as proof: the sign-off equiv check of the
   ECO netlist against the patched netlist, and ``make eco-final-equiv``
   against the patched RTL, are the proofs.
#. ``flow/eco_route.tcl`` reads the routed database of release 1.1 and runs
   ``flow/eco_edit.tcl``: it adds the patch's gates and new flops (as scan
   flops, on the clock and scan-enable nets of ``u_regs.ack_level`` and
   spliced into its chain right after it), moves each changed endpoint to its
   new cone, and removes the gates of release 1.1 whose outputs lost their
   last load, repeatedly, until none is left. The new cells start at the
   mean place of their placed neighbours.
#. Fill comes out, and the new cells are legalized with every cell of
   release 1.1 locked.
#. Repair (slew, setup, hold) runs with every cell of release 1.1 and every
   net that touches no new cell marked dont_touch, and with those cells
   locked; cell moves and the steps that change the clock tree are left out.
   The repair cells are then legalized as in step 3. A gate stops the stage
   if any cell of release 1.1 changed its master, was removed by repair, or
   stands elsewhere than in release 1.1 after routing.
#. The nets of the new and repair cells and those that lost an endpoint get
   their wires destroyed and are routed again, globally in incremental mode
   and then by the detailed router. Fill goes back in (where no new cell
   stands, the filler placement gives the same cells again), and the stage
   ends with the route stage's gates: supplies, unrouted nets, router
   violations, unconstrained endpoints and negative slack on the extracted
   wires at SS and FF.
#. GDS, pictures and the hand-off views come from the ECO database by the
   layout rules with the ECO's folders (``make eco-handoff``), and the own
   checks and the read-back of the views run on it (``make eco-own-checks``,
   ``make eco-handoff-check``).

``signoff/aquifer_dgr_eco.toml`` includes the same locked limits, and its
``[frozen]`` table holds ports, pins, pin order, outline, placement and clock
tree against the routed DEF of release 1.1 that the same ``make`` call
builds. The removed gates and the three added flops are listed under
``except`` by name.

The patch
---------

From the runs of this stage at commits 37f9dec to c316980; the release
run (``runs/release.rst``) gave the same routed DEF byte for byte, since the
stage is deterministic at 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - patched RTL
   * - synthesized cells (synthesis report)
     - 76,907
     - 77,625
   * - registers
     - 17,309
     - 17,312
   * - synthesized area (um2, with SRAMs)
     - 29,760
     - 29,867
   * - endpoints compared
     - 19,460
     - 19,463

78 endpoints changed; none of release 1.1 was left without a partner:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
   * - ``u_regs.ack_rdata[31:0]``, data input
     - 32
   * - ``u_regs.ack_level``, ``u_regs.ack_err``
     - 2
   * - ``u_regs.fetch_step[2:0]`` (new flops)
     - 3
   * - ``u_regs.ktab_address[7:0]``, ``u_regs.ftab_address[5:0]``
     - 14
   * - ``u_datapath.kernel_tables.address_u[7:0]``, ``address_v[7:0]``
     - 16
   * - ``u_datapath.kernel_tables.enable_u``, ``enable_v``
     - 2
   * - kernel capture clock gate, enable
     - 1
   * - facet table SRAM: ``ce_in``, ``addr_in[5:0]``, clock gate enable
     - 8

The patch has 530 gates (310 RVT, 154 LVT, 66 SLVT) and 3 flops, and reads
549 nets of release 1.1 at its cut points. The edit moved the 78 endpoints
and removed 97 gates of the old cones. Legalization moved 200 of the new
cells by up to 30.4 um from their first places, over at most 12 rows.

The new flops joined scan chain 16 after ``u_regs.ack_level``, which now has
1,017 flops (was 1,014); ``make eco-own-checks`` flushes all 18 chains.

Repair and route
----------------

With placement-estimated wires the patch started at -638.4 ps of setup slack
at SS. The worst paths run from ``u_cfg_port.req_addr`` (``cfg_clk``) through
the part select of the 256-bit facet word and the 96-bit kernel words to
``u_regs.ack_rdata`` (``core_clk``), under the 709 ps maximum delay of the
register-port crossing, with weak gates driving wires of up to 26 fF. Repair
kept 528 of the 530 gates, resized the new cells and added 250 cells (213
rebuffers, 32 slew buffers, 5 hold buffers). The estimate after repair read
-32.4 ps at SS, for paths of release 1.1 whose wires the estimate takes
longer than the routed ones; the extracted figures below are the ones that
count.

1,331 nets were routed again (the stage's own count of nets whose wires it
destroyed; sign-off counts 1,566 rerouted, with the neighbours that the
router moved). Router and filled-layout DRC: 0. The whole stage took 33 s.

Slack and hold, before and after
--------------------------------

In ps. "Flow" is the route stage's report on the extracted wires (release
1.1: ``build/layout/reports/8_route.rpt``; ECO:
``build/eco/layout/reports/8_route.rpt``); "sign-off" is the slack check of
the release run of each (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 flow
     - ECO flow
     - 1.1 sign-off
     - ECO sign-off
   * - setup, func, SS
     - +32.7
     - +32.4
     - +39.0
     - +37.9
   * - setup, func, FF
     - +195.7
     - +192.8
     - +192.3
     - +188.8
   * - setup, shift, SS
     -
     -
     - +172.3
     - +66.9
   * - hold, SS
     - +16.1
     - +16.1
     - +17.6
     - +17.6
   * - hold, FF
     - +9.6
     - +9.6
     - +9.6
     - +9.6

In both modes the worst setup path at SS is now the new one from
``u_cfg_port.req_addr[1]`` to ``u_regs.ack_rdata[12]``, under the 709 ps
bound of the register-port crossing; in release 1.1 it was ``req_addr[4]`` to
``u_regs.start_facets_m1[5]`` under the same bound. In the functional mode
that costs 1.1 ps; in the shift mode, whose worst path in release 1.1 had
more room, the slack falls from +172.3 to +66.9 ps.

Frozen figures
--------------

The goals were written into ``signoff/aquifer_dgr_eco.toml`` from the size
of the patch (533 cells, 97 dead gates, about 1,200 nets on the patch's
cells) before the first sign-off run of this configuration, but after the
stage's first runs on this machine had printed its own counts (796 cells
added, 97 removed, 1,346 nets routed again), so they were not set blind.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``cells_added``
     - at most 1,066
     - 781
   * - ``cells_removed``
     - at most 97
     - 97
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 2,400
     - 1,566

What failed on the way
----------------------

- A first cone comparison with 256 random words missed ``u_regs.ack_rdata``:
  its table term sits behind address decodes that 256 words never hit. With
  8,192 words it found the 78 endpoints, the same list that reading the RTL
  patch gives.
- The first run of the stage stopped after repair: repair had taken out two
  of the patch's gates, and the script still held their handles. The stage
  now counts the ECO's cells again by name after repair.
- With dont_touch alone, the placement of the repair buffers shifted five
  cells of release 1.1 by one site (0.054 um), and ``signoff run
  signoff/aquifer_dgr_eco.toml --only frozen`` failed placement with those 5
  changes (``cells_moved`` 5 against the goal of 0). The stage now locks the
  cells of release 1.1 during repair too, and stops if any of them moved.
- The first release run (``make signoff SIGNOFF_FLAGS=--record`` on a clean
  clone of b1a53d0) passed release 1.1 and then failed the ECO's parasitics
  check: 9 of 97,183 loaded nets had no or partial parasitics, all of them
  nets of the three new flops (their output, data and scan nets and their
  clock leaf). The edit had named the flops ``u_regs.fetch_step[0]$_DFF_P_``
  with bare brackets, where the database of release 1.1 names its registers
  with escaped ones (``u_regs.ack_rdata\[25\]$_DFFE_PP_``); the extracted
  SPEF then named the flops apart from the netlist. Every other check that
  had finished by then passed (22 of 23; mutants, gate simulation, power,
  IR drop and DRC were still running and were stopped). Commit
  c316980 escapes the names, and the parasitics check then passed 3 of 3
  (``--only frozen,parasitics``, frozen 7 of 7), with the same layout
  figures as before.
- ``make eco-own-checks`` first stopped because the utilization check also
  wants the placed DEF, which the ECO has none of; it now reads release 1.1's.

Tests on the patch
------------------

- Bench (``make eco-bench``, patched bench on the patched RTL): 16 of 16
  items, the ``tables`` run writing all 2,048 table parts and reading every
  one back (4,678 register accesses and 48 core resets in 174,813 core
  cycles). Run against the RTL of release 1.1 before the patch was
  brought in, the patched bench failed its ``tables`` run alone, as it must
  (it expects ``ID`` revision 2 and read-back), and each of 13 faults put
  into the patched RTL by hand failed it.
- Mutants and coverage on the patched RTL (``make eco-mutants``): 30 of 30
  and 18 of 20 (control) caught; lines 100%, branches 99.56% (228 of 229).
  Two control mutants survive. One changes the reset assignment at
  ``aq_delay_line.sv:22`` in the marker delay line (reported as
  "``stage[index] <= '0`` stuck at 0"), the line of the survivor of release
  1.1 that no reset of legal length shows (``runs/bench_resets.rst``,
  Surviving mutants); it was not examined further. The other inverts the condition under which
  ``u_regs`` loads ``ktab_address`` and ``ftab_address``: the mutant then
  loads them in every cycle without a table access and keeps them during
  one. The tables take those addresses only in the cycles of their write and
  read strobes (``aq_kernel_tables.sv``, ``aq_scheduler.sv``, by reading), so
  the mutant is equal to the design if its registers hold the design's
  values in those cycles. ``make mutant-proof`` proves that by induction
  (SymbiYosys, depth 24, seconds): ``tests/own/regs_address_shadow.sv`` runs
  ``aq_regs`` under a model of the register port at its fastest (request
  words loaded when the request rises, the four-phase handshake through two
  flops each way, both sides reset at power-up for at least six cycles),
  keeps a copy of the mutant's two registers, and asserts that they equal
  the design's at every strobe. The same proof with the port's words
  following its inputs in every cycle fails with a counterexample, as it
  must. So no legal access tells the mutant apart; the sign-off mutation
  run still counts it as a survivor.
- ECO netlist against the patched RTL (``make eco-final-equiv``):
  equivalent with ``scan_en`` held at 0.
- Own checks on the ECO layout: scan flush of all 18 chains, four-state
  reset on the synthesized and final netlists, utilization and SLVT share,
  register fanout, clock tree; all passed. Read-back of the ECO's hand-off
  views: passed.
