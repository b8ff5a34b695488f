.. ===========================================================================
.. changes.rst : RTL freeze and the RTL changes since
.. ===========================================================================

==============================
Bhaktapur-EQ change history
==============================

1 RTL freeze
============

The RTL of the block was frozen at commit ab0a302. The last two changes
before the freeze came from failing runs. The BIST compare registers of
the two SRAM wrappers on gated clocks were given a reset, because a BIST
started by register write failed at gate level. Two trellis assertions
were held off until reset, because they fired before reset in a
simulation with random start values.

The synthesis script keeps register arrays word by word, so that the
comparison of the netlist with the RTL pairs the right registers.
``make ci`` runs the coverage check. Runs r12 and r13 lay out the RTL of
the freeze.

Every later change to the RTL needs a reason from a report, a review or
a failing test.

2 Changes
=========

2.1 Tap rotation, commit 209d05e
--------------------------------

The trellis's tap rotation registers the sum before the multiply by 181,
so that the sum and the product take one cycle each. The sign-off of run
r12e had missed setup on that path by 1.047 ns at the slow corner, with
36 cells and 7.63 ns of logic in the 8.33 ns period. The path accounted
for 86 of the 109 endpoints that missed in the flow's report.

The pass length is unchanged, because the lane table first reads the
rotated taps four cycles after the last one is written. The bench,
coverage and mutants were run on the new RTL with
``signoff --only bench,coverage,mutants``.

Run r14 laid out this RTL. In its sign-off the bench passed on the
synthesized and final netlists (24 of 24 runs), the final netlist was
proved equal to the synthesized one, and the comparison with the RTL
passed. Its synthesis put 52,170 logic cells in the trellis.

2.2 Sample pin registers, commits e5e6f0c and 290f5bb
-----------------------------------------------------

The output of each sample SRAM is held in a pin register (``dout_q``) in
its wrapper, and the sample bank selects among the eight registered
words in the next cycle. Commit 290f5bb names the wrapper's output port
``dout_q``, so that the pin registers keep that name in the netlist.

The sign-off of run r14 had missed setup by 5.611 ns at the slow corner
from ``sample_ram[4]`` into ``fr_rdata[45]``. On that path the access,
the eight-way select and up to 1.2 mm of wire along the sample column
shared one cycle.

Sample read data is now valid three cycles after the read
(*Bhaktapur-EQ block datasheet*, section 2.3), and the trellis, the
whitening and the estimator are retimed to it. The BIST compare reads
the pin register. The pass length is unchanged. The sample bank holds
613 flip-flops after the change, 416 of them new. The bench was run with
``signoff --only bench``, and coverage, mutants and the layout were not
run on this version.

2.3 Parameter and forward pin registers, commit 4c93481
-------------------------------------------------------

The parameter SRAM and the two forward SRAMs are given pin registers as
well. The timing of run r14 before its ECO, at the slow corner, showed
two paths from these macros that missed setup through a select or
compare in the access cycle:

- From ``u_param_bank/param_ram/u_macro/A_DOUT`` into the BIST byte
  compare (``param_ram/bist_mismatch``), which read the raw macro
  output, setup was missed by 3.342 ns.
- From ``forward_ram[1]`` on the south edge into
  ``u_trellis/alpha_buffer`` beside ``forward_ram[0]``, 1.3 to 1.4 mm
  away, through the select between the two macros, setup was missed by
  0.457 ns on 26 endpoints, and by 0.90 ns on 192 endpoints after the
  ECO.

The pin register of the 64x64 wrapper is now the read register of the
parameter bank, so a parameter read still takes two cycles. The row
buffer selects between the forward pin registers a cycle later, and the
second word of each 8PSK pair is read one slot earlier, so the pass
length is unchanged (*Bhaktapur-EQ block datasheet*, sections 2.3 and
7.6). Every BIST compare now reads a pin register, and its fault bit
arrives five cycles after the check.

The floorplan places and fixes all 576 pin registers. The floorplan
check's rule ``macro_read`` holds every ``A_DOUT`` net of the sample,
parameter and forward macros to one register load within 50 um. The
``A_DOUT`` nets of the four LLR macros still drive two registers each
and are left outside the rule (*Bhaktapur-EQ design review*, finding
28).

On this RTL the bench passes also when built with assertions. The
synthesized netlist has 8,258 flip-flops, 4,708 of them in the trellis
and 88 in the parameter bank. ``make place`` passes every floorplan rule, and the
longest of the 576 ``A_DOUT`` nets is 17.9 um. The setup slack of the
placed design is listed below, from ``make timing`` at the slow corner
with estimated parasitics and ideal clocks.

==============================================  ==================
Paths                                           Setup slack (ns)
==============================================  ==================
worst of every mode                             +0.015
new ``A_DOUT`` paths into the pin registers     +2.33
paths into ``alpha_buffer``                     +3.54
``A_DOUT`` of the LLR macros, two loads         +0.31
==============================================  ==================

