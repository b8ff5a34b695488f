.. ===========================================================================
.. floorplan.rst : outline, macro placement, pins and channels
.. ===========================================================================

12 Floorplan
============

The block is a 3:2 rectangle, 2,434.56 um wide and 1,623.04 um tall. Its 15 macros
stand along the data flow: the sample bank in the west column with
``param_ram`` in its middle gap, the LLR bank in the east column, and one
forward-metric RAM at the centre of each of the north and south edges.
The trellis fills the centre between the two forward-metric RAMs, which
both face it. The flow places every macro by a query on its master and its
generate index, so the placement follows the instance names of the RTL.

12.1 Outline
------------

The outline is sized for 56% utilization of the core by standard cells and
macros at synthesis, with ABC's buffers removed. The derivation is given
below.

=================================  ==================  ===============
Quantity                           Derivation          Value
=================================  ==================  ===============
standard cells at synthesis        floorplan stage     1.040 mm2
macros                             15 SRAMs            1.123 mm2
core area                          (1.040 + 1.123) /   3.863 mm2
                                   0.56
core margin, left and right        21 sites            10.08 um
core margin, bottom and top        3 rows              11.34 um
die                                3:2, core as above  2,434.56 x
                                                       1,623.04 um
core                               die less margins    2,414.40 x
                                                       1,600.36 um
core in rows                       423 rows of 5,030   3.860 mm2
                                   sites
utilization at synthesis           2.163 / 3.860       56.0%
=================================  ==================  ===============

Scan flops, repair buffers and the clock tree add to the cells after
synthesis. The flow's placement check allows a utilization of 56% to 72%.
The outline is derived from the synthesis of the freeze netlist (RTL
commit ab0a302, run s11 in the run records).

12.2 Macro placement
--------------------

Macros keep orientation R0, with their pins on the bottom edge, or MX, with
their pins on the top edge. No macro is turned by 90 degrees. The macros
are listed below with their boxes in um, as placed by the current floorplan.
The flow may move a macro by up to 0.36 um so that its pins meet the
routing tracks.

======================  ======  ==========  ==========  ==========  ==========
Instance                Orient  x0          y0          x1          y1
======================  ======  ==========  ==========  ==========  ==========
``sample_ram[0]``       MX      10.50       11.34       606.98      130.12
``sample_ram[1]``       R0      10.50       240.24      606.98      359.02
``sample_ram[2]``       MX      10.50       366.66      606.98      485.44
``sample_ram[3]``       R0      10.50       595.14      606.98      713.92
``sample_ram[4]``       MX      10.50       906.78      606.98      1,025.56
``sample_ram[5]``       R0      10.50       1,135.26    606.98      1,254.04
``sample_ram[6]``       MX      10.50       1,261.68    606.98      1,380.46
``sample_ram[7]``       R0      10.50       1,490.58    606.98      1,609.36
``forward_ram[0]``      R0      914.82      1,490.58    1,699.30    1,609.36
``forward_ram[1]``      MX      660.42      11.34       1,444.90    130.12
``param_ram``           MX      10.50       721.56      794.98      785.92
``ext_ram[0]``          MX      2,007.30    11.34       2,423.94    202.68
``apriori_ram[0]``      R0      2,007.30    282.66      2,423.94    474.00
``ext_ram[1]``          MX      2,007.30    1,146.60    2,423.94    1,337.94
``apriori_ram[1]``      R0      2,007.30    1,417.92    2,423.94    1,609.26
======================  ======  ==========  ==========  ==========  ==========

The sample bank holds four mirrored pairs, timeslot 0 (``sample_ram[0]`` to
``[3]``) in the south half and timeslot 1 in the north half. In each pair
the lower macro is MX and the upper R0, so both face the channel between
them. The backs of two pairs stand 7.56 um apart. The gap of 193 um at
mid-height holds ``param_ram``, mirrored on the back of ``sample_ram[3]``
with its pins up, and the ``fe_`` pins with their port buffers above it.
``param_ram`` is wider than the column and reaches 188 um into the centre
towards the estimator and whitening. The capture FIFO is placed east of
the column.

