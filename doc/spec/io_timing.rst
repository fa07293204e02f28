I/O timing
==========

Every external interface has its own clock or none, so each budget below is
worked at the pins of that interface alone. nextpnr-ecp5 (0.11.1) has no
timing arcs for the I/O buffers or the I/O logic (IDDR71B, IDDRX1F,
ODDRX1F and the I/O registers IFS1P3DX and OFS1P3BX), and it models the
primary and edge clock networks with zero delay. The only figure that comes
from the routed design is therefore the fabric delay from the tag pad to its
first flop, which the crossing report prints. Every other figure is either derived from the design or assumed, and
the last column says which. The assumed figures stand for data sheet values
of the ADC, the DACs, the link transmitter and the FPGA that were not
available when this budget was written, and for board figures that were
never measured. You must replace each of them with the real value before
the margins below mean anything for a board.

A margin is what is left of the half period on each side of the sampling
edge after every listed item has been taken away. All skews are taken in
their worst direction for the margin they reduce.

ADC lanes
---------

The sixteen data lanes and the frame lane run at 280 Mb/s (a unit interval
of 3.571 ns). Each lane passes its LVDS input buffer and a DELAYG into an
IDDR71B, which samples on both edges of the 140 MHz edge clock and hands
seven bits per 40 MHz ``adc_sclk`` to the fabric. The bit clock enters on
PCLKT6_1 in bank 6, passes its own LVDS input buffer, ECLKBRIDGECS, ECLKSYNCB
and the edge clock tree of banks 6 and 7, and reaches every IDDR71B. The ADC
sends its bit clock centred in the data eye at the pins.

The clock path is longer than a lane's path by the bridge, the synchronizer
and the edge clock tree, so without a delay on the lanes every sample falls
that much later in its bit. The device database that nextpnr-ecp5 reads
(speed grade 8) gives the LVDS input buffer, 0.437 ns on both paths, so it
cancels. It has no figure for ECLKBRIDGECS, ECLKSYNCB or the edge clock tree,
and nextpnr models the edge clocks with zero delay, so the excess of the
clock path is assumed. The DELAYG of each lane is set to the device's fixed
delay for a clock that is centred at the pins and reaches the gearboxes
through the bridge (``DEL_MODE`` ECLKBRIDGE_CENTERED, which nextpnr writes
as 29 taps). That delay is assumed to match the clock path's excess to
within the residual in the table. The database does not list IDDR71B either,
so the gearbox takes the setup and hold of the same I/O logic in IDDRX2F
mode, which samples on the same edge clock.

=================================================  ==========  ===========
Item                                               Value       Source
=================================================  ==========  ===========
half unit interval at 280 Mb/s                     1.786 ns    design
data-to-clock skew at the ADC outputs              ±0.30 ns    assumed
bit clock duty-cycle error, ±5 % of 3.571 ns       ±0.18 ns    assumed
board skew between a lane and the bit clock        ±0.10 ns    assumed
edge clock jitter through ECLKSYNCB                ±0.10 ns    assumed
edge clock skew between banks 6 and 7              ±0.15 ns    assumed
LVDS input buffer, pad to PADDI, both paths        0.437 ns    database
clock path excess d, pad to IDDR71B ECLK less      0.50 to     assumed
pad to D, without the DELAYG                       1.00 ns
DELAYG ECLKBRIDGE_CENTERED less d, residual r      ±0.25 ns    assumed
gearbox setup at ECLK (IDDRX2F figure)             0.284 ns    database,
                                                               assumed
                                                               for IDDR71B
gearbox hold at ECLK (IDDRX2F figure)              0.098 ns    database,
                                                               assumed
                                                               for IDDR71B
=================================================  ==========  ===========

The five skew, duty-cycle and jitter items sum to 0.83 ns on each side. The
excess d moves the sample later, which takes from the hold side and adds to
the setup side.

=====================================  ===========================  ==========
Margin                                 Sum                          Value
=====================================  ===========================  ==========
setup, with the DELAYG                 1.786 − 0.83 − 0.284 − 0.25  0.42 ns
hold, with the DELAYG                  1.786 − 0.83 − 0.098 − 0.25  0.61 ns
setup, without it, d = 0.50 ns         1.786 − 0.83 − 0.284 + 0.50  1.17 ns
hold, without it, d = 1.00 ns          1.786 − 0.83 − 0.098 − 1.00  −0.14 ns
=====================================  ===========================  ==========

