Slice final views and sign-off
==============================

Run R4 takes the slice from synthesis to the final stage at commit ``2362ded``: fill, final netlist, one SPEF a corner, GDS, and the LEF and Liberty views that the top reads. The layout is the same as R3 but for two fixes that the first electrical sign-off asked for.

First sign-off of timing
------------------------

``signoff run --only slack,electrical`` on the first final layout passed slack with setup +9.1 ps at SS and hold +3.9 ps at FF, where the flow had read +4.6 and +5.4 ps. Electrical failed on two counts.

* Eleven pins on one net of the scan enable's buffer tree had a slew of up to 372.8 ps against 320 ps at SS. The scan enable is held constant in both modes, so the flow's timer gives its tree no slew and repair passes it by, while sign-off still checks it.
* Five inputs (``cr_data_valid``, ``cr_desc_valid``, ``cw_pull``, ``rl_pull`` and ``sp_data[815]``) drove logic without a buffer.

The route stage now puts a buffer on every input that drives logic directly and repairs the scan enable's slew once with its case analysis lifted. Seven inputs took a buffer and four cells were resized. The routed slack was then +5.7 ps setup and +5.7 ps hold by the flow's timing, with no router violation.

Final stage
-----------

* The GDS holds all 1,106,601 vias of the DEF's routing. The via check fails on a bad input: with the technology LEF left out, 1,045,308 vias went missing and the step exited 1.
* The Liberty views differ by corner as they should. The clock-to-output of ``rl_valid`` is 316.5 ps slow, 237.1 ps typical and 194.6 ps fast.
* The kit has one set of extraction rules, so the three SPEF files hold the same extraction.

Project checks on the final layout
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, SS
     - 215.6 to 244.4 ps, skew 28.8 ps
   * - clock tree, FF
     - 133.8 to 164.0 ps, skew 30.2 ps
   * - clock tree, TT
     - 162.0 to 190.9 ps, skew 28.9 ps
   * - threshold mix
     - SLVT 10.0% of 90,786 cells, LVT 11.2%
   * - scan shift
     - eight chains of 3,752 to 3,753 flops flushed in 4,009 cycles
   * - flat timing, func
     - SS setup +6.4 ps and hold +14.8 ps, FF hold +5.4 ps
   * - flat timing, shift
     - hold +29.0 ps at SS and +11.0 ps at FF

Whole sign-off
--------------

The whole run on this layout is recorded in ``runs/signoff/acc_slice.txt``, an excerpt of its summary.

Run R5: 56% starting utilization
--------------------------------

The outline is now sized for the 16,029 um2 that R4 measured after scan insertion and placement repair, so placement starts at 55.9% (R4: 57.9%) and the slice is 232.8 x 165.0 um. The first route of the new outline missed setup by 5.5 ps on an input: the input buffer that sign-off asks for went in after hold repair and added 37 ps. With the buffers inserted ahead of the repairs the miss moved to the inputs' hold cells, which were sized at the fast corner against a minimum input delay of 0 ps and then took the whole setup window at the slow corner (-2.6 ps, and -7.1 ps with hold left to the route). Every slice input comes from a top register, so the minimum input delay is now 30 ps in both modes, in the SDC and in the sign-off budget, and hold beyond that is the top's to repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ps)
     - Hold (ps)
   * - new outline, R4's route script
     - -5.5
     - +3.1
   * - input buffers ahead of repair
     - -2.6
     - +4.0
   * - setup and hold repaired in one call
     - -3.4 to -4.3
     - +3.2
   * - 30-ps minimum input delay (R5)
     - +2.8
     - +5.2

The whole sign-off run on R5's layout passed every check (``runs/signoff/acc_slice.txt``): setup +7.1 ps and hold +4.6 ps at every corner and mode, power 81.7 mW. Own checks on R5: tree 224.3 to 266.3 ps at SS with 42.1 ps of skew, SLVT 12.3%, eight chains of 3,752 to 3,753 flops flushed at 100 MHz, utilization 55.87%.

Run R6: shift scenes with the scan enable free
----------------------------------------------

The slice's RTL is unchanged, but its flow now times shift mode with ``scan_en`` free, so that the repairs see the registers behind clock gates, which the timer leaves unclocked while the scan enable is held at 1. R6 rebuilt the slice from synthesis with that change (``make``, four threads): routed WNS +4.5 ps, TNS 0, hold +4.5 ps, no router violation, cell area 17,226 um2 (R5: +2.8 ps, +5.2 ps, 17,329 um2).

The whole sign-off run on R6 passed every check (``runs/signoff/acc_slice.txt``), with the RTL and bench of commit ``03ab593``: setup +10.7 ps and hold +1.7 ps at every corner and mode, power 81.5 mW (both estimates, since the slice's SRAM has a typical-only view). A first run on the same layout failed ``sdc``, ``constrained``, ``exceptions`` and ``clocks``, because the timing audit of func at SS ran past its 60-minute time-out on a busy machine; the configuration now sets patience 6.