``forward_ram[0]`` is centred between the two columns at the north edge
(R0) and ``forward_ram[1]`` stands at the south edge (MX), so both face the
trellis and no net of one RAM has to cross the other. The LLR bank holds
the ``ext_ram`` and ``apriori_ram`` of each timeslot as a mirrored pair,
timeslot 0 south and timeslot 1 north, and the gap of 673 um between the
pairs holds the ``dec_`` pins, with ``eq_extrinsic`` placed west of the
column.

12.3 Channels and keep-outs
---------------------------

A channel between two facing pin edges carries the signal nets of both
macros out to the logic on Metal3 and Metal5, whose horizontal tracks are
0.42 um apart. No upright signal track crosses a macro, because the SRAMs
block Metal1 to Metal4 and Metal5 is horizontal. A net between two
channels of one column must therefore leave the column and come back, and
the channels are sized so that about half of their tracks are left for
that. The channels are listed below.

=======================  =========  ===========  ==========  ===========
Channel                  Height     Nets out     Tracks      Use of
                         (um)                                tracks
=======================  =========  ===========  ==========  ===========
sample pair (4)          110        2 x 121      523         46%
LLR pair (2)             80         71 + 91      380         43%
``param_ram``            120.9      146          575         25%
=======================  =========  ===========  ==========  ===========

Each channel carries a placement blockage over its full width, which
keeps room for the tie cells at the pins and leaves the rest of the tracks
to the pins' nets. The blockages are listed below.

==============================================================  ========
Region                                                          Density
==============================================================  ========
sample pair channels, ``param_ram`` channel                     3%
LLR pair channels                                               10%
port strip of the ``fe_`` pins, 25 um wide                      1%
middle gap of the LLR column, less its 25 um port strip         full
slivers between sample macros and under ``param_ram``            full
==============================================================  ========

In the sample column a cell in a channel or in the port strip reaches the
other channels only around the column, since no upright track crosses a
macro. With 10% there, the placer put the read multiplexers of the sample
bank inside the column and the read path missed setup by 0.77 ns after the
clock tree (run c11), against 0.03 ns with 3% (run c12). The blockages
bind the global placer and are made soft before legalization, because the
detailed placer treats a partial blockage as a full one and could then not
place the tie cells at the macro pins. Repair buffers may therefore be
legalized into a channel. Rows are cut 2 um around each macro.

The placement of the forward-metric RAMs, the blocked gaps and the channel
heights follow from the global routes recorded in the run records (route
congestion).

The pin registers of the sample, parameter and forward macros (section
2.3) are placed and fixed before global placement, in the two rows nearest
the pin edge of their macro, each as close to its pin as the row allows.
There are 48 for each sample macro and 64 for each of the other three, 576
in all. The sample registers stand in channels that the placer keeps at 3%,
and every long wire of a read, such as the 1.3 mm from ``forward_ram[1]``
to the row buffer of the trellis, starts at a register.

12.4 Pins
---------

Each interface has its own edge. The pin groups are listed below. Signal
pins are on Metal3 on the west and east edges and on Metal2 on the south
edge. The supply taps on TopMetal2 are described in section 13.2.

==================================  ======  ======  ====================================
Ports                               Count   Edge    Span (um)
==================================  ======  ======  ====================================
``fe_*``, ``clk_fe``, ``rst_fe_n``  56      west    gap of the sample bank above
                                                    ``param_ram``, y 790.92 to 901.78
``dec_*``                           86      east    gap of the LLR bank, y 474.00 to
                                                    1,146.60
``apb_*``, ``test_*``,              107     south   between ``forward_ram[1]`` and
``clk_core``, ``rst_core_n``,                       the LLR bank, x 1,454.90 to
``clk_apb``, ``rst_apb_n``                          1,997.30
==================================  ======  ======  ====================================

