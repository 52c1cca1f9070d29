Release notes
=============

Since release 1.4
-----------------

Documents and testbench only. RTL, netlists and layouts are release 1.4's.

#. **Multicast table** (specification, "Sustained rates"). The figures were
   the lowest of seeds 1 to 8, and ten of the eleven measured entries fell
   below them on some of 1,024 seeds. Each is now the slowest link's lowest
   over seeds 1 to 1,024 less its distance below the mean, the section says
   how the rates run offers the copies, and two destinations of three
   fragments no longer claim line rate. The rates run measures all 16
   entries, and ``make rates-sweep`` repeats the sweep
   (runs/multicast_rates.rst).
#. **Intake latency** (interface, "Descriptors"). What else a copy waits for
   under contention is stated, and that no bound is given.
#. **Round-robin check** (testbench). The check took a cell as queued 64
   cycles after its descriptor was taken, which failed on two seeds of
   1,024 with one destination, where a copy was queued 76 cycles after it.
   A cell now also needs a later cell of its port picked, or five more
   descriptors taken at its port.

Release 1.4
-----------

Commit ``97076be``, tag ``v1.4``. A new layout of the top that closes the
three target misses of release 1.3, with release 1.3's RTL and partition
layout. The figures come from the clean-checkout run of ``791e450``; the
commits from there to ``97076be`` change run records, the pending list and
documents only (runs/clean_checkout_run_1_4.rst).

Changes and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~

#. **SRAM clocks** (top tree stage). The skew of 100.2 ps ran from the
   SRAMs of links 0 and 1, 66 ps before the registers' mean on extracted
   wires, to the gated branch of port 3's intake registers. An SRAM more
   than 10 ps before its target now gets delay buffers ahead of its own
   clock buffer (25 ps were allowed). A delay buffer on the SRAM's clock
   pin was tried first and added 48 ps a step.
#. **tx_clk delay** (top tree stage). The words' hold in ``shift``, for
   which the top delays each ``tx_clk``, is read about 6 ps short at the
   tree stage, so its margin is 5 ps and four buffers stay where five
   stood. The words and the tx scan outputs keep out of the tree stage's
   hold repair in ``shift``, as they did at the route stage; without that
   the repair padded about 790 word bits with cells whose functional hold
   slack of 212 ps failed the hold-repair report.
#. **Boundary nets in flat timing** (target scripts and abstract check).
   Read as the top's SPEF and each partition copy's, a net that crosses a
   partition's edge kept only the part on its driver's side, which made the
   partitions' first scan outputs read 14.8 ps early and failed the
   abstract check on the top's views. ``scripts/stitch_spef.py`` writes
   those nets whole, and each flat session reads them last and compares a
   sample with the timer before any timing. Both fault cases are new
   (``make stitch-spef-case``, also in CI, and ``make
   boundary-check-case``).

Against release 1.3
~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 1.3 (clean-checkout run of ``00b4b6f``) and 1.4 (run of ``791e450``)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - verdict, partition / top
     - PASS / OPEN on ``macros``
     - PASS / OPEN on ``macros``
   * - setup at SS, top
     - +116.8 ps
     - +112.0 ps
   * - hold at FF, top
     - +7.1 ps
     - +7.3 ps
   * - ``core_clk`` skew at SS
     - 100.2 ps (miss)
     - 88.7 ps
   * - ``tx_clk`` insertion at SS
     - 300.1 ps (miss of the 300 ps target)
     - 275.9 ps
   * - abstract check, top
     - fail at SS and FF on ``scan_out[0]``, ``[3]``, ``[6]``, ``[9]``
     - pass at SS and FF
   * - hold-repair share, top
     - 3.97%
     - 3.42%
   * - placed cells in all
     - 144,176
     - 143,280
   * - power, top
     - 90.40 mW
     - 90.32 mW

Misses still listed
~~~~~~~~~~~~~~~~~~~

* The partition's placed utilization, 63.03% against the floorplan check's
  60% within 3 points, and the starting utilization of both levels.
* ``macros:overlap`` at the top, the sign-off command's ``tool:`` row.

Release 1.3
-----------

