# Release 2.3 run of commit fa0c740

The release run is `scripts/install` followed by
`make -j7 --output-sync=target full repeat` in a clean clone of commit
fa0c740, with an empty `build/` and an empty `HOME`. `make full` runs the
CI test set (with `make fourstate`, `make procedure`, the client's tests,
the two CI client cases and the planted faults), both Murphi models,
`make pnr` on seeds 1 to 4 with the timing report, the crossing report of
every seed that meets timing and the lane delay check of every seed,
`make sweep` (every top-level scenario and then the long client cases),
`make coverage` and `make netlist`; `make repeat` places and routes the
committed seed 3 again from the same netlist and from one with the
identifier inverted. The run took
5,919 s (99 minutes on 15 cores) and exited with status 0: every stage
passed.

    Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog version 13.0 (stable) (v13_0)
    Rumur version v2025.02.02-1
    Python 3.13.5

The release changes three things in the RTL, each laid out in this run. The
link frame pin's I/O register is no longer cleared by the link reset, so
the receiver's wait for a gap sees the pin, and a frame that a release cut
is ignored instead of counted in CRC_ERRORS. The tag's synchronizer and edge
detector reset high, so a tag already high at the end of a dsp reset is not
taken as an edge. Each of the 17 ADC lanes passes a DELAYG in the
ECLKBRIDGE_CENTERED mode, because the ADC lane budget without it has
−0.14 ns of hold margin at 1.00 ns of excess clock insertion (I/O timing
section, ADC lanes).

## The run of commit abebe96

The first run of these sources, the same command in a clean clone of commit
abebe96, failed in `make pnr` on the new lane delay check, on every seed:

    check_lane_delays: 17 I/O logic cells in IDDR71 mode in the routed design
    FAIL: adc_data[0]$tr_io$IOL at X0/Y50/IOLOGICA: DELAY.DEL_VALUE 0, not 29
    ...
    FAIL: adc_frame$tr_io$IOL at X0/Y47/IOLOGICC: DELAY.DEL_VALUE 0, not 29
    check_lane_delays: 17 problems
    make: *** [Makefile:75: pnr] Error 1

read_slang writes every parameter of a black box into the netlist, so each
DELAYG carried `DEL_VALUE` 0 beside its `DEL_MODE`. nextpnr-ecp5 0.11.1 sets
the I/O logic's delay from the mode (29 taps for ECLKBRIDGE_CENTERED) and
then takes `DEL_VALUE` over it, unless that is a string that begins with
`DELAY`. The one-cell trial before the run was read with `read_verilog`,
which leaves the default out, and got 29 taps. Commit fa0c740 gives each
DELAYG `DEL_VALUE` "DELAY0", and the netlist check of `make pack` now fails
on a numeric `DEL_VALUE`, which it does on abebe96's netlist. The one-cell
design read with `read_slang` gives 0 taps without the string and 29 with it.

| Seed 3 | abebe96 | fa0c740 |
|---|---|---|
| DEL_VALUE of the 17 lanes | 0 | 29 |
| configuration lines that differ | | 17 DEL_VALUE words and 19 identification LUT INIT words |
| every clock, crossings, `make repeat` | met, pass, pass | met, pass, pass, the same figures |

The routes of both commits place and route alike. abebe96's run took
5,876 s and exited with status 2 on that check alone: its CI test set,
`make model`, `make sweep` (156,938 checks passed, 18 long client cases),
`make coverage`, `make netlist` and `make repeat` passed, on RTL that
differs from the release only in that parameter, which the simulation model
of DELAYG does not read. The first attempt at abebe96 was stopped after 14
minutes and started again from a fresh clone.

## Identification

Block 0 of this build reads, in the netlist smoke test over RGMII:

    [   33.000 us] RELEASE and INTERFACE_REVISION read 0203 and 4     pass  00000203 and 00000004
    [   33.000 us] BUILD_ID and BUILD_FLAGS equal git's               pass  BUILD_ID 583b99ba, BUILD_FLAGS 0, expected 583b99ba and 0

## Place and route

