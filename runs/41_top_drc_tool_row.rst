.. ============================================================================
.. 41_top_drc_tool_row.rst : the top's DRC tool row tried again
.. ============================================================================

Run 41: The top's DRC tool row, tried again
===========================================

The top's DRC stands open on 216 M4.W.3 markers inside the lanes' SRAMs
(run 36). They were judged again with the sign-off command of version
1.6d, on the GDS of run 38 (``--only drc``, 34 minutes at four threads),
with the same result::

    fail rule/M4.W.3: 216 of 'M4 vertical width may not be an even integer
        multiple of its minimum width' at (8.05, 122.16) in breda_rfc, ...
    note: black boxes with no layout, taken as their LEF pins:
        fakeram7_2048x39, fakeram7_256x32, fakeram7_64x256

The top's own SRAMs are read as their LEF pins, and the lanes' SRAMs, which
are nested in the lane's GDS, are not. A second attempt drew each lane
SRAM's LEF pins (every port rectangle, on the drawing and pin layers of M4,
with a label a pin, and without the LEF's obstructions) into its otherwise
empty cell during the lane's GDS merge, so that the grid's via stubs merge
with pin metal as they will with a real SRAM's layout. Both GDS files were
merged again from run 38's DEFs and judged with ``--only drc,lvs``. The
results are given in the table below.

==============  =====================  ====================================
Run             Run 38 GDS             SRAM cells with their LEF pins
==============  =====================  ====================================
Lane DRC        pass                   fail, M4.S.2 84, M4.W.5 8
Lane LVS        pass                   pass
Top DRC         M4.W.3 216             M4.W.3 0, M4.S.2 16
Top LVS         pass                   pass
==============  =====================  ====================================

Once drawn, the SRAMs are no longer black boxes to the deck, and the
abstract's own geometry is judged. Its 24 nm signal pin squares stand 24 nm
past the ends of its M4 supply stripes (M4.S.2), and pins with no wire on
them are narrower than M4's minimum width (M4.W.5). The deck already finds
these in the lane's run 38 and leaves them out as the black box's own. The
fault moves from the grid's vias to the SRAM views, and the lane then
fails, so the change was not taken. Drawing only the supply pins left 102
and 70 M4.S.2 markers at the two SRAMs' edges in a trial of the deck on two
small windows.

The tool row stands, narrowed to the rule that it describes
(``breda_rfc:drc:rule/M4.W.3``), so that any other marker at the top fails
the check. The stand-in ``check-sram-pin-vias`` is unchanged.

Not run: a whole sign-off on the trial GDS files, which stay outside the
repository.
