# Release 2.0 run of commit dac24e6

The release run is `scripts/install` followed by
`make -j6 --output-sync=target full` in a clean clone of commit dac24e6,
with an empty `build/` and an empty `HOME`. `make full` runs the CI test set
(with `make fourstate` and the planted faults), both Murphi models,
`make pnr` on seeds 1 to 4 with the timing report and the crossing report of
every seed, `make sweep`, `make coverage` and `make netlist`.

The run was made twice on the same commit:

| Run | Machine | Result | Time |
|---|---|---|---|
| A | the machine of the harmonic change's runs | exit 0 | 5,040 s |
| B | a new machine of the same kind (15 cores), with the tools of `build/versions.txt` below | exit 0 | 3,831 s |

The logs of run A were lost with its machine; its figures were read from
them before and are the ones in the README and in the crossing table of the
clock and reset plan. Run B gave the same figure in every line compared
below: the same Fmax, slack and hold result on every clock of every seed,
the same resources, the same crossing table of seed 1, the same test counts
and the same netlist comparisons. The excerpts below are from run B. The
bitstreams of run A were not kept, so the two runs' bitstreams were not
compared byte for byte. The placement picture
`runs/2026-12-22-release-2.0-seed1-placement.png` is seed 1 of run A.

    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog version 13.0 (stable) (v13_0)
    Rumur version v2025.02.02-1

Two earlier attempts at a release run were stopped before run A. The first
(commit 87cf1e8, the same RTL) failed because `make sweep` and the CI
set's top-level run built the same bench binary at once (status 126 on
eight scenarios), and the host bridge's `record_swap` plant no longer
matched its line; commit c08ba3e gives the sweep a bench folder of its own
and moves the plant. The second (c08ba3e) was stopped to add a switch to the
netlist smoke test (dac24e6).

## Place and route

nextpnr ran on one thread per seed, the four seeds side by side, on the
release 1.0 floorplan and pin file. Router2 took 213 s on seed 1 of run B
(282 s in run A).

| Clock | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 80 MHz | 101.6 MHz | 96.8 MHz | 95.4 MHz | 95.6 MHz |
| eth_tx_clk | 125 MHz | 143.9 MHz | 140.0 MHz | 133.7 MHz | 131.2 MHz |
| eth_rx_clk | 125 MHz | 151.7 MHz | 152.6 MHz | 148.5 MHz | 137.8 MHz |
| link_clk | 100 MHz | 131.4 MHz | 132.6 MHz | 128.4 MHz | 122.1 MHz |
| adc_sclk | 40 MHz | 150.4 MHz | 140.7 MHz | 139.9 MHz | 163.1 MHz |
| guard_clk | 72 MHz | 87.4 MHz | 89.4 MHz | 86.5 MHz | 78.6 MHz |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing paths | | 761, pass | 761, pass | 761, pass | 761, pass |
| bitstream | | packed | packed | packed | packed |

    seed1:
      clock          constraint   achieved  setup slack
      dsp_clk            80.0      101.6        2.66 ns ok
      adc_eclk          140.0   not timed
      adc_sclk           40.0      150.4       18.35 ns ok
      link_clk          100.0      131.4        2.39 ns ok
      eth_rx_clk        125.0      151.7        1.41 ns ok
      eth_tx_clk        125.0      143.9        1.05 ns ok
      eth_tx_clk90      125.0   not timed
      guard_clk          72.0       87.4        2.45 ns ok
      reference          40.0     1089.3       24.08 ns ok
      hold: 0 violations reported in the analysis after routing
      ...
      TRELLIS_COMB    51549 of  83640
      TRELLIS_FF      55485 of  83640
      DP16KD            140 of    208
      MULT18X18D        129 of    156
    runs meeting every check: seed1, seed2, seed3, seed4
    committed seed1: meets, other seeds meeting: 3
    timing_report: 4 runs, 0 problems, pass
    crossing_report: 761 cross-domain paths
    crossing_report: 0 problems, pass
    pnr: timing report exit status 0, 0 of 4 crossing reports failed

The smallest margin is eth_tx_clk on seed 4, 0.38 ns. Its path runs from
channel 1's read word register in the post-mortem store to the address pins
of that channel's block RAMs:

    Info:   clk-to-q  0.40  0.40 Source capture.select_word_TRELLIS_FF_Q_30.Q
    Info:    routing  7.05  7.45 Net capture.select_word[17] (31,80) -> (26,82)
    Info:                          Sink capture.channel[1].store.group[1].block[0].memory_block.ADB13
    Info:      setup  0.17  7.62 Source capture.channel[1].store.group[1].block[0].memory_block.ADB13

