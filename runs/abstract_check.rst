Abstract check of both levels' Liberty views
============================================

We compared the SS and FF Liberty views of both levels with flat extracted
timing at every port, with ``make abstract-check
TOP_SIGNOFF=/var/cache/mbale-els/els_route_4_signoff``. The partition is
``link_pair_route_7``, its views are those that the top reads
(``build/link_pair/link_pair_{ss,ff}.lib``), and its flat side is the netlist
and parasitics of its last sign-off run. The top is ``els_route_4`` with its
views from the hand-off, timed flat with all four partition copies. The port
conditions and the tolerance are those of the specification, section
*Hand-off views*. The whole run took 7 min 51 s on 4 threads. With the rule
on the sign of each difference, we ran it again through ``make
handoff-abstract`` with the same inputs and got the same figures, in 8 min
22 s beside other timing sessions.

The check fails a port only where the view is optimistic beyond the
tolerance, and lists the ports where it is pessimistic beyond it
(specification, section *Hand-off views*). Both levels pass at both corners.
The partition's view is pessimistic beyond the tolerance on eight port edges
at SS and ten at FF, all of them on the configuration bus's control inputs and
``core_rst_n``. Under the earlier rule, which failed a difference of either
sign, these made the partition fail at both corners.

Results
-------

.. list-table:: Worst difference per group, Liberty less flat (ps)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level, groups
     - check
     - SS
     - FF
     - limit SS / FF
     - verdict
   * - ``link_pair``, ``cfg_`` inputs
     - setup, hold
     - 11.9, 11.4
     - 5.7, 6.4
     - 10 / 5
     - pass, pessimistic
   * - ``link_pair``, ``core_rst_n``
     - setup
     - 12.4
     - 7.6
     - 10 / 5
     - pass, pessimistic
   * - ``link_pair``, ``rd_data``
     - setup, hold
     - -5.7, 5.7
     - -2.6, 2.5
     - 10 / 5
     - pass
   * - ``link_pair``, ``tx_word0``, ``tx_word1``
     - clock to output
     - 8.1, 6.1
     - 3.7, 2.8
     - 10 / 5
     - pass
   * - ``link_pair``, every other group
     - all
     - within 3.6
     - within 2.5
     - 10 / 5
     - pass
   * - ``els``, ``tx_word0`` to ``tx_word7``
     - clock to output
     - 10.6
     - 4.8
     - 11 / 6
     - pass
   * - ``els``, scan chains on ``tx_clk<p>``
     - setup, hold
     - 7.0, -6.5
     - 2.3, -2.3
     - 11 / 6
     - pass
   * - ``els``, scan chains on ``core_clk``
     - clock to output
     - 7.5
     - 3.5
     - 11 / 6
     - pass
   * - ``els``, ``desc_``, ``pause_mask``, ``rd_req_``, ``rd_data``, ``release_``
     - all
     - within 0.9
     - within 0.9
     - 11 / 6
     - pass

Every group of both levels is timed on each of its clocks (``core_clk`` and
``tx_clk`` in the partition, ``core_clk`` and ``tx_clk0`` to ``tx_clk3`` at
the top), and no arc is timed on one side only. The scan inputs are timed
in ``func`` too, because the scan flops' Liberty keeps the scan input's
setup and hold with ``scan_en`` held low.

The pessimistic port edges are these, with setup on a rising input and hold
on a falling one. A dash marks a difference within the tolerance at that
corner.

