Reset cases in the testbench
============================

The block requirements (Verification and sign-off) ask for each reset alone
in mid-traffic, an access in the first cycle after each reset ends, each
reset at its minimum length alone and together from a random start state,
and a reset in each cycle of a transfer between the clocks. We read the
testbench against the interface document (Ports, Register port, Where
requests meet) and the design plan (Resets, Minimum reset lengths), and
listed which run covered each case. The RTL was not changed.

Cases and runs
--------------

"Before" is the bench at commit 5d36e34. Every run then started the RTL
from zeros, because the bench check passes no random-start option to the
simulator, and the power-up reset held ``core_rst_n`` low for 8 core cycles
and ``cfg_rst_n`` for about 16 ``cfg_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - case
     - before
     - now
   * - ``core_rst_n`` alone in mid-traffic
     - ``core_reset``: in a running batch with a marker error pending, in a
       tile at beat 200, in a batch at record 137, with a visibility at
       every pipeline stage, and in register accesses
     - unchanged
   * - ``cfg_rst_n`` alone in mid-traffic
     - ``cfg_reset``: 44 resets in register accesses while a 160 x 3 batch
       runs with stalls
     - unchanged
   * - fill and visibility ports, first cycle after ``core_rst_n``
     - partly (``core_reset``): the sources restart during the reset and
       the readies are checked low up to the third edge, but the edge that
       takes the first beat was not checked
     - ``core_reset`` (seven resets) and ``both_reset`` (power-up): a beat
       and a record offered in the step in which the pin rises. The beat
       must be taken at the fourth edge, and no record before its ``START``
   * - register port, first cycle after ``core_rst_n``
     - not covered: the next request came up to one ``cfg_clk`` cycle later
     - ``core_reset``: a ``START`` raised with the pin at each core cycle of
       one ``cfg_clk`` period, and a ``STATUS`` read at power-up. A refused
       ``START`` must leave no batch, and the batch is checked bit-exact
   * - register port, first cycle after ``cfg_rst_n``
     - ``cfg_reset``: reads of ``ID``, ``STATUS`` and ``START``
     - also writes whose entry a batch reads (``cfg_reset``,
       ``both_reset``), and refused requests while the core is in reset
       (``cfg_reset``)
   * - ``core_rst_n`` at 4 cycles from a random start
     - not covered
     - ``core_reset``: the core runs from its random start, then the pin is
       sampled low by exactly 4 edges
   * - ``cfg_rst_n`` at 6 cycles from a random start
     - not covered
     - ``core_reset``: 6 edges with the core out of reset and random;
       ``cfg_reset``: 6 edges with the core held in reset
   * - both at their minimum lengths together from a random start
     - not covered. ``both_reset`` pulsed both in mid-traffic, with
       ``cfg_rst_n`` low for 24.3 to 28.3 ns
     - ``both_reset``: both low from power-up for exactly 4 and 6 edges.
       The mid-traffic pulses now hold ``cfg_rst_n`` for exactly 24 ns
   * - ``core_rst_n`` in each cycle of a register transfer
     - ``core_reset``: 35 core cycles of a read and of a kernel write
     - unchanged
   * - ``cfg_rst_n`` in each cycle of a register transfer
     - partly (``cfg_reset``): 11 ``cfg_clk`` cycles for four kinds of
       access. The swept writes stored values that were already in place,
       so an answered write that was not done went unseen
     - ``cfg_reset``: 9 cycles of a kernel write that changes its entry.
       An answered write must be done, a refused one must leave the entry,
       and a batch reads every entry
   * - both resets in each cycle of a register transfer
     - partly (``both_reset``): two points, at random offsets
     - ``both_reset``: 40 core cycles of a kernel write, with the same
       checks and a ``STATUS`` read raised as ``cfg_rst_n`` rises

What was added
--------------

The design check allows twelve bench runs and ``design.json`` already has
twelve, so no run was added. The new cases are steps of the three reset
runs, and their entries now carry ``+verilator+rand+reset+2`` with seeds 11,
12 and 13. The gate simulation appends its own start state after these, so
it still runs from its three random starts and from all ones. The mutants
check puts its all-ones start first, so these three runs start there from
the seeds above.

