The rtl check on the accumulator capture registers
==================================================

The sign-off rtl check reports that the 64 capture registers
``u_datapath.accumulator.buffer_e42`` of the final netlist differ from the
RTL. It did so in the whole sign-off run of commit 47fba09. We repeated the
check alone at commit 5d36e34 on the same layout (``8_route.def`` f25eda5d,
synthesized netlist 0f02523b) with ``signoff run signoff/aquifer_dgr.toml -j 3
--only rtl``, which took 489 s. The repeat listed the same points as before:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 489 s
           fail registers: 64 of 17984 registers' next states differ from the RTL:
                u_datapath.accumulator.buffer_e42[0], u_datapath.accumulator.buffer_e42[10], ...

The check gives no counterexample in either run. Its case file holds only
``# DONE``, and its solver log holds only the command line. So there was no
start state or input sequence to replay, and we tested the claim directly.

The capture
-----------

Each quarter of the word is taken from the bank that the entry was read from,
``(read_data[0] & take_e41[0][q]) | (read_data[1] & take_e41[1][q])``. Here
``q`` is the quarter and ``take_e41`` holds four kept copies of each bank
select. The check reads the RTL with the SRAMs as black boxes. Its read
scripts list no model file, and its cell file declares each ``fakeram_*`` as a
blackbox. This means that the SRAM outputs are free inputs in the proof, and
both designs see the same ones. The output hold of our behavioural models
(``rd_out`` keeps its value while ``ce_in`` is low) therefore plays no part in
the proof.

In the final netlist the D pin of every ``buffer_e42[i]`` flop is driven by a
single AO32x1 gate. The gate computes bank 1's ``rd_out[i]`` AND
``take_e41[1][q]``, OR ``take_e41[0][q]`` AND bank 0's ``rd_out[i]``, with
``q = i / 16``. The selects come from the ``take_e41`` flops through an inverter
on QN. We checked all 64 bits with a short script over the netlist. The scan
enable of these flops is held low in the comparison, as the check also
assumes. None of the eight ``take_e41`` registers is on the check's list, and
the check proves all 1,955 macro inputs equal. As a result, the next state of
each capture bit is the RTL expression over points that the check pairs
itself.

The design does not rely on the hold either. ``take_e41[b]`` is the read
request of bank ``b`` one stage later, so a capture always follows a read of
that bank at the edge before, and never a write.

Replays
-------

We ran the simulator on the RTL with the SRAM models, and on the final netlist
with the kit's cell models, our clock gate model and the same SRAM models
(zero delay, no specify blocks). The harness was written for this diagnosis
and is not part of the repository.

1. Next state from matched states. All 256 states of the eight ``take_e41``
   registers were forced into both designs, together with both banks'
   ``rd_out``. Each state was tried with four data words, and the next
   ``buffer_e42`` was compared with the RTL expression. This includes the
   states that the design cannot reach, such as both banks selected or
   copies that disagree.
2. Side by side under the bench. The RTL and the final netlist were driven
   from the same ports by the 12 tests of the self-checking bench, as
   committed at 5d36e34. We compared ``buffer_e42``, ``take_e41`` and every
   output on every cycle, and counted captures that did not follow a read of
   their bank.
3. The same with a 256 x 64 SRAM model without the hold. Its ``rd_out`` is
   X after every core edge that was not a read, which is all that a black
   box guarantees.

.. list-table::
   :header-rows: 1

   * - replay
     - size
     - result
   * - 1, matched states
     - 1,024 cases
     - RTL and netlist equal to the expression in every case
   * - 1, netlist selects paired crosswise (bad input)
     - 1,024 cases
     - 720 cases differ
   * - 2, model with hold
     - 303,427 cycles, 23,980 quarter captures
     - no difference in ``buffer_e42``, ``take_e41`` or outputs, no capture
       without a read, bench passes
   * - 3, model without hold
     - the same
     - the same
   * - 2 on a netlist whose bit 0 gate takes bank 1's select (bad input)
     - smoke test
     - 19 ``buffer_e42`` and 15 output differences
   * - 2 with the read looked for two edges early (bad input)
     - smoke test
     - all 144 quarter captures counted as without a read
   * - 3 with every read X (bad input)
     - smoke test
     - bench fails on X prediction data

The gate-level simulation check of the same sign-off run had already passed
the 12 tests on the final netlist from four start states.

We ran the equivalence checker again on the final netlist that sign-off
judged. The last final netlist equivalence run had been on a netlist written
20 minutes earlier, which differs only in 50 hold buffers, where HB cells were
swapped for BUFx2 cells. On the current netlist it reported EQUIVALENT in
40 s. Note that this proof does not pair registers. It compares the outputs and
the pins of the 15 SRAMs, so ``buffer_e42`` is covered through ``pred_data``
and the write data of the accumulator banks. On the netlist with the mis-wired
bit 0 gate it gave no proof (exit 2, INCONCLUSIVE, after 15 minutes), which
counts as a failure.

Verdict
-------

The verdict below, as first written, was wrong. The difference was real in the
model that the check compares, and its cause is in how our RTL names the
selects (see Cause). We keep the text as it stood.

The check is wrong about these registers. It reports a next-state difference
without a witness for logic that is, gate for gate, the RTL expression over
points that it pairs itself. Simulation from every state of those points, and
over the whole bench, shows no difference. The batch buffer's read capture has
the same structure and is proved. What sets the accumulator's capture apart
from it is that its selects are an unpacked two-dimensional array of kept
single-bit registers (``logic take_e41 [2][4]``) rather than a packed one
(``logic [1:0][3:0] read_e0``). We did not examine how the check reads or
pairs these registers, so this is a likely cause and not a finding. We also
did not try a packed declaration, because the RTL is frozen.

