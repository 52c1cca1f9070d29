Release 1.1: development builds
===============================

The builds that decided release 1.1's flow settings, in the development
checkout, each both levels from synthesis or from the stage that changed,
threads pinned at 8. Figures are the flow's own final reports (the layout
tool on its extracted parasitics) unless a row names the project's target
scripts or sign-off. None of these layouts was signed off whole; the
release's clean-checkout run rebuilt both levels from the committed files.

.. list-table::
   :header-rows: 1

   * - build
     - settings
     - result
     - decided
   * - dev 1
     - output budgets eased as sign-off reads them (flow/lib/port_budgets.tcl);
       partition lag turned round: core_clk 20 ps after tx_clk, all paths in
       the lagged pass
     - the top's tree stage sized four delay buffers a pair (words' hold
       16.5 ps there); final lag at the partition pins -27.5 to -38.2 ps (SS),
       -21.6 to -27.0 ps (FF); top setup at SS +127.4 ps (release 1.0's
       flow: +58.0)
     - the correction works; the lag is negative and about 20 to 40 ps
   * - dev 2
     - lag 40 ps
     - the lagged pass added 286 and 338 cells; with the port budgets' reference
       register on the delayed clock it padded the SerDes words' outputs
       inside the partition, and the top then needed two delay buffers only
       (lag -70 to -73 ps at SS)
     - the lagged pass leaves port paths out, and pads only ends that miss
   * - dev 3
     - ports left out of the lagged pass, lag 40 ps
     - partition: 11 lagged cells; the top's tree stage stopped: no clock net
       within 40 um of gen_link[5]'s SRAM arrived early enough
     - the SRAM clock hang looks up to twice as far
   * - dev 3b
     - as dev 3, with the hang widened
     - stopped before routing: a change in the flow library had remade the
       partition's placement and its placed timing view, which then stood in
       for the routed one; the top's core_clk tree came out at 909 to 958 ps
       with 2.5 ns slews. A mistake of the development checkout's make order,
       not of the settings; a clean build makes the partition's routed views
       before the top
     - remake the partition whole before the top after any change to the
       flow library
   * - dev 4
     - as dev 3b, partition remade
     - five delay buffers a pair; final lag -2.5 to -8.8 ps (SS), -7.4 to
       -11.8 ps (FF); top setup at SS -40.0 ps: the route stage's setup
       repair reached +4.9 ps and was taken back whole, since the hold
       rounds found no cells for what it cost in hold
     - the route stage repairs setup once more after hold
   * - dev 7
     - lag 15 ps (the larger measured lag, rounded up), second setup round
     - partition: 730 hold cells (1.31%), 7 lagged; sign-off's slack, clocks
       and electrical checks pass on it (setup at SS +59.0 ps, hold at FF
       +6.5 ps); top: setup +122.2 ps, 5,441 hold cells (5.00%); make
       clock-targets: tx_clk insertion at SS 290.5 ps, 309.6 ps with OCV;
       the hold-repair report: the top's cells on the tx words' paths
       (2,273) keep a median 91 ps at sign-off's timing, missing the 60 ps
       target
     - on global routes the flow reads the words short because its estimate
       puts the top's clock tree 20 to 27 ps (FF) later than extraction; the
       route stage leaves the words' shift hold to the delay and the final
       stage checks it
   * - dev 8
     - as dev 7, words left out of the route stage's hold rounds
     - top: 3,195 hold cells (3.06%), setup at SS +120.6 ps, the tx outputs'
       hold in shift 25.9 ps on extracted parasitics; final lag -7.0 to -11.9
       ps (SS), -10.5 to -14.4 ps (FF)
     - committed as ``31df7aa``; the release's clean-checkout run of
       ``9b58a7d``, which adds only a reason in the pending list, rebuilt
       these layouts byte for byte

The flow's estimate of the top's clock tree
-------------------------------------------

At the tree stage (placement estimates) the top's mean ``shift_clk``
arrival read 320.6 ps (SS) and 195.5 ps (FF), on global routes 328.7 and
201.3 ps, and on the extracted layout 299.9 and 181.7 ps (dev 7). The
budgets' reference register moves with it, so before routing the flow
reads the SerDes words' hold about 20 to 36 ps tighter than the routed
layout gives. The tree stage sizes the ``tx_clk`` delay against that
reading with its 10 ps margin, so the delay is longer than the routed
layout needs; on dev 7's layout sign-off's timing gave the words 56 to 58
ps of hold at FF with 70 ps of delay. Sizing the delay on the routed layout
was not tried.