Commit ``a46bb54``, tag ``v1.3``. A new layout of both levels,
built from RTL that mends seven faults of release 1.2 (review rows F1 to
F7) and holds the SerDes words idle while ``scan_en`` is high, as release
1.2 did by ECO. Release 1.2's ECO steps stay in the tree and run at its
commit, ``1e6e74a``. The figures come from the clean-checkout run of
``00b4b6f``; the commits from there to ``a46bb54`` change the floorplan
check and the pending list, add tests for four surviving mutants, and change
documents and run records, none of them a file that the layouts or views
read (runs/clean_checkout_run_1_3.rst).

Changes and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~

#. **Done events get their share** (F1, ``refcount``, ``desc_intake``). A
   done event issued only in a cycle with no intake event waiting at any
   port, so a steady stream of initial counts, drop decrements and intake
   releases held every done event, the done queues filled and ``stop``
   held every link. Intake and done events now take turns when both are
   ready, the pairs take turns among ready done events, and a port queues
   a multicast cell's copies only once the cell's initial count has issued,
   which keeps every decrement behind its count. The specification
   ("Reference counts") and both Murphi models take the new order.
#. **Bank-aware event choice and stated rates** (F4). An event whose bank
   is busy is passed over for a ready one of the other bank. The
   specification's multicast table now states the rates measured in steady
   state (``test=rates``, seeds 1 to 8) beside the banks' bound, which one
   update a cycle can't reach on random handles.
#. **Head feed** (F2, ``link_queues``). The cycle after a pop is a head-read
   cycle, and the popped queue's refill goes ahead of the round-robin, so a
   picked entry is replaced within eight cycles whatever else waits.
#. **Replies during a SerDes reset** (F3, ``pair_registers``). During the
   reset the partition takes a reply at once, into its link's slot, a spare
   register of the pair, or nowhere, so no port waits on the reset.
   *Mbale-ELS interface*, "Resets", states which replies are kept.
#. **Stray read words** (F5, ``request_port``). A read counts for its answer
   from the fourth cycle after its grant, so a word that arrives before the
   read's request is dropped.
#. **Release port** (F6, ``north_edge``). ``release_valid`` and
   ``release_handle`` hold until a cycle with ``release_ready`` high, with a
   spare register so that the port still moves a handle each cycle.
#. **Scan chain ends** (F7). The top names its synchronizer first stages as
   the partition does, so the stitching keeps chains off them, and the chain
   check matches them as the flow does, fails where none matches and runs
   on both final layouts (``make chains-link_pair chains-els``).
#. **Words in test.** The gating of release 1.2 is in ``rtl/link_pair.v``,
   and the partition's tree stage puts a ``BUFx2`` between each word's gate
   and its pin, which sign-off's port-buffer rule asks for.
#. **Testbench.** Each mend's test is a phase of the run of its subject
   (the locked limits allow 12 runs), and fails on release 1.2's RTL. The
   quiet-window check after a core reset fails on any read request before
   the cycle that the interface allows, with a fault case in CI.
#. **Documents.** Reset limits and timings in numbered cycles, intake
   latency, the WRR pointer, what a paused class holds, configuration cells
   on different ports, ``CELLS_SENT``, unlisted bits, reply-slot timing,
   words after a core reset, the partition ports' timing, the request to
   SerDes word time and overlapping resets are stated in *Mbale-ELS
   interface*; the reason of the ``core_clk`` to ``tx_clk`` exception in
   *Timing constraints* is corrected.
#. **Floorplan check.** The partition's placed utilization, 63.03% against
   the check's 60% within 3 points, is listed as a miss beside the starting
   utilization, and the check fails above the listed figure.

New misses
~~~~~~~~~~

Each is listed in signoff/pending and measured in the clean-checkout run's
record.

* ``core_clk`` skew 100.2 ps at SS against 100 ps, and ``tx_clk`` insertion
  300.1 ps at SS against the 300 ps release target (350 ps limit): the
  partition's own ``core_clk`` tree is 13.5 ps deeper, and the top's
  ``core_clk`` reaches the partitions about 20 ps later than in release
  1.1.1's top.
* The partition's placed utilization, 63.03% against the floorplan check's
  60% within 3 points, beside its starting utilization of 61.9%.
* The top's Liberty views are optimistic by 14.8 ps at SS on the earliest
  clock-to-output of four scan outputs, beyond the abstract check's 11 ps.