Clock tree, routing and sign-off were not run on this RTL when the
change was made. Runs s17 to r18 laid it out later.

The sign-off's checks of bench, coverage and mutants ran on this RTL as
run v16, at commit bf3335d (*Bhaktapur-EQ block datasheet*, section
14.10). The one surviving mutant holds the BIST controller's clock gate
open, and ``make formal`` proves that it changes no output of the block.
Two of the three mutants that had survived before now fail the bench
through new checks. The macro models check the enable rule around
``A_BIST_EN``, and the workload run checks the cycles of estimation and
whitening against the model (*Bhaktapur-EQ design review*, findings 29
and 30). The unit benches are retimed to the pin registers
(``make unit``).

2.4 Carry-select whitening sums, commit d3efb88
-----------------------------------------------

The carry chains of the whitening's sums are shortened. Global-route run
g18 (calibrated wire RC, slow corner) missed setup by up to 0.815 ns at
``det[52]`` to ``det[57]``, with a TNS of -9.58 ns. The path ran from
``product[1]`` through the 28-bit low half of the determinant sum and
the select of its upper half, with 7.7 ns of logic. ``r22[27]`` missed
by 0.15 ns on placement parasitics through a chain of the same kind.

The determinant sum is now built from six carry-select segments of 8 to
12 bits, and the r11, r22, x and y sums have two halves each. The
segment sums are declared keep, because the area script of ABC
otherwise folds the selects back into one ripple chain. Function, cycles
and register names are unchanged, and Yosys proves the new whitening
unit equal to the old one.

The arrival at the worst endpoint of each group is listed below, for the
synthesized netlist at the slow corner with ideal clocks and no wires.

======================  ==============  ==============
Endpoints               Before (ns)     After (ns)
======================  ==============  ==============
``det``                 5.93            4.49
``r22``                 5.29            3.81
``acc_x``, ``acc_y``    5.44            4.18
======================  ==============  ==============

The ``skid_data`` and ``weight_flat`` endpoints, which were near zero
slack in g18, have no long carry chain and are unchanged. The estimator
and whitening grow by 429 cells at synthesis. Run r21 laid out this
RTL, and setup is met in its sign-off.

2.5 Segment boundaries as a flat parameter, commit 2442f2b
----------------------------------------------------------

The segment boundaries of the determinant sum are written as a flat
vector parameter instead of an array parameter, which Icarus does not
take. The four-state reset check had stopped compiling on the array.
Yosys elaborates the whitening unit to the same RTLIL before and after,
apart from source attributes. Runs r22, r22b and r23 lay out this text,
and r23 is the layout of release 1.0.

2.6 LLR read register, commit c629ea3
-------------------------------------

The pin register of the 512x32 wrapper is now the read register of the
LLR bank, as the pin registers of the other wrappers are for their
banks. Before, each ``A_DOUT`` bit of the four LLR macros drove two
registers, the wrapper's BIST register and the bank's read register,
which global placement put up to 1,046 um apart (*Bhaktapur-EQ design
review*, finding 28). That finding is the reason for this change after
the freeze. These paths were the block's worst in the flow's timing of
release 1.1: +0.056 ns at the slow corner into ``ext_ram[1]``'s
``dout_q[23]`` (run ge24c).

The wrapper's output port is the register, ``dout_q``, and the bank
drops its own four read registers of 32 bits, so the read still takes
two cycles and the pass length is unchanged. The BIST compare reads the
pin register a byte at a time, and its fault bit arrives three cycles
after the check. Global placement fixes the 128 registers along the LLR
macros' pin edges, and the floorplan check's rule ``macro_read`` now
holds every ``A_DOUT`` net of all 15 macros to one register load within
50 um (704 nets).

The synthesized netlist has 77,057 cells and 8,130 flip-flops, 128
fewer. In the sign-off so25 of release 1.2 on this RTL the bench
passes 17 of 17 runs with the same cycles as release 1.1 (9,067
a pass), coverage is 99.7% of lines and 99.0% of branches, and mutants
are caught 29 of 30 and 20 of 20. ``make unit`` passes 12 of 12 and
``make formal`` passes. Run r25 lays out this RTL. On its final
extraction at the slow corner the worst path from an ``A_DOUT`` pin of
the four LLR macros has +0.950 ns of setup slack, into ``ext_ram[0]``'s
``dout_q[7]``, against +0.056 ns in release 1.1 (run ge24c).
The gate-level bench passes 24 of 24 runs on the synthesized and final
netlists in so25, the final netlist is proved equal to the synthesized
one (6 of 6 items), and its comparison with the RTL passes 7 of 7 items
with 1 of 27,819 compare points resting on random runs.

2.7 GMSK data bit, commit 38d14b4
---------------------------------

