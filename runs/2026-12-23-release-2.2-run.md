# Release 2.2 run of commit 64d996d

The release run is `scripts/install` followed by
`make -j7 --output-sync=target full repeat` in a clean clone of commit
64d996d, with an empty `build/` and an empty `HOME`. `make full` runs the
CI test set (with `make fourstate`, `make procedure`, the client's tests,
the two CI client cases and the planted faults), both Murphi models,
`make pnr` on seeds 1 to 4 with the timing report and the crossing report
of every seed that meets timing, `make sweep` (every top-level scenario and
then the long client cases), `make coverage` and `make netlist`;
`make repeat` places and routes the committed seed 3 again from the same
netlist and from one with the identifier inverted. The run took
10,092 s (168 minutes on 15 cores) and exited with status 2: `make sweep`
failed on `full/plant_loop_sweep` (8 checks, README known issues 27 and
28), and every other stage passed.

    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog version 13.0 (stable) (v13_0)
    Rumur version v2025.02.02-1
    Python 3.11.7

The full run of commit a58f25f before it (`runs/2026-12-23-release-2.2-rehearsal.md`)
failed `make repeat`. Its inverted identifier held one more distinct INIT
value, and Yosys had left one LUT4 module per INIT value in the netlist. nextpnr
keeps every name it reads in one table and numbers the nets of
`routed.json` by it, so every net of the second route came out one higher,
although both configurations differed only in the 32 INIT words. Commit
64d996d removes the library modules that no cell uses before the netlist
is written (`hierarchy -purge_lib`), and the identifier comparison no
longer leaves any module or timing arc out. The design module is unchanged
(equal to a58f25f's apart from the identification LUTs' INIT values), and
seed 3 places and routes to the same configuration as before.

## Identification

Block 0 of this build reads, in the netlist smoke test over RGMII:

    [   33.000 us] RELEASE and INTERFACE_REVISION read 0202 and 4     pass  00000202 and 00000004
    [   33.000 us] BUILD_ID and BUILD_FLAGS equal git's               pass  BUILD_ID 89db9c11, BUILD_FLAGS 0, expected 89db9c11 and 0

## Place and route

nextpnr ran on one thread per seed, the four seeds side by side, on the
release 1.0 pin file and the floorplan with the response unit's region.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 80 MHz | 86.6 MHz, 0.95 ns | 88.5 MHz, 1.21 ns | 89.7 MHz, 1.35 ns | 91.8 MHz, 1.61 ns |
| eth_tx_clk | 125 MHz | 119.9 MHz, −0.34 ns, fails | 126.3 MHz, 0.08 ns | 134.5 MHz, 0.57 ns | 133.0 MHz, 0.48 ns |
| eth_rx_clk | 125 MHz | 169.4 MHz | 162.9 MHz | 163.3 MHz | 150.8 MHz |
| link_clk | 100 MHz | 123.6 MHz | 126.4 MHz | 126.8 MHz | 119.8 MHz |
| adc_sclk | 40 MHz | 131.8 MHz | 122.8 MHz | 107.7 MHz | 132.5 MHz |
| guard_clk | 72 MHz | 91.8 MHz | 95.7 MHz | 90.3 MHz | 88.8 MHz |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing paths | | not reported | 953, pass | 953, pass | 953, pass |
| bitstream | | not packed | packed, 1,684,836 bytes | packed, 1,682,186 bytes | packed, 1,681,006 bytes |

    FAIL: seed1: eth_tx_clk at 119.9 MHz misses 125.0 MHz
    runs meeting every check: seed2, seed3, seed4
    committed seed3: meets, other seeds meeting: 2
    timing_report: 4 runs, 1 problems, pass
    pnr: timing report exit status 0, 0 of 3 crossing reports failed

The figures of every seed equal those of the place and route of commit
bb05ad5 (`runs/2026-12-23-response-closure.md`), whose design module is the
same but for the identifier. Seed 1 misses eth_tx_clk on the bridge
parser's match logic (README known issue 1). Worst path of each seed in
eth_tx_clk and dsp_clk, from its `report.json`:

| Seed | Clock | Path | Delay | Longest net |
|---|---|---|---|---|
| 1 | eth_tx_clk | parser: stream count → UDP match | 8.34 ns | 1.62 ns |
| 2 | eth_tx_clk | parser: header → UDP match | 7.92 ns | 2.11 ns |
| 3 | eth_tx_clk | parser: stream count → UDP match | 7.43 ns | 1.63 ns |
| 4 | eth_tx_clk | parser: UDP match chain | 7.52 ns | 1.96 ns |
| 1 | dsp_clk | timing engine: product move → ramp | 11.55 ns | 2.79 ns, the ramp's carry |
| 2 | dsp_clk | channel 2 decimator graph | 11.29 ns | 5.80 ns |
| 3 | dsp_clk | snapshot index → snapshot store phase | 11.15 ns | 2.62 ns |
| 4 | dsp_clk | channel 3 return resampler → remodulator | 10.89 ns | 3.11 ns |

The response unit's fan-out and selection, as the longest routed
connection of each stage (`scripts/response_paths.py` on each seed's
`routed.sdf`):

| Stage | Connections | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| tone source to the two fan-out copies | 72 | 2.00 ns | 2.37 ns | 2.61 ns |
| fan-out copies to the eight leaves | 344 | 3.30 ns | 3.37 ns | 3.21 ns |
| leaves to the channels' remodulators | 880 | 2.46 ns | 2.90 ns | 2.57 ns |
| channels' decimators to the unit's selection | 681 | 3.97 ns | 2.80 ns | 2.85 ns |
| dsp reset release copy 8 to the unit | 1,367 | 6.82 ns | 7.08 ns | 8.43 ns |
| within the unit's core | 5,394 | 4.00 ns | 4.33 ns | 3.54 ns |

None of them is a worst path of its clock. The unit's reset still hangs on
a shared release copy (README known issue 31).

Seed 3's resources, as nextpnr counts the packed design: 56,672
TRELLIS_COMB (68 %), 61,812 TRELLIS_FF (74 %), 291 TRELLIS_RAMW, 157 DP16KD,
134 MULT18X18D and 103 TRELLIS_IO. The crossing table of seed 3 is in the
clock and reset plan (routed delays), and the picture of its placement is
`runs/2026-12-23-release-2.2-seed3-placement.png`.

## Repeat and identifier

    compare_routes: netlists equal apart from 32 INIT values of 32 identification LUTs
    compare_routes: routed.json equal apart from 32 INIT values of 32 identification LUTs
    compare_routes: otfb_top.config equal apart from 32 INIT words of identification LUTs
    compare_routes: pass
    pnr: repeat of seed 3 with the identifier inverted: compare exit status 0, 0 of 2 routes failed, 0 of 3 results missing

The first repeat route and `make pnr` seed 3, both from the release
netlist, are byte-identical (compared after the run):

    66c64b9ad473e449293dc8517d4ca8b6  build/pnr/seed3/otfb_top.bit
    66c64b9ad473e449293dc8517d4ca8b6  build/repeat/first/build/pnr/seed3/otfb_top.bit
    058e4a76e7ef6f8bda0cd90460b0dbf8  build/pnr/seed3/routed.json
    058e4a76e7ef6f8bda0cd90460b0dbf8  build/repeat/first/build/pnr/seed3/routed.json

## Simulation and checks