nextpnr ran on one thread per seed, the four seeds side by side, on the
release 1.0 pin file and the floorplan with the response unit's region.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 80 MHz | 83.8 MHz, 0.56 ns | 91.7 MHz, 1.60 ns | 92.1 MHz, 1.64 ns | 85.4 MHz, 0.80 ns |
| eth_tx_clk | 125 MHz | 134.1 MHz, 0.55 ns | 115.7 MHz, −0.64 ns, fails | 138.0 MHz, 0.75 ns | 131.1 MHz, 0.37 ns |
| eth_rx_clk | 125 MHz | 163.4 MHz | 133.4 MHz | 162.5 MHz | 172.0 MHz |
| link_clk | 100 MHz | 101.8 MHz | 134.2 MHz | 136.2 MHz | 114.1 MHz |
| adc_sclk | 40 MHz | 157.5 MHz | 149.9 MHz | 123.2 MHz | 126.3 MHz |
| guard_clk | 72 MHz | 93.4 MHz | 85.7 MHz | 88.4 MHz | 88.4 MHz |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing paths | | 953, pass | not reported | 953, pass | 953, pass |
| lane delays | | 17 of 29 taps | 17 of 29 taps | 17 of 29 taps | 17 of 29 taps |
| bitstream | | packed, 1,688,185 bytes | not packed | packed, 1,681,912 bytes | packed, 1,690,626 bytes |

    FAIL: seed2: eth_tx_clk at 115.7 MHz misses 125.0 MHz
    runs meeting every check: seed1, seed3, seed4
    committed seed3: meets, other seeds meeting: 2
    timing_report: 4 runs, 1 problems, pass
    pnr: timing report exit status 0, 0 of 3 crossing reports failed
    check_lane_delays: every one of the 17 lanes passes its ECLKBRIDGE_CENTERED delay of 29 taps

Seed 2 misses eth_tx_clk on the bridge parser's IP match (README known
issue 1). Against the release 2.2 run, the committed seed 3 gains 2.4 MHz
on dsp_clk and 3.5 MHz on eth_tx_clk. Worst path of each seed in eth_tx_clk
and dsp_clk, from its `report.json`:

| Seed | Clock | Path | Delay | Longest net |
|---|---|---|---|---|
| 1 | eth_tx_clk | capture store block RAM → group data | 7.45 ns | 3.42 ns |
| 2 | eth_tx_clk | parser: header → IP match | 8.64 ns | 2.89 ns |
| 3 | eth_tx_clk | parser: header → UDP match | 7.25 ns | 3.39 ns |
| 4 | eth_tx_clk | parser → request engine group entry | 7.63 ns | 3.73 ns |
| 1 | dsp_clk | dsp release copy 0 → channel 0 remodulator | 11.94 ns | 11.26 ns, the reset net |
| 2 | dsp_clk | register file: access address → block read | 10.90 ns | 1.47 ns |
| 3 | dsp_clk | channel 4 direct path → remodulator | 10.86 ns | 1.86 ns |
| 4 | dsp_clk | register file: access address → block read | 11.70 ns | 5.36 ns |

The response unit's fan-out and selection, as the longest routed
connection of each stage (`scripts/response_paths.py` on each seed's
`routed.sdf`):

| Stage | Connections | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| tone source to the two fan-out copies | 72 | 2.23 ns | 2.03 ns | 2.30 ns | 2.03 ns |
| fan-out copies to the eight leaves | 344 | 3.09 ns | 3.38 ns | 2.78 ns | 3.15 ns |
| leaves to the channels' remodulators | 880 | 3.31 ns | 3.47 ns | 2.48 ns | 3.01 ns |
| channels' decimators to the unit's selection | 681 | 2.34 ns | 2.03 ns | 2.32 ns | 2.16 ns |
| dsp reset release copies to the unit | 1,366 | 10.20 ns | 8.95 ns | 8.32 ns | 8.15 ns |
| within the unit's core | 5,405 | 4.49 ns | 4.15 ns | 4.83 ns | 4.38 ns |

The longest reset nets come from release copy 0 on seeds 1 and 4 and from
copy 8 on seeds 2 and 3 (README known issue 31). None of these is a worst
path of its clock.

Seed 3's resources, as nextpnr counts the packed design: 56,626
TRELLIS_COMB (68 %), 61,812 TRELLIS_FF (74 %), 291 TRELLIS_RAMW, 157 DP16KD,
134 MULT18X18D and 103 TRELLIS_IO. The crossing table of seed 3 is in the
clock and reset plan (routed delays), and the picture of its placement is
`runs/2026-12-24-release-2.3-seed3-placement.png`.

## Repeat and identifier

    compare_routes: netlists equal apart from 32 INIT values of 32 identification LUTs
    compare_routes: routed.json equal apart from 32 INIT values of 32 identification LUTs
    compare_routes: otfb_top.config equal apart from 32 INIT words of identification LUTs
    compare_routes: pass
    pnr: repeat of seed 3 with the identifier inverted: compare exit status 0, 0 of 2 routes failed, 0 of 3 results missing

The first repeat route and `make pnr` seed 3, both from the release
netlist, are byte-identical (compared after the run):

    0f356829b3ba948e824567de0d320df2  build/pnr/seed3/otfb_top.bit
    0f356829b3ba948e824567de0d320df2  build/repeat/first/build/pnr/seed3/otfb_top.bit
    a3aa2d3b89dd8a87f8e1ce192b154c11  build/pnr/seed3/routed.json
    a3aa2d3b89dd8a87f8e1ce192b154c11  build/repeat/first/build/pnr/seed3/routed.json

