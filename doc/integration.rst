Mbale-ELS integration
=====================

The chip places 24 copies of ``els``, each a hard block of 436.752 x 110.16 um
with its own supply grid, four hardened ``link_pair`` partitions and ten
SRAMs. Every signal pin sits on the north or the south edge, on M5, and the
supply pins are straps on M7. The cell memory and the switching stage connect
on the north edge, and the eight SerDes lanes connect on the south edge, each
pair of lanes with its own ``tx_clk`` and ``tx_rst_n`` between its two words.

These notes describe the design as built in release 1.4, from the layouts
of the clean-checkout run of commit ``791e450`` (runs ``link_pair_route_13``,
partition, and ``els_route_10``, top; see `Open items`_ for the verdicts).
The partition's layout and the top's floorplan, pins and placement are those
of release 1.3 (runs ``link_pair_route_11`` and ``els_route_8``).
Tables name the layouts that their figures come from. The ports, registers
and behaviour are specified in *Mbale-ELS interface*, and the constraints are
derived in *Timing constraints*. Figures that will move with a new layout are
kept in tables, each with the run that gave it.

Release 1.3 changes what the chip sees at the ports in these ways, each
given in *Mbale-ELS interface*:

* The handle release port is a plain valid/ready port: a handle leaves in
  each cycle with ``release_valid`` and ``release_ready`` both high, and
  waits while ``release_ready`` is low ("Handle release").
* During a pair's SerDes reset the pair keeps one configuration reply in
  each link's slot and one more for either link, and a further reply is
  lost, where release 1.2 stopped every port until the reset ended
  ("Resets").
* ``core_rst_n`` must be low for at least two core cycles, and
  ``tx_rst_n<p>`` high for at least eight ``tx_clk<p>`` cycles between two
  resets ("Resets").
* The top's pins stand where the flow placed them within their planned
  spans, up to 8.2 um from release 1.2's positions (`Pins`_).
* A multicast cell's copies are queued a cycle later than in release 1.2,
  once the cell's initial count is written ("Descriptors"), and the
  sustained multicast rates where the reference-count banks bind are those
  of *Mbale-ELS specification*, "Sustained rates".

Outline and placement
---------------------

.. list-table:: Outline (run ``els_route_8``, the same since RTL freeze)
   :header-rows: 1
   :widths: 30 70

   * - item
     - size and place
   * - ``els`` die
     - 436.752 x 110.16 um (48,112.6 um2, 3.96:1), core 1.08 um inside every
       edge
   * - ``link_pair``
     - 99.792 x 71.82 um with a notch 34.992 um wide and 12.96 um deep in the
       middle of its north edge (x 32.4 to 67.392 um), 7,167.1 um2
   * - partitions in ``els``
     - ``u_pair0`` to ``u_pair3`` west to east, origins at x = 1.296 +
       111.456 p um and y = 2.70 um, all R0, channels 11.664 um
   * - SRAMs
     - ten ``fakeram7_256x32``, 8.36 x 42 um, upright from y = 62.736 to
       104.736 um, the lower 11.78 um of each in a partition's notch
   * - free band
     - 4.34 um between each SRAM group and the core's north edge, with no
       cells, for routing across the group

The partition's abstract is the rectangle of its outline, because the kit's
technology LEF has no OVERLAP layer to describe the notch. Its obstructions
cover M1 to M6 except over the notch, and the top's SRAMs and wires use the
notch. Inside ``els`` the partition is only placed at R0, since the top's
flow knows the notch at R0 alone.

ASAP7 is a FinFET process, so neither a standard cell nor an SRAM can be
turned by 90 degrees. The SRAMs of ``els`` stand at R0 and MY, and the
floorplan check fails on any macro at R90 or R270. The chip may therefore
place ``els`` at R0, MX, MY or R180, never R90 or R270. MX and R180 put the
memory-side pins on the south, and MY and R180 reverse the order of the links
along the edge. The partitions' origins lie on a 0.432 um grid, which the
sites and the M3 and M5 tracks share, and the chip should place ``els`` on
the same grid in x (and on the 0.27 um row grid in y) to keep the M5 pins on
track.

