Integration notes
=================

These notes cover what the chip team must provide around ``acc_top`` and what it can rely on. Port behaviour and registers are in the interface specification.

Clocks
------

* ``core_clk`` at 709 ps and ``reg_clk`` at 5 ns enter on the west edge. They are asynchronous to each other, and the codec synchronises every crossing itself.
* Insertion delay from the ``core_clk`` pin to every flop and SRAM clock pin is at most 650 ps with at most 120 ps of skew, matching the trees of the NPU clusters and the NoC bridge. The streams cross flop to flop.
* In scan shift both clocks run at 10 ns.

Resets
------

* ``core_rst_n`` and ``reg_rst_n`` may be asserted and released at any time, each alone or both together. Each must stay low for its minimum length (16 ``core_clk`` or 8 ``reg_clk`` cycles) with its clock running. At power-up both must be low from the start.
* The NoC's AXI4 port must be reset with ``core_rst_n``. An AXI4 burst cannot be abandoned, so a NoC port that stays out of reset while the codec resets could be left with a write burst that never completes, or return read data for a request the codec has forgotten.
* The codec's port outputs fall at a ``core_clk`` edge when it enters reset, never between edges, so the NPU can keep sampling them flop to flop.
* The register master should be reset with ``reg_rst_n``. A request held high across a ``reg_rst_n`` pulse is taken as a new access.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``npu_spill_*``, ``npu_reload_*``, ``npu_req_*``
   * - north, east half
     - ``axi_*``
   * - west
     - ``csr_*``, ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_*``

Every stream and AXI4 pin has a flop right behind it. The input and output budgets are 320 ps on the NPU streams, 285 ps on AXI4 and 2.0 ns of ``reg_clk`` on the register port, each counted from the mean clock arrival at the port registers.

AXI4
----

* 256-bit data and 40-bit addresses. IDs are two bits wide and name the slice.
* The fields that never change are not pins and must be tied at the NoC bridge: AxSIZE 3'b101, AxBURST INCR, WSTRB all ones, and AxLOCK, AxCACHE, AxPROT and AxQOS zero.
* Every burst is 1 to 32 beats and stays within one 4 KiB page.
* Up to six reads per ID may be outstanding. Read data must return in order per ID, and may interleave across IDs at beat granularity.
* Write responses may return in any order across IDs.

Software
--------

* Program BASE0, BASE1, LIMIT0 and LIMIT1 while the codec is idle. The limits reset to zero, so the codec drops every block until they are set.
* Each context's region must hold the layer's blocks. A block that would pass LIMIT is counted in LIMIT_DROPS, and a reload of that tile returns an error.
* The first layer after reset has no reload context to read, so its reloads return errors.

Revision with AXI4 on the east edge
-----------------------------------

The chip floorplan revision moves the NoC bridge, so AXI4 moves to the east edge. It awaits the NPU team's approval, and both revisions ship. Only the AXI4 pins move, and the NPU stream budgets grow to 390 ps and the AXI4 budgets to 355 ps. Outline, partition and macro placement, power grid and clock tree are unchanged.