With the DELAYG the lanes use 2.54 ns of the 3.571 ns unit interval and keep
0.42 ns of setup and 0.61 ns of hold margin. Without it the hold margin is
negative for an excess above 0.86 ns. ``scripts/check_lane_delays.py`` checks
that every IDDR71B of the netlist is fed by a DELAYG in this mode straight
from its pin, with no numeric ``DEL_VALUE`` that nextpnr would take over the
mode (``make pack``), and that nextpnr wrote 29 taps into each of the 17
gearboxes' I/O logic (``make pnr``). The frame lane is checked against the
pattern 1111000 on every word, so a lane that samples outside its eye shows
up as a word alignment loss and an ADC fault, not as silent corruption of the
frame. The data lanes have no such check.

Revolution link
---------------

``link_data`` and ``link_frame`` are single data rate at 100 Mb/s and are
sampled on the rising edge of ``link_clk`` by IFS1P3DX registers in the I/O
logic of their pins (``link.data_register`` and ``link.frame_register``).
The clock enters on a PCLK pin and reaches the registers through a DCCA and
the primary network. The data pass only the input buffer, so their delay is
set by the I/O cell and no longer by placement. The budget assumes that the
transmitter launches on the falling edge of the clock it forwards, so the
data are centred on the rising edge at the pins.

=================================================  ==========  ===========
Item                                               Value       Source
=================================================  ==========  ===========
half bit period at 100 Mb/s                        5.00 ns     design
transmitter clock-to-data skew                     ±0.50 ns    assumed
board skew between the three pairs                 ±0.20 ns    assumed
clock insertion, pin to I/O register, d_clk        2.5 to 4.0  assumed
                                                   ns
data pad to I/O register, d_data                   0.6 to 1.2  assumed
                                                   ns
I/O register setup, hold                           0.30 ns,    assumed
                                                   0.30 ns
setup margin, 5 − 0.7 − (1.2 − 2.5) − 0.3          5.30 ns     computed
hold margin, 5 − 0.7 − (4.0 − 0.6) − 0.3           0.60 ns     computed
=================================================  ==========  ===========

Every delay in this budget is assumed, because nextpnr has no timing for the
input buffer or the I/O logic. The data reach their register well before the
clock does, so the sampling point sits late in the bit and hold is the
smaller margin. The device's figures for a primary clock into the I/O
register must confirm the 0.60 ns. The packed design places both registers
in IOLOGIC cells, as the nextpnr pack log lists (``IOLOGIC component
link.data_register connected to PIO Bel X126/Y47/PIOC``). A pad that feeds
its own I/O logic has no routed path, so the crossing list carries no bound
for these pins, as for the ADC lanes and the RGMII receive pins.

With fabric flops in their place, the routed pad-to-flop delay of
``link_frame`` was 4.09 ns in the fourth run and 3.19 ns in the fifth,
against a bound of 4.0 ns.

A word that is sampled wrongly fails its CRC and is counted, so a timing
error degrades the link visibly before it can move the grid.

Tag
---

The tag is asynchronous to every clock of the image. It passes an LVDS
buffer, fabric routing and two flops on ``dsp_clk`` (``timing_unit.tag_sync``),
and then the rising-edge detector.

=================================================  ==========  ===========
Item                                               Value       Source
=================================================  ==========  ===========
minimum tag width                                  25 ns       the
                                                               specification
dsp clock period                                   12.5 ns     design
flop setup plus hold plus resolution window        1.0 ns      assumed
width left after one period and the window         11.5 ns     computed
pad to first flop                                  ≤ 12.5 ns   bound,
                                                               checked
=================================================  ==========  ===========

A tag of 25 ns is therefore seen high on at least one rising edge, and on
two edges unless an edge falls inside the resolution window. Its edge is
detected 2 to 3 clocks after it reaches the first flop, so the tag time has
an uncertainty of one clock, 12.5 ns. That is far inside the tag window of
±2 grid samples (at least 12.5 clocks, 156 ns), and the tag only labels the grid, so
the one-turn delay does not depend on it. The pad-to-flop delay is fixed by
the routing and shifts every tag alike, which ``tag_offset`` absorbs.

Machine reference
-----------------

The 40 MHz reference enters on LRC_GPLL0T_IN and reaches the dsp PLL without
fabric routing. It also reaches the Ethernet PLL and a two-bit divider in the
fabric through the primary network. There is no setup or hold relation at
the pin. The budget is a jitter budget.

