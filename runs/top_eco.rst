Revision with AXI4 on the east edge: runs E1 on T15 and E2 on T19
=================================================================

Run E1 is the revision script ``eco/eco.tcl`` of commit ``c64b658`` on the final top of run T15, built by ``make eco`` with the revision's constraints (NPU streams 390 ps, AXI4 355 ps, register port 2.0 ns of ``reg_clk``). The revision routes with no router violation, changes 4.49% of the top's cells and none of the slice's, moves no clock cell and no clock arrival by more than 1.6 ps, and its netlist is proved equal to the unchanged RTL. It misses setup at the slow corner by 227 ps on the AXI4 handshake outputs, and by up to 107 ps on 2,219 NPU stream port paths, which the base already misses by that much under the revision's budgets (3,142 paths).

What the script does
--------------------

* The 632 AXI4 pins move to the east edge beside the north band, from 2 um above the slice row to 2 um below the north-east corner, on M4 and M6 in turn. The 120 address, response and handshake pins take the top of the edge nearest the engines' port registers, and the 512 data pins follow. Each group keeps the heights of its port logic in order, so that the wires run east without crossing.
* Each port buffer moves to its new pin, and the input buffers take BUFx4. The 1,038 repeaters that served the old pins on the north edge come out (874 by the resizer, 164 that fed a port buffer by the script).
* Each changed net gets a BUFx12f repeater every 120 um on the way between its logic and its pin (1,438 in all), and these nets are routed on M4 and M5. A weak inverter or buffer that drives an output's chain takes the x4 size.
* On NPU port paths whose hold slack at the fast corner covers them, 1,306 hold cells come out, and 391 more take the smallest size where they cannot go. Only the 1,511 endpoints that close that way are taken, those that need the fewest cells first. A hold cell's delay at the fast corner was measured at 0.33 to 0.41 of its slow one on these paths, and 0.45 is taken.
* New and changed cells are legalized with every other cell locked. The router lays the changed nets, and routed repair rounds keep a round only if it gains. Clock cells, slices and SRAMs are dont_touch throughout, and the rounds leave cell moves, rebuilt logic and the repair of limits out.

Four trials came before. The first left the limits to the routed repair with a margin of 10%. That also buffered the base's own nets over the slices, and a repeater on the reload gather took its slack from -39.7 to -96.4 ps, so the routed repair of limits is now left out, and the BUFx4 input buffers keep the new wires within their limits. The second (commit ``9eb61b6``) routed the AXI4 nets on M5 to M7 with a repeater every 150 um, which gained 9 ps on the worst AXI4 path but failed the clock comparison: the new wires ran beside the clock tree's M6 and M7 wires in the north-east corner and added up to 6 fF to its nets there.

::

    CLOCK COMPARE acc_top slow: 148011 clock pins, worst change +13.40 ps (late arrival at u_reload_side.u_read_router.pin_data[210]$_DFF_P_/CLK), 183 arrivals over 10 ps
    CLOCK COMPARE FAIL acc_top

With the AXI4 nets on M4 and M5 the same clock nets are within 0.2 fF of the base, except a leaf net with 1.0 fF more.

A third trial (commit ``1393a41``, AXI4 nets on M4 and M5) took hold cells out only where 0.65 of their slow delay fitted the fast corner's hold slack. That qualified 304 NPU endpoints and closed 117, and left 3,544 endpoints failing at SS with a total of -190.8 ns.

A fourth (commit ``9f66518``) took 0.45 but did not make hold cells smaller: 2,870 endpoints failed at SS, with a total of -131.1 ns, and 4.20% of the top's cells changed.

Results
-------

