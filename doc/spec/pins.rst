Pins and banks
==============

The image runs on an LFE5U-85F in the CABGA381 package. Every top-level port
of ``otfb_top`` has its pin, I/O standard and output settings in
``constraints/otfb.lpf``, together with the frequency of every clock. The pin
file is frozen, so any later image, including the harmonic change after the
first release, must close on these pins.

Bank plan
---------

The ADC lanes enter on the left side, the link, tag, reference and RF-off on
the right side in bank 3, the Ethernet PHY on the top side in bank 0, and the
four DACs have banks 1 and 2 to themselves.

====  ======  =====  ===========================================  ======  ====
Bank  Side    VCCIO  Contents                                     Bonded  Used
====  ======  =====  ===========================================  ======  ====
0     top     2.5 V  RGMII, MDC, MDIO, PHY reset                  27      15
1     top     1.8 V  DAC A and B                                  33      32
2     right   1.8 V  DAC C and D                                  34      32
3     right   2.5 V  link, tag, reference, RF-off                 33      11
6     left    2.5 V  ADC bit clock, frame clock, channels 0 to 6  33      32
7     left    2.5 V  ADC channel 7                                32      4
8     bottom         configuration, not used                      13      0
====  ======  =====  ===========================================  ======  ====

The used count includes the complement pin of every LVDS pair. VCCIO follows
from the I/O standards: LVDS and LVCMOS25 need 2.5 V in these banks and
LVCMOS18 needs 1.8 V. No bank mixes the two.

The ADC needs 18 pairs, which are the bit clock, the frame clock and 16 data
lanes. A left bank of this package bonds 8 A/B pairs and 8 C/D pairs, so bank 6
holds 16 pairs and channel 7 moves to bank 7. The bit clock enters on
PCLKT6_1 and drives the bank 6 edge clock through ECLKSYNCB. The edge clock
reaches the two bank 7 lanes only through ECLKBRIDGECS, so the capture unit
must instantiate it.

Bank 1 has 33 bonded pins for 32 DAC signals, so B20 is left free. Bank 2 has
34, and D20 (the bank VREF pin) and K17 are left free. Each DAC keeps its 16
pins in one run along the edge, with the forwarded clock in the middle of its
data pins.

Differential inputs
-------------------

Every LVDS input is constrained on its true pin, and the complement pin
follows from the pair. The true pin is PIO A or PIO C, and its complement is
PIO B or PIO D of the same PIO group. Note that IDDR71B can only be placed at
A or C locations, so every ADC lane meets that rule as well. The reference
has to sit on LRC_GPLL0T_IN (U16), which is a C pin.

No on-chip differential termination is set, because the nextpnr LPF reader
accepts none. Termination of the LVDS inputs must therefore be on the board.

Pin table
---------