A GMSK branch of the trellis now carries the value of its new symbol as
its bit, in the a priori cost (``eq_trellis``) and in the split of the
LLR maxima (``eq_trellis_backward``). It carried the exclusive OR of the
two newest symbol bits, which is the modulator's differential bit and
not the data bit (*Bhaktapur-EQ block datasheet*, sections 2.5 and 7.3).
On bursts modulated from their data bits as 3GPP TS 45.004 does, every
sign of pass 0 equalled d(n) xor d(n-1), 495 of 928 of them wrong in the
bench's gmsk run. The reference model and the burst generator made the
same error and were mended with it. The first half-burst's data steps
become t = 0 to 57 (section 7.5), and the backward unit loses one
register that fed only the old bit.

After the change the gmsk run's sign check finds 0 of 928 signs wrong,
the model finds 0 of 9,280 on 20 such blocks (4,588 before), and the
8PSK rows of the bit error rate table (section 14.6) are unchanged.

2.8 Decoder returns, aborts, overruns and stream order, commits 5ebd407 to 607124b
----------------------------------------------------------------------------------

Four faults at the decoder and sample ports broke *Bhaktapur-EQ ports and
registers*, sections 3.2 and 3.6, and were mended in the control block,
the sequencer and the LLR bank.

* A wait for a return now ends in the cycle in which it ends
  (``await_valid`` falls with ``return_done`` and with the time-out), so a
  second return that starts in the next cycle, or a first word one cycle
  after the time-out, is discarded and counted and writes no memory
  (commit 5ebd407).
* A return with an awaited tag that has not ended ``DEC_TIMEOUT`` cycles
  after its first word is dropped at that deadline, and the block ends as
  on a time-out. The awaited tag is kept for the abort transfer, which
  before took the tag of the timeslot's next pass or block whenever the
  return ended before the abort left (commit 266cfd3).
* An overrun framed in the cycle of its block's end no longer cuts the
  next block of the timeslot (commit 84674cf).
* Stream requests are granted in the order in which they were made, since
  a waiting abort can hold both timeslots' transfers (commit 607124b).

2.9 Return deadline at a zero timeout and assertions in reset, commit 740c1c5
-----------------------------------------------------------------------------

A return whose timer is reloaded with ``DEC_TIMEOUT`` 0 now stalls in the
cycle of ``return_started``, which is its deadline's cycle plus two as for
every other value (*Bhaktapur-EQ block datasheet*, section 9.3). The stall
waited for the return to be marked active a cycle later, so a return of
two words ended as a return of the wrong length, a longer one had its
second word written into ``apriori_ram`` and its abort word came at m + 9.
The *stalls* run of the bench now answers three blocks with the timeout
written to 0 after their transfers and fails on the RTL before the change.

Every hazard assertion of the RTL is now evaluated only out of reset. The
three grant assertions of ``eq_control`` stood unconditionally in their
clocked block and failed on unknown grants at the first ``clk_core`` edge
in reset, so the four-state reset check failed on them.

On the new RTL the sign-off's coverage read 98.7% of branches (1,089 of
1,103) against 99.0% before. Three of the uncovered branches are the
reset side of the new guards in ``eq_trellis`` and ``eq_whiten``, whose
gated clocks see no edge during reset in the bench (run ci1).


3 Checks of each version
========================

The checks run on each version of the RTL are listed below. The bench
has 17 runs, and the mutants are counted in the sign-off's two draws, 30
over all modules and 20 in control. Cells are counted at synthesis
(``make synth``). A figure marked v16 comes from run v16 at commit
bf3335d, and n/r marks a figure that was not recorded.

=========  ========  =========  ==============  ===========  ========  =======  ==========
RTL        Bench     Cycles     Coverage,       Mutants      Unit      Cells    Layout
                     a pass     lines and       caught       benches
                                branches
=========  ========  =========  ==============  ===========  ========  =======  ==========
209d05e    17 of 17  n/r        99.7%, 99.0%    29 of 30,    n/r       76,868   r14
                                                17 of 20
290f5bb    17 of 17  9,067      not run         not run      n/r       76,861   not run
4c93481    17 of 17  9,067      99.7%, 99.0%    29 of 30,    12 of 12  76,922   s17 to r18
                                (v16)           20 of 20     (v16)
                                                (v16)
d3efb88    17 of 17  9,067      99.7%, 99.0%    29 of 30,    12 of 12  77,443   r21
                                                20 of 20
c629ea3    17 of 17  9,067      99.7%, 99.0%    29 of 30,    12 of 12  77,057   r25
                                                20 of 20
e934d4a    17 of 17  9,067      99.7%, 99.0%    29 of 30,    13 of 13  77,889   r26, so26
                                                20 of 20
740c1c5    17 of 17  9,067      99.7%, 98.7%    29 of 30,    13 of 13  77,598   r27, so27,
                                                20 of 20                       r28, so28
=========  ========  =========  ==============  ===========  ========  =======  ==========