* The top's pins moved within their planned spans, by up to 8.2 um (the
  south words of pair 0 from 8.364 to 16.572 um), since the flow places
  them by the placed registers; *Mbale-ELS integration* gives the new
  positions.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2: the clean-checkout run of commit ``1e6e74a`` (its ECO layouts).
Release 1.3: the clean-checkout run of commit ``00b4b6f`` (runs
``link_pair_route_11`` and ``els_route_8``; record
runs/clean_checkout_run_1_3.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - measured by
   * - verdict, partition / top
     - PASS / OPEN on ``macros``
     - PASS / OPEN on ``macros``
     - sign-off
   * - setup at SS, partition / top
     - +58.4 / +100.7 ps
     - +50.6 / +116.8 ps
     - sign-off ``slack``
   * - hold at FF, partition / top
     - +8.0 / +7.0 ps
     - +8.1 / +7.1 ps
     - sign-off ``slack``
   * - flat timing: setup SS, hold FF ``func``, hold SS and FF ``shift``
     - +100.5, +7.0, +18.8, +7.0 ps
     - +116.1, +7.1, +26.5, +7.1 ps
     - ``make flat-timing``
   * - ``core_clk`` insertion at SS, skew
     - 307.7 ps, 74.9 ps
     - 353.8 ps, 100.2 ps (miss)
     - ``make clock-targets``
   * - ``tx_clk`` insertion at SS / with OCV / at FF
     - 289.9 / 309.0 / 170.7 ps
     - 300.1 (miss of the 300 ps target) / 319.5 / 174.3 ps
     - ``make clock-targets``
   * - words idle before the first shift edge, SS / FF
     - 866.0 / 479.6 ps
     - 372.9 / 206.3 ps
     - ``make idle-word-timing``
   * - words' output setup in ``func`` at SS, partition / flat
     - +583.9 / +232.3 ps
     - +591.6 / +242.8 ps
     - ``make word-slack``
   * - words' output hold in ``func`` at FF, partition / flat
     - +44.4 / +210.7 ps
     - +40.9 / +213.3 ps
     - ``make word-slack``
   * - tx scan outputs' hold in ``shift`` at FF, flat
     - +64.0 to +96.6 ps
     - +53.7 to +72.9 ps
     - ``make tx-word-hold``
   * - hold-repair share, partition / top
     - 1.29% / 3.94%
     - 1.94% / 3.97%
     - ``make hold-share``
   * - largest median slack of a hold-cell group, partition / top
     - 25.8 / 35.4 ps
     - 30.0 / 43.4 ps
     - hold-repair report
   * - synthesized cells, partition / top
     - 17,978 / 39,878
     - 18,195 / 41,164
     - sign-off ``size``, ``make unit-sizes``
   * - placed cells, partition / top's own / in all
     - 20,572 / 56,315 / 138,603
     - 21,469 / 58,300 / 144,176
     - sign-off ``placement``
   * - starting utilization, partition / top
     - 61.3% / 51.1%
     - 61.9% / 52.0%
     - ``make level-figures``
   * - power (TT, ``test=workload``), partition / top
     - 7.20 / 89.56 mW
     - 7.34 / 90.40 mW
     - sign-off ``power``
   * - static IR drop, partition / top
     - 0.38% / 0.90%
     - 0.34% / 0.90%
     - sign-off ``ir``
   * - mutants caught, partition / top
     - 28 of 30, 20 of 20 / 29 of 30, 19 of 20
     - 28 of 30, 20 of 20 / 27 of 30, 18 of 20 in the run; 29 of 30, 20 of 20 at the top with the newer tests (commit ``5322318``)
     - sign-off ``mutants``
   * - line rate (``bench_line_rate_permille``)
     - 1000
     - 1000
     - testbench ``test=workload``
   * - links under a flood of dropped or paused cells, lowest
     - 0 per mille
     - 418 to 622 per mille
     - testbench ``test=pause``

Release 1.2
-----------

Commit ``1e6e74a``, tag ``v1.2``. A functional ECO on release 1.1.1: every
SerDes word is idle (all 132 bits zero) while ``scan_en`` is high, so the
SerDes never sees scan data. With ``scan_en`` low the block is release
1.1.1. The frozen design's RTL, testbench, constraints and flow are
unchanged, and every stage's DEF of a build equals release 1.1.1's release
run (``make frozen-layouts``, 14 of 14).

Changes and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~

#. **The words in shift.** Each word register is a scan flop on its pair's
   ``tx_clk`` chain, so in shift its contents moved at 100 MHz on all 1,056
   word outputs. Each word now passes a gate with ``scan_en``, in the RTL as
   a patch (``eco/link_pair.patch``) that make applies to a copy. A capture
   cycle still shows the registers, since the block has no static
   test-mode input, and the SerDes must ignore the words in test.
#. **The partition's ECO stage** (``flow/link_pair/eco.tcl``) edits release
   1.1.1's routed partition. It puts an OR gate of the register's QN and
   ``scan_en`` in front of each of the 264 output inverters and a buffer
   tree for ``scan_en``, 290 cells in all, legalises them with every start
   cell locked, keeps the start's fill wherever no new cell stands, and
   routes the touched nets again. A first version put an AND gate behind
   the inverters, and sign-off's port-buffer rule failed the 264 word pins,
   which the gates then drove (run record on release 1.2's development).
   The pins, outline and abstract are unchanged, and make compares the
   abstract with the frozen one.
#. **The top's ECO stage** (``flow/els/eco.tcl``) writes release 1.1.1's
   routed top again with the new partition's views, and checks the words'
   and tx scan outputs' hold in shift through them. Its DEF opens with a
   comment that names the ECO, since sign-off's ``frozen`` check refuses a
   start whose content equals the final file.
#. **Sign-off configurations** ``link_pair_eco`` and ``els_eco`` include the
   same locked limits, name the patched copies of ``link_pair.v`` and the
   testbench (at the top too, where sign-off simulates the partition as
   its RTL), and carry ``[frozen]`` tables against release 1.1.1's routed
   databases with goals of their own. The ``macros:overlap`` tool row is
   listed again under ``els_eco``.
#. **Tests.** The patched testbench checks the words idle at every
   ``tx_clk`` edge with ``scan_en`` high in every run, and ``test=core_reset``
   ends with a scan phase under a backlog on every link; it fails on
   release 1.1.1's RTL (a CI case). The scan shift simulation checks every
   word bit in every shift cycle and against its register in the capture
   cycle on the ECO'd netlists, and ``make idle-word-timing`` times the
   gates against the first shift edge.
#. **Target scripts** run on the ECO'd layouts with ``TARGETS_ECO=1``. The
   words' hold script expects no path to the words in shift there and
   reports the tx scan outputs instead; ``make word-slack`` gives the words'
   output slack in ``func``.

Before and after
~~~~~~~~~~~~~~~~

Release 1.1.1: the clean-checkout run of commit ``1be4c3e``. Release 1.2:
the clean-checkout run of commit ``1e6e74a`` (runs ``link_pair_eco_1``,
``els_eco_1``, ``link_pair_eco_release_1`` and ``els_eco_release_1``;
record runs/clean_checkout_run_1_2.rst). The words' slacks come from each
run's sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1
     - release 1.2
     - reason for the change
   * - partition verdict, whole run / ``--release``
     - PASS / PASS
     - PASS / PASS
     - unchanged
   * - top verdict, whole run / ``--release``
     - OPEN / FAIL, on ``macros`` alone
     - OPEN / FAIL, on ``macros`` alone
     - the tool row, listed again under ``els_eco``
   * - ``frozen``, partition: cells added, removed, resized, moved; nets
       rerouted
     -
     - 290, 0, 0, 0; 559
     - the ECO's gates and tree; the QN nets of the word registers and
       ``scan_en``'s pin net are routed again
   * - ``frozen``, top
     -
     - 0, 0, 0, 0; 0
     - the top is release 1.1.1's
   * - setup at SS, partition / top
     - +59.0 / +101.7 ps
     - +58.4 / +100.7 ps
     - the top's worst path is still ``u_pair2``'s tx scan output; the
       word registers' QN nets, which also feed the tx chain, now carry the
       new gate
   * - hold at FF, partition / top
     - +8.4 / +7.0 ps
     - +8.0 / +7.0 ps
     - the worst end is the same scan hop, ``tx_word[128]`` to
       ``tx_word[130]`` of link 0, whose QN net the ECO routed again
   * - words' output setup in ``func`` at SS, partition / flat
     - +601.8 / +250.9 ps
     - +583.9 / +232.3 ps
     - the gate's delay
   * - words' output hold in ``func`` at FF, partition / flat
     - +34.0 / +199.5 ps
     - +44.4 / +210.7 ps
     - as above
   * - words' hold in ``shift``, flat
     - +33.3 ps at FF
     - no path
     - ``scan_en`` is held at 1 in shift
   * - tx scan outputs' hold in ``shift`` at FF, flat
     -
     - +64.0 to +96.6 ps
     - what the ``tx_clk`` delay now serves; they need at most 6.4 ps of
       its 70.4 ps
   * - flat timing: setup SS, hold FF ``func``, hold SS and FF ``shift``
     - +101.1, +7.0, +18.7, +7.0 ps
     - +100.5, +7.0, +18.8, +7.0 ps
     - as above
   * - ``tx_clk`` insertion at SS / with OCV / at FF
     - 289.8 / 308.9 / 170.7 ps
     - 289.9 / 309.0 / 170.7 ps
     - the same tree
   * - hold-repair share, partition / top
     - 1.30% / 3.94%
     - 1.29% / 3.94%
     - the same hold cells over 25.1 um2 more cell area
   * - placed cells, partition / in all
     - 20,282 / 137,443
     - 20,572 / 138,603
     - 290 new cells a partition
   * - power (TT, ``test=workload``), partition / top
     - 7.13 / 89.31 mW
     - 7.20 / 89.56 mW
     - the gates switch with the words
   * - static IR drop, partition / top
     - 0.38% / 0.90%
     - 0.38% / 0.90%
     - unchanged
   * - ``die_area_um2`` goals
     - pass
     - pass
     - the outlines are frozen

What stays open
~~~~~~~~~~~~~~~

* ``els_eco:macros:overlap``, the tool row, and with it the top's
  sign-off.
* The testbench does not prove the exact cycle in which the words follow
  their registers after ``scan_en`` falls; the scan shift simulation checks
  the capture cycle on the routed netlists.
* The ``tx_clk`` delay, sized for the words' hold in shift, stays with the
  frozen top; trimming it needs ``shift`` views or flat timing.
* Release 1.1.1's open items and weaknesses, which the README lists.

Release 1.1.1
-------------

Commit ``0aaff81``, tag ``v1.1.1``. A correction of release 1.1's flow on the
same RTL and testbench: the partition's lagged hold pass now allows for
the lag that a hold check from ``tx_clk`` into ``core_clk`` sees, which
closes release 1.1's one target miss (flat hold in ``shift`` at FF, 0.5 ps
short inside ``u_pair2``).

Changes and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~

#. **The lag that the lagged pass takes.** In ``shift`` one clock drives
   both of a partition's clock pins, and the partition's second hold pass
   gives ``core_clk`` a source latency for the lag at which the top
   delivers it. Release 1.1 took the lag between the mean arrivals (15 ps),
   but a hold check from a ``tx_clk`` register into a ``core_clk`` register
   takes the launch clock's early arrival and the capture clock's late one,
   and the 5% derates act on the top's part of both clock paths, which a
   source latency in the partition's session does not carry. On release
   1.1's layouts the failing path saw about 23 ps (run record on release
   1.1.1's development builds). The top's lag lines now give that hold
   lag, ``core_clk``'s late arrival less ``tx_clk``'s early one, beside the
   mean lag, and say whether it lies within the partition's setting.
#. **The setting, 55 ps.** A first build with 25 ps (release 1.1's hold
   lag, estimated) showed the top's tree builder changing the buffers under
   the trunk's root from build to build, which moved ``core_clk`` at the
   partitions' pins by up to 21 ps and gave hold lags up to 49.8 ps (SS).
   The setting takes that largest hold lag, rounded up, and 5 ps more. The
   lagged pass still leaves port paths out and pads only ends that miss:
   18 cells on 9 ends, eight FIFO read pointers into their synchronizers
   and the reset hand-over register into its synchronizer.