Timing is the flow's, with the router's extraction, the 5% derates and the revision's constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - T15 base, revision's budgets
     - E1
   * - setup at SS, worst and total
     - -106.6 ps, -204.8 ns
     - -226.6 ps, -123.9 ns
   * - setup at SS, failing endpoints
     - 3,671
     - 2,737
   * - setup at FF
     - +59.6 ps
     - -51.0 ps, 13 endpoints (AXI4 handshake)
   * - hold at FF (both modes)
     - +3.4 ps
     - +0.8 ps
   * - shift mode setup and hold
     - met
     - met
   * - router violations
     - 0
     - 0
   * - cells added, removed, resized, moved (``make check-revision``)
     - 
     - 2,026, 2,335, 944, 362 of 126,094: 4.49% (limit 6%); slice 0% (limit 3%)
   * - clock cells changed
     - 
     - none of 2,884
   * - outline and power grid (the DEF's DIEAREA and SPECIALNETS)
     - 
     - as in the base
   * - sign-off's frozen check against the base (ports, logic, clock tree, outline)
     - 
     - pass, 4 of 4 items; cells added 2,026, removed 2,335, resized 944, moved 673 (resized ones too), nets rerouted 7,737
   * - clock arrivals against the base (``make check-revision``)
     - 
     - pass: at most 1.6 ps at SS, 1.0 ps at TT and 0.8 ps at FF over 148,011 clock pins (limit 10 ps)
   * - equivalence with the RTL (``make eq-acc_top_eco``; sign-off's ``--only equiv``)
     - equivalent
     - equivalent; pass, 6 of 6 items
   * - run time of the script, GDS
     - 
     - 4.2 min at 4 threads, peak 9.3 GB; 1.1 min

Failing endpoints of E1 at SS by port group:

.. list-table::
   :header-rows: 1

   * - Ports
     - Endpoints
     - Worst (ps)
   * - ``axi_bready``, ``axi_arvalid``, ``axi_rready``, ``axi_wvalid``, ``axi_awvalid``
     - 5
     - -226.6
   * - from ``axi_wready`` (the write-data clock gate and its counters)
     - 20
     - -209.9
   * - ``axi_arlen``, ``axi_arid``, ``axi_araddr``, ``axi_awaddr``, ``axi_awlen``, ``axi_awid``
     - 100
     - -196.4
   * - from ``axi_rvalid``, ``axi_awready``, ``axi_arready``
     - 3
     - -165.5
   * - ``axi_wdata``, ``axi_wlast``
     - 151
     - -86.3
   * - from ``axi_rid``, ``axi_rdata``, ``axi_rresp``
     - 14
     - -21.8
   * - NPU stream outputs
     - 852
     - -107.3
   * - from NPU stream inputs
     - 1,367
     - -102.9
   * - the base's own paths (reload gather, write engine, spill broadcast)
     - 225
     - -39.6

Causes
------

* The AXI4 port registers of T15 stand along the north edge from x 515 to 990 um, under the base's north pins, and the address and response registers beside the table SRAMs, some 450 to 510 um from the east edge. At SS their clock arrives 75 to 90 ps after the mean that the budgets count from. On ``axi_araddr[39]`` the path has 306 ps. The register and the inverter behind it take 190 ps, four BUFx12f repeaters over about 470 um on M4 and M5 take 200 ps (42 ps per 100 um), and the port buffer takes 57 ps, so the path misses by 141 ps. The wire and the port buffer alone leave about 50 ps for the register and its inverter, and moving the registers would move clock sinks, which the revision forbids. The plan put the AXI4 port registers in the north-east corner, within reach of both edges, but T15's placement spread them under the north pins.
* The five AXI4 valid and ready outputs come from the AXI block's reset synchroniser through a gate, and ``axi_wready`` enables the clock gate of the write-data register, which is clocked about 180 ps ahead of its registers. Both miss by about 100 ps on the base already, and the east pins add the wire.
* Under the revision's budgets the base's NPU port paths miss by up to 107 ps (3,142 endpoints). Their registers carry hold cells that cost setup at SS, and the port registers stand up to 64 ps after the mean clock arrival. Where the fast corner's hold slack covers them the script takes the hold cells out, and 923 endpoints close. The rest have too little hold slack at the fast corner, or too little delay in hold cells, to close this way without moving clocks.

Checks of the revision
----------------------

``make check-revision`` runs both of the revision's own checks. Each was seen to fail on a bad input:

* The disturbance check failed on the base against a copy with every twelfth cell moved by one site (8.33% over 6%), on a copy with ``u_slice1`` moved (a fixed cell), on a DEF cut short (no END DESIGN), and on a copy with one power strap moved by 1 nm.
* The clock comparison failed on the trial of commit ``9eb61b6`` above, and on a copy of the base's table with every thousandth arrival 12.5 ps later (148 arrivals over 10 ps), and it fails on a missing corner's table.

Budgets that bind
-----------------

The revision's port targets stand in ``signoff/acc_top_eco.limits.toml``, which the revision's sign-off configuration includes ahead of the top's locked limits. Its functional constraints are a variable, so that a run with the base's constraints shows whether the targets bind. Sign-off's early run judges the constraints against the targets on the revision's layout in about 11 minutes:

::

    signoff run signoff/acc_top_eco.toml --early build/acc_top_eco/6_final.def -D func_sdc=constraints/acc_top.func.sdc

The first configuration listed the targets after the include. For each port the first entry that matches binds, so the locked entries (320 and 285 ps) bound, and the base's constraints passed (``sdc`` 23 of 23 items). With the revision's limits file first they fail:

::

    FAIL  sdc          21 of 23 items passed, 647 s
            fail input_delay/func: axi_arready, axi_awready, axi_bid[0] and 267 more: [0, 0.285] ns as written at SS (min at most 0, max at least 0.355); npu_reload_ready, npu_req_slot[0], npu_req_slot[1] and 1055 more: [0, 0.32] ns as written at SS (min at most 0, max at least 0.39)
            fail output_delay/func: axi_araddr[0], axi_araddr[10], axi_araddr[11] and 359 more: [0, 0.285] ns as written at SS (min at most 0, max at least 0.355); npu_reload_beat[0], npu_reload_beat[1], npu_reload_beat[2] and 1033 more: [0, 0.32] ns as written at SS (min at most 0, max at least 0.39)

With the revision's own constraints the same early run passes (``sdc`` 23 of 23 items, ``constrained`` 19 of 19, ``exceptions`` 3 of 3).

A first attempt with ``--only sdc`` on the whole layout ran for 128 minutes and ended with an error, because the slow corner's timing audit of the functional mode did not finish within its 60-minute time-out while other runs shared the machine.

Run E2 on T19
-------------

The same script, unchanged since E1, on T19's final top, run by hand with the revision's constraints (4 threads). The flow's figures after its routed rounds:

.. list-table::
   :header-rows: 1

   * - Figure
     - E2
   * - setup at SS, worst and total
     - -209.7 ps, -109.8 ns
   * - hold at FF
     - +4.0 ps
   * - cells added, removed, resized, moved (``signoff/checks/disturbance.py``)
     - 2,072, 2,024, 848, 363 of 125,704: 4.22% (limit 6%)
   * - clock cells changed
     - none: no changed cell is a trunk, tap, tree or balance buffer or a clock gate
   * - outline and power grid
     - as in the base
   * - clock arrivals against the base (``clock_arrivals.tcl``, ``clock_compare.py``)
     - pass: at most 5.35 ps at SS, 6.58 ps at FF and 6.12 ps at TT over 148,013 clock pins (limit 10 ps)

T19's own paths improved, but the revision's misses are where E1's were: the AXI4 handshake and the NPU port paths under 390 ps, which the base's port registers cannot meet without moving.

Later, on E2's final layout: ``make eq-acc_top_eco`` proved the revision's netlist equal to the unchanged RTL (EQUIVALENT, registers free, scan controls held at 0), and sign-off's ``frozen`` and ``equiv`` items pass (``signoff run signoff/acc_top_eco.toml --only frozen,equiv``; frozen 4 of 4 items against T19's final DEF, equiv 6 of 6; ``runs/signoff/acc_top_eco_e2.txt``). Sign-off's ``slack`` item (``--only slack,electrical``) reads setup at SS -240.4 ps on 1,921 endpoints (83.8 ns in all, worst ``axi_wready`` to the AXI4 write data registers), output setup at SS -146.7 ps on 214 outputs (``axi_arvalid`` from its channel's reset synchroniser), and hold at FF -17.8 ps on 706 endpoints (NPU spill inputs into their capture registers); electrical passes. The hold misses were not traced. The revision's other sign-off items were not run on E2.