Pins
----

Every signal pin is an M5 shape of 0.024 x 0.084 um on the north or south
edge (2,457 pins). There are none on the east or west edge. Every port meets
a buffer before any logic. The timing assumes that a ``BUFx4_ASAP7_75t_L``
drives each input and that each output drives 4 fF, so a chip net with a
heavier load or a weaker driver needs its own repeater.

.. list-table:: Ports of ``els``
   :header-rows: 1
   :widths: 17 27 9 7 16 24

   * - interface
     - ports
     - edge
     - layer
     - clock
     - budget
   * - descriptors
     - ``desc_valid[3:0]``, ``desc_data[191:0]``, ``desc_ready[3:0]``
     - north
     - M5
     - ``core_clk``
     - 530 ps in and out
   * - pause masks
     - ``pause_mask[47:0]``
     - north
     - M5
     - ``core_clk``
     - 530 ps in
   * - read requests
     - ``rd_req_valid[3:0]``, ``rd_req_link[3:0]``, ``rd_req_handle[47:0]``,
       ``rd_req_fragment[7:0]``
     - north
     - M5
     - ``core_clk``
     - 590 ps out
   * - read data
     - ``rd_data[1023:0]``, ``rd_data_valid[7:0]``
     - north
     - M5
     - ``core_clk``
     - 590 ps in
   * - handle release
     - ``release_valid``, ``release_handle[11:0]``, ``release_ready``
     - north
     - M5
     - ``core_clk``
     - 470 ps in and out
   * - SerDes words
     - ``tx_word0`` to ``tx_word7``, 132 bits each
     - south
     - M5
     - ``tx_clk`` of the pair
     - 420 ps out, from the ``tx_clk`` pin
   * - scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - M5
     - the chain's clock
     - 530 ps in ``func``, 3 ns in ``shift``
   * - scan enable
     - ``scan_en``
     - north
     - M5
     - static
     - held 0 in ``func``, 1 in ``shift``
   * - core clock
     - ``core_clk``
     - north
     - M5
     - 850 MHz
     - insertion in `Clocks`_
   * - core reset
     - ``core_rst_n``
     - north
     - M5
     - asynchronous
     - wire to its synchronizer within 1,176 ps, pulse length in `Resets`_
   * - SerDes clocks
     - ``tx_clk0`` to ``tx_clk3``
     - south
     - M5
     - 830.08 MHz
     - insertion in `Clocks`_
   * - SerDes resets
     - ``tx_rst_n0`` to ``tx_rst_n3``
     - south
     - M5
     - asynchronous
     - wire to the partition within 1,176 ps, pulse length in `Resets`_

A budget is the delay that the constraints leave to the chip outside the pin.
An input may arrive that long after the clock edge, and an output must be
captured with that much of the cycle left, both counted from the mean arrival
of ``core_clk`` at our registers (`Clocks`_). The SerDes words count from the
``tx_clk`` pin instead, because the top has no register on ``tx_clk``. The
minimum delay is 0 on every port. In ``shift`` every port but the clocks,
``scan_en`` and the resets has 3 ns of the 10 ns period, in and out.

Each pair's pins stand above and below that pair, so ``rd_data`` of a link
drops straight into its partition. The north middle, over the channel between
``u_pair1`` and ``u_pair2``, holds ``release_*``, ``core_rst_n``,
``scan_en``, ``core_clk`` and chains 12 to 15.

