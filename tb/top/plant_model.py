"""Plant from the DAC pins to the ADC pins, as the top-level bench simulates it"""

import numpy as np

DAC_PERIOD = 25e-9
DAC_FULL_SCALE = 8191
CLOCK = 12.5e-9
EXTERNAL_DELAY_STEP = CLOCK / 256

# The bench's direct path from the ADC pins to the DAC pins, and the response
# unit's envelope delay T_ref (Loop response measurement, Envelope delay
# T_ref). Against P, which carries T_ref, the direct path closes the loop
# after the rest of the pin-to-pin delay.
DIRECT_PIN_TO_PIN = 912.65e-9
T_REF = 59.012 * CLOCK
T_DIRECT = DIRECT_PIN_TO_PIN - T_REF


class Channel:
    def __init__(self, delay, gain, centre=None, quality=None):
        self.delay, self.gain, self.centre, self.quality = delay, gain, centre, quality

    @classmethod
    def from_truth(cls, entry):
        return cls(entry["delay_ns"] * 1e-9, entry["gain"], entry["centre_hz"], entry["quality"])

    @property
    def outside_delay(self):
        return self.delay + DAC_PERIOD / 2


def resonator(channel, frequency):
    """R(f), 1 without a resonator"""
    f = np.asarray(frequency, dtype=float)
    if not channel.centre:
        return np.ones_like(f, dtype=complex)
    w = 2 * np.pi * channel.centre
    s = 2j * np.pi * f
    return (w / channel.quality) * s / (s * s + (w / channel.quality) * s + w * w)


def response(channel, frequency, offset):
    """H_d(f) in closed form: ADC samples at offset after the DAC word times, modulo 25 ns"""
    f = np.asarray(frequency, dtype=float)
    theta = DAC_PERIOD * np.mod((offset - channel.delay) / DAC_PERIOD, 1.0)
    word = np.exp(-2j * np.pi * np.mod(f * (channel.delay + theta), 1.0))
    if not channel.centre:
        return channel.gain * word
    w = 2 * np.pi * channel.centre
    a = w / channel.quality
    pole = complex(-a / 2, w * np.sqrt(1 - 0.25 / channel.quality**2))
    residue = a * pole / (pole - np.conj(pole))
    rotation = np.exp(2j * np.pi * np.mod(f * DAC_PERIOD, 1.0))
    total = 0
    for p, r in ((pole, residue), (np.conj(pole), np.conj(residue))):
        period, within = np.exp(p * DAC_PERIOD), np.exp(p * theta)
        start = r * (period - 1) / (p * (rotation - period))
        total = total + within * start + r * (within - 1) / p
    return channel.gain * word * total


def image_sum(channel, frequency, offset, images=400):
    """H_d(f) as the sum over the images f + m 40 MHz"""
    m = np.arange(-images, images + 1)
    total = 0j
    for f in np.atleast_1d(frequency):
        image = f + m / DAC_PERIOD
        x = image * DAC_PERIOD
        hold = np.exp(-1j * np.pi * x) * np.sinc(x)
        turns = np.mod(f * channel.delay, 1.0) + np.mod(m * (channel.delay - offset) / DAC_PERIOD, 1.0)
        total = channel.gain * np.sum(resonator(channel, image) * hold * np.exp(-2j * np.pi * turns))
    return total


def loop_phase(channel, carrier, external, offset):
    """psi = -arg H_d(f_c) - 2 pi f_c T_ext, in turns from 0 to 1"""
    turns = -np.angle(response(channel, carrier, offset)) / (2 * np.pi) - carrier * external
    return float(np.mod(turns, 1.0))


def read_scenario(path):
    """Plant, gains, revolution and harmonic of a scenario file"""
    setup = {"channels": {}, "frev": 175e3, "harmonic": 50, "gains": (0.0, 0.0, 0.0), "wiring": list(range(8))}
    for number, line in enumerate(open(path, encoding="ascii"), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        key = words[0]
        if key == "plant_channel":
            values = [float(v) for v in words[2:]]
            centre, quality = (values[2] * 1e6, values[3]) if len(values) > 2 else (None, None)
            setup["channels"][int(words[1])] = Channel(values[0] * 1e-9, values[1], centre, quality)
        elif key == "frev_khz":
            setup["frev"] = float(words[1]) * 1e3
        elif key == "harmonic":
            setup["harmonic"] = int(words[1])
        elif key == "loop_gains":
            setup["gains"] = tuple(float(v) for v in words[1:4])
        elif key == "plant_wiring":
            setup["wiring"] = [int(v) for v in words[1:9]]
    if sorted(setup["channels"]) != list(range(8)):
        raise ValueError(f"{path}: plant_channel lines for channels 0 to 7 are needed")
    setup["channels"] = [setup["channels"][c] for c in range(8)]
    return setup


def ideal_external_delay(channels):
    mean = sum(c.outside_delay for c in channels) / len(channels)
    return round(mean / EXTERNAL_DELAY_STEP) * EXTERNAL_DELAY_STEP


def turn_poles(channel, gains, frev, harmonic, external, psi, offset, span=1e6):
    """Per-turn pole of the comb at each revolution harmonic within the span, quasi-static in f"""
    feedback, comb, direct = gains
    n = np.arange(-int(span / frev), int(span / frev) + 1)
    f_x = n * frev
    carrier = harmonic * frev
    outside = response(channel, carrier + f_x, offset) * np.exp(2j * np.pi * (psi + (carrier + f_x) * external))
    inner = direct * np.exp(-2j * np.pi * f_x * (DIRECT_PIN_TO_PIN + external))
    return n, feedback + comb * outside / (1 - outside * inner)
