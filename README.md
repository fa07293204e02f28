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
flag in the revolution link.

The documents are in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | design, arithmetic of every unit, budgets, clocks and resets, protection, I/O timing, verification plan |
| `doc/interface.rst` | pins and banks, revolution link, register map, host protocol |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `runs/` | records of the place-and-route runs |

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
runs all unit testbenches (each compares its RTL with the C++ model on every
clock and checks its figures), runs the top-level testbench on the real
`otfb_top`, runs `otfb_top` from power-up in Icarus with four-state logic
(`make fourstate`, about 3 minutes), synthesizes the whole design with Yosys,
checks that synthesis kept the register copies that the floorplan relies on,
packs it with nextpnr, and applies the planted faults of
`tests/cases/faults/table.tsv` to copies of the tree, each of which must be
caught.

Runs outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models of the host protocol (rumur, about 80 s) |
| `make pnr` | place and route on the floorplan, seeds 1 to 4 side by side, the timing report of every seed, the bitstream and the crossing report (`build/pnr/seedN/crossings.txt`) of every seed that meets timing, and a failure on any timing or crossing problem |
| `make repeat` | places and routes one seed (`REPEAT_SEED`, default the committed seed 1) twice side by side from the same netlist and requires byte-identical `routed.json`, textual configuration and bitstream |
| `make growth` | synthesizes the oscillator and the timing engine alone at release 1.0 and in the working tree, places each out of context at 107 MHz, and fails on more than a tenth more LUTs or flip-flops, an added block RAM or multiplier, or a miss of 107 MHz (about 4 minutes) |
| `make sweep` | every top-level scenario, with the 0.25 s sweeps and the restarts at every divider phase (about 65 minutes) |
| `make coverage` | line coverage of the top-level testbench against the specification's 90% |
| `make netlist` | the smoke test of the synthesized netlist against its source at the pins (a 30-minute Verilator build) |
| `make full` | the CI test set and `make model`, `pnr`, `sweep`, `coverage` and `netlist` (51 minutes with `make -j4 full` on 15 cores for release 1.0) |

`build/` holds every result. Stages are rerun when the content of their
inputs changes, so `make full` on a clean checkout rebuilds everything from
committed files.

## Status

Every figure below names the run and commit it comes from. Unless a row
says otherwise, it comes from the release runs of commit 6820e9a, `make -j4
full` from a clean clone (`runs/2026-12-22-release-run.md`): the CI test
set, both protocol models, `make pnr` on four seeds, `make sweep` (37
scenarios, 113,271 checks, none failed), `make coverage`, `make netlist` and
`make fourstate`, with `scripts/crossing_report.py` run on the routed seeds
that met timing. The commits after 6820e9a add records and documents, and
the dsp reset copies, the registered ready of the host crossing and the flow
changes of `runs/2026-12-22-reset-copies-and-repeatable-flow.md`, whose
run 11 (commit 955fed8) gives the rows that name it. The other figures were
not measured again on that netlist.
How the timing closed is in `runs/2026-12-21-floorplan-and-timing-closure.md`.
Unit figures come from the unit testbenches.

### Met