Run E3 on T30
-------------

``make eco`` on T30's final top, the script unchanged since E1 (4 threads). Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - E3
   * - setup at SS, worst and total, in the flow's timing
     - -257.8 ps, -71.5 ns
   * - hold at FF
     - +1.1 ps
   * - cells added, removed, resized, moved (``make check-revision``)
     - 7,148, 2,433, 7,141, 1,378 of 125,934: 14.37%, over the 6% limit
   * - clock arrivals against the base
     - pass: at most 3.92 ps at SS, 3.45 ps at FF and 3.56 ps at TT over 148,014 clock pins (limit 10 ps)
   * - equivalence with the unchanged RTL (``make eq-acc_top_eco``)
     - EQUIVALENT

On T30 the revision's repairs resized more than three times the cells they resized on T19 (7,141 against 848) and added 7,148 cells against 2,072, so the disturbance check fails. Its worst setup miss is the output ``axi_arvalid`` from its channel's reset synchroniser, a class that sign-off also read on E2. No sign-off item was run on E3.

Runs E6 on T34 and E7 on T36
----------------------------

``make eco`` on T34's and T36's final tops, the script unchanged since E1 (4 threads). T36's top differs from T34's
in its closure stage only (``runs/top_closure.rst``). Disturbance by ``signoff/checks/disturbance.py`` with the
arguments of ``make check-revision``, run on its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - E6 (T34)
     - E7 (T36)
   * - setup at SS, worst and total, in the flow's timing
     - -261.3 ps, -84.7 ns
     - -215.0 ps, -72.1 ns
   * - hold at FF
     - +2.4 ps
     - +1.7 ps
   * - cells added, removed, resized, moved
     - 5,885, 2,784, 9,651, 1,846 of 124,964: 16.14%, over the 6% limit
     - 5,020, 2,814, 7,055, 1,505 of 125,089: 13.11%, over the 6% limit
   * - clock arrivals against the base
     - not run
     - pass: at most 2.14 ps at SS, 2.07 ps at FF and 2.06 ps at TT over 148,014 clock pins (limit 10 ps)
   * - equivalence with the unchanged RTL (``make eq-acc_top_eco``)
     - not run
     - EQUIVALENT

