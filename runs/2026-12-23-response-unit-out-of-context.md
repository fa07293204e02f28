# Response unit timed alone

The loop response unit was synthesized alone and placed and routed out of
context at 107 MHz, a third above the dsp clock, with the commands of the
earlier unit runs:

    yosys -p "read_slang rtl/otfb_pkg.sv rtl/generated/filters_pkg.sv rtl/constant_multiplier.sv \
      rtl/oscillator.sv rtl/response_unit.sv --top response_unit; setattr -set keep 1 a:keep %ci1 c:* %i; \
      synth_ecp5 -top response_unit -json response_unit.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 107 \
      --json response_unit.json --placer static --seed 1 --threads 1 --report report.json

Figures are from seed 1. The first version (91539e2) met 107 MHz with 1,803 TRELLIS_COMB cells,
about 300 above the budget of 1,500. Its counts, records and 64-bit sums
had an asynchronous reset and a synchronous clear by a start or an abort,
and a flop has one set/reset input, so every bit of them took a LUT for the
clear. In f229baa they clear on clock edges only, through a flop that the
reset sets and the next clock clears, so the reset and the start share the
set/reset input. The unit's state and its pipeline flags keep their
asynchronous reset. The model follows the edge clear, and the
response_basic, resets and host_access scenarios still equal it.

| Commit | Fmax | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D | Yosys LUT4 / CCU2C |
|---|---|---|---|---|---|---|
| 91539e2 | 169.58 MHz | 1,803 | 2,043 | 1 | 5 | 1,187 / 263 |
| f229baa | 168.95 MHz | 1,400 | 2,044 | 1 | 5 | 784 / 263 |
| a1f5de6 | 165.56 MHz | 1,366 | 2,044 | 1 | 5 | 750 / 263 |

Commit a1f5de6 only names the fan-out's two copies by their generate block,
for the copy check of the full netlist, and Yosys mapped the unit a little
differently. The worst path of f229baa runs through the detection sum's
multiplier:

    Info:   clk-to-q  0.40  0.40 Source detect_factor_TRELLIS_FF_Q_5.Q
    Info:    routing  1.52  1.92 Net detect_factor[5] (59,47) -> (62,34)
    Info:      logic  3.07  4.98 Source detect_factor_MULT18X18D_B9.P34
    Info:    routing  0.94  5.92 Net detect_factor_MULT18X18D_B9_P9[34] (62,34) -> (64,37)
    Info:      setup  0.00  5.92 Source detect_product_TRELLIS_FF_Q_35.M
    Info: Max frequency for clock 'clk': 168.95 MHz (PASS at 107.00 MHz)

In 91539e2 and a1f5de6 the worst path was the same kind of path in the
generator's Taylor multiplier (5.90 and 6.04 ns). Neither the 64-bit sums, whose carry is
pipelined between the 32-bit halves, nor the two OR stages come near it.

Not run: other seeds, and the full image placed and routed with the unit.
Out of context the unit's 8 × 37 inputs from the channels and its tone
outputs have no placement, so the routes across the device from the
channels' gating registers to the first OR stage, and from the leaves to
the remodulators, are not timed here. The leaves and the OR stages are not
in any floorplan region.
