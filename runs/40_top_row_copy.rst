.. ============================================================================
.. 40_top_row_copy.rst : distributor's row copy and buffered port nets
.. ============================================================================

Run 40: The distributor's own row count, and port nets kept
===========================================================

Run 34 found the top's worst setup path from the register port's active
``row_blocks`` into the distributor's row product ``index_low``, at +4.1 ps
in one build and +43.9 ps in another, so its slack rested on where the
register port and the distributor were placed. Every stage of both levels
already repeats exactly at its thread count: the builds of runs 37 and 38
and the working build of commit 2d0eccc have equal DEF hashes at every
stage of both levels. The two figures of run 34 came from two different
flows (port buffers after and ahead of the tree), not from two builds of
one flow.

The distributor now keeps its own copy of the active row count,
``block_rows``, loaded with each block's row, and forms both products from
it (the specification, section 10). The path from the register port ends
at the copy after one multiplexer. An assertion holds the copy equal to
the active value wherever the products read it. The bench passed 15 of 15
items on the changed RTL, latency 397 cycles and interval 96, and the
rebuilt top passed equivalence and the rtl check::

    PASS  bench        15 of 15 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  rtl          7 of 7 items passed, 368 s

The first rebuild failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 322 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_addr[2], reg_addr[3]

Placement had given each of the two ports a buffer of its own, so the tree
stage's port buffers left them, and the ECO stage's setup repair later
restructured the register port's decode onto the port nets themselves
(``remap8015``, ``remap8017``). A port net that meets only buffers is now
dont_touch as well, and no port net of the next build meets a logic cell.
The figures of the two layouts are given in the table below, in ps, from
sign-off's timing (``--only slack,clocks,electrical``) unless stated.

=============================================  ===============  ===============
Figure                                         Run 38           Run 40
=============================================  ===============  ===============
Setup slack at SS, func                        +43.7            +33.5
Hold slack at FF, func                         +9.1             +10.2
Worst path at SS                               ``reg_addr`` to  ``reg_addr`` to
                                               register port    register port
Row product, worst setup at SS                 +58.4, from      +50.9, from
                                               ``row_blocks``   ``block_rows``
Into ``block_rows`` at SS                                       +173.1
Setup slack at the final stage (flow)          +41.9            +37.7
Cells (cell area, um2)                         32,532 (4,404)   33,003 (4,451)
Electrical                                     13 of 13         13 of 13
Router markers after the ECO                   0                0
=============================================  ===============  ===============

The product's path now runs from ``block_rows[7]`` through 20 cells of the
9 x 5 multiplier (814 ps of data), all inside the distributor, so its
slack no longer depends on the distance to the register port. The worst
path of the top is the register port's read decode behind ``reg_addr``,
with the port's 500 ps budget, as in run 38.

Not run in this run: the other sign-off checks, which the closure run
covers.
