aquifer_dgr design plan
=======================

aquifer_dgr is one degridder tile of a radio-astronomy imaging accelerator.
For every visibility of a batch and every facet, it reads an 8 x 8 patch of
that facet's model grid around the visibility's (u, v) position, weights it by
a separable kernel, rotates the weighted sum by the facet's phase and adds it
into the visibility's running total. After the last facet the total leaves on
the east edge. The chip carries 32 tiles.

The block is one flat hard macro on ASAP7 with 15 SRAM macros and about 84,000
standard cells. The core clock runs at 709 ps (1.41 GHz) at the SS corner,
0.63 V and 100 C. This document is the specification: numeric formats,
rounding points, pipeline and latency, the issue rule at the ports, resets,
floorplan and clocking. The ports and registers are specified in the interface
document (``doc/interface.rst``), and the reference model
(``model/aquifer_model.py``) computes every output bit of the tile from it.

Operation
---------

A batch is started by a ``START`` write over the register port, which gives
the batch length ``L`` (1 to 512) and the facet count ``F`` (1 to 64). One more
start can be queued behind the running batch. The batch's records then arrive
on the visibility port and are kept in the batch buffer. Each facet of the
batch is one pass: the scheduler reads the facet's parameters from the facet
table, waits for the facet's tile to be loaded into the grid cache, and replays
all ``L`` records, one every 4 cycles. Passes follow each other in facet order,
and the first pass of the next batch follows the last pass of the current one.

Tiles arrive on the fill port, one per pass, in pass order. The grid cache has
two tile slots, so the tile of the next pass loads while the current pass
reads the other slot.

Each record read starts a 44-cycle pipeline. The kernel array weights the 8 x 8
support, the rotation unit turns the sum by the facet phase, and the
accumulation buffer adds it to the visibility's running sum. On the last facet
the sum is written to the output instead of the buffer.

Numeric formats
---------------

All values are two's complement. ``Qm.n`` has ``m`` integer bits including the
sign and ``n`` fraction bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
     - note
   * - u, v, w
     - 20
     - Q12.8
     - grid cells; the low 8 bits select the kernel phase
   * - grid cell, real and imaginary
     - 16 + 16
     - Q1.15
     - packed ``{im, re}``
   * - kernel tap
     - 12
     - Q1.11
     - 8 taps a phase, 256 phases a table
   * - support weight
     - 16
     - Q1.15
     -
   * - cell x weight product
     - 32
     - Q2.30
     - exact
   * - row sum (8 products)
     - 35
     - Q5.30
     - exact
   * - lane accumulator
     - 40
     - Q10.30
     - 37 bits are used
   * - lane sum (both lanes)
     - 38
     - Q8.30
     - exact
   * - rotation input
     - 26
     - Q4.22
     - rounded and saturated
   * - CORDIC x, y
     - 28
     - Q6.22
     - two guard bits over the input
   * - CORDIC angle z
     - 32
     - turns, 2^-32
     -
   * - phase coefficient cu, cv, cw
     - 32
     - turns per cell, 2^-32
     - signed
   * - facet phase
     - 32
     - turns, 2^-32
     - modulo one turn
   * - output I, Q and running sums
     - 32
     - Q8.24
     - saturated

Rounding
--------

Two operations narrow a value. ``rne(x, s)`` divides ``x`` by ``2^s`` and
rounds to the nearest integer, ties to even. ``sat(x, n)`` clamps ``x`` to the
range of an ``n``-bit signed number. Every step below that drops low bits
uses ``rne``, and every step whose result can leave its range uses ``sat``.
The steps that are stated to be exact cannot overflow at their widths.

Datapath
--------

Support and kernel
~~~~~~~~~~~~~~~~~~

The support starts 3 cells before the cell that holds (u, v). With
``floor(u) = u >>> 8`` and the facet's tile origin ``(u0, v0)`` in whole cells,
the tile-local support origin is::

    col0 = floor(u) - 3 - u0
    row0 = floor(v) - 3 - v0

Support cell ``(i, j)``, for column offset ``i`` and row offset ``j`` in 0 to 7,
is tile cell ``(row0 + j, col0 + i)``. A cell whose row or column lies outside
0 to 63 reads as zero. The kernel phases are ``pu = u[7:0]`` and ``pv = v[7:0]``.
Table U at address ``pu`` gives taps ``ku[0..7]`` and table V at ``pv`` gives
``kv[0..7]``. The weight of support cell ``(i, j)`` is::

    weight(i, j) = sat(rne(ku[i] * kv[j], 7), 16)

Only ``ku = kv = -1.0`` saturates (to 32767).

The weighted sum of the support, for real and imaginary parts separately, is::

    sum = sum over i, j of cell(i, j) * weight(i, j)      (Q8.30, exact)

The order of the additions does not matter, because every addition up to the
lane sum is exact.

Rotation
~~~~~~~~

