.. ============================================================================
.. 14_lane_signoff.rst : whole sign-off runs of the lane
.. ============================================================================

Run 14: Whole sign-off of the lane
==================================

The lane of run 13 was given to the sign-off command whole three times.

The first run failed in every check that builds the top-level bench, which
tests the lane where it stands::

    ERROR bench        0 of 1 items passed, 69 s
            error run: the bench does not build: %Error-MODMISSING:
            rtl/top/header_ram.sv:43:3: Cannot find file containing module:
            'fakeram7_256x32'

The lane's configuration named only its own SRAMs. It now names the top's
three SRAM models as well. All other checks passed in that run, among them
slack (+41.0 ps setup at SS, +6.9 ps hold at FF), DRC, LVS and equivalence.

The second run passed everything but gate-level simulation::

    FAIL  gatesim      0 of 2 items passed, 746 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            %Error: strip_registers.sv:215: Assertion failed

Gate-level runs start from random register values, so RTL assertions of the
top that simulate beside the lane's netlist fired in the first cycle, before
any reset had acted. Each RTL assertion is now enabled once its own reset
has been seen low, and bound checks are written as steps from a legal
count. The run from all ones then failed in the bench's monitor, which
judged the register port's handshake in cycle 0 ("reg_ack without
reg_req"). The monitor now judges it once the power-on reset has acted
(interface 5.1). Neither change touches logic that synthesis keeps, and the
lane's netlist came out byte for byte the same.

The third run is the lane's sign-off of record (runs/signoff.csv). Its
verdict and figures are given in the README.

=====  ===================================  ===========================
Run    Result                               Cause
=====  ===================================  ===========================
14a    FAIL: bench and all that builds it   top SRAM models not named
14b    FAIL: gatesim                        assertions from random state
14c    see README                           none known
=====  ===================================  ===========================

Not run: flat timing of the lane with the top, which the project's own
script does after the top's sign-off.
