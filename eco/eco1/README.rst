.. ============================================================================
.. README.rst : ECO 1 scripts and patches as released
.. ============================================================================

ECO 1
=====

These files built the ECO 1 tops of release 2.1 (the AXI_ERRORS counter as
a functional change on release 2.0's routed tops, BREDA-RFC Implementation,
section 14 of that release). From release 3.0 on, AXI_ERRORS is part of the
RTL and the layout, so no level of the present design needs them. They are
kept as they ran, outside the build and CI, and they run only from a
checkout of commit 64f77c8 (tag release-2.1), where they stand at the paths
given in the table below.

============================  ====================================
Here                          At commit 64f77c8
============================  ====================================
``flow/*``                    ``flow/eco1/*``
``designs/*``                 ``designs/*_eco1.json``
``signoff/*``                 ``signoff/*_eco1.toml``, ``*_eco1.limits.toml``
``rtl.patch``, ``tb.patch``   ``eco/rtl.patch``, ``eco/tb.patch``
``start_*.sha256``            ``eco/start_*.sha256``
``tests/run_mutants.sh``      ``tests/eco/run_mutants.sh``
the router's repair settings  ``tools/eco_hooks/repair.tcl``, kept
                              here as ``tools/eco1/repair.tcl``
============================  ====================================

At that commit, ``make signoff`` builds and signs off both ECO 1 tops
beside the base levels, and ``make check-eco-start`` checks that the
start layouts equal release 2.0's routed DEFs.
