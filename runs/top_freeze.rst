Top at RTL freeze: runs T13 and T14
===================================

The last RTL changes took out the two setup misses of run T12 that crossed the die from slice outputs in one cycle, and a power-up fault of the register port. Runs T13 and T14 take the frozen RTL through the flow. The reload gather's enable is gone from the failing paths, but the routed top misses setup by about 100 ps and hold by 15 ps, now on the port registers and on the paths between the slices and the top.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (run T12)
     - Result
   * - gather register's clock gates and select from the pulls delayed by five edges
     - ``rl_valid`` of four slices to the gate enables, -99.6 ps at sign-off; the order queue's select, -71.2 ps
     - off the failing list; bench figures unchanged
   * - a register stage for each slice's coded words beside its pins
     - slice to write gather port in one cycle, -60.2 ps
     - staging and gather ports meet; bench figures unchanged
   * - register file takes no request while ``reg_rst_n`` is low (synchronised in ``core_clk``, constant in scan mode)
     - power-up run: 11 of 2,000 random starts performed an access
     - 0 of 2,000, and 300 more after the last change

The register file's synchroniser took two tries. With the scan bypass of ``acc_reset_sync``, synthesis merged the bypass into the request logic and placement missed by 1,820 ps from the pin. Without it, the shift mode's 2,000-ps tester delay on ``reg_clk`` crossed into ``core_clk`` under the 709-ps bound (-1,544 ps). In scan mode the synchroniser now takes a constant.

Synthesis gives 57,665 cells and 27,905 registers (T12: 56,370 and 26,886).

Flow changes
------------

* Each output gets a BUFx4 after the repairs on the global routes, held by dont_touch. Sign-off's ``port_buffers`` item, which failed 547 ports on T12, passes on T14.
* For the routed repair the spill inputs' minimum input delay is taken 20 ps lower, since sign-off read their hold 19 ps worse than the flow on T12.
* Run T13 also set the reload gather register at the centre between its multiplexer and the FIFO. The repair on the global routes then started from -214 ps at the gather register, and its first sizing step made the miss worse (-304 ps, 5,132 endpoints). T14 leaves the register to global placement again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - T12
     - T14
   * - placement, WNS (ideal clocks)
     - -25.4 ps
     - -21.3 ps
   * - after the tree and its repair
     - -99.6 ps
     - -72.5 ps
   * - routed, flow's timing
     - -82.4 ps, TNS -36.9 ns, hold +3.4 ps
     - -103.2 ps, TNS -56.5 ns
   * - sign-off, setup at SS
     - -99.6 ps, 1,085 endpoints
     - -100.2 ps, 1,403 endpoints
   * - sign-off, output setup at SS
     - -19.1 ps, 1 endpoint
     - -66.1 ps, 90 endpoints
   * - sign-off, hold at FF
     - -15.5 ps, 173 endpoints
     - -15.0 ps, 684 endpoints
   * - router violations
     - 0
     - 0

The flow's hold figure for T14 is read against the tightened spill inputs and is not shown. The sign-off figures come from ``signoff run signoff/acc_top.toml --only slack,electrical`` on T14's layout, before the whole run.

The worst sign-off paths of T14 at SS::

    -100.2 ps  u_dispatch.sp_data[457] to u_slice0/sp_data[457]
     -96.9 ps  u_slice0/rl_data to u_reload_side.u_reload_port.g_gathered[*].captured
     -66.1 ps  u_axi_block.u_sync.stable to axi_rready
     -15.0 ps  (hold, FF) npu_reload_ready to u_reload_side.u_reload_port.select[5]

Causes that remain
------------------

* Port registers stand off the mean clock arrival that the port budgets count from. The output select copies are clocked about 70 ps early and the spill capture flops late, so both carry hold cells at the fast corner, which cost 150 to 300 ps at the slow one (``npu_reload_data`` and the spill inputs, by the flow's timing).
* The top's registers are clocked about 300 ps after the pins of the slices, whose own trees add 190 to 245 ps. Paths into the slices (``sp_data``, ``cr_data``) lose the difference, and the reload gather's paths out of them gain it but cross about 575 um.
* Electrical: 201 pins over the 320-ps slew limit at SS, among them ``scan_mode``'s port buffer, a BUFx2 at the west edge that the route stage inserts after the tree stage's slew repair of the scan controls and that drives gates 513 um away (3.0 ns), and the scan-enable tree (up to 0.62 ns). The route stage needs that repair again after its port buffers.

What was not done
-----------------

We did not re-balance the tree for the port registers (useful skew or a hand-built trunk), and did not run a second flow iteration on the electrical misses, because the whole sign-off run had to start on a frozen layout within the session.