| Requirement | Limit | Measured |
|---|---|---|
| Every clock met, setup and hold, on the committed seed and one of three others, all four reported | 80, 125, 125, 100, 40 and 72 MHz, no hold violation | release: seeds 1 (committed) and 3 meet every clock; seed 1: dsp 87.5, eth_tx 130.1, eth_rx 144.0, link 117.3, adc_sclk 160.7, guard 81.7 MHz; 0 hold violations on all four. Run 11: seeds 1, 2 and 3 meet every clock; seed 1: dsp 84.3, eth_tx 132.9, eth_rx 148.5, link 130.8, adc_sclk 148.2, guard 95.5 MHz; 0 hold violations on all four |
| Bitstream of every seed that closes, packed by `make pnr` | packs | release: seeds 1 and 3 packed; run 11: seeds 1, 2 and 3 packed (none committed) |
| Clock crossings in the routed design (`scripts/crossing_report.py`, run by `make pnr` on every seed that meets timing since run 11) | listed and bounded | release: 724 paths on each of seeds 1 and 3, run by hand; run 11: 724 paths on each of seeds 1, 2 and 3; all listed, all within bound |
| One seed placed and routed twice from the same netlist (`make repeat`) | byte-identical | seed 1 of run 11 twice more: `routed.json`, configuration and bitstream identical to each other and to run 11 |
| Resources | 83,640 LUT4, 208 EBR, 156 MULT18 | 50,845 TRELLIS_COMB (61%), 55,045 FF (66%), 140 DP16KD, 129 MULT18X18D |
| One-turn path plus T_ext at fixed f_rev (150, 175, 200 kHz, T_ext 0 to 3 µs) | 1 ns | +0.007 to +0.123 ns (286 checks) |
| One-turn path mid-sweep (0.25 s sweeps at h = 30 and 77, and the short sweeps) | 2 ns | +0.05 to +0.08 ns |
| Direct path, ADC pins to DAC pins | 1.2 µs | 912.6 to 912.7 ns |
| Pass-through SNR, full-scale tone, carrier offsets up to ±1.0 MHz | 72 dB | 80.9 dB worst |
| Carrier phase against a true one-turn delay through the 0.25 s sweeps (h = 30, 77) | 1.6 to 11 ° | 0.12 ° worst |
| Grid samples per turn through each 0.25 s sweep from 150 to 200 kHz at 200 kHz/s | exactly 64 | 43,802 turns of exactly 64 in each |
| Samples lost or repeated through the 0.25 s sweeps | none | none (worst 16-sample error −56.4 dBc against −50 dBc) |
| Drives at mid-scale after reference, link and tag loss | 10 µs | 0.16, 4.13 and 7.16 µs |
| RF-off held until cleared, clear refused while a fault is present | | passes |
| Every DAC word at the pins equals the bit-exact model | exact | 0 mismatches in every scenario |
| ADC latency the same after the adc and dsp restarts over all seven divider phases, each followed by a one-turn check | exact, 1 ns | 156.4 ns after every start, one-turn +0.032 to +0.059 ns |
| Registers and post-mortem readback over RGMII, also after a reference loss, a guard reset alone, a link burst and TAG_OFFSET limits | | passes (scenarios `host_access`, `postmortem_reference`, `guard_reset`, `link_burst`, `tag_offset_limit`) |
| Line coverage of the RTL by the top-level testbench | 90% | 98.7% (2,228 of 2,258 lines) |
| Netlist smoke test, 74 output pins on every clock edge | equal | 143,038 comparisons, 0 differences |
| No control output unknown after reset (`make fourstate`, in CI, 70 pins and stream flags from power-up to 20.6 µs past the last release) | none | none, and 4 planted faults caught |
| Link inputs and RF-off in the I/O registers of their pins (`make pack`) | IOLOGIC | 3 of 3 |
| Oscillator error with Taylor correction | −100 dBc | −101.4 dBc rms, −107.1 dBc worst spur |
| Decimator stopband from 8.6 MHz, coefficients and RTL | −97 dB | −98.0 dB and −97.8 dB |
| Each Farrow resampler over ±1.0 MHz at 9.6 MS/s | −80 dBc | grid −98.4 dBc, return −85.6 dBc |
| Host protocol model-checked | | message model 609,843 states, pipeline model 5,101 states, no error, every broken variant finds its counterexample |
| Pin file against the Trellis database | | passes, and fails on each of 7 bad inputs |
| Pins, banks and I/O standards equal to release 1.0 (`constraints/pins_release_1.0.tsv`) | exact | passes, and fails on a swapped pair of DAC pins and on a missing list |
| Oscillator and timing engine against release 1.0 (`make growth`) | a tenth more LUTs or flip-flops, no added block RAM or multiplier, 107 MHz | equal to release 1.0: 251 and 2,356 TRELLIS_COMB, 240 and 3,282 flip-flops, 179.5 and 125.1 MHz; fails on a planted third fan-out stage |
| Planted faults | all caught | 4 caught, 1 listed as equivalent, 1 retired with its line |

### Open

| Item | State |
|---|---|
| Seed 4 of run 11 | misses dsp_clk by 0.29 ns in the timing engine's tag check (the target needs the committed seed and one other, see the known issues) |
| Harmonic change mid-ramp after the first release | not started |

## Known issues

