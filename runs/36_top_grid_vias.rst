.. ============================================================================
.. 36_top_grid_vias.rst : top grid vias on the lanes' pins
.. ============================================================================

Run 36: Top grid vias on the lanes' pins
========================================

Run 35's DRC found markers in the stacks that join each lane's M6 supply
pins to the top's M9 straps::

    fail rule/V6.S.1-2-3: 572 of 'Min. spacing between V6 : 45nm' at
    (167.62, 122.78) in breda_rfc ...
    fail rule/M7.W.2: 113 of 'Max. horizontal width of M7 : 640nm' at
    (167.78, 122.89) in breda_rfc ...

On a 288 nm pin the via rule draws V6 as 288 nm bars. The single cut pitch
of 114 nm set them 34 nm apart side by side, three to a 932 nm M7 pad. The
stacks now take two bars at a pitch of 340 nm (52 nm apart, on a 628 nm
pad) and three rows at 114 nm. The top was rebuilt from its floorplan, and
DRC, LVS and structure were run alone (``--only drc,lvs,structure``) on the
new GDS.

=========================================  ==========  ==========
Figure                                     Run 35      Run 36
=========================================  ==========  ==========
V6.S.1-2-3 markers                         572         0
M7.W.2 markers                             113         0
M2, M3 and M5 markers                      6,059       0
M4.W.3 markers                             0           216
Setup slack at SS, final stage             +43.7 ps    +41.9 ps
Hold slack at FF, final stage              +9.1 ps     +9.5 ps
=========================================  ==========  ==========

The M2, M3 and M5 markers came from run 35's GDS, which held
the lanes' abstracts, and are gone with the merge fixed after it. LVS and
structure passed. The new M4.W.3 markers all lie inside the outlines of the
lanes' SRAMs::

    fail rule/M4.W.3: 216 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (8.05, 122.16) in breda_rfc ...

They are the M4 parts of the lane grid's vias onto the SRAMs' 96 nm M4
supply pins. The lane's GDS leaves its SRAMs empty, and at the top the deck
reads them so, while it reads the top's own SRAMs as their LEF pins, as
the lane's sign-off reads the lane's. The lane's DRC passed on the same
shapes. This stands in signoff/pending as a tool row, and
``make check-sram-pin-vias`` holds each M4 shape inside a lane SRAM to that
SRAM's own pins. It passes on the lane's GDS and fails on a copy whose vias
are moved 50 nm off the pins.

A whole sign-off of the lane started alongside this run failed in its
bench, coverage, mutants, power and drop checks, because the bench was
being edited in the same checkout while the command compiled it. Whole
sign-offs have since run from a clean checkout of their commit.