=================================================  ==========  ===========
Item                                               Value       Source
=================================================  ==========  ===========
reference period jitter, peak to peak              0.10 ns     assumed
PLL input jitter tolerance at a 40 MHz phase       1.0 ns      assumed
detector, peak to peak
dsp_clk output jitter of the PLL                   ±0.10 ns    assumed
=================================================  ==========  ===========

The output jitter is carried into the DAC budget below. The reference also
clocks the divider that drives the ADC start marker and the guard's
reference watchdog. The marker enters the dsp domain through a flop on the
falling edge of ``dsp_clk``, which is a clock crossing with a bound of its own
in the crossing list (``reference_marker``, 5.0 ns).

RGMII
-----

The Ethernet section gives the RGMII budget in both directions. Receive
places the sampling point of the IDDRX1F cells with the insertion delay of
the primary clock network behind the DCCA, so the PHY must run with its
internal receive clock delay off. Transmit drives TXC from the 90° output of
the Ethernet PLL through an ODDRX1F, so the PHY must take TXC as it comes.
Neither direction has a figure from the routed design.

DAC buses
---------

Each of the four DAC buses carries 14 data bits and a select line from
ODDRX1F cells clocked by ``dsp_clk``, with both data inputs tied together, so
a word leaves on the rising edge and stays for a whole 12.5 ns period. The
forwarded clock comes from an ODDRX1F with D0 low and D1 high, so it rises
at the falling edge of ``dsp_clk``, half a period after the data changed. The
DAC takes the word on that rising edge. Each bus, with its clock, sits in one
bank (A and B in bank 1, C and D in bank 2), so the clock insertion of the
primary network is common to the data and the clock of one DAC and cancels.

=================================================  ==========  ===========
Item                                               Value       Source
=================================================  ==========  ===========
half period at 80 MHz                              6.25 ns     design
dsp_clk duty-cycle error, 50 ± 5 % of 12.5 ns      ±0.63 ns    assumed
dsp_clk jitter from the PLL                        ±0.10 ns    assumed
clock-to-output skew between ODDRX1F cells of      ±0.30 ns    assumed
one bank
LVCMOS18 output skew between pins of one bus       ±0.20 ns    assumed
(fast slew, equal loads)
board skew between clock and data of one DAC       ±0.10 ns    assumed
DAC setup time                                     2.0 ns      assumed
DAC hold time                                      1.5 ns      assumed
setup margin, 6.25 − 1.33 − 2.0                    2.92 ns     computed
hold margin, 6.25 − 1.33 − 1.5                     3.42 ns     computed
=================================================  ==========  ===========

The duty-cycle error counts in full on both sides, because the DAC clock
rises at the falling edge of ``dsp_clk``, so the high time sets the setup
side and the low time the hold side.

When the guard has switched ``dsp_clk`` to the internal oscillator (about
62 MHz, 16 ns), the half period grows and the margins with it. The DACs
then receive mid-scale codes only.

Crossing list and routed-delay check
------------------------------------

Every clock crossing of the image is listed in ``constraints/crossings.tsv``,
and ``scripts/crossing_report.py`` checks the list against a routed design.
The list has one crossing per line, in tab-separated columns.

==============  ============================================================
Column          Content
==============  ============================================================
name            unique name of the crossing
from, to        clock nets as constrained (``dsp_clk``, ``eth_tx_clk``, ...),
                or ``async`` for a pin or a PLL lock output as source
method          one of the methods below
sources         comma-separated patterns for the launching flop, LUT RAM,
                block RAM, pad or PLL
destinations    comma-separated patterns for the capturing flop, RAM or
                clock select
bound_ns        bound on the routed delay in ns, or ``none``
reason          why the bound is enough
==============  ============================================================

A pattern uses ``*`` and ``?`` as its only wildcards and matches any of
these names of a cell:

* every name that the synthesized netlist gives the cell's output net (for
  example ``registers.dsp_crossing.bundle_data[3]``), where a net that
  nextpnr renamed for a pad takes the names of its port;
* the cell name in the routed design (a block RAM such as
  ``capture.channel[0].store.block[0].memory.0.0``, or the DCSC);
* the RTL file and line that Yosys recorded for the cell, written
  ``@file.sv:line`` (for example ``@reset_sync.sv:*``).

A launching point is named by its output net, a capturing point by the
output net of the capturing cell. Note that Yosys does not keep the RTL
name of every flop after flattening. In a routed build of the image about
one flop in five had only a made-up name on its output (the ADC slip copy,
the post-mortem record, the received handoff values and several register
file flops among them). Those crossings are therefore named by the RTL file
on the side whose names are lost, and by the net on the other side.