.. list-table:: ``link_pair`` ports pessimistic beyond the tolerance (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - port
     - check
     - SS
     - FF
   * - ``cfg_addr[0]``
     - hold
     - \-
     - 5.5
   * - ``cfg_addr[1]``
     - hold
     - 10.5
     - 5.9
   * - ``cfg_addr[2]``
     - hold
     - 11.4
     - 6.4
   * - ``cfg_addr[3]``
     - setup
     - 11.4
     - 5.4
   * - ``cfg_addr[3]``
     - hold
     - 10.6
     - 5.9
   * - ``cfg_link``
     - hold
     - 10.5
     - 5.9
   * - ``cfg_op[0]``
     - setup
     - 10.5
     - \-
   * - ``cfg_op[0]``
     - hold
     - \-
     - 5.6
   * - ``cfg_op[1]``
     - setup
     - 11.9
     - 5.7
   * - ``cfg_op[1]``
     - hold
     - \-
     - 5.4
   * - ``core_rst_n``
     - setup
     - 12.4
     - 7.6

``cfg_valid`` stays within 5.0 ps at SS and 2.5 ps at FF. No port of either
level is optimistic beyond the tolerance.

Where the differences come from
-------------------------------

The partition's views are written from the flow's extraction, which has 11.9%
more wire capacitance than sign-off's. To separate that from the views
themselves, we timed the same routed netlist flat with the flow's extraction
as well:

.. list-table:: ``link_pair`` at SS, Liberty less flat (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - group and check
     - flat with sign-off's extraction
     - flat with the flow's extraction
   * - ``tx_word0``, clock to output
     - 8.1
     - 0.4
   * - ``rd_data``, setup
     - -5.7
     - 0.2
   * - ``cfg_``, setup
     - 11.9
     - 8.6
   * - ``cfg_``, hold
     - 11.4
     - 12.4
   * - ``core_rst_n``, setup
     - 12.4
     - 8.0

With the extraction that the views came from, 2,753 of the 2,788 port edges
agree within 0.5 ps and all but 17 within 1.1 ps, about the 1 ps that the
tolerance allows for interpolation. The 17 are on ``cfg_valid``, ``cfg_op``,
``cfg_link``, ``cfg_addr`` and ``core_rst_n``, by 4 to 12 ps. The view is
more pessimistic than the flat timing at these ports, mostly at one edge
(setup of a rising input and hold of a falling one). An example is ``cfg_addr[3]``, which
reaches a single register through its port buffer, an ``AO32`` and two hold
buffers, all non-inverting::

    ^ cfg_addr[3] (in)                        slew 25.0
    ^ input_buffer3395/Y (HB2xp67)    67.5    slew 82.2, 4.2 fF
    ^ _20058_/Y (AO32x1)              37.2
    ^ hold5930/Y, hold6116/Y          47.0
    ^ u_registers.address[3]/D       151.6
      clock network delay            149.5, library setup 23.2

Flat, a rising input needs 25.3 ps of setup and a falling one 31.8 ps. The
view gives 33.9 ps for a rising one, read straight from its table at 25 ps
on both axes. So the view's rising value is close to the flat falling one,
and it is no interpolation error. ``core_rst_n`` has the same pattern (view
286.8 ps against 278.9 ps rising and 285.2 ps falling). We have not found
where the router's view writer takes these values from. Since the view is
pessimistic at these ports, the top over-constrains them by up to 12 ps. It
does not hide a miss. The top meets these inputs' setup with hundreds of ps
to spare, but up to 12 ps of extra hold at the top can cost hold buffers.

Without derates on either side the views' setup and hold exceed the flat
figures by 13 to 39 ps at SS, while clock to output still agrees within
8 ps. The views thus carry the 5% derate inside their checks and none in
their delay arcs, which is why the check keeps the constraints' derates on
both sides.

The top's views are written from the sign-off extraction. Its own ports agree
within 0.9 ps. Its SerDes words and tx scan outputs reach the pins through a
partition, and so carry the partition's extraction term (10.6 ps at SS for
``tx_word2[36]``).

What was not checked
--------------------

* The TT views, and the ``shift`` mode. Every view is written in ``func``.
* ``tx_rst_n`` at both levels and ``core_rst_n`` at the top, which are
  asynchronous inputs bounded by a maximum delay that a view cannot carry,
  and ``scan_en``, which is held constant. Their group rows list them but
  compare nothing.
* Port conditions other than a 25 ps transition and a 4 fF load. The
  tables' slopes against the transition and the load are compared only at
  that point.
* The top's flat side used the copy of ``els_route_4``'s sign-off run
  under ``/var/cache/mbale-els/els_route_4_signoff``. The partition's views
  were not written again from sign-off's extraction, which would remove the
  largest term.

The fault case (``make abstract-check-case``) compares the partition's FF
view with SS flat timing. It fails with exit status 1 as it must, with 21
findings, every one of them optimistic, among them ``tx_word0`` latest clock
to output 150.8 ps short. The fast view's earliest clock to output is
shorter than the slow flat one too, which is pessimistic, so 687 port edges
are listed as pessimistic and do not count as findings.

The clean-checkout run of release 1.0 (``link_pair_route_8`` and
``els_route_5``, the same layouts) gave the same verdicts and the same
pessimistic ports.
