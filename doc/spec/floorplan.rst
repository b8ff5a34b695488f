.. ===========================================================================
.. floorplan.rst : outline, macro placement, pins and channels
.. ===========================================================================

12 Floorplan
============

The block is a 3:2 rectangle, 2,426.4 um wide and 1,617.6 um tall. Its 15 macros
stand in three groups along the data flow: the sample bank in the west
column, the forward metrics at the north centre and the LLR bank in the east
column, with ``param_ram`` on the south edge. The trellis fills the centre.
The flow places every macro by a query on its master and its generate index,
so the placement follows the instance names of the RTL.

12.1 Outline
------------

The outline is sized for 56% utilization of the core by standard cells and
macros at synthesis, with ABC's buffers removed. The derivation is given
below.

=================================  ==================  ===============
Quantity                           Derivation          Value
=================================  ==================  ===============
standard cells at synthesis        floorplan stage     1.036 mm2
macros                             15 SRAMs            1.123 mm2
core area                          (1.036 + 1.123) /   3.855 mm2
                                   0.56
core margin, left and right        21 sites            10.08 um
core margin, bottom and top        3 rows              11.34 um
die                                3:2, core as above  2,426.4 x 1,617.6 um
core                               die less margins    2,406.24 x
                                                       1,594.92 um
utilization at synthesis           2.159 / 3.829       56.4%
=================================  ==================  ===============

Scan flops, repair buffers and the clock tree add to the cells after
synthesis. The flow's placement check allows a utilization of 56% to 72%.
The outline was derived from the synthesis of commit d61eed9 (run s6 in the
run records), the current RTL. Its cells fill 56.4% of the core at
synthesis and 62.1% after placement (run p7). RTL freeze has not been
declared, so the die of 2,426.4 x 1,617.6 um and the core of
2,406.24 x 1,594.92 um are derived again from the freeze netlist.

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
``sample_ram[4]``       MX      10.50       899.22      606.98      1,018.00
``sample_ram[5]``       R0      10.50       1,127.70    606.98      1,246.48
``sample_ram[6]``       MX      10.50       1,254.12    606.98      1,372.90
``sample_ram[7]``       R0      10.50       1,483.02    606.98      1,601.80
``forward_ram[0]``      R0      910.98      1,483.02    1,695.46    1,601.80
``forward_ram[1]``      R0      910.98      1,284.36    1,695.46    1,403.14
``param_ram``           MX      660.42      11.34       1,444.90    75.70
``ext_ram[0]``          MX      1,999.14    11.34       2,415.78    202.68
``apriori_ram[0]``      R0      1,999.14    282.66      2,415.78    474.00
``ext_ram[1]``          MX      1,999.14    1,139.04    2,415.78    1,330.38
``apriori_ram[1]``      R0      1,999.14    1,410.36    2,415.78    1,601.70
======================  ======  ==========  ==========  ==========  ==========

The sample bank holds four mirrored pairs, timeslot 0 (``sample_ram[0]`` to
``[3]``) in the south half and timeslot 1 in the north half. In each pair
the lower macro is MX and the upper R0, so both face the channel between
them. The backs of two pairs stand 7.56 um apart. The gap of 185 um at
mid-height holds the ``fe_`` pins and their port buffers only, and the
capture FIFO is placed east of the column.

The forward metrics are centred between the two columns at the north edge,
both R0. The channel between them carries the pins of ``forward_ram[0]``,
and ``forward_ram[1]`` faces the trellis below. The LLR bank holds the
``ext_ram`` and ``apriori_ram`` of each timeslot as a mirrored pair,
timeslot 0 south and timeslot 1 north, and the gap of 665 um between the
pairs holds the ``dec_`` pins, with ``eq_extrinsic`` placed west of the
column. ``param_ram`` stands on
the south edge east of the sample bank, with its pins up towards the
estimator and whitening.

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
LLR pair (2)             80         2 x 91       380         48%
forward metrics          80         153          380         40%
=======================  =========  ===========  ==========  ===========

Each channel carries a placement blockage of 10% density over its full
width, which keeps room for tie cells and a few registers at the pins and
leaves the rest of the tracks to the pins' nets. The gaps in the middle of
the sample and LLR columns lie behind the backs of two macros, so logic
placed there reaches its own SRAM pins only across a macro. Both gaps are
fully blocked except for a strip of 25 um at the ports, which holds the
port buffers. The first global routes of the block showed why (run records,
route congestion). The blockages bind the global
placer and are made soft before legalization, because the detailed placer
treats a partial blockage as a full one and could then not place the tie
cells at the macro pins. The 7.56 um gaps between the backs of the sample
pairs are fully blocked. Rows are cut 2 um around each macro.

12.4 Pins
---------

Each interface has its own edge. The pin groups are listed below. Signal
pins are on Metal3 on the west and east edges and on Metal2 on the south
edge. The supply taps on TopMetal2 are described in section 13.2.

==================================  ======  ======  ====================================
Ports                               Count   Edge    Span (um)
==================================  ======  ======  ====================================
``fe_*``, ``clk_fe``, ``rst_fe_n``  56      west    gap of the sample bank, y 713.92 to
                                                    899.22
``dec_*``                           86      east    gap of the LLR bank, y 474.00 to
                                                    1,139.04
``apb_*``, ``test_*``,              107     south   between ``param_ram`` and the LLR
``clk_core``, ``rst_core_n``,                       bank, x 1,454.90 to 1,989.14
``clk_apb``, ``rst_apb_n``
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
- a signal port off its edge, a supply pin off TopMetal2, or a tap count
  other than five per rail,
- signal routing outside Metal2 to Metal5,
- the scan rules of section 11.2.3.

A database built to break every rule is kept with its generator in the
test cases, and ``make check-floorplan-bad`` shows that each rule fails on
it.
