"""Path fit and settings proposal"""

import math
from dataclasses import dataclass, field

import numpy as np
from scipy.optimize import least_squares

from . import constants
from .constants import EXTERNAL_DELAY_STEP, HOLD, SAMPLE_OFFSET, SAMPLE_RATE

IMAGES = range(-40, 41)
EXCURSION_LIMIT = 0.2
TOLERANCE = 0.42e-9
FIT_ERROR = 0.25e-9
DRIFT_SPAN = 50e3
PASSES = 10
DELAY_STEP = 10e-9
START_OFFSETS = np.arange(-6, 7) * 2.5e-9


class FitError(Exception):
    pass


@dataclass
class Model:
    gain: complex
    tau: float
    f_r: float = None
    q: float = None

    @property
    def delay(self):
        return self.tau + HOLD


def hold(nu):
    return np.exp(-1j * np.pi * nu * 2 * HOLD) * np.sinc(nu * 2 * HOLD)


def image_phase(image):
    return np.exp(2j * np.pi * image * SAMPLE_OFFSET * SAMPLE_RATE)


def resonator(nu, f_r, q):
    if f_r is None:
        return np.ones_like(nu, dtype=complex)
    return 1 / (1 + 1j * q * (nu / f_r - f_r / nu))


def outside(model, nu):
    gain = np.where(nu > 0, model.gain, np.conj(model.gain))
    return gain * resonator(nu, model.f_r, model.q) * np.exp(-2j * np.pi * nu * model.tau)


def frame(f_x, f_c, t_prog, psi_prog, t_ref):
    return np.exp(2j * np.pi * f_c * t_prog + 1j * psi_prog - 2j * np.pi * f_x * t_ref)


def path_response(model, f_x, f_c, t_prog, psi_prog, t_ref=None):
    """P at baseband f_x for a carrier f_c, with T_prog and psi_prog in force"""
    t_ref = constants.T_REF if t_ref is None else t_ref
    f_x = np.asarray(f_x, dtype=float)
    nu = np.asarray(f_c + f_x, dtype=float)
    images = np.asarray(IMAGES)
    shifted = nu[..., None] + images * SAMPLE_RATE
    total = (outside(model, shifted) * hold(shifted) * image_phase(images)).sum(axis=-1)
    return frame(f_x, f_c, t_prog, psi_prog, t_ref) * total


def excursion(model, point, t_prog):
    """Carrier term's excursion within a point's window, in radians"""
    spread = abs(model.delay - t_prog)
    if model.f_r is not None:
        spread += model.q / (math.pi * model.f_r)
    return 2 * math.pi * point.h_start * abs(point.f_rev_end - point.f_rev_start) * spread


@dataclass
class ChannelFit:
    channel: int
    model: Model
    t_prog: float
    psi_prog: float
    harmonic: int
    f_rev: float
    used: list
    refused: dict = field(default_factory=dict)
    excursions: dict = field(default_factory=dict)
    rms: float = 0.0
    sigma: float = 0.0
    points: list = field(default_factory=list)
    passes: int = 0

    @property
    def delay(self):
        return self.model.delay

    @property
    def carrier(self):
        return self.harmonic * self.f_rev


def _start(f_x, f_c, data, t_prog, psi_prog, t_ref, with_resonator, turn):
    nu = f_c + f_x
    reduced = data / frame(f_x, f_c, t_prog, psi_prog, t_ref) / np.sinc(nu * 2 * HOLD)

    # resonator centres and Q on a grid, the main image alone
    if with_resonator:
        centre = float(np.mean(nu))
        centres = centre + np.linspace(-2.0e6, 2.0e6, 81)
        qs = np.logspace(np.log10(0.5), np.log10(2000), 40)
        grid_r, grid_q = np.meshgrid(centres, qs, indexing="ij")
        shape = (1 / (1 + 1j * grid_q[..., None] * (nu / grid_r[..., None] - grid_r[..., None] / nu)))
    else:
        grid_r = grid_q = np.zeros((1, 1))
        shape = np.ones((1, 1, len(nu)), dtype=complex)

    # Correlate with every delay up to one turn rather than unwrap the phase,
    # because a plan that skips |m| < 4 leaves gaps that an unwrap gets wrong
    # by whole turns at microsecond delays.
    delays = np.arange(0.0, turn, DELAY_STEP)
    correlation = (reduced * np.conj(shape)) @ np.exp(2j * np.pi * np.outer(nu, delays))
    energy = (np.abs(shape)**2).sum(axis=-1)
    score = np.abs(correlation)**2 / energy[..., None]
    best = np.unravel_index(np.argmax(score), score.shape)
    gain = correlation[best] / energy[best[:2]]
    tau = float(delays[best[2]]) - HOLD
    if not with_resonator:
        return Model(complex(gain), tau)

    # Polish the grid's best on the main image, whose cost has no ripple,
    # because a centre one grid step off moves the delay by tens of ns.
    scale = float(np.median(np.abs(reduced))) or 1.0

    def residuals(x):
        model = Model(complex(x[0], x[1]) * scale, x[2] * 1e-9, x[3] * 1e6, x[4])
        difference = (model.gain * resonator(nu, model.f_r, model.q) * np.exp(-2j * np.pi * nu * model.delay)
                      - reduced) / scale
        return np.concatenate([difference.real, difference.imag])

    x0 = [gain.real / scale, gain.imag / scale, tau * 1e9, grid_r[best[:2]] / 1e6, grid_q[best[:2]]]
    x = least_squares(residuals, x0, bounds=([-np.inf, -np.inf, -np.inf, 1e-3, 0.05], [np.inf] * 5),
                      x_scale="jac", max_nfev=500).x
    return Model(complex(x[0], x[1]) * scale, x[2] * 1e-9, x[3] * 1e6, x[4])