The rotation input is ``c = sat(rne(sum, 8), 26)`` for each part (Q4.22).
Saturation is reached only when the kernel is not normalized or the grid is at
full scale.

The facet phase is a dot product of the visibility coordinates with the
facet's coefficients, in turns. The coordinates carry 8 fraction bits and the
coefficients 32, so the product has 40 fraction bits of a turn, and only its
low 40 bits matter::

    p40   = (u * cu + v * cv + w * cw) mod 2^40
    phase = rne(p40, 8) mod 2^32

The top bits of the phase select a quarter turn and the rest is the residual
angle, centred on zero::

    q  = (phase[31:30] + phase[29]) mod 4
    z0 = phase[29:0] as a signed 30-bit number         (-1/8 to +1/8 turn)

The quadrant pre-rotation turns ``(x, y) = (c.re, c.im)`` by ``q`` quarter turns
counter-clockwise, at 28 bits, so negating the most negative input is exact:

.. list-table::
   :header-rows: 1

   * - q
     - x0
     - y0
   * - 0
     - c.re
     - c.im
   * - 1
     - -c.im
     - c.re
   * - 2
     - -c.re
     - -c.im
   * - 3
     - c.im
     - -c.re

The CORDIC then runs 20 rotation-mode iterations, ``k = 0`` to 19::

    d      = +1 if z[k] >= 0 else -1
    x[k+1] = x[k] - d * rne(y[k], k)
    y[k+1] = y[k] + d * rne(x[k], k)
    z[k+1] = z[k] - d * A[k]

``rne(y, 0)`` is ``y`` itself. ``A[k] = round(atan(2^-k) / (2 pi) * 2^32)``:

.. list-table::
   :header-rows: 1

   * - k
     - A[k]
     - k
     - A[k]
   * - 0
     - 536870912
     - 10
     - 667544
   * - 1
     - 316933406
     - 11
     - 333772
   * - 2
     - 167458907
     - 12
     - 166886
   * - 3
     - 85004756
     - 13
     - 83443
   * - 4
     - 42667331
     - 14
     - 41722
   * - 5
     - 21354465
     - 15
     - 20861
   * - 6
     - 10679838
     - 16
     - 10430
   * - 7
     - 5340245
     - 17
     - 5215
   * - 8
     - 2670163
     - 18
     - 2608
   * - 9
     - 1335087
     - 19
     - 1304

The CORDIC gain after 20 iterations is ``K = 1.6467602581``. The input is at
most 8.0 in each part, so ``|x|`` and ``|y|`` stay below ``8 * sqrt(2) * K = 18.63``,
inside the 28-bit range of 32.0. Each iteration rounds its shifted operand,
and the rounding increment enters the adder as its carry, so it costs no
extra adder.

The gain correction multiplies by ``G = round(2^18 / K) = 159188`` and
rounds to the output format::

    I = rne(x[20] * G, 16)
    Q = rne(y[20] * G, 16)

``|I|`` and ``|Q|`` stay below 11.4, so this step cannot overflow 32 bits and is
not saturated.

Accumulation
~~~~~~~~~~~~

Each visibility ``i`` of the batch has a running sum ``(S_I, S_Q)``. For the
first facet the sum is the facet's term; for each later facet it is
``sat(S + term, 32)`` for each part, in facet order. After the last facet the
output is ``pred_data = {S_Q, S_I}``. With ``F = 1`` the output is the term
itself.

From release 1.5 (``ID`` revision 3) an add that saturates on I or Q for a
visibility whose valid marker stands at the add sets the sticky bit
``STATUS[10]`` (``doc/interface.rst``, Accumulator saturation). The
microarchitecture, made in metal on release 1.4's base layers, is in Release
1.5 below.

Pipeline and latency
--------------------

Edge numbers count from E0, the rising edge of ``core_clk`` at which the batch
buffer samples a visibility's read address. The row pairs of the support are
read one per cycle, so row pair ``p`` is ``p`` edges behind the times below.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - E0
     - batch buffer read
   * - E1
     - record register
   * - E2
     - tile-local row and column, kernel phases, support bounds; phase products start
   * - E3
     - grid bank addresses registered beside each bank; kernel table addresses
   * - E4 to E7
     - grid read of row pairs 0 to 3, one per edge; kernel tables read at E4
   * - E5
     - bank data captured beside each bank
   * - E6
     - bank data registered at the lane's edge
   * - E7
     - bank rotation, selecting the 3 words of the lane's group; phase ready
   * - E8
     - cell alignment to 8 cells; weights formed over E5 to E8
   * - E9, E10
     - 16 multipliers per lane
   * - E11, E12
     - adder tree, 8 products to 1, real and imaginary
   * - E13 to E16
     - row accumulator, one row pair per edge, cleared by the first
   * - E17
     - lane sum
   * - E18
     - round and saturate to 26 bits
   * - E19
     - quadrant pre-rotation
   * - E20 to E39
     - CORDIC iterations 0 to 19
   * - E40, E41
     - gain multiply; accumulation buffer read at E41
   * - E42
     - round to 32 bits; buffer word captured
   * - E43
     - saturating add of the buffer word
   * - E44
     - output register, or write-back to the accumulation buffer

