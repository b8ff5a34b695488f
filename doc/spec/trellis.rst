.. ===========================================================================
.. trellis.rst : trellis engine
.. ===========================================================================

7 Trellis engine
================

``eq_trellis`` equalizes one burst in a pass with a sliding-window max-log-MAP
algorithm and writes an extrinsic LLR for every data bit of the burst. It reads
the whitened samples from the sample bank, the whitened taps from
``param_ram`` and the a priori LLRs from ``eq_extrinsic``. The forward state
metrics of a window are held in the two ``forward_ram`` macros. Sixteen lanes
(``LANES``) each compute one branch metric a cycle.

Every quantity in this section is bit-true, and the reference model of the
unit and its RTL agree in every LLR.

7.1 Trellis
-----------

The samples are derotated and whitened, so a sample is modelled as

    y(n) = h(0) x(n) + h(1) x(n-1) + ... + h(L) x(n-L)

on each antenna branch, with x(n) the channel symbol and h(k) the whitened tap
k from parameter word 1 + k. The state holds the last L symbols. Symbol values
v are 0 to 7 for 8PSK (x = exp(j pi v / 4), Gray bits as in section 2.5) and 0
or 1 for GMSK (x = 1 - 2v).

The trellis of each modulation is given below.

==========  =====  ======  ========  =================  ==================
Modulation  L      Taps    States    Branches a state   Branch metrics
==========  =====  ======  ========  =================  ==================
8PSK        2      3       64        8                  512 a step
GMSK        4      5       16        2                  32 a step
==========  =====  ======  ========  =================  ==================

The state number puts the newest symbol in the most significant digit. For
8PSK, s = 8 x(n-1) + x(n-2) before a step. For GMSK, s = 8 v(n-1) + 4 v(n-2) +
2 v(n-3) + v(n-4). A step with new symbol value v leads from state p to state
v Q^(L-1) + floor(p / Q), with Q = 8 (8PSK) or 2 (GMSK).

7.2 Half-bursts
---------------

