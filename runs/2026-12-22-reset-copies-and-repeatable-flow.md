# Reset copies, the register handshake and a repeatable flow

The release runs left two seeds of four failing: seed 2 on the dsp reset
net and seed 4 on an eth_tx path from the guard crossing's receiver-reset
synchronizer. Seed 4 had also placed differently from run 10 on the same
netlist. This record covers the cause of that difference, the two RTL fixes,
and run 11, `make pnr` on the netlist of commit 955fed8 with nextpnr on one
thread and the crossing report now part of the target.

## Repeatability

The logs of seed 4 in run 10 and in the release run are identical through
packing, the checksum after packing and the floorplan script's output, and
the routed netlists carry the same anchor site for every one of the 269
multipliers and block RAMs. They first differ at the static placer's first
solver step:

    run 10:  Info: initial steplen=0.010000 next steplen = 2.438808
    release: Info: initial steplen=0.010000 next steplen = 2.438807

From there the placements drift apart (HPWL after legalisation 443,803 and
444,461). These runs were made on the release netlist, seed 4, placement
only:

| Runs | Setting | Result |
|---|---|---|
| 2 | default threads, same paths | identical `placed.json`, HPWL 444,461 as in the release run |
| 2 | default threads, other output path length, and 300 more bytes of environment | identical to the above |
| 2 | `--threads 1` | same log as the default runs line for line, except the checksum, which covers the settings |
| 41 | default threads, stopped after the first steps, 5 at a time at load 9 to 22 | first step 2.438807 in all |
| 25 | default threads, each pinned to one core, 6 at a time | first step 2.438807 in all |

The difference of run 10 was not reproduced in these 72 runs, so its cause
is not proven by experiment. Python's string hashing is randomized in every
run, so the floorplan script's dict and set order is ruled out as well as
path length, environment size and load. What the code shows is one place
where a run can differ at exactly that step: the static placer computes the
density transforms of its four cell groups on parallel threads, and all four
share one cosine table whose set-up on the first call is not guarded. With
`--threads 1` the groups run one after the other. `flow/pnr.sh` now runs
nextpnr with `--threads 1`, which cost no time here (placement 739 s against
740 s at the same load), and `make repeat` checks the result.

`make repeat` places and routes seed 1 twice, side by side, from the
netlist of run 11, each in its own copy of the flow and constraints under
`build/repeat/first` and `build/repeat/second`, and compares the results
byte by byte:

    pnr: routed.json identical, 610e431147acb5a4, 239364803 bytes
    pnr: otfb_top.config identical, 95e09fe53c7344d5, 35211944 bytes
    pnr: otfb_top.bit identical, a3daf368e9541f60, 1518541 bytes
    pnr: repeat of seed 1, 0 of 3 results differ or are missing

Both equal seed 1 of run 11 as well, so the seed gave the same files three
times, twice at the same time as another run. The first version of the
check ran both runs in one tree with different output folders. Its
bitstreams and configurations were identical, but the routed netlists
differed in one line, the heat-map prefix that nextpnr records among its
settings (`build/repeat/first/seed1/heat`), so the check failed as it should
and each run now works in its own copy.

## dsp reset copies

The dsp reset was released by one flop whose net reached every strip, 12.08
ns of routing on seed 2 of the release run. The release flop now exists
nine times, one copy per channel strip and one for the shared units, all
preset by the synchronizer and cleared by the same reference strobe, so they
release on the same clock. `scripts/check_copies.py` in `make pack` requires
the nine single flops with equal clock, preset, enable and data; on the
release netlist it fails:

    check_copies: dsp reset release flops: 0 of 9 copies
    check_copies: FAIL dsp reset release has copies [], not 0 to 8

