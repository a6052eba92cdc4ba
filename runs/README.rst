.. ============================================================================
.. README.rst : layout runs and their results
.. ============================================================================

Runs
====

Each layout run of either level is listed in the table below, with the
stage it reached and its figures at that stage. Slack is setup slack at SS
(0.63 V, 100 C) with 5% OCV, 30 ps of uncertainty and ideal clocks, in the
functional mode. Hold is not timed before the clock tree, and overflow and
DRC count are not known before routing. Cell area counts standard cells
without taps. The SRAM views are typical only, so every slack here is an
estimate.

====  =========  ===========  =====  =======  ======  ========  =====  =========  ==================
Run   Level      Stage        WNS    TNS      Hold    Overflow  DRC    Cells      Cell area (um2)
====  =========  ===========  =====  =======  ======  ========  =====  =========  ==================
01    rfc_lane   6_stitch     0.0    0.0      n/a     n/a       n/a    34,509     5,576
02    breda_rfc  5_place      -48.6  -522.0   n/a     n/a       n/a    24,296     3,705
02    breda_rfc  6_stitch     0.0    0.0      n/a     n/a       n/a    23,835     3,676
====  =========  ===========  =====  =======  ======  ========  =====  =========  ==================

The records below give what each run decided.

``01_lane_outline.rst``
    The lane's outline from its first synthesis.

``02_top_setup_repair.rst``
    Setup repair after stitching, and the long paths at the top's ports.