Every nextpnr log holds the two warnings of overridden clock constraints,
for dsp_clk and guard_clk. The timing report times guard_clk at 72 MHz
(`PASS at 72.00 MHz` in nextpnr's own lines).

`make repeat` is not part of `make full`. It ran afterwards in the clone of
run B on the same netlist (949 s): seed 1 placed and routed twice side by
side gave the same results as each other and as `make pnr`'s seed 1:

    pnr: routed.json identical, 3e8721059db2de05, 241120971 bytes
    pnr: otfb_top.config identical, 7ce85603c55d6ecf, 35627705 bytes
    pnr: otfb_top.bit identical, 4af49647ea77c894, 1530470 bytes
    pnr: repeat of seed 1, 0 of 3 results differ or are missing

The MD5 of all three bitstreams is 85cf3973bf6ca25af3c99b211fa500d0.

## Simulation and checks

| Run | Result |
|---|---|
| CI test set (`make test`) | every stage passed: lint clean on 45 RTL files, generators match, budget 82.1 dB worst, 28 of 28 unit testbenches, top level 1,674 passed and 0 failed, four-state pass, pack, planted faults 6 run and 6 caught (faults 7 and 8 in the switch logic), 1 listed as equivalent, 1 retired |
| `make model` | 10 passed: message model 609,843 states, pipeline model 5,101 states, each broken variant finds its counterexample |
| `make fourstate` | no control signal unknown after its reset, run 20.562 µs past the last release |
| `make sweep` | 55 scenarios and the bench's self-test, 154,433 checks passed, 0 failed; the four negative scenarios failed their named checks as required |
| `make coverage` | 98.8% of the RTL lines reached (2,507 of 2,537), against 90% |
| `make netlist` | 14 passed, 0 failed: 154,014 pin comparisons, 0 differences, through a switch to h = 51 |

    top: scenarios took 3623 s
    top: 154433 passed, 0 failed
    coverage: pass, 98.8% of the RTL lines reached, at least the required 90%
    [  203.000 us] harmonic switch done                               pass  HARMONIC 51, HARMONIC_STATUS 000a0004
    [  203.000 us] every output pin equal on every clock edge         pass  154014 comparisons, 0 differences
    netlist: 14 passed, 0 failed

The sweep's figures, read from its 51 scenario logs other than the four
negative runs:

| Figure | Measured | Limit |
|---|---|---|
| One-turn error at fixed f_rev (150, 175, 200 kHz, T_ext 0 to 3 µs), with and without a switch | −0.014 to +0.124 ns, 484 checks | 1 ns |
| One-turn error after the ADC and dsp restarts | +0.034 to +0.064 ns, 98 checks | 1 ns |
| One-turn error with the reference 55 ppm fast (`full/reference_offset_long`, before its trip) | −0.167 ns worst, 42 checks | 1 ns |
| One-turn error mid-sweep, the switches mid-sweep among them | +0.049 to +0.117 ns, 40,012 checks | 2 ns |
| Direct path, pin to pin | 912.60 to 912.66 ns, 15,344 checks | 1.2 µs |
| Pass-through SNR | 81.0 dB worst, 837 checks | 72 dB |
| Carrier phase against a true one-turn delay, 0.25 s sweeps | 0.044° (h = 30), 0.110° (h = 77), 0.105° (four switches) | 1.6° to 11° |
| Grid samples per turn, 0.25 s sweeps | 43,802 turns of exactly 64 at h = 30 and at h = 77, 43,801 with four switches | exactly 64 |
| Worst 16-sample error | −57.7 dBc (`full/sweep_full_h77`) | −50 dBc |
| ADC latency | 156.391 to 156.400 ns first, 0.000 ns change over every start | equal |
| Mid-scale after reference, link and tag loss and after a flag with nothing armed | 0.161, 4.134, 7.158 and 0.154 µs | 10 µs |
| Board's switch instant against the machine's, less the tag lock error | −0.501 to +0.358 clocks over 23 switches, each on the machine's turn | 1.5 clocks |
| Demodulating and remodulating phase about the predicted instant | 0.0002° to 0.0424°, at most 0.86 of each switch's bound | the bound of each switch |
| Prediction against t_n of sample 0 | −0.0001 to +0.0021 clocks | (reported) |
| Drive carrier outside the switch window | 0.013° to 0.094° over 20 switches | 1.62° to 9.85° per switch |
| Drive carrier within the switch window | 0.037° to 54.1°, at most 0.72 of each switch's limit (54.1° against 75.2° at h 51 to 30, T_ext = 0) | per switch |

The drive's figure of t_s − t_p matched the bundle's within 0.12 clocks on
18 of the 20 switches. On the other two (h 50 to 51 in
`full/switch_175_text0` and h 30 to 77 in `full/switch_sweep`) it reads
exactly +0.00 against +3.38 and +0.94 clocks from the bundle. The bench
prints +0.00 when no 0.5 µs window falls in the interval that it averages,
so that figure was not measured there; the drive check of both switches
passed.

## Not run

No bitstream was loaded on a board. The sweep and the netlist smoke test use
the project's zero-delay primitive models. `make growth` and `make repeat`
are outside `make full`; `make growth` ran at commit 897ecdb, whose RTL
equals dac24e6, with the figures of the timing engine section, and
`make repeat` as above.
