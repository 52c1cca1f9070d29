Sign-off excerpts
=================

The verdict lines of the whole sign-off runs of release 1.4 and, below
them, of releases 1.3, 1.2, 1.1.1, 1.1 and 1.0, as the command printed them
(``signoff`` 1.6d, ``-j 4``). In each release the first two come from the
clean-checkout run of ``make signoff`` with ``--record`` (commit
``791e450`` for release 1.4 and ``00b4b6f`` for release 1.3, whose tops had
no ``--release`` run; ``1e6e74a``
for release 1.2, on the ECO configurations ``link_pair_eco``
and ``els_eco``; ``1be4c3e`` for release 1.1.1, ``9b58a7d`` for release
1.1, ``97fe773`` for release 1.0), the last two from ``signoff run
--release`` on the same build. Long item lines are cut at 160 characters,
and reasons marked as cut are cut. The full reports stay with the runs
under ``build/``.

Release 1.4
-----------

link_pair, run link_pair_route_13 (18.5 minutes, 4.4 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  rtl          5 of 5 items passed, 113 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  routing      6 of 6 items passed, 167 s
   PASS  equiv        5 of 5 items passed, 167 s
   PASS  crossings    7 of 7 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 450 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  slack        30 of 30 items passed, 450 s
   PASS  corners      11 of 11 items passed, 450 s
   PASS  coverage     3 of 3 items passed, 571 s
   PASS  bench        16 of 16 items passed, 602 s
   PASS  power        4 of 4 items passed, 639 s
   PASS  constrained  19 of 19 items passed, 715 s
   PASS  exceptions   3 of 3 items passed, 715 s
   PASS  clocks       13 of 13 items passed, 715 s
   PASS  sdc          23 of 23 items passed, 715 s
   PASS  ir           2 of 2 items passed, 780 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  gatesim      24 of 24 items passed, 1040 s
   PASS  mutants      2 of 2 items passed, 1104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

link_pair, signoff run --release, run link_pair_release_5 (21.2 minutes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 21 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  lvs          7 of 7 items passed, 80 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 133 s
   PASS  equiv        5 of 5 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 295 s
   PASS  electrical   13 of 13 items passed, 295 s
   PASS  slack        30 of 30 items passed, 296 s
   PASS  corners      11 of 11 items passed, 296 s
   PASS  routing      6 of 6 items passed, 340 s
   PASS  exceptions   3 of 3 items passed, 576 s
   PASS  constrained  19 of 19 items passed, 576 s
   PASS  clocks       13 of 13 items passed, 576 s
   PASS  sdc          23 of 23 items passed, 577 s
   PASS  rtl          5 of 5 items passed, 681 s
   PASS  coverage     3 of 3 items passed, 760 s
   PASS  power        4 of 4 items passed, 834 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  bench        16 of 16 items passed, 942 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  gatesim      24 of 24 items passed, 1190 s
   PASS  mutants      2 of 2 items passed, 1267 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

els, run els_route_10 (41.1 minutes, 11.2 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  crossings    5 of 5 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 339 s
   PASS  parasitics   3 of 3 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 354 s
   PASS  slack        36 of 36 items passed, 355 s
   PASS  corners      11 of 11 items passed, 355 s
   PASS  rtl          6 of 6 items passed, 428 s
   PASS  power        7 of 7 items passed, 564 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  routing      6 of 6 items passed, 753 s
   PASS  bench        19 of 19 items passed, 933 s
   OPEN  macros       10 of 11 items passed, 1097 s
   PASS  coverage     3 of 3 items passed, 1156 s
   PASS  exceptions   3 of 3 items passed, 1227 s
   PASS  clocks       10 of 10 items passed, 1227 s
   PASS  constrained  19 of 19 items passed, 1227 s
   PASS  sdc          26 of 26 items passed, 1229 s
   PASS  gatesim      24 of 24 items passed, 1687 s
   PASS  drc          3 of 3 items passed, 2265 s
   PASS  mutants      2 of 2 items passed, 2465 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7)...

Release 1.3
-----------

link_pair, run link_pair_route_11 (18.7 minutes, 4.2 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 13 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 67 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  equiv        5 of 5 items passed, 84 s
   PASS  crossings    7 of 7 items passed, 135 s
   PASS  routing      6 of 6 items passed, 241 s
   PASS  parasitics   3 of 3 items passed, 316 s
   PASS  electrical   13 of 13 items passed, 316 s
   PASS  slack        30 of 30 items passed, 317 s
   PASS  corners      11 of 11 items passed, 317 s
   PASS  coverage     3 of 3 items passed, 450 s
   PASS  constrained  19 of 19 items passed, 587 s
   PASS  clocks       13 of 13 items passed, 587 s
   PASS  exceptions   3 of 3 items passed, 587 s
   PASS  sdc          23 of 23 items passed, 588 s
   PASS  rtl          5 of 5 items passed, 602 s
   PASS  bench        16 of 16 items passed, 643 s
   PASS  power        4 of 4 items passed, 713 s
   PASS  ir           2 of 2 items passed, 773 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  gatesim      24 of 24 items passed, 1053 s
   PASS  mutants      2 of 2 items passed, 1121 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

link_pair, signoff run --release, run link_pair_release_4 (17.0 minutes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  lvs          7 of 7 items passed, 64 s
   PASS  equiv        5 of 5 items passed, 127 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  crossings    7 of 7 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 235 s
   PASS  electrical   13 of 13 items passed, 235 s
   PASS  slack        30 of 30 items passed, 236 s
   PASS  corners      11 of 11 items passed, 236 s
   PASS  coverage     3 of 3 items passed, 386 s
   PASS  power        4 of 4 items passed, 439 s
   PASS  bench        16 of 16 items passed, 527 s
   PASS  ir           2 of 2 items passed, 543 s
   PASS  rtl          5 of 5 items passed, 562 s
   PASS  clocks       13 of 13 items passed, 579 s
   PASS  constrained  19 of 19 items passed, 579 s
   PASS  exceptions   3 of 3 items passed, 579 s
   PASS  sdc          23 of 23 items passed, 579 s
   PASS  routing      6 of 6 items passed, 677 s
   PASS  drc          3 of 3 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 1014 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

els, run els_route_8 (43.1 minutes, 10.4 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    4 of 4 items passed, 28 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  crossings    5 of 5 items passed, 228 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  parasitics   3 of 3 items passed, 353 s
   PASS  electrical   13 of 13 items passed, 353 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  corners      11 of 11 items passed, 354 s
   OPEN  macros       10 of 11 items passed, 486 s
   PASS  power        7 of 7 items passed, 799 s
   PASS  routing      6 of 6 items passed, 838 s
   PASS  coverage     3 of 3 items passed, 902 s
   PASS  rtl          6 of 6 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1061 s
   PASS  bench        19 of 19 items passed, 1130 s
   PASS  exceptions   3 of 3 items passed, 1210 s
   PASS  clocks       10 of 10 items passed, 1210 s
   PASS  constrained  19 of 19 items passed, 1211 s
   PASS  sdc          26 of 26 items passed, 1212 s
   PASS  gatesim      24 of 24 items passed, 1557 s
   PASS  drc          3 of 3 items passed, 2278 s
   PASS  mutants      2 of 2 items passed, 2583 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record
   fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7)...

Release 1.2
-----------

link_pair_eco, run link_pair_eco_1 (34.2 minutes, 4.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  frozen       8 of 8 items passed, 156 s
   PASS  crossings    7 of 7 items passed, 208 s
   PASS  lvs          7 of 7 items passed, 217 s
   PASS  grid         7 of 7 items passed, 402 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  equiv        5 of 5 items passed, 464 s
   PASS  placement    4 of 4 items passed, 600 s
   PASS  coverage     3 of 3 items passed, 852 s
   PASS  bench        16 of 16 items passed, 886 s
   PASS  electrical   13 of 13 items passed, 906 s
   PASS  parasitics   3 of 3 items passed, 907 s
   PASS  corners      11 of 11 items passed, 907 s
   PASS  slack        30 of 30 items passed, 908 s
   PASS  rtl          5 of 5 items passed, 925 s
   PASS  constrained  19 of 19 items passed, 1472 s
   PASS  exceptions   3 of 3 items passed, 1472 s
   PASS  clocks       13 of 13 items passed, 1473 s
   PASS  sdc          23 of 23 items passed, 1473 s
   PASS  power        4 of 4 items passed, 1729 s
   PASS  ir           2 of 2 items passed, 1835 s
   PASS  gatesim      24 of 24 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 1945 s
   PASS  mutants      2 of 2 items passed, 2040 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_pair_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

els_eco, run els_eco_1 (70.6 minutes, 11.7 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 88 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    6 of 6 items passed, 99 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  design       14 of 14 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 361 s
   PASS  frozen       21 of 21 items passed, 386 s
   PASS  crossings    5 of 5 items passed, 770 s
   PASS  routing      6 of 6 items passed, 777 s
   PASS  lvs          7 of 7 items passed, 927 s
   PASS  parasitics   3 of 3 items passed, 1190 s
   PASS  electrical   13 of 13 items passed, 1190 s
   PASS  corners      11 of 11 items passed, 1193 s
   PASS  coverage     3 of 3 items passed, 1194 s
   PASS  slack        36 of 36 items passed, 1194 s
   PASS  bench        19 of 19 items passed, 1199 s
   PASS  rtl          6 of 6 items passed, 1206 s
   PASS  power        7 of 7 items passed, 1335 s
   OPEN  macros       10 of 11 items passed, 1408 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  exceptions   3 of 3 items passed, 2691 s
   PASS  clocks       10 of 10 items passed, 2692 s
   PASS  constrained  19 of 19 items passed, 2693 s
   PASS  sdc          26 of 26 items passed, 2698 s
   PASS  gatesim      24 of 24 items passed, 3003 s
   PASS  drc          3 of 3 items passed, 4113 s
   PASS  mutants      2 of 2 items passed, 4219 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN els_eco (not signed off): 29 passed; open: macros; not applicable: antenna, rebuilt, faults, record

link_pair_eco --release, run link_pair_eco_release_1 (30.8 minutes, 4.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  frozen       8 of 8 items passed, 136 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  equiv        5 of 5 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 227 s
   PASS  crossings    7 of 7 items passed, 266 s
   PASS  rtl          5 of 5 items passed, 340 s
   PASS  parasitics   3 of 3 items passed, 704 s
   PASS  electrical   13 of 13 items passed, 704 s
   PASS  corners      11 of 11 items passed, 704 s
   PASS  slack        30 of 30 items passed, 705 s
   PASS  routing      6 of 6 items passed, 770 s
   PASS  power        4 of 4 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1266 s
   PASS  coverage     3 of 3 items passed, 1314 s
   PASS  exceptions   3 of 3 items passed, 1339 s
   PASS  constrained  19 of 19 items passed, 1339 s
   PASS  clocks       13 of 13 items passed, 1340 s
   PASS  sdc          23 of 23 items passed, 1340 s
   PASS  bench        16 of 16 items passed, 1422 s
   PASS  gatesim      24 of 24 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  mutants      2 of 2 items passed, 1843 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS link_pair_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

els_eco --release, run els_eco_release_1 (67.6 minutes, 11.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 77 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  design       14 of 14 items passed, 156 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  frozen       21 of 21 items passed, 315 s
   PASS  lvs          7 of 7 items passed, 804 s
   PASS  crossings    5 of 5 items passed, 902 s
   PASS  equiv        6 of 6 items passed, 911 s
   PASS  parasitics   3 of 3 items passed, 980 s
   PASS  electrical   13 of 13 items passed, 980 s
   PASS  slack        36 of 36 items passed, 982 s
   PASS  corners      11 of 11 items passed, 982 s
   PASS  routing      6 of 6 items passed, 1008 s
   PASS  coverage     3 of 3 items passed, 1159 s
   PASS  power        7 of 7 items passed, 1205 s
   PASS  rtl          6 of 6 items passed, 1399 s
   FAIL  macros       10 of 11 items passed, 1404 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,
   PASS  bench        19 of 19 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1631 s
   PASS  exceptions   3 of 3 items passed, 2564 s
   PASS  clocks       10 of 10 items passed, 2565 s
   PASS  constrained  19 of 19 items passed, 2565 s
   PASS  sdc          26 of 26 items passed, 2569 s
   PASS  gatesim      24 of 24 items passed, 2896 s
   PASS  drc          3 of 3 items passed, 3890 s
   PASS  mutants      2 of 2 items passed, 4040 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL els_eco (not signed off): 30 passed; failed: macros; not applicable: antenna, rebuilt, faults

Release 1.1.1
-------------

link_pair, run link_pair_route_10 (30.6 minutes, 4.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  grid         7 of 7 items passed, 269 s
   PASS  equiv        5 of 5 items passed, 411 s
   PASS  crossings    7 of 7 items passed, 447 s
   PASS  parasitics   3 of 3 items passed, 714 s
   PASS  electrical   13 of 13 items passed, 714 s
   PASS  slack        30 of 30 items passed, 715 s
   PASS  corners      11 of 11 items passed, 715 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  rtl          5 of 5 items passed, 811 s
   PASS  power        4 of 4 items passed, 964 s
   PASS  coverage     3 of 3 items passed, 1073 s
   PASS  exceptions   3 of 3 items passed, 1370 s
   PASS  constrained  19 of 19 items passed, 1370 s
   PASS  clocks       13 of 13 items passed, 1370 s
   PASS  sdc          23 of 23 items passed, 1371 s
   PASS  bench        16 of 16 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1478 s
   PASS  gatesim      24 of 24 items passed, 1707 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1829 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

els, run els_route_7 (62.2 minutes, 10.9 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  crossings    5 of 5 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 658 s
   PASS  parasitics   3 of 3 items passed, 693 s
   PASS  electrical   13 of 13 items passed, 693 s
   PASS  slack        36 of 36 items passed, 696 s
   PASS  corners      11 of 11 items passed, 696 s
   PASS  routing      6 of 6 items passed, 870 s
   OPEN  macros       10 of 11 items passed, 976 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,
   PASS  bench        19 of 19 items passed, 1090 s
   PASS  rtl          6 of 6 items passed, 1423 s
   PASS  coverage     3 of 3 items passed, 1572 s
   PASS  power        7 of 7 items passed, 1600 s
   PASS  ir           2 of 2 items passed, 1965 s
   PASS  exceptions   3 of 3 items passed, 2209 s
   PASS  clocks       10 of 10 items passed, 2210 s
   PASS  constrained  19 of 19 items passed, 2210 s
   PASS  sdc          26 of 26 items passed, 2215 s
   PASS  gatesim      24 of 24 items passed, 2597 s
   PASS  drc          3 of 3 items passed, 3533 s
   PASS  mutants      2 of 2 items passed, 3645 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

link_pair, signoff run --release (43.7 minutes, 4.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 65 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  lvs          7 of 7 items passed, 262 s
   PASS  grid         7 of 7 items passed, 275 s
   PASS  equiv        5 of 5 items passed, 413 s
   PASS  rtl          5 of 5 items passed, 683 s
   PASS  routing      6 of 6 items passed, 832 s
   PASS  electrical   13 of 13 items passed, 1007 s
   PASS  parasitics   3 of 3 items passed, 1008 s
   PASS  corners      11 of 11 items passed, 1008 s
   PASS  slack        30 of 30 items passed, 1009 s
   PASS  crossings    7 of 7 items passed, 1125 s
   PASS  coverage     3 of 3 items passed, 1560 s
   PASS  bench        16 of 16 items passed, 1782 s
   PASS  power        4 of 4 items passed, 2147 s
   PASS  exceptions   3 of 3 items passed, 2231 s
   PASS  constrained  19 of 19 items passed, 2232 s
   PASS  clocks       13 of 13 items passed, 2232 s
   PASS  sdc          23 of 23 items passed, 2234 s
   PASS  ir           2 of 2 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2503 s
   PASS  gatesim      24 of 24 items passed, 2506 s
   PASS  mutants      2 of 2 items passed, 2617 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

els, signoff run --release (85.2 minutes, 10.8 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 75 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    5 of 5 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 947 s
   PASS  electrical   13 of 13 items passed, 948 s
   PASS  corners      11 of 11 items passed, 950 s
   PASS  slack        36 of 36 items passed, 952 s
   PASS  lvs          7 of 7 items passed, 1017 s
   FAIL  macros       10 of 11 items passed, 1229 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,
   PASS  bench        19 of 19 items passed, 1230 s
   PASS  rtl          6 of 6 items passed, 1236 s
   PASS  routing      6 of 6 items passed, 1461 s
   PASS  coverage     3 of 3 items passed, 1722 s
   PASS  power        7 of 7 items passed, 2270 s
   PASS  ir           2 of 2 items passed, 2882 s
   PASS  exceptions   3 of 3 items passed, 3258 s
   PASS  clocks       10 of 10 items passed, 3259 s
   PASS  constrained  19 of 19 items passed, 3260 s
   PASS  sdc          26 of 26 items passed, 3265 s
   PASS  gatesim      24 of 24 items passed, 3556 s
   PASS  drc          3 of 3 items passed, 5052 s
   PASS  mutants      2 of 2 items passed, 5105 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL els (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults

Release 1.1
-----------

link_pair, run link_pair_route_9 (40.9 minutes, 4.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 258 s
   PASS  crossings    7 of 7 items passed, 378 s
   PASS  equiv        5 of 5 items passed, 395 s
   PASS  routing      6 of 6 items passed, 580 s
   PASS  rtl          5 of 5 items passed, 882 s
   PASS  parasitics   3 of 3 items passed, 1028 s
   PASS  electrical   13 of 13 items passed, 1028 s
   PASS  corners      11 of 11 items passed, 1029 s
   PASS  slack        30 of 30 items passed, 1029 s
   PASS  grid         7 of 7 items passed, 1198 s
   PASS  exceptions   3 of 3 items passed, 1692 s
   PASS  constrained  19 of 19 items passed, 1693 s
   PASS  clocks       13 of 13 items passed, 1694 s
   PASS  sdc          23 of 23 items passed, 1696 s
   PASS  coverage     3 of 3 items passed, 1810 s
   PASS  power        4 of 4 items passed, 1826 s
   PASS  bench        16 of 16 items passed, 1831 s
   PASS  ir           2 of 2 items passed, 2225 s
   PASS  drc          3 of 3 items passed, 2334 s
   PASS  gatesim      24 of 24 items passed, 2336 s
   PASS  mutants      2 of 2 items passed, 2445 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

els, run els_route_6 (84.2 minutes, 10.0 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  crossings    5 of 5 items passed, 218 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 835 s
   PASS  rtl          6 of 6 items passed, 977 s
   PASS  electrical   13 of 13 items passed, 1214 s
   PASS  parasitics   3 of 3 items passed, 1216 s
   PASS  corners      11 of 11 items passed, 1218 s
   PASS  slack        36 of 36 items passed, 1220 s
   PASS  routing      6 of 6 items passed, 1242 s
   PASS  coverage     3 of 3 items passed, 1825 s
   OPEN  macros       10 of 11 items passed, 1836 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,
   PASS  power        7 of 7 items passed, 2173 s
   PASS  ir           2 of 2 items passed, 2425 s
   PASS  bench        19 of 19 items passed, 2426 s
   PASS  exceptions   3 of 3 items passed, 3281 s
   PASS  clocks       10 of 10 items passed, 3283 s
   PASS  constrained  19 of 19 items passed, 3284 s
   PASS  sdc          26 of 26 items passed, 3289 s
   PASS  gatesim      24 of 24 items passed, 3338 s
   PASS  drc          3 of 3 items passed, 4918 s
   PASS  mutants      2 of 2 items passed, 5042 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

link_pair, signoff run --release (38.6 minutes, 4.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  lvs          7 of 7 items passed, 216 s
   PASS  equiv        5 of 5 items passed, 356 s
   PASS  grid         7 of 7 items passed, 384 s
   PASS  crossings    7 of 7 items passed, 647 s
   PASS  rtl          5 of 5 items passed, 793 s
   PASS  routing      6 of 6 items passed, 1006 s
   PASS  bench        16 of 16 items passed, 1146 s
   PASS  parasitics   3 of 3 items passed, 1153 s
   PASS  electrical   13 of 13 items passed, 1154 s
   PASS  corners      11 of 11 items passed, 1154 s
   PASS  slack        30 of 30 items passed, 1155 s
   PASS  power        4 of 4 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1314 s
   PASS  coverage     3 of 3 items passed, 1382 s
   PASS  exceptions   3 of 3 items passed, 1884 s
   PASS  clocks       13 of 13 items passed, 1885 s
   PASS  constrained  19 of 19 items passed, 1885 s
   PASS  sdc          23 of 23 items passed, 1886 s
   PASS  gatesim      24 of 24 items passed, 2196 s
   PASS  drc          3 of 3 items passed, 2238 s
   PASS  mutants      2 of 2 items passed, 2314 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

els, signoff run --release (81.5 minutes, 11.0 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 105 s
   PASS  size         2 of 2 items passed, 107 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  structure    6 of 6 items passed, 126 s
   PASS  grid         7 of 7 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 647 s
   FAIL  macros       10 of 11 items passed, 833 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,
   PASS  bench        19 of 19 items passed, 924 s
   PASS  crossings    5 of 5 items passed, 929 s
   PASS  lvs          7 of 7 items passed, 966 s
   PASS  routing      6 of 6 items passed, 1214 s
   PASS  rtl          6 of 6 items passed, 1368 s
   PASS  coverage     3 of 3 items passed, 1447 s
   PASS  parasitics   3 of 3 items passed, 1636 s
   PASS  electrical   13 of 13 items passed, 1636 s
   PASS  corners      11 of 11 items passed, 1639 s
   PASS  slack        36 of 36 items passed, 1640 s
   PASS  power        7 of 7 items passed, 1666 s
   PASS  ir           2 of 2 items passed, 2526 s
   PASS  gatesim      24 of 24 items passed, 3413 s
   PASS  exceptions   3 of 3 items passed, 3591 s
   PASS  clocks       10 of 10 items passed, 3592 s
   PASS  constrained  19 of 19 items passed, 3593 s
   PASS  sdc          26 of 26 items passed, 3598 s
   PASS  drc          3 of 3 items passed, 4717 s
   PASS  mutants      2 of 2 items passed, 4880 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL els (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults

Release 1.0
-----------

link_pair, run link_pair_route_8 (40 minutes, 4.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [reason cut: it names the locked folder outside the repository, which the clone lacked]
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 153 s
   PASS  crossings    7 of 7 items passed, 352 s
   PASS  equiv        5 of 5 items passed, 373 s
   PASS  grid         7 of 7 items passed, 421 s
   PASS  parasitics   3 of 3 items passed, 642 s
   PASS  electrical   13 of 13 items passed, 642 s
   PASS  slack        30 of 30 items passed, 646 s
   PASS  corners      11 of 11 items passed, 647 s
   PASS  routing      6 of 6 items passed, 760 s
   PASS  rtl          5 of 5 items passed, 1248 s
   PASS  power        4 of 4 items passed, 1575 s
   PASS  coverage     3 of 3 items passed, 1588 s
   PASS  ir           2 of 2 items passed, 1833 s
   PASS  exceptions   3 of 3 items passed, 1879 s
   PASS  constrained  19 of 19 items passed, 1880 s
   PASS  clocks       13 of 13 items passed, 1880 s
   PASS  sdc          23 of 23 items passed, 1882 s
   PASS  bench        16 of 16 items passed, 1902 s
   PASS  gatesim      24 of 24 items passed, 2246 s
   PASS  drc          3 of 3 items passed, 2326 s
   PASS  mutants      2 of 2 items passed, 2396 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS link_pair: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

els, run els_route_5 (82 minutes, 10.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  structure    6 of 6 items passed, 91 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 611 s
   PASS  crossings    5 of 5 items passed, 732 s
   PASS  lvs          7 of 7 items passed, 876 s
   PASS  parasitics   3 of 3 items passed, 1097 s
   PASS  electrical   13 of 13 items passed, 1098 s
   PASS  slack        36 of 36 items passed, 1100 s
   PASS  corners      11 of 11 items passed, 1101 s
   OPEN  macros       10 of 11 items passed, 1242 s
   PASS  rtl          6 of 6 items passed, 1592 s
   PASS  coverage     3 of 3 items passed, 1700 s
   PASS  routing      6 of 6 items passed, 1778 s
   PASS  power        7 of 7 items passed, 2019 s
   PASS  bench        19 of 19 items passed, 2301 s
   PASS  ir           2 of 2 items passed, 2761 s
   PASS  exceptions   3 of 3 items passed, 2973 s
   PASS  clocks       10 of 10 items passed, 2974 s
   PASS  constrained  19 of 19 items passed, 2974 s
   PASS  sdc          26 of 26 items passed, 2978 s
   PASS  gatesim      24 of 24 items passed, 3202 s
   PASS  mutants      2 of 2 items passed, 4870 s
   PASS  drc          3 of 3 items passed, 4880 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN els (not signed off): 28 passed; open: macros; not applicable: frozen, antenna, rebuilt, faults, record

The open item's first line:

.. code-block:: text

   OPEN  macros       10 of 11 items passed, 1242 s
           fail overlap: 10 overlaps: gen_link[0].u_queues.u_nodes.u_macro and u_pair0 at (1.296, 2.7), gen_link[1].u_queues.u_nodes.u_macro and u_pair0 at (1.296,

link_pair, signoff run --release (34 minutes, 4.3 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 146 s
   PASS  equiv        5 of 5 items passed, 273 s
   PASS  grid         7 of 7 items passed, 364 s
   PASS  routing      6 of 6 items passed, 417 s
   PASS  rtl          5 of 5 items passed, 428 s
   PASS  parasitics   3 of 3 items passed, 524 s
   PASS  electrical   13 of 13 items passed, 525 s
   PASS  slack        30 of 30 items passed, 526 s
   PASS  corners      11 of 11 items passed, 526 s
   PASS  crossings    7 of 7 items passed, 617 s
   PASS  exceptions   3 of 3 items passed, 1054 s
   PASS  constrained  19 of 19 items passed, 1054 s
   PASS  clocks       13 of 13 items passed, 1054 s
   PASS  sdc          23 of 23 items passed, 1055 s
   PASS  coverage     3 of 3 items passed, 1163 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  bench        16 of 16 items passed, 1240 s
   PASS  ir           2 of 2 items passed, 1335 s
   PASS  gatesim      24 of 24 items passed, 1860 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  mutants      2 of 2 items passed, 2019 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS link_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

els, signoff run --release (86 minutes, 9.7 GB)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  grid         7 of 7 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  crossings    5 of 5 items passed, 707 s
   PASS  lvs          7 of 7 items passed, 876 s
   PASS  bench        19 of 19 items passed, 1239 s
   PASS  routing      6 of 6 items passed, 1414 s
   PASS  parasitics   3 of 3 items passed, 1456 s
   PASS  electrical   13 of 13 items passed, 1456 s
   PASS  corners      11 of 11 items passed, 1458 s
   PASS  slack        36 of 36 items passed, 1460 s
   PASS  rtl          6 of 6 items passed, 1508 s
   PASS  power        7 of 7 items passed, 1695 s
   FAIL  macros       10 of 11 items passed, 1747 s
   PASS  coverage     3 of 3 items passed, 1854 s
   PASS  ir           2 of 2 items passed, 2025 s
   PASS  exceptions   3 of 3 items passed, 3447 s
   PASS  clocks       10 of 10 items passed, 3448 s
   PASS  constrained  19 of 19 items passed, 3448 s
   PASS  sdc          26 of 26 items passed, 3454 s
   PASS  gatesim      24 of 24 items passed, 3548 s
   PASS  drc          3 of 3 items passed, 5049 s
   PASS  mutants      2 of 2 items passed, 5171 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL els (not signed off): 29 passed; failed: macros; not applicable: frozen, antenna, rebuilt, faults

