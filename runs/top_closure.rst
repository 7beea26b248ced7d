Top closure: runs T18, T18b, T19 and trials T20 to T23
======================================================

Runs T18 to T20 take the top of run T16 (RTL at commit ``aec7591``, the same placed trunk and grid) through three fixes, each at a cause found in T16's reports: the route stage's estimates on the global routes, the scan-enable tree that the tree stage's timing repairs sized down, and the reset bypass gates of the port blocks. Flow figures are the flow's own timing (router's extraction, 5% derates); sign-off figures are from ``signoff run --only``, each in its own output folder.

Cause 1: the global routes' estimates
-------------------------------------

On T16 the route stage began its repairs on the global routes at WNS -314 ps with 4,062 failing endpoints and hold at -97 ps, after the tree stage had ended at -86.5 ps with hold met; it then inserted 21,189 hold buffers. The tree stage estimates its wires from the extraction rules, which the trunk's 0.288 um wires need, but the route stage estimated the global routes by the layers' values alone. The same tree database read three ways at SS (script ``diag_gr``, T16's ``4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Estimate
     - ``clock_north_tap2`` output
     - ``clock_north_tap0`` output
     - WNS, hold at FF
     - reload gather ``g_gathered[4].captured[86]``, hold at FF
   * - placement, extraction rules
     - 415.2 ps
     - 528.8 ps
     - -114.3 ps, -17.8 ps
     - +57.5 ps
   * - global routes, layers' values (T16's route stage)
     - 771.2 ps
     - 845.4 ps
     - -314.2 ps, -81.3 ps
     - -22.9 ps
   * - global routes, extraction rules
     - 352.2 ps
     - 464.1 ps
     - -233.3 ps, -12.5 ps
     - +69.2 ps

Extracted after routing, the same tap's output stood at 385.5 ps. The false skew put hold cells on paths that met hold by far: the reload gather path above carried 65 ps of them on T16's final layout, where it missed setup by 47.0 ps at sign-off and still had 92.6 ps of hold slack at FF. The route stage now sets the extraction rules before its estimates (commit ``0ab6eba``).

Cause 2: the scan-enable tree
-----------------------------

Sign-off read slew at 0.563 ns against 0.32 ns on 149 pins of T16's scan-enable tree. The tree's buffers were BUFx2 to BUFx6f after the placement's slew repair; the tree stage's setup and hold repairs, which see no timing on a net that both modes hold constant, then sized 90 of them down to HB1xp67. The tree stage now holds the scan controls' trees (1,534 cells) once their slew is repaired.

Scan inputs
-----------

Sign-off read hold at FF 8.8 ps short from ``scan_in[8]`` on T16, where the flow had met it. The routed repair takes the scan inputs of chains 0 to 34 with 20 ps less minimum input delay in both modes, as it does the spill inputs.

Run T18 and trial T18b
----------------------

T18 is T16's placement with causes 1 and 2 and the scan-input margin. On the global routes the repair then began at -160.1 ps with 600 failing endpoints (T16: -314.2 ps, 4,062) and inserted 9,424 hold buffers (T16: 21,189). After detailed routing, before the routed rounds, WNS was -48.3 ps and TNS -1.26 ns (T16: -165.0 ps, -146.7 ns). Three routed rounds left -47.5 ps and -2.25 ns (the stage report's figures, which the rest of this record uses). Trial T18b ran six rounds from the same tree; the last rounds take up the ends within reach and gave -41.8 ps and -1.44 ns, so six rounds became the default (commit ``63e8878``).

Sign-off on T18b (``--only slack,electrical``):

