Release 1.1.1: development builds
=================================

Release 1.1's clean-checkout run left one target short: flat timing
missed hold in ``shift`` at FF by 0.5 ps on one path inside ``u_pair2``
(runs/clean_checkout_run_1_1.rst). This record gives the probe that found
the cause and the builds that decided the fix, in the development
checkout, threads pinned at 8 for the flow and ``-j 4`` for sign-off.
Figures are the flow's own final reports unless a row names sign-off or
the project's target scripts. The release's clean-checkout run then
rebuilt both levels from the committed files
(runs/clean_checkout_run_1_1_1.rst).

The cause
---------

The failing path runs from the FIFO's read pointer bit 0, a ``tx_clk``
register, into the first stage of its synchronizer, a ``core_clk``
register. In ``shift`` one clock drives both clock pins of a partition,
and the top decides how far apart they arrive. The partition's second,
lagged hold pass gives ``core_clk`` that much source latency and pads the
``tx_clk``-to-``core_clk`` paths that then miss (runs/hold_repair_report.rst).
Release 1.1 took 15 ps: the larger of the lags that the top's final
report gave, 7.0 to 11.9 ps at SS and 10.5 to 14.4 ps at FF, each the
difference between the mean of a pin's early and late arrival.

A hold check from a ``tx_clk`` register into a ``core_clk`` register takes
the launch clock's early arrival and the capture clock's late one, and the
5% derates act on the top's part of both clock paths, which the source
latency in the partition's session does not carry. The probe timed the
failing path flat, on release 1.1's clean-run layouts and sign-off's
parasitics (``scripts/flat_timing.tcl`` in ``shift`` with a case file that
reports the path with its clock paths expanded; the case file was not
committed). At FF the launch clock left the top's last ``tx_clk`` delay
buffer early at 67.2 ps, and the capture clock left ``u_pair2``'s trunk tap
late at 90.4 ps: the clocks stood about 23 ps apart at the partition's pins
for this check, against the 15 ps that the lagged pass had allowed. The
partition's margin of 6 ps took up most of the difference and left -0.5 ps.

The fix gives the lagged pass the lag that such a check sees: the top's
lag lines now report, besides the mean lag, the hold lag, ``core_clk``'s
late arrival less ``tx_clk``'s early one, and say whether it lies within
the partition's setting (flow/lib/top_stage.tcl); the partition's
setting follows the largest hold lag (flow/link_pair/setup.tcl).

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - settings
     - result
     - decided
   * - dev A
     - lag 25 ps (release 1.1's top's hold lag, estimated from its mean
       arrivals with the 5% derates: at most 22.3 ps at FF and 24.8 ps at
       SS), partition and top rebuilt
     - partition: the lagged pass padded 9 ends with 11 cells at the tree
       stage, none at the route stage; sign-off ``--only
       parasitics,slack``: setup +58.8 ps (SS), hold +6.9 ps (FF). Top: the
       tree builder drove both trunk branches from one buffer under the
       trunk's root (release 1.1 had one for each), and ``core_clk`` reached
       the partitions' pins 11 to 13 ps (FF) and 20 to 21 ps (SS) later
       than in release 1.1; the
       final report gave hold lags of 34.0 to 35.9 ps (FF) and 45.7 to 49.8
       ps (SS), over the 25 ps setting
     - the top's tree moves ``core_clk`` at the partitions' pins from build
       to build; the setting takes the largest hold lag seen and 5 ps more
   * - dev B
     - lag 55 ps (dev A's largest hold lag, 49.8 ps, rounded up, and 5 ps)
     - partition: the lagged pass padded 9 ends with 18 cells at the tree
       stage, none at the route stage; sign-off ``--only
       parasitics,slack``: setup +59.0 ps (SS), hold +8.4 ps (FF). Top: one
       buffer for each trunk branch again; final hold lags 15.0 to 20.5 ps
       (FF) and 16.1 to 22.6 ps (SS), all within the setting; the tx
       outputs keep 29.9 ps of hold in ``shift``
     - taken: committed as the release's flow; flat timing judged below

Flat timing of dev B
--------------------

``make flat-timing`` on dev B's layouts, with the parasitics that sign-off
extracted in its ``--only parasitics,slack`` runs of both levels (setup at
SS +59.0 ps in the partition and +101.7 ps at the top, hold at FF +8.4 and
+7.0 ps):

.. code-block:: text

   PASS setup func SS: WNS 101.1 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold func SS: WNS 26.7 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS setup func FF: WNS 328.0 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold func FF: WNS 7.0 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS setup shift SS: WNS 6341.3 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold shift SS: WNS 18.7 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS setup shift FF: WNS 6624.5 ps, TNS 0.0 ps, limit WNS >= 0.0 ps
   PASS hold shift FF: WNS 7.0 ps, TNS 0.0 ps, limit WNS >= 0.0 ps

The worst hold path in ``shift`` at FF is now the top's own (a done-queue
entry into the next entry's scan input); no read-pointer synchronizer is
among the worst paths. A first clean-checkout run, of commit ``fad1725``,
gave DEFs of both levels identical to dev B's apart from the header; a
machine stop ended it during the top's sign-off. The release's run, of
commit ``1be4c3e`` with the same flow, could not be compared byte for byte,
since dev B's files went with that machine; its sign-off and flat-timing
figures equal dev B's to the 0.1 ps (runs/clean_checkout_run_1_1_1.rst).

Top setup at SS fell from release 1.1's +120.4 ps to +101.7 ps with the
rebuilt top, still above release 1.0's +56.7 ps. The worst path is the
same in both (sign-off's ``func`` SS report): ``u_pair2``'s tx scan chain
output to ``scan_out[8]``, where the top's repair put three length
buffers on the wire from the partition's pin to the port's buffer,
against two in release 1.1 (18.7 ps more); the partition's view of that
arc is unchanged.

Other checks in this work
-------------------------

* The sign-off command's ``macros`` check was run alone (``signoff run
  --only macros``) on release 1.1's top (``els_route_6``) with sign-off
  1.6d: the same 10 overlaps, one for each SRAM in a partition's notch, so
  the ``tool:`` row stays open.
* The partition's timing views are written one corner a session from the
  routed layout (flow/link_pair/views.tcl), without the ports' driving
  cells. Read on release 1.1's views: the clock-to-output of ``tx_word0``
  at the smallest load is 138.6 ps in the FF view and 245.3 ps in the SS
  view, so the fast view carries fast delays.
* The top's tree builder buffers the trunk's root net again (one or two
  buffers under the root, chosen afresh in each build), so the trunk is not
  the fixed structure that flow/els/cts.tcl describes and ``core_clk``'s
  arrival at the partitions' pins moves by up to 21 ps between builds.
  Keeping the tree builder off the trunk's nets was not tried; the
  partition's 55 ps setting allows for it, and the top's lag lines say
  whether a build stays within it.
