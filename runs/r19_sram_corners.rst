R19: SRAM corner factors on the fixed top
=========================================

The SRAMs have a Liberty view at tt only, and up to release 1.2 every corner
used it with the 10% derate of a typical-only view. This run derives corner
factors for the macros from the cell library, applies them to the shipping
top, and measures each macro's margin (specification, SRAMs at the slow and
fast corners; integration notes, SRAM margins). Commit c6ac8d2, on the
layouts of release 1.2 rebuilt unchanged in this build (the hashes of the
top's DEF and netlists equal those before the constraints changed).

Factors
-------

``make sram-factors`` reads the library's tt, ss and ff views of three flops
and four buffers at the macro's slews and loads::

   cell                 arc     ss/tt max  ff/tt min  points
   dfxtp_1              delay       2.049      0.628      18
   buf_8                delay       1.688      0.610      18
   dfxtp_1              setup       2.712          -      22
   dfxtp_1              hold            -      0.288      18
   worst: delay ss/tt 2.050, delay ff/tt 0.610, setup ss/tt 2.712, hold ff/tt 0.288
   PASS the factors of constraints/pic_sram_corners.sdc equal the derived ones

A first pass that kept the inverters gave an ff delay factor of 0.09
(``inv_4`` at light load with a 0.15 ns input edge), which says nothing of a
0.4 ns path, and they were left out with that reason. The comparison with
the constraints was seen to fail on a copy with the ss delay factor set to
1.10::

   FAIL sram_delay_ss: /tmp/bad_corners.sdc sets 1.10, derived 2.05

Hold at ff
----------

The first constraints applied the hold factor as an early check derate of
0.28. The timer then raises the macros' hold time from -0.056 to -0.016 ns,
which is the pessimistic side, but sign-off's ``sdc`` check failed it::

   FAIL  sdc          18 of 20 items passed, 73 s
           fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 72%

The rule reads an early check derate below 1 as relief, which it is for a
positive hold time. The same 0.040 ns now goes in as hold uncertainty on the
macros' clock pins (0.090 ns against the clock's 0.05 ns). A session that
timed one macro input both ways at ff gave the same slack to 0.02 ps
(0.577123 and 0.577143 ns), and setup at the same pin kept the clock's 0.27
ns. Sign-off's timing checks then passed::

   PASS  slack        36 of 36 items passed, 46 s
   PASS  clocks       10 of 10 items passed, 76 s
   PASS  sdc          20 of 20 items passed, 76 s
   figures: period_ns=9.0909 setup_slack_ns=0.094555 hold_slack_ns=0.13341 ...

Margins
-------

``make fix-checks`` with the factors (the flow's extraction):

==========================================  =================  ================
Figure                                      10% (release 1.2)  Corner factors
==========================================  =================  ================
worst SRAM setup slack at ss                +0.240 ns          +0.062 ns
worst SRAM hold slack at ff                 +0.234 ns          +0.194 ns
longest clock to read data captured at ss   2.166 ns           2.167 ns
top setup at ss, function mode              +0.067 ns          +0.062 ns
top hold at ff                              +0.130 ns          +0.130 ns
flat timing, setup at ss / hold at ff       +0.067 / +0.113    +0.062 / +0.113
==========================================  =================  ================

The top's worst path in the flow's timing becomes the address of head 0's
even-line buffer (it was a deframer column into a writer's clock gate); in sign-off's, with its own extraction and the clock's
reconvergence pessimism removed, it is head 3's odd-line buffer at +0.201 ns,
below the top's worst path (+0.095 ns, a deframer end counter) and so not
its figure. No path fails, so no ECO followed: release 1.3 ships release
1.2's layout, with 0 instances changed against it. Flat timing with the ECO
lane in all four placements passed in both modes at ss and ff, every budget
held.

The margin report exits with an error where a pin that carries a net has no
path. It did so in shift mode, where scan enable deselects every SRAM (22
pins), so it runs in function mode only. At tt the layout captures read data
up to 3.17 ns after the falling edge; the macro's simulation model gives 3
ns at tt, or 6.15 ns at ss with the factor, which no macro here would meet
(open, integration notes).
