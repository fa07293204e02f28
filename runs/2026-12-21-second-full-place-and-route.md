# Second full place and route: LUT cuts and routing congestion

The first record ended with an image that placed at 80% LUT use and did not
route. This record follows the next four netlists of the whole image
(`otfb_top`, LFE5U-85F, CABGA381, speed grade 8, `constraints/otfb.lpf`),
each placed and routed by `flow/pnr.sh route` with nextpnr-ecp5 0.11.1,
`--placer static --router router2`, on seeds 1 to 4 side by side.

## Run 2: 61% LUTs, still not routed

Netlist of commit ccfb2dd. The decimator had become a transposed form with
one shared product graph and truncated products, and the return resampler's
subfilter bank had moved onto four MULT18X18D per channel that form each grid
sample's set once into a set memory.

| Resource | First record, run 2 | This run 2 | Device |
|---|---|---|---|
| TRELLIS_COMB | 67,255 (80%) | 51,595 (61%) | 83,640 |
| TRELLIS_FF | 56,226 (67%) | 48,627 (58%) | 83,640 |
| DP16KD | 124 | 140 (67%) | 208 |
| MULT18X18D | 97 | 129 (82%) | 156 |

Placement estimates of the four seeds: dsp_clk 63.5 to 77.2 MHz, eth_tx
78.8 to 97.9 MHz, link 98.2 to 162.8 MHz, all other clocks met. router2
reached its fewest overused wires after 9 to 13 iterations (7,709, 8,401,
7,957 and 13,074) and then grew again on every seed. The runs were stopped.

    Info:     iter=13 wires=1131122 overused=7709 overuse=7763 archfail=NA
    Info:     iter=21 wires=1156983 overused=11691 overuse=11828 archfail=NA

A fifth run of seed 3 with `--router2-heatmap` located the congestion. By
position, it sat in the central columns around the DSP row at R34 and the
block RAM row at R70. By net, after 7 iterations:

| Logic | Overuse | Largest nets |
|---|---|---|
| post-mortem store | 7,782 | block outputs to the twelve-way merge (2,979), block read latches (1,707), write word to twelve blocks (1,408) |
| grid resampler bank | 6,073 | fold sums and differences through the I/Q multiplexers, pair sums, tap line |
| return resampler | 2,058 | |
| decimator | 1,726 | |
| register file | 1,250 | one channel's settings read back to write one field (733) |

The heap placer, tried at `--placer-heap-beta` 0.9 and 0.75 on seed 1, did
not leave its first legalisation in 15 minutes and was stopped.

Fix, commit a4c485a: the post-mortem blocks of a channel form four groups of
three, each with its own copy of the write and its own registered merge, only
the requested channel's blocks are read with their own copy of the address,
and the channels are merged in registered halves. The register file writes
each setting field straight from the access data.

## Run 3: post-mortem groups

Netlist of the tree of a4c485a without the one-clock delay of the hold flag
that the commit also carries (one flip-flop). 52,288 TRELLIS_COMB (62%) and
51,424 TRELLIS_FF (61%), the same block RAMs and multipliers.

| Seed | dsp_clk estimate | eth_tx estimate | Fewest overused wires |
|---|---|---|---|
| 1 | 73.7 MHz | 85.5 MHz | 3,868 at iteration 19 |
| 2 | 65.6 MHz | 97.9 MHz | 9,514 at iteration 11 |
| 3 | 76.9 MHz | 88.8 MHz | not reached, stopped at iteration 7 |
| 4 | 72.3 MHz | 88.8 MHz | 1,361 at iteration 24 |

Seed 4 fell from 70,960 to 1,361 overused wires and then rose again to 3,139
by iteration 41, so the post-mortem groups removed most of the congestion but
not enough. The runs were stopped.

Fix, commit e1bedb8: the grid resampler's bank became `grid_bank`, with the
taps held I and Q interleaved so the fold reads fixed positions without
multiplexers, and one shared adder graph per fold value (1,204 to 856
LUT4 + 2·CCU2C per channel, outputs identical on every clock).

## Run 4: routed on seed 3

Netlist of commit bf46db2, command `make pnr` (four seeds side by side).
Seed 3 routed. nextpnr then stopped with an error, because two clocks miss
their constraints, so `flow/pnr.sh` did not pack a bitstream. `ecppack
--compress` was run by hand on the routed configuration of seed 3 and packed
it (1,533,189 bytes, not committed).

    Info:     iter=50 wires=1124661 overused=60 overuse=60 archfail=NA
    Info:     iter=161 wires=1125977 overused=0 overuse=0 archfail=0
    Info: Router2 time 1004.58s
    Info: Routing complete.

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 49,020 (58%) | 83,640 |
| TRELLIS_FF | 51,241 (61%) | 83,640 |
| TRELLIS_RAMW | 291 | 10,455 |
| DP16KD | 140 (67%) | 208 |
| MULT18X18D | 129 (82%) | 156 |
| TRELLIS_IO | 103 | 365 |
| IOLOGIC, SIOLOGIC | 49, 43 | 224, 141 |
| EHXPLLL, DCSC, OSCG | 2, 1, 1 | 4, 2, 1 |
| ECLKSYNCB, CLKDIVF, ECLKBRIDGECS | 1, 1, 1 | 10, 4, 2 |