def _refine(start, f_x, f_c, data, t_prog, psi_prog, t_ref):
    # Scan the delay around the start with every image, because the images
    # ripple the cost with a period of 25 ns and trap a start a few ns off.
    taus = start.tau + np.arange(-15e-9, 15.01e-9, 0.25e-9)
    nu = f_c + f_x
    weight = frame(f_x, f_c, t_prog, psi_prog, t_ref)
    positive = np.zeros((len(taus), len(nu)), dtype=complex)
    negative = np.zeros_like(positive)
    for image in IMAGES:
        shifted = nu + image * SAMPLE_RATE
        term = weight * resonator(shifted, start.f_r, start.q) * hold(shifted) * image_phase(image) \
            * np.exp(-2j * np.pi * shifted * taus[:, None])
        if image * SAMPLE_RATE + nu.min() > 0:
            positive += term
        else:
            negative += term

    # gain by least squares at every delay, P = G·positive + conj(G)·negative
    columns = [positive + negative, 1j * (positive - negative)]
    normal = np.array([[np.sum((c1.conj() * c2).real, axis=1) for c2 in columns] for c1 in columns])
    right = np.array([np.sum((c.conj() * data).real, axis=1) for c in columns])
    solution = np.linalg.solve(normal.transpose(2, 0, 1), right.T[..., None])[..., 0]
    fitted = solution[:, :1] * columns[0] + solution[:, 1:] * columns[1]
    cost = np.sum(np.abs(fitted - data)**2, axis=1)
    best = int(np.argmin(cost))
    return Model(complex(solution[best, 0], solution[best, 1]), float(taus[best]), start.f_r, start.q)


def _least_squares(start, f_x, f_c, data, t_prog, psi_prog, t_ref, with_resonator, scale):
    def unpack(x):
        if with_resonator:
            return Model(complex(x[0], x[1]) * scale, x[2] * 1e-9, x[3] * 1e6, x[4])
        return Model(complex(x[0], x[1]) * scale, x[2] * 1e-9)

    def residuals(x):
        difference = (path_response(unpack(x), f_x, f_c, t_prog, psi_prog, t_ref) - data) / scale
        return np.concatenate([difference.real, difference.imag])

    x0 = [start.gain.real / scale, start.gain.imag / scale, start.tau * 1e9]
    lower = [-np.inf, -np.inf, -np.inf]
    upper = [np.inf, np.inf, np.inf]
    if with_resonator:
        x0 += [start.f_r / 1e6, start.q]
        lower += [1e-3, 0.05]
        upper += [np.inf, 1e5]
    result = least_squares(residuals, x0, bounds=(lower, upper), x_scale="jac", xtol=1e-12, ftol=1e-12,
                           gtol=1e-12, max_nfev=2000)
    return result, unpack(result.x)


def _solve(f_x, f_c, data, t_prog, psi_prog, t_ref, with_resonator, turn):
    start = _start(f_x, f_c, data, t_prog, psi_prog, t_ref, with_resonator, turn)
    scale = float(np.median(np.abs(data))) or 1.0

    # Fit from delays a few ns apart around the scan's best and keep the
    # lowest cost, because with few points a wrong ripple of the images holds
    # a local minimum that the resonator's Q and centre partly absorb.
    start = _refine(start, f_x, f_c, data, t_prog, psi_prog, t_ref)
    best = None
    for offset in START_OFFSETS:
        candidate = Model(start.gain, start.tau + offset, start.f_r, start.q)
        result, model = _least_squares(candidate, f_x, f_c, data, t_prog, psi_prog, t_ref, with_resonator, scale)
        if result.success and (best is None or result.cost < best[0].cost):
            best = result, model
    if best is None:
        raise FitError(f"least squares did not converge: {result.message}")
    result, model = best
    rms = float(np.sqrt(np.mean(result.fun**2) * 2))

    # standard error of the delay from the Jacobian
    freedom = max(len(result.fun) - len(result.x), 1)
    variance = float(np.sum(result.fun**2)) / freedom
    try:
        covariance = np.linalg.inv(result.jac.T @ result.jac) * variance
        sigma = float(np.sqrt(max(covariance[2, 2], 0.0))) * 1e-9
    except np.linalg.LinAlgError:
        sigma = math.inf
    return model, rms, sigma