12.5 Checks
-----------

The flow's placement check reads the globally placed database and fails on
any of the following:

- a utilization outside 56% to 72% or an outline other than 3:2,
- a macro count other than 15, a macro outside the core, overlapping
  another or not fixed, or an orientation other than R0 or MX,
- a pair of facing pin edges without a blockage of at most 25%, or with more
  than 30% of its channel taken by cells,
- an ``A_DOUT`` bit of any of the 15 macros with other than one load, a
  flip-flop, within 50 um, or a tie cell of a macro pin more than 50 um
  from its load (antenna diodes count as no load in either, section
  12.7),
- a signal port off its edge, a supply pin off TopMetal2, or a tap count
  other than five per rail,
- signal routing outside Metal2 to Metal5,
- the scan rules of section 11.2.3,
- a spare group of section 12.6 that is missing or incomplete, a spare
  cell more than 30 um from its group's site, or a spare cell connected
  to anything but its group's tie cells.

A database built to break every rule is kept with its generator in the
test cases, and ``make check-floorplan-bad`` shows that each rule fails on
it.

12.6 Spare cells
----------------

The block carries 118 groups of spare cells, so that a functional fix
after tape-in can be made by metal only. The groups are an ECO reserve,
not function: they drive nothing, no check of the function counts on
them, and every cell count of this datasheet says whether it includes
them.

Of the 118 groups, 115 stand on a grid of 17 columns and 11 lines over
the core, 142.0 um by 145.4 um apart, each at the free row point nearest
its grid cell's centre; a grid cell with no free row within 75 um, over
a macro, is left out. Three more stand beside the APB registers
(``apb``), the pass sequencer (``sequencer``) and the BIST controller
(``bist``), at the free row point nearest the centre of those units'
cells as globally placed, since a late control fix is most likely
there. The farthest free row point of the core lies 110.3 um from a
group (155.6 um Manhattan). The table of sites is generated by
``flow/spare_grid.tcl`` and committed as ``flow/spare_sites.tcl``.

Each group holds the 20 cells below, 290.3 um2 (34,256 um2 in all).

=======================  =====  ==============================================
Cell                     Count  Use in a fix
=======================  =====  ==============================================
``sg13g2_inv_2``         2      inversion, a polarity fix
``sg13g2_nand2_1``       2      a gated condition
``sg13g2_nor2_1``        2      a gated condition
``sg13g2_a21oi_1``       1      an AND-OR term
``sg13g2_a22oi_1``       1      a two-way select or AND-OR term
``sg13g2_o21ai_1``       1      an OR-AND term
``sg13g2_mux2_1``        1      a register field's load select, a datapath bit
``sg13g2_xor2_1``        1      a datapath bit, a compare
``sg13g2_buf_4``         1      a long new wire
``sg13g2_sdfrbpq_1``     2      a register bit or state bit, scan and reset
``sg13g2_tiehi``         1      ties the flops' reset high
``sg13g2_tielo``         5      tie every other input low, 8 loads at most
=======================  =====  ==============================================

Every input is tied through the group's tie cells, so that none floats,
and every output is left open. The flip-flops' clock, data, scan input
and scan enable are tied low and their reset high; a fix that uses one
connects its clock to a leaf of the right tree and its data, and may
use its reset. The spare flip-flops are on no scan chain. A fix that
needs one scanned stitches it by metal into a chain and changes that
chain's length.

A scripted stage, ``flow/spares.tcl``, inserts the groups after global
placement, on free sites within 30 um of their site, before detailed
placement legalizes the other cells round them. The cells are named
``spare_<group>_<role>`` and are found by that prefix. They are fixed
(``FIRM``) and marked ``dont_touch`` with their tie nets, so repair, the
resizer and the clock tree leave them alone; scan stitching runs before
they exist, and the clock tree never sees their clock pins, which hang
on a tie net.