The output register is loaded at E44, so ``pred_valid`` and ``pred_data`` are
sampled by the receiver at E45. The latency from the last-facet read of a
record to its output is therefore exactly 44 cycles. This is the bound of the
block requirements at two row lanes, and no stage can be added.

Three stages above the bare minimum sit on the paths that are long by
construction: the bank addresses along the 194 um bank row (E3), the bank
data on its way to the lane (E6), and the lane sum ahead of its rounding
(E17). Every other long path must be closed by balancing and by cloned
registers.

The write-back of visibility ``i`` at E44 lands before the next read of the same
entry, which comes at the next pass's E41, at least 45 edges after this pass's
E0. Accumulation buffer entry ``i`` is in bank ``i[0]`` at address ``i[8:1]``, and
consecutive reads alternate banks, so a read and a write never meet on one
bank.

ROW_LANES
~~~~~~~~~

``ROW_LANES`` is 2 in this implementation. Lane 0 reads the even tile rows and
lane 1 the odd ones, so each row pair is read in one cycle and a visibility
takes 4 cycles. The one-lane build that the block requirements also accept
(8 cycles a visibility, latency 48) is not implemented. The identification
register reports the lane count.

Issue rule
----------

Passes are numbered ``n = 0, 1, 2 ...`` from reset, in the order in which they
run, and tile ``n`` of the fill port belongs to pass ``n``. Let ``P[n]`` be the
E0 edge of the first visibility of pass ``n``. Visibility ``i`` of the pass is
read at ``P[n] + 4 i``. ``P[n]`` is the earliest edge that meets every one of
these conditions:

1. ``P[n] >= P[n-1] + 4 L[n-1]`` (the previous pass's last read plus 4). This
   does not apply to the first pass after reset.
2. ``P[n] >= T[n] + N_FILL``, where ``T[n]`` is the edge at which the tile's
   last beat (beat 511) was accepted on the fill port and ``N_FILL = 16``.
3. For the first pass of a batch, ``P[n] >= R[b] + 2``, where ``R[b]`` is the
   edge at which the batch's last record (record ``L - 1``) was accepted on the
   visibility port.

The output of visibility ``i`` of a batch with ``F`` facets is sampled at
``P[n] + 4 i + 45`` for its last pass ``n``. Every edge here is a rising edge of
``core_clk`` at which the named transfer was accepted (valid and ready both
high).

``N_FILL`` covers the fill path (2 stages), the write of the tile's last words
into their banks while the previous pass still reads the other slot, and the
4 edges from E0 to the first grid read. Every bank is idle on at least one of
the 4 read edges of each visibility, so a bank is never read on more than 6
edges in a row, and its two buffered words are written within 15 edges of
the second one's arrival (``T + 17``). The first read of the pass comes at
``P[n] + 4 >= T + 20``. The reference model checks that no read of a pass comes
before the last write of its tile, over the position patterns of the
fill-rate sweep.

Conditions 2 and 3 are taken at the ports, so the issue time never depends on
the positions of earlier visibilities. The testbench predicts every output
cycle from the accepted transfers alone.

Batch buffer
------------

The batch buffer holds 512 records in two 256 x 64 SRAMs. Record ``i`` of a
batch is stored in bank ``i[0]`` at address ``i[8:1]``. Records are accepted in
order, at up to one a cycle, and each is written 1 edge after it is accepted.
While no pass is running, a batch whose ``START`` has been accepted takes its
records on consecutive edges from a source that never stalls.

``vis_ready`` is low until a ``START`` has been accepted for the records that
would come next. While a batch is running with a start queued, the next batch's
record ``i`` is accepted only once the running batch's last pass has read entry
``i``. A record write never meets a read on its bank, because ``vis_ready`` is
low in the cycle before a read edge of the next record's bank. During the last
pass, record ``i`` of the next batch can therefore be accepted 1 edge after
entry ``i`` is read, and its last record at ``P + 4 (L - 1) + 1``. Its first pass
then starts at ``P + 4 L`` with no gap.

The record format is ``{last, 3'b0, w, v, u}``. The ``last`` bit must be set on
record ``L - 1`` and only there. A record that breaks this sets the record
marker error in ``STATUS``, and is still used as counted.

Grid cache
----------

Bank map
~~~~~~~~

A tile is 64 x 64 cells. A tile row holds 16 words of 4 cells, cell ``4 w + c`` in
bits ``[32 c + 31 : 32 c]`` of word ``w``. Word ``w`` of row ``r`` of slot ``s`` is
stored in bank ``b`` at address ``a``::

    b = {r[0], (w[1:0] + r[2:1]) mod 4}
    a = {s, r[5:1], w[3:2]}

Banks 0 to 3 (group 0) hold even rows and banks 4 to 7 (group 1) odd rows.
Lane 0 takes the even tile row of each row pair and lane 1 the odd one, so a
lane reads only its own group. For the support row offset ``j`` of row pair
``p``, lane ``L`` takes ``j = 2 p + (L xor row0[0])``.

A lane's row needs words ``w0 = col0 >>> 2`` to ``(col0 + 7) >>> 2``, which is 3
words, or 2 when ``col0`` is a multiple of 4. Words outside 0 to 15, and rows
outside 0 to 63, are not read. Three words lie in three different banks, so at
least one bank of each group is idle in every cycle. Across the 4 rows of a
visibility ``r[2:1]`` takes 4 consecutive values, so the idle bank visits all
four banks of the group.

Fill
~~~~

A fill beat carries row pair ``m`` and word ``k``: cells ``(2 m, 4 k .. 4 k + 3)`` in
its low 128 bits and ``(2 m + 1, 4 k .. 4 k + 3)`` in its high 128 bits, each word
laid out as above. Beat ``n`` of a tile has ``k = n[3:0]`` and ``m = n[8:4]``, and
``fill_last`` is set on beat 511 only. Both halves go to bank ``(k + m) mod 4`` of
their group.

A beat is accepted at edge ``T``, held in the input register at the west edge,
and carried by a second register stage towards the banks. It is entered into
the fill buffers of its two banks at ``T + 2``. Each bank has a fill buffer of
two words. A buffered word is written into its SRAM at the first edge, at
least 2 after its arrival, at which the bank is not read. Reads always have
priority.

``fill_ready`` is a registered output. A credit counter for each bank at the
west edge counts that bank's free buffer words. It is decremented when a beat
is accepted and incremented 2 edges after the bank writes a word, which is the
time the free status takes to come back along the bank row. A beat is accepted
only when both of its banks have a free word, the tile's slot is free, and the
core is out of reset. With no grid reads, the credits come back in time for
the next beat to the same bank, so a source that never stalls has all 512
beats of a tile accepted on consecutive edges.

A slot is free once the last grid read of the pass that used it has been
made. That read is at E7 of the pass's last visibility, and the first beat of
the next tile for the slot can be accepted from the following edge. Tile ``n`` goes to slot ``n[0]``. Any beat whose ``fill_last`` disagrees with
its position in the tile (set before beat 511, or clear on it) sets the fill
marker error in ``STATUS``, and the beat is still used as counted.

Fill rate
~~~~~~~~~

The fill must take at least one beat every two cycles while a pass reads at
full rate, for every pattern of visibility positions, so that a 512-beat tile
loads within one pass of 256 visibilities. The reference model measures the
rate with a cycle model of the banks, buffers and credits, over constant,
alternating and random positions and over every start column and row.

A batch of fewer than 256 visibilities can run slower than one visibility
per facet every 4 cycles, because each of its passes waits for its tile
(Issue rule, condition 2).

Facet scheduler
---------------

The scheduler holds the start queue (one running batch and one queued start),
walks the facets, and issues one visibility every 4 cycles. Facet ``f`` of
every batch uses facet table entry ``f``. A batch counts as running from its
``START`` until the output register loads its last visibility. At that edge a
queued start becomes the running batch. Until then the queued start stays
queued, even while its first pass already runs, so a ``START`` in that window
is refused. For each pass the scheduler reads the facet's entry from the facet
table (one 64 x 256 SRAM) into one of two parameter register sets. Each
visibility carries a select bit for its set and its tile slot, so a facet
change never stalls the pipeline.

Table writes over the register port are refused while a batch runs or a start
is queued, so the tables are stable during a batch.

Register port
-------------

The register port runs on ``cfg_clk`` (250 MHz), asynchronous to ``core_clk``.
The ``cfg_clk`` side takes a request and holds address, write data and write
enable in registers, then raises a request level that the core synchronizes
with two flops. The core performs the access, drives read data and error,
and raises its acknowledge level, which the ``cfg_clk`` side synchronizes with
two flops before it captures the answer and pulses ``cfg_ack``. The request
level then falls, the core drops its acknowledge, and the ``cfg_clk`` side
waits until it sees the acknowledge low before it takes the next request. The
address and data crossing is qualified by the synchronized request, and the
answer by the synchronized acknowledge.

Table words of 96 or 256 bits are staged in the core, 32 bits at a time, and
written to their SRAM by the write of their last part.

From release 1.2 a table part is also read back (``doc/interface.rst``,
Table read-back; review rows R16 to R22). The core holds its acknowledge back
for four ``core_clk`` cycles while it addresses the kernel tables, reads
them, captures their words in the kernel tables' capture registers (free
while no batch runs) and reads the facet table, whose 256-bit output goes
straight to the answer word by part. Three flops count those cycles
(``u_regs.fetch_step``). The change is made by ``eco/rtl.patch`` on a copy
of the RTL of release 1.1 (``runs/eco.rst``).

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized
by two flops into its clock and then used as a synchronous reset, so a
domain's registers take the reset from the third or fourth edge after the
pin falls, and leave it at the third or fourth edge after the pin rises.
Registers that hold only data have no reset.

A core reset alone clears the batch buffer pointers, the start queue, the
scheduler, the fill path and credits, the pipeline's valid bits and the status
error bits. ``vis_ready``, ``fill_ready`` and ``pred_valid`` are low from the
third or fourth edge after the pin falls until the third or fourth edge after
it rises, so the first transfer can be accepted at the fourth or fifth edge.
An output that the output register loaded before the reset takes effect is
still given. A transfer accepted just before the reset takes effect belongs
to the partial tile or batch, which is dropped, and the sources must restart
at a tile and a batch boundary. The core's half of the register-port
handshake is not cleared: it keeps its acknowledge, error and read data until
it sees the request fall, and it answers every request that it sees in reset
with an error.

A ``cfg_clk`` reset alone returns the ``cfg_clk`` side to idle with ``cfg_ack``
low. The request level falls, and the core side returns to idle when it sees
it fall. An access that the core performed before it saw the request fall
stays performed. It is acknowledged only if its answer reaches the
``cfg_clk`` side before that side's synchronized reset.

``cfg_rst_n`` is also synchronized by two flops into ``core_clk``. From the
third or fourth ``core_clk`` edge after the pin falls until the third or
fourth ``core_clk`` edge after the pin rises, the core's half answers every
request that it sees with an error and performs none. The request level is
not defined until the ``cfg_clk`` side's reset has cleared it, which takes up
to 4 ``cfg_clk`` cycles: at power-up the core can leave its reset first, and
without this rule it could take a random level as a request and perform a
random access.

SRAM contents are not reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be low for at least 4 ``core_clk`` cycles. Two cycles cover
the synchronizer, and the synchronized reset is then asserted for at least two
edges. The first clears every valid bit and pointer. The second is needed by
the marker delay line, whose stages pass their inputs on in reset too, so that
a marker that one stage takes in the first reset edge is cleared by the second
(``make mutant-proof`` proves this for the line's reset).

``cfg_rst_n`` must be low for at least 6 ``cfg_clk`` cycles, with ``core_clk``
running. Counted in ``cfg_clk`` edges after the pin falls, the ``cfg_clk`` side
is in reset and its request level falls by the fourth. The core sees the fall
within 4 ``core_clk`` cycles, less than one ``cfg_clk`` cycle, and drops its
acknowledge, and the acknowledge synchronizer shows the drop by the seventh
edge. The ``cfg_clk`` side leaves reset at the third or fourth edge after the
pin rises, the ninth at the earliest, so it sees the acknowledge low and never
takes a stale answer.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
   * - ``core_clk``
     - 709 ps
     - 10 ns
   * - ``cfg_clk``
     - 4.0 ns
     - 10 ns

The two clocks are asynchronous. Setup uncertainty is 21 ps and hold
uncertainty 8 ps on both. In ``shift`` mode ``scan_en`` is 1 and both clocks run
at 100 MHz. Every flop is a scan flop with a synchronous reset or none. Scan
chains never mix the two clocks, so no lockup latches are needed. There are 18
chains (``scan_in[17:0]``, ``scan_out[17:0]``). Chain 17 holds the 84
``cfg_clk`` flops, and chains 0 to 16 share the 17,000 ``core_clk`` flops of the
first synthesis, about 1,000 each, so that no chain holds more than 1,100.

Clock gates are the kit's integrated clock gate behind a wrapper, with their
test enable on ``scan_en``. Every SRAM's clock is gated in cycles that do not
access it, as are register banks that load rarely (fill buffer words, staging
and parameter registers).

From release 1.3 the datapath's registers are gated where they idle
(runs/power.rst). The phase, the rotator with its gain stages, the index
delay and the accumulator's buffer word and sum take a new value once per
visibility and facet, every fourth cycle in a pass. Each of their stages has
a gate of its own, opened by the valid marker at the stage's input (the
register at E(k+1) is clocked when ``valid_e[k]`` is set), so a stage holds
its value between visibilities, where nothing reads it. The weights, the two
lanes and the grid cache's read path work in every cycle of a pass and have
one idle gate each. The weights open while a visibility stands at E4 to E10
and the lanes while one stands at E8 to E15, both from a register that looks
one stage ahead along the marker line, and the read path opens from a row
pair's request until its cells have fallen back to zero after E8. From
release 1.4 the read path's gate also clocks the capture registers at E5
beside the banks, which take the SRAMs' read data. With E5 on the free clock
and E6 below the gate, the two shared only the top of the tree, and the 5%
derate on the rest of their clock paths took 1,181 hold cells at release 1.3
(runs/clock_tree.rst). The gate is open at every edge that loads E5 for a
row pair, since its enable holds while the pair stands at E4. The fill
port's word stage opens only for a beat in its input register.

A gate must be open in every cycle in which a register below it takes a value
that is read. Three rules follow, and the RTL keeps to them. No valid bit is
gated: the marker line (E2 to E39), the accumulator's markers and the lanes'
first-row markers stay on the free clock, since a valid bit on a gate opened
by its input alone would keep a 1. No register with a synchronous reset is
gated. The kernel tables keep their own write and capture gates, and no unit
gate covers them, so table writes land while the datapath idles. Latency and
throughput are unchanged cycle for cycle.

Floorplan
---------

The outline is a 4:3 rectangle at 62% utilization, where utilization is
standard-cell and macro area over the core area less the keep-out. It is set
at RTL freeze from the synthesized area. The 15 macros total 18,410 um2.

The RTL was frozen at commit f57400d, and from then on an RTL change needs a
reason from a report, a review or a failing test. The frozen RTL synthesizes
to 78,077 cells and 29,859 um2 with the macros. One change has been made since:
commit 692b979 declares the two-dimensional register arrays packed, because
the sign-off rtl check paired the accumulator's bank selects crosswise
(runs/rtl_check.rst, review row R15). It changes no function, and the RTL
then synthesizes to 76,892 cells with the same 17,309 registers (release 1.1
run). The table read-back of release 1.2 was made as a patch on a copy of
this RTL (Register port above), and release 1.3 folds it into the sources and
adds the clock gates of Clocking above, a change after freeze whose reason is
the power report (runs/power.rst). Release 1.4 moves the grid read path's E5
capture registers under the read-path gate, whose reason is the hold report
of the clock gates (runs/clock_tree.rst). Neither changes a port or the outline. Scan flops, taps, the clock
trees and repair add about 9% of that on the way to the routed layout, and
utilization counts them, so the outline is sized for the routed area of the
frozen RTL's first layout (32,678 um2, on a trial outline of 257.58 x 193.32
um at 67.8%):

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core area less the keep-out at 62%
     - 32,678 / 0.62 = 52,706 um2
   * - core area with the 40 x 40 um keep-out
     - 54,306 um2
   * - core (4,983 sites by 748 rows)
     - 269.082 x 201.96 um, 54,345 um2
   * - die
     - the core, 54,345 um2

