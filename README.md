# One-turn feedback image

This repository holds the production FPGA image of an eight-cavity one-turn
feedback board for the low-level RF of a hadron synchrotron. The image runs on
an LFE5U-85F, speed grade 8, in the CABGA381 package, and is written in
SystemVerilog for the open-source flow (Yosys, nextpnr-ecp5, ecppack).

Each of the eight channels demodulates its cavity probe (octal 14-bit ADC at
40 MS/s on 16 LVDS lanes) with an oscillator at h·f_rev, decimates to 20 MS/s,
resamples onto a grid of 64 samples per turn, runs a recursive one-turn comb,
resamples back to 40 MS/s, adds a direct path and remodulates onto one half of
a dual 14-bit DAC. The revolution frequency arrives once per microsecond on an
LVDS link, a tag labels each turn, and the host reaches registers and the
post-mortem store over RGMII Ethernet. A guard domain on the internal
oscillator zeroes every drive and raises RF-off on any fault. The harmonic
number changes mid-ramp with phase continuity: the host arms the new h and
loop phases, and the machine's timing system marks the switch turn with a
flag in the revolution link. A response unit adds a tone to one channel's
drive and correlates the probes with it, so that the host client in
`client/` can measure each cavity's path outside the FPGA and propose
EXTERNAL_DELAY and the loop phases.

