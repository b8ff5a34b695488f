.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

===============================
Bhaktapur-EQ design review
===============================

1 Findings
==========

The plan was reviewed against the requirements before design work began, in
readings that each hunted one kind of failure (ordinary operation, limits and
mode changes, and the budgets), and a second reading later added four cases.
A reading of the sample-bank read after the first full layout, which moved
the select of the eight sample words one cycle behind a pin register, added
findings 17 to 19. A further reading of that RTL change, with only the
requirements and this datasheet in hand, added findings 20 to 26: it worked
the cases through the RTL, ran the bench and scratch tests of the bank and
the BIST, and read the timing of run r14 for every other SRAM path that
crosses the die. The RTL change that answers findings 22 and 23, read in
the same way against its own schedule and a placed database, added findings
27 and 28. Findings 29 and 30 come from the mutants that survived the bench
on that RTL, where the change reached no port that the bench checked.
Finding 31 comes from the setup report of global-route run g18, and
finding 32 from a reading of release 1.0's grid and its current maps.
Each finding below gives its failing case, its severity, the fix taken into
the datasheet, and the bench run, assertion or flow run that covers it. The
status column says whether that test or run exists and passes at release
1.0, whose sign-off is so23b on layout r23. Release 1.1 changes metal only,
and its sign-off so24 passes every check that so23b passed, so the states
given for so23b hold for it too. Release 1.2 is a new layout, run r25,
signed off in so25; findings 26, 28 and 32 are stated for it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - ``rst_core_n`` alone resets the FIFO read pointer while the write
       pointer stays at 9, so the reader sees 9 words in an 8-word FIFO;
       ``rst_fe_n`` alone in mid-burst feeds 7 stale words to the core
     - serious
     - each reset is carried to the other side of the FIFO and of the APB
       handshake through a synchronizer; ``fe_ready`` stays low until both
       sides are out of reset; a capturing buffer returns to empty
     - bench runs ``reset_core`` and ``reset_fe``
     - passes
   * - 2
     - a dropped burst shifts the framing of later blocks; a silent decoder
       holds every buffer until reset
     - serious
     - ``fe_burst_index`` tags each burst; overruns are counted and end the
       block; ``DEC_TIMEOUT`` ends a wait; a missing burst gives zero LLRs
     - bench run ``overrun``
     - passes
   * - 3
     - BIST started during traffic raises ``A_BIST_EN`` with ``A_MEN`` high
       and leaves buffers marked valid over test patterns
     - serious
     - BIST starts through a quiesce; both memory enables are low for a cycle
       on each side of every ``A_BIST_EN`` change; every buffer is empty after
       BIST
     - bench run ``bist``; assertion in every SRAM wrapper
     - passes
   * - 4
     - a near-singular covariance gives a negative d through an inexact
       reciprocal; a noise-free residual gives r11 = 0
     - serious
     - d = det(R) / r11 from the exact determinant; floors on r11 and d;
       whitened values saturate to 12 bits
     - bench run ``edges``, model cases with identical branches and with no
       noise
     - passes
   * - 5
     - one 8PSK burst read as GMSK writes 116 LLRs into a 348-word layout
     - moderate
     - one modulation decision per radio block from the summed training
       correlations, latched per timeslot
     - bench run ``edges`` (one burst with attenuated training)
     - passes
   * - 6
     - a GMSK step issues before its predecessor metrics are written;
       unpaired 8PSK steps read a metric one cycle early
     - serious
     - no recursion issues a step within five cycles of its previous one;
       half-bursts are paired; unpaired steps use a safe order or stall
     - bench runs ``workload`` and ``gmsk``; read-before-write assertion in
       the trellis
     - passes
   * - 7
     - whitening and the trellis select two sample macros through one one-hot
       select; the estimator writes ``param_ram`` while the trellis reads it
     - serious
     - two read paths in the sample bank; a fixed-priority ``param_ram`` port
       in which the trellis wins
     - bench run ``two_slots``; port-conflict assertion in the sample bank
     - passes
   * - 8
     - fewer than 15 lanes miss the pass limit (12,124 cycles at 12 lanes)
     - serious
     - ``LANES`` is set within 16 to 20
     - ``FIGURE pass_cycles`` of run ``workload``, held by the locked goal
     - passes, 9,067 cycles
   * - 9
     - GMSK tail bits fix only three of four state bits, so forcing one end
       state forces a data bit
     - moderate
     - the recursion from the tail starts with equal metrics on the two
       matching states
     - bench run ``gmsk`` against the model
     - passes
   * - 10
     - 8PSK data carries rotations that pi/4 rotations of the taps cannot
       express
     - moderate
     - whitening derotates every sample by 3 pi/8 or pi/2 a symbol with
       signed powers-of-two constants
     - bench run ``workload`` against the model
     - passes
   * - 11
     - the trellis estimate is low, which puts the block near 37,000 cells
     - moderate
     - one lane is synthesized first and the die is sized from the first
       synthesis
     - first synthesis, cells per unit in the run records
     - run; 76,438 cells, above the plan
   * - 12
     - the 784 um ``param_ram`` does not fit in the west half of the centre
     - moderate
     - ``param_ram`` in the middle gap of the sample column, reaching
       188 um into the centre; ``forward_ram[1]`` on the south edge from
       about x = 660 to 1,445 um, facing the trellis
     - floorplan run, with the south pin spacing checked, and global route
     - placed and globally routed without overflow (run g10); check
       passes
   * - 13
     - the last burst of a block is lost, so the block waits for ever and
       the next block's bursts are dropped or mixed into it
     - serious
     - a block also starts ``BLOCK_WAIT`` cycles after its last captured
       burst, with the absent bursts as erasures, and the default wait ends
       before the next block's first burst
     - bench run ``reset_fe``
     - passes
   * - 14
     - a decoder return that arrives after its time-out is stored as the
       a priori input of the other timeslot's block
     - serious
     - ``dec_ext_tag`` and ``dec_apr_tag`` carry timeslot, pass and block
       count, and a return whose tag is not awaited is discarded
     - bench run ``overrun``
     - passes
   * - 15
     - a reset asserted asynchronously into one domain clears crossing flops
       of a running domain inside their setup window
     - serious
     - the surviving domain clears its side of each crossing synchronously
       from a synchronized copy of the other reset; held data registers have
       no reset
     - bench runs ``reset_core``, ``reset_fe`` and ``reset_apb``; crossing
       check of the sign-off
     - bench passes; crossing check passes on the clock-tree netlist
       (13 of 13 items)
   * - 16
     - BIST started in mid-transfer leaves the decoder holding part of a
       transfer, which the next block's words extend
     - serious
     - a started transfer or return is completed through its last word, and
       a return that stops is ended by an abort transfer
     - bench runs ``bist`` and ``bist_return``
     - passes
   * - 17
     - a sample channel held to low placement density admits about
       2,000 um2 of cells, while the 96 pin registers of its two macros
       need about 6,100 um2; at least 65 of them land east of the column,
       and ``A_DOUT`` bit 0 then drives about 590 um (about 100 fF against
       the macro's 64 fF)
     - serious
     - the floorplan places the 48 pin registers (``dout_q``) of each macro,
       fixed, in two rows along its pin edge before global placement; the
       floorplan check fails on an ``A_DOUT`` net longer than 50 um
     - floorplan check on the placed design (rule ``macro_read``, broken
       once by the bad floorplan case); sample-bank setup paths in the
       closing sign-off
     - passes in so23b. The rule holds all 576 ``A_DOUT`` nets of layout
       r23 to one register load within 50 um, and setup is met (worst
       +0.074 ns at the slow corner). Before the fix the check found 337 of
       384 nets too long on run r14's layout.
   * - 18
     - the BIST byte compare still loads every ``A_DOUT`` bit, its slices do
       not fit the channel, and an access-cycle compare path remains in
       func and bist
     - serious
     - the compare reads the pin register, with check and expected data
       delayed one cycle as in the 512x32 wrapper; the fault bit arrives
       within the controller's drain
     - bench runs ``bist`` and ``bist_return`` with a stuck bit in each
       256x48 model (``+bist_fault``), on RTL and the final netlist
     - passes on RTL. In so23b both runs pass on the synthesized and final
       netlists of r23 (gate-level bench 24 of 24), and
       ``make bist-final`` finds the stuck bit of ``sample_ram[5]`` on r23's
       final netlist at the slow and fast corners.
   * - 19
     - the unit sections count sample read data as valid two cycles after
       the read, where the pin register makes it three; a trellis retimed to
       two cycles loads a step's sample a cycle early, and whitening writes
       zero taps
     - moderate
     - three cycles in the datasheet and every unit section; trellis sample
       pipeline, whitening tags, tap read-back and estimator valid retimed;
       an assertion that no recursion issues while its own sample read is in
       flight
     - bench runs ``workload``, ``gmsk`` and ``two_slots`` against the
       model, with the trellis assertion
     - passes, 9,067 cycles a pass
   * - 20
     - the sample column's write data, address and enables still carry the
       port select and up to 2 mm of wire in the access cycle: on run r14
       ``A_DIN`` missed setup by up to 2.24 ns (21 bits) and ``A_ADDR`` by up
       to 0.70 ns, behind size-1 buffers driving 0.8 to 1.2 pF
     - serious
     - buffer the write and address buses along the column for their load;
       register each port's one-hot select; a register per macro at its pin
       edge for the inputs if the buffered wire does not fit
     - sign-off setup of the ``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN`` and
       ``A_REN`` pins of the sample macros on the next layout
     - passes in so23b. Setup is met at every endpoint in every mode and
       corner of layout r23, these pins included, with a worst slack of
       +0.074 ns at the slow corner (func and bist).
   * - 21
     - the core reset reaches the sample column through size-1 and size-2
       buffers at 3.4 to 3.6 ns of slew (recovery -2.84 ns in func, -4.85 ns
       in shift on r14), and the pin-register change adds 16 reset flops
       there
     - moderate
     - reset tree buffers sized for their loads after placement; the ECO no
       longer splits reset nets over the fanout limit only by their antenna
       diodes
     - sign-off recovery in func, bist and shift; bench run ``reset_core``
     - passes in so23b. Recovery is met in func, bist and shift at every
       corner of layout r23 (slack check 60 of 60 items), and ``reset_core``
       passes on RTL and on both netlists. The recovery slack itself was not
       recorded.
   * - 22
     - the ``param_ram`` BIST compare reads the raw ``A_DOUT`` in the access
       cycle (-2.95 ns on r14, a size-1 gate driving 0.4 pF), while the
       functional read register stands 580 um from the macro
     - moderate
     - the 64x64 wrapper holds ``A_DOUT`` in a pin register, which is also
       the bank's read register, so a parameter read still takes two
       cycles; the compare reads it with check and expected data delayed a
       cycle, as in the 256x48 and 512x32 wrappers; the 64 registers are
       placed, fixed, at the pin edge
     - bench run ``bist_return`` with a stuck bit in the 64x64 model
       (``+bist_fault``); floorplan check rule ``macro_read``; sign-off
       setup of the ``param_ram`` compare
     - passes in so23b. The bench passes on RTL (17 of 17) and on the
       synthesized and final netlists of r23 (24 of 24), the rule holds all
       576 ``A_DOUT`` nets of the final layout within 50 um, and setup is
       met at every endpoint, the compare included (worst +0.074 ns at the
       slow corner). The bench also passes on RTL built with assertions.
   * - 23
     - the backward recursion's read of ``forward_ram[1]`` selects between
       the two macros in the access cycle and registers the word beside
       ``forward_ram[0]`` in the north, 1.3 to 1.4 mm away (-0.90 ns on 192
       endpoints on r14)
     - moderate
     - a pin register (``dout_q``) on both forward macros, the select into
       ``alpha_buffer`` a cycle later, and the second word of each 8PSK
       pair read one slot earlier, so every word reaches the row buffer by
       its first use and the pass length is unchanged
     - bench runs ``workload``, ``gmsk`` and ``two_slots`` with the
       row-buffer assertion; floorplan check rule ``macro_read``; sign-off
       setup of ``alpha_buffer``
     - passes in so23b. The bench passes on RTL at 9,067 cycles a pass and
       on both netlists of r23 (24 of 24), the rule holds all 576
       ``A_DOUT`` nets of the final layout within 50 um, and setup is met at
       every endpoint, ``alpha_buffer`` included (worst +0.074 ns at the
       slow corner). The bench also passes on RTL built with assertions.
   * - 24
     - the committed unit benches of capture, front and trellis model the
       two-cycle sample read and fail at the pin-register RTL, while their
       scripts exit with success
     - moderate
     - retime the benches' bank models to three cycles, and run them all
       through one runner that fails unless every run ends on
       ``BENCH PASS``
     - ``make unit``; ``make unit-bad``, in which the runner must fail on a
       sample model a cycle early and a cycle late, an unknown test and
       missing vectors
     - passes, 12 of 12 runs; the runner fails on all 4 bad runs
   * - 25
     - the trellis loads a step's sample in the last cycle before that
       recursion's earliest next issue, with no cycle to spare; one more
       cycle of bank latency would need a gap of six cycles
     - minor
     - none needed at three cycles; a later change of bank latency must
       double-buffer the sample as the a priori LLRs are
     - RTL assertion that no recursion issues while its own sample read is
       in flight (fires when the step gap is cut to four)
     - passes in the bench built with assertions
   * - 26
     - datasheet figures that count flip-flops (sample bank, free-clock
       sinks, scan chain lengths) predate the 416 pin-register and select
       flops
     - minor
     - measure again on the next layout and correct the datasheet
     - floorplan check (scan chains) and ``make synth`` cell counts
     - closed in release 1.2. The datasheet's sections 4.6, 10.6.2 and
       11.2.3 give the counts of run r25: 597 flip-flops in capture and
       613 in the sample bank at synthesis (s25), the sinks and buffer
       levels of each clock tree from ``check_clock`` on the final
       database, and 8,130 scan flip-flops in eight chains of 1,016 and
       1,017 (floorplan check).
   * - 27
     - the row buffer takes word 3j + 1 of an 8PSK pair, and words 1 and 2
       of a GMSK step, at the end of the cycle before their first use; one
       more cycle of forward read latency would feed the LLR trees a word
       of the previous pair
     - minor
     - none needed at three cycles; a later change of that latency must
       read the pair earlier or delay the LLR trees
     - RTL assertion that every slot with an LLR finds the words of its pair
       in the row buffer (fires when the second read of a pair is moved back
       to slot c = 2)
     - passes in the bench built with assertions
   * - 28
     - each ``A_DOUT`` bit of the four LLR macros drives two registers, the
       512x32 wrapper's BIST register and the bank's read register; in the
       global placement of run r14 all 128 nets span more than 50 um, up to
       1,046 um (``ext_ram[0]`` bit 26), and 1,042 um on the pin-register
       RTL, where 100 still exceed 50 um after placement repair, on top of
       a 6.4 ns access
     - moderate
     - make the wrapper's register the bank's read register, as in the
       other wrappers, and then hold these nets to the ``macro_read`` rule
     - floorplan check rule ``macro_read`` with the 512x32 macros included;
       sign-off setup from the LLR macros
     - closed in release 1.2 (RTL commit c629ea3, *Bhaktapur-EQ change
       history*, section 2.6). Each ``A_DOUT`` bit of the LLR macros has
       one load, and the floorplan check's ``macro_read`` rule passes on
       all 704 ``A_DOUT`` nets of the 15 macros in run r25. Their paths
       were the block's worst in release 1.1 (+0.056 ns at the slow
       corner, run ge24c, into ``ext_ram[1]``'s ``dout_q[23]``); in run
       r25 the worst ``A_DOUT`` path of the four macros has +0.950 ns
       at the slow corner on the final extraction, into ``ext_ram[0]``'s
       ``dout_q[7]``.
   * - 29
     - ``param_req`` held high after its grant keeps ``A_MEN`` of
       ``param_ram`` high when ``A_BIST_EN`` rises, against the macro's
       datasheet; the wrapper's assertion sees it, but the mutant and
       gate-level runs leave assertions out, and no port shows it (mutant
       94 survived)
     - minor
     - the macro models check the enable rule themselves and fail the run
     - bench runs ``bist`` and ``bist_return``
     - passes; both runs fail with the mutant
   * - 30
     - a whitening period that starts two slots late shortens every present
       burst by 2 cycles and changes only whitened symbol 0, which no pass
       reads, so nothing checked the cycles of estimation and whitening
       (mutant 91 survived)
     - minor
     - the model gives a block's front cycles, which the front unit bench
       requires exactly and the bench requires at the ports within one
       cycle of its hand-over
     - front unit bench; bench run ``workload`` (``FIGURE front_cycles``)
     - passes; both fail with the mutant
   * - 31
     - ``det[52]`` to ``det[57]`` miss setup by up to 0.815 ns in run g18 at
       the slow corner, through the 28-bit low half of the determinant sum,
       which ABC maps as one ripple chain, and the select of its upper half
       (7.7 ns of logic); ``r22[27]`` misses by 0.15 ns on placement
       parasitics through a 28-bit chain of the same kind
     - moderate
     - the determinant sum in six carry-select segments of 8 to 12 bits, and
       the r11, r22, x and y sums in two halves, with the segment sums
       declared keep so that ABC maps each on its own; function and cycles
       unchanged
     - bench, coverage and mutants; slow-corner timing of the synthesized
       netlist (worst ``det`` path 5.93 ns before, 4.49 ns after, ideal
       clocks, no wires); sign-off setup on the next layout
     - passes in so23b. The bench passes at 9,067 cycles a pass, coverage
       is 99.7% of lines and 99.0% of branches, mutants are caught 29 of 30
       and 20 of 20, and setup is met at every endpoint of layout r23,
       ``det`` included (worst +0.074 ns at the slow corner).
   * - 32
     - three ``VSS`` rails reach 0.04 to 0.12 um into a sample macro's
       2 um grid halo, where pdngen makes no stack, so the cells beside the
       pin edges of ``sample_ram[0]`` to ``[2]`` hang on up to 615 um of rail
       from one stack (worst rail 35.1% of the LEF limit, ``VSS`` drop
       7.98 mV at a pin register); 26 runs of rail reach past one pitch
       from a stack
     - moderate
     - release 1.1 adds 79 full stacks and 24 bridges into the SRAM grid's
       Metal5 straps by metal only and routes the blocked nets again;
       one stack along ``forward_ram[1]`` is left for a base-layer release.
       Release 1.2 draws the grid with an SRAM halo of 2.0 um at the
       sides and 1.5 um at top and bottom and every stack in the grid
       stage (*Bhaktapur-EQ block datasheet*, section 13.1.1)
     - ``make em`` with the rail-feed rule; the sign-off's frozen, routing,
       antenna, DRC, slack and IR checks on release 1.1
     - passes in so24: worst rail 16.1% of the LEF limit, ``VSS`` drop
       1.99 mV, every stretch of rail within the 37.8 um pitch but one
       explained gap of 75.6 um. Closed in release 1.2: the grid stage
       keeps the rails out of the SRAM grid's halo and makes every stack
       itself, and ``make feed`` on run r25's grid finds every one of the
       489 runs of rail fed within the pitch, none explained, and
       ``make em`` on the final layout in so25 finds the same; worst
       rail 14.2% of the LEF limit, ``VSS`` drop 1.81 mV