Each half-burst runs outward from the training sequence to the tail in 61
steps, numbered t = 0 to 60. The second half runs forward in time. The first
half runs backward in time with the taps reversed (h'(k) = h(L - k)), so that
its step t introduces symbol 60 - t. The steps are listed below.

===========  ================  ==================  ==================
Half         Symbol of step t  Sample of step t    Start state from
===========  ================  ==================  ==================
first (0)    60 - t            y(60 - t + L)       symbols 61 to 60 + L
second (1)   87 + t            y(87 + t)           symbols 86 to 87 - L
===========  ================  ==================  ==================

The start state is made of the training symbols next to the half-burst, the
nearest one in the newest digit. A training bit t(i) of the code in parameter
word 0 bits 4:2 gives value 0 for t(i) = 0 and value 4 (8PSK) or 1 (GMSK) for
t(i) = 1. The forward recursion starts with metric 0 on the start state and
-1024 on every other state.

The tail symbols 0 to 2 and 145 to 147 have value 0. The 8PSK end state is
therefore state 0. For GMSK the tail fixes three of the four state bits, and
the backward recursion from the tail starts with metric 0 on states 0 and 1
and -1024 on the others.

7.3 Branch metric
-----------------

The expected value of a branch is the sum of its L + 1 rotated taps. A rotation
by an odd multiple of pi/4 uses the rotated tap

    r(h) = (c(hI - hQ), c(hI + hQ)),  c(a) = floor(181 a / 256)

where 181/256 = 2^-1 + 2^-3 + 2^-4 + 2^-6 + 2^-8 stands for 0.7071. Value v
of 8PSK gives j^(v/2) h for even v and j^((v-1)/2) r(h) for odd v. The sum is
exact.

For each of the four fields i (I and Q of both branches) the difference
d(i) = y(i) - E(i) is taken to its ones' complement magnitude m(i), which is
d(i) for d(i) >= 0 and -d(i) - 1 otherwise, and then to

    u(i) = min(floor(m(i) / 4), 63).

The distance in quarter nats is

    D = min(floor((u(0)^2 + u(1)^2 + u(2)^2 + u(3)^2) / 32), 127).

This is abs(d)^2 / 512, because whitening scales the residual to 32 LSB RMS a
field and an LLR has 4 LSB a nat. The a priori cost of a branch adds, for each
bit b of the branch with a priori LLR La, max(La, 0) if b = 1 and max(-La, 0)
if b = 0. The 8PSK branch carries the three Gray bits of its new symbol. The
GMSK branch carries the value v of its new symbol, which is the data bit of
section 2.5. The branch metric is

    g = -(D + a priori cost),  -508 <= g <= 0.

The distance is clipped at 127 so that a state metric never drifts more than
L x 508 = 1016 from the best state, which keeps the metrics inside 12 bits
with the -1024 start penalty.

7.4 Recursions
--------------

State metrics are 12-bit two's complement, higher is better. A step of the
forward recursion computes A(s) = max over predecessors p of a(p) + g(p, s),
and a step of the backward recursion computes B(p) = max over successors s of
g(p, s) + b(s). Both are exact, and the new metrics are then normalized to
state 0 and saturated:

    a'(s) = sat12(A(s) - A(0)),  b'(p) = sat12(B(p) - B(0)).

The forward recursion of a half-burst runs without a break. The half-burst is
cut into windows of as many steps as fit the 256 words of a ``forward_ram``,
with 12 words a step for 8PSK and 3 for GMSK. The windows are listed below.

==========  ==============  ===================================  ==============
Modulation  Window steps    Windows of a half-burst              Training steps
==========  ==============  ===================================  ==============
8PSK        21              t = 0 to 20, 21 to 41, 42 to 60      6
GMSK        61              t = 0 to 60                          none
==========  ==============  ===================================  ==============

A window that ends at t = 60 starts its backward recursion from the tail
metrics of section 7.2. Any other window starts with all metrics 0 after step
t1 + 6, where t1 is its last step, and runs steps t1 + 6 down to t1 + 1 without
output before its own steps.

7.5 LLRs
--------

In backward step t of a window, every branch gets V = a(p) + g(p, s) + b(s),
where a(p) enters step t and b(s) leaves it. For each bit of the step, the LLR
is the maximum of V over branches with the bit 0 less the maximum over
branches with the bit 1. The extrinsic LLR is that difference less the a
priori LLR of the bit, saturated to -127..127.

The steps carry LLRs j as given below. Other steps have no a priori input and
give no output.

==========  ========  ================  ====================================
Modulation  Half      Steps             LLR index
==========  ========  ================  ====================================
8PSK        first     t = 0 to 57       j = 3 (57 - t) + i, bit i = 0, 1, 2
8PSK        second    t = 0 to 57       j = 3 (58 + t) + i
GMSK        first     t = 0 to 57       j = 57 - t (bit of symbol 60 - t)
GMSK        second    t = 0 to 57       j = 58 + t
==========  ========  ================  ====================================

LLR j is written to word (49 j) mod M of the timeslot's ``ext_ram``, and its a
priori input is read from the same word of ``apriori_ram``. A burst that is
not present gives 0 in all its M words. A pass without a priori input uses 0
for every a priori LLR.

7.6 Lanes and state metric store
--------------------------------

The lanes form two groups of eight. In each cycle both groups work on
predecessor states that share the newest symbol K. Group g takes new symbol
2c + g (8PSK, cycle c of four for each K) or g (GMSK), and lane i of the group
takes the oldest digits i of the predecessor. The two newest symbols are
therefore shared by a group, and the expected value is split into a group
part (taps 0 and 1, from the symbol rotations) and a lane part (the rest).

The lane parts are held in a table of four entries for each half-burst, made
when the taps are loaded. The lane part of lanes 4 to 7 is the negated part
of a lower lane, so these lanes add their entry where lanes 0 to 3 subtract
it. The entry of each lane is given below.

==========  ========================  ========================
Lane i      8PSK                      GMSK
==========  ========================  ========================
0 to 3      entry i                   entry i
4 to 7      entry i - 4, negated      entry 7 - i, negated
==========  ========================  ========================

GMSK has no rotated taps, so taps 3 and 4 are kept in the registers of
rotated taps 0 and 1.

A lane clips each field to 6 bits before it squares it, so every lane has
four 6-bit squarers. Products shared by the lanes would not benefit from the
clipping and would need 14-bit operands. The ones' complement magnitude saves
a negation in every field and changes u by at most one LSB. A lane registers
the clipped fields, the clipped distance and the branch metric, so its
latency is three cycles.

Each recursion holds one array of 64 metrics in flip-flops, and a step writes
its results over entries that it has already read. An 8PSK forward slot reads
predecessors 8K + p and produces states 8v + K. A backward slot reads
successors 8v + K and produces predecessors 8K + p. The results of one K
therefore fit the entries just read only in transposed order, in which entry
8a + b holds state 8b + a. The next step reads the transposed array and
writes its results in state order again, so the order alternates from step
to step and returns to state order when the recursion is initialized. A GMSK
step reads all 16 metrics before its first write and keeps state order.

The forward recursion reads the eight predecessor metrics of a slot a cycle
ahead into a row register, and the backward recursion reads the two successor
metrics of a slot directly. Both reads are one-hot AND-OR selections over the
array. A slot belongs to one recursion, so the two recursions share the 16
subtractors that take the branch costs from the metrics. The forward recursion
takes the maximum over the eight lanes of a group in one cycle (one
destination state for 8PSK, four for GMSK). The backward recursion adds the
group's successor metric to every lane and keeps a running maximum per lane
over the cycles of one K, which completes eight predecessor states together.

The forward metrics entering each step of a window go to ``forward_ram[f mod
2]`` for window f of the pass (f = 0 to 5 for 8PSK, 0 and 1 for GMSK), at
address 12 (t - t0) + w (8PSK) or 3 (t - t0) + w (GMSK). Word w holds bits
64w + 63 to 64w of the 64 or 16 metrics packed from state 0 upwards, 12 bits
each. The words are taken from the row register, rows 2j and 2j + 1 giving
words 3j to 3j + 2, and the upper third of row 2j is held until row 2j + 1
arrives.

The backward recursion of window f reads the same words back from
``forward_ram[f mod 2]`` into a row buffer of three words, for the LLR
trees. Each word is read in the cycle after the issue of a slot. The reads
of 8PSK pair j fall in slots c = 0 and c = 1 of K = 2j (words 3j and
3j + 1) and in slot c = 0 of K = 2j + 1 (word 3j + 2). GMSK reads words 0
and 1 in its two slots and word 2 in the cycle after. Each macro holds
``A_DOUT`` in its pin register, and the select between the two macros
loads the word into the row buffer at the end of the second cycle after
the read. A slot issued in cycle i adds its row to the branch weights in
cycle i + 5. Word 3j + 1 of 8PSK and words 1 and 2 of GMSK are therefore
loaded at the end of the cycle before their first use, with no cycle to
spare. The forward recursion writes only the other macro in a segment, so
reads and writes never meet on one macro. An assertion checks, at every
slot that takes an LLR, that the row buffer holds the words of its pair,
each loaded two cycles after its read.

The three extrinsic LLRs of an 8PSK step are computed one a cycle, each in
the cycle before its write.

7.7 Schedule
------------

A step is issued as 32 cycles (8PSK) or 2 cycles (GMSK), and each issue cycle
covers one K for both groups. An issue in cycle i reads the forward array in
cycle i + 3 or the backward array in cycle i + 4, and writes its results at
the end of cycle i + 6. The last forward read of the entries of one K
therefore falls in the cycle of the first write to them, and sees the old
values. The next step of the same recursion can read the array from cycle
i + 7, so the loop needs a gap of four cycles between the last issue of one
step and the first of the next. The scheduler keeps a gap of five. Assertions
in each recursion check that every slot reads the metrics written by the step
before it, that no slot reads an entry already overwritten by its own step,
and that every state is written by the end of the step.

The pass is a sequence of segments. Segment 0 runs the forward recursion of
window 0, segment k runs forward window k beside backward window k - 1, and
the last segment runs the last backward window alone. The last window of the
first half-burst is therefore paired with the first window of the second.
Within a segment the lanes take one step of each recursion in turn, and a
recursion that is done, or not yet allowed to issue, leaves its turn to the
other. Between segments the pipeline is drained and the metrics of the next
windows are loaded.

Each recursion fetches the sample of its next step after the last cycle of
its current step, and the a priori LLRs of its next step during the current
one, so the ports are never read twice in a cycle. A last issue in cycle i
presents the sample read in cycle i + 1, and the word is loaded into the
recursion's sample register at the end of cycle i + 4, just before the
earliest next issue in cycle i + 5. An assertion checks that no recursion
issues while a sample read of its own is in flight or being loaded.

The cycle counts below were measured on the unit testbench, from the cycle
of ``start`` to the cycle of ``done``.

==========  =========================  ==============
Modulation  Cycles a burst pass        Missing burst
==========  =========================  ==============
8PSK        9,063                      349
GMSK        1,203                      117
==========  =========================  ==============

An 8PSK pass issues 268 steps (122 forward, 122 backward and 24 training) of
32 cycles, or 8,576 cycles. The other 487 cycles load the parameters, set up
and drain the seven segments, and keep the gap after each of the 70 steps
that run unpaired. The pass is within the 10,125 cycles allowed. A missing burst
takes M + 1 cycles.

7.8 Ports
---------

The ports of ``eq_trellis`` are listed below. All are in ``clk`` and
``rst_n`` is the synchronized core reset.

=======================  =====  ====================================================
Port                     Dir    Description
=======================  =====  ====================================================
``clk``                  in     gated core clock
``rst_n``                in     core reset, asynchronous assert
``start``                in     one-cycle pulse: start a pass, ignored while busy
``start_slot``           in     timeslot t of the burst, read with ``start``
``start_burst[1:0]``     in     burst b, read with ``start``
``start_modulation``     in     0 GMSK, 1 8PSK, read with ``start``
``start_apriori``        in     the pass has a priori input, read with ``start``
``start_present``        in     the burst is present, read with ``start``
``busy``                 out    high from the cycle after ``start`` to ``done``
``done``                 out    one-cycle pulse in the last busy cycle, after the
                                last LLR write
``tr_en``                out    sample read of buffer 4t + b
``tr_buffer[2:0]``       out    sample buffer
``tr_addr[7:0]``         out    symbol
``tr_rdata[47:0]``       in     sample word, three cycles after ``tr_en``
``param_en``             out    parameter read
``param_addr[5:0]``      out    8 (4t + b) + w
``param_rdata[63:0]``    in     parameter word, two cycles after ``param_en``
``ext_we``               out    extrinsic LLR write
``ext_slot``             out    timeslot
``ext_burst[1:0]``       out    burst, selects the byte
``ext_addr[8:0]``        out    deinterleaved word (49 j) mod M
``ext_llr[7:0]``         out    extrinsic LLR
``apr_re``               out    a priori read
``apr_slot``             out    timeslot
``apr_burst[1:0]``       out    burst
``apr_addr[8:0]``        out    deinterleaved word
``apr_llr[7:0]``         in     a priori LLR, two cycles after ``apr_re``
``bist_en``              in     BIST bundle, section 3.2
``bist_men[1:0]``        in     one a ``forward_ram``
``bist_wen``             in     BIST bundle
``bist_ren``             in     BIST bundle
``bist_addr[8:0]``       in     BIST bundle, bits 7:0 are used
``bist_data``            in     BIST bundle
``bist_check``           in     BIST bundle
``bist_fail[1:0]``       out    registered
=======================  =====  ====================================================

A pass reads parameter words 0 to 5, of which word 0 gives only the training
sequence code, and builds the rotated taps and the lane table in 28 cycles
before the first segment. A rotated field takes two steps: the sum
a = I - Q or I + Q is registered in the cycle that selects the field, and
181 a / 256 is written in the next, so the twelve fields of 8PSK are
written in cycles 1 to 12 and the lane table first reads them in cycle 16. Modulation, presence and a priori input come with
``start``, and ``start_modulation`` and ``start_present`` must equal bits 1
and 0 of parameter word 0. Without a priori input no ``apr_re`` is issued. None of the ports
has back-pressure, and the unit holds nothing between passes.
