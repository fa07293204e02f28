# Place and route of release 2.1 before its release run

Two runs of `make pnr` (seeds 1 to 4 side by side, one thread each, the
release 1.0 floorplan and pin file) on the integrated image with the switch
snapshot, the switch rules and the identification, before the release run
of commit f55a809 (`runs/2026-12-22-release-2.1-run.md`). Both ran in the
working checkout; their logs were read for this record and are not kept.

## Run A, commit c4e47c4

The image after the merge of the eth_tx reset copies, the capture block's
registered answers and the snapshot store's arrival flops. `make pnr`
exited 0: the committed seed and seeds 2 and 4 met every clock, and their
crossing reports passed (952 paths on seed 1).

| Clock | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 80 MHz | 85.3 MHz, 0.78 ns | 84.3 MHz, 0.64 ns | 76.8 MHz, −0.52 ns, fails | 85.0 MHz, 0.73 ns |
| eth_tx_clk | 125 MHz | 126.9 MHz, 0.12 ns | 134.8 MHz, 0.58 ns | 125.6 MHz, 0.04 ns | 134.3 MHz, 0.55 ns |
| eth_rx_clk | 125 MHz | 154.6 MHz | 148.3 MHz | 149.3 MHz | 163.7 MHz |
| link_clk | 100 MHz | 130.1 MHz | 136.6 MHz | 123.3 MHz | 127.9 MHz |
| adc_sclk | 40 MHz | 153.0 MHz | 153.2 MHz | 130.9 MHz | 157.5 MHz |
| guard_clk | 72 MHz | 81.4 MHz | 83.0 MHz | 80.8 MHz | 89.5 MHz |
| hold violations | | 0 | 0 | 0 | 0 |

Worst paths, from each seed's `report.json`:

| Seed | Clock | Path | Delay | Longest net |
|---|---|---|---|---|
| 1 | dsp_clk | channel 0's grid index → snapshot event record | 11.72 ns, 8 LUTs | 2.33 ns |
| 2 | dsp_clk | post-mortem write strobe logic → snapshot event record | 11.86 ns, 8 LUTs | 2.69 ns |
| 3 | dsp_clk | channel 0's grid index → snapshot event record | 13.02 ns, 8 LUTs | 2.36 ns |
| 4 | dsp_clk | channel 0's grid index → snapshot event record | 11.77 ns, 8 LUTs | 2.43 ns |
| 1 | eth_tx_clk | post-mortem channel 7 grant → group 2 read word address | 7.88 ns | 2.56 ns, the grant gated with its window copy |
| 2 | eth_tx_clk | eth_tx reset (bridge copy) → request engine | 7.42 ns | 6.74 ns |
| 3 | eth_tx_clk | capture block address bit → its response word | 7.96 ns | 2.92 ns, the bit that also drove the register file |
| 4 | eth_tx_clk | post-mortem channel 6 grant → group 1 read word address | 7.45 ns | 3.95 ns |

The dsp path was the same on every seed: LUTs named after both stores,
because synthesis had shared the decode of the grid index between the
post-mortem and snapshot stores, so the snapshot's event logic started at
channel 0's grid index flops in channel 0's strip. Commit f918a3f feeds the
snapshot store through a kept register stage of its own, takes the window
into each post-mortem grant flop, and gives the capture block a kept copy
of the access for its own decode, with the blocks compared on the lookup
clock.

## Run B, commit f918a3f

`make pnr` exited 1: seeds 2, 3 and 4 met every clock and their crossing
reports passed, and the committed seed 1 missed eth_tx_clk.

| Clock | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 80 MHz | 108.4 MHz, 3.28 ns | 97.0 MHz, 2.19 ns | 96.4 MHz, 2.12 ns | 102.1 MHz, 2.70 ns |
| eth_tx_clk | 125 MHz | 122.3 MHz, −0.18 ns, fails | 136.6 MHz, 0.68 ns | 131.9 MHz, 0.42 ns | 143.6 MHz, 1.03 ns |
| eth_rx_clk | 125 MHz | 141.8 MHz | 161.7 MHz | 170.8 MHz | 166.9 MHz |
| link_clk | 100 MHz | 128.7 MHz | 126.7 MHz | 124.8 MHz | 120.9 MHz |
| adc_sclk | 40 MHz | 135.3 MHz | 140.6 MHz | 121.6 MHz | 141.3 MHz |
| guard_clk | 72 MHz | 84.2 MHz | 91.5 MHz | 80.4 MHz | 88.6 MHz |
| hold violations | | 0 | 0 | 0 | 0 |

| Seed | Clock | Path | Delay | Longest net |
|---|---|---|---|---|
| 1 | dsp_clk | timing engine prediction → switch label | 9.22 ns | 1.92 ns |
| 2 | dsp_clk | timing engine multiplier → ramp | 10.31 ns | 2.35 ns |
| 3 | dsp_clk | timing engine product → ramp | 10.38 ns | 2.05 ns |
| 4 | dsp_clk | timing engine launch → ramp | 9.80 ns | 2.62 ns |
| 1 | eth_tx_clk | eth_tx reset (bridge copy) → request engine | 8.18 ns | 7.50 ns |
| 2 | eth_tx_clk | eth_tx reset (bridge copy) → request engine | 7.32 ns | 6.64 ns |
| 3 | eth_tx_clk | parser frame length → IP match | 7.58 ns | 1.06 ns |
| 4 | eth_tx_clk | parser stream count → ICMP match | 6.97 ns | 1.50 ns |

The snapshot store left the dsp paths: every seed's worst dsp path is now in
the timing engine, and dsp_clk rose by 11 to 23 MHz. Neither eth_tx fix
appears among the worst paths. The bridge's reset net, one last flop of the
synchronizer for the parser, request engine, capture block and transmitter,
ran 7.5 ns to a request engine flop on seed 1. Commit f55a809 gives the
request engine a fifth copy of that flop.