#. **Pending list.** The flat-timing row ``els_flat_shift_hold_FF`` is gone
   with the miss; the ``macros:overlap`` tool row names the tries on release
   1.1's and this release's layouts.
#. **The hold-repair report** now reads a lagged pass that finds no end
   missing hold as zero cells. The release's clean-checkout run met that at
   the partition's route stage, and its hand-off step stopped there; the
   reader moved to tools/ with the layout tool's messages, and a fault case
   in CI must fail on a log with no repair after the lag line (commit
   ``1de508c``; the hand-off step ran again at that commit).

Before and after
~~~~~~~~~~~~~~~~

Release 1.1: the clean-checkout run of commit ``9b58a7d`` (runs
``link_pair_route_9``, ``els_route_6`` and their ``--release`` runs).
Release 1.1.1: the clean-checkout run of commit ``1be4c3e``, its hand-off
step again at ``1de508c`` (runs
``link_pair_route_10``, ``els_route_7``, ``link_pair_release_3`` and
``els_release_3``; record runs/clean_checkout_run_1_1_1.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1.1
     - reason for the change
   * - ``link_pair`` verdict, whole run / ``--release``
     - PASS / PASS
     - PASS / PASS
     - unchanged
   * - ``els`` verdict, whole run / ``--release``
     - OPEN / FAIL, on ``macros`` alone
     - OPEN / FAIL, on ``macros`` alone
     - the ``macros:overlap`` tool row, tried again, stays open
   * - flat timing (``make flat-timing``), hold in ``shift`` at FF
     - -0.5 ps, a listed miss
     - +7.0 ps; every flat check passes
     - the lagged pass now takes the hold lag, 55 ps, and padded the
       read-pointer-to-synchronizer ends for it
   * - flat timing: setup at SS, hold at FF in ``func``
     - +119.8 ps, +6.5 ps
     - +101.1 ps, +7.0 ps
     - the top was rebuilt on the new partition (below)
   * - setup at SS, partition / top
     - +59.0 / +120.4 ps
     - +59.0 / +101.7 ps
     - the top's worst path is still ``u_pair2``'s tx scan chain output to
       ``scan_out[8]``; in development build B, whose figures this run
       repeats, the top's repair had put three length buffers on the wire
       from the partition's pin to the port's buffer, against two in
       release 1.1 (18.7 ps more); still above release 1.0's +56.7 ps
   * - hold at FF, partition / top
     - +6.5 / +7.3 ps
     - +8.4 / +7.0 ps
     - repaired to the same margin
   * - partition's lag setting, ``shift``
     - 15 ps
     - 55 ps
     - change 2 above
   * - hold lag at the partitions' pins, top as built (flow's final report)
     - not reported (mean lag 7.0 to 11.9 ps SS, 10.5 to 14.4 ps FF)
     - 16.1 to 22.6 ps (SS), 15.0 to 20.5 ps (FF)
     - now reported beside the mean lag (-0.2 to -6.2 ps SS, -5.7 to -10.8
       ps FF, ``tx_clk`` first)
   * - cells of the partition's lagged pass
     - 7
     - 18
     - the larger lag
   * - hold cells, partition / top
     - 730 / 3,195
     - 712 / 4,463
     - partition: the larger lag; top: 1,196 more on input ports, mostly
       from the route stage's first hold repair (1,558 cells against 478),
       why not found (README, open items)
   * - hold-repair share, partition / top (limit 8%)
     - 1.31% / 3.06%
     - 1.30% / 3.94%
     - as above; release 1.0 had 2.75% / 5.11%
   * - largest median slack of a hold-cell group (target 60 ps), partition / top
     - 27.1 / 45.9 ps
     - 25.8 / 35.5 ps
     - as above
   * - ``tx_clk`` insertion at SS / with OCV / at FF
     - 290.4 / 309.5 / 171.5 ps
     - 289.8 / 308.9 / 170.7 ps
     - the same five delay buffers, a rebuilt top
   * - placed cells, partition / top's own / in all
     - 20,300 / 56,337 / 137,537
     - 20,282 / 56,315 / 137,443
     - a rebuilt top and partition; release 1.0 had 21,315 / 58,832 /
       144,092
   * - standard-cell area, partition / top's own
     - 4,240.6 / 8,220.1 um2
     - 4,240.1 / 8,232.5 um2
     - as above
   * - power (TT, ``test=workload``), partition / top
     - 7.14 / 89.05 mW
     - 7.13 / 89.31 mW
     - as above; release 1.0 had 7.24 / 90.53 mW
   * - static IR drop, partition / top
     - 0.38% / 0.96%
     - 0.38% / 0.90%
     - the top's worst point is now at link 1's node memory
   * - ``die_area_um2`` goals
     - pass
     - pass
     - the outlines are frozen