On this outline the first layout placed at 60.5% and routed at 61.9%.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
   * - fakeram_256x128 (grid banks, kernel tables)
     - 10
     - 16.72 x 84.0
   * - fakeram_256x64 (batch and accumulation buffers)
     - 4
     - 16.72 x 42.0
   * - fakeram7_64x256 (facet table)
     - 1
     - 33.25 x 46.8

A 40 x 40 um keep-out at the southwest corner holds the chip's process and
thermal monitor. It takes no cells, macros or pins, and a routing blockage
covers M1 to M4 there.

The grid banks form one row flush with the south edge, east of the keep-out.
Group 0 is the west half and group 1 the east half. Each group is two mirrored
pairs facing a pin channel, and the capture flops sit at each channel's mouth.
Lane 0 is placed north of group 0 and lane 1 north of group 1. The kernel
tables are a mirrored pair flush with the north edge over the seam between the
lanes, so their taps drop into both lanes, and the lanes spread north on
either side of them. The facet table is flush with the north edge west of the
kernel tables, under the register-port pins. The batch buffer is a mirrored
pair in the northwest corner, beside the visibility pins, and the accumulation
buffer a mirrored pair in the northeast corner, beside the output pins. The
rotation unit lies east of centre, between the lanes' combine point and the
accumulation buffer.

