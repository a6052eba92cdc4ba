.. ============================================================================
.. 57_strip_fifth_entry.rst : reach of the strip's fifth word entry
.. ============================================================================

Run 57: Reach of the strip's fifth word entry
=============================================

Each strip counts the lane's pin register as a fifth word entry, which
holds its word while the word buffer is full (BREDA-RFC Specification,
section 10). Its hold branch (``rtl/top/strip_registers.sv:149``) is
uncovered at both grades. This run looked for a bench run that fills the
entry, and found that the top-level testbench cannot reach it with any of
its run options. Nothing was committed.

1 Coverage
----------

A partial sign-off run of the top (lock, design, bench, coverage) at each
grade gave the baselines in the table below. Both list the branch among
the uncovered points::

    rtl/top/strip_registers.sv:149  strip_registers  else  if (word_stage_load) begin

=============================  ========================  ========================
Figure                         8K60                      8K120
=============================  ========================  ========================
Line coverage                  97.529% (1,855 of 1,902)  97.003% (1,845 of 1,902)
Branch coverage                96.833% (795 of 821)      96.590% (793 of 821)
Hold branch, line 149          uncovered                 uncovered
Write FIFO peak, urgent level  7 of 14                   18 of 23
=============================  ========================  ========================

2 Why the bench cannot reach it
-------------------------------

The bench reads five run options (``test``, ``cases``, ``seed``,
``cycle_limit`` and ``period_ns``), and sign-off already lists twelve
runs, its maximum. None of the options shapes the lane's read-out.

AXI back-pressure reaches a strip only between blocks, because the burst
SRAM cannot fill, and while a block waits for the writer its strip holds
that block's words alone. From an empty strip, a fifth entry needs five
words on consecutive cycles. The lane's read-out sends at most four words
in any five cycles, and opens each block with one unbroken run of at most
four words. A pause inside that run needs the write FIFO to take the
candidate SRAM's port at its urgent level, and no case reaches that level
(see the table above). The full argument stands in the specification,
section 10.

Probe modules bound into a simulation of the unchanged RTL and testbench
counted, in every strip, the cycles in which the pin register held a
word. Every listed run at both grades, and the ``stalls`` run with seeds
2 to 22 at 8K60 and seed 2 at 8K120, passed and read::

    PROBE breda_rfc_tb.dut.g_lane_port[0].u_lane_port.u_probe holds 0 ...

3 Unit bench
------------

The spine unit bench (``make unit``) does reach the entry, because its
stand-in lane sends a word on every cycle of credit. With seed 1 every
strip holds a word at the pins for 136 to 289 cycles, and the bench passes
with the assertion ``word_stage_free`` checked. Sign-off coverage counts
the top-level testbench alone, so the branch stays uncovered there.

4 Not run
---------

No change to the testbench or its runs was made, since the testbench is
frozen and its run list is full. The hold branch and ``word_stage_free``
therefore rest on the credit argument and the unit bench. Mutants,
gate-level simulation and the other sign-off checks were not run.
