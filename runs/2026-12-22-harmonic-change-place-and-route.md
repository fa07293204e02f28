# Place and route of the harmonic change, runs 12 to 15

The harmonic change adds the switch logic to the timing engine, the arming
registers and the loop phase banks to the register file, the record fields
to the post-mortem store and three bits to the timing bundle, whose two
carrier words now share one field. Runs 12 to 15 are `make pnr` on the
integration of that work, on the release 1.0 floorplan and pin file, with
nextpnr on one thread and the crossing report in the target (seeds 1 to 4
side by side, about 30 minutes each). Each run's failing paths were read,
and the fixes for all of them went into the next run.

| Run | Netlist of | dsp | eth_tx | guard | Seeds meeting every clock |
|---|---|---|---|---|---|
| 12 | 3c58af6 | 87.5 to 105.9 | **111.3** to 126.3 | 74.2 to 81.1 | 1, 2 |
| 13 | 620fce8 | 84.3 to 100.0 | **114.1** to 135.1 | **69.4** to 88.7 | 3, 4 |
| 14 | 26b68e2 | 83.6 to 104.6 | **122.5** to 127.6 | 79.3 to 83.8 | 1, 4 |
| 15 | da1a5a1 | 94.5 to 100.8 | **115.7** to 126.9 | 82.3 to 88.8 | 1 |

All figures are MHz over the four seeds, against 80, 125 and 72 MHz. The
other clocks passed on every seed (eth_rx 141.9 to 169.4, link 107.8 to
139.5, adc_sclk 132.0 to 157.9 MHz). No seed had a hold violation. The
design used 51,506 to 52,103 TRELLIS_COMB, 140 DP16KD and 129 MULT18X18D.

## Run 12

Seeds 3 and 4 missed eth_tx. Seed 4's path ran from the post-mortem read
request through one decision LUT to the 96 block selects in every strip
(3.24 and 2.39 ns of routing), and seed 3's through the TAG_OFFSET refusal,
an address and value compare of six LUT levels as the register file's slice
loads. Each channel now decides its own read in a flop in its strip, and the
refusal is two flops, one for the address and one for the value (620fce8).

The crossing report failed on both closing seeds: the record's new fields H,
N and S and the harmonic fault's synchronizer were not in
`constraints/crossings.tsv`. With them listed both seeds pass (74 paths in
the record's bundle, worst 2.02 ns against 8.0 ns).

## Run 13

Seed 1 missed guard at 69.4 MHz on a path from the guard reset flop through
the host crossing's access gate, the trip clear and the trip latch's next
state to the RF-off output register (7.12 ns from the reset flop, 4.57 ns to
the pin). The crossing's access was `run && !rx_rst`, but the reset clears
the run flop at once, so the term was removed. Seed 2 missed eth_tx at
114.1 MHz from the request engine through the transmitter's job handshake to
the clock enable of the destination MAC and the other frame fields. The
transmitter now chooses a job in one clock and takes it in the next
(02aff3f, committed after run 14 had started, so first placed in run 15).
The capture block's own register reads were given a lookup clock.

## Run 14

Run 14 took the serial tag judgement of the timing engine. Seeds 2 and 3
missed eth_tx by 0.16 and 0.07 ns on the parser's 42-byte header register,
whose clock enable came from the stream's pop through the reader. The header
now shifts in from a byte flop on the clock after each pop (da1a5a1).

    Info:   routing  2.18  8.16 Net bridge.parser.reader.issued_..._LUT4_Z
    Info:   setup    0.00  8.16 Source bridge.parser.header_TRELLIS_FF_Q_110.CE

## Run 15

Seeds 2, 3 and 4 missed eth_tx at 115.8, 118.1 and 115.7 MHz. On seeds 2
and 4 the path decoded the capture block's full register address into the
synchronous reset of its registered read (8.6 ns, six LUT levels). All eight
registers lie in one page, so the lookup clock now compares the page and
keeps the slot in flops (87cf1e8). Seed 3's path runs from the request
engine's reply byte multiplexer into the transmitter's byte register
(8.47 ns, 3.23 ns of it one net) and was not changed.

## Not run

The netlist of 87cf1e8, which holds the last fix and the switch turn rule of
the timing engine, is placed and routed in the release run of that commit.
The sweep, coverage and netlist targets were not run on the netlists of
runs 12 to 15.
