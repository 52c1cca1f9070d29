Timer correlation: the flow's timing against sign-off's
=======================================================

Release 1.0 sized the top's ``tx_clk`` delay in the flow, whose timing put
the SerDes words' hold in ``shift`` about 26 ps (FF) tighter than sign-off's
timing did on the same layout (run record on the ``tx_clk`` delay). This
record finds where that difference arises, and why the partition's lagged
hold repair once reported -48.6 ps at ``tx_word[2]``.

Method
------

``make timer-correlation`` runs one probe script, ``scripts/timer_correlation.tcl``,
in the layout tool and in sign-off's timer (sta 3.1.0), on the same inputs:
the top's netlist (the layout tool reads it from the DEF, sta from the
Verilog written with it), the sign-off parasitics of one corner, the kit's
Liberty of that corner with the SRAM's and the partition's view of that
corner, and the ``shift`` constraints unchanged, one corner a session. Each
session reports the mean clock arrival that the port budgets count from, the
register it takes as reference, both sides of the clock arrival there, the
clock path of one register stage by stage, and the worst paths to the
``tx_word0`` ports and from the ``pause_mask`` ports. A third session runs
the layout tool with the flow's correction (below). ``scripts/timer_correlation.py``
prints the comparison.

The figures below come from the layout of release 1.0 (``els_route_5`` and
``link_pair_route_8``, the clean-checkout run of commit ``97fe773``), with
the probe as committed in the release 1.1 commit, run from this checkout
with that run's files named on the command line.

The clock path, stage by stage
------------------------------

Both timers were given the same register, the one whose arrival sta's
budgets count from. Along its clock path (24 stages from the ``core_clk``
port to the register, late side) the two agree on every stage's load
exactly, on input slew within 0.07 ps, and on cell and wire delay within
0.03 ps. The one visible difference is at the port: the layout tool splits
the driving cell's delay and the wire to the root buffer (7.351 + 1.213 ps
at SS), where sta gives the sum as the driver's delay (8.569 ps). Derates
are applied alike: every delay in both reports carries the constraints' 5%.

.. list-table:: Arrival at the probe register, late side (ps)
   :header-rows: 1

   * - corner
     - register
     - layout tool
     - sta
   * - SS
     - ``gen_link[3].u_queues.free_map[186]``
     - 339.866
     - 339.918
   * - FF
     - ``gen_link[3].u_queues.choice[6]``
     - 207.706
     - 207.698

Both timers give the same early and late arrival at any register to within
0.1 ps, and so the same mean: 316.4 against 317.3 ps at SS and 193.3 against
194.3 ps at FF. The mean differs by a picosecond because sta counts fewer
registers in ``shift`` (next section but one).

Where the 26 ps arise
---------------------

An output budget counts from a reference register's clock arrival
(``set_output_delay -reference_pin``), and the two timers take opposite
sides of that arrival:

.. list-table:: Release 1.0's top in ``shift``: the reference's arrival that each timer takes, and the words' slack (ps)
   :header-rows: 1

   * - corner
     - timer
     - reference, early:late
     - output hold counts from
     - words' hold
     - words' setup
     - pause masks' input hold
   * - SS
     - layout tool
     - 293.6:339.3
     - 339.3 (late)
     - 88.1
     - 6,649.8
     - 52.6
   * - SS
     - layout tool, budgets eased
     - 293.6:339.3
     - 339.3 (late)
     - 133.8
     - 6,695.5
     - 52.6
   * - SS
     - sta
     - 294.6:339.9
     - 294.6 (early)
     - 132.7
     - 6,696.3
     - 53.5
   * - FF
     - layout tool
     - 179.3:207.3
     - 207.3 (late)
     - 32.3
     - 6,806.6
     - 20.0
   * - FF
     - layout tool, budgets eased
     - 179.3:207.3
     - 207.3 (late)
     - 60.2
     - 6,834.5
     - 20.0
   * - FF
     - sta
     - 180.8:207.7
     - 180.8 (early)
     - 58.7
     - 6,835.0
     - 21.5

The layout tool counts an output's hold from the reference's late arrival
and its setup from the early one, as for a capturing register; sta counts
hold from the early arrival and setup from the late one. For inputs both
take the same sides (early for hold, late for setup), and the pause masks'
input hold agrees within 1.5 ps. tools/README.rst quotes the two report
lines.

The difference is the reference's late less early arrival: 28.0 ps at FF
and 45.7 ps at SS, from the constraints' 5% derates each way on its
latency. That is the 26 ps of release 1.0's record (measured there against
another reference register). No setting in the layout tool's guide or
command help changes the side it takes (tools/README.rst), so the flow
corrects the budgets instead.

