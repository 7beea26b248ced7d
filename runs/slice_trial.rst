Slice trial: synthesis to detailed route
========================================

The slice was taken from synthesis to detailed routing at full size (``LANES`` = 32, six ``fakeram7_64x256``) three times on one day. The netlist was the same 70,035 cells (30,020 registers) in R2 and R3.

Synthesis
---------

Synthesis at SS gave 70,035 cells against the requirements' estimate of about 70,000, so ``LANES`` stays at 32. The Vt split of the synthesized netlist is 10.8% LVT, 85.6% RVT and 3.5% SLVT. Flops are 43% of the cells, mostly the 48-row input buffer (12,288), the reload input FIFO (4,112) and the staging write buffers (3,144).

R1 and R2
---------

Both missed setup after routing, by 58.6 ps and 51.0 ps. The worst paths ran from the length pre-scan's code registers to its decision registers (``u_spill.u_ingress.u_scan``) and through the header-pointer window. In R1 the SRAM clock pins were the extremes of a 101-ps skew, because the tree builder balanced them with the flops.

::

    Startpoint: u_spill.u_ingress.u_scan.scan_codes[11]$_DFF_P_
    Endpoint:   u_spill.u_ingress.u_scan.decision_length[1]$_DFFE_PP_
    worst slack max -58.6

The fix was in the flow. The SRAM clock pins are now taken off before the tree and hung on the register tree afterwards, the tree's wires are priced on M5, and the core was widened to 37,029 um2 from the measured cell area.

R3
--

R3 routed with no router violation and met setup and hold at the slow corner by the flow's own timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - setup WNS, detailed route
     - -51.0 ps
     - +4.6 ps
   * - setup TNS
     - -1,880 ps
     - 0
   * - hold WNS
     - +2.2 ps
     - +5.4 ps
   * - clock latency at SS (flow report)
     - not recorded
     - 182 to 244 ps, 61 ps skew
   * - starting utilization
     - 57.9%
     - 57.9%
   * - router violations
     - 0
     - 0

The insertion-delay script on R2's routed layout (before R3's flow changes) read 263 to 303 ps with 39 ps of skew at SS, 157 to 189 ps at FF and 195 to 229 ps at TT, over 29,618 sinks. The scan shift simulation flushed all eight chains of 3,701 and 3,702 flops on that layout.

Not done on R3: the final views (GDS, final netlist, extracted parasitics per corner, the slice's Liberty views for the top), the whole sign-off run, and the own checks that read the final views. Starting utilization is 57.9% against the 56% target, because the outline is computed from the synthesized area and scan flops are larger.
