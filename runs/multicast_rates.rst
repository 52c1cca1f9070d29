Multicast rates over many seeds
===============================

Runs ``rates_sweep_1`` to ``rates_sweep_3`` and ``rates_heldout_1``, after
release 1.4. RTL and layouts are release 1.4's; only the testbench, the
specification's multicast table and the documents changed.

Cause
-----

The multicast table of *Mbale-ELS specification*, "Sustained rates", gave
the slowest link's fraction as the lowest over seeds 1 to 8 of
``test=rates``, rounded down to 0.01. Eight draws say little about the
slowest link, whose spread is wide where the links are not backlogged (one
destination) and where one pair falls behind the others. The table also
described the feeding only as "at least 40 copies offered for every link",
which does not hold at one destination, where the links' backlog in the
block is 0 throughout. We also had no measurement of the entries that the
table gave as 1 apart from two destinations of three fragments.

What was run
------------

``scripts/rates_sweep.py`` builds the bench once and runs ``test=rates``
for a range of seeds, 12 or 13 runs side by side (the machine's 15 cores,
nothing else running except where noted). For each entry it reads the eight
``RATE link`` lines and prints the slowest link's lowest, mean and standard
deviation over the seeds, the mean over the links, and the smallest backlog
that any link had in the block during its window. The bench measures all 16
entries; the 5 that the table gave as 1 without a run were added to it.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - run
     - seeds
     - bench
   * - ``rates_sweep_1``
     - 1 to 256
     - the 16 entries in the table's order (a destinations row at a time),
       the release 1.4 round-robin check
   * - ``rates_sweep_2``
     - 1 to 1,024
     - as ``rates_sweep_1``
   * - ``rates_sweep_3``
     - 1 to 1,024
     - release 1.4's 11 entries in their old order, then the 5 added ones,
       and the round-robin check mended as below. The stated figures come
       from this run
   * - ``rates_heldout_1``
     - 1,025 to 1,536
     - as ``rates_sweep_3``, with the new figures in the bench; 6 runs side
       by side beside the partial sign-off runs below

``rates_sweep_1`` took 5.8 minutes, ``rates_sweep_2`` 20.4 and
``rates_sweep_3`` 23.8.

Results
-------

Slowest link over the seeds of ``rates_sweep_3``, with the figure that the
rule gives (the lowest, less its distance below the mean, rounded down) and
the table of release 1.4:

.. list-table::
   :header-rows: 1

   * - destinations, fragments
     - release 1.4
     - lowest
     - mean
     - mean over the links, lowest to highest
     - new figure
   * - 1, 1
     - 0.22
     - 0.206
     - 0.234
     - 0.252 to 0.256
     - 0.17
   * - 1, 2
     - 0.45
     - 0.420
     - 0.469
     - 0.506 to 0.511
     - 0.37
   * - 1, 3
     - 0.66
     - 0.619
     - 0.698
     - 0.751 to 0.765
     - 0.53
   * - 1, 4
     - 0.86
     - 0.849
     - 0.934
     - 0.964 to 0.998
     - 0.76
   * - 2, 1
     - 0.32
     - 0.320
     - 0.333
     - 0.339 to 0.342
     - 0.30
   * - 2, 2
     - 0.65
     - 0.649
     - 0.670
     - 0.677 to 0.684
     - 0.62
   * - 2, 3
     - 1
     - 0.978
     - 0.999
     - 0.995 to 1.000
     - 0.95
   * - 4, 1
     - 0.39
     - 0.379
     - 0.397
     - 0.404 to 0.410
     - 0.36
   * - 4, 2
     - 0.78
     - 0.760
     - 0.799
     - 0.806 to 0.820
     - 0.72
   * - 8, 1
     - 0.41
     - 0.405
     - 0.431
     - 0.423 to 0.456
     - 0.37
   * - 8, 2
     - 0.84
     - 0.787
     - 0.889
     - 0.857 to 0.912
     - 0.68

The entries (2, 4), (4, 3), (4, 4), (8, 3) and (8, 4) ran at line rate on
every link of every seed. With two destinations or more, no link's backlog
in the block fell below 46 copies during a window; with one destination it
was 0 in every seed.

Ten of the eleven entries measured in release 1.4 fell below its figure on
some seed, and (2, 1) only reached it. The mean over the links
spreads much less than the slowest link, but at eight destinations of two
fragments it still ranges over 0.055. There the slowest links are always a
pair, for the whole window (seed 106: links 6 and 7 at 0.787, the other six
at 0.945; seeds 467 and 935 the same with pairs 1 and 2). The other links
then run above the banks' bound of 0.906, since cells that find a pair full
name fewer links.

A monitor on the reference counts, in a scratch copy of the bench, counted
each pair's done events over the window of seed 106:

.. list-table::
   :header-rows: 1

   * - pair
     - done events issued
     - cycles with a done event ready
     - cycles held by ``stop``
     - cycles with waiting events for one bank only
   * - 0
     - 1,153
     - 3,942
     - 384
     - 2,116
   * - 1
     - 1,155
     - 3,654
     - 432
     - 2,691
   * - 2
     - 1,153
     - 3,436
     - 531
     - 3,127
   * - 3
     - 962
     - 3,752
     - 1,248
     - 2,496

