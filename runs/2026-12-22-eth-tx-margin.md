# eth_tx margin: post-mortem read address, reply byte and parser scan

The release 2.0 run met eth_tx_clk with 0.38 ns on seed 4, on channel 1's
post-mortem read word address (7.05 ns of routing on one net to a block's
ADB13), and run 15's seed 3 had missed it through the request engine's reply
byte. Three netlists were placed and routed with `make synth` and then
`make pnr` (seeds 1 to 4 side by side, nextpnr on one thread, release 1.0
floorplan and pin file), each in about 20 to 26 minutes:

| Netlist | Change |
|---|---|
| ba8eb00 | none, the starting point (the records after release 2.0, RTL as dac24e6 apart from new package types) |
| f3cbf9a | each post-mortem group's own read word address and block decode, the reply sent from shift registers |
| 3e10cb6 | also the channel grant reduced to one LUT and the parser's scan enabled from the stream's valid alone |

## Causes and fixes

**Post-mortem read address.** Each group of three blocks had its own copy
of the write address, but the read word address was one register per
channel, which drove ADB5 to ADB13 of all twelve blocks. A channel's blocks
sit on two block RAM rows (Y82 and Y70) across its strip, so each of the
nine nets reached twelve pins on both rows around the busiest tiles of the
strip. Each channel now takes its grant, block number and word address in
flops of its own as the request loads, and on the next clock each group
decodes its block and loads its own copy of the word address, only for
reads of its own blocks. The read latency stays 8 clocks.

**Reply byte.** The request engine loaded `out_data` from a multiplexer on
the byte position over the header fields and the entry. Yosys names those
eight flops after the transmitter's byte net that they feed
(`bridge.transmitter.a_byte_..._TRELLIS_FF_Q`), so run 15's path, which ends
at them, reads as ending in the transmitter. The header is now loaded into a
16-byte shift register in COMMIT and each entry into an 8-byte one, and the
reply byte is one LUT from flops. The reply's timing and bytes are
unchanged (the bridge_request unit test, 23 passed).

**Grant and parser scan (after f3cbf9a).** The first run removed both paths
but missed eth_tx on seed 1 by 1.04 ns inside the parser. The request
slice's skid flop fed the shared pop, which enabled the scan's sums:

    Info:   clk-to-q  0.40  0.40 Source bridge.requests.started_..._TRELLIS_FF_CE.Q
    Info:    routing  2.77  3.16 Net bridge.requests.started_..._TRELLIS_FF_CE_Q[0] (44,11) -> (45,12)
    Info:    routing  1.75  6.16 Net bridge.parser.pop (45,13) -> (60,18)
    Info:      setup  0.29  9.04 Source bridge.parser.segment_sum_TRELLIS_FF_Q_9.LSR