## Simulation and checks

| Run | Result |
|---|---|
| CI test set (`make test`) | every stage passed: 33 unit testbenches (among them `pins`, 14 passed, the pin file equal to the release 1.0 list; `lane_delays`, 7 passed; `timing_engine`, 176 passed with the cut-tag runs), `tb/top/run` 2,267 passed and 0 failed in 41 scenarios (`link_release` 37 passed), the client's 60 tests, the CI client cases `basic` and `plant_open_ci`, `make procedure` 17 passed, budget 82.1 dB worst, planted faults 20 of 20 caught, the lane delay check of the netlist |
| `make fourstate` | 1 passed, 287 s, 0 unknown control or data values, 36 host checks passed, 41 requests answered |
| `make model` | 10 passed: message model 609,843 states, pipeline model 5,101 states |
| `make coverage` | 98.8 % of the RTL lines reached (3,081 of 3,119), the response unit 99.1 % (215 of 217), against 90 % |
| `make netlist` | 28 passed, 0 failed: 187,726 pin comparisons, 0 differences, through the identification read, a switch to h = 51, a link loss with its trip, RF-off held, the clear and a snapshot read |
| `make sweep` | 81 scenarios in 4,582 s, 156,938 checks passed and 0 failed; then the 18 long client cases, 18 passed |

    top: scenarios took 4582 s
    top: 156938 passed, 0 failed
    client cases: 18 passed, 0 failed
    full: done

The closed-loop lines of the plant scenarios, with the prediction taken
from the design's own oscillator and grid, pass in the whole `make sweep`
for the first time:

| Scenario | Lines from the prediction | Limit |
|---|---|---|
| `plant_loop_150` | 0.14 to 0.23 % | 1.00 % |
| `full/plant_loop_200` | 0.15 to 0.31 % | 1.00 % |
| `full/plant_loop_sweep` | 0.38 to 0.90 % | 1.35 to 2.11 % |

Figures of the sweep, from the scenario logs:

| Check | Result |
|---|---|
| one-turn path at a fixed f_rev, nominal reference | −0.014 to +0.124 ns, 729 checks, and +0.000 to +0.002 ns in 4 with the reference drifting (`link_errors`) |
| the same with the reference 55 ppm fast, and 45 ppm fast and slow | −0.167 to −0.029 ns (80), −0.021 to +0.128 ns (104) |
| one-turn path mid-sweep | +0.049 to +0.117 ns, 40,064 checks |
| switch against the machine's turn less the lock error | −0.513 to +0.373 clocks, 44 switch turns in 28 scenarios, and 2 on the drifting grid's turn (55 ppm) |
| 55 ppm settled switch, the specification's outcome | 209 passed, 0 failed |
| ±45 ppm settled switches | 266 passed each |
| oscillator phases through each switch | 0.0001° to 0.0431°, at most 0.86 of the bound, 70 switches (73 with the negative scenarios) |
| drive carrier through each switch | 35 pass, at most 0.72 of the limit; the three negative scenarios fail it |
| grid samples per turn in the 0.25 s sweeps | 43,802, 43,802 and 43,801 turns of exactly 64 |
| worst 16-sample error, 0.25 s sweeps | −57.7 dBc against −50 dBc |
| direct path | 912.59 to 912.70 ns |
| DAC words against the model | 330,508,820 words in 80 scenarios, 0 mismatches (`link_release` checks the link only) |
| ADC latency | 156.400 ns at a nominal reference over 139 starts |

The switch-turn count of the release 2.2 record (48 in 29 scenarios)
counted the turns differently; the range is the same.

The long client cases, from their checkers:

| Check | Result |
|---|---|
| fitted delay against the plant's | −0.071 to +0.155 ns, 75 channels, limit 0.25 ns |
| proposed loop phase against the ideal | −0.013° to +0.026°, 75 channels, limit 1° |
| closed loop against the client's prediction (150, 200 kHz, mid-sweep) | 0.07 to 0.21 %, limit 2 %, no saturated launch |
| unexcited detection channel | 8.7e-5 against 2.0e-4 |

The client runs on wall-clock time beside the simulation, so its points
land at other simulated times than in the release 2.2 run, which gave
−0.056 to +0.077 ns, −0.015° to +0.034° and 0.10 to 0.26 %.

Not run in this record: `make growth` (its row in the README names its own
run), a timing check of the ADC lanes (nextpnr does not time IDDR71B, and
the lane budget rests on assumed figures) and a board.
