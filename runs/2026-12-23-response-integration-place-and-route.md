# First place and route with the loop response unit

Commit 0fd505e (the response unit, its fan-out and selection, the client and
testbench merges, the timing engine's own dsp reset copy), `make synth pack`
and `make -j4 pnr` from a clean clone, seeds 1 to 4 side by side on a
machine that was running other simulations at the same time.

Synthesis: 56,556 TRELLIS_COMB, 61,699 TRELLIS_FF, 157 DP16KD and 134
MULT18X18D (release 2.1: 52,643, 58,619, 156 and 129). The placer's estimate
of dsp_clk fell from 78.6 MHz (release 2.1, seed 1) to 58.2 to 62.5 MHz.

| Seed | dsp | eth_tx | eth_rx | link | adc_sclk | guard | Result |
|---|---|---|---|---|---|---|---|
| 1 | 75.06 | 136.20 | 150.81 | 119.55 | 152.16 | 79.07 | dsp misses |
| 2 | 81.31 | 117.97 | 155.18 | 120.76 | 126.55 | 70.09 | eth_tx, guard miss |
| 3 | 75.32 | 121.55 | 149.86 | 99.24 | 128.78 | 73.68 | dsp, eth_tx, link miss; one crossing 8.38 ns over 8.00 ns |
| 4 | 83.33 | 131.18 | 148.48 | 139.94 | 125.63 | 73.86 | meets every clock, crossings pass |

No hold violation on any seed. The timing report failed the run because the
committed seed 1 misses dsp_clk.

Worst paths:

    seed 1 dsp_clk 13.32 ns capture.write_strobe -> capture.channel[0].store.group[3].data, nets 4.98 and 7.13 ns
    seed 2 dsp_clk 12.30 ns snapshot_harmonic -> snapshot_store.event_state, nets 3.10 and 5.21 ns
    seed 3 dsp_clk 13.28 ns capture.write_strobe -> capture.channel[0].store.group[3].data, nets 5.35 and 7.00 ns
    seed 4 dsp_clk 12.00 ns snapshot_index -> snapshot_store.event_state, final net 5.91 ns
    seed 2 eth_tx 8.48 ns bridge.parser.header -> bridge.parser.udp_hit
    seeds 1-4 guard 12.65 to 14.27 ns protection.watchdog -> fault_present -> trip_next -> rf_off IOLOGIC, final net 5.0 to 5.7 ns

Cause. The post-mortem store decoded the write strobe and the pointer once
for each group number and drove the clock enables of that group in all
eight channels from one net across the device. The response unit's 4,124
cells had no anchor and spread over X9 to X109 and Y2 to Y79, into the
bridge region and between the stores' free control logic, so the free
control of both stores and the guard's trip logic moved apart. The guard's
trip logic sat at X37 while the RF-off pin's I/O register is at X126, Y77.

Fix for the next run (bb05ad5): every post-mortem channel takes its own kept
copy of the strobe, the address and the word before its groups decode them
(one more clock for every write, the same contents), and the response
unit's five multipliers and its table are anchored in a region of their own
(X48 to X80, Y36 to Y64) between the strips. The guard's path and the
bridge parser's were left for the run's result.

Placement picture of seed 1: `2026-12-23-response-integration-seed1-placement.png`.
