# Release 2.1 run of commit f55a809

The release run is `scripts/install` followed by
`make -j7 --output-sync=target full repeat` in a clean clone of commit
f55a809, with an empty `build/` and an empty `HOME`. `make full` runs the
CI test set (with `make fourstate`, `make procedure` and the planted
faults), both Murphi models, `make pnr` on seeds 1 to 4 with the timing
report and the crossing report of every seed, `make sweep`, `make coverage`
and `make netlist`; `make repeat` places and routes seed 1 again from the
same netlist and from one with the identifier inverted. The run took
7,298 s (122 minutes on 15 cores) and exited with status 2: `make sweep`
failed on its one listed miss, `full/switch_settled_200_reference`
(README known issue 13), and every other stage passed.

    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog version 13.0 (stable) (v13_0)
    Rumur version v2025.02.02-1
    Python 3.11.7

Two release runs before it were stopped: the one of commit 93a0f36 (the
RTL of c4e47c4) when its place and route was ended by mistake together
with another run, and the one of commit c1c7c25 once the place and route
of f918a3f (the same RTL but for the comb input's process) showed the
committed seed missing eth_tx_clk on the bridge's reset net
(`runs/2026-12-22-release-2.1-closure.md`). Commit f55a809 gives the
request engine its own copy of that reset flop.

## Identification

Block 0 of this build reads, in the netlist smoke test over RGMII:

    RELEASE 0x0201, INTERFACE_REVISION 3
    BUILD_ID 0xdea3b60b, BUILD_FLAGS 0, equal to git's for the clone

## Place and route

nextpnr ran on one thread per seed, the four seeds side by side, on the
release 1.0 floorplan and pin file.

| Clock | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 80 MHz | 91.9 MHz, 1.62 ns | 105.7 MHz, 3.04 ns | 91.4 MHz, 1.56 ns | 94.7 MHz, 1.95 ns |
| eth_tx_clk | 125 MHz | 142.3 MHz, 0.97 ns | 151.5 MHz, 1.40 ns | 152.7 MHz, 1.45 ns | 142.8 MHz, 1.00 ns |
| eth_rx_clk | 125 MHz | 165.3 MHz | 152.6 MHz | 164.2 MHz | 161.0 MHz |
| link_clk | 100 MHz | 130.1 MHz | 128.3 MHz | 124.3 MHz | 126.0 MHz |
| adc_sclk | 40 MHz | 153.0 MHz | 145.6 MHz | 128.2 MHz | 141.7 MHz |
| guard_clk | 72 MHz | 96.9 MHz | 96.6 MHz | 90.9 MHz | 82.3 MHz |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing paths | | 953, pass | 953, pass | 953, pass | 953, pass |
| bitstream | | packed, 1,610,324 bytes | packed, 1,605,417 bytes | packed, 1,605,752 bytes | packed, 1,608,540 bytes |

    runs meeting every check: seed1, seed2, seed3, seed4
    committed seed1: meets, other seeds meeting: 3
    timing_report: 4 runs, 0 problems, pass
    pnr: timing report exit status 0, 0 of 4 crossing reports failed

Worst path of each seed in eth_tx_clk and dsp_clk, from its `report.json`:

| Seed | Clock | Path | Delay | Longest net |
|---|---|---|---|---|
| 1 | eth_tx_clk | parser: UDP match chain | 7.03 ns | 1.38 ns |
| 2 | eth_tx_clk | parser: stream count → IP match | 6.60 ns | 1.31 ns |
| 3 | eth_tx_clk | transmitter: byte select → lead register | 6.55 ns | 3.77 ns, the parser's source pop |
| 4 | eth_tx_clk | parser: stream count → IP match | 7.00 ns | 1.86 ns |
| 1 | dsp_clk | dsp reset release (shared copy) → timing bundle fan-out flop | 10.88 ns | 10.20 ns, the reset net |
| 2 | dsp_clk | timing engine multiplier → ramp | 9.46 ns | 2.00 ns |
| 3 | dsp_clk | host crossing access address → register file read | 10.94 ns | 5.05 ns |
| 4 | dsp_clk | post-mortem write strobe → channel 2 group data | 10.56 ns | 6.25 ns |

No path of the snapshot store and none of the post-mortem read side is
among them. Seed 1's timing report, as `flow/pnr.sh check` prints it:

    seed1:
      clock          constraint   achieved  setup slack
      dsp_clk            80.0       91.9        1.62 ns ok
      adc_eclk          140.0   not timed
      adc_sclk           40.0      153.0       18.46 ns ok
      link_clk          100.0      130.1        2.31 ns ok
      eth_rx_clk        125.0      165.3        1.95 ns ok
      eth_tx_clk        125.0      142.3        0.97 ns ok
      eth_tx_clk90      125.0   not timed
      guard_clk          72.0       96.9        3.56 ns ok
      reference          40.0      851.8       23.83 ns ok
      hold: 0 violations reported in the analysis after routing

The crossing table of seed 1 is in the clock and reset plan (routed
delays); the resources of seed 1 are in the floorplan section. The picture
of seed 1's placement is `runs/2026-12-22-release-2.1-seed1-placement.png`.

## Repeat and identifier

    compare_routes: netlists equal apart from 32 INIT values of 32 identification LUTs
    compare_routes: routed.json equal apart from 32 INIT values of 32 identification LUTs
    compare_routes: otfb_top.config equal apart from 32 INIT words of identification LUTs
    compare_routes: pass
    pnr: repeat of seed 1 with the identifier inverted: compare exit status 0, 0 of 2 routes failed, 0 of 3 results missing

The first repeat route and `make pnr` seed 1, both from the release
netlist, are byte-identical (compared by hand after the run):

    60051762048714aa9b34b8213cb54857  build/pnr/seed1/otfb_top.bit
    60051762048714aa9b34b8213cb54857  build/repeat/first/build/pnr/seed1/otfb_top.bit
    e4b31acbc90070644ff3605469b81ec2  build/pnr/seed1/routed.json
    e4b31acbc90070644ff3605469b81ec2  build/repeat/first/build/pnr/seed1/routed.json

## Simulation and checks

| Run | Result |
|---|---|
| CI test set (`make test`) | every stage passed: 30 unit testbenches, `tb/top/run` 2,248 passed and 0 failed in 42 scenarios, `make procedure` 17 passed, budget 82.1 dB worst, planted faults 10 of 10 caught |
| `make fourstate` | 1 passed, 412 s: 70 control signals checked at 135,998 changes and samples to 258 µs, 0 unknown control or data values, 37 checks passed, 41 requests each answered |
| `make model` | 10 passed: message model 609,843 states, pipeline model 5,101 states |
| `make coverage` | 98.7% of the RTL lines reached (2,781 of 2,817), against 90% |
| `make netlist` | 28 passed, 0 failed: 187,726 pin comparisons, 0 differences, through the identification read, a switch to h = 51, a 10 µs link loss with its trip, RF-off held, the clear and a snapshot read |
| `make sweep` | 72 scenarios in 6,931 s, 155,916 checks passed and 10 failed, all 10 in `switch_settled_200_reference` |

    top: scenarios took 6931 s
    top: 155916 passed, 10 failed
    make: *** [Makefile:73: sweep] Error 1

The failed checks of `switch_settled_200_reference` (200 kHz, reference
55 ppm fast, switches 5,120 turns after the lock): the tag left its window,
the drives tripped, and the second switch came a turn late.

    switch on the machine's turn, switch 77 to 76  FAIL  ... +383.093 clocks (1 turns), tag lock error -16.494 clocks, so +399.587 clocks against a limit of 1.5
    no trip but those the scenario expects         FAIL  1 trips after the first accepted clear, 0 expected

Figures of the other scenarios, read from their logs:

| Check | Result |
|---|---|
| one-turn error at fixed f_rev | −0.014 to +0.124 ns (746 checks); −0.167 to +0.061 ns with the reference 55 ppm fast (46) |
| one-turn error mid-sweep | +0.049 to +0.117 ns (40,064 checks) |
| switch instant less the lock error | −0.513 to +0.373 clocks, 45 switch turns in 28 scenarios |
| settled-lock switches | −0.513 (150 kHz), −0.512 (200 kHz), −0.094 and −0.353 (mid-sweep) clocks |
| oscillator phases at the switch | 0.0001° to 0.0431°, at most 0.86 of the bound, 69 switches |
| drive carrier through the switch | 31 pass; 0.013° to 0.102° outside the window, at most 0.72 of the limit |
| TAG_OFFSET procedure, error of the setting | +0.588 (−2.6), +0.588 (+0.4), +0.688 (+2.3), +0.688 (−1.7 after a change), +0.388 (+1.6 settled) clocks; resonator bias −23.56 and −9.53 clocks, refused |
| direct path | 912.596 to 912.662 ns (15,482 checks) |
| pass-through SNR | 81.0 dB worst (890 checks) |
| carrier phase through the 0.25 s sweeps | 0.11° worst |
| grid samples per turn | 43,802 turns of exactly 64 at h = 30 and h = 77, 43,801 in the sweep with four switches |
| worst 16-sample error in the sweeps | −57.7 dBc |
| mid-scale after reference, link, tag loss and an unarmed flag | 0.161, 4.134, 7.158 and 0.154 µs |
| ADC latency | 156.400 ns after every start (156.391 ns with the reference 55 ppm fast), no change over 131 starts |
| DAC words against the model | 312,441,584 words, 0 mismatches |

## Not run

No bitstream was loaded on a board. The sweep and the netlist smoke test
use the project's zero-delay primitive models.
