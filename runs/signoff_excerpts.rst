Sign-off excerpts
=================

The verdict lines of the last whole sign-off run at each level, as the
command printed them (``signoff`` 1.6d, ``-j 4`` and ``--record``, on the
layouts of commit ``7466a59`` with the testbench of commit ``086cf2e``).
Long item lines are cut at 160 characters. The full reports stay with the
runs under ``build/``.

link_pair, run link_pair_route_7 (about 35 minutes)
---------------------------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  equiv        5 of 5 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  grid         7 of 7 items passed, 492 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  crossings    7 of 7 items passed, 626 s
   PASS  parasitics   3 of 3 items passed, 700 s
   PASS  electrical   13 of 13 items passed, 701 s
   PASS  slack        30 of 30 items passed, 702 s
   PASS  corners      11 of 11 items passed, 702 s
   PASS  rtl          5 of 5 items passed, 823 s
   PASS  coverage     3 of 3 items passed, 950 s
   PASS  bench        16 of 16 items passed, 1207 s
   PASS  exceptions   3 of 3 items passed, 1342 s
   PASS  constrained  19 of 19 items passed, 1343 s
   PASS  clocks       13 of 13 items passed, 1343 s
   PASS  sdc          23 of 23 items passed, 1344 s
   PASS  power        4 of 4 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  gatesim      24 of 24 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 1860 s
   PASS  mutants      2 of 2 items passed, 1954 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_pair: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

els, run els_route_4 (67 minutes, 11.1 GB)
------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  crossings    5 of 5 items passed, 475 s
   PASS  rtl          6 of 6 items passed, 685 s
   PASS  equiv        6 of 6 items passed, 687 s
   PASS  lvs          7 of 7 items passed, 699 s
   PASS  parasitics   3 of 3 items passed, 1068 s
   PASS  electrical   13 of 13 items passed, 1069 s
   PASS  slack        36 of 36 items passed, 1071 s
   PASS  corners      11 of 11 items passed, 1071 s
   PASS  routing      6 of 6 items passed, 1132 s
   PASS  power        7 of 7 items passed, 1148 s
   PASS  bench        19 of 19 items passed, 1232 s
   OPEN  macros       10 of 11 items passed, 1293 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,
   PASS  coverage     3 of 3 items passed, 1453 s
   PASS  ir           2 of 2 items passed, 1507 s
   PASS  gatesim      24 of 24 items passed, 2658 s
   PASS  exceptions   3 of 3 items passed, 2918 s
   PASS  constrained  19 of 19 items passed, 2919 s
   PASS  clocks       10 of 10 items passed, 2919 s
   PASS  sdc          26 of 26 items passed, 2923 s
   PASS  drc          3 of 3 items passed, 3867 s
   PASS  mutants      2 of 2 items passed, 4008 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

The one open item at the top is ``macros:overlap``: the check takes each
partition as the rectangle of its LEF outline, so the ten SRAMs standing in
the partitions' notches count as overlaps. Its row in signoff/pending starts
with ``tool:``, and the floorplan check (``make check-els``) stands in. The
slack figures of the top are +56.7 ps setup (``func``, SS) and +7.5 ps hold
(FF); IR drop 0.90%, power 90.5 mW, 58,832 placed cells of its own.
