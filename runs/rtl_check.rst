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
