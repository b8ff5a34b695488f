.. ===========================================================================
.. scan.rst : scan chains and shift mode
.. ===========================================================================

11.2 Scan
---------

Every flip-flop of the block is a scan flip-flop in one of eight chains. The
scan ports are declared in the RTL, which ties ``test_scan_out`` low, and the
chains are built by the layout flow. The clock gates take ``test_scan_en`` as
their test enable, so every gated clock runs during shift.

11.2.1 Insertion
~~~~~~~~~~~~~~~~

Scan is inserted in two steps of the flow. After the floorplan, and before
the power grid, each flip-flop is replaced by the kit's scan flip-flop of the
same function (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``) and its
``SCE`` pin is connected to ``test_scan_en``. After global placement the
chains are stitched by location, and the scan data enters at ``SCD``.

The chain order is built as follows.

1. The flip-flops are sorted by clock domain in the order ``clk_fe``,
   ``clk_apb``, ``clk_core``. The domain is found by tracing the clock pin
   back through clock gates and buffers to its port.
2. Within a domain, the core is cut into 32 horizontal bands, and the
   flip-flops are taken band by band, left to right and right to left in
   turn.
3. The list is cut into eight chains whose lengths differ by at most one.
   Only the first chains hold ``clk_fe`` and ``clk_apb`` flip-flops, and
   every chain ends in ``clk_core``.
4. A chain that would end on the first stage of a synchronizer (``eq_sync``
   or ``eq_reset_sync``) ends on the nearest ordinary flip-flop before it.

Where a chain passes from one clock domain to the next, a lockup latch
``sg13g2_dllrq_1`` is inserted. Its ``GATE_N`` takes the clock of the last
flip-flop of the earlier domain and its ``RESET_B`` is tied high, so the
latch holds the shifted bit for the high phase of that clock and the next
domain captures it with half a shift cycle of hold margin.

11.2.2 Ports and shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chain k runs from ``test_scan_in[k]`` to ``test_scan_out[k]``. The shift
mode is set as below, and the tester drives all three clock ports from one
shift clock of 40 ns.

================  =======  ====================================================
Port              Value    Effect
================  =======  ====================================================
``test_mode``     1        reset ports drive the flip-flops directly, past their
                           synchronizers
``test_scan_en``  1        every flip-flop loads ``SCD``, every clock gate is open
``rst_*_n``       1        held inactive by the tester
================  =======  ====================================================

The scan ports are timed against ``clk_core`` with a budget of 3.3 ns in
every mode. In shift mode the three clocks are timed together, so scan paths
between domains keep their setup and hold checks. The functional crossings
into ``D`` pins carry no data during shift and are only bounded to 8 ns.

11.2.3 Chains
~~~~~~~~~~~~~

The chains of the placed design are listed below. The flow's placement
check traces each chain from port to port, and fails when a flip-flop is
left out, when a chain changes domain without a lockup latch, when a chain
ends on a synchronizer's first stage, or when the longest and the shortest
chain differ by more than 10% of the longest.

The chains of release 1.2 (run r25, stitched at global placement and
unchanged in the final layout), with 8,130 scan flip-flops (441 on
``clk_fe``, 79 on ``clk_apb`` and 7,610 on ``clk_core``), are listed
below. The 236 spare flip-flops of section 12.6 are on no chain.
Releases 1.3 (run r26), 1.4 (run r27) and 1.5 (run r28) have 8,147
scan flip-flops, in chains of 1,018 and 1,019 (0.1% apart,
``check_floorplan`` in sign-off so26 and on r27's and r28's final
databases); their chains' domains were not listed again.

=======  ===========  ====================================  ==============
Chain    Flip-flops   Domains in order                      Lockup latches
=======  ===========  ====================================  ==============
0        1,016        ``clk_fe`` 441, ``clk_apb`` 79,       2
                      ``clk_core`` 496
1 to 7   1,016 or     ``clk_core``                          0
         1,017
=======  ===========  ====================================  ==============

The longest and the shortest chain differ by one flip-flop (0.1%). A full
shift takes 1,017 cycles of 40 ns, or 40.7 us. The shift simulation
(``make scan-sim``) shifts 256 random bits and 16 zeros through every chain
of the placed netlist and checks that each bit leaves after exactly the
chain's length. Its self-test swaps the scan inputs of two flip-flops in a
copy of the netlist and must fail. The simulation has no cell delays, so
each register sees a clock edge after as many zero-delay events as its
clock path has cells. On release 1.4's final netlist (run r27) chain 4
comes out one shift edge early in it, as if one flip-flop took its
predecessor's new value in the same edge, while the same netlist with
the extracted delays of the slow or the fast corner written in shifts
every chain correctly; release 1.5's final netlist (run r28) gives the
same results in both simulations. The miss stands in
``signoff/pending``.