The two timers also chose different reference registers, each within
0.1 ps of its own mean at the other corner's cost, since the flow picks the
register whose arrival is nearest the mean at every corner loaded; that
moves the figures by up to 1.5 ps. Flat, with the partitions' registers
counted, sign-off's mean lies another 4 to 5 ps earlier (189.9 ps at FF
against 194.3 for the top's registers alone), which makes sign-off's words'
hold that much easier than the flow's.

The correction in the flow
--------------------------

Every layout session that reads the constraints on a built tree eases the
output budgets that have a reference register: ``-min`` by the reference's
late less early arrival, ``-max`` by the same less (``flow/lib/port_budgets.tcl``).
The figure is the smallest over the corners loaded, so that at no corner
does the flow read an output easier than sign-off: at FF it matches sign-off
(60.2 against 58.7 ps above), at SS the flow stays about 18 ps on the safe
side (45.7 ps at SS against the 28 ps that FF allows). Input budgets and
budgets without a reference pass unchanged. Sign-off's timer and the
hand-off sessions are untouched.

On release 1.1's layout
-----------------------

The same probe on release 1.1's top (development build 8, whose DEFs are
identical to those of the release's clean-checkout run), with the flow's
own extracted parasitics and the partition's views of that build:

.. list-table:: Release 1.1's top in ``shift`` (ps)
   :header-rows: 1

   * - corner
     - timer
     - reference, early:late
     - words' hold
     - words' setup
     - pause masks' input hold
   * - SS
     - layout tool
     - 278.2:323.7
     - 35.7
     - 6,749.8
     - 53.1
   * - SS
     - layout tool, budgets eased
     - 278.2:323.7
     - 81.2
     - 6,795.2
     - 53.1
   * - SS
     - sta
     - 277.0:321.9
     - 82.3
     - 6,793.5
     - 51.8
   * - FF
     - layout tool
     - 168.5:196.2
     - 4.3
     - 6,859.7
     - 15.4
   * - FF
     - layout tool, budgets eased
     - 168.5:196.2
     - 32.0
     - 6,887.4
     - 15.4
   * - FF
     - sta
     - 168.2:195.6
     - 32.2
     - 6,886.8
     - 15.1

With its budgets eased the layout tool reads the words within 1.1 ps of
sta at both corners; as it comes, it would read them 27.9 ps (FF) and
46.6 ps (SS) short. Along the probe register's clock path the stages again
agree within 0.03 ps.

The lagged repair's -48.6 ps at ``tx_word[2]``
----------------------------------------------

The path was real. It runs from a FIFO entry register, written on
``core_clk`` behind a clock gate, to the ``tx_word[2]`` register on
``tx_clk``, and the partition's lagged hold repair timed it in ``shift``
with ``tx_clk`` 60 ps late. At the tree stage, before the three hold cells
that now stand on it went in, it had about +16 ps without the lag, hence
-48.6 ps with it. The hold-path script of release 1.0 (plain sta) did not
see it: in ``shift`` scan_en holds every clock gate's SE pin at 1, and the
installed sta then passes no rising edge through the gate, so the entry
registers behind it had no clock and no path (the sign-off command's closing
notes list this for ASAP7). Sign-off and the layout tool do time them:
sign-off's own ``shift`` hold report of the partition starts its worst path
at a staging entry register behind its clock gate. Run on the partition of
release 1.0 at FF:

.. list-table:: Worst hold path into ``g_link[0].u_fifo.tx_word[2]`` in ``shift``, FF (ps)
   :header-rows: 1

   * - session
     - start
     - slack, no lag
     - slack, 60 ps lag
   * - layout tool
     - ``g_entry[3].word[2]`` (``core_clk``, gated)
     - 80.5
     - 20.5
   * - sta as in release 1.0
     - ``read_binary[2]`` (``tx_clk``)
     - 162.9
     - not timed from the entries
   * - sta, clock gates' SE held at 0
     - ``g_entry[7].word[2]`` (``core_clk``, gated)
     - 83.2
     - 23.2

So release 1.0's hold report was wrong to say that 691 of the lagged
repair's cells served no path that sign-off times: they stood on these
entry-to-word paths, which sign-off times in ``shift``, and were sized for
the 60 ps lag of the partition's settings. The project's sta sessions in
``shift`` now
hold the clock gates' SE pins at 0, set before the constraints
(``open_clock_gates`` in scripts/flat_timing.tcl, used by flat timing, the
clock and SerDes-word scripts and the hold-path script), and release 1.1
turns the lag round (run record on the ``tx_clk`` delay).

The abstract check and the flat ``func`` sessions need no change: they time
``func`` only, where scan_en is 0 and the gates pass the clock.
