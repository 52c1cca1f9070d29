Sign-off excerpts
=================

The verdict lines of the last whole sign-off run at each level, as the
command printed them (``signoff`` 1.6d, ``-j 4`` and ``--record``, on the
layouts of commit ``0eb8aa5``). Long item lines are cut at 160 characters.
The full reports stay with the runs under ``build/``.

link_pair, run link_pair_route_6 (29 minutes)
---------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        5 of 5 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  crossings    7 of 7 items passed, 393 s
   PASS  grid         7 of 7 items passed, 572 s
   PASS  routing      6 of 6 items passed, 632 s
   PASS  rtl          5 of 5 items passed, 645 s
   PASS  electrical   13 of 13 items passed, 973 s
   PASS  parasitics   3 of 3 items passed, 974 s
   PASS  corners      11 of 11 items passed, 974 s
   PASS  slack        30 of 30 items passed, 976 s
   PASS  power        4 of 4 items passed, 1222 s
   PASS  coverage     3 of 3 items passed, 1418 s
   PASS  bench        16 of 16 items passed, 1643 s
   PASS  ir           2 of 2 items passed, 1696 s
   PASS  exceptions   3 of 3 items passed, 1817 s
   PASS  constrained  19 of 19 items passed, 1817 s
   PASS  clocks       13 of 13 items passed, 1817 s
   PASS  sdc          23 of 23 items passed, 1818 s
   PASS  gatesim      24 of 24 items passed, 2039 s
   PASS  drc          3 of 3 items passed, 2100 s
   PASS  mutants      2 of 2 items passed, 2176 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_pair: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

els, run els_route_3 (77 minutes, 10.8 GB)
------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 690 s
   PASS  crossings    5 of 5 items passed, 709 s
   PASS  grid         7 of 7 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 836 s
   PASS  bench        19 of 19 items passed, 1016 s
   PASS  parasitics   3 of 3 items passed, 1044 s
   PASS  electrical   13 of 13 items passed, 1044 s
   PASS  slack        36 of 36 items passed, 1046 s
   PASS  corners      11 of 11 items passed, 1046 s
   PASS  routing      6 of 6 items passed, 1101 s
   PASS  rtl          6 of 6 items passed, 1467 s
   OPEN  macros       10 of 11 items passed, 1941 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,
   PASS  power        7 of 7 items passed, 2216 s
   PASS  ir           2 of 2 items passed, 2520 s
   PASS  exceptions   3 of 3 items passed, 2924 s
   PASS  clocks       10 of 10 items passed, 2925 s
   PASS  constrained  19 of 19 items passed, 2925 s
   PASS  sdc          26 of 26 items passed, 2929 s
   PASS  gatesim      24 of 24 items passed, 2955 s
   PASS  drc          3 of 3 items passed, 4470 s
   PASS  mutants      2 of 2 items passed, 4598 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

The one open item at the top is ``macros:overlap``: the check takes each
partition as the rectangle of its LEF outline, so the ten SRAMs standing in
the partitions' notches count as overlaps. Its row in signoff/pending starts
with ``tool:``, and the floorplan check (``make check-els``) stands in. The
slack figures of the top are +10.3 ps setup (``func``, SS) and +7.2 ps hold
(FF); IR drop 0.90%, power 89.5 mW, 58,105 placed cells of its own.