.. list-table:: Pin positions at R0, x of the pin centres in um from the west
   edge (routed layouts of runs ``els_route_8`` and ``els_route_10``, the same)
   :header-rows: 1
   :widths: 8 32 15 15 15 15

   * - edge
     - pins
     - pair 0
     - pair 1
     - pair 2
     - pair 3
   * - north
     - ``rd_data`` and ``rd_data_valid`` of link 2p
     - 9.948 to 28.380
     - 120.828 to 139.260
     - 233.004 to 251.436
     - 344.316 to 362.748
   * - north
     - descriptors, pause masks, read request and chains 3p to 3p+2 of
       pair p
     - 59.052 to 71.004
     - 170.652 to 182.604
     - 254.172 to 266.124
     - 365.628 to 377.580
   * - north
     - ``rd_data`` and ``rd_data_valid`` of link 2p+1
     - 72.732 to 91.164
     - 184.188 to 202.620
     - 295.644 to 314.076
     - 407.100 to 425.532
   * - south
     - ``tx_word`` of link 2p
     - 16.572 to 35.436
     - 128.028 to 146.892
     - 239.484 to 258.348
     - 350.940 to 369.804
   * - south
     - ``tx_clk<p>``, ``tx_rst_n<p>``
     - 49.260, 49.404
     - 160.716, 160.860
     - 272.172, 272.316
     - 383.628, 383.772
   * - south
     - ``tx_word`` of link 2p+1
     - 73.596 to 92.460
     - 185.052 to 203.916
     - 296.508 to 315.372
     - 407.964 to 426.828

In the north middle, ``release_handle`` takes 215.436 to 217.020 um,
followed by ``release_ready``, ``release_valid``, ``core_rst_n`` and
``scan_en`` up to 217.596 um, then ``core_clk`` at 218.748 um and
``scan_in[15:12]`` and ``scan_out[15:12]`` from 221.052 to 222.060 um.

Clocks
------

``core_clk`` enters at the middle of the north edge. A hand-placed trunk of
buffers runs along the north strip and is tapped above each partition's
``core_clk`` pin, which sits on the floor of the partition's notch. Leaf trees
off the trunk clock the top's registers, balanced against the registers
inside the partitions, and each SRAM is clocked about 40 ps before the
registers that feed it.

The specification limits the insertion, from the ``core_clk`` pin to any
register or SRAM pin, to 590 ps, and the cell memory and the switching stage
are built to the same 590 ps. The north-edge budgets hold only when the
registers on both sides of an interface see the same edge. As built, our
registers see ``core_clk`` well before 590 ps (table below), so the chip's
clock tree must make up the difference ahead of our pin. At SS that is
590 - 318.7 = 271.3 ps after the cell memory's and the switching stage's
clock roots. Equally, the chip's tree can balance our ``core_clk`` pin as a
sink with the mean arrival below as its own insertion, at each corner. Left
unbalanced, the difference comes off the setup of our inputs and off the hold
of the partners' inputs.

Each ``tx_clk<p>`` enters the south edge between the two words of pair ``p``
and reaches only the band of ``tx_clk`` registers along the partition's south
edge. The top delays each ``tx_clk`` with four buffers next to the pin for
the words' hold in ``shift`` as the partitions' timing views give it, and
the partition's own tree adds the rest.
A word therefore changes no earlier than the ``tx_clk`` insertion after the
edge at the pin, and the SerDes must capture it on the next edge, with the
420 ps budget.

