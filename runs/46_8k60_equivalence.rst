.. ============================================================================
.. 46_8k60_equivalence.rst : 8K60 netlists against release 1.1
.. ============================================================================

Run 46: 8K60 netlists proved equal to release 1.1
=================================================

The grade variable (commit d51922f) split the file lists: ``rtl/rfc_lane.f``
now holds the 8K60 sizing package and ``rtl/lane_units.f``, and
``rtl/breda_rfc.f`` holds the lane list and ``rtl/top_units.f``. Under
``rtl`` and ``macros``, the commit changed only file lists and added the
8K120 package, so the default build must still make release 1.1's design.
``make equiv-release`` shows this by equivalence. It proves the synthesized
netlists of both levels (``build/flow/rfc_lane/1_synth.v``, and
``build/flow/breda_rfc/1_synth.v`` with the lane as a black box) equal to
the RTL of ``RELEASE_COMMIT`` (94fe790), which is taken from git, with that
commit's own file lists, into ``build/equiv_release/reference``.

1 Netlists
----------

The netlists under ``build/flow`` had been synthesized from the release's
file lists, before the split lists were written, so both synthesis stamps
differed from the checkout. The first ``make equiv-release`` therefore
synthesized both levels again through the flow's own rules. Both netlists
came out equal, byte for byte, to those that the layout stages had been
built from, so no stamp after synthesis changed and no layout stage is
rebuilt by it.

2 Results
---------

The check ran at four threads, with ``scan_en`` held low and ``rst_n`` held
for 8 clock ticks from the start. The results of the second run are given
in the table below. The netlist's state bits include its clock gates.

=========  ========  ========  ==========  =========  ==============  ======
Level      Points    Outputs   Box pins    Boxes      State bits,     Time
           compared  compared  compared               RTL / netlist
=========  ========  ========  ==========  =========  ==============  ======
rfc_lane   480       100       221         2          6,183 / 6,202   18 s
breda_rfc  1,541     251       1,266       8          5,933 / 5,911   11 s
=========  ========  ========  ==========  =========  ==============  ======

Both levels passed::

    $ make equiv-release
    EQUIV rfc_lane PASS
    EQUIV breda_rfc PASS

The first run, with both syntheses, took 67 s and the second 38 s. The
check holds only where it exits 0, and in each run the proof's certificate
was accepted by its checker, with no point left open.

3 Bad input
-----------

``make equiv-release-bad`` runs the top against a copy of the reference
whose sizing package is the 8K120 grade's (``SAMPLES_PER_CYCLE = 2``). The
target passes only where the check finds a difference, and it did, in 23 s::

    EQUIV breda_rfc FAIL (exit 1, see .../equiv_release/bad_top/run.log)
    equiv-release-bad-top: the wrong sizing is found different, as it must be

The difference is bit 0 of ``reg_rdata`` on a read of ``PARAMS`` (address
0x04), which holds the samples per lane cycle. ``make
equiv-release-bad-lane`` ran once as well and passed in 5 minutes 12
seconds: the lane's first difference is at the read enable of the sample
RAM, after 164 ticks.

``make equiv-release`` passed again at commit 1f9354c, after every change
of this series, in 18 seconds: ``EQUIV rfc_lane PASS`` and ``EQUIV
breda_rfc PASS``. No file under ``rtl`` or ``macros`` changed after
commit d51922f.

4 Not checked
-------------

The proof covers the synthesized netlists only. Scan is held off, and the
scan outputs are left out on both sides. The four lane instances of the top
are compared at their pins, not by content. The check assumes that a
register without a reset may start at any value once reset has acted, that
an x of the RTL may take any value (as in the lane's packer FIFO, which
reads past its last entry in states that it never reaches), and that a
clock gate stands for the enable that it replaces. Glitches on clocks and
resets are guarded on a best-effort basis only, and clock crossings are not
checked. The 8K120 grade was not compared.