The documents are in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, arithmetic of every unit, the loop response measurement and the host client, budgets, clocks and resets, protection, I/O timing, verification plan |
| `doc/interface.rst` | pins and banks, revolution link, register map, host protocol |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/commissioning.rst` | commissioning a board in a lab: the identification, the first power-up, the TAG_OFFSET procedure, measuring each channel's response, setting EXTERNAL_DELAY and the loop phases, closing the loop, arming a switch, reading a snapshot and the post-mortem store |
| `runs/` | records of the place-and-route and release runs |

## Building and testing

You need Yosys with `read_slang`, nextpnr-ecp5 and ecppack, Verilator 5,
Icarus Verilog, g++, Python 3 with the packages in `scripts/requirements.txt`,
and rumur for the protocol models. On a Debian 13 machine you install them
once, as root, with

    scripts/install

(or `make install`). It installs the Debian packages (build-essential, git,
pip, venv and rumur among them), installs Debian's FPGA tools only where a
command is missing, checks that Yosys has `read_slang`, that nextpnr has the
static placer and that the Trellis database is in
`/usr/local/share/trellis`, and writes the tool versions to
`build/versions.txt`. The pinned Python packages go into `.venv`, made from
the `python3` on your `PATH`, because pip may not replace the numpy that
Debian's `/usr/bin/python3` carries. `make` puts `.venv/bin` first on `PATH`
for every stage, so to run a script by hand you use `.venv/bin/python3` or
activate the environment first. `.ci/run` calls the step before the tests.
Debian's own Yosys has no `read_slang`, so on a machine without the
project's Yosys build the step stops with that message.

The test command, which CI runs, is

    make -j4 --output-sync=target test

It lints every RTL file with Verilator, checks that the generated filter
tables match their generator and their targets, runs the pass-through budget,
runs the host client's tests against a fake board, runs all unit testbenches (each compares its RTL with the C++ model on every
clock and checks its figures), runs the top-level testbench on the real
`otfb_top`, runs the host client's own commands against it through the
bench's UDP gateway (`make client-top`, after `make top`), runs `otfb_top` from power-up in Icarus with four-state logic
(`make fourstate`, about 7 minutes), synthesizes the whole design with Yosys,
checks that synthesis kept the register copies that the floorplan relies on
and put the fixed input delay in front of every ADC lane, packs it with
nextpnr, and applies the planted faults of
`tests/cases/faults/table.tsv` to copies of the tree, four at a time, each
of which must be caught. Synthesis starts first, because it is the longest
stage.

CI no longer runs four top-level scenarios of about 4 minutes each. They
run with `make sweep` in `tests/cases/top/full/`, and CI cases exercise the
same logic:

| Scenario now in `make sweep` | CI case that covers its logic |
|---|---|
| `tag_procedure_minus_2p6`, `tag_procedure_plus_2p3` | `tag_procedure_plus_0p4` (the whole procedure at another probe offset and frequency) and `make procedure` (the procedure on committed dumps) |
| `tag_procedure_resonator` | `make procedure`, whose committed cases include the refusal of a biased path |
| `postmortem_reference` | `protection_reference` (the reference loss, the guard's hold and the recovery), `postmortem_switch` and `snapshot_trip` (the post-mortem record and readback over RGMII), and the post-mortem unit test (the whole store) |

Runs outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models of the host protocol (rumur, about 80 s) |
| `make pnr` | place and route on the floorplan, seeds 1 to 4 side by side, the timing report of every seed, the bitstream and the crossing report (`build/pnr/seedN/crossings.txt`) of every seed that meets timing, the ADC lane delays that nextpnr wrote on every seed, and a failure on any timing, crossing or delay problem |
| `make repeat` | synthesizes a second netlist with the build identifier inverted, places and routes one seed (`REPEAT_SEED`, default the committed seed 3) from each side by side, and requires the netlists, `routed.json` and textual configurations to be identical apart from the INIT values of the 32 identification LUTs |
| `make growth` | synthesizes the oscillator and the timing engine alone at release 1.0 and in the working tree, places each out of context at 107 MHz, and fails on more than a tenth more LUTs or flip-flops, an added block RAM or multiplier, or a miss of 107 MHz (about 4 minutes) |
| `make sweep` | every top-level scenario, with the 0.25 s sweeps, the restarts at every divider phase and the switches with a settled lock (81 scenarios, 4,582 s in the release 2.3 run), then the 18 long client cases, three at a time |
| `make coverage` | line coverage of the top-level testbench against the specification's 90% |
| `make netlist` | the smoke test of the synthesized netlist against its source at the pins (a 30-minute Verilator build) |
| `make full` | the CI test set and `make model`, `pnr`, `sweep`, `coverage` and `netlist` (5,919 s (99 minutes) with `make -j7 --output-sync=target full repeat` on 15 cores for release 2.3) |

`build/` holds every result. Stages are rerun when the content of their
inputs changes, so `make full` on a clean checkout rebuilds everything from
committed files.

## Status

The main branch holds release 2.3, commit fa0c740 (BUILD_ID 0x583b99ba),
and after it documents and run records only. Every figure below names the
run and commit it comes from. A row that names no commit comes from the
release 2.3 run of commit fa0c740,
`make -j7 --output-sync=target full repeat` from a clean clone with an
empty `HOME` after `scripts/install` (`runs/2026-12-24-release-2.3-run.md`):
the CI test set, both protocol models, `make pnr` on four seeds,
`make sweep` (81 scenarios and the long client cases), `make coverage`,
`make netlist`, `make fourstate` and `make repeat`. `make growth` is not
part of `make full`; its row
names its run. Unit figures come from the unit testbenches. The timing
report lists adc_eclk and eth_tx_clk90 as not timed, because they clock only
I/O cells that nextpnr has no timing for (the ADC's IDDR71B gearboxes and
CLKDIVF, and the ODDRX1F of `rgmii_txc`), so the ADC lane budget and the
RGMII transmit budget cover them instead (clocks and resets section).

### Met

| Requirement | Limit | Measured |
|---|---|---|
| Every clock met, setup and hold, on the committed seed and one of three others, all four reported (`make pnr`) | 80, 125, 125, 100, 40 and 72 MHz, no hold violation | seeds 1, 3 and 4 meet every clock; seed 3 (committed): dsp 92.11, eth_tx 138.01, eth_rx 162.55, link 136.20, adc_sclk 123.20, guard 88.44 MHz; worst of the three: dsp 83.77, eth_tx 131.06, eth_rx 162.55, link 101.76, adc_sclk 123.20, guard 88.37 MHz; seed 2 misses eth_tx at 115.71 MHz (known issue 1); 0 hold violations on all four |
| Bitstream of every seed that closes, packed by `make pnr` | packs | seeds 1, 3 and 4 packed (none committed) |
| Clock crossings in the routed design (`scripts/crossing_report.py`, run by `make pnr` on every seed that meets timing) | listed and bounded | 953 paths on each of seeds 1, 3 and 4, all listed in `constraints/crossings.tsv`, all within bound |
| One seed placed and routed twice (`make repeat`), the second time from a netlist with every bit of the identifier inverted (seed 3) | byte-identical, and the identifier moves no cell or wire | the two netlists, `routed.json` files and configurations equal apart from the 32 INIT values of the identification LUTs; the first run's `routed.json`, configuration and bitstream identical to `make pnr` seed 3 of the same run (bitstream MD5 0f356829b3ba948e824567de0d320df2) |
| Resources (seed 3) | 83,640 LUT4, 208 EBR, 156 MULT18 | 56,626 TRELLIS_COMB (68%), 61,812 FF (74%), 157 DP16KD, 134 MULT18X18D; release 2.2 56,672, 61,812, 157 and 134 |
| Pins, banks and I/O standards equal to release 1.0 (`constraints/pins_release_1.0.tsv`) | exact | passes, and fails on a swapped pair of DAC pins and on a missing list |
| One-turn path plus T_ext at fixed f_rev (150, 175, 200 kHz, T_ext 0 to 3 µs), with and without a switch, and after the ADC and dsp restarts | 1 ns | −0.014 to +0.124 ns (729 checks, and +0.000 to +0.002 ns in 4 more with the reference drifting); −0.167 to −0.029 ns with the reference 55 ppm fast (80 checks); −0.021 to +0.128 ns with the reference 45 ppm fast and slow (104 checks) |
| One-turn path mid-sweep (0.25 s sweeps at h = 30 and 77, the sweep with four switches, and the short sweeps) | 2 ns | +0.049 to +0.117 ns (40,064 checks) |
| Harmonic change at the machine's turn: the board's switch instant against the machine's, less the tag lock's error | 1.5 clocks | −0.513 to +0.373 clocks, 44 switch turns in 28 scenarios, each on the machine's turn, and 2 more on the turn of the drifting grid in the 55 ppm scenario below |
| The same with a settled lock, 5,120 turns or more after it, at 150 and 200 kHz and mid-sweep at 200 kHz/s | 1.5 clocks, and the release 2.0 checks | −0.513, −0.512, −0.094 and −0.353 clocks, each on the machine's turn, every DAC word equal to the model, no trip; at 200 kHz with the reference 45 ppm fast and slow −0.398, +0.313, +0.373 and −0.340 clocks, every check passed (266 in each scenario) |
| The settled switch at 200 kHz with the reference 55 ppm fast, beyond the tag trim's range | the harmonic change section: a tag fault that trips, drives at mid-scale within 10 µs, RF-off held, each switch on the turn of the drifting grid | the tag fault at 14,550 µs with the lock error at the window's edge (−13.0 clocks against 12.5), mid-scale 3.818 µs after the tag, RF-off 33 ns after the fault, a clear refused, the drives held at mid-scale to the end; the first switch on the machine's turn, the second one turn late as the rule gives (−0.039 and −0.413 clocks less the lock error); 209 checks passed (known issue 13) |
| Demodulating and remodulating phase against the piecewise integral on every launch through each switch | the bound of the harmonic change section | 0.0001° to 0.0431°, at most 0.86 of each switch's bound (73 switches) |
| Drive carrier against an ideal phase-continuous carrier through each switch | the verification plan's limits | 35 switches pass; 0.013° to 0.253° outside the switch window, up to 54.1° within it, at most 0.72 of each switch's limit; the two switches of the 55 ppm scenario are checked for mid-scale instead, and the three negative scenarios fail it as they must |
| TAG_OFFSET procedure on the top level, probe path offset by −2.6, +0.4, +2.3, −1.7 (after a TAG_OFFSET change) and +1.6 clocks (settled lock), with the converter's noise | within one clock of the ideal, and the drive's carrier through the next switch within its limit | +0.588, +0.588, +0.688, +0.688 and +0.388 clocks; each next switch passes; with a detuned resonator in the path the step sizes read −23.56 and −9.53 clocks of bias (against −23.06 and −9.03 predicted) and the procedure refuses |
| Snapshot read over RGMII: armed for a switch, triggered, with a trip while armed and while frozen, a dsp reset armed and frozen, and a second switch while frozen | every word equal to the model's comb input at its turns, the record right | passes in every snapshot scenario of the CI set and `make sweep`, the post-mortem record of each trip intact |
| Switch rules: TAG_OFFSET and EXTERNAL_DELAY refused while armed, the arm refused before the grid settles, a flag before it a harmonic fault, a missed tag before a committed switch | the register map and the harmonic change section | passes (scenarios `switch_settle` and `switch_tag_missing`, and the register file and harmonic unit tests) |
| Direct path, ADC pins to DAC pins | 1.2 µs | 912.59 to 912.70 ns |
| Pass-through SNR, full-scale tone, carrier offsets up to ±1.0 MHz | 72 dB | 81.0 dB worst |
| Carrier phase against a true one-turn delay through the 0.25 s sweeps (h = 30, 77) | 1.6 to 11 ° | 0.11 ° worst |
| Grid samples per turn through each 0.25 s sweep from 150 to 200 kHz at 200 kHz/s | exactly 64 | 43,802 turns of exactly 64 at h = 30 and at h = 77, 43,801 in the sweep with four switches |
| Samples lost or repeated through the 0.25 s sweeps | none | none (worst 16-sample error −57.7 dBc against −50 dBc) |
| Drives at mid-scale after reference, link and tag loss, and after a flag with nothing armed | 10 µs | 0.161, 4.134, 7.158 and 0.154 µs |
| RF-off held until cleared, clear refused while a fault is present | | passes |
| Every DAC word at the pins equals the bit-exact model | exact | 0 mismatches in every scenario that compares them (330,508,820 words in 80 of the 81 scenarios; `link_release` checks the link only) |
| ADC latency the same after the adc and dsp restarts over all seven divider phases, each followed by a one-turn check | exact, 1 ns | 156.400 ns after every start at a nominal reference (156.391 to 156.393 ns with the reference 55 ppm fast, 156.408 ns with it 45 ppm slow), no change within a scenario over 139 starts |
| Registers, arming, cancel, refusals and post-mortem readback across a switch over RGMII | | passes (the CI set and the scenarios of `make sweep`) |
| Line coverage of the RTL by the top-level testbench (`make coverage`) | 90% | 98.8% (3,081 of 3,119 lines), the response unit 99.1% (215 of 217), the remodulator 100% |
| Netlist smoke test: output pins on every clock edge, through a switch to h + 1, a link loss with its trip, RF-off held, the clear and a snapshot read, and the identification (`make netlist`) | equal | 187,726 comparisons, 0 differences, 28 checks passed; BUILD_ID 583b99ba, BUILD_FLAGS 0, RELEASE 0x0203 and INTERFACE_REVISION 4 read over RGMII, equal to git's; HARMONIC 51 after the switch; the snapshot frozen, its record and words read and resumed; 157 DP16KD and 134 MULT18X18D in the netlist |
| No control output or DAC and RGMII data unknown after the point the specification gives (`make fourstate`, in CI), with host traffic over RGMII, an armed switch with its snapshot, a host trip with its clear and a dsp reset with the link running | none | none: 70 control signals checked at 135,998 changes and samples to 258 µs, 36 host checks passed, every one of 41 requests answered |
| Link inputs and RF-off in the I/O registers of their pins (`make pack`) | IOLOGIC | 3 of 3 |
| Fixed input delay in front of every ADC lane (`scripts/check_lane_delays.py` in `make pack` and `make pnr`) | the ADC lane budget of the I/O timing section | 17 DELAYG in the ECLKBRIDGE_CENTERED mode, each straight from its pin; 29 taps in the I/O logic of each of the 17 lanes on all four seeds; the check fails on the netlist and the routes of commit abebe96, whose lanes got 0 taps, and on 7 written cases |
| ADC lane budget, clock path excess and lane delay included (I/O timing section) | positive setup and hold margin | 0.42 ns setup and 0.61 ns hold on assumed figures, −0.14 ns of hold without the delay (known issue 32) |
| Link reset released inside a frame, at power-up with words running and through RESET_CONTROL at bits 8, 32 and 56 (`link_release`, in CI) | the link section: the cut frame neither collected nor counted | CRC_ERRORS, SEQUENCE_ERRORS, RANGE_ERRORS and LINK_DROPPED as expected after each (0 after the three host releases), the next whole word accepted, 37 checks passed; the receiver before the fix read CRC_ERRORS 1 after every release |
| dsp reset ended while the tag is high (`timing_engine` unit test, runs `cut`) | the tag path: the cut tag ignored | 12 runs pass with the model equal on every clock; with the detector reset low, 10 of 12 relabel one turn early from the cut tag |
| Oscillator error with Taylor correction | −100 dBc | −101.4 dBc rms, −107.1 dBc worst spur |
| Decimator stopband from 8.6 MHz, coefficients and RTL | −97 dB | −98.0 dB and −97.8 dB |
| Each Farrow resampler over ±1.0 MHz at 9.6 MS/s | −80 dBc | grid −98.4 dBc, return −85.6 dBc |
| Pass-through SNR budget (`scripts/budget.py`) | 72 dB | 82.1 dB worst of 15 cases |
| Host protocol model-checked | | message model 609,843 states, pipeline model 5,101 states, no error, every broken variant finds its counterexample |
| Pin file against the Trellis database | | passes, and fails on each of 7 bad inputs |
| Oscillator and timing engine against release 1.0 (`make growth` at commit c1c7c25, whose oscillator and timing engine equal f55a809's) | a tenth more LUTs or flip-flops, no added block RAM or multiplier, 107 MHz alone | oscillator as at release 1.0: 251 TRELLIS_COMB, 240 FF, 1 DP16KD, 1 MULT18X18D, 176.4 MHz; timing engine 2,325 TRELLIS_COMB against 2,356 (limit 2,592), 3,219 FF against 3,282 (limit 3,610), 0 DP16KD, 1 MULT18X18D as before, 117.6 MHz |
| Snapshot store, unit test | the snapshot section | 1,660 checks passed, 0 failed, at 125 and 25 MHz eth_tx; the smoke test 47,193 passed |
| Switch rules and identification in the register file, unit test | the register map | 1,086 checks passed, 0 failed |
| Lock loop with the trim's 115-clock lag (timing engine test) | within 0.0005 clocks of the sampled-loop analysis | within 0.00011 clocks in every turn at 150 and 200 kHz (known issue 6) |
| TAG_OFFSET procedure (`make procedure`, in CI, on committed dumps) | the TAG_OFFSET procedure section | 17 checks passed |
| Loop response unit alone out of context (commit a1f5de6, `runs/2026-12-23-response-unit-out-of-context.md`) | 107 MHz, the budget of the response section | 165.56 MHz; 1,366 TRELLIS_COMB, 2,044 FF, 1 DP16KD, 5 MULT18X18D |
| Response unit against the model and the specification, unit test (commit 7e255a9) | every word equal, the sums exact | 15 checks passed, 17.2 M clocks; every tone word, product, sum and result equal to the model on every clock; S_Y and S_A equal to 128-bit sums of the bench's own in 54 windows, exact at k = 22 with full-scale words; 12 planted faults and 2 bad cases each caught |
| Three-term sum, drive word and saturation flag, remodulator unit test (commit 7e255a9) | exact, and release 2.1's word with the tone off | 11 checks passed; 95,002 codes with the tone off equal to the release 2.1 formula |
| Response registers and their refusals, register file unit test (commit 7e255a9) | the response section's table and requests that meet | 1,541 checks passed, 0 failed |
| Register map: the client's table against the register file's decode and the documents (`tb/unit/register_map`) | equal | 12,288 addresses read and written, 10 checks passed; fails on a missing table, a wrong access, an extra decoded address and a dropped row |
| Closed loop through the testbench's plant, all eight loops at the verification gains with the ideal settings | the plant section's limits | `plant_loop_150` (in CI), `full/plant_loop_200` and `full/plant_loop_sweep` (set C from 150 kHz at 200 kHz/s): lines at the harmonics within 0.14 to 0.31 % of the prediction at a fixed f_rev and 0.38 to 0.90 % mid-sweep against 1.35 to 2.11 % there, every DAC word equal to the model; `full/plant_phase_error` fails its carrier phase as it must; with the prediction on the machine's harmonics (`OTFB_TB_PLANT=machine_teeth`, commit fa40e18) the sweep fails 8 checks at 1.22 to 1.32 % (known issue 28) |
| Host client (`make client`, in CI, against a fake board) | the host client section | 60 tests passed; planted faults 13 to 19 in the client each caught in the whole `make faults` |
| Host client cases through the gateway and the plant (`make client-top` in CI and the long cases of `make sweep`) | fitted delay 0.25 ns, loop phase 1°, closed loop 2 % | 20 cases passed: fitted delays within −0.071 to +0.155 ns of the plant's, loop phases within −0.013° to +0.026° (75 channels each), closed loops at 150, 200 kHz and mid-sweep within 0.07 to 0.21 % of the client's prediction with no saturated launch, the unexcited channel at 8.7e-5 against 2.0e-4; the release 2.2 run gave −0.056 to +0.077 ns, −0.015° to +0.034° and 0.10 to 0.26 %, because the client runs on wall-clock time beside the simulation, so its points land at other simulated times with other noise from run to run; per-case figures of the earlier runs in `runs/2026-12-23-client-cases.md` |
| CI from a clean clone (`bash .ci/run` as root with an empty `HOME`) | 15 minutes | 9 min 6 s (546 s) and exit 0 at commit f5b98d1, which differs from this commit in the README only, on an otherwise idle machine; 8 min 43 s (523 s) at commit cb2a3e7; 11 min 43 s (703 s) at commit a2ec92c with the release 2.3 run's 0.25 s sweeps running beside it; 10 min 49 s (649 s) at commit 0e8f98a with two place and route runs beside it; 14 min 34 s (874 s) at commit 81ef3b4 for release 2.2 on an otherwise idle machine; synthesis and the pack are the longest path |
| Planted faults in CI | all caught | 20 run, 20 caught (7 of them in the host client and 3 in the response unit and its registers), 1 listed as equivalent, 1 retired with its line |

### Open

| Item | State |
|---|---|
| Board | nothing has run on a board; the assumed I/O figures, among them the match of the ADC lane delay to the bit clock's path, and the LVDS termination are unchecked (known issues 5, 12, 15 and 32) |
| d_P, the probe-to-mixer delay of the switch, on a board | derived as 5.512 clocks for the testbench's board delay; on a board it follows the ADC latency and the converter's own pipeline latency, which the procedure measures (known issues 2 and 25) |
| eth_tx_clk margin | seed 2 misses eth_tx_clk at 115.71 MHz on the bridge parser's match logic, and the three seeds that meet have 0.37 to 0.75 ns of slack; the domain has many paths near its worst, and each netlist change moves them (known issue 1) |
| The path fit on a board | shown on the testbench's plants only, whose form is the fit's own model (known issue 29) |

## Known issues

1. **eth_tx_clk has many paths near its worst.** In the release 2.3 run
   seed 2 misses eth_tx_clk at 115.71 MHz on the bridge parser's IP match
   (8.64 ns from a header flop to `ip_hit`), and seeds 1, 3 and 4 meet it
   with 0.37 to 0.75 ns of slack. In the release 2.2 run seed 1 missed it
   at 119.95 MHz on the UDP match, and seeds 2 to 4 met it with 0.08 to
   0.57 ns. The four seeds of the release 2.1 run met it with 0.97 to
   1.45 ns. The run before that (commit f918a3f) missed it on the
   committed seed on the bridge's reset net, which the request engine's
   own reset copy removed (`runs/2026-12-22-release-2.1-closure.md`). Each
   netlist change, also one outside the eth_tx domain, moves the worst path
   among these, so any change needs the full place and route again.
2. **d_P follows the board's ADC latency.** The switch instant uses
   d_P = 5.512 clocks, derived from one sample traced through the top level
   (commits a932de6 and f142a49): 143.9 ns (11.512 clocks) from a frame's
   first bit at the ADC pins to the start of the clock with `adc_valid`, at
   the testbench's board delay of 6.1 ns, less the 6 clocks of the mixing
   phase. TAG_OFFSET is d_p + 56.012 clocks, rounded, where d_p runs from
   the tag pin to the ADC pins and so holds the converter's own latency. The
   earlier 6.5 to 7.5 clocks took an ADC figure that runs to the edge that
   ends the clock with `adc_valid`, and a launch wait that does not occur.
   On a board the ADC latency moves with the board delay (d_P is 4.800
   clocks at 15 ns in the testbench), as `CARRIER_DELAY` does, so TAG_OFFSET
   must follow the board's own latency. The ADC section's latency table
   counts its board delays from a falling reference edge, 12.5 ns off its
   own definition, which is why it gives 131.4 ns at 6.1 ns where the top
   level gives 143.9 ns; a top-level trace at 18.6 ns gives 131.4 ns.
3. **Scenarios act at fixed times.** A top-level scenario schedules each
   host action at a time and runs it once the action before has finished.
   When a window read became two eth_tx clocks slower, a 1,024-word snapshot
   readback took about 33 us longer and ran into the next arm, clear or
   measurement window of five scenarios, which then failed (review row
   SD7). Those scenarios now leave 60 us more after each readback; a slower
   read path can move an action past its slot again, and a check then fails.
4. **A sample 0 within 0.01 clocks of the turn threshold** (0.02 clocks in
   a 200 kHz/s sweep) can be switched on or passed over, because the
   prediction's error is that large. The tests accept either turn there.
5. **The link input budget is assumed.** The link pins are sampled in their
   I/O registers, so placement no longer moves the data delay. nextpnr has
   no timing for the I/O logic, and the 0.60 ns hold margin rests on assumed
   device figures.
6. **The tag trim acts 115 clocks after its tag.** The tag judgement and
   trim update run one bit per clock since the harmonic change, so the first
   14 (150 kHz) to 19 (200 kHz) grid samples of a turn still step with the
   trim before. Analysed as a sampled loop with that lag, the lock has a
   phase margin of 65.46° and 65.45° against 65.49° with the trim acting at
   once, a step overshoot of 20.81 % and settles within 2 % after 3,542 and
   3,541 turns (23.6 and 17.7 ms). The timing engine test measures a 6-clock
   step of the tag's phase at both frequencies within 0.00011 clocks of that
   loop in every turn, against a limit of 0.0005 clocks, where the loop
   acting at once lies 0.0028 and 0.0037 clocks away (commit dca923d). A tag
   113 clocks after the one before is bad, and one 114 clocks after it is
   judged like any other, as the test checks.
7. **Multipliers exceed the requirements' table.** The return resampler's
   set unit uses four MULT18X18D per channel, so the release netlist holds
   134 of the 156 against the 106 of the requirements' table.
8. **The floorplan fixes only the hard blocks.** The static placer's solver
   does not see regions, so each channel's logic is pulled into its strip by
   its anchored multipliers and block RAMs, and the decimators, which have
   none, drift by up to one strip.
9. **The four-state run covers one scenario.** It starts every RTL
   flip-flop and memory without an initial value at X and runs one
   power-up with host traffic over RGMII, one switch with its snapshot, one
   host trip and one dsp reset from the host. The reference, link and tag
   are never lost and the guard is never reset. The DAC and RGMII data
   pins are unknown until the third edge of their clocks, because the flops
   that feed them have no initial value, and the run checks them from that
   edge on.
10. **The DP16KD model is not checked against silicon or against the
    vendor's memory guide text.** Every mode the image uses is checked
    against expected values written from the block's behaviour as the
    project understands it (the guide could not be read here) and against
    Yosys's memory mapping. A write while a port's reset is held and a
    collision of the two ports are not checked.
11. **Synthesis merges the DAC and post-mortem trip synchronizers.** RF-off
    is kept apart from the trip latch in its pin's output register.
12. **Silicon behaviour of IDDR71B word order and ALIGNWD** is taken from the
    project's own models and is unchecked on a board. `EXPECTED_FILL` of the
    ADC crossing must be set per board from its start-fill status.
13. **The tag lock settles slowly.** The PI trim has a time constant of 1024
    turns, and a frequency error present at lock overshoots by about 0.02
    grid samples per ppm. Every switch of the CI set falls 90 to 120 µs
    after the lock. `make sweep` adds switches 5,120 turns or more after the
    lock at 150 and 200 kHz and mid-sweep at 200 kHz/s, which pass every
    check with lock errors of −0.008 to +0.372 clocks and the board's
    instant 0.094 to 0.513 clocks before the machine's once the lock error
    is taken off (commit f142a49, and again in the release 2.1, 2.2 and 2.3
    runs).
    The same switches with the reference 45 ppm fast and slow, inside the
    trim's range of ±49.6 ppm, pass every check (commit 4f4b3ab and the
    release 2.2 and 2.3 runs). With the
    reference 55 ppm fast, beyond the range, the tag leaves its window at
    14.55 ms, the drives trip, and the grid drifts from the machine's turns,
    so the second switch, with the low lead, comes one turn late. The
    release 2.1 run expected no trip and the machine's turn there, which the
    specification does not promise, and listed the scenario as its one
    miss. The scenario now checks the specification's outcome: the tag
    fault at the window's edge, mid-scale and RF-off held, a clear refused
    and each switch on the turn that the lead window gives with the lock
    error added (harmonic change section). It passes (commit 4f4b3ab and
    the release 2.2 and 2.3 runs). A
    board whose reference or link is off by more than 49.6 ppm cannot hold
    its lock.
14. **A jump of the history position** (tag relabel or a change of T_ext
    while running) gives five return sets that mix samples from both sides
    of the jump, and indices not yet written read a stale or zero set.
15. **The guard clock tolerance is assumed** (+15% on the OSCG's 62 MHz), and
    LVDS termination must be on the board, because the LPF sets none.
    nextpnr warns on every run that the guard clock's constraint overrides
    the OSCG's own 62 MHz.
16. **Link words arriving faster than one per 0.74 µs** can fill the 4-word
    crossing FIFO. Words that find it full are dropped and counted in
    LINK_DROPPED.
17. **The tag offset is at most 390 clocks.** The register file refuses a
    larger TAG_OFFSET, because the timing engine would lose tags at 202 kHz.
18. **Most unit testbenches were written together with their units.** The
    top-level testbench, the harmonic change's unit test
    (`tb/unit/harmonic`), the snapshot store's unit test and the release 2.1
    scenarios of the snapshot, the switch rules and the TAG_OFFSET procedure
    were written from the specification alone, apart from the RTL, and the
    top level checks every DAC word against the composed unit models. The
    decimator and return set changes had a separate review (cases D9 and
    D10). The response unit's unit test, the register map check, the
    testbench's plant, the UDP gateway and the client cases were written
    from the specification apart from the response unit's RTL and the
    client.
19. **The decimator's stopband margin is 0.8 dB** in the RTL (−97.8 dB at
    10.2 MHz), and the return Farrow's margin is 5.6 dB.
20. **A runt pulse at the clock switch can disturb the post-mortem record**
    if the dsp PLL stops its clock within two clocks after a word was
    accepted. This is not simulated.
21. **The grid resampler's unit test fails its coefficient plant at build
    time**, because the grid bank checks its adder graph against the
    coefficients, not at a figure check.
22. **The netlist smoke test is one scenario** with one switch and its
    snapshot and one fault, a 10 µs stop of the link, after which the link
    reset is released again. Every other reset is released once, and the
    netlist shares the zero-delay primitive models with the source.
23. **A seed's placement changed once between two runs** before the flow
    ran nextpnr on one thread (seed 4 of run 10 and of the release 1.0
    run). The one-thread flow repeats byte for byte on run 11's seed 1 and
    on the release netlist's seed 1 (`make repeat`), and the cause of the
    earlier change is not proven.
24. **Both stores alone meet their clocks with wide margin** (post-mortem
    and snapshot sections, commits f918a3f and c471b0d): out of context the
    post-mortem store reaches 150.9 MHz and more on clk and 245.5 MHz and
    more on eth_clk, the snapshot store 177.9 and 340.4 MHz. Their long
    read request nets appear only in the full image, so only the full place
    and route checks their eth_tx timing.
25. **The converter's pipeline latency and noise are not from its data
    sheet.** The TAG_OFFSET procedure's nominal setting adds 2·N_pipe clocks
    for the board's ADC, whose data sheet the project has not read, and the
    testbench's converter has no pipeline latency and 73 dB SNR. The
    procedure measures the whole delay on the board, so the nominal setting
    only has to fall within its ±228-clock capture range.
26. **The snapshot store sees its inputs one dsp clock late.** The top
    level feeds it through a register stage of its own, which keeps its
    logic apart from the post-mortem store's. Its words and record are
    those of the store's own section, and SNAPSHOT_STATE follows a command
    one clock later than the store alone would. The host sees it only
    through the register file, many clocks after a command, and every
    top-level scenario but the listed miss of known issue 13 passed with
    the stage in the release 2.1 run.

27. **The release 2.2 run failed its closed-loop sweep** on
    `full/plant_loop_sweep` (8 checks), because the testbench predicted the
    lines on the machine's harmonics (known issue 28). The corrected check
    passes in the whole `make sweep` of the release 2.3 run, 0.38 to 0.90 %
    from the prediction against 1.35 to 2.11 %, so nothing of it is open.
    The item keeps its number, because the release 2.2 record cites it.
28. **The closed-loop line check predicts with the design's own timing.**
    In a ramp the oscillator and the grid trail the machine by about
    1.6 µs, the age of the link word in force, and the comb at a = 0.875
    turns that lag into about 0.6° at every line (h 77, 200 kHz/s). The
    bench therefore takes the oscillator's phase and the grid's turn from
    the timing bundle, which the bench also compares with the model in every
    cycle. A prediction on the machine's harmonics put the lines of
    `full/plant_loop_sweep` 1.22 to 1.32 % from it against 1.07 to 1.10 %
    (the plant `machine_teeth` still shows this). The check no longer sees
    the lag itself, which equals 0.015 ns of one-turn delay at the carrier
    and which the one-turn figures bound. On a machine the same lag stays in
    the loop phase during a ramp unless the sender puts a later f_rev in each
    word.
29. **The path fit has been shown on the testbench's plants only.** Those
    plants are a hold, a delay, a real gain and one resonator, the fit's
    own model. A board's amplifier, couplers and cables add response shapes
    that the fit leaves in its residual. The fit also takes T_ref, T_D and
    the ADC's sample offset from the testbench's board delay (response
    section, Pipeline); on a board they follow its own ADC latency, and you
    give them with `--t-ref` and `--t-direct`.
30. **The closed-loop client cases sweep channel 0 only,** at the
    revolution harmonics, although all eight loops are closed, and the
    flag, reset, repeat and saturation cases run on one channel each.
31. **The response unit's reset shares the dsp release copies.** Its
    1,366 reset sinks hang on copies of the dsp release that other units
    share, with up to 8.32 ns of routing on the committed seed 3 and
    10.20 ns on seed 1 (release 2.3 run). Every seed that met its clocks
    met them with these nets, and the timing engine's own copy shows the
    fix.
32. **The ADC lane margin rests on the lane delay matching the clock's
    path.** The bit clock reaches the gearboxes through ECLKBRIDGECS,
    ECLKSYNCB and the edge clock tree, for which the device database has no
    figure, and each lane's DELAYG in the ECLKBRIDGE_CENTERED mode is
    assumed to match that path to within ±0.25 ns (I/O timing section, ADC
    lanes). The margins of 0.42 ns for setup and 0.61 ns for hold stand
    only if it does. Without the delay the hold margin would be negative for an excess
    above 0.86 ns. nextpnr does not time IDDR71B, so no run checks the
    margin, and `scripts/check_lane_delays.py` checks only that the delay is
    there with 29 taps.
33. **A tag that starts in the first clock after a dsp reset is
    ignored.** The tag detector needs a low sample of the tag after the
    reset, so it cannot tell an edge in that first clock from one that came
    before the release. Such a tag delays the relabel by one turn, and the
    tag fault holds the trip until a later tag locks.
34. **The `link_release` scenario reads signals inside the link
    receiver.** It aims each release from the bench's own word schedule and
    reads the receiver's verdicts (`checked`, `frame_bad`, `payload`) to
    find the first frame judged after it, so renaming them breaks the
    bench's build.

## Release 2.3

The release is commit fa0c740, and its identifier as block 0 reads it is
BUILD_ID 0x583b99ba with BUILD_FLAGS 0 (RELEASE 0x0203, INTERFACE_REVISION
4). Its release run is `make -j7 --output-sync=target full repeat` from a
clean clone of that commit with an empty `HOME`, after `scripts/install`
(`runs/2026-12-24-release-2.3-run.md`). Every stage ran and passed in 5,919 s (99 minutes on 15 cores).
The run before it, of commit abebe96, failed its new lane delay check on
every seed, because its lanes got no delay; the record gives the cause and
the fix.

What the release meets, from that run alone:

* Every clock, setup and hold, on the committed seed 3 and on seeds 1 and 4,
  all four reported, with the bitstream of each closing seed packed by
  `make pnr` and every one of the 953 clock-crossing paths listed and within
  bound on each, on the release 1.0 pin file unchanged (the committed check
  passes). Seed 2 misses eth_tx_clk at 115.71 MHz (known issue 1). The worst
  eth_tx slack of the three is 0.37 ns and the worst dsp slack 0.56 ns.
* Every ADC lane behind its DELAYG with 29 taps on all four seeds, which
  gives the ADC lane budget 0.42 ns of setup and 0.61 ns of hold margin on
  assumed figures (known issue 32).
* `make repeat` byte-identical on the release netlist: seed 3 routed again
  gives the same `routed.json`, configuration and bitstream as `make pnr`,
  and the identifier inverted changes only the 32 INIT values of the
  identification LUTs in the netlist, the routed design and the
  configuration.
* The identifier read over RGMII in the top-level test and the netlist smoke
  test, equal to git's tree name of the clone (BUILD_ID 0x583b99ba,
  BUILD_FLAGS 0).
* The netlist smoke test equal at the pins on every clock edge, the
  four-state run with no unknown control, DAC or RGMII data value, 98.8%
  line coverage (the response unit 99.1%), both protocol models, and every
  one of the 20 planted faults of CI caught.
* `make sweep` on 81 scenarios, 156,938 checks passed and 0 failed: the
  switch on the machine's turn and within 1.5 clocks of its instant in 44
  switch turns, with a settled lock at 150 and 200 kHz, mid-sweep and with
  the reference 45 ppm fast and slow; the specification's outcome with the
  reference 55 ppm fast; the TAG_OFFSET procedure within 0.69 clocks of the
  ideal setting at five probe offsets and refusing a resonant path; every
  snapshot read and every DAC word equal to the model; the closed loops
  through the plant within 0.14 to 0.90 % of the prediction, mid-sweep
  too; the link released inside a frame with no count; the one-turn,
  direct path, SNR, carrier phase, samples-per-turn and protection figures
  of the status above. The 18 long client cases passed: the fit within
  0.155 ns and 0.026° of every plant, and the closed loops within 0.21 % of
  the client's prediction.

What changed for a host:

* **Link reset inside a frame.** After a link reset the receiver waits for
  a low `link_frame` at the pin, so a frame that the reset cut is neither
  collected nor counted. Before, CRC_ERRORS read 1 after about two releases
  in three while words ran (power-up with the link running, a link clock
  loss, or RESET_CONTROL bit 2).
* **Tag at a dsp reset.** A tag that is already high when the dsp reset ends,
  or that is first sampled high on the first clock after it, is ignored, and
  the next rising edge is the first one taken (known issue 33). Before, such
  a tag counted as an edge up to its width late, and with a large TAG_OFFSET
  it could set the first relabel.
* **ADC lanes.** Each lane passes a DELAYG in the ECLKBRIDGE_CENTERED mode
  before its IDDR71B, so the bit clock must still arrive centred in the data
  eye at the pins, as before. The samples and their latency in the
  simulation are unchanged.
* **Interface revision.** Block 0 reads RELEASE 0x0203. No register and no
  stated outcome changed, so INTERFACE_REVISION stays 4.
* The documents now state the bits that EXCITATION_AMPLITUDE and TRIP_CLEAR
  ignore, the labels of the fires before a relabel's sample 0, and the step
  of the advance ramp when a word takes effect inside it. They give one
  budget each for the ADC lanes and the DAC buses, the latter with 2.92 ns
  of setup and 3.42 ns of hold margin on assumed figures. These are the
  design's behaviour as it was.

What is open, with the reason:

* eth_tx_clk has many paths near its period, and seed 2 misses it (known
  issue 1).
* The ADC lane margin rests on the assumed match of the lane delay to the
  bit clock's path, which no run checks (known issue 32).
* The response unit's reset shares dsp release copies with up to 10.20 ns
  of routing on seed 1 (known issue 31).
* The path fit has been shown on the testbench's plants only, and takes
  T_ref, T_D and the sample offset from the testbench's board delay (known
  issue 29). The closed-loop client cases sweep channel 0 only (known
  issue 30).
* The TAG_OFFSET procedure's nominal setting needs the board converter's
  pipeline latency (known issue 25), the assumed figures of the I/O budgets
  and LVDS termination on the board are unchecked, and nothing has run on a
  board (known issues 5, 12 and 15).

## Release 2.2

The release is commit 64d996d, and its identifier as block 0 reads it is
BUILD_ID 0x89db9c11 with BUILD_FLAGS 0 (RELEASE 0x0202, INTERFACE_REVISION
4). Its release run is `make -j7 --output-sync=target full repeat` from a
clean clone of that commit with an empty `HOME`, after `scripts/install`
(`runs/2026-12-23-release-2.2-run.md`). Every stage ran in 10,092 s (168 minutes on 15 cores).
`make sweep` failed, and with it the run's exit status, on
`full/plant_loop_sweep` (8 checks, known issues 27 and 28). Every other
scenario, stage and check passed.

What the release meets, from that run alone:

* Every clock, setup and hold, on the committed seed 3 and on seeds 2 and 4,
  all four reported, with the bitstream of each closing seed packed by
  `make pnr` and every one of the 953 clock-crossing paths listed and within
  bound on each, on the release 1.0 pin file unchanged (the committed check
  passes). Seed 1 misses eth_tx_clk at 119.95 MHz (known issue 1). The worst
  eth_tx slack of the three is 0.08 ns and the worst dsp slack 1.21 ns.
* `make repeat` byte-identical on the release netlist: seed 3 routed again
  gives the same `routed.json`, configuration and bitstream as `make pnr`,
  and the identifier inverted changes only the 32 INIT values of the
  identification LUTs in the netlist, the routed design and the
  configuration.
* The identifier read over RGMII in the top-level test and the netlist smoke
  test, equal to git's tree name of the clone (BUILD_ID 0x89db9c11,
  BUILD_FLAGS 0).
* The netlist smoke test equal at the pins on every clock edge, the
  four-state run with no unknown control, DAC or RGMII data value, 98.8%
  line coverage (the response unit 99.1%), both protocol models, and every
  one of the 20 planted faults of CI caught, 7 of them in the host client
  and 3 in the response unit and its registers.
* `make sweep` on 80 scenarios, 156,893 checks passed and 8 failed, all 8
  in `full/plant_loop_sweep`: the switch on the machine's turn and within
  1.5 clocks of its instant in 48 switch turns, with a settled lock at 150
  and 200 kHz, mid-sweep and with the reference 45 ppm fast and slow; the
  specification's outcome with the reference 55 ppm fast; the TAG_OFFSET
  procedure within 0.69 clocks of the ideal setting at five probe offsets
  and refusing a resonant path; every snapshot read and every DAC word
  equal to the model; the response unit against the model on every clock
  in `response_basic`; the one-turn, direct path, SNR, carrier phase,
  samples-per-turn and protection figures of the status above. The 18 long
  client cases passed: the fit within 0.077 ns and 0.034° of every plant,
  and the closed loops within 0.26 % of the client's prediction.

What changed for a host:

* **Loop response measurement** (response section). A tone at f_x within
  ±1.0 MHz of the carrier, up to a quarter of the DAC's full scale, is added
  to one channel's loop drive, and two accumulators correlate a detection
  channel's demodulated probe and the excited channel's drive with it. New
  registers 0x1020 to 0x1037 in block 1: EXCITATION_FREQUENCY,
  EXCITATION_AMPLITUDE, EXCITATION_CONTROL, RESPONSE_SETUP,
  RESPONSE_SETTLE, RESPONSE_CONTROL, RESPONSE_STATUS and the result.
* **New refusals** (error-refused): F above 1.0 MHz, an amplitude above
  16,384, k outside 8 to 22, the tone turned on while the drives are
  tripped, a response setting written while a measurement runs, and a start
  with the tone off or k unset. A trip holds the tone off, and a clear never
  turns it on again.
* **Interface revision.** Block 0 reads RELEASE 0x0202 and
  INTERFACE_REVISION 4. With the tone off every DAC word is the release 2.1
  word.
* **Host client** (client section): `python3 -m otfb_client` with the
  commands `identify`, `read`, `write`, `status`, `clear`, `dump`,
  `tag-offset`, `sweep`, `fit` and `predict`, which propose EXTERNAL_DELAY
  and every channel's LOOP_PHASE from the measured response. The
  commissioning guide gives the steps.
* The post-mortem store writes each word one dsp clock later than before,
  with the same contents and record.

What is open, with the reason:

* `full/plant_loop_sweep` failed its closed-loop lines. The cause lies in
  the testbench's prediction, which put the comb's teeth on the machine's
  harmonics while the design's teeth trail them by the age of the link
  word (known issues 27 and 28). The corrected check, committed after the
  release, passes on the same RTL.
* eth_tx_clk has many paths near its period, and seed 1 misses it (known
  issue 1).
* The path fit has been shown on the testbench's plants only, and takes
  T_ref, T_D and the sample offset from the testbench's board delay (known
  issue 29). The closed-loop client cases sweep channel 0 only (known
  issue 30).
* The response unit's reset shares a dsp release copy with up to 8.43 ns of
  routing on seed 4 (known issue 31).
* The TAG_OFFSET procedure's nominal setting needs the board converter's
  pipeline latency (known issue 25), the assumed figures of the I/O budgets
  and LVDS termination on the board are unchecked, and nothing has run on a
  board (known issues 5, 12 and 15).

## Release 2.1

The release is commit f55a809, and its identifier as block 0 reads it is
BUILD_ID 0xdea3b60b with BUILD_FLAGS 0 (RELEASE 0x0201, INTERFACE_REVISION
3). Its release run is `make -j7 --output-sync=target full repeat` from a
clean clone of that commit with an empty `HOME`, after `scripts/install`
(`runs/2026-12-22-release-2.1-run.md`). Every stage ran in 7,298 s (122 minutes on 15 cores).
`make sweep` failed, and with it the run's exit status, on its one listed
miss: `full/switch_settled_200_reference` (10 checks failed, known issue
13). Every other scenario, stage and check passed.

What the release meets, from that run alone:

* Every clock, setup and hold, on all four seeds, with the bitstream of each
  packed by `make pnr`, and every one of the 953 clock-crossing paths
  listed and within bound on each, on the release 1.0 pin file unchanged
  (the committed check passes). The worst eth_tx slack is 0.97 ns and the
  worst dsp slack 1.56 ns.
* `make repeat` byte-identical on the release netlist, and the identifier
  inverted changes only the 32 INIT values of the identification LUTs in
  the netlist, the routed design and the configuration.
* The identifier read over RGMII in the top-level test and the netlist
  smoke test, equal to git's tree name of the clone (BUILD_ID 0xdea3b60b,
  BUILD_FLAGS 0).
* The netlist smoke test with a link loss, its trip, RF-off held, the clear
  and a snapshot read, equal at the pins on every clock edge; the four-state
  run with host traffic, an armed switch with its snapshot, a host trip with
  its clear and a dsp reset with the link running, with no unknown control,
  DAC or RGMII data value; 98.7% line coverage; both protocol models; every
  planted fault of CI caught, three of them in the snapshot store and the
  new rules.
* `make sweep` on 72 scenarios, 155,916 checks passed and 10 failed, all 10
  in the listed miss: the switch on the machine's turn and within 1.5
  clocks of its instant in 45 switch turns, with a settled lock 5,120 turns
  after it at 150 and 200 kHz and mid-sweep; the TAG_OFFSET procedure within
  0.69 clocks of the ideal setting at five probe offsets and refusing a
  resonant path; every snapshot read equal to the model; every DAC word
  equal to the model; the one-turn, direct path, SNR, carrier phase,
  samples-per-turn and protection figures of the status above.

What changed for a host:

* **Switch snapshot.** A second store beside the post-mortem store keeps
  16 turns (1,024 words) of every channel's comb input. SNAPSHOT_CONTROL
  (0x1007) takes a command in bits 1:0 (1 arm for the next switch,
  2 trigger now, 3 resume) and the number of turns D after the switch
  turn's sample 0 at which it stops in bits 12:8 (0 to 16); SNAPSHOT_STATE
  (0x1008) reads 0 running, 1 armed, 2 stopping, 3 frozen, 4 releasing.
  Block 12 of the capture page holds its record at 0xC000 to 0xC009 (frozen
  flag, pointer, first index, labels, first turn, event turn with D and the
  trigger, h before and after, the f_rev word, the tag lock's error and
  trim) and its words at 0xC800 + 2·w (I) and 0xC801 + 2·w (Q), refused
  while it is not frozen. A trip neither stops it nor costs the post-mortem
  record; a dsp reset returns an armed store to running and leaves a frozen
  one frozen.
* **New refusals.** TAG_OFFSET and EXTERNAL_DELAY writes are refused while
  a switch is armed. HARMONIC_NEXT is refused until the grid has settled
  (HARMONIC_STATUS bit 5, set by the first sample labelled 0 after a
  relabel), and a flagged word before that is a harmonic fault. A snapshot
  command is refused in a state that does not take it, or with D above 16.
  A missed or bad tag trips but neither relabels nor cancels a switch, and
  a committed switch completes on its turn.
* **Identification.** Block 0 reads IDENT (0x0000, "OTFB"), RELEASE
  (0x0001, major and minor), INTERFACE_REVISION (0x0002), BUILD_ID
  (0x0003, 32 bits of git's tree name of `constraints`, `flow` and `rtl`)
  and BUILD_FLAGS (0x0004: bit 0 the sources differed from the commit,
  bit 1 built without an identifier).
* **TAG_OFFSET procedure.** `scripts/tag_offset.py` sets TAG_OFFSET from
  four test switches (up and down by 1 and by 10) read from the snapshot as
  a host reads it, with the loop open and the cavity out of the probe path,
  and corrects each switch with the lock state in the snapshot record. It
  refuses a probe path whose step sizes disagree, as a resonance left in
  the path makes them (TAG_OFFSET procedure section and the commissioning
  guide).
* **Read timing.** A window read of either store is answered one eth_tx
  clock later than in release 2.0, and a snapshot window read one more.

What is open, with the reason:

* The switch with a settled lock and the reference 55 ppm fast fails,
  because 55 ppm lies beyond the tag trim's ±49.6 ppm (known issue 13);
  the scenario stays in as a listed miss.
* The TAG_OFFSET procedure's nominal setting needs the board converter's
  pipeline latency from its data sheet, which the project has not read
  (known issue 25); the procedure measures it on the board.
* The assumed figures of the I/O budgets and LVDS termination on the board
  are unchecked, and nothing has run on a board (known issues 5, 12 and 15).
* eth_tx_clk has many paths within 1.5 ns of its period (known issue 1).

## Release 2.0

The release is commit dac24e6. Its release run is
`make -j6 --output-sync=target full` from a clean clone of that commit with
an empty `HOME`, after `scripts/install`. It passed in 5,040 s (84 minutes on
15 cores), and again in 3,831 s on a new machine with the same figures.
`runs/2026-12-22-release-2.0-run.md` records both, with the two attempts
before them that were stopped and why.

What the release meets, from those runs alone:

* Every clock, setup and hold, on all four seeds, with the bitstream of each
  packed by `make pnr`, and every one of the 761 clock-crossing paths listed
  and within bound on each, on the release 1.0 pin file unchanged.
* The harmonic change mid-ramp: the switch on the machine's turn and within
  1.5 clocks of its instant, at 150, 175 and 200 kHz fixed and mid-sweep at
  200 kHz/s, with h rising and falling by 1 and from 30 to 77 and back,
  T_ext 0 and 3 µs and the flag's lead at both ends of its window; four
  switches in one 0.25 s sweep; the demodulating and remodulating phases
  within their bound on every launch; the drive's carrier continuous; 64
  samples in every turn; and the lost flagged word, the unarmed flag, the
  refusals, the cancel, the dsp reset with a switch armed, the switch
  during a trip, HARMONIC written after power-on and after a dsp reset, and
  post-mortem readback across a switch.
* Every invariant of the requirements against the bit-exact model, with the
  figures of the status above, 98.8% line coverage, the netlist smoke test
  through a switch with 0 differences, no unknown control output after reset
  in four-state logic, both protocol models, and every planted fault caught.
* The oscillator unchanged and the timing engine smaller than at release 1.0
  (`make growth`).

What changed for a host:

* **Link flag.** Bit 31 of the link word's f_rev field is the harmonic
  switch flag. The range check takes it as zero, and a source that never
  sets it sees no change.
* **New registers.** HARMONIC_NEXT (0x1003) arms the new h, 30 to 77;
  HARMONIC_CONTROL (0x1004) cancels; HARMONIC_STATUS (0x1005) shows armed,
  committed, done, refused, harmonic fault and the turn count of the last
  switch; TURN_COUNT (0x1006); LOOP_PHASE_NEXT (0x1104 + 16·c) arms each
  channel's next loop phase. The interface gives the outcome wherever an
  arming or a cancel meets a flag or the switch.
* **HARMONIC write rule.** HARMONIC is written directly only while the
  drives are tripped and no switch is armed (after power-on and after every
  dsp reset); the write is refused while the drives are live or a switch is
  armed. A dsp reset clears an armed switch, a trip does not.
* **Harmonic fault.** A flag with nothing armed trips the drives like any
  other fault, as bit 8 of FAULT_PRESENT and FAULT_LATCHED. It clears with
  an accepted HARMONIC write or a dsp reset.
* **Trip record.** The post-mortem record carries the h in force and the
  turn count of the last switch, read at capture registers 0x8005 to
  0x8007.
* **TAG_OFFSET** is set as d_p + 56 clocks from the probe delay (harmonic
  change section).

What is open, with the reason:

* d_P comes from the testbench's measurement, 1.5 clocks below the unit
  latencies, with the difference not found (known issue 2).
* eth_tx_clk has 0.38 ns of margin on the worst seed (known issue 1).
* The assumed figures of the I/O budgets and LVDS termination on the board
  are unchecked, and nothing has run on a board (known issues 5, 12 and 15).

## Release 1.0

The release is commit 6820e9a. Its release runs are `make -j4 full` from a
clean clone of that commit, which took 51 minutes and passed, and the
crossing report on its routed seeds (`runs/2026-12-22-release-run.md`).

What the release meets, from those runs alone:

* Every clock, setup and hold, on the committed seed 1 and on seed 3, with
  the bitstream of each packed by `make pnr`, and every one of the 724
  clock-crossing paths listed and within bound on both.
* Every invariant of the requirements against the bit-exact model: no sample
  lost or repeated through the 0.25 s sweeps, one-turn error +0.007 to
  +0.123 ns at fixed frequency and +0.05 to +0.08 ns mid-sweep, direct path
  912.7 ns at most, 80.9 dB pass-through SNR, and mid-scale within 7.16 µs of
  a lost reference, link or tag with RF-off held until cleared.
* 98.7% line coverage, the netlist smoke test with 0 differences, no unknown
  control output after reset in four-state logic, both protocol models, and
  every planted fault caught.
* The hand-off in `doc/`: the pin and bank plan, the clock and reset plan
  with what each domain's reset alone shows at the ports, the floorplan,
  the I/O budget of each interface with its assumed figures marked, the
  crossing list with the routed delay of every crossing, and the interface
  with the outcome wherever requests meet.

What is open, with the reason:

* Seeds 2 and 4 miss timing by 0.27 and 0.28 ns. The target needs the
  committed seed and one other. The fixes of both paths (dsp reset copies,
  registered host crossing ready) came after the release, in commit 955fed8,
  whose run 11 left seed 4 failing in the timing engine's tag check. All
  four seeds of release 2.0 meet every clock.
* The harmonic change mid-ramp followed the first release (release 2.0).
* The assumed figures of the I/O budgets (link input hold margin, DAC setup
  and hold, IDDR71B timing, OSCG tolerance) and LVDS termination on the
  board are not checked, because no data sheet figures or board were
  available to the project (known issues 5, 12 and 15).
* Nothing has run on a board.