The sign-off checks take the spare cells as they are. Its structure
check finds no unread input, since every input is tied, and takes open
outputs and tie cells as its rules allow. Its equivalence check compares
the outputs and registers of the function, and the spare flip-flops,
which feed no output, compare with nothing. LVS compares every cell,
spares included, and the size check counts the synthesized netlist,
before the spares exist. The flow's own clock check counts the spare
flip-flops apart from the clock pins it requires on a tree, and the scan
simulation leaves them out of the chain lengths. No check was weakened
for them.

The floorplan check (section 12.5) counts the groups in every run. The
faulty database of its test cases removes one group's cell, moves one
and connects three inputs of a spare to a functional net, and the check
fails on each.

12.7 Antennas at the SRAMs
--------------------------

The SRAMs' abstracts give each input pin its gate area and the metal of
its first stretch inside the macro, but not the rest of the macro's own
wiring, and an output's driver inside the macro joins its pin only
through that wiring. The router's antenna check (``check_antennas``)
and the sign-off's antenna check read the abstracts, and so pass nets
that break the kit's ratio once the macro's metal and gates are counted.
An SRAM's own wire can take up to 41% of the ratio on an input.

Every net across an SRAM edge is therefore protected at the edge, in
every release from 1.5 on:

- every input pin of each of the 15 SRAMs, clock, BIST and tied pins
  included, has an ``sg13g2_antennanp`` on its net within 40 um of the
  pin, in the pin channel, and
- every gate pin that an SRAM drives (the ``A_DOUT`` read registers of
  section 12.5) has one within 40 um of it.

The global route stage (``flow/global_route.tcl`` with
``flow/macro_diodes.tcl``) puts these diodes in after its timing repair,
which is the last step that can move an SRAM pin to a new net, places
each one at its pin, outside the SRAM's 2 um row halo, legalizes them and
routes their nets in the same incremental route. The ECO stages add a
diode wherever a repair or hold buffer has moved such a pin to a net
without one. The router's own antenna repair still runs on every net
after them. The diode joins its net beside the pin on Metal1 or Metal2,
so it protects the SRAM's gates from the first metal up; the 40 um
radius is the farthest that legalization spread the diodes of a dense
pin group along its edge and over the channel's rows (37.8 um on run
r28's tree database; most lie 8 to 16 um from their pins).

Two checks hold the rule:

- ``make check-macro-diodes`` reads the final database and fails on any
  such pin without its diode within the radius, or on a database without
  SRAM inputs; ``make check-macro-diodes-bad`` runs it on the database
  of the spare-cell stage (globally placed, no diodes yet), and it must
  fail there.
- ``make check-antenna-strict`` reads the GDS, with the SRAMs' own metal
  and gates, through a copy of the kit's antenna deck that is written at
  run time into the build folder and counts a diode or driver only from
  the metal level that joins it to the gate (the kit's deck counts one
  that only a higher metal joins). It fails on any marker of any antenna
  rule of the deck (a cumulative metal ratio of 200, a via ratio of 20);
  it takes over half an hour on the block. ``make
  check-antenna-strict-bad`` runs both decks on four gates drawn by
  ``tests/cases/antenna_bad.py``: the strict deck must mark the gate with
  no diode and the one whose diode joins only on Metal5 above its Metal4
  wire, and pass the one with a diode on Metal1 and the one with a short
  wire, while the kit's deck marks only the first.

On release 1.5's final database (run r28) ``make check-macro-diodes``
passes: 3,914 pins (3,210 SRAM inputs and 704 driven gates), each with
its diode, the farthest 39.6 um away. ``make check-antenna-strict`` on
its GDS marks no gate inside an SRAM, at an SRAM pin or driven by one,
and fails on the two gates of one standard-cell input,
``u_trellis/_27057_/A``, at a cumulative Metal4 ratio of 200.04 against
200. ``check_antennas`` counts 199.46 there, and the flow's antenna
repairs act only on pins over its own count; this miss stands in
``signoff/pending``.