Pins: ``fill_*`` on the west edge low, ``vis_*`` on the west edge above them,
``pred_*`` on the east edge, and the register port, clocks, resets and scan on
the north edge. The south edge has no pins.

Signals route on M1 to M7. The supply straps are on M8 (horizontal) and M9
(vertical), which are the block's power pins.

Clocking
~~~~~~~~

``core_clk`` enters at the middle of the north edge. Its root buffer sits
beside the pin and drives a trunk down to the centre of the core, where the
tree splits west and east and then into the regions of the data flow: the
grid bank row along the south edge, the two lanes, the rotation unit east of
centre, the batch and accumulation buffers in the north corners, and the
port registers along the west and east edges. Below the trunk the tree is
built by the tool from clusters of up to 30 registers within 40 um, mostly
with BUFx10 leaf buffers, 7 to 9 buffers deep. It is bounded to 20 ps of
skew, and the clock wires are estimated on M5 and routed on M4 to M7.

Every SRAM clock passes through a clock gate of its own (the wrapper's
ICGx8DC, upsized from the one synthesis gives, to keep the slew at the SRAM
pin within the limit). The gates leave the tree while it is built, because
the tool would otherwise balance them as a separate macro tree. Afterwards
each gate is hung on the tree net that clocks its SRAM 20 ps ahead of the
registers' mean. The SRAM inputs need 50 ps of hold at every corner, while
the paths out of the SRAMs have over 200 ps of setup slack, so the early
clock saves hold cells. The delay that a gate's load adds to the registers
below a net counts against that net, and the buffer driving a gate is made
at least BUFx12f. A gate and its wire on a small branch buffer once held
three leaves of the west port registers 30 ps late. After the gates are
hung, every leaf buffer that arrives more than 10 ps after the leaves' mean
moves to an earlier branch nearby.

