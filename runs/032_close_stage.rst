.. ---------------------------------------------------------------
.. 032_close_stage.rst  Closing release 1.3's layout
.. ---------------------------------------------------------------

=====================================================
Run 32: the close stage and the Metal2 fill on run 31
=====================================================

Run 31 left release 1.3 short of sign-off on one setup endpoint (-0.024 ns), two loads (301.9 and
301.7 fF against 300) and one Metal2 density window (24.41% against 25%). This run read where
that time and load went, and tried three changes on copies of run 31's build folder, so that
every stage that a change did not touch kept run 31's database. Each try ran beside the others on
the machine of run 31 (15 cores), from 07:15 to 08:15 UTC, the layout stages at 8 threads as in
the flow.

1 Where the time went
=====================

The failing path (``op_kind[0]`` to ``cache[60]``) spent 4.2 ns in four drivers of the cache
select's fanout, whose nets were long and slow: an and2_2 driving 317 fF (slew 1.01 ns), a buf_2
driving 409 fF (1.29 ns), an inv_4 driving 242 fF and an inv_1. The labeler's registers lie above
the upper region-table memory, in channel B and below the lower memory, and these nets crossed
the upper memory three times: from the AND gate above it to the buffer in channel B, back up to
the inverter, and down again to the loads in channel B. Their routes were 1,379, 2,090 and
1,133 um long, against 500 to 660 um between their pins. The two overloaded drivers drove nets
across the same memory, of 1,484 and 1,856 um.

Sign-off's extraction and the flow's agree on resistance within 1% on these nets, but the flow's
rules read every net over 25 fF 3 to 5% under sign-off's (run 31's nets: 0.994 of sign-off's
below 25 fF, 1.033 to 1.049 above), since their layer factors carry a term of 0.958 that was
fitted on short nets. So the flow read the path at +0.21 ns and the two loads under 300 fF.

Only three endpoints of 19,726 had under +0.10 ns at sign-off, all from ``op_kind[0]``; the next
paths, from the station's ``read_pointer`` into the table's write data, had +0.173 ns and are
logic, not wire.

The density window from (2400, 800) to (3200, 1600) um holds the two region-table memories
(21.7% of it, with Metal2 at 37% inside them). Outside them Metal2 covered 20.9%: drawn metal
16.1% of the window and fill squares 8.3%, since the 2 um and 1 um squares on a fixed pitch fit
few of the gaps that the short Metal2 routes leave there.

2 Tries
=======

.. table:: Tries on run 31's database

   ==== ================================================ ===============================================
   Try  Change                                           Result
   ==== ================================================ ===============================================
   a    extraction rules raised to sign-off's on long    the routing stage's repair on extracted routes
        nets (every layer factor over 0.958); the        began at -1.376 ns (run 31: -1.154), reached
        clock tree stage, which reads the file, came     -0.179 ns in its first round, had its second
        out identical
                                                         undone at -0.467 ns, and stopped the layout
                                                         tool with its internal error (buf/sites.rs);
                                                         not taken
   b    stage ``close`` on the routed repair's           31 s; 8 nets routed again, 0 router
        database: the select's buffer moved above the    violations, 0 antenna nets; flow setup +0.18
        memory as a buf_8, the two inverters of the      ns; sign-off ``--only slack,electrical``: both
        path made inv_8 and inv_2, the two overloaded    PASS, setup +0.136 ns, hold +0.086 ns; taken
        drivers made inv_2 and buf_2
   c    Metal2 fill of the free area cut by a 5 um grid  lowest 800 um Metal2 window 33.05%, highest
        (pieces up to 4.5 um, 1.1 um wide at least), on  58.61%; sign-off ``--only drc`` on run 31's
        run 31's final layout                            layout with it: see section 3; taken
   ==== ================================================ ===============================================

In try b the moved buffer was legalised at (2724.96, 1538.46) um, and no other cell moved. The
nets routed again came out shorter, now over TopMetal1 across the memory: the select's three
nets 805, 352 and 858 um, the two loaded nets 722 and 303 um. The worst sign-off endpoint is now
``read_pointer`` to ``wdata_q[118]`` at +0.136 ns (it was +0.173 ns in run 31); the select's
worst, ``cache[60]``, has +0.159 ns.

In try c the same method on Metal3 to Metal5 took the 800 um windows over the pad ring to 77.5%
(Metal3 and Metal4) and 80.2% (Metal5), past the 75% maximum of the fill rules, so those layers
keep their squares, whose windows stay at 31.05 to 65.34%.

3 Density check of try c
========================

Run 31's final layout, streamed again with try c's Metal2 fill, was judged by ``signoff run
signoff/minivet.toml --only drc`` with its own output folder, from 07:43 to 08:15 UTC::

   PASS  drc          3 of 3 items passed, 1883 s
           note: not counted: 1087 markers inside black boxes, where a bond pad meets its I/O
                 cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The back-end deck found the same 1,087 markers inside the pad cells as in run 31, and nothing
else; the density deck found no window under or over its bounds. Run 33 judges the fill again on
the layout with try b's changes.
