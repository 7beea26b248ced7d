Top IR drop: run T15 and grid trial T15g
=========================================

The top's whole sign-off run on T15 failed static IR drop at 6.90% on VDD and 6.35% on VSS against the top's share of 1.5%. Most of that figure is the way the analysis feeds each slice, not the grid. An own check, ``make check-ir-acc_top``, now stands in for that part, and a new grid for the top, tried in the pdn stage on T15's floorplan (trial T15g), halves the top's own drop.

How the sign-off feeds a slice
------------------------------

The voltage file holds each slice as one supply node, at the instance's centre:

::

    u_slice0,VDD,M1,151.4160,232.5840,0.651718
    u_slice1,VDD,M1,392.4720,232.5840,0.671053
    u_slice2,VDD,M1,633.5280,232.5840,0.692806
    u_slice3,VDD,M1,874.5840,232.5840,0.665184

The current file shows where that node's current goes. Each of the slice's 15 M6 pin shapes gets one point at x = 151.416 um, the instance's centre, and each point takes an equal 7.78 mA of the slice's 116.65 mA (81.65 mW at 0.7 V). From there the current runs along the slice's own 0.288-um M6 pin to the two nearest V6 crossings under the top's M7 straps, and hardly further. For the shape at y = 156.984 um:

::

    M6,136.2960,156.9840,M6,151.4160,156.9840,2.374e-03
    M6,151.4160,156.9840,M6,157.8960,156.9840,5.403e-03
    M6,136.2960,156.9840,M7,136.2960,156.9840,2.342e-03
    M6,157.8960,156.9840,M7,157.8960,156.9840,5.331e-03
    M6,114.6960,156.9840,M7,114.6960,156.9840,3.124e-05
    M6,179.4960,156.9840,M7,179.4960,156.9840,7.110e-05
    M7,136.2960,156.3710,M7,136.2960,156.9840,0.000e+00

All 15 shapes carry the same 7.777 mA, and the pattern above repeats on each. Of the 165 V6 crossings on u_slice0's VDD pins, the 30 beside the injection points carry 115.1 mA (98.7%), and the other 135 share 1.6 mA, none over 0.1 mA. The M7 segments carry nothing, because the M7 straps are the top's pins and so the sources. The drop is the 15.12 um of M6 to the western crossing, 19.95 ohm at 0.38 ohm a square, times 2.374 mA, which is 47.4 mV, plus 0.9 mV in the V6 array: the 48.3 mV of the report. It depends only on where the slice's centre falls between two straps. u_slice2's centre lies 0.43 um from a strap and reads 7.2 mV. That M6 belongs to the slice, whose own run already feeds these pins as ideal sources, so the metal is counted twice and the current enters at one point of each pin instead of along it. VSS behaves the same way (u_slice0 at 151.416, 232.2, 44.5 mV).

The own check
-------------

``signoff/checks/ir_drop.py`` builds the supply grid of each net from the top's DEF, with the platform's layer resistances, feeds it at the top's own M7 pin shapes as the sign-off does, puts each cell's current on its rail at its position, and spreads each slice's current evenly over the V6 vias that land on the slice's pins. It adds the slice's own drop from its sign-off report to the worst drop at its crossings and holds the sum to both levels' shares, 3%. Instance powers come from the per-instance table of the sign-off's power check (typical corner, workload activity), and the table SRAMs get the 3 mW of the limits on top. A missing file, an unread line, an instance without power or a solver residual above 1e-6 fails the check. It fails as expected on a missing power table, a truncated one and a special wire with a stray point.

On T15 (56 s, 2.4 GB, four threads):

::

    IR DROP VDD: cells in the north band draw 39.01 mA, worst 15.26 mV (2.180%) at clkbuf_14_2__f_core_clk (470.826, 466.830)
    IR DROP VDD: cells in the south band draw 119.85 mA, worst 13.14 mV (1.877%) at load_slew12249 (738.990, 152.010)
    IR DROP VDD: u_slice0 top 0.28 mV + its own 4.86 mV = 5.14 mV (0.734%), within 21.00 mV
    IR DROP VSS: worst 13.27 mV (1.896%) over the level's 10.50 mV; own cells 13.27 mV, block crossings 6.66 mV
    IR DROP FAIL: VDD, VSS (56 s)

The sign-off's analysis reads 12.67 mV at the same VDD cell, so the check stands about 20% above it on the rails. On a copy of T15's DEF with all but 6 of the 51 M7 straps of each net removed (``tests/cases/ir_sparse_grid.py``) it fails at 75.1 mV on VDD and 75.3 mV on VSS.

Causes of the top's own drop on T15
-----------------------------------

* South band: the bus registers right under the slices draw up to 4.3 W/mm2, and the M5 straps there ran 9.3 um beyond the last M6 strap. At the worst cell the drop was 3.2 mV on M6, 7.5 mV on that M5 end and 2.4 mV in the stack and rail.
* North band: the rows beside the table SRAMs end up to 5.4 um past the last M5 strap. A clock buffer of 97 uA at such an end read 3.5 mV at the stack and 11.7 mV more along 4.3 um of rail.

Trial T15g
----------

The new grid (M7 at 10.8 um and 0.16 um wide, M5 0.216 um wide, the M6 pattern ending 2 um under the slice row, an M5 pair within 1.2 um of every row end beside a table SRAM) was built by the pdn stage from T15's floorplan with T15's slice views, and checked with T15's cells at their placed positions. Placement and routing were not run. The implementation plan gives the derivation.

.. list-table::
   :header-rows: 1

   * - Figure
     - T15
     - T15g
   * - own cells, VDD, worst
     - 15.26 mV (2.18%)
     - 7.13 mV (1.02%)
   * - own cells, VSS, worst
     - 13.27 mV (1.90%)
     - 6.92 mV (0.99%)
   * - slice crossings, worst
     - 0.28 mV
     - 0.51 mV
   * - slice crossings plus the slice's own drop
     - 5.20 mV (0.74%)
     - 5.43 mV (0.78%)
   * - table SRAM crossings, worst
     - 6.66 mV
     - 2.69 mV
   * - M5 / M6 / M7 tracks taken, south band
     - 9.7% / 8.1% / 6.6%
     - 13.4% / 8.5% / 6.0%

With M5 straps of 0.12 um the trial reads 8.10 mV on VDD (1.16%) and keeps M5 at 9.8%.

The sign-off's ir item on the new grid
-------------------------------------

Run on T16's layout with signoff 1.6d (``runs/signoff/acc_top_t16.txt``): 4.46% on VDD (31.2 mV at ``u_slice2``, (633.528, 232.584)) and 4.65% on VSS (32.6 mV at ``u_slice0``), both at a slice instance's centre. Its ``ir/VDD.current.csv`` still puts the slice's current in at x = 633.528 on each of the slice's M6 supply pins, 4.68 mA into each side of each pin, so the model of the slice is the one described above; the row stays a tool row. On T19's layout, which has the same grid, the item read the same 4.46% and 4.65% (``runs/signoff/acc_top_t19.txt``).

Not run or not checked
----------------------

* The rule deck on the new vias (V5 arrays of four cuts, V6 arrays of 3 x 2 cuts at 80 nm).
* The slice's own drop (4.86 mV on VDD, 4.92 mV on VSS) is read from the slice's sign-off report; the excerpt of that run does not print it.
* The pdn stage reads the slice's views from ``build/acc_slice`` whatever ``BUILD`` is, because the Makefile passes no ``SLICE_OUT``; the trial set it by hand.