.. list-table:: Clock insertion, pin to register or SRAM pin (``make
   clock-targets`` on the layouts of run ``els_route_10``, extracted wires)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - limit
     - SS
     - TT
     - FF
   * - ``core_clk``, every sink (42,515)
     - at most 590 ps
     - 263.5 to 352.2 ps
     -
     - 158.0 to 208.0 ps
   * - ``core_clk`` skew, block-wide
     - at most 100 ps
     - 88.7 ps
     -
     - 50.0 ps
   * - ``core_clk`` at the register that the port budgets count from,
       nearest the mean of the 1,364 port registers (sign-off run
       ``els_route_10``)
     -
     - 318.7 ps
     - 240.6 ps
     - 196.5 ps
   * - ``core_clk`` at the partitions' registers
     -
     - 308.4 to 327.6 ps
     -
     - 189.0 to 203.8 ps
   * - ``tx_clk<p>`` delay, four buffers each (``make tx-word-hold``)
     -
     - 97.3 to 97.4 ps
     -
     - 56.5 to 56.6 ps
   * - ``tx_clk0`` to ``tx_clk3``, each pair's 306 sinks
     - at most 350 ps, 300 ps targeted at SS
     - 273.8 to 275.9 ps, 293.9 ps with OCV
     -
     - 158.1 to 160.3 ps
   * - ``tx_clk`` skew, each pair
     - at most 80 ps
     - 2.0 ps
     -
     - 2.1 ps

Every clock target is met. The SRAMs are clocked up to 55 ps before the
registers' mean at SS (*Mbale-ELS specification*, "Cells, Vt and hold repair"), and they
are the earliest sinks of the block-wide skew.