What stays open
~~~~~~~~~~~~~~~

* ``els:macros:overlap``, the sign-off command's tool row (signoff/pending),
  tried again on this release's layout.
* The starting utilization of both levels (signoff/pending), since the
  outlines are frozen with the RTL.
* The top's hold-repair share rose to 3.94% (3.06% in release 1.1), mostly
  from its route stage's first hold repair on input ports, which keep a
  median 35.5 ps at FF; the next step is to leave the input ports out of
  that repair, as the words already are.
* The top's tree builder chooses the buffers under the trunk's root afresh
  in each build, so ``core_clk``'s arrival at the partitions' pins moves
  between builds; the 55 ps setting allows for the largest seen, and the
  top's lag lines say whether a build stays within it.
* The ``tx_clk`` delay is one buffer longer than the routed layout needs;
  sizing it on the routed layout was not tried.
* The weaknesses that the README lists, among them the four surviving
  mutants and the SRAM's typical-only model.

Release 1.1
-----------

Commit ``0508eb4``, tag ``v1.1``. Area and power recovery on the same RTL and testbench as release 1.0: the
flow's timing now reads the port budgets as sign-off does, and the top's
``tx_clk`` delay and the partition's hold repair are sized from that.

Changes and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~

#. **Output budgets in the flow.** The layout tool counts an output budget
   with a reference register from the register's late clock arrival for hold
   and its early one for setup; sign-off's timer takes the other sides. With
   the 5% derates every output read about 28 ps (FF) tighter in the flow than
   at sign-off, which was release 1.0's 26 ps on the SerDes words. Layout
   sessions now ease those budgets by the reference's late less early
   arrival, the smallest over the corners loaded (run record on timer
   correlation).
