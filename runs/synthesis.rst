Synthesis and the row-lane count
================================

The first full-size synthesis (RTL of commit bd7071c, ``make synth``, SS
libraries, all three Vt flavors) gave 75,792 cells, 17,126 of them flops.
Without buffers and ties that is 75,772 cells, 90% of the planned 84,000 and
69% of the 110,000 that one sign-off run fits. With two row lanes the design
is nearest the planned size, and one lane would have taken it further below,
so ``ROW_LANES`` stays at 2.

The frozen RTL (commit f57400d) adds the register copies asked for by the
fanout check and the register-port reset hold (review row R14). Its
synthesis, from ``build/synth/cell_count.txt``:

.. list-table::
   :header-rows: 1

   * - unit
     - cells at bd7071c
     - cells at f57400d
     - flops at f57400d
   * - batch buffer, scheduler, decode
     - 2,735
     - 2,743
     - 932
   * - grid fill and cache
     - 14,063
     - 14,454
     - 6,527
   * - kernel tables and weights
     - 9,695
     - 9,647
     - 2,010
   * - kernel array, two lanes
     - 28,752
     - 29,070
     - 3,226
   * - rotation unit
     - 17,947
     - 19,525
     - 3,485
   * - accumulation and output
     - 1,765
     - 1,778
     - 714
   * - register port and resets
     - 698
     - 714
     - 413
   * - top
     - 137
     - 146
     - 2
   * - total
     - 75,792
     - 78,077
     - 17,309

At f57400d the cell area is 29,859 um2 with the 18,410 um2 of macros, and
5.7% of the cells are SLVT. The synthesis estimate of the layout met 709 ps
with 2 ps to spare. The rotation unit grew by 1,578 cells with the CORDIC
direction copies (100 more flops and the angle step selected per half word);
the growth was not broken down further.

Size check
----------

Sign-off's size check bars a synthesized netlist of more than 1.5 times the
planned 84,000 cells, so 126,000 cells with buffers and ties aside. We ran it
alone (``signoff run ... --only size``, each with its own ``--out``) on
commit e441edb, after ``make synth saturation-synth``:

.. list-table::
   :header-rows: 1

   * - configuration
     - synthesized cells
     - without buffers and ties
     - flops
     - result
   * - ``aquifer_dgr`` (base, release 1.4)
     - 76,183
     - 76,163
     - 17,316
     - pass
   * - ``aquifer_dgr_saturation`` (release 1.5, patched RTL)
     - 77,994
     - 77,974
     - 17,318
     - pass

That is 91% and 93% of the planned size, and 69% and 71% of the 110,000
cells that one sign-off run fits. The lock check passed on all five
configurations in the same runs::

    PASS  size         2 of 2 items passed, 32 s
            pass cells: 76163 cells (at most 1.26e+05), buffers and ties aside; 84000 planned
    PASS  size         2 of 2 items passed, 27 s
            pass cells: 77974 cells (at most 1.26e+05), buffers and ties aside; 84000 planned