The DCSC is placed, and nextpnr times the dsp domain through it. It derives
80 MHz on the PLL output and then applies the pin file's 80 MHz on
`dsp_clk`, the DCSC output. The 17 IDDR71B lanes and the 70 output
registers sit in the I/O logic.

| Clock | Constraint | Routed Fmax, seed 3 |
|---|---|---|
| dsp_clk | 80 MHz | 59.2 MHz, fails |
| eth_tx_clk | 125 MHz | 89.5 MHz, fails |
| eth_rx_clk | 125 MHz | 176.6 MHz |
| link_clk | 100 MHz | 130.2 MHz |
| adc_sclk | 40 MHz | 169.8 MHz |
| guard_clk | 72 MHz (assumed worst case) | 116.3 MHz |

No hold violation was reported. `scripts/timing_report.py` lists the
cross-domain delays (worst 7.01 ns, eth_tx to eth_rx, a reset release) and
fails the run on the two clocks.

The dsp clock's critical path (16.90 ns, 13.39 ns of it routing) runs in
channel 1's grid bank from a fold register through a graph adder and the
three chained adders of a branch sum. One net of it, between tiles (84,66)
and (87,71), took 7.62 ns, a detour around the congestion that remains in
the middle of the device. The eth_tx critical path (11.17 ns, 9.52 ns
routing) starts at the eth_tx reset flop in the bridge, which the register
file reads in its ready and accept logic. That net alone takes 5.00 ns from
(93,6) near the RGMII pins to (52,57), where the register file sits between
the bridge and the channels' settings.

`scripts/crossing_report.py` on the routed design (with an SDF written by a
second nextpnr run that loads the routed JSON without placing or routing)
found 710 cross-domain paths, every one listed in `constraints/crossings.tsv`
and within its bound but one:

    link_data  async  link_clk  input  2  4.09 ns  4.00 ns FAIL

The link frame pin reaches its fabric flop in 4.09 ns against the link input
budget of 4.0 ns.

Seeds 1, 2 and 4 did not route. Their fewest overused wires were 6,324
(iteration 14), 11,227 (iteration 11) and 17,338 (iteration 9), and they had
grown to 16,636, 16,183 and 17,905 when the runs were stopped after about an
hour. Their placement estimates were dsp_clk 63.9, 75.8 and 63.5 MHz and
eth_tx 96.8, 59.4 and 90.1 MHz. A fifth run of seed 1 with router1 still had
190,600 of its 229,427 arcs to route after 2,709 s and was stopped.

The placement of seed 3 is in `2026-12-21-full-image-run4-seed3-placement.png`.

## Run 5: routed on the committed seed

Netlist of commit f6bbf10, which adds a request slice to the register file
and takes the eth_tx reset out of its accept logic, the first fix that run 4
named. Seed 1, the committed seed, routed in 93 iterations (672 s). nextpnr
again stopped on the timing failure, and `ecppack --compress` was run by hand
on the routed configuration (1,526,610 bytes, not committed).

    Info:     iter=93 wires=1115034 overused=0 overuse=0 archfail=0
    Info: Router2 time 672.18s
    Info: Routing complete.

| Clock | Constraint | Run 4, seed 3 | Run 5, seed 1 |
|---|---|---|---|
| dsp_clk | 80 MHz | 59.2 MHz | 75.4 MHz, fails by 0.75 ns |
| eth_tx_clk | 125 MHz | 89.5 MHz | 105.2 MHz, fails by 1.50 ns |
| eth_rx_clk | 125 MHz | 176.6 MHz | 149.3 MHz |
| link_clk | 100 MHz | 130.2 MHz | 115.1 MHz |
| adc_sclk | 40 MHz | 169.8 MHz | 164.4 MHz |
| guard_clk | 72 MHz | 116.3 MHz | 135.9 MHz |

49,074 TRELLIS_COMB and the same block RAMs and multipliers as run 4. No
hold violation was reported. The crossing report found the same 710 paths,
all listed and all within their bounds, the link frame input now at 3.19 ns
against 4.0 ns.

The dsp critical path (13.25 ns, 9.60 ns routing) now runs in channel 5's
decimator from a graph node register through the later graph levels to a
product register. The eth_tx critical path (9.51 ns, 7.90 ns routing) is in
the bridge's request engine, from the LUT RAM of the request sequence numbers
through five LUT levels. The register file is no longer on it.

When this record was written, seeds 2 and 3 were still routing (6,724 and
2,520 overused wires after 12 and 36 iterations) and seed 4 was at 30,366
after 4 iterations.

The placement of seed 1 is in `2026-12-21-full-image-run5-seed1-placement.png`.

## What this decides and what follows

The image routes at 58% LUT use, on the committed seed since run 5, and does
not close timing. The fixes that follow from the reports are a register
stage in the decimator's graph after its second level, a register stage
between the grid bank's adder graph and its branch sums, which must keep the
set's latency of five clocks, a shorter path from the request engine's
sequence memory in the bridge, the link inputs in I/O registers, and relief
of the congestion in the middle of the device.

## Not run

Timing closure, the bitstream from `flow/pnr.sh` (nextpnr stops on the
timing failure first), routing of the other seeds of runs 4 and 5 to their
end, and `make sweep` on the tree of run 5.
