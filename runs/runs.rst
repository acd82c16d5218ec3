Runs
====

Slack is at SS for setup and at SS / FF for hold, in ps, as the flow's stage
reports give it (estimated wires before routing, extracted after). Area is
standard cells and macros. Each run that decided something has its own
record, named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - bd7071c
     - synthesis
     - -48 (ideal clock)
     -
     -
     -
     -
     - 29,682
     - synthesis.rst
   * - trial layout, 262 x 197 um, 16 chains
     - before bd7071c
     - placement
     - +13.8
     - 0
     -
     -
     -
     -
     -
   * - same
     -
     - detailed route
     - +30.5
     - 0
     - +18.9 / +9.1
     - 0
     - 0
     - 32,358 (64.7%)
     -
   * - first whole sign-off
     - mixed
     - sign-off
     - +31.7
     - 0
     - +9 (FF)
     - 0
     - 20,497 (V6)
     -
     - first_signoff.rst
   * - frozen RTL, outline from synthesized area, 257.58 x 193.32 um
     - f57400d
     - placement
     - +18.5
     - 0
     -
     -
     -
     - 31,965
     - outline.rst
   * - same
     -
     - detailed route
     - +16.0
     - 0
     - +23.5 / +9.2
     - 0
     - 0
     - 32,678 (67.8%)
     - outline.rst
   * - frozen outline, 269.082 x 201.96 um
     - 2285833
     - placement
     - +13.9
     - 0
     -
     -
     -
     - 31,902 (60.5%)
     - outline.rst
   * - same
     -
     - clock tree
     - +1.0
     - 0
     - +22.3 / +10.0
     -
     -
     -
     -
   * - same
     -
     - global route
     - +12.6
     - 0
     - +30.8 / +10.3
     - 0
     -
     -
     -
   * - same
     -
     - detailed route
     - +20.6
     - 0
     - +20.5 / +10.1
     - 0
     - 0
     - 32,642 (61.9%)
     - outline.rst
   * - whole sign-off, frozen outline
     - 34b567d
     - sign-off
     - +23.5
     - 0
     - +29.8 / +10.0
     - 0
     - 9,148 (M5.W.3)
     - 32,513
     - signoff_frozen.rst
   * - 84 nm cut pitch, slew repair after hold
     - 0dfa1e6
     - detailed route
     - +16.4
     - 0
     - +22.5 / +9.2
     - 0
     - 0
     - 32,933 (62.4%)
     - signoff_frozen.rst
   * - second slew repair after hold
     - 47fba09
     - placement
     - +13.2
     - 0
     -
     -
     -
     - 31,900
     -
   * - same
     -
     - clock tree
     - +15.1
     - 0
     - +12.7 / +10.0
     -
     -
     -
     -
   * - same
     -
     - global route
     - +12.2
     - 0
     - +22.7 / +1.7
     - 0
     -
     -
     -
   * - same
     -
     - detailed route
     - +18.3
     - 0
     - +19.3 / +4.8
     - 0
     - 0
     - 32,934 (62.4%)
     -
   * - same, sign-off slack and electrical only
     - 47fba09
     - sign-off
     - +26.1
     - 0
     - +20.8 / +0.4
     - 0
     -
     -
     - signoff_frozen.rst
   * - whole sign-off
     - 47fba09
     - sign-off
     - +26.1
     - 0
     - +20.8 / +0.4
     - 0
     - 0
     - 32,805
     - signoff_second.rst
   * - SRAM clocks ahead, late leaves moved, route stage ends on hold
     - 74abff5
     - clock tree
     - +3.6
     - 0
     - +19.3 / +10.0
     -
     -
     -
     - clock_tree.rst
   * - same
     -
     - global route
     - +17.3
     - 0
     - +20.4 / +10.1
     - 0
     -
     -
     -
   * - same
     -
     - detailed route
     - +20.0
     - 0
     - +19.5 / +9.7
     - 0
     - 0
     - 32,644 (61.9%)
     -
   * - same, sign-off clocks, slack and electrical only
     - 74abff5
     - sign-off
     - +23.1
     - 0
     - +9.6 (FF)
     - 0
     -
     -
     - clock_tree.rst
   * - release run, clean clone, ``make signoff``
     - 16eaa67
     - sign-off
     - +23.1
     - 0
     - +20.3 / +9.6
     - 0
     - 0
     - 32,515
     - release.rst
   * - two-dimensional register arrays packed
     - 692b979
     - detailed route
     - +13.3
     - 0
     - +15.3 / +8.4
     - 0
     - 0
     - 32,501 (61.6%)
     - rtl_check.rst
   * - same, sign-off rtl check only
     - 692b979
     - sign-off
     -
     -
     -
     -
     -
     -
     - rtl_check.rst
   * - release candidate, clean clone, ``make signoff`` (own fanout check
       failed, stopped after gate simulation)
     - ef0f54c
     - sign-off
     -
     -
     -
     -
     -
     -
     - release.rst
   * - repeated register inputs merged, light scan chain ends
     - d172c42
     - detailed route
     - +32.7
     - 0
     - +16.1 / +9.6
     - 0
     - 0
     - 32,555 (61.7%)
     - release.rst
   * - release run 1.1, clean clone, ``make signoff``
     - d172c42
     - sign-off
     - +39.0
     - 0
     - +17.6 / +9.6
     - 0
     - 0
     - 32,426
     - release.rst
   * - release bars, ``signoff run --release`` on the same build
     - d172c42
     - sign-off
     - +39.0
     - 0
     - +17.6 / +9.6
     - 0
     - 0
     - 32,426
     - release.rst
   * - ECO of 1.2, first stage run (repair took out two patch gates that
       the script still held; stopped)
     - before 37f9dec
     - ECO stage
     -
     -
     -
     -
     -
     -
     - eco.rst
   * - ECO with dont_touch only (5 cells of 1.1 shifted a site; frozen
       placement failed)
     - before 37f9dec
     - ECO stage, sign-off frozen
     - +32.4
     - 0
     - +16.1 / +9.6
     - 0
     - 0
     -
     - eco.rst
   * - ECO with 1.1's cells locked in repair
     - 37f9dec
     - ECO stage (detailed route)
     - +32.4
     - 0
     - +16.1 / +9.6
     - 0
     - 0
     - 32,623 (61.9%)
     - eco.rst
   * - ECO sign-off checks frozen, slack, electrical, clocks, sdc on that
       layout (``--only``)
     - b1a53d0
     - sign-off
     - +37.9
     - 0
     - +17.6 / +9.6
     - 0
     -
     -
     - eco.rst
   * - release run 1.2, clean clone, ``make signoff`` (1.1 PASS, ECO
       parasitics failed on the new flops' names; stopped)
     - b1a53d0
     - sign-off
     - +37.9
     - 0
     - +17.6 / +9.6
     - 0
     -
     -
     - release.rst
   * - flops' names escaped; ECO half of ``make signoff`` on the same clone
     - c316980
     - sign-off
     - +37.9
     - 0
     - +17.6 / +9.6
     - 0
     - 0
     - 32,494
     - release.rst
   * - folded sources of release 1.2, flow of release 1.1 (baseline of 1.3)
     - 1ece0f1
     - detailed route
     - +20.6
     - 0
     - +20.2 / +7.1
     - 0
     - 0
     - 32,646 (61.9%)
     - power.rst
   * - G1: per-stage and idle clock gates, clock-tree stage of 1.1 (working tree)
     - after 1ece0f1
     - detailed route
     - +26.5
     - 0
     - +14.1 / +8.7
     - 0
     - 0
     - 32,789 (62.2%)
     - power.rst
   * - G2: G1 with read path and fill gates, clock-tree stage through gates (working tree)
     - after 1ece0f1
     - detailed route
     - +4.7
     - 0
     - +18.4 / +8.2
     - 0
     - 0
     - 32,805 (62.2%)
     - power.rst
   * - G3: G2 with scan chains reordered by clock leaf
     - 4a25c84
     - detailed route
     - +9.3
     - 0
     - +15.5 / +5.5
     - 0
     - 0
     - 32,552 (61.7%)
     - power.rst
   * - same, sign-off power and slack (own output folders)
     - 4a25c84
     - sign-off
     - +13.9
     - 0
     - +27.8 / +9.8
     -
     -
     -
     - power.rst
   * - release run 1.3, clean clone, ``make signoff SIGNOFF_FLAGS=--record`` (SIGNOFF PASS, 29 passed)
     - 1d05c6f
     - sign-off
     - +13.9
     - 0
     - +27.8 / +9.8
     - 0
     - 0
     - 32,423
     - release.rst
   * - spares, first layout with 10 clusters (``SPARE_PITCH=70``)
     - 5e175a1
     - detailed route
     - +17.5
     - 0
     - +28.6 / +9.1
     - 0
     - 0
     - 32,620 (61.8%)
     - spares.rst
   * - spares, whole grid of 73 clusters
     - 81d3d48
     - detailed route
     - +29.3
     - 0
     - +14.2 / +8.3
     - 0
     - 0
     - 32,823 (62.2%)
     - spares.rst
   * - same, sign-off slack, clocks and power (own output folder)
     - 81d3d48
     - sign-off
     - +37.4
     - 0
     - +9.3
     - 
     - 
     - 
     - clock_tree.rst
   * - late leaves try six nets
     - 84c0468
     - detailed route
     - +29.3
     - 0
     - +14.2 / +8.3
     - 0
     - 0
     - 32,823 (62.2%)
     - clock_tree.rst
   * - E5 under the read-path gate (RTL)
     - 1af3702
     - detailed route
     - +22.9
     - 0
     - +23.8 / +6.7
     - 0
     - 0
     - 32,680 (62.0%)
     - clock_tree.rst
   * - SRAM gates hung in two passes
     - cf35714
     - detailed route
     - +33.8
     - 0
     - +15.7 / +9.8
     - 0
     - 0
     - 32,646 (61.9%)
     - clock_tree.rst
   * - metal-only change trial on that layout
     - cf35714
     - change stage
     - +33.8
     - 0
     - +15.7 / +9.8
     - 
     - 0
     - 32,646 (61.9%)
     - spares.rst
   * - same, sign-off slack, clocks and power (own output folder)
     - cf35714
     - sign-off
     - +40.3
     - 0
     - +18.1 / +9.2
     - 
     - 
     - 
     - clock_tree.rst
   * - late leaves' branch buffers made BUFx12f (trial, not kept)
     - cf35714 and a change to flow/cts.tcl
     - sign-off slack, clocks and power
     - +39.7
     - 0
     - +26.4 / +8.9
     - 
     - 
     - 
     - clock_tree.rst
   * - release 1.4 run
     - 71b0fa0
     - sign-off
     - +40.3
     - 0
     - +18.1 / +9.2
     - 
     - 0
     - 32,646 (61.9%)
     - release.rst
   * - release 1.5 change, event through three gates to a flop by the valid marker
     - before d23df40
     - metal-only stage
     - -60.7
     - 
     - +15.7 / +9.8
     - 
     - 0
     - 
     - saturation.rst
   * - event through NAND2 and OA21, least farthest pin
     - before d23df40
     - metal-only stage
     - -16.0
     - 
     - +15.7 / +9.8
     - 
     - 0
     - 
     - saturation.rst
   * - binding by least wire; relay of nine buffers, three gates at the sticky bit
     - before d23df40
     - metal-only stage
     - -10.8
     - 
     - +15.7 / +9.8
     - 
     - 0
     - 
     - saturation.rst
   * - relay of single inverters, one OA21 at the sticky bit
     - d23df40
     - metal-only stage
     - +33.8
     - 
     - +15.7 / +9.8
     - 
     - 0
     - 
     - saturation.rst
   * - detailed router held to M2 to M5 (stopped after 28 min, 14,529 violations)
     - ad4efb9
     - metal-only stage
     - 
     - 
     - 
     - 
     - 14,529
     - 
     - saturation.rst
   * - release 1.5 run, base of release 1.4
     - ae77926
     - sign-off
     - +40.3
     - 0
     - +18.1 / +9.2
     - 
     - 0
     - 32,646 (61.9%)
     - release.rst
   * - release 1.5 run, release 1.5's configuration
     - ae77926
     - sign-off
     - +38.0
     - 0
     - +18.1 / +9.2
     - 
     - 0
     - 32,646 (61.9%)
     - release.rst
   * - size check, base (``--only size``)
     - e441edb
     - synthesis
     -
     -
     -
     -
     -
     - 29,753
     - synthesis.rst
   * - size check, release 1.5 (``--only size``)
     - e441edb
     - synthesis
     -
     -
     -
     -
     -
     - 29,914
     - synthesis.rst