The unit clock gates divide the tree into gating domains, each named by the
gates above it. The SRAM gates are hung only in the free domain, above every
unit gate, because no unit's enable covers every access of an SRAM. A late
leaf moves only to a branch below the same gates, and the stage fails if any
register or SRAM ends below other gates than it started under.

The port budgets count from the mean clock arrival at the port registers, so
those registers must stay within 5% of the period (35.45 ps) of that mean at
every corner and mode. ``cfg_clk`` has a tree of its own, 3 buffers deep,
for its 84 registers on the north edge.

.. list-table::
   :header-rows: 1

   * - figure (release 1.1 run, commit d172c42, extracted, SS)
     - value
   * - core_clk insertion, registers
     - 352.9 to 388.1 ps, mean 370.7 ps
   * - core_clk skew, registers (``make clock-tree``)
     - 35.1 ps
   * - core_clk skew at FF
     - 22.6 ps
   * - SRAM clock pins
     - 39.7 ps ahead to 13.6 ps behind the registers' mean (grid banks 1
       and 2 behind)
   * - port registers, largest distance from their mean
     - 14.4 ps at SS, 8.8 ps at TT, 9.3 ps at FF
   * - cfg_clk insertion and skew
     - 155.2 to 158.7 ps, 3.6 ps

In release 1.0 (commit 16eaa67) the registers' skew was 26.2 ps and every
SRAM clock was 21 to 42 ps ahead. The new synthesis and scan order of 1.1
changed the tree, and the hang of the SRAM gates no longer puts every gate
ahead. Hold at the SRAM inputs still passes at every corner.

Power
~~~~~

For IR analysis each 256 x 128 macro draws 1.5 mW and each 256 x 64 or
64 x 256 macro 0.8 mW at full rate, on top of the kit model's own clock-pin
power. SRAM figures rest on a typical-only abstract model and are estimates.

Spare cells
-----------

The chip carries 32 of these tiles, and a change that comes after the chip's
base layers are frozen can only be made in metal. From release 1.4 the block
carries spare cells in its base layers, so that a small change is made by
rewiring them. They are sized for a few gates of control logic and a handful
of flops in any unit, the register port's ``cfg_clk`` logic included. A
change the size of release 1.2's table read-back (530 gates and 3 flops) is a
base change.