``core_clk`` runs at 850 MHz and each ``tx_clk`` at 830.08 MHz within
100 ppm. The five clocks are asynchronous to each other, and every crossing
lies inside a partition (*Timing constraints*, "Crossings and asynchronous
inputs").

.. list-table:: Timing (release 1.4, layouts of commit ``791e450``)
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - ``link_pair``
     - ``els``
     - run
   * - worst setup slack, ``func``, SS
     - +50.6 ps
     - +112.0 ps
     - sign-off runs
   * - worst hold slack, both modes, FF
     - +8.1 ps
     - +7.3 ps
     - sign-off runs
   * - flat setup slack, ``func``, SS
     -
     - +110.5 ps
     - ``make flat-timing``
   * - flat hold slack, ``func`` and ``shift``, FF
     -
     - +6.2 ps
     - ``make flat-timing``
   * - worst setup slack on a ``tx_word`` pin, SS
     - +591.6 ps
     - +268.3 ps
     - ``make word-slack``
   * - worst hold slack on a ``tx_word`` pin, FF
     - +40.9 ps
     - +200.1 ps
     - ``make word-slack``

The sign-off runs are ``link_pair_route_13`` and ``els_route_10``, and the
target scripts ran on their layouts in the clean-checkout run of
``791e450``. The sign-off command
times the top with the partitions' timing views, while flat timing reads every
level's netlist and extracted wires.

Resets
------

All resets are synchronous inside the block, because the ASAP7 scan flops
have no asynchronous reset. Each reset pin passes a two-stage synchronizer, so
its clock must run while it is low and for a few cycles after. At power-up,
hold ``core_rst_n`` and all four ``tx_rst_n`` low together for at least 20
core cycles with all five clocks running, as the testbench and the four-state
simulation do, and then release them. The switching stage and the cell
memory must be reset together with ``core_rst_n``, since queued cells are
lost without a release. A reset of either side flushes a pair's FIFOs through
a handshake between ``core_clk`` and that pair's ``tx_clk``, so the FIFOs
leave the flush only while both clocks run. In ``shift`` the resets are held
inactive (high).

.. list-table:: Resets (*Mbale-ELS interface*, "Resets")
   :header-rows: 1
   :widths: 16 22 62

   * - reset
     - pulse
     - what it does alone
   * - ``core_rst_n``
     - at least two core cycles low, stretched inside to at least four
     - Every queue, open cell, staging buffer, count and register of the top
       and the four partitions returns to reset, and queued cells are lost
       without a release. No read request is made and ``release_valid``
       stays low during the reset, and no link picks in a quiet window after
       it. *Mbale-ELS interface*, "Resets", gives the cycles of
       ``desc_ready``, the reset and the quiet window, counted from the edges
       that sample the pin. Every link sends idle words until its FIFO is
       empty on both sides and then an abort word (code 0xF) as its first
       non-idle word.
   * - ``tx_rst_n<p>``
     - at least four ``tx_clk<p>`` cycles low, and at least eight high
       between two resets
     - Pair ``p`` alone. Both of its links send idle words from the third
       ``tx_clk`` edge that samples the pin low, their FIFOs are emptied and
       the first non-idle word afterwards is an abort word. Open cells are
       cut and count as read (the handle is released or the multicast count
       decremented, once), and staging is emptied. Queued cells are kept and
       are sent whole after the reset. A configuration reply still in its
       slot is sent after the abort word, and one already in the FIFO is
       either lost or sent ahead of it. During the reset the pair keeps one
       reply in each link's slot and one more for either link, and a further
       reply is lost. The core domain, the other pairs and every other port
       work on.

Scan
----

The block has 16 scan chains, and every flop is on one. Chain ``3p+k`` runs
through pair ``p`` (``k`` = 0 and 1 on ``core_clk``, 2 on ``tx_clk<p>``), and
chains 12 to 15 hold the top's own flops on ``core_clk``. A chain never
leaves its clock domain. ASAP7 scan flops invert between stages, so a chain
of parity 1 gives the complement of what was shifted in.

In ``shift`` the tester drives one 100 MHz clock, ``shift_clk``, into
``core_clk`` and all four ``tx_clk`` pins, holds ``scan_en`` high (which also
opens every clock gate) and holds the resets high. Every other port has 3 ns
of the 10 ns period, in and out. The constraints take the five clock pins as
one clock with no skew between them, and the top's ``tx_clk`` delay is sized
for that. The chip must therefore bring the shift clock to the five pins with
matched arrival. Skew between them is not budgeted, and the hold margin left
in ``shift`` is small (table above).

From release 1.2 the eight SerDes words are idle while ``scan_en`` is high,
so the SerDes sees no scan data while the chains shift. The words go idle a
gate delay and a buffer tree after ``scan_en`` changes at a partition's pin,
and come back the same way, well before the first shift edge that the
``scan_en`` setup to the scan flops allows. A capture cycle, with
``scan_en`` low, shows the word registers, which hold scan data then, so the
SerDes must still ignore the words while the chip is in test. After test,
the chip resets both domains as at power-up, and each link's first word
other than idle is the abort word.

.. list-table:: Words idle in ``shift`` (``make idle-word-timing`` on the
   partition of run ``link_pair_route_13``, ps from ``scan_en`` at the
   partition's pin)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - SS
     - FF
   * - ``scan_en`` setup lead before the first shift edge
     - 1,174.0
     - 642.8
   * - words idle, latest
     - 801.1
     - 436.5
   * - words follow their registers again, earliest
     - 431.2
     - 229.5
   * - words idle before the first shift edge by
     - 372.9
     - 206.3

.. list-table:: Chains (``make scan-shift-els`` on the routed netlists of
   the clean-checkout run of ``791e450``, every chain passed)
   :header-rows: 1
   :widths: 20 30 25 12 13

   * - chain
     - flops
     - clock in ``func``
     - length
     - parity
   * - 0, 3, 6, 9
     - chain 0 of pair 0 to 3
     - ``core_clk``
     - 3,911
     - 1
   * - 1, 4, 7, 10
     - chain 1 of pair 0 to 3
     - ``core_clk``
     - 3,911
     - 1
   * - 2, 5, 8, 11
     - chain 2 of pair 0 to 3
     - ``tx_clk0`` to ``tx_clk3``
     - 306
     - 0
   * - 12 to 14
     - the top's own
     - ``core_clk``
     - 2,804
     - 0
   * - 15
     - the top's own
     - ``core_clk``
     - 2,805
     - 1

A full load takes 3,911 shift cycles, 39.1 us at 100 MHz.

Power
-----

.. list-table:: Supply grid
   :header-rows: 1
   :widths: 14 40 46

   * - level
     - rails and straps
     - supply pins
   * - ``link_pair``
     - rails on M1 and M2, straps on M5 (0.12 um) and M6 (0.288 um), each
       at 5.4 um pitch
     - its M6 straps (15 VDD, 17 VSS)
   * - ``els``
     - rails and M5 and M6 straps as in the partition, outside the
       partitions, and M7 straps (0.544 um, 10.8 um pitch per net) over the
       whole block, which land on the partitions' M6 pins and, through M5, on
       the SRAMs' M4 pins
     - its M7 straps, 40 VDD at x = 3.72 + 10.8 k um and 41 VSS at x = 3.08 +
       10.8 k um, each from y = 1.071 to 109.089 um

The chip's grid can reach the M7 straps from M8, which is free over the
block. The static IR-drop limit is 2.5% per rail, for the block as a whole.
The top takes 1.5% and each partition 1.0%, each measured from ideal
supplies at the level's own supply pins. The whole 2.5% is thus given out
inside ``els``, and the chip's drop to our M7 pins is not part of it. Each
SRAM is counted at 2.0 mW, 20 mW for the ten.

.. list-table:: IR drop and power (sign-off runs, static, typical corner at
   0.7 V, activity of ``test=workload``)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - ``link_pair`` (``link_pair_route_13``)
     - ``els`` (``els_route_10``)
     - share
   * - worst drop, VDD
     - 0.34% (2.38 mV)
     - 0.86% (6.05 mV)
     - 1.0% and 1.5%
   * - worst drop, VSS
     - 0.21% (1.50 mV)
     - 0.90% (6.30 mV)
     - 1.0% and 1.5%
   * - power
     - 7.34 mW
     - 90.3 mW, with the four partitions and the SRAMs (73.6 mW for the
       macros together)
     -

The top's worst drops on VDD and VSS are both at link 1's node memory
(62.0, 83.9 and 62.0, 83.5 um), and the sum of the two levels' worst drops
is 1.24%. The activity comes from a simulation without
cell delays, so glitch power is left out.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - level
     - signal routing
     - notes
   * - ``link_pair``
     - M2 to M6
     - Supply on M1, M2, M5 and M6. Nothing lies above M6, so the top routes
       on M7 over the partitions, and on M5 and M6 over the SRAMs in the
       notches.
   * - ``els``
     - M2 to M7
     - Supply on M1, M2, M5, M6 and M7. The SRAMs block M1 to M4.

Nothing in ``els`` lies above M7 (the sign-off routing check found no net
there), so M8 and M9 are free over the whole block for the chip. M7 carries
our supply pins and some of the top's signal wires, so the chip should not
route on it over ``els``.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/link_pair/`` and ``build/handoff/els/``. The chip uses those
of ``els``, and the partition's serve sign-off of the hierarchy. The
partition's Liberty views also stay where the top's flow reads them
(``make views-link_pair``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout merged with the standard cells (that of ``els`` also holds
       the partitions' GDS, and an empty cell for the SRAM)
   * - ``LEVEL.lef``
     - abstract: outline, pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models of ``func`` at the slow, typical and fast corners, each
       written in a session of its own from the constraints without
       ``set_driving_cell``
   * - ``LEVEL.v``
     - final netlist without physical-only cells, for timing and simulation
   * - ``LEVEL_physical.v``
     - final netlist with the physical-only cells, for LVS
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
     - extracted wires of the level's last whole sign-off run, and TT where
       that run extracted it
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the two modes
   * - ``hold_repair.rpt``
     - hold-repair cells by consumer and their share of the cell area
   * - ``abstract_check.rpt``
     - the Liberty views checked against flat timing at the ports
   * - ``MANIFEST.tsv``
     - every file with its size, SHA-256, and the make target and commit that
       made it, written last

The make variables ``PAIR_SIGNOFF`` and ``TOP_SIGNOFF`` name the sign-off run
folders that the SPEF files come from. The slow and the fast SPEF are the
same extraction, since the kit has one set of RC rules. The project's
constraints take the reference pin for the budgets from ``at_mean_arrival``,
a procedure of the sign-off command. The hand-off SDC files are written from
them by the timer on the routed netlist at SS, so each budget names its
reference register's clock pin and the files need no procedure of ours.

Caveats
-------

The kit's SRAM, ``fakeram7_256x32``, has Liberty at the typical corner only.
The same view serves all three corners, and the constraints derate its delays
by 10% early and late on top of the 5% that every cell and wire gets. The kit
has no GDS of it either, so it stands in ``els.gds`` as an empty cell, which
the chip must fill with the real macro. Sign-off takes it as a black box in
DRC and LVS. Every timing, power and IR-drop figure that involves the SRAMs
is therefore an estimate.

Open items
----------

``els`` is not signed off. Its one open item is the sign-off command's
``macros:overlap``, held as a ``tool:`` row among the open sign-off items.
The check reads ``link_pair`` as the rectangle of its LEF outline and counts
each of the ten SRAMs standing in a notch as an overlap. The floorplan check
(``make check-els``) stands in for it and finds no cell or SRAM on the
partitions' notched outlines. The same list of open items also holds the
starting utilization of both levels, 61.9% in the partition and 52.0% at the
top against 60% and 54% (``make level-figures`` on the floorplans of the
layouts above), and the partition's placed utilization, 63.03% against the
floorplan check's 60% within 3 points, since the outline is frozen with the
RTL.

Every target script passes on the layouts of ``els_route_10``, and the
abstract check passes the views of both levels.

The known weaknesses come from the same sign-off runs and target scripts,
and each is measured in its run record:

* Mutants that survive every test: 2 of 30 in the partition (a
  synchronizer's first stage and a clock gate), and at the top 1 of 30 (the
  port-1 initial-count step of ``desc_intake``) and none of its 20 control
  mutants. Their effect at the ports has not been worked out.
* The top synthesizes to about 41,000 cells against the 16,000 planned, a
  partition to about 18,000 against 27,000, and the placed block holds about
  144,000 cells against 124,000.
* Multicast cells of one or two fragments, of three or four at one
  destination and of three at two destinations run below line rate on
  their slowest link, at the fractions that *Mbale-ELS specification*,
  "Sustained rates", states for copies offered as the testbench offers
  them, because a reference count update holds its bank for two cycles.
  Mixed multicast (1 to 4 fragments, 1 to 8 destinations) measures 866 to
  1000 per mille on its slowest link in the testbench's rates run over
  seeds 1 to 1,024.
* A link queues one copy every other cycle, against a demand of 0.25 at line
  rate.
* The top delays each ``tx_clk`` by four buffers (97.4 ps at SS, 56.5 ps
  at FF), sized for the words' hold in ``shift`` as the partitions' timing
  views give it, since the views can't show that the words are gated
  there. The words keep 17.6 ps of hold in ``shift`` at FF that way. Flat,
  the words have no path in ``shift``, and the tx scan outputs need at most
  14.8 ps of the delay at FF (pair 3).
* The partition's hold repair assumes, at both corners, a hold lag of 55 ps
  in ``shift``: ``core_clk``'s late arrival at its pins less ``tx_clk``'s
  early one. The top as built gives 61.6 to 66.9 ps at SS, over the 55 ps
  since its ``tx_clk`` delay lost a buffer, and 43.9 to 45.9 ps at FF, by
  its flow's final report (development build ``els_dev14_3``, whose DEF the
  release run repeats). Flat timing, which reads the partitions' paths with
  the clocks as built, passes hold in ``shift`` by 24.7 ps at SS and 6.2 ps
  at FF. A chip that delivers the two clocks further apart in ``shift``
  than the top does would need the partition's hold checked again.