Pair 3 was ready as often as the others but got 0.83 of their done events,
the ratio of its links' rate to the others' (0.787 to 0.945). A pair whose
waiting done events are all for one bank is ready only in the cycles in
which the last update does not hold that bank, and the pairs' round-robin
arbiter passes to the next ready pair when a pair's turn comes in a cycle in
which it is not ready. We read this as the pair missing its turn in step
with the banks' alternation for the whole window. It was not shown on the
other seeds or changed: the RTL is release 1.4's, and the table's figure
for that entry allows for it.

Before the rule was fixed, ``rates_sweep_1`` gave it the same form over 256
seeds (0.19, 0.38, 0.55, 0.76, 0.30, 0.61, 0.96, 0.36, 0.73, 0.35 and 0.76
in the order above). Over seeds 257 to 1,024 of ``rates_sweep_2``, which
set none of them, no seed fell below any of those figures (lowest 0.206,
0.420, 0.619, 0.840, 0.321, 0.648, 0.981, 0.373, 0.765, 0.397 and 0.788).
Entry order changes the draw: seed 1 gives (1, 4) 0.920 in table order and
0.979 in the old order.

Round-robin check
-----------------

``rates_sweep_2`` failed the bench's round-robin check on two seeds, with
six errors in the one-destination entries, for example::

  seed 540: ERROR t=43414.980 ns cycle 36918 [round robin] link 5 picked class 5 (sure 110000, possible 110000), which no round-robin state allows

The check counted a cell as queued 64 cycles after its descriptor was
taken. With one destination the ports' initial counts wait behind their
drop decrements and take turns with done events, and a monitor on the
intake's enqueue (in a scratch copy of the bench) showed the class-4 copy of
handle 3691, taken in cycle 36842, queued in cycle 36918, 76 cycles later.
So class 4 was not eligible at the pick, and the RTL was right. Letting
the check keep every state (no cap of 24) did not clear it.

The check now also needs evidence from the port that a cell has left the
intake: a cell that its port took later has been picked at least 16 cycles
before, or the port has taken five more descriptors (its three-entry skid
FIFO and holding register hold four). A first version with only the first
kind cleared both seeds but left ``test=priority`` exact (surely eligible
classes equal to possibly eligible ones) on 49 to 62% of the picks of a
link, against 87 to 89% before; with both kinds it is 86 to 89%, and
``test=one_link`` 89% against 91%. Both seeds pass the check with the mend, and
``rates_sweep_3`` and ``rates_heldout_1`` show no error other than a rate
below its figure.

Held-out seeds
--------------

``rates_heldout_1`` ran seeds 1,025 to 1,536 against the new figures,
which none of them set.

All 512 runs passed (``BENCH PASS``, no ``ERROR`` line), so no slowest
link fell below its figure. The lowest slowest-link fractions were 0.208,
0.411, 0.628, 0.843, 0.314, 0.653, 0.976, 0.379, 0.771, 0.404 and 0.813 in
the order of the table above, and the five line-rate entries stayed at 1.
Two destinations of one fragment (0.314) and one destination of two
(0.411) fell below the lowest of ``rates_sweep_3`` and stayed above their
figures, 0.30 and 0.37.

Partial sign-off
----------------

The sign-off command's checks that read the testbench, on the release 1.4
layouts in the development build (the DEFs of ``els_route_10`` and
``link_pair_route_13``), with ``-j 4``, the two levels side by side
(``els_bench_1`` and ``link_pair_bench_1`` in runs/runs.csv)::

  signoff run signoff/els.toml --only design,bench,coverage,mutants,gatesim --record
  PASS  design       14 of 14 items passed, 20 s
  PASS  bench        19 of 19 items passed, 266 s
  PASS  coverage     3 of 3 items passed, 361 s
  PASS  gatesim      24 of 24 items passed, 844 s
  PASS  mutants      2 of 2 items passed, 1252 s
  SIGNOFF PARTIAL els (not signed off): 5 passed; not applicable: record; ...

  signoff run signoff/link_pair.toml --only design,bench,coverage,mutants,gatesim
  PASS  design       14 of 14 items passed, 25 s
  PASS  bench        16 of 16 items passed, 180 s
  PASS  coverage     3 of 3 items passed, 240 s
  PASS  gatesim      24 of 24 items passed, 634 s
  PASS  mutants      2 of 2 items passed, 698 s
  SIGNOFF PARTIAL link_pair (not signed off): 5 passed; ...

Mutants caught are as in release 1.4: 29 of 30 and 20 of 20 at the top,
28 of 30 and 20 of 20 in the partition, with the same survivors. Line
coverage is 99.73% at the top and 100% in the partition. The top's run
wrote the bench figures to runs/signoff.csv, five of them new (the added
entries, each 1000); the partition's new rows come from ``signoff run
signoff/link_pair.toml --only bench --record``. Seed 1's figures of the
eleven entries measured before are unchanged.

Not run
-------

No layout run and no whole sign-off run: RTL, netlists and layouts are
release 1.4's. The sign-off checks that read the testbench were run on the
release 1.4 layouts (above). The stated figures hold only for copies
offered as the specification describes. The pair that falls behind at
eight destinations was looked at on one seed only, and is listed.