The item stays on the pending list with this reason, and ``make final-equiv``
stands in. The other 501 points that the check leaves undecided (lane
products, phase unit) were not looked at here. They rest on the check's random
runs.

Cause
-----

We read the RTL with the check's own read script (its ``read.ys``, with
``write_json`` pointed at a scratch file) and looked at the nets that hold
``take_e41``. The unpacked array ``logic take_e41 [2][4]`` comes out as two
4-bit nets, ``take_e41[0]`` and ``take_e41[1]``. The unpacked dimension
``[4]`` counts upwards, so element ``[b][0]`` lands on the top bit. Tracing the
fan-out of each bit to the capture flops shows it:

.. code-block:: text

   u_datapath.accumulator.take_e41[0] bit 0 -> buffer_e42 bits [48] .. [63]
   u_datapath.accumulator.take_e41[0] bit 1 -> buffer_e42 bits [32] .. [47]
   u_datapath.accumulator.take_e41[0] bit 2 -> buffer_e42 bits [16] .. [31]
   u_datapath.accumulator.take_e41[0] bit 3 -> buffer_e42 bits [0] .. [15]

The final netlist names its flops by element, ``take_e41[b][0]`` to
``take_e41[b][3]``, and quarter 0's AO32 gates read ``take_e41[b][0]``. Paired
by these names, the netlist's select of quarter ``q`` stands against the RTL's
select of quarter ``3 - q``. The copies of one bank's select have the same next
state, so they pass their own comparison, and in every reachable state they
agree, which is why none of the replays above found a difference. The check,
however, compares next states from matched start states in which the copies
may differ. Under its pairing, quarters 0 and 3 and quarters 1 and 2 trade
selects. That is exactly our replay row "netlist selects paired crosswise",
which we ran as a bad input and which differed in 720 of 1,024 cases.

The fix declares the selects packed, ``logic [1:0][3:0] take_e41``, as the
batch buffer's ``read_e0`` already was (commit 692b979). The check then reads
one 8-bit net whose bit ``4b + q`` is element ``[b][q]``, and the netlist names
the same flops ``take_e41[4b + q]``.

Other registers with unpacked dimensions
----------------------------------------

We searched the RTL for every register declared with an unpacked dimension and
read each through the check's script. Arrays with one unpacked dimension come
out as one net per element (``address[0]``, ``clear_e12[3]``), and their bit
names agree with the netlist's. Arrays with two unpacked dimensions come out
with the inner one folded into the net, element 0 on top, as ``take_e41`` did.

.. list-table::
   :header-rows: 1

   * - register
     - module
     - elements
     - as read by the check
     - changed
   * - ``take_e41 [2][4]``, 1 bit
     - accumulator
     - copies of a bank select
     - names agree with the netlist's but mean other elements, so paired
       crosswise (the failing case)
     - yes
   * - ``coordinate_e2 [3][2]``, ``coefficient_e2 [3][2]``
     - phase
     - two copies of each operand
     - folded, names match none of the netlist's
     - yes
   * - ``tap_v_e6 [2][8]``
     - weights
     - eight copies of the V tap per lane
     - folded, names match none of the netlist's
     - yes
   * - ``sum_e7``, ``carry_e7``, ``weight_re_e8``, ``weight_im_e8 [2][8]``
     - weights
     - distinct values
     - folded, names match none of the netlist's
     - yes
   * - ``address [2]``, ``output_copy_e43 [2]``, ``clear_e12 [8]``,
       ``swap_x_e18``, ``swap_y_e18 [4]``, ``clockwise_e19 [10]``,
       ``clockwise_copy [10]``, ``sum_*_e9``, ``carry_*_e9 [8]``,
       ``pair_*_e10 [4]``, ``half_*_e11 [2]``, ``row_select_e5 [2]``,
       ``taps_u_e6 [2]``, ``product_e3 [3]``, delay line ``stage``
     - several
     - one dimension
     - one net per element, names agree
     - no

Only ``take_e41`` was paired wrongly. The folded vectors had passed before,
so the check paired them without their names; we did not look at how. The
copies among them are the kind at risk, and all seven were declared packed in
the same commit, so that every bit of the RTL and the netlist has one name.

Before and after
----------------

Both columns are ``signoff run signoff/aquifer_dgr.toml --only rtl`` or the
rtl item of a whole run. Before is the release 1.0 run (commit 16eaa67),
after is the run with its own ``--out`` on the layout of commit 845e4b1.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - rtl items passed
     - 5 of 6
     - 7 of 7
   * - registers reported different
     - 64 (``buffer_e42``)
     - 0
   * - compare points left to random runs
     - 501
     - 15 (lane ``pair_*_e10`` bits)
   * - random runs
     - not reached
     - 0 differences in 64 runs of 20,000 cycles
   * - registers compared
     - 17,984
     - 17,314
   * - check time
     - 3,408 s (whole run, ``-j 4``)
     - 526 s (alone, ``-j 4``)
   * - synthesized cells (registers)
     - 78,092 (17,309)
     - 76,907 (17,309)
   * - route stage, setup slow / hold fast
     - +20.0 / +9.7 ps
     - +13.3 / +8.4 ps
   * - routed cells, utilization
     - 92,942, 61.9%
     - 91,396, 61.6%

Six RTL registers of the scheduler (``received_previous``, ``record_age``) and
19 netlist flops of the rotator's last stages have no partner in either run.
The bench (16 of 16 items) and ``make final-equiv`` (EQUIVALENT) pass on the
changed RTL and its final netlist. The pending row for this item was removed.
In the release 1.1 run (commit d172c42, ``runs/release.rst``) the check
passed again, 7 of 7 items in 2,521 s at ``-j 4`` with the other checks
running beside it.