::

    FAIL  electrical   13 of 14 items passed, 2599 s
            fail pending/*: nothing fails under the pending row acc_top:electrical: remove the row
    OPEN  slack        32 of 36 items passed, 2602 s
            fail setup/func/SS: -0.037649 ns (at least 0), axi_wready to u_write_engine.u_data.axi_wdata[216]$_DFFE_PP_/D; 299 of 61456 endpoints miss, by 1.906 ns in all
            fail output_setup/func/SS: -0.004513 ns (at least 0), u_axi_write_block.u_sync.stable$_DFF_P_/QN to axi_bready; 2 of 1467 endpoints miss, by 0.006096 ns in all
            fail hold/func/FF: -0.008998 ns (at least 0), axi_rdata[70] to u_reload_side.u_read_router.pin_data[70]$_DFF_P_/D; 40 of 61448 endpoints miss, by 0.1647 ns in all
            fail hold/shift/FF: -0.008998 ns (at least 0), axi_rdata[70] to u_reload_side.u_read_router.pin_data[70]$_DFF_P_/D; 40 of 61453 endpoints miss, by 0.1647 ns in all

The slew is gone, and setup at SS went from -47.0 ps on 1,823 endpoints (27.3 ns) on T16 to -37.6 ps on 299 (1.9 ns). The scan inputs meet hold; the AXI4 read data's capture registers now miss it by 9.0 ps at FF, where the flow read +25.3 ps.

Cause 3: the reset bypass gates
-------------------------------

On T18 the worst flow path was ``u_axi_write_block.u_sync.stable`` to ``axi_bready`` (-47.5 ps). The synchroniser stands beside its pins at (572, 498), but its scan-mode bypass gate (an OA21, shared inputs ``scan_mode`` and a NAND of ``core_rst_n``) stood at (531, 356), drawn by those nets from the west edge, so the path went 140 um south and back. The placement now moves the gates that each port block's flops drive with the block (commit ``8b31858``): two gates for each of the three blocks.

Run T19
-------

T19 is a new placement with cause 3, and T18's tree and route stages with six rounds (commit ``8b31858``). Placement WNS -33.8 ps (T16 -50.0), after the tree -49.7 ps (TNS -4.95 ns), hold +6.3 ps; on the global routes 10,222 hold buffers; routed -29.1 ps, TNS -0.66 ns, 77 failing endpoints, hold +5.2 ps, router DRC 0, cell area 20,578 um2 (T16 22,916), global-route overflow 332 tracks on 313 gcell edges (T16 751 on 707). No AXI4 handshake output and no ``axi_wready`` path fails in the flow. Failing endpoints at SS by class:

::

    count    worst    total  class
        7    -29.1   -133.0  u_spill_port.g_slot[*].tile[*] -> u_spill_port.data_slot[*]
       11    -15.1   -113.5  u_slice0/rl_data[*] -> u_reload_side.u_reload_port.g_gathered[*].captured[*]
       40    -14.1   -292.2  u_reload_side.u_reload_port.select[*] -> npu_reload_data[*]
        6    -13.1    -65.2  u_reload_side.u_request_path.desc_credit[*] -> u_reload_side.u_request_path.axi_araddr[*]
        6     -8.5    -30.7  u_dispatch.sp_data[*] -> u_slice3/sp_data[*]

Sign-off on T19 (``runs/signoff/acc_top_t19.txt``):

::

    FAIL  electrical   13 of 14 items passed, 2747 s
            fail pending/*: nothing fails under the pending row acc_top:electrical: remove the row
    OPEN  slack        33 of 36 items passed, 2750 s
            fail setup/func/SS: -0.035841 ns (at least 0), u_spill_port.g_slot[0].tile[7]$_DFF_P_/QN to u_spill_port.data_slot[1]$_DFF_P_/D; 1074 of 61456 endpoints miss, by 8.23 ns in all
            fail hold/func/FF: -6.6e-05 ns (at least 0), u_slice2/rl_data[633] to u_reload_side.u_reload_port.g_gathered[4].captured[121]$_DFF_P_/D; 1 of 61448 endpoints miss, by 6.6e-05 ns in all
    PASS  power        4 of 4 items passed, 3034 s
    OPEN  clocks       15 of 16 items passed, 10864 s
            fail port_skew/func/SS/core_clk: 0.039195 ns (at most 0.03545), u_reload_side.u_reload_port.g_lane[1].g_group[5].captured[1]$_DFF_P_/CLK at 0.6872, mean 0.648; 223 of 4884 port registers over

The AXI4 handshake outputs now meet output setup, and port-register skew passes at TT and FF and misses at SS by 3.7 ps (T15: 69.0 ps at every corner). The worst path's launch register, a tile field behind the spill slot's field clock gate, is clocked at 720.9 ps and its capture register at 609.8 ps by sign-off (630.6 and 531.5 ps by the flow), so 111 ps of skew stand against a path of 626 ps through the tile compare and the slot select's fan-out; the flow had 80 ps of hold slack at that capture register. Next come the spill broadcast from ``u_dispatch.sp_data`` into the slices (-32.0 ps), which the flow read at -8.5 ps.

Flat clock tree of T19 (``make check-clock-tree-acc_top``): SS 563.0 to 649.6 ps (skew 86.6 ps), TT 441.1 to 510.2 ps (69.1 ps), FF 373.6 to 441.8 ps (68.1 ps): within 650 ps and 120 ps at every corner.

Trial T20: port register skew
-----------------------------

On T18b the AXI4 write-data registers, which hang straight from the north taps, were clocked 22 ps before the top's mean at SS (flat), and their load enable from ``axi_wready`` failed at sign-off. Trial T20 put one BUFx12f delay stage ahead of them on every leaf net (the tree stage's estimate had put them at the mean, 509.1 against 509.7 ps, so the stage count came from the extracted figure) on T19's placement. After the tree WNS was -38.8 ps and TNS -1.41 ns (T19 -49.7 ps, -4.95 ns), but routed it ended at -26.6 ps with TNS -3.77 ns on 348 endpoints (T19 -29.1 ps, -0.66 ns on 77): the spill broadcast into ``u_slice0`` and ``u_slice3`` and the reload gather got worse, and T19 no longer fails on ``axi_wready`` in the flow. It was not taken.

Flow and sign-off extraction
----------------------------

Sign-off extracts the layout again with the kit's rules and reads the trunk's wide wires at the default width's resistance. Net ``clock_spine_net_1`` of T18b (one trunk stage, 0.288 um on M6 and M7 under the rule ``clock_trunk``):

::

    sign-off, FF   28 resistors, 2,346.6 ohm in all; a 95 um run on M6 at 1,132.1 ohm (11.9 ohm/um)
    flow,     FF   13 resistors,   514.5 ohm in all

The default M6 wire is 11.86 ohm/um by the platform's values; a 0.288 um wire is nine times as wide. Sign-off therefore reads each trunk stage slower than the flow, the more so at FF, where wire delay counts for more than at SS: on T18b's layout ``u_reload_side.u_read_router.pin_data[70]`` is clocked at 512.1 ps at FF by sign-off (late arrival) against 396.4 ps by the flow, and the trunk's stage ``clock_spine_1`` takes 38.7 ps at FF by sign-off against 25.7 ps by the flow. Paths whose ends hang from branches with different lengths of wide wire can then see a skew at sign-off that the flow does not. That is a likely share of the differences seen, not a measured one: the flow's and sign-off's hold on the AXI4 read data of T18b differ by 34 ps (+25.3 against -9.0 ps), and sign-off's worst path on T19 is launched 111 ps after its capture register is clocked. The wide wires stay, since they are what the layout has; trial T21 (below) routes the trunk at the default width to measure the other choice.

Extraction and timer on T19's layout
------------------------------------

To separate the two parts of the flow-to-sign-off gap, T19's final layout was read three ways: by the flow's extractor on the database, by OpenROAD's extractor with the kit's rules on the final DEF (as sign-off extracts, but without its cut resistances), and by sign-off's own extraction (its SPEF files of the ``--only slack`` run). Trunk nets at FF:

::

    net                          flow's extractor     OpenROAD, kit's rules    sign-off
    clock_spine_net_0            373.9 ohm  43.6 fF   2,022.5 ohm  21.6 fF      2,167.8 ohm  21.6 fF
    clock_spine_net_1            616.0 ohm  50.9 fF   2,130.9 ohm  30.2 fF      2,462.4 ohm  30.2 fF
    clock_north_leaf0_net_1      418.0 ohm  20.7 fF           -                 1,565.7 ohm   9.3 fF

The kit's rules hold one width for each layer (0.032 um on M6 and M7), and OpenROAD's extractor reads a 0.288 um wire with that width's resistance and capacitance, about four times the resistance and half the capacitance that the drawn width gives. Most of the difference is the width, the rest (145 to 330 ohm a net) the cut resistances that sign-off sets. The flow's extractor reads the drawn width whatever its rules hold: rules with a second width of 0.288 um carrying the default width's tables, a widenings file, or the net's rule taken off before extraction all left its figures unchanged, so the flow cannot be made to read the trunk as sign-off does by its rules.

With sign-off's parasitics (SS and FF SPEF) read into the flow's timer, setup at SS is -38.3 ps against sign-off's -35.8 ps, so for setup the timers agree within 2.5 ps and the gap is the extraction. Port-register clock arrivals at SS, read by a timing session on the same 4,884 registers that sign-off counts (the registers that an input port reaches or that reach an output port, ``core_clk`` only):

::

    parasitics                   mean       worst from the mean                              over 35.45 ps
    flow's extraction            605.5 ps   40.1 ps  u_reload_side.u_read_router.pin_data[124] (early)   213
    sign-off's SPEF              697.2 ps   41.5 ps  u_reload_side.u_read_router.pin_data[98]  (early)   249
    sign-off's own item          648.0 ps   39.2 ps  u_reload_side.u_reload_port.g_lane[1].g_group[5].captured[1] (late)   223

(The session reads the latest arrival with the constraints' 5% late derate, sign-off its own figure, so the means differ; the spreads compare.) The port-register skew at SS misses in both extractions by 4 to 6 ps, with the AXI4 read data registers early, so that item is a fault of the tree and not of the trunk's reading, and its row stays a design row. Which branch sets the AXI4 read data registers early was not traced; trial T20's delay stage on the write data registers' clock had cost the spill broadcast and the gather.

The worst setup path, the spill slot's tile field to the data-slot select, is sandwiched in the flow's timing too: the tile field's input path from ``npu_spill_tile`` has 2.7 ps of setup slack and the select's own path into ``u_dispatch.sp_data`` -0.3 ps, so neither clock can move. The path is the tile compare (``in_order``), the beat flags of a beat offered in the cycle it is stored, the dispatch's ``beat_take`` and the fan-out of ``take_slot`` to the sixteen select copies along the south edge, about 250 ps of it repeaters. It needs an RTL change (the tile compare out of the take decision, or the fresh offer one cycle later), which was not made.

Trial T21: the trunk at the default width
-----------------------------------------

T21 built T19's tree and route with the trunk's rule at the default M6 and M7 width and spacing (``TRUNK_WIDTH=0.032``), which both extractions read alike. The tap balance's target rose from 515.9 to 685.6 ps at SS, and every slice pin took six delay buffers instead of three. After the tree WNS was -88.3 ps (TNS -16.2 ns); routed -91.8 ps, TNS -29.6 ns and hold -41.3 ps at FF, overflow 1,136 tracks. Sign-off (``--only slack``) read setup at SS -106.7 ps on 1,823 endpoints (``npu_reload_ready`` to the reload select) and hold at FF -25.1 ps on 343: the flow and sign-off still differ by 15 to 16 ps, in opposite directions for setup and hold. The wide trunk stays.

Trial T22: a setup margin in the routed repair
----------------------------------------------

On T19 sign-off failed 1,074 endpoints where the flow failed 77, so T22 ran T19's route stage again with the routed repair aiming at 15 ps of setup slack (``ROUTED_SETUP_MARGIN=15``). Routed in the flow: -29.3 ps, TNS -1.59 ns, hold +2.9 ps, cell area 20,517 um2. Sign-off (``--only slack``):

::

    OPEN  slack        33 of 36 items passed, 2030 s
            fail setup/func/SS: -0.051858 ns (at least 0), u_dispatch.sp_data[922]$_DFF_P_/QN to u_slice3/sp_data[922]; 552 of 61456 endpoints miss, by 4.465 ns in all
            fail hold/func/FF: -0.002528 ns (at least 0), npu_spill_data[179] to u_spill_port.g_slot[0].g_group[1].captured[51]$_DFF_P_/D; 8 of 61448 endpoints miss, by 0.009545 ns in all

Half the failing endpoints and total of T19, but a worst slack 16 ps worse on the spill broadcast into ``u_slice3``, and hold at FF 2.5 ps short on eight spill inputs. It was not taken; the margin stays a setting of the route stage, at 0 by default.

Hold from the slices at FF
--------------------------

Sign-off's one hold miss on T19 and its seven on T23 (below) are paths from ``u_slice2``'s reload data through one AO221 gate into the reload gather register, -3.2 ps at worst on T23. The flow reads the same path on T23 at +26.9 ps. The difference is all in the clock arrivals, which run over the trunk: ``u_slice2/core_clk`` at 302.9 ps by sign-off against 217.7 ps by the flow, and the gather register, behind its clock gate on the south tap 2, at 547.2 against 425.8 ps. The data path agrees within 1 ps (slice clock-to-output 198.7 against 199.3 ps, gate 30.9 against 31.9 ps). By the flow's extraction, which reads the trunk's wires at their drawn width, the hold holds with 27 ps to spare, and the project's flat timing meets hold at FF (+5.2 ps on T19, the worst elsewhere). No hold margin was added for these paths in the flow.

Trial T23: port registers held near the mean
--------------------------------------------

Port-register skew missed on T19 at both ends by the flow's extraction: the AXI4 read and write data registers on the north taps' leaves stood 20 to 40 ps before the mean of the 4,884 port registers at SS, and two gated reload groups 31 to 35 ps after it (``runs/top_closure.rst``, section Extraction and timer on T19's layout). T23 runs T19's route stage again (commit ``72df1aa`` on the branch of this trial) with one new step after the routed tree is evened out: every clock leaf whose port registers stand on average more than 20 ps before the mean gets a held ``BUFx12f`` ahead of them. On T19's tree that is 28 leaves and 538 registers. The routed repair then mends setup and hold around them.

::

    route stage, port registers at SS (late arrival)   before the step: mean 605.8 ps, worst -37.1 ps, 36 over 35.45 ps
                                                       after the step:  mean 605.7 ps, worst +30.7 ps, 0 over
                                                       routed, final:   mean 605.7 ps, worst +30.8 ps, 0 over

.. list-table::
   :header-rows: 1

   * - Figure
     - T19
     - T23
   * - flow, routed WNS, TNS, failing endpoints
     - -29.1 ps, -0.66 ns, 77
     - -25.4 ps, -0.86 ns, 87
   * - flow, hold at FF
     - +5.2 ps
     - +7.4 ps
   * - flat timing, functional setup at SS (``make check-flat-timing``)
     - -28.7 ps, TNS -2.24 ns
     - -25.1 ps, TNS -1.84 ns
   * - flat insertion delay and skew at SS (``make check-clock-tree``)
     - 563.0 to 649.6 ps, 86.6 ps
     - 563.0 to 645.8 ps, 82.9 ps
   * - sign-off setup at SS
     - -35.8 ps, 1,074 endpoints, 8.23 ns
     - -39.2 ps, 1,088 endpoints, 8.12 ns
   * - sign-off hold at FF
     - -0.07 ps, 1 endpoint
     - -3.2 ps, 7 endpoints
   * - sign-off electrical, power
     - pass, 445 mW
     - pass
   * - sign-off clocks, port-register skew at SS
     - 39.2 ps, 223 of 4,884 over
     - 37.2 ps, 95 of 4,884 over (worst ``g_lane[1].g_group[5].captured[1]``, late)

By the flow's own figures T23 gains 3.7 ps of routed WNS and 3.6 ps of flat setup, for 0.2 ns more routed TNS. Sign-off's port-register skew at SS fell from 39.2 to 37.2 ps and from 223 to 95 registers over the limit, but still fails: the early end is mended, and the late end is the two gated reload groups of lane 0 and lane 1, group 5 (their clock gates' nets ``_033362_`` and ``_033363_``), 37 ps after a mean of 645.8 ps by sign-off and 31 ps after it by the flow. Sign-off's worst setup path moved to the spill broadcast into ``u_slice3`` (``u_dispatch.sp_data[922]``, -39.2 ps; the spill tile path is now -31.4 ps against -35.8 on T19), and its hold misses are the slice-to-gather paths above. T23 was not taken: sign-off's setup lost 3.4 ps and its hold 3.1 ps, and the clocks item still fails. The step stays in the route stage, off by default (``PORT_EARLY=0``); the late groups need to be clocked earlier, for example by driving their clock gates from an earlier point of their tap's tree, which was not tried.

The kit's reading of the trunk in the flow's timer
--------------------------------------------------

T19's final top, rebuilt by ``make`` from commit ``7a3acf6`` (four threads: the flow's figures equal T19's, routed WNS -29.1 ps, TNS -0.66 ns, hold +5.2 ps, 213 port registers over), was timed three ways in one session of the flow's timer with the plain functional constraints (without the route stage's lowered minimum input delays): with the flow's extraction; with the flow's extraction and then the 30 trunk nets of the rule ``clock_trunk`` read from a SPEF of OpenROAD's extractor with the kit's rules, so that only the trunk is read at the one width of the rules; and with that SPEF for every net.

::

    parasitics                       setup at SS         TNS        hold at FF    port registers at SS (mean, worst, over)
    flow's extraction                -29.1 ps            -0.66 ns   +11.5 ps      605.5 ps, -40.1 ps, 213
    flow's, trunk at the kit's width -30.9 ps            -1.86 ns   -1.9 ps       674.0 ps, -40.3 ps, 217
    kit's rules on every net         -35.2 ps            -0.61 ns   -4.4 ps       667.5 ps, -37.6 ps, 98
    sign-off (whole run on T19)      -35.8 ps            -8.23 ns   -0.07 ps      648.0 ps, +39.2 ps, 223

The trunk's reading alone moves the mean arrival by 68 ps and hold at FF by 13 ps, but setup by only 1.8 ps: the slower trunk delays launch and capture alike on most paths. With every net read by the kit's rules the worst setup path becomes ``npu_reload_data[1001]`` (an output, which sign-off's output setup passes under its own port model), and the hold misses are spill inputs of the capture slots at 3 to 4 ps, where sign-off read -0.07 ps on a slice's reload data. No reading reproduces sign-off's paths as well as its worst figures, so the flow's own timing was not moved to any of them; the three readings bracket sign-off's setup within 7 ps.

Trial T24: framing copies of the spill pins
-------------------------------------------

Sign-off's worst setup path on T19 launches at a spill slot's tile field, behind the slot's field clock gate and clocked 111 ps after the data-slot select copies that it reaches, through the framing compare, the beat flags of a beat offered in the cycle it is stored, the dispatch's take and the select copies' fan-out. T24 tried an RTL change for it (not committed): the framing check reads its own copy of the tile, beat and layer-end pins, taken at every edge on the free-running clock like ``pin_valid``, in place of the capturing slot's fields selected by ``write_slot``; where a transfer took place the two are equal, and the framing logic is read only then. The slots keep only the tile. The bench's ``framing``, ``workload``, ``backpressure``, ``errors``, ``respill`` and ``xcheck`` runs passed on it.

Synthesis gave 57,903 cells (T19 58,170) and 27,914 registers (27,907), but the layout came out worse by every figure: placement -48.5 ps (T19 -33.8 ps; ``axi_wready`` to the write data's space count), after the tree -105.0 ps (-49.7 ps; ``axi_wready`` to the write data's load enable), routed -42.5 ps with TNS -7.57 ns on 795 endpoints (-29.1 ps, -0.66 ns, 74), the worst now the reload gather from ``u_slice0`` (``rl_data[1006]`` to ``g_gathered[7]``, T19's -15.1 ps), and 118 port registers over 35.45 ps with a spill slot group late (+41.7 ps). The gather and data-slot registers stand where T19 has them (gather centroid at x = 552 against 556 um), so the loss lies in the repairs and routes, and was not traced further. T25 took T24's tree through the route stage with the settings of T26 below: routed -44.2 ps, TNS -4.07 ns on 264 endpoints, no port register over. The change was not taken; the worst path it removes stays open (``acc_top:slack``).

Trials T26 and T27: port registers at both ends, routed rounds for any gain, margin at the gather
--------------------------------------------------------------------------------------------------

Both take T19's tree (``make``'s 4_cts of commit ``7a3acf6``) through the route stage with three changes, and T27 with a fourth:

* ``PORT_EARLY=20``: trial T23's delay buffers ahead of the early port registers (28 buffers ahead of 538 registers, as in T23).
* ``PORT_LATE=20``: a new step moves each clock gate whose port registers stand on average more than 20 ps after the mean, and none before it, from its buffer's output to that buffer's input, one stage nearer its tap. It moved five gates: the two late reload groups of lanes 0 and 1, group 5 (+31.0 and +30.0 ps, 128 registers each), reload lane 0 group 8 (+24.5 ps), spill slot 1 group 5 (+22.2 ps) and slot 0's field gate (+22.6 ps). After both steps the flow read 0 of 4,884 port registers over 35.45 ps (T19: 213), worst +30.8 ps.
* ``ECO_ALL_GAINS=1``: the routed rounds route for any gain, and at the end of a narrow miss shorten late nets and move the clocks of late registers.
* T27 only, ``SLICE_HOLD_MARGIN=20``: the 1,033 gather registers, where sign-off read hold from the slices 27 ps worse than the flow on T19, take 20 ps more hold uncertainty in the routed rounds.

::

    flow's routed timing        T19          T26          T27
    setup at SS (WNS, TNS)      -29.1, -0.66 -25.6, -0.62 -24.2, -0.56 ns
    hold at FF                  +5.2         +7.8         +3.2 (with the gather margin)
    port registers over         213          0            0
    router violations           0            0            0
    cell area (um2)             20,578       20,611       20,664

Sign-off (``--only``, ``runs/signoff/acc_top_t27.txt``) on T27: setup at SS -32.8 ps on 1,079 endpoints, 8.40 ns in all (T19: -35.8 ps, 1,074, 8.23 ns), the worst now ``u_spill_port.write_slot`` to the data-slot select copies, the same framing path from the other slot register; hold at FF -8.7 ps on two endpoints, ``npu_reload_ready`` to ``u_reload_side.u_reload_port.select[6]`` and a spill input (-1.2 ps), while the slices' reload data into the gather registers no longer misses. Sign-off's ``clocks`` item passes every one of its items at every corner, port-register skew among them, for the first time on the top (T19: 223 of 4,884 port registers over at SS; T23: 95); it fails only on its pending row, which no longer has anything under it. The hold miss on ``npu_reload_ready`` lies in the capture clock: ``select[6]`` hangs from two leaf buffers in a row, one of them the rounds' move of a late register's clock, and is clocked 73 ps after the input budget's reference register at FF; the flow had met that hold by 3 ps. Electrical passes. The project's checks on T27: flat insertion delay and skew 563.0 to 647.8 ps (84.8 ps) at SS, 441.2 to 508.8 ps (67.7 ps) at TT, 373.8 to 440.2 ps (66.4 ps) at FF (``make check-clock-tree``, pass); flat setup at SS -23.8 ps (TNS -1.76 ns; T19 -28.7 ps), functional hold +21.8 ps at SS and +5.2 ps at FF, shift mode passing (``make check-flat-timing``).

Trial T28: without the rounds for any gain
------------------------------------------

T28 repeats T27 without ``ECO_ALL_GAINS``, so that no round moves a register's clock. Routed WNS -28.0 ps, TNS -0.64 ns, hold +7.2 ps at FF (with the gather margin), no router violation, no port register over 35.45 ps (worst +30.8 ps), cell area 20,696 um2; flat timing (``make check-flat-timing``) setup at SS -27.4 ps (TNS -1.82 ns), hold +21.8 ps at SS and +5.2 ps at FF; flat clock tree 563.0 to 647.8 ps at SS (84.8 ps), 441.6 to 508.9 ps at TT (67.2 ps), 374.3 to 440.3 ps at FF (66.0 ps), and the routed netlist proved equal to the RTL (``make eq-acc_top``, EQUIVALENT). Sign-off (``--only slack``, ``runs/signoff/acc_top_t28.txt``): hold passes at FF in both modes (worst +4.1 ps, a spill input), the first top layout on which it does; setup at SS -37.0 ps on 1,029 endpoints, 7.33 ns in all. The setup misses by class:

::

    class                                                        endpoints   worst
    u_spill_port.write_slot to the data-slot select copies            4      -37.0 ps
    u_dispatch.sp_data into u_slice3                                  23      -33.2 ps
    npu_spill_data to the spill slots' capture registers             814      -30.4 ps
    u_dispatch.sp_data into u_slice0                                  14      -25.8 ps
    axi_wready to the AXI4 write data's load enable                   60      -25.5 ps
    u_slice0/rl_data to the gather registers                          19      -21.7 ps
    axi_rdata to the read router's pin registers                      44      -21.1 ps

Most failing endpoints are spill inputs, whose capture registers carry the hold cells that the route stage's 20-ps lower minimum input delay asks for (on ``npu_spill_data[661]`` of T27, four HB cells, 235 ps at SS). Their window is short at sign-off whichever way the cells go: hold passes by 4.1 ps and setup misses by 30.4 ps. The input budgets count from a reference register's clock arrival, which the constraints' 5% derates read late for setup and early for hold, against a capture register on another branch of the tree, with no common-path credit: at SS some 60 ps of the window go to the two derated clock paths. Only a shorter insertion delay or a capture register nearer the reference's branch gives that back; neither was tried.

T28's settings became the route stage's defaults (``PORT_EARLY=20``, ``PORT_LATE=20``, ``SLICE_HOLD_MARGIN=20``; ``ECO_ALL_GAINS`` stays available, off), since T28 closes sign-off's hold at a cost of 1.2 ps of worst setup against T19 and with 45 fewer failing endpoints. T28 ran the stage's script with these settings given by the environment; a rebuild of it by ``make`` with the new defaults (four threads, from T19's tree) was not run. Its clocks item was not run; T27's, with the same port-register steps, passes (``runs/signoff/acc_top_t27.txt``), and the pending row for it is removed.

Runs T29 and T30: the mended RTL laid out once
----------------------------------------------

The request path's read pacing, its page check and STATUS at the swap changed the top's RTL (commit ``4dc98c2``), and the shift SDCs now leave ``scan_en`` free in the flow's shift scenes (commit ``cf8e634``), since the timer passes no clock through a clock gate whose scan enable is held at 1 and the registers behind the gates were untimed there. Both levels were laid out again by ``make`` at four threads. The slice's RTL is unchanged; its run R6 (shift scenes with the scan enable free) routed at +4.5 ps setup and +4.5 ps hold, cell area 17,226 um2, no router violation.

T29 stopped at the start of the route stage. With ``scan_en`` free, its paths to chain 35's flops on ``reg_clk`` fell under the 709-ps bound that the shift SDC sets from ``core_clk`` to ``reg_clk`` for the register port's handshake, against the scan enable's 2-ns tester delay::

    placement   worst slack max -1798.0   (u_reload_side.u_csr_frontend.xfer_wdata[*]/SE, shift)
    tree        worst slack max -2301.9   tns -185.7 ns
    RSZ-9962    The miss is over 8 % of the period, so it was not closed at higher prices or in the clock tree.

Both stages' setup repairs gave up on that one class, and the tree stage ended at -172.8 ps on ``axi_wready``. The scan enable is static through a shift and driven against ``core_clk``, so the top's shift SDCs (base and revision) now set a false path from ``scan_en`` to ``reg_clk`` whenever they leave it free; sign-off holds it at 1 and does not see the exception. Read on T29's tree with the fix, the shift scenes had no setup miss.

T30 is the same RTL with that fix, from synthesis (57,788 cells, 27,908 registers) through the route stage's defaults. Placement WNS -37.2 ps (T19 -33.8 ps), after the tree -73.8 ps with TNS -5.54 ns (T19 -49.7 ps, -4.95 ns), global-route overflow 447 tracks on 438 gcell edges (T19 332 on 313), routed WNS -1.2 ps, TNS -1.8 ps, hold +0.8 ps at FF, no router violation, no port register over 35.45 ps from the mean (worst -24.9 ps), cell area 20,910 um2. The routed netlist is proved equal to the RTL (``make eq-acc_top``, EQUIVALENT).

Sign-off (``--only slack,electrical,ir``, ``runs/signoff/acc_top_t30.txt``): electrical passes; setup at SS -21.8 ps on 704 of 61,458 endpoints, 2.94 ns in all (T28 -37.0 ps, 1,029, 7.33 ns); hold at FF -11.7 ps on 12 endpoints in both modes, all NPU request inputs (``npu_req_tile`` and ``npu_req_slot``) into the request port's pin registers, which the route stage's 20-ps lower minimum input delay does not cover (it is given to the spill and scan inputs only). The flow read hold there +0.8 ps. The setup misses by class:

::

    class                                                        endpoints   worst
    u_slice0/rl_data to the gather registers                         59      -21.8 ps
    u_write_engine staged_data to gather_data                         2      -19.4 ps
    npu_spill_data to the spill slots' capture registers            567      -13.2 ps
    npu_spill_tile to the slots' tile fields                         10      -12.2 ps
    u_read_router.stage_data into u_slice3                            1       -9.8 ps
    npu_req_tile to the request port's pin registers                  3       -9.2 ps
    axi_wready to the AXI4 write data's load enable                  24       -8.0 ps
    axi_rdata to the read router's pin registers                     21       -3.6 ps
    others (dispatch broadcast, write engine, reload handshake)      17       -5.9 ps or less

The spill framing path, T28's worst (-37.0 ps), no longer fails, and the broadcast into ``u_slice3`` is down to -4.8 ps. The layout differs from T28 from placement on (new synthesis of a changed netlist), so the gain is not attributed to the RTL change; the gather from ``u_slice0`` and the spill inputs' short window remain.

Flat timing (``make check-flat-timing-acc_top``, with its new endpoint check and both SRAM views derated as typical-only views) on T30 with the flow's parasitics: functional setup at SS -1.0 ps on one gather register, hold +22.0 ps at SS and +3.7 ps at FF; shift setup +424.2 ps at SS and +577.1 ps at FF, hold as in the functional mode. The shift sessions fail on 81 endpoints with no check, the SE pins of the ``reg_clk`` registers: T29's fix takes the free scan enable off ``reg_clk`` altogether, and it has no input delay on that clock. Giving it one, with false paths only across the two clocks, would time those pins; that is a layout input and waits for the next layout. The sign-off ``clocks`` item on T30 had not finished when this record was written; the ``ir`` item's second run read VDD at 4.45% at ``u_slice2``'s centre (the single-node model of the tool row) before its VSS net finished.

Clock tree of T30
-----------------

``make check-clock-tree-acc_top`` on T30, over every flop and SRAM clock pin of ``core_clk``, with the flow's extraction and then with the parasitics of sign-off's ``--only slack`` run on T30 (``SPEF_DIR_acc_top``, and the slice's own run for ``SPEF_DIR_acc_slice``):

::

    corner   flow's extraction             sign-off's parasitics
    SS       584.1 to 661.1 ps (76.9 ps)   665.2 to 740.7 ps (75.5 ps)
    TT       454.4 to 516.0 ps (61.6 ps)   552.3 to 616.1 ps (63.9 ps)
    FF       384.8 to 444.7 ps (59.9 ps)   491.1 to 555.7 ps (64.6 ps)

The 650-ps target is missed at SS on both readings, at reload gather registers behind their clock gates on the south taps (``g_gathered[4].captured[6]`` by the flow, ``g_gathered[2].captured[58]`` by sign-off's parasitics). T19 read at most 649.6 ps by the flow. Sign-off's extraction puts every sink some 80 ps later at SS, as the trunk's wide wires read slower there (section Flow and sign-off extraction). Skew is within 120 ps everywhere.

Trial T31: the NPU ports at the revision's budget
-------------------------------------------------

The revision's disturbance on T30 comes from NPU port paths that meet the base's 320 ps but not the revision's 390 ps (``runs/top_eco.rst``, section Cause of the disturbance). Trial T31 ran T30's place, tree and route stages again from its floorplan database (four threads) with three changes, kept on a branch of their own and not on the main line:

* the repairs of all three stages time the NPU ports at 390 ps (``NPU_FLOW_BUDGET``), while the reports keep the constraints as written;
* the request inputs take the spill inputs' 20-ps lower minimum input delay in the routed repair, against T30's sign-off hold miss on them;
* the shift SDC drives a free scan enable against ``reg_clk`` as well, with false paths only between the two clocks, so that the 81 scan-enable pins of the ``reg_clk`` registers are timed.

::

    stage                       T30                         T31
    placement (NPU at 390 ps)   -37.2 ps                    +4.6 ps
    tree (NPU at 390 ps)        -73.8 ps, TNS -5.54 ns      -58.3 ps, TNS -4.96 ns
    port registers over 35.45   0 (2 gates moved)           552, worst +49.1 ps (3 gates moved)
    routed setup                -1.2 ps, TNS -1.8 ps        -57.3 ps, TNS -5.55 ns
    routed hold at FF           +0.8 ps                     -29.3 ps, TNS -2.46 ns
    overflow                    447 tracks, 438 edges       281 tracks, 277 edges
    router violations, area     0, 20,910 um2               0, 20,918 um2

The route stage's step for late port registers moved three clock gates one stage up, after which 552 port registers stood more than 35.45 ps from the mean (T30: none). The routed repair then held hold at -49.3 ps through four rounds. Its worst hold path is an NPU spill input into a spill slot's capture register, clocked 79 ps after the budget's reference at FF, and with the NPU ports timed at 390 ps at SS the window left no room for hold cells there. The worst setup path is the spill broadcast into ``u_slice3`` (-57.3 ps). T31 was not taken. The late step's gate moves need a check of their effect before they are kept.

Trial T32: T31 without the late step
------------------------------------

T32 routed T31's tree database again with the late port-register step off (``PORT_LATE=0``), all else as T31. No port register then stands over 35.45 ps from the mean (worst +35.1 ps). Routed, against the constraints as written: setup -28.9 ps, TNS -1.78 ns, worst the spill broadcast into ``u_slice0``; hold -5.0 ps at FF, TNS -11.9 ps, on a spill input; no router violation; cell area 20,774 um2. The routed repair itself, with the NPU ports at 390 ps, ended at -17.2 ps and hold -25.3 ps against its margins. So timing the NPU ports at 390 ps costs the base about 28 ps elsewhere on this floorplan, the broadcast first. T32 was not taken either.

The revision was made on both trials, with the script unchanged:

::

    revision                 cells changed       setup at SS          hold at FF
    E3 on T30                18,100 (14.37%)     -257.8 ps, -71.5 ns   +1.1 ps
    E4 on T31                 3,927 (3.05%)      -343.8 ps, -101.4 ns  -36.1 ps
    E5 on T32                 4,478 (3.54%)      -284.1 ps, -91.1 ns   +0.8 ps

On T32 the revision's NPU hold-cell step found 294 NPU paths to close (T30: 1,593), and the disturbance passes. Its setup misses are then mostly the AXI4 ports themselves (``axi_arvalid`` -284.1 ps, ``axi_arready`` -254.3 ps, 276 ``axi_wready`` endpoints at -244.9 ps), whose logic stands some 450 um from the east edge, with NPU port paths still at -33.4 ps (355 spill inputs) and -30.9 ps (625 reload outputs).

Trial T33: the request inputs' hold margin and the scan enable on both clocks
-----------------------------------------------------------------------------

T33 routed T30's own tree database again with two of T31's three changes and the NPU ports at the base's budget: the request inputs take the spill inputs' 20-ps lower minimum input delay in the routed repair, and the shift SDC drives a free scan enable against ``reg_clk`` as well, with false paths only between the two clocks. Against T30 (same tree, same overflow of 447 tracks on 438 edges):

::

    figure                          T30               T33
    routed setup at SS              -1.2 ps, -1.8 ps  +0.4 ps, 0
    routed hold at FF               +0.8 ps           +6.7 ps
    port registers over 35.45 ps    0                 0 (worst -24.9 ps)
    router violations, area         0, 20,910 um2     0, 20,913 um2

The flow meets both setup and hold on T33. Sign-off's ``slack`` and ``electrical`` items on it (``runs/signoff/acc_top_t33.txt``): electrical passes; setup at SS -20.1 ps on 747 endpoints, 3.35 ns in all, worst the reload gather from ``u_slice0`` as on T30 (-21.8 ps, 704, 2.94 ns); hold at FF -4.6 ps on 13 request inputs (T30: -11.7 ps on 12). The 20-ps margin recovers 7 ps of sign-off's hold there, and the request inputs need some 25 ps more than the flow reads, as the spill inputs did on T12. Both changes alter inputs of every layout stage (the shift SDC is read from placement on), so ``make`` would build the base again from placement with them, not reproduce T33. Neither was put on the main line in this record's commit, because the whole sign-off run of the top was made on T30; they are the next layout's first changes.

Closure ECO on sign-off's extraction: trials on T33
---------------------------------------------------

On T33 the flow met setup and hold while sign-off read -20.1 ps and -4.6 ps, so the gap lies in the two
extractions (section Flow and sign-off extraction), not in the timer. Sign-off's parasitics item on T33's route
database (``signoff run signoff/acc_top.toml -D layout=.../5_route --only parasitics``) wrote the same SPEF for SS, TT
and FF in about five minutes; the whole item took 79 minutes beside other runs, since it also times every mode and
corner. With that SPEF read into the flow's timer, T33 read -20.4 ps setup and -6.2 ps hold, against sign-off's
-20.1 ps and -4.6 ps. Three versions of a closure stage (``flow/acc_top/closure.tcl``) were run on T33's route
database, each followed by sign-off's ``slack`` item on its result:

::

    version                                          own view, setup / hold      sign-off setup at SS           sign-off hold at FF
    C1: one round, placement estimates for changed   -13.1 / -6.2 ps             -24.3 ps, 430 ends, 1.04 ns    -3.2 ps, 3 ends
        nets, constraints read before the SPEF
    C3: constraints read after the SPEF, up to       -11.9 / -3.2 ps             -12.4 ps, 37 ends, 0.062 ns    -3.1 ps, 3 ends
        three routed rounds timing changed nets on
        the flow's extraction and the rest on
        sign-off's, sandwiched input registers
        clocked one buffer earlier, no downsizing
        (hold cells not yet taken out)

C1's setup repair sized 221 cells down, which broke hold at 234 ends, and its hold repair then padded 3,233 ends
that met hold already; its own view missed the request inputs by 11 ps, because the nets that it had changed were
timed on placement estimates and the port budgets' reference registers had been taken before the SPEF was read.
C3 changed 1,858 of sign-off's nets in three rounds of about ten minutes in all, with no router violation. What
remains on C3 at sign-off is the request inputs (``npu_req_tile[9]`` -12.4 ps, six hold cells on the path),
``npu_reload_ready`` into the reload port (-10.7 ps) and the gather from ``u_slice0`` (-8.2 ps). C2 (C1 with
routed rounds) was not run through sign-off.

The request inputs are sandwiched: on T33 after C1, ``npu_req_valid`` missed setup at SS by 24.3 ps with 14.3 ps of
hold slack at FF, and ``npu_req_tile[1]`` missed hold by 3.2 ps with 12.7 ps of setup. The input budget counts from
a reference register that sign-off picks at each corner, a gated reload register at SS and a write-engine register
at FF, and the request port's pin registers stand at the first's arrival at SS but 47 ps after the second at FF. Each
corner's 5% derate on both clock paths then takes some 60 ps of the window at SS and 50 ps at FF, and hold cells,
which slow about 1.7 times from FF to SS, cost setup more than they give hold. The stage therefore clocks such a
register one buffer earlier where its hold has no room and a hold cell stands in its path, and takes hold cells out
where hold has room and setup misses (their delay at SS over 1.6 counted against the hold slack).

Run T34: the next layout by make
--------------------------------

T34 is the base built by ``make THREADS=4 final-acc_top`` with the flow of commit ``270b9f3``, from T30's
synthesis, with the scan enable driven against both clocks in the shift SDC (read from the floorplan on), the
request inputs' 35-ps routed hold margin and the closure stage. Its first route stopped in the early port-register
step (RSZ-3003, a second delay stage behind a buffer already held), which commit ``ace48ff`` mends; the route stage
ran again from the same tree.

::

    stage                          T30                          T34
    placement                      -37.2 ps                     -50.8 ps, TNS -2.73 ns
    tree                           -73.8 ps, TNS -5.54 ns       -95.6 ps, TNS -8.85 ns
    routed (flow's extraction)     -1.2 ps, TNS -1.8 ps         -43.7 ps, TNS -5.08 ns, hold +6.6 ps
    port registers over 35.45 ps   0                            0 (worst -27.5 ps)
    router violations              0                            0

T34's placement and tree came out worse than T30's with the same netlist; the shift SDC is the only input of those
stages that changed, and no cause within it was found. Its routed worst path is ``npu_req_valid`` into the request
port with nine hold cells (the 35-ps margin), 315 ps at SS.

The closure stage on T34 read sign-off's extraction at -59.7 ps setup (TNS -6.55 ns; the spill broadcast into
``u_slice3``) and -10.5 ps hold. Sign-off's own timing of that extraction (the parasitics item's sessions) read
-59.6 ps at SS on 697 endpoints (5.27 ns in all) and -16.7 ps at FF on 14 (``npu_reload_ready`` into the reload
port). Three runs of the stage were made on T34's route database:

* with the step that takes hold cells out of input paths (by hand, in a scratch folder): 107 hold cells out, 9
  registers clocked earlier, -29.2 ps setup (TNS -3.75 ns) and +0.9 ps hold by its own view after two rounds. The
  third round changed no net and the stage skipped the router, though the setup repair had tried and taken back
  buffers in it, whose nets it had left unwired; sign-off's slack item on that layout read hold at FF -24.2 ps on 91
  spill inputs before it was stopped, and the final stage's extraction of the same result by ``make`` refused 3,426
  open nets. Since then the router runs after every round, the stage ends with an extraction that stops on a fault,
  and the hold-cell step is off by default, since the stage's hold at FF on input paths is timed against one
  reference register for both corners while sign-off picks one at each;
* by ``make`` without the hold-cell step, before the router fix: stopped at the final stage by the same fault;
* by ``make`` at commit ``270b9f3``: 10 registers clocked earlier, two rounds (559 and 71 nets changed, 560 of
  sign-off's nets in all), a third that changed none, no router violation. Its own view: -18.8 ps setup (TNS
  -3.48 ns) and -16.3 ps hold; the flow's extraction: -26.9 ps (TNS -2.04 ns) and +2.0 ps. The final netlist is
  proved equal to the RTL (``make eq-acc_top``, EQUIVALENT). Sign-off's slack item on the final layout
  (``runs/signoff/acc_top_t34.txt``) reads setup at SS -20.6 ps on 544 endpoints (3.52 ns in all; the dispatch
  broadcast into ``u_slice0`` and ``u_slice3``, ``axi_wready`` to the write data) and hold at FF -26.0 ps on 40
  (0.126 ns; ``npu_reload_ready`` into the reload port), against -59.6 ps on 697 and -16.7 ps on 14 before the
  stage: the stage gains setup and loses hold, as its hold at FF on input paths is not sign-off's.

The closure's setup repair stops early on T34: it sized a few hundred cells in each round and found no further step that
paid for its cost in area, with sizing down, logic rebuilding, gate copies, cell moves and the clock changes of its
last steps all barred so that routed nets and the tree stay as they are.

Summary
-------

.. list-table:: Sign-off ``slack`` at SS and FF
   :header-rows: 1

   * - Run
     - Setup at SS
     - Failing endpoints, total
     - Hold at FF
     - Flow's routed WNS
   * - T16
     - -47.0 ps
     - 1,823, 27.3 ns
     - -8.8 ps (12 endpoints)
     - -39.5 ps
   * - T18b
     - -37.6 ps
     - 299, 1.9 ns
     - -9.0 ps (40)
     - -41.8 ps
   * - T19
     - -35.8 ps
     - 1,074, 8.2 ns
     - -0.07 ps (1)
     - -29.1 ps
   * - T21 (trial)
     - -106.7 ps
     - 1,823, 42.7 ns
     - -25.1 ps (343)
     - -91.8 ps
   * - T22 (trial)
     - -51.9 ps
     - 552, 4.5 ns
     - -2.5 ps (8)
     - -29.3 ps
   * - T23 (trial)
     - -39.2 ps
     - 1,088, 8.1 ns
     - -3.2 ps (7)
     - -25.4 ps
   * - T27 (trial)
     - -32.8 ps
     - 1,079, 8.4 ns
     - -8.7 ps (2)
     - -24.2 ps
   * - T28
     - -37.0 ps
     - 1,029, 7.3 ns
     - +4.1 ps (none)
     - -28.0 ps
   * - T30
     - -21.8 ps
     - 704, 2.9 ns
     - -11.7 ps (12)
     - -1.2 ps
