# Client cases end to end

The host client's cases ran for the first time on the merged image, with the
response unit, the gateway, the client and the plant's checker together.
Every case was run with `tb/top/run_client`, three at a time on 15 shared
cores (plant_open_ci two at a time with basic), and each case's `check`
script ran once its bench had ended. The runner did not call the check
scripts before e02382d, so none of the plant's checks had run.

## What stopped them

plant_open_ci asked for m = ±2, which the client refuses by the frequency
plan's |m| ≥ 4 rule, so the sweep exited with status 2 and the bench failed
its model check for lack of any DAC word away from mid-scale. With a legal
plan the points met the analytic response (0.19 of their limit), but the fit
put channel 0's delay at 825.098 ns against the plant's 1499.800 ns:

    fit: channel 0: delay tau + 12.5 ns = 825.098 ns (standard error 78.207 ns), f_r 9.09787 MHz, Q 22.141
    fitted delay, channel 0          FAIL  825.098 ns against tau + 12.5 ns = 1499.800 ns, -674.702 ns, limit 0.25 ns

The fit's start took τ from the unwrapped phase slope. The plan leaves a
gap of eight steps at |m| < 4 (625 kHz at k = 8), across which a path of
2.2 µs (τ, the hold and T_ref) turns by more than 2π, and the sparse plans of
the long cases leave gaps of up to 350 kHz. A synthetic run of the long
cases' plans on the three plant sets missed by up to 2.6 µs on every set. In
e01abc6 the start correlates the data with every delay up to one turn on
the resonator grid, polishes the best on the main image, and the fit runs
from starts 2.5 ns apart around the image scan's best. The same synthetic
run then missed by at most 0.114 ns without noise, which came from the
image sum stopping at m = ±6. Against the plant's closed form a resonator of
Q 25 lay 0.32 % off at 13 images and 0.001 % at 801. With 81 images the
noiseless errors fell to 0.017 ns.

At the long cases' amplitude of 4,096 the synthetic fits' standard error
reached 0.23 ns and the errors 0.29 ns, so the cases now sweep at 16,384,
which gave 0.057 ns and 0.072 ns. Their first run stopped at the fourth
point of channel 0, because the client's point time-out of 5 s is wall
clock and three benches side by side took longer. The cases now give 120 s.

| Fit | plant_open_ci, delay error | plant_open_ci, loop phase error | Long plans, noiseless, worst delay error |
|---|---|---|---|
| 1262db0, unwrapped start, 13 images | −674.702 ns | −155.313° | 2,643 ns (set B) |
| e01abc6, correlated start, 81 images | +0.036 ns | +0.017° | 0.017 ns |

## Results

All 19 cases in the table passed. lossy, the other long case, was not run. Fitted delays and proposed loop phases are against the
plant's τ + 12.5 ns and ideal loop phase at the proposed EXTERNAL_DELAY.

| Case | Commit | Served | Steps | Delay error | Loop phase error | Points, worst of limit |
|---|---|---|---|---|---|---|
| basic | b20937b | 2,381 µs | 89 s | | | |
| plant_open_ci | b20937b | 700 µs | 30 s | −0.024 ns | −0.022° | 0.149 |
| plant_open_150_a | 34f8da2 | 8,454 µs | 300 s | −0.029 to +0.017 ns | +0.007 to +0.018° | 0.114 |
| plant_open_200_a | 34f8da2 | 8,598 µs | 300 s | −0.003 to +0.030 ns | +0.002 to +0.016° | 0.103 |
| plant_open_150_b | 34f8da2 | 8,429 µs | 303 s | −0.021 to +0.057 ns | −0.000 to +0.020° | 0.131 |
| plant_open_200_b | 34f8da2 | 8,346 µs | 346 s | −0.021 to +0.013 ns | +0.004 to +0.025° | 0.122 |
| plant_open_150_c | 34f8da2 | 8,409 µs | 316 s | −0.041 to +0.023 ns | +0.013 to +0.020° | 0.121 |
| plant_open_200_c | 34f8da2 | 8,460 µs | 355 s | −0.018 to +0.033 ns | +0.011 to +0.026° | 0.137 |
| plant_unexcited | 34f8da2 | 1,032 µs | 38 s | | | \|P\| 7.9e-5, bound 2.0e-4 |
| plant_swapped | 34f8da2 | 4,079 µs | 132 s | | | 0.379 |
| plant_open_ramp | 45ef4ef | 2,245 µs | 72 s | +0.067, +0.006 ns | +0.010, +0.011° | 0.101 |
| plant_carrier | 9b195c2 | 1,998 µs | 80 s | −0.031 ns | +0.016° | 0.116 |
| plant_window_flags | f3410cc | 4,652 µs | 180 s | | | 0.065 |
| plant_response_reset | 90d3a77 | 3,206 µs | 117 s | | | 0.064 |
| plant_repeat | 1f32e0a | 3,920 µs | 124 s | | | 0.108 |
| response_saturation | 78cf231 | 573 µs | 27 s | | | |
| plant_closed_150 | 20963f3 | 18,479 µs | 666 s | −0.016 to +0.022 ns | +0.006 to +0.013° | 0.117 |
| plant_closed_200 | 20963f3 | 19,656 µs | 682 s  | −0.012 to +0.097 ns | +0.000 to +0.016° | 0.229 |
| plant_closed_sweep | 20963f3 | 19,665 µs | 661 s | −0.015 to +0.017 ns | +0.006 to +0.021° | 0.115 |

The closed-loop cases close all eight loops at the proposed settings and
a = 0.875, b = −0.375, g_d = −0.125:

| Case | `predict`, worst | Checker, worst against the plant | Saturated |
|---|---|---|---|
| plant_closed_150 | 0.04 % (n = +4) | 0.05 % | 0 |
| plant_closed_200 | +0.000 to +0.016°RED | 0.05 % (n = −5) | 0 |
| plant_closed_sweep | 0.16 % (n = −4) | 0.17 % | 0 |

    predict: n -1 f_x -156250.0 Hz: measured 2.0897 at -155.35 deg, predicted 2.0915 at -155.41 deg, error 0.0014
    closed loop at the revolution harmonics, channel 0   pass  12 points beside harmonics, worst 0.0017 of the prediction at n -4, limit 0.02, 0 saturated launches, loop closed

The CI list (`tb/top/run_client --jobs 2 --list tests/cases/client/ci.list`)
took 125 s at b20937b, the bench's build check included, and 116 s at
c3b4352. `make client-top` itself was not run, because its `make top` runs
every top-level scenario at once.

## Failed on the way

plant_window_flags first missed its trip, because the steps' wait ended 45 µs
late and the sweep's start met the trip (`write of RESPONSE_CONTROL answered
error-refused`), and its switch check failed on status 27 before the mask
took bit 3 in. plant_open_ramp's check of the moving f_rev read the second
table's header as a point. plant_carrier failed its own fit at k = 10,
because the delay's standard error came to 0.092 ns, and now sweeps at
k = 11. Each of these was a fault of the case and was seen to fail before it
was fixed. Basic's new sweep check was fed a table with a saturated launch,
a harmonic flag and a missing point, and its status check a unit in DONE,
and each failed.

## Not run

`make client-top` and `make sweep` as targets, the rest of `make test`,
lossy, the cases against a netlist and in the line coverage build, and a
closed-loop sweep between the harmonics. The client's planted faults 13 to
19 were run after the fit's change (`scripts/planted_faults.py run 13 ... 19`
at b20937b), and each still fails `client/tests/run`.