#. **tx_clk delay.** With the budgets read as sign-off reads them, the top's
   tree stage sizes five delay buffers a pair where it sized seven, still
   with its 10 ps margin in the flow's reading (run record on the tx_clk
   delay).
#. **The partition's lag.** ``tx_clk`` now reaches each partition about
   10 ps before ``core_clk`` in ``shift`` (it came about 54 ps after at SS).
   The partition's lagged hold pass delays ``core_clk`` by 15 ps, the larger
   of the measured lags rounded up, leaves port paths out (the lag would
   move the port budgets' reference register with it) and pads only ends
   that miss.
#. **The words at the top's route stage.** Before extraction the flow reads
   the top's clock tree 20 to 27 ps (FF) later than extraction does, and its
   route stage padded the words' paths for that. The route stage now leaves
   the words' ``shift`` hold to the ``tx_clk`` delay and the final stage
   fails unless they meet it on extracted parasitics.
#. **The project's timing scripts in shift** hold the clock gates' SE pins
   at 0, since the installed sta passes no clock through a gate whose SE is
   held at 1; the registers behind the gates, which sign-off times, were
   untimed there. Release 1.0's hold-repair report judged 691 partition
   cells unneeded for that reason (corrected in the run record on the hold
   repair report).
#. **Flow robustness.** The SRAM clock hang looks twice as far before it
   gives up, and the top's route stage repairs setup once more after hold,
   after a development build in which the first repair was taken back
   whole (run record on release 1.1's development builds).
#. **Targets judged by the project's scripts:** ``tx_clk`` insertion at SS
   against 300 ps and with OCV against 350 ps (``make clock-targets``), and
   no hold-cell group with a median slack above 60 ps (the hold-repair
   report). ``make timer-correlation`` reproduces the correlation.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0: the clean-checkout run of commit ``97fe773`` (runs
``link_pair_route_8``, ``els_route_5`` and their ``--release`` runs).
Release 1.1: the clean-checkout run of commit ``9b58a7d`` (runs
``link_pair_route_9``, ``els_route_6``, ``link_pair_release_2`` and
``els_release_2``; record runs/clean_checkout_run_1_1.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - reason for the change
   * - ``link_pair`` verdict, whole run / ``--release``
     - PASS / PASS
     - PASS / PASS
     - unchanged; the lock is now judged in the whole run (27 checks)
   * - ``els`` verdict, whole run / ``--release``
     - OPEN / FAIL, on ``macros`` alone
     - OPEN / FAIL, on ``macros`` alone
     - the ``macros:overlap`` tool row, tried again, stays open
   * - setup at SS, partition / top
     - +53.1 / +56.7 ps
     - +59.0 / +120.4 ps
     - the top's worst paths are still the tx chains' scan outputs, which
       count from the ``tx_clk`` port and now pass 48 ps less delay at SS;
       the flow also no longer reads every output 28 ps (FF) short
   * - hold at FF, partition / top
     - +6.4 / +7.5 ps
     - +6.5 / +7.3 ps
     - repaired to the same margin
   * - flat timing (``make flat-timing``): setup at SS, hold at FF
     - +57.8 ps, +6.4 ps; pass
     - +119.8 ps, +6.5 ps in ``func``; hold in ``shift`` at FF -0.5 ps, a
       listed miss
     - the lag now runs the other way, so paths from ``tx_clk`` into
       ``core_clk`` registers carry it, and the partition's lagged pass
       left one of them 0.5 ps short in flat timing (``u_pair2``'s read
       pointer bit 0 into its synchronizer)
   * - ``tx_clk`` insertion at SS / with OCV / at FF
     - 340.0 / 362.0 / 200.6 ps
     - 290.4 / 309.5 / 171.5 ps
     - five delay buffers a pair instead of seven
   * - ``tx_clk`` at the partition pins against ``core_clk``, ``shift``
     - about 54 ps after (SS)
     - 7.0 to 11.9 ps before (SS), 10.5 to 14.4 ps before (FF)
     - the shorter delay
   * - hold cells, partition / top
     - 1,512 / 6,036
     - 730 / 3,195
     - lag of 15 ps the other way round, port paths out of the lagged pass,
       and no padding of the words at the top's route stage
   * - hold-repair share, partition / top
     - 2.75% / 5.11%
     - 1.31% / 3.06%
     - as above
   * - cells of the partition's lagged pass
     - 739
     - 7
     - as above
   * - largest median slack of a hold-cell group, partition / top
     - 180.3 / 98 ps (gated registers untimed in ``shift``)
     - 27.1 / 45.9 ps
     - as above
   * - placed cells, partition / top's own / in all
     - 21,315 / 58,832 / 144,092
     - 20,300 / 56,337 / 137,537
     - fewer hold cells and repair buffers
   * - standard-cell area, partition / top's own
     - 4,324.3 / 8,396.0 um2
     - 4,240.6 / 8,220.1 um2
     - as above
   * - power (TT, ``test=workload``), partition / top
     - 7.24 / 90.53 mW
     - 7.14 / 89.05 mW
     - as above
   * - static IR drop, partition / top
     - 0.37% / 0.90%
     - 0.38% / 0.96%
     - the top's worst VDD point moved to a load buffer near the north
       edge; within the 1.5% limit
   * - ``die_area_um2`` goals
     - pass
     - pass
     - the outlines are frozen

What stays open
~~~~~~~~~~~~~~~

* ``els:macros:overlap``, the sign-off command's tool row (signoff/pending).
* Flat hold in ``shift`` at FF, 0.5 ps short inside ``u_pair2``
  (signoff/pending, ``els_flat_shift_hold_FF``), found at the end of the
  release run; the next step is a lag of 20 ps or a margin for flat timing
  in the partition's lagged pass. Sign-off's own ``slack`` check passes.
* The starting utilization of both levels (signoff/pending), since the
  outlines are frozen with the RTL.
* The ``tx_clk`` delay is one buffer longer than the routed layout needs;
  sizing it on the routed layout was not tried.
* The weaknesses that the README lists, among them the four surviving
  mutants and the SRAM's typical-only model.

Release 1.0
-----------

Commit ``9ebf16b``, tag ``v1.0``: ``link_pair`` SIGNOFF PASS, ``els``
SIGNOFF OPEN on the ``macros:overlap`` tool row alone; record
runs/clean_checkout_run.rst. It stays buildable from that commit.
