tx_clk delay against the SerDes words' hold in shift
=====================================================

Release 1.1
-----------

Release 1.0's delay of seven buffers a pair came from the flow reading the
words' hold about 26 ps (FF) tighter than sign-off. The cause was the rule
by which the layout tool counts an output budget from its reference
register (run record on timer correlation), and the flow now corrects it.
With that, and with the partition's lag turned round, the top's tree stage
sizes five BUFx4 a pair, and the route stage no longer pads the words
(run record on release 1.1's development builds):

.. list-table:: Release 1.0 against release 1.1 (clean-checkout runs; the flow's reports and make clock-targets, tx-word-hold on the sign-off parasitics)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - delay buffers a pair
     - 7
     - 5
   * - chain delay, SS / FF (flat)
     - 170.0 / 98.8 ps
     - 121.5 / 70.6 ps
   * - words' hold in ``shift``, SS / FF (flat)
     - 135.1 / 61.4 ps
     - 81.6 / 30.5 ps
   * - chain delay the words need, SS / FF
     - 34.9 / 37.4 ps
     - 39.9 / 40.1 ps
   * - ``tx_clk`` insertion at SS / with OCV / at FF
     - 340.0 / 362.0 / 200.6 ps
     - 290.4 / 309.5 / 171.5 ps
   * - ``tx_clk`` at the partition pin against ``core_clk``, ``shift``
     - about 54 ps after (SS)
     - 7.0 to 11.9 ps before (SS), 10.5 to 14.4 ps before (FF)
   * - top hold cells on the words' paths
     - 1,946, median 98 ps
     - 16, medians 45.2 to 45.9 ps

The words need about 3 ps more than release 1.0's measurement gave; that
measurement counted the route stage's padding of their data paths and took
its reference without the registers behind clock gates. The margin is the
tree stage's 10 ps in the flow's own reading. Before routing that reading
puts the top's clock tree later than extraction does (20 to 36 ps on the
words at FF), so on the routed layout the words keep 30.5 ps at FF, and four
buffers (about 56 ps at FF) would have kept the 10 ps margin: the delay is
one buffer longer than the routed layout needs. Sizing it on the routed
layout was not tried.

Release 1.0
-----------

In ``shift`` one clock drives every clock port, and the output budgets count
from the top's mean register arrival. The partitions' tx registers are
clocked from the south-edge ``tx_clk`` ports through short trees, so without
a delay the SerDes words would change before the hold window closes. The
top's tree stage therefore puts BUFx4 cells ahead of each partition's
``tx_clk`` pin until the words meet hold in ``shift`` at SS and FF with
10 ps to spare. In ``els_route_4`` that took seven buffers a pair, and
``tx_clk`` insertion came to 340.0 ps at SS against the 350 ps limit.

Measurement
~~~~~~~~~~~

``make tx-word-hold`` times the flat design (both levels' netlists with the
parasitics of their sign-off runs, one mode in one session) and gives, per
pair and corner, the delay of the buffer chain, the words' worst hold slack
(which includes the 10 ps hold uncertainty) and the chain delay that would
leave exactly zero slack. Layouts of ``link_pair_route_7`` and
``els_route_4``:

.. list-table:: SerDes words in shift, flat, pair 0 (the other pairs are within 1 ps)
   :header-rows: 1

   * - corner
     - chain delay
     - words' hold slack
     - chain delay needed
     - tx_clk insertion
     - insertion margin
   * - SS
     - 170.0 ps
     - 135.1 ps
     - 34.9 ps
     - 340.0 ps
     - 10.0 ps
   * - FF
     - 98.8 ps
     - 61.4 ps
     - 37.4 ps
     - 200.6 ps
     - 149.4 ps

So the words need about 35 ps of delay at SS and 37 ps at FF, and FF binds,
not SS. The chain gives four to five times that. The insertion figures come
from ``make clock-targets`` on the same layouts.

Cause
~~~~~

The tree stage judges the words in the flow's own session. There, on the
routed layout, the budgets' reference register is clocked at 337.1 ps (SS)
and 204.1 ps (FF), and the words show 35.5 ps of hold slack at FF, where
sign-off's timing of the same layout gives 59.5 ps. The difference is in the
reference, not in the words: both sessions launch the words at 94.0 ps and
have them at the port by 249.5 ps (FF). It was narrowed down with one script
run in both place-and-route and sign-off timing, reading the same Liberty,
the sign-off parasitics at FF alone and the shift mode's SDC unchanged:
the flow's timing put the mean register arrival's reference at 207.3 ps and
sign-off's at 181.0 ps, so the words' slack came out at 32.3 ps against
58.5 ps. Loading both corners, both modes or the flow's own extraction
changed it by less than 4 ps. The flow's timing thus places the top's mean
clock arrival about 26 ps (FF) later than sign-off does, which the words'
hold and each delay buffer follow. Why the two timers differ by that much
on the top's clock tree was not found. (Found for release 1.1: the two
timers take opposite sides of the reference register's clock arrival for
output budgets; run record on timer correlation.)

Decision
~~~~~~~~

The delay is kept for this release. Cutting it to four buffers (about 56 ps
at FF and 97 ps at SS) would bring ``tx_clk`` insertion to about 267 ps at
SS and give the tx words' ``func`` setup, which is counted from the clock
port, about 73 ps more than their present flat margin of 140.1 ps. It would
also turn the lag of ``tx_clk`` behind ``core_clk`` at the partition's pins
from about +54 ps to about -20 ps at SS. The partition's hold repair pads
paths into its tx registers for the +60 ps lag (hold cells 2.75% of its
area), and with a negative lag the paths out of its tx registers into
``core_clk`` registers (the FIFO pointer and reset synchronizers) would need
padding instead. Both levels would have to be built and signed off again,
and the flow's reference would first have to agree with sign-off's, or its
hold repair would pad the 1,056 word ports for the difference (with four
buffers the flow would see the words about 7 ps short at FF). That is left
for the next release and listed in the README. The cost of keeping it is the
10 ps of insertion margin at SS.

Trial with five buffers
~~~~~~~~~~~~~~~~~~~~~~~

To see what the flow does with less delay, the top was built once more from
its placement with five buffers a pair in place of the sizing loop (a
scratch build of commit ``8cf4d2f`` with that one change to the tree stage,
not committed). The flow then saw the words 12.5 ps short of hold at FF
after the tree, and its hold repair padded their data paths instead:

.. list-table:: Trial against the release layout (flow's final report, and the target scripts on estimated top wires for the trial)
   :header-rows: 1

   * - figure
     - seven buffers
     - five buffers
   * - hold cells after the tree stage
     - 2,714
     - 3,747
   * - hold cells at the end, share of cell area
     - 6,036, 5.11%
     - 5,530, 4.91%
   * - worst ``func`` setup at SS (flow's report)
     - +58.0 ps
     - +22.9 ps, on ``tx_word2[40]`` behind a chain of buffers and a hold cell
   * - ``tx_clk0`` insertion, SS
     - 340.0 ps
     - 306.1 ps
   * - words' shift hold at FF, flat
     - 61.4 ps
     - 49.7 to 54.1 ps

The words keep about the same hold slack either way, and the delay moves
from the clock into their data paths, where it costs ``func`` setup. So the
delay can't be cut in the flow until the flow's reference agrees with
sign-off's. Not done: the partition was not rebuilt for the smaller lag, and
the trial had no sign-off run.
