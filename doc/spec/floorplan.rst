Floorplan
=========

Each channel has a strip of the device to itself, the full height of the
logic array and as wide as its multipliers need. The LFE5U-85F has its
156 MULT18X18D in three rows and its 208 DP16KD in four rows that run across
the whole width, so a full-height strip holds its share of every row. A
channel's hard blocks sit in its own strip, and its logic gathers around
them, so channels no longer share routing in the middle of the device. The
shared units (timing engine, register file, link receiver, guard and the
post-mortem merge) are left free and settle where their connections pull
them.

Coordinates below are nextpnr's tile columns (X) and rows (Y). Logic spans
X2 to X124 and Y2 to Y93, the multiplier rows are Y10, Y34 and Y58, and the
block RAM rows Y22, Y46, Y70 and Y82. Every multiplier row has 26 column
pairs, each pair holding two MULT18X18D.

.. figure:: ../runs/2026-12-22-full-image-run10-seed1-placement.png

   Placement of the committed seed 1 of the tenth full place and route
   (commit f3b78bb), drawn by ``scripts/placement_png.py`` from nextpnr's
   placed SVG. Darker tiles hold more used cells, and the regions are
   outlined in blue: the eight channel strips from left to right and the
   bridge's region under the RGMII bank at the top.

Region sizes
------------

A channel needs 16 multipliers and 17 block RAMs:

==========================  ===========  ==========  ================================
Unit                        Multipliers  Block RAMs  Rows preferred (multiplier, RAM)
==========================  ===========  ==========  ================================
demodulator                 2            1           Y58, Y70
grid resampler              2            0           Y58
comb and latency            2            1           Y34, Y46
direct path                 1            0           Y34
return resampler            7            2           Y34 then Y10, Y22
remodulator                 2            1           Y10, Y22
post-mortem store           0            12          Y82 then Y70
channel                     16           17
==========================  ===========  ==========  ================================

Three column pairs give 18 multipliers over the three rows, so every strip
gets at least three pairs. The 26 pairs are shared out as 3, 3, 3, 4, 4, 3,
3, 3 from the left, and each boundary falls midway between two pairs. A
strip of three pairs also holds 24 block RAMs, which covers the 17 that the
channel needs.

========  ======================  ==========  ===========  ==========  ==========================
Region    Columns                 LUT4 sites  Multipliers  Block RAMs  Channel use
========  ======================  ==========  ===========  ==========  ==========================
channel0  X2 to X15               9,520       18           24          49% of LUT4 sites
channel1  X16 to X29              9,520       18           24          49%
channel2  X30 to X42              8,840       18           24          52%
channel3  X43 to X60              12,240      24           32          38%
channel4  X61 to X80              13,600      24           32          34%
channel5  X81 to X94              9,520       18           24          49%
channel6  X95 to X107             8,840       18           24          52%
channel7  X108 to X124            11,560      18           24          41%
bridge    X16 to X72, Y2 to Y30   12,312      24           24          4 block RAMs on Y22
response  X48 to X80, Y36 to Y64  --          --           --          5 multipliers, 1 RAM
========  ======================  ==========  ===========  ==========  ==========================

The response unit's region lies between the strips and below the bridge. Its
multipliers and its cosine table are anchored there after every channel's
blocks, so that its core sits in the middle of the eight channels that it
excites and selects from. Without the anchors the unit's cells spread over
the whole device and into the bridge's region, and the first place and route
with the unit (commit 0fd505e) met every clock on one seed of four; with
them, three of four met (commit bb05ad5). The tone's leaves and the channels'
gating flops are not anchored, because they hold no block.

The LUT4 use is that of the netlist of commit ec5d1d4 (4,622 to 4,740 LUT4
per channel with its post-mortem channel). The remaining 13,000 LUT4 of the
shared units and the bridge spread over the rest of the strips, and the
device as a whole is 60% full.

The order of the preferred rows follows the signal. The probe enters at the
demodulator on the lower multiplier row, the comb and the return resampler
use the middle row, and the remodulator sits on the top row next to the DAC
pins on the top edge. The post-mortem blocks take the lowest RAM row, near
the comb input that they record. The bridge's four block RAMs sit on Y22
below the RGMII pins of bank 0, and the ADC capture follows its IDDR71B at
the left edge without a region.

How the flow applies it
-----------------------

``flow/floorplan.py`` runs before placement. It reads the device's
multiplier columns, cuts the strips, assigns every multiplier and block RAM
of a channel, and of the bridge, to a free site on its unit's preferred rows
nearest the centre of its strip, and constrains it to the strip. Logic cells
are not constrained. ``flow/floorplan_check.py`` runs before routing and
fails the run if any constrained cell lies outside its region.

The image is placed with the static placer. Its analytical solver does not
see regions. Only its legaliser does, and it searches outward from the
solver's position at random, so when the logic of every strip was also
constrained, the legaliser had not placed the 43,391 cells after 25 minutes.
With only the hard blocks fixed, the solver pulls each channel's logic
toward its own anchors, and legalisation takes seconds. The heap placer
honours regions in its solver but did not legalise this design in 15
minutes (see the second place-and-route record).

