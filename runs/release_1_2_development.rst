Release 1.2 development: the words held idle in scan shift
==========================================================

Release 1.2 holds every SerDes word idle while ``scan_en`` is high. It is an
ECO on release 1.1.1: the frozen design's RTL, testbench, constraints and
flow stay as they are, the RTL and testbench changes are patches in
``eco/``, and ``flow/link_pair/eco.tcl`` edits the routed partition. These
runs were made in one development build (build/ linked to a folder under
/var/cache), threads pinned at 8 for layout and 4 for sign-off.

The frozen design rebuilt
-------------------------

The development build started from an empty build folder at commit
``021ff50``, whose flow is release 1.1.1's. Every stage's DEF at both
levels, 14 files, came out equal to those of release 1.1.1's release run
(clean-checkout run of ``1be4c3e``). Their digests are now in
``runs/release_1_1_1_layouts.sha256``, and ``make frozen-layouts`` holds any
later build to them::

    LAYOUT DIGESTS PASS: 14 of 14 files equal runs/release_1_1_1_layouts.sha256

First ECO: an AND gate behind each output inverter
---------------------------------------------------

In release 1.1.1 each word bit leaves its register's QN through an
``INVx1`` that drives the pin directly. The first ECO put an ``AND2x2``
between that inverter and the pin, with ``scan_en`` inverted on its other
input, and a buffer tree for ``scan_en``: a buffer beside the ``scan_en``
pin on the notch floor, so that the pin's load stays one cell, an inverter
between the two words' halves of the south edge, a buffer for each half and
one for each cluster of twelve gates. All start cells were locked while the
new ones were legalised, the fill was noted and put back wherever no new
cell stood, and the touched nets lost their wires and were routed again.

The stage took 37 s. It added 290 cells, took 884 fill cells from under
them, and left the router's 354 markers of release 1.1.1, all of them pins
against the die's notch. Four gates went 4.8 um from their inverters, since
the rows above the tx band are full. Sign-off's ``frozen`` passed, but its
``electrical`` check failed::

    FAIL  electrical   12 of 13 items passed, 387 s
        fail port_buffers: 264 ports meet logic with no buffer or pad between:
        tx_word0[0], tx_word0[100], tx_word0[101], tx_word0[102], tx_word0[103] and 259 more

The pin must keep a buffer or inverter as its driver.

Second ECO: an OR gate in front of the inverter
-----------------------------------------------

The gate moved in front of the output inverter: ``OR2x2`` of the register's
QN and ``scan_en``, into the inverter's input. The pin is then
``~(QN | scan_en)``, the register's value while ``scan_en`` is low and zero
while it is high, and the inverter stays its driver. The tree needs no
inverter, so its middle stage is a ``BUFx4``. The word pins' nets keep their
wires, and the QN nets are routed again instead.

The first ``frozen`` table kept the netlist, which failed on the 264 output
inverters whose input now comes from the new gate::

    fail netlist: 264 changes: _17755_ (was INVx1_ASAP7_75t_L A=g_link[1].u_fifo.tx_word[0]$_DFF_P_.QN,
    is INVx1_ASAP7_75t_L A=scan_idle_gate_word1_0.Y), ... and 259 more

The table now keeps ports, logic, placement, clock tree, pins, pin order and
outline, with the words' pins excepted, since their logic is the change
itself::

    PASS  frozen       8 of 8 items passed, 79 s
    figures: cells_added=290 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=559

A sign-off run of the layout checks alone (everything but the sources,
bench, gate-level runs, power and the top's levels) then passed 20 checks,
DRC, LVS, routing, slack, electrical and IR drop among them. The stage took
45 s, and its abstract equals the frozen one byte for byte, which make
checks after the stage.

.. list-table:: Partition, flow's final report on its own extraction
   :header-rows: 1

   * - figure
     - release 1.1.1
     - ECO
   * - setup at SS, func
     - +65.0 ps
     - +64.1 ps
   * - hold at FF, func and shift
     - +9.0 ps
     - +8.4 ps
   * - cells, fill and taps aside
     - 20,282
     - 20,572
   * - hold cells
     - 712
     - 712

The top's ECO stage reads release 1.1.1's routed top with the ECO'd
partition's views and writes it again. Its DEF and netlist are equal to the
frozen top's, and the top's hold on the words and tx scan outputs in shift,
through the new views, is +41.4 ps.

The blocking with its delays
----------------------------

Sign-off's equivalence holds ``scan_en`` at 0, so it can't see the gates.
``make idle-word-timing`` times them on the ECO'd netlist and its
parasitics, with ``scan_en`` switching. The tester must raise ``scan_en``
early enough to meet setup at every scan flop's SE pin, so the latest rise
comes that lead before the first shift edge. The words must be idle before
then::

    idle words at SS, ps from scan_en at its pin
      scan_en lead before the first shift edge    1170.6
      words idle, latest                           304.6  (tx_word0[37])
      words follow the registers again, earliest   217.4  (tx_word1[54])
      words idle before the first shift edge by    866.0

At FF the margin is 479.6 ps. With the ``scan_en`` tree slowed by 2 ns
(``make idle-word-timing-case``) the check fails, as it must.

How the blocking is shown at gate level
---------------------------------------

Equivalence holds ``scan_en`` at 0, so three other checks cover the gates
on the routed netlists, each run again in the release run
(runs/clean_checkout_run_1_2.rst):

* sign-off's gate-level runs of the patched testbench, with the ECO'd
  partition netlist as ``u_pair0`` and with the top's netlist over the
  patched partitions' RTL, from four starts each: every word idle at each
  ``tx_clk`` edge with ``scan_en`` high, and the scan phase of
  ``test=core_reset`` under a backlog on every link (24 of 24 at each
  level);
* the scan shift simulation with the word check on both ECO'd netlists:
  every word bit 0 as ``scan_en`` rises and after each of the 7,840 shift
  edges, and equal to its register in the capture cycle, which is traced
  back to the register of its name; it fails on release 1.1.1's netlist;
* the idle-word timing above, on the extracted partition, which is where
  the delays matter: the gates act 866.0 ps (SS) before the first shift
  edge can come.

The testbench does not pin the exact cycle of the fall, since after a scan
phase the registers hold scan data that the ports can't predict; the scan
shift simulation's capture check covers that cycle on the netlists.
