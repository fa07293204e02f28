# Second place and route with the loop response unit

Commit bb05ad5, `make synth pack` and `make -j4 pnr` from a clean clone,
seeds 1 to 4 side by side, after the first run of 0fd505e
(`2026-12-23-response-integration-place-and-route.md`). Two changes: every
post-mortem channel copies the write strobe, address and word into kept
flops of its own before its groups decode them, and the response unit's
five multipliers and its cosine table are anchored in a region of their own
(X48 to X80, Y36 to Y64) between the strips.

Synthesis: 56,672 TRELLIS_COMB (68 %), 157 DP16KD, 134 MULT18X18D, 103 I/O.
The floorplan anchored 1,122 TRELLIS_COMB and 2,003 TRELLIS_FF of the unit's
core to its region's hard blocks.

| Seed | dsp | eth_tx | eth_rx | link | adc_sclk | guard | Result |
|---|---|---|---|---|---|---|---|
| 1 | 86.58 | 119.95 | 169.38 | 123.62 | 131.80 | 91.76 | eth_tx misses |
| 2 | 88.54 | 126.31 | 162.95 | 126.42 | 122.79 | 95.67 | meets every clock |
| 3 | 89.71 | 134.54 | 163.29 | 126.81 | 107.71 | 90.27 | meets every clock |
| 4 | 91.83 | 133.00 | 150.83 | 119.83 | 132.49 | 88.84 | meets every clock |

Before and after, worst of the four seeds:

| Clock | 0fd505e | bb05ad5 |
|---|---|---|
| dsp_clk | 75.06 MHz | 86.58 MHz |
| eth_tx_clk | 117.97 MHz | 119.95 MHz (seed 1) |
| guard_clk | 70.09 MHz | 88.84 MHz |
| seeds meeting every clock | 4 | 2, 3, 4 |

No hold violation on any seed. Seeds 2, 3 and 4 packed their bitstreams, and
the crossing report of each found 953 cross-domain paths, all listed and
within bound. The response unit adds no crossing.

    FAIL: seed1: eth_tx_clk at 119.9 MHz misses 125.0 MHz
    runs meeting every check: seed2, seed3, seed4
    crossing_report: 0 problems, pass    (seeds 2, 3 and 4)

Seed 1 misses eth_tx on the bridge parser's match logic (8.34 ns,
`bridge.parser.stream_count` to `udp_hit`), one of the many eth_tx paths
near the period that known issue 1 describes. The committed seed moves from
1 to 3, which meets every clock with the widest eth_tx margin of the run;
`flow/pnr.sh check 3 1 2 3 4` on this run's results then passes
(`committed seed3: meets, other seeds meeting: 2`). Worst dsp paths: seed 1
the timing engine's ramp sum (11.55 ns), seed 2 a decimator node (11.29 ns),
seed 3 the snapshot store's phase from its input stage (11.15 ns), seed 4
the return resampler's zero line into the remodulator's operand (10.89 ns).

The tone fan-out and the selection, longest routed connections of each
stage (`scripts/response_paths.py` on `routed.sdf`, seed 3):

| Stage | Connections | Longest |
|---|---|---|
| tone source to the two fan-out copies | 72 | 2.37 ns |
| fan-out copies to the eight leaves | 344 | 3.37 ns |
| leaves to the channels' remodulators | 880 | 2.90 ns |
| channels to the response unit (decimator outputs and drives) | 681 | 2.80 ns |
| shared dsp reset release copy to the response unit | 1,367 | 7.08 ns |
| within the unit's core | 5,394 | 4.33 ns |

Over the four seeds the fan-out copies reach the leaves in 3.21 to 3.37 ns
and the leaves reach the remodulators in 2.46 to 2.90 ns, so neither stage
is near the 12.5 ns period. The longest connection of the unit is its reset,
1,367 sinks on the shared dsp release copy (7.08 ns), which the unit's own
release copy would shorten as the timing engine's did; this was not done.

Placement picture of seed 3: `2026-12-23-response-closure-seed3-placement.png`.
The release run of this image (`make full repeat` from a clean clone) has not
been made.
