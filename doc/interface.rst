aquifer_dgr interface
=====================

This document gives what is seen at the ports and registers of aquifer_dgr.
Numeric formats, the pipeline and the issue rule are in the design plan
(``doc/plan.rst``).

Ports
-----

Every transfer on a valid/ready port happens at a rising edge of ``core_clk``
at which both are high. Every output is driven from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 709 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``vis_valid``
     - in
     - 1
     - core
     - west
     - record offered
   * - ``vis_ready``
     - out
     - 1
     - core
     - west
     - record taken at this edge if ``vis_valid``
   * - ``vis_data``
     - in
     - 64
     - core
     - west
     - ``{last, 3'b0, w[19:0], v[19:0], u[19:0]}``
   * - ``fill_valid``
     - in
     - 1
     - core
     - west
     - fill beat offered
   * - ``fill_ready``
     - out
     - 1
     - core
     - west
     - beat taken at this edge if ``fill_valid``
   * - ``fill_last``
     - in
     - 1
     - core
     - west
     - set on beat 511 of a tile
   * - ``fill_data``
     - in
     - 256
     - core
     - west
     - two words of a row pair
   * - ``pred_valid``
     - out
     - 1
     - core
     - east
     - one cycle for each predicted visibility
   * - ``pred_data``
     - out
     - 64
     - core
     - east
     - ``{Q[31:0], I[31:0]}``, zero when ``pred_valid`` is low
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register-port clock, 4 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - north
     - access request, held until ``cfg_ack``
   * - ``cfg_we``
     - in
     - 1
     - cfg
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - cfg
     - north
     - 32-bit word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - north
     - one-cycle answer
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - north
     - read data, zero outside the ``cfg_ack`` cycle and in the answer to a
       write
   * - ``cfg_err``
     - out
     - 1
     - cfg
     - north
     - access refused, zero outside the ``cfg_ack`` cycle
   * - ``scan_en``
     - in
     - 1
     -
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     -
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 18
     -
     - north
     - scan chain outputs

Port timing in functional mode: the west inputs arrive 285 ps after the
clock and the west ready outputs are needed 285 ps before the next edge. The
east outputs are needed 355 ps before the next edge. The register-port
inputs and outputs each take half of the ``cfg_clk`` period. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

Visibility port
~~~~~~~~~~~~~~~

Records are taken in order. ``vis_ready`` is low during a core reset, until
a ``START`` has been accepted for the batch that the next record belongs to
(its first record can be taken from the third edge after the core takes the
``START``), while the entry for the next record is still needed by the
running batch, and in the cycle before a read of the next record's bank. It
is high otherwise. A source may offer records before their ``START``; they
wait.

Fill port
~~~~~~~~~

Tiles are taken in pass order, 512 beats each, beat ``n`` holding row pair
``n[8:4]`` and word ``n[3:0]``. ``fill_ready`` is low during a core reset, while
the tile's slot is still read by an earlier pass, and while either bank of the
next beat has no free fill buffer word. It is high otherwise. A tile can be
loaded before its batch's ``START``.

Output port
~~~~~~~~~~~

There is no ready. ``pred_valid`` is high for one cycle per visibility of the
batch, in record order, after the batch's last facet, at the edge that the
issue rule of the design plan gives.

Register port
~~~~~~~~~~~~~

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until it samples ``cfg_ack`` high. It may then raise the
next request at once. The port takes a request at the first ``cfg_clk`` edge
at which it is idle and ``cfg_req`` is high. The core takes every access, read
or write, at the first ``core_clk`` edge at which it sees the synchronized
request high (the third ``core_clk`` edge after the port's take, or the fourth
when the synchronizer resolves late), and the edges of Accumulator saturation
count from it. ``cfg_ack`` is high for exactly one cycle per request, with
``cfg_rdata`` and ``cfg_err`` valid in that cycle. ``cfg_err`` set means that
the access was not performed (for a read, ``cfg_rdata`` is zero). At the
stated clock rates the host samples ``cfg_ack`` 4 ``cfg_clk`` edges after the
port takes the request, and the port can take the next request 6 edges after
the previous one. A table read that is performed is the exception: the core
reads the SRAM first, 4 ``core_clk`` cycles, so its answer is sampled 5 edges
after the take and the next request can be taken 7 edges after it. A refused
table read keeps the 4 and 6 edges, except one refused because a core reset
arrived while the core read the SRAM, which can be answered at 4 or 5 edges.

Registers
---------

``cfg_addr`` is a 32-bit word address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - R
     - ``0xA9D0_0302``: ``[7:0]`` row lanes (2), ``[15:8]`` revision (3), ``[31:16]`` 0xA9D0.
       Revision 2 (``0xA9D0_0202``, releases 1.2 to 1.4) has no ``STATUS[10]``, and
       revision 1 (``0xA9D0_0102``, release 1.1) also has no table read-back.
   * - 0x001
     - ``START``
     - W
     - ``[8:0]`` batch length minus 1, ``[21:16]`` facet count minus 1; reads as 0
   * - 0x002
     - ``STATUS``
     - R, W1C
     - ``[0]`` batch running (from its ``START`` until its last output),
       ``[1]`` start queued (until the running batch's last output), ``[8]``
       record marker error, ``[9]`` fill marker error, ``[10]`` accumulator
       saturated (Accumulator saturation below)
   * - 0x400 to 0x7FF
     - ``KERNEL_U``
     - R, W
     - table U: address ``{phase[7:0], part[1:0]}``, parts 0 to 2
   * - 0x800 to 0xBFF
     - ``KERNEL_V``
     - R, W
     - table V: as table U
   * - 0xC00 to 0xDFF
     - ``FACET``
     - R, W
     - facet table: address ``{facet[5:0], part[2:0]}``, parts 0 to 7

Every other address and part 3 of a kernel table entry are refused with
``cfg_err``, for a read as for a write. Bits of ``START`` and ``STATUS`` that
are not listed read as 0 and are ignored when written. A write of 1 to a
status error bit clears it, and a write of 0 leaves it. A marker error
accepted at edge ``T`` sets its bit at ``T + 1``: a read taken at ``T + 2`` or
later returns it set, and a clear taken at ``T + 1`` leaves it set. Bits 0 and
1 are read-only, and a write leaves them. Unused bits of a write to ``ID`` are
ignored, and the write is refused.

A batch stops running, and a queued start becomes the running batch, at the
edge at which the output register loads the batch's last visibility. An
access that the core takes at that edge still sees the state before it.

Accumulator saturation
~~~~~~~~~~~~~~~~~~~~~~

``STATUS[10]`` tells software that a predicted visibility saturated in the
accumulation buffer, so that the model grid was scaled too high. It is set
when the accumulation buffer's saturating add (a facet's term into a
visibility's running sum, ``sat(S + term, 32)`` of the design plan) saturates
on I or on Q for a visibility whose valid marker stands at the add. The first
facet of a visibility has no add, and an add that does not saturate leaves
the bit as it is. The bit stays set until a write of 1 to ``STATUS[10]`` or a
core reset. A write of 0 leaves it, and a saturation and a clear in the same
cycle leave it set, as for the marker error bits.

Counted in ``core_clk`` edges of the design plan's pipeline, the add's result
is registered at E43. The saturation is registered at E43 beside it and the
status bit is set at E44. A ``STATUS`` read that the core takes (the edge at
which the register file performs it) at E45 or later returns ``[10]`` set; one
taken at E44 or earlier does not. A write of 1 taken at edge ``t`` clears the
bit at ``t``, and a read taken at ``t + 1`` or later returns it clear, unless an
add's saturation registered at ``t - 1`` or later sets it again. A saturation
registered at ``t - 1`` (its E43) and a clear taken at ``t`` (its E44) meet in
one cycle, and the bit stays set.

Revisions 1 and 2 of ``ID`` read ``STATUS[10]`` as 0 and ignore a write to it.

Table words
~~~~~~~~~~~

A kernel table entry holds taps 0 to 7 of one phase, tap ``t`` in bits
``[12 t + 11 : 12 t]`` of the 96-bit word, as Q1.11. Part ``p`` carries bits
``[32 p + 31 : 32 p]``.

A facet table entry is 256 bits:

.. list-table::
   :header-rows: 1

   * - part
     - bits
     - field
   * - 0
     - [31:0]
     - ``cu``, phase coefficient of u, turns per cell, 2^-32
   * - 1
     - [63:32]
     - ``cv``
   * - 2
     - [95:64]
     - ``cw``
   * - 3
     - [127:96]
     - ``{v0[15:0], u0[15:0]}``, tile origin in whole cells, signed
   * - 4 to 7
     - [255:128]
     - stored and not used

The parts of a table word are staged in one shared staging register, part
``p`` in word ``p``. The write of the last part (part 2 of a kernel entry, part 7
of a facet entry) writes the staged parts and its own data to the table at
its address. The host must write all parts of an entry before its last part,
in any order, and must not interleave the parts of two entries, since the
staging register is shared.

Table read-back
~~~~~~~~~~~~~~~

Software checks the tables after loading them, and again between batches, by
reading them back through the register port. A read of part ``p`` of a table
entry returns bits ``[32 p + 31 : 32 p]`` of the entry as stored, with the
layout of the table words above. Facet parts 4 to 7 return what was written
to them. An entry that was never written reads as whatever the SRAM holds
(unknown in simulation), so verification reads back only written entries.

A table read is performed only while no batch runs and no start is queued,
as a write is. It reads the table and never the staging register, so a read
of an entry whose parts are being staged returns the stored entry, and the
staging register and the table are left as they were. A host can therefore
read between the parts of a write.

A performed table read is answered one ``cfg_clk`` edge later than other
accesses (Register port). Every other access keeps its timing. Revision 2 of
``ID`` marks a tile with table read-back. A tile of revision 1 refuses every
table read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``START`` while idle
     - accepted; the batch runs
   * - ``START`` while a batch runs and none is queued
     - accepted and queued
   * - ``START`` while a batch runs and one is queued
     - refused with ``cfg_err``; nothing changes
   * - table write (any part) while a batch runs or a start is queued
     - refused with ``cfg_err``; the staging register and the table are unchanged
   * - table write while idle
     - performed
   * - table read (parts 0 to 2 of a kernel entry, 0 to 7 of a facet entry)
       while idle
     - performed; returns the part as stored, and the staging register and
       the table are unchanged
   * - table read while a batch runs or a start is queued
     - refused with ``cfg_err``; ``cfg_rdata`` is zero and nothing changes
   * - read of part 3 of a kernel entry
     - refused with ``cfg_err``, as a write is
   * - table read between the parts of a table write
     - performed; the staged parts stay, and the write's last part writes
       them as before
   * - table read directly before a ``START``
     - performed; the port takes one request at a time, so the read is
       answered before the ``START`` is taken
   * - table read directly after an accepted ``START``
     - refused with ``cfg_err``, because the batch runs
   * - record offered before its ``START``
     - held off by ``vis_ready`` until the ``START`` is accepted
   * - next batch's records while a batch runs
     - record ``i`` taken only after the running batch's last pass has read entry ``i``
   * - record write and record read on one batch buffer bank
     - never in one cycle: ``vis_ready`` holds the write off
   * - fill write and grid read on one bank
     - the read goes first; the write waits in the bank's fill buffer
   * - fill of a slot still read by an earlier pass
     - held off by ``fill_ready`` until that pass's last grid read
   * - accumulation buffer read and write
     - never on one bank in one cycle (consecutive visibilities alternate banks)
   * - ``STATUS`` clear and a new marker error in one cycle
     - the error is set
   * - ``STATUS[10]`` clear and a new saturation in one cycle
     - the bit is set
   * - saturation after the batch's last output, or while no batch runs
     - none: only an add with the valid marker at it sets ``STATUS[10]``,
       so a clear in idle stays clear
   * - core reset after a saturating batch
     - ``STATUS[10]`` clear, as the other status bits
   * - any access while the core is in reset
     - refused with ``cfg_err``; no register or table changes
   * - access in flight when the core enters reset
     - performed if the core took it before its reset, otherwise refused; the answer is never lost.
       For a table read the core needs 4 more ``core_clk`` cycles after taking
       it. A core reset that reaches the core in that time makes the read
       refused with ``cfg_err`` and zero data. Around that window either
       answer can come, so a host that resets the core during a table read
       must accept both. A read changes nothing, so the host can repeat it.
   * - access in flight when ``cfg_rst_n`` falls
     - may have been performed, if the core took it before the third or
       fourth ``core_clk`` edge after the pin fell; it is acknowledged only if
       the ``cfg_clk`` side captures its answer before the third or fourth
       ``cfg_clk`` edge after the pin fell
   * - request seen by the core while ``cfg_rst_n`` is low, and until the
       third or fourth ``core_clk`` edge after it rises
     - refused; no register or table changes (the request level is undefined
       until the ``cfg_clk`` side's reset clears it, as at power-up)
   * - visibility or fill transfer during a core reset
     - none: ``vis_ready`` and ``fill_ready`` are low
   * - record or beat offered in the first cycle after ``core_rst_n`` rises
     - held until the ready rises, at least 3 edges later
   * - request high while ``cfg_rst_n`` is low, or raised in the first cycle
       after it rises
     - taken once the ``cfg_clk`` side leaves reset, as a new request