==============  ===  ==========  ====  =====  ========  =============
Port            Pin  Complement  Bank  Side   Standard  Pin function
==============  ===  ==========  ====  =====  ========  =============
adc_bit_clk     G2   F1          6     left   LVDS      PCLKT6_1
adc_frame       H2   G1          6     left   LVDS      PCLKT6_0
adc_data[0]     J4   J5          6     left   LVDS      GR_PCLK6_0
adc_data[1]     J3   K3          6     left   LVDS      GR_PCLK6_1
adc_data[2]     K2   J1          6     left   LVDS
adc_data[3]     H1   K1          6     left   LVDS
adc_data[4]     K4   K5          6     left   LVDS
adc_data[5]     L4   L5          6     left   LVDS
adc_data[6]     M4   N5          6     left   LVDS
adc_data[7]     N4   P5          6     left   LVDS
adc_data[8]     N3   M3          6     left   LVDS
adc_data[9]     L3   L2          6     left   LVDS
adc_data[10]    N2   M1          6     left   LVDS
adc_data[11]    L1   N1          6     left   LVDS
adc_data[12]    P1   P2          6     left   LVDS
adc_data[13]    P3   P4          6     left   LVDS      LLC_GPLL0T_IN
adc_data[14]    G3   F3          7     left   LVDS      PCLKT7_1
adc_data[15]    F2   E2          7     left   LVDS      PCLKT7_0
reference       U16  T17         3     right  LVDS      LRC_GPLL0T_IN
link_clk        L20  M20         3     right  LVDS      PCLKT3_1
link_data       L19  M19         3     right  LVDS      PCLKT3_0
link_frame      L16  L17         3     right  LVDS      GR_PCLK3_0
tag             N16  M17         3     right  LVDS
rf_off          T16              3     right  LVCMOS25
dac_a_data[0]   D11              1     top    LVCMOS18  PCLKT1_1
dac_a_data[1]   E11              1     top    LVCMOS18  PCLKC1_1
dac_a_data[2]   B12              1     top    LVCMOS18  PCLKT1_0
dac_a_data[3]   C12              1     top    LVCMOS18  PCLKC1_0
dac_a_data[4]   D12              1     top    LVCMOS18  GR_PCLK1_0
dac_a_data[5]   E12              1     top    LVCMOS18  GR_PCLK1_1
dac_a_data[6]   A12              1     top    LVCMOS18
dac_a_data[7]   B13              1     top    LVCMOS18
dac_a_data[8]   C13              1     top    LVCMOS18
dac_a_data[9]   D13              1     top    LVCMOS18
dac_a_data[10]  E13              1     top    LVCMOS18
dac_a_data[11]  A14              1     top    LVCMOS18
dac_a_data[12]  C14              1     top    LVCMOS18
dac_a_data[13]  D14              1     top    LVCMOS18
dac_b_data[0]   A15              1     top    LVCMOS18
dac_b_data[1]   B15              1     top    LVCMOS18
dac_b_data[2]   C15              1     top    LVCMOS18
dac_b_data[3]   D15              1     top    LVCMOS18
dac_b_data[4]   E15              1     top    LVCMOS18
dac_b_data[5]   A16              1     top    LVCMOS18
dac_b_data[6]   B16              1     top    LVCMOS18
dac_b_data[7]   D16              1     top    LVCMOS18
dac_b_data[8]   B17              1     top    LVCMOS18
dac_b_data[9]   C17              1     top    LVCMOS18
dac_b_data[10]  A17              1     top    LVCMOS18
dac_b_data[11]  B18              1     top    LVCMOS18
dac_b_data[12]  A18              1     top    LVCMOS18
dac_b_data[13]  B19              1     top    LVCMOS18
dac_a_clk       A13              1     top    LVCMOS18
dac_b_clk       C16              1     top    LVCMOS18
dac_a_select    E14              1     top    LVCMOS18
dac_b_select    A19              1     top    LVCMOS18  URC_GPLL1T_IN
dac_c_data[0]   C18              2     right  LVCMOS18  URC_GPLL0T_IN
dac_c_data[1]   D17              2     right  LVCMOS18  URC_GPLL0C_IN
dac_c_data[2]   E16              2     right  LVCMOS18
dac_c_data[3]   F16              2     right  LVCMOS18
dac_c_data[4]   D18              2     right  LVCMOS18
dac_c_data[5]   E17              2     right  LVCMOS18
dac_c_data[6]   E18              2     right  LVCMOS18
dac_c_data[7]   F17              2     right  LVCMOS18
dac_c_data[8]   G18              2     right  LVCMOS18
dac_c_data[9]   G16              2     right  LVCMOS18
dac_c_data[10]  H16              2     right  LVCMOS18
dac_c_data[11]  H18              2     right  LVCMOS18
dac_c_data[12]  H17              2     right  LVCMOS18
dac_c_data[13]  J17              2     right  LVCMOS18
dac_d_data[0]   K16              2     right  LVCMOS18
dac_d_data[1]   C20              2     right  LVCMOS18
dac_d_data[2]   D19              2     right  LVCMOS18
dac_d_data[3]   E19              2     right  LVCMOS18
dac_d_data[4]   E20              2     right  LVCMOS18
dac_d_data[5]   F19              2     right  LVCMOS18
dac_d_data[6]   F20              2     right  LVCMOS18
dac_d_data[7]   G19              2     right  LVCMOS18  GR_PCLK2_1
dac_d_data[8]   H20              2     right  LVCMOS18
dac_d_data[9]   J18              2     right  LVCMOS18  GR_PCLK2_0
dac_d_data[10]  K18              2     right  LVCMOS18
dac_d_data[11]  J19              2     right  LVCMOS18  PCLKT2_1
dac_d_data[12]  K19              2     right  LVCMOS18  PCLKC2_1
dac_d_data[13]  J20              2     right  LVCMOS18  PCLKT2_0
dac_c_clk       F18              2     right  LVCMOS18
dac_d_clk       G20              2     right  LVCMOS18
dac_c_select    J16              2     right  LVCMOS18
dac_d_select    K20              2     right  LVCMOS18  PCLKC2_0
rgmii_rxc       A10              0     top    LVCMOS25  PCLKT0_1
rgmii_rx_ctl    A11              0     top    LVCMOS25  PCLKC0_1
rgmii_rxd[0]    B11              0     top    LVCMOS25  PCLKT0_0
rgmii_rxd[1]    C11              0     top    LVCMOS25  PCLKC0_0
rgmii_rxd[2]    A9               0     top    LVCMOS25  GR_PCLK0_1
rgmii_rxd[3]    B10              0     top    LVCMOS25  GR_PCLK0_0
rgmii_txc       B9               0     top    LVCMOS25
rgmii_tx_ctl    C10              0     top    LVCMOS25
rgmii_txd[0]    D10              0     top    LVCMOS25
rgmii_txd[1]    E10              0     top    LVCMOS25
rgmii_txd[2]    C9               0     top    LVCMOS25
rgmii_txd[3]    D9               0     top    LVCMOS25
mdc             E9               0     top    LVCMOS25
mdio            A7               0     top    LVCMOS25
phy_reset_n     A8               0     top    LVCMOS25
==============  ===  ==========  ====  =====  ========  =============

