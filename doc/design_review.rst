aquifer_dgr design review
=========================

The plan was reviewed before design work by readers who had no part in it,
against the block requirements and the locked limits. Each finding below
names the case that fails, the fix taken into the plan, and the test or run
that covers it. Rows R1 to R12 come from the first review, R13 from a
second reading of the plan, R14 from the four-state reset simulation
(``make reset-x``) on the synthesized netlist, R15 from the sign-off rtl
check, and R16 to R22 from the review of the table read-back of release 1.2
(Interface, "Table read-back"), made by a reader who had no part in the
change, with each case worked through in simulation of the changed RTL. Rows
R23 to R27 come from the review of the plan for the clock gating of release
1.3 (runs/power.rst), S1 to S5 from the review of the plan for the spare
cells and the metal-only change stage of release 1.4 (runs/spares.rst), and
M1 to M5 from the review of the plan for the accumulator saturation bit of
release 1.5, made in metal on release 1.4 (runs/saturation.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 20 8 25 22 20

   * - id
     - finding
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - A core reset corrupts a register-port answer in flight
     - high
     - A refused write has its acknowledge and error raised. The core resets
       one edge after the ``cfg_clk`` side samples the acknowledge, clears the
       error, and the host reads success for a write that was not done.
     - The core's half of the handshake keeps acknowledge, error and read
       data until it sees the request fall, and answers every request that
       it sees in reset with an error.
     - Testbench run ``core_reset``: a core reset at each cycle of a read and
       a write crossing, checking that no refused access reports success.
   * - R2
     - A core reset alone misaligns both input streams
     - high
     - A reset after fill beat 199 leaves the source offering beat 200, which
       the tile would take as beat 0 of the next tile.
     - ``fill_last`` and a ``last`` bit in each record; the sources restart at a
       tile and batch boundary after a core reset; a marker that disagrees
       with the count sets a sticky status error.
     - Testbench runs ``core_reset`` (restart at boundaries, clean result) and
       ``markers`` (misplaced markers set the status errors).
   * - R3
     - The CORDIC input has no headroom
     - medium
     - With I = Q at full scale, iteration 0 doubles y, which wraps. A
       half-turn pre-rotation of the most negative value wraps to itself.
     - The lane sum is rounded and saturated to 26 bits, two below the 28-bit
       CORDIC width, which holds the growth of K times the square root of 2.
     - Model unit tests at full scale in every quadrant; testbench run
       ``fullscale``, bit-exact.
   * - R4
     - The issue time after the last fill beat depends on earlier visibilities
     - medium
     - The tile's last word waits 0 to 3 cycles for an idle bank, so the
       first read of a pass moves with earlier positions.
     - The scheduler counts ``N_FILL = 16`` edges from the acceptance of the
       last beat.
     - Testbench: exact output edge of every visibility in every run, with
       random positions; model check that the last write precedes the first
       read.
   * - R5
     - A table write is accepted while a start is queued
     - medium
     - Batch n+1 is queued with facet 0 loaded; a facet-table write commits and
       n+1 mixes old and new parameters.
     - Table writes are refused with ``cfg_err`` while a batch runs or a start
       is queued.
     - Testbench run ``tables``.
   * - R6
     - The fill cannot sustain one beat every two cycles
     - medium
     - With one fill word per bank and the free status returning over two
       stages, a repeating position pattern gives 1/3 beat per cycle.
     - Two fill words per bank and a credit count at the west edge for
       ``fill_ready``.
     - Model fill-rate sweep over adversarial position patterns; testbench
       run ``workload`` (figure 4.0).
   * - R7
     - A latency reserve contradicts a fixed latency
     - medium
     - A stage added after placement makes the latency 45, breaking the
       specification, the testbench and the chip's delay line.
     - The latency is fixed at 44, with the three stages above the minimum on
       the known long paths.
     - Testbench: exact latency on RTL and netlists.
   * - R8
     - The kernel tables sit inside the lane band
     - medium
     - The table pair covers part of the band planned for the lanes, which
       was already short of area.
     - The lanes stop under the tables and spread north on either side; the
       band is re-derived from the first synthesis.
     - Placement run: density map and layout picture; floorplan check in CI.
   * - R9
     - Register copies for fanout are merged by synthesis
     - medium
     - Sixteen copies of an alignment select have one input and are merged
       into one flop with 512 loads.
     - Keep attributes, synthesis keeping registers, dont_touch in the flow,
       and the fanout script on the synthesized netlist too.
     - Fanout script on the synthesized and final netlists.
   * - R10
     - The throughput goal rejected the one-lane build and its measurement
       was loose
     - high
     - At one lane the workload reads 8.0 against a goal of 4.0; batches of
       different size could read 2.0.
     - The goal is the product of the figure and the lane count, at most 8;
       the workload uses two identical batches.
     - Sign-off goal on the ``workload`` run.
   * - R11
     - Sign-off's SRAM power is about four times the stated figures
     - medium
     - The stated powers are added to each macro's own clock-pin power.
     - The grid is sized for the total that sign-off computes, SRAM clocks
       are gated when idle, and SRAM figures are marked as estimates.
     - Sign-off ``power`` and ``ir`` runs.
   * - R12
     - The size check must hold the design to its planned size
     - medium
     - A synthesized netlist well above the planned 84,000 cells would not
       be the planned design, and beyond 110,000 cells it would not fit one
       sign-off run.
     - The limits plan 84,000 cells, so sign-off's size check bars a
       synthesized netlist of more than 126,000 cells, buffers and ties
       aside. That bar is above 110,000, so the synthesis report also gives
       each count against 84,000 and 110,000, and the first synthesis was
       compared with both before ``ROW_LANES`` was set.
     - Sign-off's size check passes with 76,163 cells for the base and
       77,974 for release 1.5 (76,183 and 77,994 synthesized), against the
       bar of 126,000 (runs/synthesis.rst, Size check). Synthesis cell
       count per unit in the run records.
   * - R13
     - Records that arrive before their ``START`` have no batch boundary
     - medium
     - The source sends batch B and then batch C before B's ``START``. A tile
       that accepts while entries are free puts C's records behind B's, and
       C's ``START`` then waits for records that were already sent.
     - ``vis_ready`` stays low until the ``START`` that owns the next records
       has been accepted (interface document, Visibility port).
     - Testbench run ``order``: records offered before their ``START``, with a
       second batch directly behind the first.
   * - R14
     - At power-up the core can take an undefined request level as an access
     - high
     - Both resets fall together at their minimum lengths. The core leaves
       reset after 4 ``core_clk`` cycles, while the ``cfg_clk`` side clears its
       request level only about 3 ``cfg_clk`` cycles after its pin falls. In
       between the core samples an unknown request and may perform a random
       access, such as a ``START``; in the four-state run ``vis_ready`` was
       unknown from 2.7 ns on.
     - ``cfg_rst_n`` is also synchronized into ``core_clk``, and the core
       performs no access while that copy is asserted (plan, Resets).
     - Own check ``make reset-x``: no control output unknown after both
       resets, on the synthesized and final netlists; testbench runs
       ``cfg_reset`` and ``both_reset``.
   * - R15
     - Copies of a select in a two-dimensional unpacked array are named one way
       by the RTL reader and another by the netlist
     - medium
     - ``logic take_e41 [2][4]`` is read as two 4-bit nets with element
       ``[b][0]`` on bit 3, while the netlist names the flop of element
       ``[b][0]`` ``take_e41[b][0]``. Paired by name, the rtl check compares
       quarter ``q`` of ``buffer_e42`` against quarter ``3 - q`` from start
       states in which the copies differ, and reports all 64 bits different.
     - Every two-dimensional register array is declared packed
       (``take_e41``, ``coordinate_e2``, ``coefficient_e2``, ``tap_v_e6``,
       ``sum_e7``, ``carry_e7``, ``weight_re_e8``, ``weight_im_e8``).
     - Sign-off rtl check, 7 of 7 items (runs/rtl_check.rst); bench and
       ``make final-equiv`` unchanged.
   * - R16
     - A table read that borrows the scheduler's parameter read path corrupts
       later batches
     - high
     - Routing a register-port facet read through the loader's read request
       (table read, capture pending, set capture) marks a parameter set valid.
       In simulation the next batch's first pass used the facet parameters of
       the entry read (``0x1009`` for ``0x1001``), and after a rewrite of that
       entry a stale set was used.
     - The read drives the facet SRAM's enable and address directly and takes
       the word from the SRAM's output into the answer word; it never touches
       the loader's request, pending or capture state.
     - Bench run ``tables``: every entry of all three tables written and every
       part read back, then batches of one and of two facets checked bit for
       bit; the same runs on the ECO netlist in gate simulation.
   * - R17
     - Facet parts 4 to 7 have no capture register
     - medium
     - The parameter sets hold only bits ``[127:0]`` of a facet word; bits
       ``[255:128]`` feed no register, so a read of parts 4 to 7 has nothing to
       return.
     - The answer word takes its 32 bits from the SRAM's 256-bit output by the
       part number; the SRAM holds its output until its next access.
     - Bench run ``tables``: all eight parts of every facet entry read back
       with distinct random words; sign-off equiv of the ECO netlist against
       the patched RTL.
   * - R18
     - The register-port timing was stated for every access alike
     - medium
     - With the kernel capture four ``core_clk`` cycles after the take, a
       performed table read is answered 5 ``cfg_clk`` edges after the take and
       the next request is taken at 7, not 4 and 6. Simulated with the real
       port over ten clock phases: 4 and 6 for two or fewer core cycles, 5 and 7
       from four.
     - Interface, "Register port": timing given per access class (performed
       table read 5 and 7; other accesses and refused table reads 4 and 6).
     - Bench run ``tables``: each access class checked at its exact answer
       and take edges.
   * - R19
     - The outcome of a core reset during a table read was not stated
     - low
     - A core reset that reaches the core while it reads the SRAM refuses the
       read; around that window either answer can come.
     - Interface, "Where requests meet": the window and both legal answers;
       a read changes nothing, so the host can repeat it.
     - Bench run ``tables``: a minimum-length core reset at each core cycle of
       a table read; each answer is one of the two legal ones, and no
       ``cfg_err``-free answer carries wrong data.
   * - R20
     - An entry that was never written reads as unknown
     - low
     - The SRAM model returns X for an unwritten word, and the bench's checks
       on ``cfg_rdata`` fail on X.
     - Interface, "Table read-back": an unwritten entry reads as whatever the
       SRAM holds; verification reads back only written entries.
     - Bench run ``tables`` reads back only entries that it wrote.
   * - R21
     - The register table gave only the revision 2 ``ID`` while release 1.1
       still builds
     - low
     - Software that must tell release 1.1 from 1.2 had no statement of the
       old value.
     - Interface, "Registers": revision 2 (``0xA9D0_0202``) and revision 1
       (``0xA9D0_0102``, no read-back) both given.
     - Bench run ``tables`` reads ``ID``; the bench of release 1.1 reads the
       revision 1 value.
   * - R22
     - A ``START`` next to a table read was stated on one side only
     - low
     - A read right after an accepted ``START`` is refused because the batch
       runs; a read right before it is performed. Only the first was written.
     - Interface, "Where requests meet": both orders given.
     - Bench run ``tables``: a read directly after an accepted ``START`` is
       refused, and a read directly before one is performed.
   * - R23
     - Clock gates shut too early
     - high
     - Three cases. A valid bit on a gate opened by its input valid alone
       keeps its 1 when the input falls, so one visibility is seen twice. A
       register with a synchronous reset below a gate whose enable lacks the
       reset is never reset while the unit idles. The kernel tables' write
       registers below an idle gate of the datapath lose the table writes
       that come while no batch runs.
     - No valid bit, reset register or table register is gated. The marker
       line, the accumulator's markers, the lanes' first-row markers and the
       idle enables stay on the free clock, and each gate covers data
       registers that are read only where their marker is valid. The idle
       gates open one stage ahead of a visibility and close after its last
       stage, and the tables keep their own gates.
     - Locked bench on the RTL (16 runs, core, register-port and both
       resets among them, the table run with all 2,048 parts written and
       read back), gate simulation on both netlists from three random starts
       and from all ones, and the rtl and equiv checks (sign-off run of
       release 1.3). ``make mutant-proof`` shows that index stage 1 held
       shut fails its check.
   * - R24
     - A power goal with no budget
     - medium
     - A 10% goal looked for where the clock is already gated (the SRAMs,
       the kernel taps, the grid banks) finds under 1 mW, and the idle
       quarter of the workload alone gives too little.
     - runs/power.rst budgets the goal by unit from the instance table of
       the folded sources, with each unit's share of cycles that take a new
       value, before the gates were laid out, and compares every layout with
       it, in the whole run and in the batches' window.
     - runs/power.rst (budget against the power check of each layout).
   * - R25
     - The clock-tree stage is blind below a clock gate
     - high
     - The stage followed buffers and inverters only, so it left the
       registers below a unit gate out of its leaves and could have hung an
       SRAM gate or moved a leaf into another gating domain, where it is
       clocked only while that unit is enabled.
     - The stage traces through gates and gives every tree net its gating
       domain. SRAM gates hang only in the free domain, a late leaf moves
       only below its own gates, and the stage fails if any clock pin ends
       under other gates than it started.
     - The stage's own domain check, seen to fail on a leaf, an SRAM gate
       and a register moved across domains (runs/clock_tree.rst), and the
       rtl check on the routed netlist.
   * - R26
     - The route gates read a list of open items that no longer exists
     - medium
     - With the list moved to tb/pending, the layout gates still named
       signoff/pending and read a missing list as empty, so a miss that the
       list allows would stop the flow, and nothing would say why.
     - ``PENDING_FILE`` names tb/pending. The route stage depends on the
       list, so make stops when it is missing, and the gate stops too when
       it reads a missing list.
     - ``make route PENDING_FILE=signoff/pending`` stops ("No rule to make
       target"); CI's route gates read tb/pending.
   * - R27
     - Surviving mutants listed where sign-off fails them
     - medium
     - A survivor put in the pending list fails sign-off, because the
       mutants check passes on its score and a pending row under which
       nothing fails is an error.
     - Survivors are recorded in runs/ and here with their reason, and each
       has a proof: the marker line's stage 22 without reset
       (``marker_delay_reset.sby``) and the register port's address load
       (``regs_address_shadow.sby``).
     - ``make mutant-proof`` (both proofs pass, and each has a variant that
       must fail and does); the mutants check in sign-off.
   * - S1
     - The scan scripts don't take the spare flops
     - high
     - A spare flop with its clock tied low breaks the chain that it sits
       in, since it shifts nothing, and one left off the chains stops the
       chain reorder and the floorplan check, which count every scan flop.
     - Spare flops are clocked from the tree and stitched like any other
       flop (design plan, Spare cells), so the counts hold and every flop
       is on a chain.
     - Chain counts of the first layout with a few clusters (chain 17 took
       the ``cfg_clk`` spare flop) and of the whole grid; the scan shift
       simulation flushes all 18 chains with the spares in.
   * - S2
     - Tied spare flops and clock gates are unclocked endpoints
     - medium
     - A flop or clock gate whose clock pin is tied has setup arcs from a
       pin that carries no clock, which the route gate and the
       ``constrained`` check could report as unconstrained.
     - Flops are clocked. The clock gate's enable is driven by the tie, and
       the timer takes a constant pin as no endpoint.
     - Route gate of the first layout (0 unconstrained endpoints),
       ``--early`` and ``--only structure,equiv,rtl,constrained`` on it
       (runs/spares.rst).
   * - S3
     - A 'tool:' row found late would leave the release open
     - medium
     - If a sign-off check can't take a correct spare, a row in tb/pending
       keeps the release from SIGNOFF PASS, and finding it only on the whole
       grid leaves no time to choose another tie-off.
     - The tie-off was chosen from a first layout of 10 clusters, judged by
       the route gate and sign-off's logic, early and constrained checks,
       before the whole grid.
     - runs/spares.rst, first layout with a few clusters (no check needed
       an entry).
   * - S4
     - After a change the spare checks and the hand-off list no longer hold
     - medium
     - A change takes spares off their ties, so the spare check fails every
       used spare, and the hand-off list still offers them to the next
       change.
     - The change stage writes the list of used spares and a new free
       list. The spare check holds a used spare to exactly the connections
       of its list and every other spare to its ties, and reports the reach
       of the free spares.
     - The spare check on the trial's layout passes with its lists and fails
       without the used list (runs/spares.rst).
   * - S5
     - The trial pushes CI past its aim of 30 minutes
     - low
     - CI took 28 minutes at release 1.3, and one more detailed route of
       90,000 cells took about 15 minutes in the flow's notes.
     - The stage reroutes only the touched nets on the routed database, and
       CI runs the stage and the spare checks, not the trial's equiv, rtl
       or sign-off.
     - CI on a clean clone passed in 30 min 18 s, of which the trial took
       about 30 s, and the CI run of 093ae08 in 32 min 34 s: CI stays above
       its aim, though not because of the trial (runs/spares.rst, CI time).
   * - M1
     - A patch that only adds to the bench fails every run that reads ID or
       STATUS
     - high
     - The locked bench checks ID against revision 2 and every STATUS read
       against bits 0, 1, 8 and 9, so revision 3 and a set STATUS[10] fail
       it.
     - eco/tb.patch edits exactly those checks (the ID value, the STATUS
       mask and the saturation bit that the STATUS checks expect from the
       model) and adds the new cases to existing runs.
     - The patched bench on the patched RTL and on both netlists, with the
       list of edited checks in runs/saturation.rst.
   * - M2
     - An event not qualified by the valid marker undoes every clear
     - high
     - The add's operands sit on gates with no reset and keep the last
       visibility's values. An event taken from them alone, or qualified by
       a running batch, sets the bit again after a clear in idle or after a
       core reset, until the next visibility.
     - The event is ``valid_e42 & (overflow_i | overflow_q)`` and nothing
       wider, in the RTL patch and in the metal change alike.
     - The bench's clear in idle after a saturating batch and its core
       reset after one; equiv and rtl on the changed layout.
   * - M3
     - The binding takes a ``cfg_clk`` spare flop for a ``core_clk``
       register
     - high
     - The seven clusters over the register port hold ``cfg_clk`` spare
       flops. The sticky bit is bound there, beside the register file, and
       would cross clocks with no synchronizer.
     - The change names each flop's clock. The binding takes only spares of
       that clock from the spare list, and the stage traces each used spare
       flop's clock pin to its port and refuses a mismatch.
     - The stage refused a ``cfg_clk`` flop named as ``core_clk`` (seen to
       fail once, runs/saturation.rst), and the crossings and equiv checks
       of the release.
   * - M4
     - "The base is 1.4's" rests on the flow repeating itself
     - medium
     - No checksum of release 1.4's routed database was recorded, so a
       rebuild that differs (tools, thread count) would go unnoticed and the
       change would be made on a base the chip doesn't have.
     - The checksums of release 1.4's routed DEF and GDS (the GDS without
       its write dates) were taken from the release build before the change
       and are in eco/base_1_4.sha256. ``make base-check`` compares the
       rebuilt base with them.
     - ``make base-check`` in CI and in ``make signoff``.
   * - M5
     - CI never proves the released netlist, and is already above its aim
     - medium
     - CI ran the trial's stage but not its equivalence proof, and took
       32 min 34 s at release 1.4.
     - CI runs the change stage and the proof of its final netlist against
       the patched synthesis, and the CI time is recorded against its aim.
     - CI (``make ci``) and the CI time in runs/saturation.rst.
