.. ---------------------------------------------------------------
.. 028_release_1_1_again.rst  Release 1.1 signed off again
.. ---------------------------------------------------------------

====================================
Run 28: release 1.1 signed off again
====================================

Commit 8f6fd74 split the sign-off settings that the chip and its ECO share into
``signoff/minivet_common.toml``, and later commits added the ECO stages to the Makefile. To show
that release 1.1 still builds and signs off as before, a clean clone of commit de2a87d beside the
lock folder ran ``make signoff SIGNOFF_FLAGS=--record`` with an empty build folder, from 06:11 to
07:29, beside other runs on the same machine.

::

    PASS  slack        42 of 42 items passed
    PASS  lvs          25 of 25 items passed
    OPEN  goals        10 of 13 items passed
            fail placed_cells: 66799 (at most 65000) [open: ...]
    PASS  faults       26 of 26 items passed
    SIGNOFF OPEN minivet (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

The goals check is open on exactly the three items of ``signoff/pending``, as in run 25. The
``--record`` wrote ``runs/signoff.csv`` with the same 19 figures as run 25, so the file did not
change, and the synthesized netlist again has 45,985 logic cells. The own checks passed: both
equivalence proofs, the reset check on the RTL and the netlist, the scan check of 8 chains, the
bus plan with 20 of 20 buses and the hand-off check with 16 of 16 items.