Output settings
---------------

=========================================  ========  ========  ========
Ports                                      Standard  SLEWRATE  PULLMODE
=========================================  ========  ========  ========
dac_x_data, dac_x_clk, dac_x_select        LVCMOS18  FAST
rgmii_txc, rgmii_tx_ctl, rgmii_txd         LVCMOS25  FAST
rf_off                                     LVCMOS25  SLOW      UP
mdc, phy_reset_n                           LVCMOS25  SLOW
mdio                                       LVCMOS25  SLOW      UP
=========================================  ========  ========  ========

The pull-up on ``rf_off`` holds RF off while the device is unconfigured,
because high is RF off. No DRIVE is given. Trellis sets the drive strength
only on 3.3 V pins, so every output uses the default strength of its
standard, and a DRIVE setting here would be ignored with a warning.

Clock constraints
-----------------

=====  ============  =========  =============================================
Kind   Name          Frequency  Source
=====  ============  =========  =============================================
PORT   adc_bit_clk   140 MHz    ADC bit clock, G2 (PCLKT6_1)
PORT   reference     40 MHz     machine reference, U16 (LRC_GPLL0T_IN)
PORT   link_clk      100 MHz    link clock, L20 (PCLKT3_1)
PORT   rgmii_rxc     125 MHz    PHY receive clock, A10 (PCLKT0_1)
NET    adc_eclk      140 MHz    ECLKSYNCB output
NET    adc_sclk      40 MHz     CLKDIVF output, DIV 3.5
NET    dsp_clk       80 MHz     DCSC output
NET    link_clk      100 MHz    link clock after the input buffer
NET    eth_rx_clk    125 MHz    RGMII receive clock
NET    eth_tx_clk    125 MHz    second EHXPLLL
NET    guard_clk     72 MHz     OSCG, DIV 5
=====  ============  =========  =============================================

The OSCG gives 62 MHz nominal at DIV 5. The guard domain is constrained at
72 MHz, which assumes a tolerance of +15 % on the oscillator (an assumed
figure). The dsp constraint of 80 MHz also covers the DCSC while it selects
the oscillator.

The FREQUENCY NET constraints bind by name, so the top level must keep these
net names. Note that nextpnr only warns when a constrained net is missing
(``net 'dsp_clk' does not exist in design, ignoring clock constraint``), so
the full-design flow must treat that warning as an error.

Only the EHXPLLL at EHXPLL_LR takes U16 on dedicated routing. Place the dsp
PLL there with a BEL constraint, because nextpnr otherwise assigns the two
PLLs by itself and can give the dedicated input to the Ethernet PLL.

Checking the pin file
---------------------

``scripts/check_pins.py`` checks the pin file against this plan, the
top-level ports and the Trellis database. It uses the Python standard library
only. Run it from the top of the repository:

.. code-block:: sh

   scripts/check_pins.py                  # ports from rtl/otfb_top.sv
   scripts/check_pins.py --ports tests/cases/pins/ports.txt

The options are ``--lpf`` (default ``constraints/otfb.lpf``), ``--top``
(default ``rtl/otfb_top.sv``), ``--ports`` for a plain list of direction,
name and width, and ``--iodb`` (default
``/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json``).
``--write-ports FILE`` writes the planned port list, which is how
``tests/cases/pins/ports.txt`` is generated. ``--frozen`` names the pin list
of release 1.0 (default ``constraints/pins_release_1.0.tsv``), and
``--write-frozen FILE`` writes the list of the pin file given with ``--lpf``. The script prints every check as
it runs and exits with status 1 on any failure. A missing file, a line of the
pin file that it cannot parse, or a port declaration that it cannot parse is a
failure.