A cluster holds 16 cells, all in the RVT flavour that most of the design's
logic uses, at sizes that synthesis and repair already use:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
   * - flop
     - SDFHx1_ASAP7_75t_R (the design's scan flop)
     - 2
   * - clock gate
     - ICGx1_ASAP7_75t_R (the cell of ``aq_clock_gate``)
     - 1
   * - NAND, NOR
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 2 each
   * - XOR, XNOR
     - XOR2x2_ASAP7_75t_R, XNOR2x2_ASAP7_75t_R
     - 1 each
   * - AND-OR, OR-AND
     - AO21x1_ASAP7_75t_R, OA21x2_ASAP7_75t_R
     - 1 each
   * - inverter, buffer
     - INVx2_ASAP7_75t_R, BUFx2_ASAP7_75t_R
     - 2, 1
   * - tie-high, tie-low
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1 each

The clusters sit on a grid of 12 by 9 equal squares over the core, 22.4 um on
a side. Each square that has room on its rows gets one cluster on two
adjacent rows, as near the square's centre as the taps allow, and never in a
macro, its halo, the keep-out or a pin channel. Squares that lie wholly in
macros get none. On the release 1.3 floorplan this gives 73 clusters and
1,168 cells of 155.4 um2, which adds 0.3 points to the utilization (61.7%
routed at release 1.3). Every row site then lies within 25 um, counted along
x plus along y, of a spare of each kind. The largest such distance on that
floorplan is 24.4 um, to a flop.

Every input of a spare gate, the clock gate's three inputs included, is on
the tie-low cell of its cluster, never on a rail, so a change cuts and adds
metal only. Gate outputs stay open, and the tie-high cell's output is left
for a change that needs a constant 1. The spare flops are clocked and
scanned like any other register. Each has its clock from a leaf of the free
domain beside it, D on the tie-low cell and ``scan_en`` on SE, and it sits in
the scan chain of its region. The second flop of a cluster over the register
port (50 to 120 um by 140 um to the north edge) takes ``cfg_clk`` and sits in
chain 17. We chose this over flops tied off entirely because the design is
full scan, so every flop must be on a chain, and because a flop on a chain is
tested with the rest. A change that takes a spare flop therefore uses a
known-good flop, and needs no new clock or chain wire, only its D and Q
rewired. The cost is the clock pin's power, about 1.7 uW a flop or 0.25 mW for
the 146 flops.

A change that needs a gated clock takes a spare clock gate. Its clock input
is cut from the tie and wired to the nearest leaf net of the free domain, its
enable to the new logic, and its output to the flops that it gates, whose
clock pins move from their leaf to the gate. The flops keep their places in
their chains.

The flow inserts the spares after the power grid and the scan flops and
before global placement. They are fixed, and dont_touch from the moment they
are placed, except the flops, which the tree builder must connect and which
become dont_touch after the clock tree and the chain reorder. Repair, hold
repair and fill never size, buffer, move or remove them. Each cell is named
``spare_CC_RR_KINDn`` after its column and row on the grid (for example
``spare_03_05_nand1``), and the tie nets ``spare_CC_RR_lo`` and
``spare_CC_RR_hi``. The names reach the final netlist, the DEF and the GDS
unchanged. The RTL has no spares.

The flow writes the list of spares (name, cell, place, cluster and clock) as a
hand-off view. A metal-only change is made by the ECO stage on a routed
database. It takes only spares within 40 um of the pins that it connects, so
that no new wire is longer than a typical repair buffer's net, and stops
where the change needs more. It writes the list of the spares that it used
and the list of those still free, which replaces the hand-off list.

Release 1.5: accumulator saturation in metal
--------------------------------------------

Release 1.5 adds ``STATUS[10]``, accumulator saturated, and ``ID`` revision 3
(``doc/interface.rst``, Registers and Accumulator saturation) on the base
layers of release 1.4, which the chip's tiles have frozen. The change is made
only in metal, with the spare cells above, and never in ``rtl/``: the RTL
change is ``eco/rtl.patch``, applied to a copy of the RTL of release 1.4.

The RTL change says exactly what the metal change builds:

- **Saturation event.** In ``aq_accumulator`` the add of each part saturates
  when the 33-bit sum's two top bits differ (``overflow_i``, ``overflow_q``).
  The event ``valid_e42 & (overflow_i | overflow_q)`` is registered at E43 in
  ``saturated_e43``, a flop with no reset on the free clock beside the add.
  The add's operands sit on stage gates with no reset and keep the last
  visibility's values, so the event is qualified by ``valid_e42`` and by
  nothing wider. A qualifier such as a running batch would set the bit again
  from stale operands after a clear between passes, with no new saturation.
  ``valid_e42`` is reset, so the event is low from the first cycle after a
  core reset.
- **Sticky bit.** In ``aq_regs`` the register ``saturated`` is set at the next
  edge (E44) from ``saturated_e43``, cleared by a performed write to
  ``STATUS`` with bit 10 set, and reset by the core reset. A set and a clear
  in one cycle leave it set. ``STATUS[10]`` reads it.
- **ID.** ``aq_pkg::ID_VALUE`` takes revision 3.

In release 1.4's netlist the add's saturation is formed by two nets for each
part, positive and negative overflow, each driving the 32 result muxes of its
part. The event is formed from their complements, so each of the four nets
gains one gate input: a NAND2 for each part and an OA21 with the valid
marker, two gates to the event flop, because the overflow nets end the add's
longest paths. The event flop takes a spare ``core_clk`` flop in the cluster
beside the add. The sticky bit takes a spare ``core_clk`` flop in a cluster
over the register file, with an OA21 ahead of it that the event reaches last.
The read-back of bit 10 and of ``ID[8]`` (the revision's change) joins the
existing read data of the answer register at its D pin with an AO21 each.

``eco/saturation.tsv`` lists the gates by spare kind and the nets of release
1.4's netlist that they connect, with the reason for each net. Two nets that
the change needs exist in that netlist only in forms that are no use to it:
the ID read is formed from the performed read of ID, START or STATUS and the
two low address bits, and the core reset is taken from the leaf of its tree
beside the register file. ``scripts/eco_bind.py`` binds each gate to the free
spare of its kind with the least wire to its pins and its placed neighbours,
takes a flop only from the spares of the clock that the change names, and
writes the change that the stage reads (``flow/eco_metal.tcl``). The stage
refuses a spare flop whose clock pin is not fed from that clock.

The register file is about 200 um west of the accumulator. The reach rule
stays at 40 um, and a net beyond it is relayed through spare inverters and
buffers, one cluster at a time, because a relay of single inverters is faster
than the cluster's buffer and the spare clusters are 22.4 um apart. The event
takes 10 hops (an odd count of inverters, as the flop's output is the event's
complement), and ``req_wdata[10]`` takes 3 to the clear's gate.

The change's wires are guided by the global route on M2 to M4. The detailed
router keeps its whole range, M2 to M7: with its top layer set below the
base's wires it took those wires up and routed the whole block again, so it
can't be held to fewer layers than the base uses. It takes a few vias and
wires of the change up to M5, M6 and M7 where M2 to M4 are full, so the
change's masks are M1 to M7 and their vias. M8 and M9 with V7 and V8 (the
power grid) are unchanged, and the release's configuration freezes them.