nextpnr runs on one thread (``--threads 1``). One seed once placed
differently from one run to the next, from the static placer's first step
on. At that step the placer transforms the density of its four cell groups
on parallel threads that share one table whose set-up is not guarded, and a
single thread removes that hazard. It cost no placement time here.

``make repeat`` checks both that a seed repeats and that the build
identifier does not move the design. It synthesizes the tree a second time
with every bit of BUILD_ID and BUILD_FLAGS inverted, in a copy under
``build/repeat/inverted``, and places and routes the seed (``REPEAT_SEED``,
default the committed seed) once from each netlist, side by side, each in its own copy of the
flow and constraints. ``scripts/compare_routes.py`` then compares, line by
line, the two netlists, the two ``routed.json`` and the two textual
configurations. A line may differ only where it holds the INIT value of one
of the 32 identification LUTs (the cells named
``identification_rom.rom[N].bit_lut``, and in the configuration the
``SLICEx.Ky.INIT`` word of the slice that each was placed in, from its bel
in ``routed.json``). Any other difference, a different line count, a missing
file or no masked difference at all fails the check. The synthesis script
removes every library module that no cell uses before it writes the
netlist (``hierarchy -purge_lib``). Yosys derives one LUT4 module for each
INIT value that the identification ROM holds, so without this the list of
modules followed the identifier: at commit a58f25f the inverted identifier
had one more distinct INIT value, nextpnr, which numbers the nets of
``routed.json`` by its one table of names, numbered every net one higher,
and the check failed although the configurations differed only in the
INIT words. The pair of netlists of that commit, which kept those modules,
fails the comparison on its line count. The
bitstreams differ with the INIT values and are only reported. Before it
starts, the target requires ``build/synth/build_id.tcl`` to match the
sources on disk, and ``flow/pnr.sh repeat`` run after a merge of new RTL
without ``make synth`` stopped there. A pair of seeds 1 and 2 of a small design fails the check,
and so does a pair built with the identifier as a constant read multiplexer.
On the image at commit afcf4cd, seed 1 of both netlists gave routed designs
and configurations equal apart from the 32 INIT values, with every clock
met and identical timing (27 minutes with both routes side by side). At
commit 53b0a18, with the snapshot store merged, seed 1 missed eth_tx_clk in
both runs (114.30 MHz, on the capture block's reset net, which main
without the ROM also missed on seed 1 at 123.89 MHz), and the routed
designs were again equal apart from the INIT values. Seeds 2 to 4 were not
routed with the identification ROM. The run record
*Identification ROM and the placement check* gives both failing pairs and
the run on the image.

``tb/unit/floorplan/run`` places a two-unit case with the static placer,
both units constrained to opposite corners, and requires every constrained
cell inside its region. It then makes the same regions without constraining
any cell and requires the check to fail.

Resources with the response unit
--------------------------------

Seed 3 of the release 2.3 run (commit fa0c740, the committed seed), as
nextpnr counts the packed
design, and the cells of each region after placement (the flow's floorplan
report). The post-mortem store (12 DP16KD per channel) and the snapshot
store (2 per channel) sit in the channel strips with the channel's own 5.
The response unit's region holds its five multipliers and its table, and
the cells that the floorplan report counts with them.

==============  =======  =========  =====
Cell            Used     Available  Share
==============  =======  =========  =====
TRELLIS_COMB    56,626   83,640     68 %
TRELLIS_FF      61,812   83,640     74 %
TRELLIS_RAMW    291      10,455     3 %
DP16KD          157      208        75 %
MULT18X18D      134      156        86 %
TRELLIS_IO      103      365        28 %
IOLOGIC         52       224        23 %
SIOLOGIC        43       141        30 %
EHXPLLL         2        4
DCSC            1        2
OSCG            1        1
==============  =======  =========  =====

==========  ==================  ============  ==========  ============  ==========  ======
Region      Tiles               TRELLIS_COMB  TRELLIS_FF  TRELLIS_RAMW  MULT18X18D  DP16KD
==========  ==================  ============  ==========  ============  ==========  ======
channel 0   X2..15 Y2..93       5,077         6,020       25            16          19
channel 1   X16..29 Y2..93      4,958         6,000       25            16          19
channel 2   X30..42 Y2..93      4,957         6,000       25            16          19
channel 3   X43..60 Y2..93      4,939         6,000       25            16          19
channel 4   X61..80 Y2..93      4,958         6,000       25            16          19
channel 5   X81..94 Y2..93      4,952         6,000       25            16          19
channel 6   X95..107 Y2..93     4,957         6,000       25            16          19
channel 7   X108..124 Y2..93    4,960         6,019       25            16          19
bridge      X16..72 Y2..30      3,352         3,087       41            0           4
response    X48..80 Y36..64     1,102         2,002       0             5           1
free                            12,414        8,684       50            1           0
==========  ==================  ============  ==========  ============  ==========  ======

Yosys counts 20,541 LUT4, 14,364 CCU2C, 2,335 PFUMX, 1 L6MUX21, 291
TRELLIS_DPR16X4 and 61,815 TRELLIS_FF in the synthesized netlist of the same
commit. Release 2.1 (commit f55a809, seed 1) used 52,643 TRELLIS_COMB,
58,619 TRELLIS_FF, 156 DP16KD and 129 MULT18X18D.
