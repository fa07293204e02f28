# Identification ROM and the placement check

Block 0 now answers RELEASE, INTERFACE_REVISION, BUILD_ID and BUILD_FLAGS
beside IDENT. A build identifier must not move the design: two builds that
differ only in BUILD_ID have to place and route identically, because the
eth_tx domain has the smallest margin of the image. This record covers why
the registers are a ROM of instantiated LUT4 cells, and the runs of the
extended `make repeat` on the full image before and after the merge of the
switch snapshot store.

## Cause

Written as a case statement of constants, the read multiplexer is folded by
Yosys into logic whose size follows the constants. A small case (a 4-bit
address flop, the five registers and a registered output) synthesized with
BUILD_ID ae462fd3 and flags 0, and again with every bit inverted, gave 7 and
8 LUT4 cells. Placed and routed with seed 1 on an LFE5U-25F, the two netlists
differ in length and `scripts/compare_routes.py` fails:

    compare_routes: FAIL s_ma.json has 22000 lines, s_mb.json 22060
    compare_routes: FAIL ma/routed.json has 2293 lines, mb/routed.json 2344

Instantiated LUT4 cells are not safe by themselves either. `synth_ecp5` runs
`opt_lut_ins -tech lattice` after mapping, and on a LUT4 whose INIT value
ignores an input it ties that input to a constant (`Optimizing lut n1 (4 ->
1)` in a second small case). A cell with the keep attribute was left alone.
Two LUT4 cells with equal INIT values and inputs were not merged.

## Fix

`rtl/identification.sv` holds 32 LUT4 cells with keep, one per data bit,
each driven by the four low bits of the request slice's address flops. The
INIT values are computed from the parameters, and the unused words 5 to 15
are filled so that every LUT depends on all four inputs for any identifier.
The register file answers bad-address above 0x0004, as its unit test checks.

With the same small case built as a ROM, identifiers 0 and 0xFFFFFFFF give
equal netlists and routed designs apart from the 32 INIT values, and the
check passes. Routed with seed 1 against seed 2, the check fails on 187
lines, the first being the seed and the placement of the first cells.

## Run on the image

`make repeat` at commit afcf4cd on a tree equal to the commit (BUILD_ID
ae462fd3, BUILD_FLAGS 0; inverted 51b9d02c and 3). Synthesis took 301 s and
279 s, and each route 17 minutes side by side, 27 minutes in all. nextpnr
ran single-threaded, two runs at a time, at a machine load of about 19.

    compare_routes: netlists equal apart from 32 INIT values of 32 identification LUTs
    pnr: routed.json 26170d9d64190772 and 73e5e545e6dcc4fd
    pnr: otfb_top.config 4fec30e3ef1964ef and abdf7c9c489ded35
    pnr: otfb_top.bit 538bdbc1a0d0f7b8 and eac99b2167bc4f9a
    compare_routes: routed.json equal apart from 32 INIT values of 32 identification LUTs
    compare_routes: otfb_top.config equal apart from 32 INIT words of identification LUTs
    compare_routes: pass

Both runs logged the same HPWL after legalisation (448,841) and identical
timing, while the checksums after packing differ (0xd9b427d2 and
0xd1a4a7fb) because they cover the INIT values.

| Clock | Release 2.0, seed 1 (dac24e6) | This run, seed 1, both netlists |
|---|---|---|
| dsp_clk | 101.6 MHz | 101.05 MHz |
| eth_tx_clk | 143.9 MHz | 131.65 MHz |
| eth_rx_clk | 151.7 MHz | 152.84 MHz |
| adc_sclk | 150.4 MHz | 140.94 MHz |
| guard_clk | 87.4 MHz | 85.59 MHz |
| TRELLIS_COMB | 51,549 | 51,562 |
| TRELLIS_FF | 55,485 | 55,485 |

The link_clk figure of this run was not kept before the next run cleared
its folder.

Every clock passes on seed 1. The ROM changed the netlist, so seed 1 placed
differently from release 2.0, and eth_tx lost 12.3 MHz (0.40 ns of slack
left). Its worst path does not pass through the ROM. It is the known
transmitter path, 7.60 ns from `tx_data_rise` to the reset of `lead`, of
which 5.21 ns is one net.

## Run after the merge of the snapshot store

`make repeat` at commit 53b0a18, the identification ROM merged with the
switch snapshot store (BUILD_ID 4159df34, flags 0; inverted bea620cb and 3).
Synthesis took 229 s and 249 s, and both routes 18 minutes side by side.
Seed 1 missed eth_tx_clk in both runs, so nextpnr ended with an error, no
bitstream was packed, and the target stopped before its comparison:

    ERROR: Max frequency for clock             '$glbnet$eth_tx_clk': 114.30 MHz (FAIL at 125.00 MHz)
    pnr: build/repeat/first/build/pnr/seed1/otfb_top.bit missing, so the runs cannot be compared

`scripts/compare_routes.py` run by hand on the two routed designs passed:

    compare_routes: routed.json equal apart from 32 INIT values of 32 identification LUTs
    compare_routes: otfb_top.config equal apart from 32 INIT words of identification LUTs
    compare_routes: pass

The two logs give the same HPWL after legalisation (482,156) and the same
figure for every clock: dsp 93.34, eth_tx 114.30, eth_rx 159.92, link
119.49, adc_sclk 141.16 and guard 88.03 MHz, with 52,541 TRELLIS_COMB,
57,239 TRELLIS_FF and 156 DP16KD. The failing eth_tx path runs from the
reset flop of the bridge's capture block to a flop of the transmitter's
`tx_data_rise`, 8.75 ns of which 8.07 ns is the one reset net, and does not
pass through the ROM.

The same seed of main at 429223b, the merge base without the ROM, also
missed eth_tx_clk, at 123.89 MHz, on the same reset net (7.39 ns of routing
from `bridge.capture.rst` to a flop of the register file's slice), with
52,516 TRELLIS_COMB. The miss comes with the snapshot store's merge, and the
ROM's 25 LUTs placed seed 1 differently and lost another 0.68 ns on that
net:

| Seed 1 | Main 429223b | With the ROM, 53b0a18 |
|---|---|---|
| eth_tx_clk | 123.89 MHz, fail | 114.30 MHz, fail |
| dsp_clk | 88.89 MHz | 93.34 MHz |
| guard_clk | 81.53 MHz | 88.03 MHz |
| adc_sclk | 129.58 MHz | 141.16 MHz |
| eth_rx_clk | 153.75 MHz | 159.92 MHz |
| link_clk | 135.24 MHz | 119.49 MHz |
| TRELLIS_COMB | 52,516 | 52,541 |

`make repeat` now compares the routed designs of a seed that missed timing
as well, and fails on the route and the missing bitstream beside the
comparison (commit c8592e2). That version has not been run on the image.

## Not checked

Only seed 1 was placed and routed. `make pnr` (seeds 2 to 4, the crossing
report) was not run on either netlist, so the eth_tx margin of the other
seeds is not known. The bitstreams differ, as they must, and were compared only
through their textual configurations. The netlist smoke test was not run on
this netlist.