The longest routed net from a release copy in run 11, per copy 0 to 8 (8 is
the shared units' copy):

| Seed | Channel copies | Shared copy |
|---|---|---|
| 1 | 4.57 to 8.33 ns | 7.29 ns |
| 2 | 4.42 to 5.81 ns | 6.93 ns |
| 3 | 4.04 to 8.28 ns | 7.04 ns |
| 4 | 4.73 to 6.93 ns | 8.10 ns |
| release, one flop | 12.08 ns (seed 2), 8.25 ns (seed 1) | |

## eth_tx: the register handshake

Seed 4's failing path of the release run (8.28 ns) and seed 2's worst eth_tx
path (7.78 ns) both started at a receiver-reset synchronizer of the host
crossing and ran through the crossing's `ready`, the register file's issue
and busy logic and the accept enable of the crossing's 49 bundle flops:

    clk-to-q  0.40  0.40 Source registers.guard_crossing.rx_in_reset_TRELLIS_FF_Q.Q
    routing   2.78  8.28 Net registers.dsp_crossing.accept (44,37) -> (48,18)

`ready` is now a flop, loaded from the state of the next clock, and the
sender's synchronizers have a third flop so that this load reads resolved
values. The unit test compares the flop with `!pending && (aligned ||
rx_in_reset)` on 16,893 to 31,366 sender clocks in each of its six runs
(no difference), and fails on a planted `ready` registered from the
current state (4,105 of 18,740 clocks differ in the first run). Accesses to the dsp and guard blocks take one eth_tx clock more
(14 to 15 clocks at every phase). The guard-reset scenario of the top-level
testbench then failed once, because its fourth access was taken 61 ns before
the forced reset and was still in flight. The scenario now accepts
error-in-reset for an access taken within the longest answer (17 clocks)
before the reset, as the handshake specifies.

In run 11 no seed has a register-file path as its worst eth_tx path. The
worst paths are now in the bridge and the post-mortem read side, which were
not changed here:

| Seed | eth_tx | Worst path |
|---|---|---|
| 1 | 132.9 MHz | bridge parser `source_pop` to the transmitter's destination MAC enable, 7.52 ns, 2.76 ns on one net |
| 2 | 128.9 MHz | bridge parser stream count through the IP address compare chain into `ip_hit`, 7.76 ns |
| 3 | 127.2 MHz | bridge capture `register_address` through the address decode to its `response_data`, 7.86 ns |
| 4 | 130.6 MHz | post-mortem `select_word` to a block RAM address of channel 5, 7.66 ns, 7.09 ns on one net |

## Run 11

Netlist of commit 955fed8 (55,064 flip-flops in synthesis against 55,048
at release 1.0, 55,061 after packing),
`make pnr` with four seeds side by side, 30 minutes from the end of
synthesis to the end of the crossing reports.

| Clock | Constraint | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 80 MHz | 84.3 MHz | 94.4 MHz | 87.1 MHz | 78.2 MHz, fails |
| eth_tx_clk | 125 MHz | 132.9 MHz | 128.9 MHz | 127.2 MHz | 130.6 MHz |
| eth_rx_clk | 125 MHz | 148.5 MHz | 162.7 MHz | 160.0 MHz | 163.5 MHz |
| link_clk | 100 MHz | 130.8 MHz | 109.1 MHz | 117.5 MHz | 109.9 MHz |
| adc_sclk | 40 MHz | 148.2 MHz | 140.7 MHz | 143.0 MHz | 142.5 MHz |
| guard_clk | 72 MHz | 95.5 MHz | 86.6 MHz | 80.3 MHz | 91.0 MHz |
| hold violations | | 0 | 0 | 0 | 0 |
| router2 | | 145 iterations, 610 s | 67, 340 s | 101, 436 s | 63, 405 s |
| bitstream | | 1,518,541 bytes | 1,521,151 bytes | 1,522,342 bytes | |
| crossing report | | 724 paths, 0 problems | 724, 0 | 724, 0 | not run, timing fails |

    FAIL: seed4: dsp_clk at 78.2 MHz misses 80.0 MHz
    committed seed1: meets, other seeds meeting: 2
    timing_report: 4 runs, 1 problems, pass
    pnr: timing report exit status 0, 0 of 3 crossing reports failed

Seed 4 misses dsp_clk by 0.29 ns in the timing engine's tag check: through
two carry chains of the tag judge (`tag_good`, which compares the 40-bit
tag error with two periods either side) into a flop of the tag check,
12.79 ns with 9.89 ns of routing and one 5.40 ns net. The worst dsp paths of seeds 1 and 2 are also in the timing
engine (`limit_next`, 11.86 and 10.60 ns). No dsp path of any seed is a
reset net now. The timing engine was not changed here.

With a crossing list whose `guard_receiver_reset` bound was set to 2.0 ns,
`flow/pnr.sh check` failed on both seeds that met timing in the release run
(5.95 and 5.30 ns against the bound), as it must.

## Growth measurement

`make growth` at this commit, whose oscillator and timing engine equal
release 1.0:

| Unit | Version | TRELLIS_COMB | LUT4 | CCU2C | FF | DP16KD | MULT18X18D | Fmax |
|---|---|---|---|---|---|---|---|---|
| oscillator | 6820e9a | 251 | 75 | 71 | 240 | 1 | 1 | 179.5 MHz |
| oscillator | working | 251 | 75 | 71 | 240 | 1 | 1 | 179.5 MHz |
| timing_engine | 6820e9a | 2,356 | 952 | 557 | 3,282 | 0 | 1 | 125.1 MHz |
| timing_engine | working | 2,356 | 952 | 557 | 3,282 | 0 | 1 | 125.1 MHz |

With a copy of the tree whose timing engine has three fan-out stages
instead of two, it failed:

    FAIL timing_engine: TRELLIS_FF 4380 against 3282 at release 1.0, at most 3610
    growth: 9 passed, 1 failed

## Not run

`make sweep`, `make coverage`, `make netlist` and `make model` were not run
on this netlist. The repeat check was run on seed 1 only. No run was timed
at other than nextpnr's typical speed-grade figures, and nothing was loaded
on a board.