def fit_sweep(sweep, t_ref=None, with_resonator=True, limit=EXCURSION_LIMIT):
    """Fit one channel's open-loop sweep, refusing flagged points and those whose carrier moved too far"""
    t_ref = constants.T_REF if t_ref is None else t_ref
    points = sweep.points
    refused = {}
    for index, point in enumerate(points):
        if point.status & 4:
            refused[index] = "tripped in the window"
        elif point.status & 8 or point.h_start != point.h_end:
            refused[index] = f"harmonic changed ({point.h_start} to {point.h_end})"
        elif point.saturated:
            refused[index] = f"{point.saturated} saturated launches"
    candidates = [index for index in range(len(points)) if index not in refused]

    f_x = np.array([point.f_x for point in points])
    f_c = np.array([point.carrier for point in points])
    data = np.array([point.response for point in points])
    excursions = {}
    for passes in range(1, PASSES + 1):
        used = [index for index in candidates if index not in excursions]
        if len(used) < (5 if with_resonator else 3) + 2:
            raise FitError(f"{sweep.path or 'sweep'}: {len(used)} usable points are too few for the fit")
        turn = 1 / float(np.mean([points[index].f_rev for index in used]))
        model, rms, sigma = _solve(f_x[used], f_c[used], data[used], sweep.t_prog, sweep.psi_prog, t_ref, with_resonator,
                                   turn)
        moved = {index: excursion(model, points[index], sweep.t_prog) for index in candidates}
        moved = {index: value for index, value in moved.items() if value > limit}
        if moved.keys() == excursions.keys():
            break
        excursions = moved
    else:
        raise FitError(f"{sweep.path or 'sweep'}: the refused points did not settle in {PASSES} passes")

    f_rev = float(np.mean([points[index].f_rev for index in used]))
    return ChannelFit(channel=sweep.channel, model=model, t_prog=sweep.t_prog, psi_prog=sweep.psi_prog,
                      harmonic=points[used[0]].h_start, f_rev=f_rev, used=used, refused=refused,
                      excursions=moved, rms=rms, sigma=sigma, points=points, passes=passes)


@dataclass
class Proposal:
    external_delay: int
    t_ext: float
    channels: list


def propose(fits, tolerance=TOLERANCE):
    """One EXTERNAL_DELAY for every channel and each channel's LOOP_PHASE for it"""
    delays = [fit.delay for fit in fits]
    word = int(round((min(delays) + max(delays)) / 2 / EXTERNAL_DELAY_STEP))
    if not 0 <= word <= 0xFFFF:
        raise FitError(f"EXTERNAL_DELAY of {word} steps lies outside the register")
    t_ext = word * EXTERNAL_DELAY_STEP
    channels = []
    for fit in fits:
        at_carrier = complex(path_response(fit.model, 0.0, fit.carrier, fit.t_prog, fit.psi_prog))
        psi = fit.psi_prog - np.angle(at_carrier) + 2 * np.pi * fit.carrier * (fit.t_prog - t_ext)
        residual = fit.delay - t_ext
        channels.append({"channel": fit.channel, "loop_phase": int(round(psi / (2 * np.pi) * 2**32)) % 2**32,
                         "psi": math.remainder(psi, 2 * math.pi), "delay": fit.delay, "residual": residual,
                         "drift": 2 * math.pi * fit.harmonic * DRIFT_SPAN * residual,
                         "trim": abs(residual) > tolerance})
    return Proposal(word, t_ext, channels)


def predict(fit, sweep, t_ref=None, t_direct=None):
    """Closed-loop gain predicted from an open-loop fit at every point of a closed-loop sweep"""
    t_ref = constants.T_REF if t_ref is None else t_ref
    t_direct = constants.T_DIRECT if t_direct is None else t_direct
    direct = sweep.setup["direct_gain"] / 2**16
    feedback = sweep.setup["comb_feedback"] / 2**17
    comb = sweep.setup["comb_gain"] / 2**16
    rows = []
    for point in sweep.points:
        f_x = point.f_x
        path = complex(path_response(fit.model, f_x, point.carrier, sweep.t_prog, sweep.psi_prog, t_ref))
        turn = np.exp(-2j * np.pi * f_x / point.f_rev)
        around = (direct * np.exp(-2j * np.pi * f_x * t_direct)
                  + comb * turn * np.exp(2j * np.pi * f_x * (t_ref + sweep.t_prog)) / (1 - feedback * turn))
        predicted = path * around
        measured = point.loop_gain
        rows.append({"point": point, "predicted": predicted, "measured": measured,
                     "error": abs(measured - predicted) / abs(predicted)})
    return rows