| Run | Result |
|---|---|
| CI test set (`make test`) | every stage passed: 32 unit testbenches (among them `pins`, 14 passed, the pin file equal to the release 1.0 list), `tb/top/run` 2,230 passed and 0 failed, the client's 60 tests, the CI client cases `basic` and `plant_open_ci`, `make procedure` 17 passed, budget 82.1 dB worst, planted faults 20 of 20 caught |
| `make fourstate` | 1 passed, 603 s, 0 unknown control or data values, 36 host checks passed |
| `make model` | 10 passed: message model 609,843 states, pipeline model 5,101 states |
| `make coverage` | 98.8 % of the RTL lines reached (3,081 of 3,119), the response unit 99.1 % (215 of 217), against 90 % |
| `make netlist` | 28 passed, 0 failed: 187,726 pin comparisons, 0 differences, through the identification read, a switch to h = 51, a link loss with its trip, RF-off held, the clear and a snapshot read |
| `make sweep` | 80 scenarios in 8,107 s, 156,893 checks passed and 8 failed, all 8 in `full/plant_loop_sweep`; then the 18 long client cases, 18 passed |

    top: scenarios took 8107 s
    top: 156893 passed, 8 failed
    client cases: 18 passed, 0 failed
    make: *** [Makefile:82: sweep] Error 1

The failing checks are the closed-loop lines of the mid-sweep plant
scenario, on every input at n = +6:

    closed loop at the revolution harmonics, input 0 FAIL  91 lines, worst 0.0126 of the prediction at 12.4654 MHz, limit there 0.0110
    closed loop at the revolution harmonics, input 1 FAIL  91 lines, worst 0.0132 of the prediction at 12.4687 MHz, limit there 0.0109

Its DAC words equalled the model and its carrier phase passed. The
testbench predicted each line on a comb tooth at the machine's harmonic,
while the design's oscillator and grid follow link words that trail the
machine by about 1.6 µs in a ramp, which the comb at a = 0.875 turns into
about 0.6° at every line (verification section, closed loop in the bench).
This is 0.015 ns of one-turn delay at the carrier, inside the one-turn
limit that the same run met (+0.049 to +0.117 ns mid-sweep against 2 ns).
With the prediction taken from the design's own oscillator and grid
(commit fa40e18, testbench only) the four plant-loop scenarios were run
again on their own after the release run: all pass, the sweep's lines
within 0.38 to 0.90 % against 1.35 to 2.11 %, and the old prediction
(`OTFB_TB_PLANT=machine_teeth`) fails the same 8 checks with the same
figures as this run. The corrected check has not yet run in a whole
`make sweep`.

Figures of the sweep, from the scenario logs:

| Check | Result |
|---|---|
| one-turn path at a fixed f_rev, nominal reference | −0.014 to +0.124 ns, 755 checks |
| the same with the reference 55 ppm fast, and 45 ppm fast and slow | −0.167 to −0.029 ns (80), −0.021 to +0.128 ns (104) |
| one-turn path mid-sweep | +0.049 to +0.117 ns, 40,064 checks |
| switch against the machine's turn less the lock error | −0.513 to +0.373 clocks, 48 switch turns in 29 scenarios |
| 55 ppm settled switch, the specification's outcome | 209 passed, 0 failed |
| ±45 ppm settled switches | 266 passed each |
| oscillator phases through each switch | 0.0001° to 0.0431°, at most 0.86 of the bound, 73 switches |
| drive carrier through each switch | 35 pass, at most 0.72 of the limit; the three negative scenarios fail it |
| grid samples per turn in the 0.25 s sweeps | 43,802, 43,802 and 43,801 turns of exactly 64 |
| worst 16-sample error, 0.25 s sweeps | −57.7 dBc against −50 dBc |
| direct path | 912.59 to 912.70 ns |
| DAC words against the model | 330,508,820 words in 80 scenarios, 0 mismatches |

The long client cases, from their checkers:

| Check | Result |
|---|---|
| fitted delay against the plant's | −0.056 to +0.077 ns, 75 channels, limit 0.25 ns |
| proposed loop phase against the ideal | −0.015° to +0.034°, 75 channels, limit 1° |
| closed loop against the client's prediction (150, 200 kHz, mid-sweep) | 0.10 to 0.26 %, limit 2 %, no saturated launch |
| unexcited detection channel | 8.2e-5 against 2.0e-4 |

Not run in this record: `make growth` (its row in the README names its own
run) and a board.