- ``check_random_start``: before the first edge the outputs, all driven
  from registers, must be neither all zero nor unknown.
- Power-up at the minimum lengths, a different order in each reset run
  (together, ``cfg_rst_n`` then ``core_rst_n``, and ``cfg_rst_n`` with the
  core held in reset). Every request raised with a pin is checked to have
  been raised in that step.
- ``core_reset_first_cycle``, ``cfg_reset_write_sweep`` and
  ``both_reset_write_sweep``, as in the table above.

From a random start the RTL's invariant assertions can fire at the first or
second core edge, before the synchronized reset can be asserted. Their
``if (!rst)`` guard reads the reset synchronizer, whose start value is
random too. With ``both_reset`` this happened at 9 of 24 seeds (3, 4, 5,
9, 16, 17, 21, 22 and 23) and from all ones, in ``aq_decode``,
``aq_grid_fill``, ``aq_batch_buffer`` and ``aq_scheduler``. The design plan
defines nothing before a reset has acted, so the bench now switches
assertions off until the first core reset has been applied and released.
With that, seeds 1 to 16 and the all-ones start pass in all three reset
runs. The guards themselves are unchanged, because the RTL is frozen.

Results
-------

These are from the sign-off command's checks lock, design and bench, then
mutants and coverage, on the tree at commit 5d36e34 with these changes. The
design check counts 12 runs, and all 12 pass. The twelve took 33.2 s of RTL
simulation together on a loaded machine, against 24.9 s in the last whole
sign-off run. Coverage is unchanged at 100% of lines and 99.5% of branches
(216 of 217). Mutants are 29 of 30 and 19 of 20 (control), with the same
two survivors as before.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``core_reset``
     - pass; 6 of 6 first-cycle ``START`` requests performed
   * - ``cfg_reset``
     - pass; 3 of 9 swept kernel writes answered
   * - ``both_reset``
     - pass; 12 of 40 swept kernel writes answered
   * - other nine runs
     - pass

Each new check was also run against a bad input, in a copy of the RTL
outside the repository:

.. list-table::
   :header-rows: 1

   * - bad input
     - caught by
   * - no random start option
     - all three reset runs: outputs all zero before the first edge
   * - ``fill_ready`` held low one edge longer after a core reset
     - ``core_reset`` and ``both_reset``: first beat at the fifth edge
   * - table writes answered as done but dropped for 31 core cycles after
       ``cfg_rst_n``
     - ``cfg_reset`` and ``both_reset``: outputs differ on the entries
       written in the first cycle
   * - an assertion that fails on every accepted record
     - ``core_reset`` and ``both_reset``: the assertion fires after the
       reset, so checking is on again

Surviving mutants
-----------------

``rtl/aq_delay_line.sv:22`` turns off the reset of one stage (22 of 38) of
the marker delay line. While the synchronized reset is asserted, every
other stage is cleared at each edge, and stage 22 takes the value of stage
21. So it holds a stale marker only after the first reset edge, and is
cleared at the second. A reset that meets the minimum length is asserted
for at least two edges from any start state, after which the mutant and
the design have the same state. No legal input can show it. The new reset
runs pass with the mutant. In an experiment outside the repository, a
pulse of one cycle in the pipeline sweep of ``core_reset`` caught it
(outputs after the reset), while the design passed the same run. That
pulse is shorter than the design plan allows, so it is not a test.

``rtl/aq_sram_64x256.sv:21`` holds bit 10 of facet part 5 at 1 on the facet
table's write data. Parts 4 to 7 of a facet entry are stored and not used
(interface document, Table words). The scheduler takes read bits 0 to 127
into its parameter sets and leaves bits 128 to 255 unconnected. The
register port refuses every read of a table address, and its read data
comes only from ``ID`` and ``STATUS``. So the bit reaches no port.

Not run
-------

The gate simulation was not run on the new bench. ``both_reset`` now takes
about 1.6 s and ``cfg_reset`` 1.1 s on the RTL, against 0.6 s each before.