(the source is the slice's `skid_valid`, `bridge_parse.sv` line 450). The
reader is always ready in LENGTH and SCAN, so those states now take a byte
on the stream's valid alone. Seed 4 met by 0.19 ns through the grant, which
decoded the address range and the read window as well as the channel
(2.73 ns on one net into the strip). The grant now decodes only the read
enable and the channel, the window is gated from a copy per channel, and an
address of 6144 or more selects block 12 to 15, which no group decodes.

## Results

The two paths of the task, as the latest arrival at their pins over each
seed (clock-to-output, logic and routing, from nextpnr's detailed net
timing):

| Arrival | ba8eb00 | f3cbf9a | 3e10cb6 |
|---|---|---|---|
| post-mortem ADB5 to ADB13, seeds 1 to 4 | 5.49, 4.74, 6.88, 6.18 ns | 3.82, 3.98, 4.01, 4.61 ns | 4.37, 4.34, 4.16, 3.83 ns |
| reply byte into its flops, seeds 1 to 4 | 6.22, 6.86, 6.31, 6.91 ns | 2.67, 2.58, 2.43, 2.12 ns | 2.35, 2.71, 2.27, 2.41 ns |

The worst eth_tx path of every seed (slack against 8 ns, routing share of
the path):

| Seed | ba8eb00 | f3cbf9a | 3e10cb6 |
|---|---|---|---|
| 1 (committed) | 1.04 ns, eth_tx reset flop to the post-mortem request chain's reset, one net of 6.28 ns, 90% | −1.04 ns, fails: request slice skid to the scan sum's reset, 83% | 0.45 ns, parser frame length to the IP header check, 67% |
| 2 | 0.63 ns, register file address to the dsp crossing's bundle enable, 85% | 0.66 ns, parser stream end to the segment end's reset, 78% | 0.24 ns, parser state through the stream's last-byte decode to a state enable, 82% |
| 3 | 0.41 ns, parser header to the UDP check's compare, 71% | 0.44 ns, parser UDP check to the pop's enable, 78% | 0.36 ns, capture read address to channel 2's block copy, one net of 7.24 ns, 95% |
| 4 | 0.55 ns, transmitter state logic, 78% | 0.19 ns, capture read address through the grant decode to channel 6's grant, 86% | 0.85 ns, channel 7's window copy to a group's read address enable, 84% |

At 3e10cb6 all four seeds meet every clock with no hold violation (eth_tx
132.5, 128.8, 130.9 and 139.9 MHz), every bitstream packed, and the crossing
report passes on all four with 761 paths:

    runs meeting every check: seed1, seed2, seed3, seed4
    committed seed1: meets, other seeds meeting: 3
    timing_report: 4 runs, 0 problems, pass
    pnr: timing report exit status 0, 0 of 4 crossing reports failed

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dsp_clk, 80 MHz | 95.7 | 101.4 | 97.7 | 104.7 |
| eth_tx_clk, 125 MHz | 132.5 | 128.8 | 130.9 | 139.9 |
| eth_rx_clk, 125 MHz | 149.3 | 131.4 | 161.9 | 151.1 |
| link_clk, 100 MHz | 129.5 | 124.4 | 125.8 | 121.9 |
| adc_sclk, 40 MHz | 136.7 | 142.7 | 166.6 | 133.3 |
| guard_clk, 72 MHz | 80.5 | 82.1 | 75.0 | 85.8 |

The design uses 51,680 TRELLIS_COMB, 55,926 TRELLIS_FF, 140 DP16KD and
129 MULT18X18D, 96 cells and 441 flip-flops more than at ba8eb00 (51,584
and 55,485).

The named paths are gone, but the worst eth_tx slack did not grow: 0.24 ns
on seed 2 at 3e10cb6 against 0.41 ns on seed 3 at ba8eb00. The domain has
many paths between 7.2 and 7.8 ns, most of them in the parser and in the
nets from the capture access to the strips, and each netlist change moves
the worst one between them. The request to the post-mortem strips crosses
some 40 rows in one clock (7.24 ns on seed 3), so a further register stage
there would change the store's read latency, which was kept.

## Crossing list

The crossing report failed on every seed of 3e10cb6, and on seed 1 of
ba8eb00, with one unlisted path of `link_words`: the link word's switch flag
into the enable of a timing engine flop whose output Yosys had named after
the register file net it drives (`registers.control_select_...`), so the
destination pattern `timing_unit.*` missed it. The crossing now also names
its destinations by `@timing_engine.sv:*`, and the report passes on all
four seeds and on ba8eb00's seed 1.

## Tests run

| Test | Result at 3e10cb6 |
|---|---|
| post-mortem unit test | 314 passed, 0 failed |
| its plants `group_address_first_block`, `wrong_block`, `no_range_check`, `no_read_gate` | each fails the run (26, 24, 4 and 44 failed checks) |
| its plants `early_pick`, `write_while_frozen`, `status_kept_in_reset` (run at f3cbf9a, whose read side differs only in the grant) | each fails the run |
| request engine unit test (`bridge_request`, the same RTL since f3cbf9a) | 23 passed, 0 failed, its five plants and the four-state plant caught |
| host bridge unit test | 38 passed, 0 failed |
| top-level testbench (`tb/top/run`, 31 scenarios) | 1,674 passed, 0 failed |
| `make fourstate` | passes, no control signal unknown after its reset |
| `scripts/check_copies.py` | passes with 32 group read addresses, and fails on the netlist of ba8eb00, which has none |

`make lint` fails here as on ba8eb00, on bit 32 of `harmonic_status`, which
the package declares and no RTL drives yet.

## Not run

The CI set was not run as a whole (the other unit tests, the pack and the
planted faults of the fault table were not run). No sweep,
coverage or netlist run was made. The snapshot store was not merged, so its
16 block RAMs were not placed with this change.