=========================================  ===================================================
Check                                      Rule
=========================================  ===================================================
constraint file parses                     every line is a comment, LOCATE COMP, IOBUF PORT or
                                           FREQUENCY PORT/NET statement ending in a semicolon
ports match the pin plan                   same names, directions and widths
every port bit has one LOCATE              bus bits one by one, no LOCATE for other names
every port bit has one IO_TYPE             and it is the planned standard
every pin exists in the package            CABGA381 in the database
no pin is used twice
LVDS on true pins with a free complement   PIO A or C, complement bonded and not located
ports in their planned banks               per the bank plan
banks 1 and 2 hold DAC pins only
clock and PLL input pins                   PCLKT pin for adc_bit_clk, link_clk and rgmii_rxc,
                                           LRC_GPLL0T_IN for reference
no configuration or VREF pins              bank 8 and pins with a configuration function
one VCCIO per bank, as planned             implied by the I/O standards
pull-ups                                   PULLMODE=UP on rf_off
clock FREQUENCY constraints                every port and net above, with its frequency
pins, banks and I/O standards as frozen    every located port bit has exactly the site, bank
at release 1.0                             and IO_TYPE of the frozen list, and no bit is added
                                           or missing
=========================================  ===================================================

Frozen pins
-----------

The pins of release 1.0 (commit 6820e9a) are listed in
``constraints/pins_release_1.0.tsv``, one port bit a line with its site, its
bank from the Trellis database and its I/O standard. The list is generated
from the pin file of that commit with

.. code-block:: sh

   git show 6820e9a:constraints/otfb.lpf > release.lpf
   scripts/check_pins.py --lpf release.lpf --write-frozen constraints/pins_release_1.0.tsv

and the last check of the table compares the current pin file with it, so a
moved pin, a changed standard or a new port fails ``make test``. Output
settings other than the standard (slew rate, pull mode) are not part of the
list.

``tb/unit/pins/run`` runs the check on the committed pin file, compares
``tests/cases/pins/ports.txt`` with its generator and the frozen list with
its generator on the pin file of commit 6820e9a, read from the git history
(a checkout without that history fails), and plants one fault per
case by applying each ``tests/cases/pins/*.sed`` edit to a copy of the pin
file in ``build/unit/pins/``. Line 1 of each edit gives the message that the
check must print. A case passes only if the check fails with that message, and
an edit that leaves the file unchanged is a failure. Three more cases remove
the database, the pin file and the frozen list.

==========================  =====================================================
Case                        Expected message
==========================  =====================================================
dac_pin_in_bank0            dac_a_select: pin C8 is in bank 0, plan is bank 1
lvds_on_b_pin               tag: LVDS on pin M17, PIO B is not the true side
reference_off_pll_pin       reference: pin U18 is not LRC_GPLL0T_IN
missing_io_type             link_frame: 0 IO_TYPE settings
duplicate_pin               pin K19 used twice
missing_dsp_frequency       no FREQUENCY NET for dsp_clk
unparsable_line             cannot parse: LOCATE COMP "tag" SITE "N16"
swapped_dac_pins            dac_a_data[0]: E11 1 LVCMOS18, release 1.0 has D11 1
                            LVCMOS18
missing_iodb, missing_lpf,  cannot load inputs
missing_frozen
==========================  =====================================================

Tool run
--------

The pin file was also given to the tools on two stand-in tops with exactly
the ports of ``otfb_top``, synthesized with ``yosys`` (``read_slang``,
``synth_ecp5``) and placed and routed with ``nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --lpf constraints/otfb.lpf``, without
``--lpf-allow-unconstrained``.

===========================================  ======  ================================================
Stand-in                                     Errors  Warnings
===========================================  ======  ================================================
plain input and output ports, LVDS inputs    0       6, one per internal clock net absent from
through ordinary input ports                         the stand-in
17 IDDR71B lanes, ECLKBRIDGECS, ECLKSYNCB,   0       2, both about derived constraints being
CLKDIVF, two EHXPLLL, OSCG, DCSC                     overridden by the FREQUENCY NET values
===========================================  ======  ================================================

In the second run nextpnr promoted ``adc_eclk`` to ECLK1 of banks 6 and 7
through the bridge and placed all 17 IDDR71B lanes, 8 at A and 9 at C
locations. Signal integrity, I/O timing against the ADC, DAC and PHY, and the
bitstream on a board were not checked here.