=========  ==================  ===========================================
Method     Endpoints covered   Bound rule
=========  ==================  ===========================================
gray       data pins           required, at most the faster period of the
                               two clocks, so that a pointer never steps
                               twice within one capture window
bundle     data pins           required, at most the faster period; the
                               value is held stable by a handshake that
                               samples it at least two receiving clocks
                               after it was loaded
sync       data pins           required, normally one period of the faster
                               clock; it bounds the skew between two
                               synchronizers that a receiver compares
                               (acknowledge and executed bit), and leaves
                               the first flop the rest of its period to
                               resolve
input      data pins           required, from the I/O budget of the pin;
                               source is ``async``
reset      asynchronous reset  ``none`` where a reset synchronizer releases
           pins                the reset; a bound where the release acts
                               directly on flops
memory     LUT RAM read paths  a bound for LUT RAM (the faster period),
           and block RAM       ``none`` for block RAM with one port per
           with two clocks     clock, where the memory array is the
                               boundary
select     DCSC select pins    ``none``; the select changes only while the
                               dsp reset is held
=========  ==================  ===========================================

The routed delay of a path runs from the clock pin of the launching cell
(clock-to-output delay included) through routing and logic to the capturing
pin, setup included, with nextpnr's slow-corner figures from the SDF file.
It leaves out clock insertion, because the two clocks are unrelated. For a
LUT RAM, nextpnr has no arc from the write clock to the read output, and the
script uses the cell's read delay in its place. nextpnr's SDF has no delay
for a pad, so a path from a pin starts at the pad's output.

The script fails the run on any of these:

* a missing or unreadable input file, a line of the SDF file or the log that
  it cannot parse, a cell type it does not know, or a routed arc without a
  delay;
* a malformed line in the list, an unknown method or clock, a missing bound
  where the method needs one, or a ``gray`` or ``bundle`` bound above the
  faster period;
* a pattern that matches no net, or that matches no path of its crossing;
* a crossing that covers no path;
* a routed delay above the bound of any crossing that covers it;
* a path between two clock domains, into a reset pin, a DCSC select or a
  block RAM with two clocks, that no crossing covers;
* a disagreement with nextpnr's own figure: for every pair of domains the
  script takes the longest path it found and compares it with the "Max
  delay" line that nextpnr printed after routing, within 0.015 ns. nextpnr
  times an asynchronous reset pin like a data pin and reports paths to the
  output pads as ``<async>``, and it times neither a PLL lock output nor a
  LUT RAM read after its write, so those paths are left out of the
  comparison.

The script reads the run folder of one seed. It needs two outputs that
nextpnr writes only on request: the routed netlist (``--write routed.json``)
and the SDF file (``--sdf routed.sdf``), beside ``nextpnr.log``. It also reads
the synthesized netlist for the names of every net. You run it as::

    python3 scripts/crossing_report.py build/pnr/seed1 \
        --netlist build/synth/otfb_top.json --verbose

It prints each crossing with its number of paths, its worst routed delay and
its bound, then every failure, and ends with a line
``crossing_report: N problems, pass`` or ``fail``. ``make pnr`` runs it on
every seed that meets timing, writes its output to
``build/pnr/seedN/crossings.txt`` and fails on any problem it reports.

The list was run against a routed build of the image in which the eight
channel units were replaced by a register stand-in, with every crossing
unit in place. Every path that the script found was covered by the list,
and its figures agreed with nextpnr's for every pair of domains. One bound
was missed in that build: the register bundle into the dsp domain
(``dsp_bundle``) reached a response flop through the address decode of the
register file in 8.38 ns against 8.0 ns. The full image has not been routed
against the list.

``tb/unit/crossings/run`` tests the script on a small routed design of its
own (a link crossing, a register handshake, a block RAM with two clocks, a
PLL, an oscillator and a DCSC, on four clocks). The good list must pass, and
each of these must fail with its own message: a crossing left out of the
list, a bound of 0.1 ns, a misspelt pattern, a pattern that matches a net
but none of its crossing's paths, a Gray bound above the faster period, a
crossing given the wrong destination clock, a short line, an unknown method,
a ``sync`` crossing without a bound, a missing list, a crossing added to the
design (``UNLISTED_CROSSING``) and not to the list, a missing SDF file, an
unparsed SDF line, a log without nextpnr's final line, a missing netlist,
the netlist of another design, and an SDF file in which one crossing arc was
slowed to 9 ns, which then disagrees with nextpnr's figure.