The worst setup miss of both is the output ``axi_arvalid`` from its channel's reset synchroniser, as on E3. No
sign-off item was run on E6 or E7.

Run E8 on T37
-------------

``make eco`` on T37's final top (the base whose closure stage runs in two passes, ``runs/top_closure.rst``), the
script unchanged, four threads, in a copy of the build folder, then ``make eq-acc_top_eco``,
``make check-disturbance-acc_top_eco`` and ``make check-clock-compare-acc_top_eco``:

::

    setup at SS in the flow's timing     -217.0 ps, TNS -70.0 ns (worst the output axi_arvalid)
    hold at FF                           +1.4 ps
    disturbance                          4,909 added, 2,961 removed, 6,636 resized, 1,373 moved of 125,190:
                                         12.68%, over the 6% limit
    clock arrivals against the base      pass: at most 2.01 ps at SS, 1.96 ps at FF and TT over 148,014 clock pins (limit 10 ps)
    equivalence with the unchanged RTL   EQUIVALENT

The cause is the one traced below on E3; T37 changes the base's closure only. No sign-off item was run on E8.

Cause of the disturbance
------------------------

T30's final top was timed at SS with the flow's extraction under both sets of constraints, before any revision edit. Under the base's budgets 4 endpoints miss (worst -1.2 ps). Under the revision's, which take 70 ps from every NPU and AXI4 port path, 3,562 miss:

::

    class                                              endpoints   worst
    npu_spill_data to the spill port                       2,048   -64.3 ps
    npu_spill_tile, beat, layer_end, valid                    31   -64.2 ps
    npu_req_* to the request port                             17   -64.0 ps
    npu_reload_ready to the reload port                       15   -58.6 ps
    reload port to npu_reload_data, beat, slot, error        782   -70.4 ps
    npu_*_ready and npu_reload_valid outputs                   3   -57.8 ps
    AXI4 inputs and outputs                                  664   -70.1 ps
    slices' reload data to the gather registers                2    -1.2 ps

So 2,896 NPU port paths miss by up to 70 ps before the revision moves a pin. The plan's budget table has the base closed to the revision's 390 ps on the NPU ports already, but the base's flow repairs them against the base's own 320 ps, and on T30 they end within a few ps of it. The revision's script must then mend them on routed wires around port registers that it may not move. Its first setup repair resized 6,088 cells (3,181 of them down, 1,386 to another threshold voltage) and added 1,133 buffers, a later round 3,028, and the NPU hold-cell step took out 1,318 hold cells, whose paths then took 1,525 new hold buffers. By the log these steps made 13,092 changes, some to the same cells, of the 18,100 that the check counts. The AXI4 pins' own edits, 3,457 cells (632 port buffers moved, 1,363 repeaters taken out, 1,462 laid in), are 2.7% of the top's cells.

The fix belongs to the base: its repairs must time the NPU ports at 390 ps. Trials T31 and T32 tried that (``runs/top_closure.rst``): on T32 the revision changes 3.54% of the cells, within the limit, but the base itself then misses by 28.9 ps, and neither trial was taken.

What was not run
----------------

* Of the revision's sign-off run only ``lock``, ``frozen`` (8 minutes), ``equiv`` (2 minutes) and the early checks (above) were run; its ``slack`` and ``clocks`` checks (about 50 minutes and 15 GB at the top) and the rest were not.
* DRC and LVS by the decks, the gate-level bench, power and IR drop of the revision were not run.
* The revision is not in ``make signoff`` yet.