1. **One seed of four misses timing.** In run 11 (commit 955fed8) seed 4
   misses dsp_clk at 78.2 MHz in the timing engine's tag check (12.79 ns,
   9.89 ns of routing through the tag judge), and the worst dsp paths of
   seeds 1 and 2 are in the timing engine too. The dsp reset nets now reach
   at most 8.33 ns, against 12.08 ns for the one release flop of the release
   run. The eth_tx slack of the closing seeds is small (0.14 to 0.48 ns), on
   paths in the bridge's parser and capture and the post-mortem read side.
2. **A seed's placement changed once between two runs.** Seed 4 of run 10
   and of the release run placed differently on the same netlist from the
   static placer's first step on. 72 later runs did not reproduce it. The
   flow now runs nextpnr on one thread, which removes the one unguarded
   table set-up shared between threads that the placer has at that step,
   and `make repeat` checks that a seed repeats. The cause is not proven.
3. **The link input budget is assumed.** The link pins are sampled in their
   I/O registers, so placement no longer moves the data delay (4.09 ns in
   run 4 and 3.19 ns in run 5 with fabric flops). nextpnr has no timing for
   the I/O logic, and the 0.60 ns hold margin rests on assumed device
   figures.
4. **Multipliers exceed the plan.** The return resampler's set unit uses four
   MULT18X18D per channel, so 129 of 156 are used against the plan's 98.
5. **The floorplan fixes only the hard blocks.** The static placer's solver
   does not see regions, so each channel's logic is pulled into its strip by
   its anchored multipliers and block RAMs, and the decimators, which have
   none, drift by up to one strip.
6. **The four-state run covers one power-up.** It starts every RTL
   flip-flop and memory without an initial value at X, but releases each
   reset once, sends no host traffic (the RGMII line is idle) and forces no
   reset or fault. It checks the control pins and stream flags, and reports
   unknown DAC and RGMII data without failing.
7. **The DP16KD model is not checked against silicon or against the
   vendor's memory guide text.** Every mode the image uses is checked
   against expected values written from the block's behaviour as the
   project understands it (the guide could not be read here) and against
   Yosys's memory mapping. A write while a port's reset is held and a
   collision of the two ports are not checked.
8. **Synthesis merges the DAC and post-mortem trip synchronizers.** RF-off
   is kept apart from the trip latch in its pin's output register.
9. **Silicon behaviour of IDDR71B word order and ALIGNWD** is taken from the
   project's own models and is unchecked on a board. `EXPECTED_FILL` of the
   ADC crossing must be set per board from its start-fill status.
10. **The tag lock settles slowly.** The PI trim has a time constant of 1024
   turns, and a frequency error present at lock overshoots by about 0.02
   grid samples per ppm.
11. **A jump of the history position** (tag relabel or a change of T_ext
    while running) gives five return sets that mix samples from both sides
    of the jump, and indices not yet written read a stale or zero set.
12. **Link words arriving faster than one per 0.74 µs** can fill the 4-word
    crossing FIFO. Words that find it full are dropped and counted in
    LINK_DROPPED.
13. **The tag offset is at most 390 clocks.** The register file refuses a
    larger TAG_OFFSET, because the timing engine would lose tags at 202 kHz.
14. **The guard clock tolerance is assumed** (+15% on the OSCG's 62 MHz), and
    LVDS termination must be on the board, because the LPF sets none.
15. **The unit testbenches were written together with their units.** The
    top-level testbench was written from the specification alone and checks
    every DAC word against the composed unit models. The decimator and
    return set changes had a separate review (cases D9 and D10).
16. **The decimator's stopband margin is 0.8 dB** in the RTL (−97.8 dB at
    10.2 MHz), and the return Farrow's margin is 5.6 dB.
17. **A runt pulse at the clock switch can disturb the post-mortem record**
    if the dsp PLL stops its clock within two clocks after a word was
    accepted. This is not simulated.
18. **The grid resampler's unit test fails its coefficient plant at build
    time**, because the grid bank checks its adder graph against the
    coefficients, not at a figure check.
19. **The netlist smoke test is one scenario** with each reset released once
    and no fault injected, and the netlist shares the zero-delay primitive
    models with the source.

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
  whose run 11 leaves seed 4 failing on another path (known issue 1).
* The harmonic change mid-ramp follows the first release and is not
  started.
* The assumed figures of the I/O budgets (link input hold margin, DAC setup
  and hold, IDDR71B timing, OSCG tolerance) and LVDS termination on the
  board are not checked, because no data sheet figures or board were
  available to the project (known issues 3, 9 and 14).
* Nothing has run on a board.
