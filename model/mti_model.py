"""Bit-exact reference model of the Titicaca-MTI canceller at its ports."""

from dataclasses import dataclass, replace
import math
import sys

LATENCY = 80
GUARD = 128
BURST_SAMPLES = 32
EDGE_LAST = 16
BURST_SUM = 16
EXTRA_SAMPLES = 18
SWEEP_END = 96
DECISION_CYCLE = 36
PHASOR_CYCLE = 60
PHASOR_ONE = 2047
PHASOR_SEED = 19889
PHASOR_ITERATIONS = 14
GAIN = 39797
ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
MANTISSA_MIN = -4096
MANTISSA_MAX = 4095
BEFORE_SWEEP = (0, 0)

# sweep buffers of the write role, prior n - 1 and prior n - 2 after a core reset
RESET_BANKS = (0, 2, 1)


# rounding

def rne_shift(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def rne_div(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# settings

@dataclass(frozen=True)
class Settings:
    ncells: int = 2048
    threshold: int = 4096
    validate: int = 8
    fallback: int = 0
    smooth: int = 224
    shift: int = 2
    restart: bool = False

    def with_(self, **changes):
        return replace(self, **changes)


RESET_SETTINGS = Settings()


# burst analyzer

def magnitude(sample):
    return abs(sample[0]) + abs(sample[1])


def find_edge(magnitudes, threshold, validate):
    for k in range(1, EDGE_LAST + 1):
        if magnitudes[k - 1] < threshold <= magnitudes[k]:
            if all(magnitudes[j] >= threshold for j in range(k, k + validate)):
                return k
    return None


def crossing(magnitudes, k, threshold):
    below = magnitudes[k - 1]
    above = magnitudes[k]
    fraction = rne_div(64 * (threshold - below), above - below)
    if fraction == 64:
        return k, 0
    return k - 1, fraction


def unit_phasor(sum_i, sum_q):
    if sum_i == 0 and sum_q == 0:
        return PHASOR_ONE, 0
    x, y, c, s = sum_i, sum_q, PHASOR_SEED, 0
    if x < 0:
        x, y, c, s = -x, -y, -c, -s
    for i in range(PHASOR_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            c, s = c - (s >> i), s + (c >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
            c, s = c + (s >> i), s - (c >> i)
    return (clamp(rne_shift(c, 4), -PHASOR_ONE, PHASOR_ONE),
            clamp(rne_shift(s, 4), -PHASOR_ONE, PHASOR_ONE))


@dataclass
class Burst:
    found: bool
    edge: int
    e: int
    mu: int
    phasor: tuple
    decision: int = 0


def search_end(magnitudes, threshold):
    """Sample with which a search without a validated crossing ends: the first from sample 16 on
    at which no candidate is open, or sample 31."""
    open_candidate = False
    for j in range(1, BURST_SAMPLES):
        if open_candidate:
            open_candidate = magnitudes[j] >= threshold
        elif j <= EDGE_LAST:
            open_candidate = magnitudes[j - 1] < threshold <= magnitudes[j]
        if j >= EDGE_LAST and not open_candidate:
            return j
    return BURST_SAMPLES - 1


def decision_cycle(magnitudes, settings, k):
    """Cycle of the burst decision, counted from the accepted sweep start."""
    if k is None:
        return search_end(magnitudes, settings.threshold) + 3
    return max(k + 11, k + settings.validate + 3)


def analyze_burst(samples, settings):
    magnitudes = [magnitude(samples[j]) for j in range(BURST_SAMPLES)]
    k = find_edge(magnitudes, settings.threshold, settings.validate)
    decision = decision_cycle(magnitudes, settings, k)
    if k is None:
        return Burst(False, 0, settings.fallback, 0, (PHASOR_ONE, 0), decision)
    e, mu = crossing(magnitudes, k, settings.threshold)
    sum_i = sum(samples[j][0] for j in range(k, k + BURST_SUM))
    sum_q = sum(samples[j][1] for j in range(k, k + BURST_SUM))
    return Burst(True, k, e, mu, unit_phasor(sum_i, sum_q), decision)


# aligner

def farrow(x_m1, x_0, x_1, x_2, mu):
    b1 = x_1 - x_m1
    b2 = 2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2
    b3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    z = ((b3 * mu + 64 * b2) * mu + 4096 * b1) * mu + (x_0 << 19)
    return rne_shift(z, 15)


def derotate(f_i, f_q, phasor):
    p_i, p_q = phasor
    d_i = f_i * p_i + f_q * p_q
    d_q = f_q * p_i - f_i * p_q
    return rne_shift(d_i, 16), rne_shift(d_q, 16)


def align(samples, burst, ncells):
    def tap(index):
        return samples[index] if index >= 0 else BEFORE_SWEEP

    cells = []
    for r in range(ncells):
        base = burst.e + r
        window = [tap(base - 1), tap(base), tap(base + 1), tap(base + 2)]
        f_i = farrow(*(w[0] for w in window), burst.mu)
        f_q = farrow(*(w[1] for w in window), burst.mu)
        cells.append(derotate(f_i, f_q, burst.phasor))
    return cells


# weight estimator

def correlate(p1, p2):
    return (p1[0] * p2[0] + p1[1] * p2[1],
            p1[1] * p2[0] - p1[0] * p2[1])


def smooth_step(previous, current, k):
    return (rne_shift(k * previous[0] + (256 - k) * current[0], 8),
            rne_shift(k * previous[1] + (256 - k) * current[1], 8))


def restart_last(e_now, e_prior1, e_prior2):
    """Last cell at which the range recursion starts again: the first cell whose four taps, samples
    e + r - 1 to e + r + 2, lie past the burst zone in the current sweep and in both priors."""
    return BURST_SAMPLES + 1 - min(e_now, e_prior1, e_prior2)


def smooth_cells(prior1, prior2, k, last_restart):
    """The range recursion over the cells' lag-one correlations."""
    smoothed = None
    out = []
    for r, (p1, p2) in enumerate(zip(prior1, prior2)):
        corr = correlate(p1, p2)
        smoothed = corr if r <= last_restart else smooth_step(smoothed, corr, k)
        out.append(smoothed)
    return out


def normalize(v_i, v_q):
    for exponent in range(64):
        m_i = rne_shift(v_i, exponent)
        m_q = rne_shift(v_q, exponent)
        if MANTISSA_MIN <= m_i <= MANTISSA_MAX and MANTISSA_MIN <= m_q <= MANTISSA_MAX:
            return m_i, m_q, exponent
    raise ValueError("average out of range")


def average_step(stored, smoothed, shift, unaveraged):
    if unaveraged or shift == 0:
        v_i, v_q = smoothed
    else:
        m_i, m_q, exponent = stored
        old_i, old_q = m_i << exponent, m_q << exponent
        v_i = old_i + rne_shift(smoothed[0] - old_i, shift)
        v_q = old_q + rne_shift(smoothed[1] - old_q, shift)
    return normalize(v_i, v_q)


def vector_angle(m_i, m_q, stages):
    if m_i == 0 and m_q == 0:
        return 0
    x, y, z = 8 * m_i, 8 * m_q, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(stages):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
    return z & 0xFFFF


# canceller

def rotate(value, angle, stages):
    x, y = 4 * value[0], 4 * value[1]
    z = wrap16(angle)
    if z >= 16384 or z < -16384:
        x, y, z = -x, -y, wrap16(z - 32768)
    for i in range(stages):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
    return x, y


def residual(direct, rotated1, rotated2):
    out = []
    for a, x1, x2 in zip(direct, rotated1, rotated2):
        w = rne_shift((2 * x1 - x2) * GAIN, 16)
        out.append(clamp(rne_shift(4 * a - w, 2), -32768, 32767))
    return tuple(out)


def unaveraged_last(last_restart, written_restart):
    """Last cell that takes the unaveraged value: up to the sweep's own last restart cell, and up to
    that of the last sweep that wrote the average, whose cells below it may hold the burst's
    correlation."""
    return max(last_restart, written_restart)


def estimate_and_cancel(current, prior1, prior2, average, settings, unaveraged, stages, last_restart=0,
                        last_unaveraged=-1):
    """Returns the video cells and the new average contents."""
    smoothed_cells = smooth_cells(prior1, prior2, settings.smooth, last_restart)
    new_average = []
    video = []
    for r, a in enumerate(current):
        p1 = prior1[r]
        p2 = prior2[r]
        smoothed = smoothed_cells[r]
        fresh = unaveraged or r <= last_unaveraged
        stored = None if fresh else average[r]
        m_i, m_q, exponent = average_step(stored, smoothed, settings.shift, fresh)
        new_average.append((m_i, m_q, exponent))
        phi = vector_angle(m_i, m_q, stages)
        rotated1 = rotate(p1, phi, stages)
        rotated2 = rotate(p2, (2 * phi) & 0xFFFF, stages)
        video.append(residual(a, rotated1, rotated2))
    return video, new_average


# sweep record

@dataclass
class Sweep:
    start: int
    settings: Settings
    burst: Burst
    history: int
    restart: bool
    unaveraged: bool
    cells: list = None
    video: list = None
    priors: tuple = None
    restart_last: int = None
    unaveraged_last: int = None
    aborted: bool = False
    applies: bool = False
    banks: tuple = None

    @property
    def first_video(self):
        return self.start + self.burst.e + LATENCY

    @property
    def end(self):
        return self.start + self.settings.ncells + SWEEP_END


@dataclass
class Status:
    sweeps: int = 0
    missed: int = 0
    early: int = 0
    unready: int = 0
    gaps: int = 0
    range_zero: int = 0
    phasor: int = 0


# whole block

class Core:
    """Clock-domain core at the ports.

    stream[c] is (rst_core_n, echo_valid, echo_sweep, echo_i, echo_q) as
    driven in cycle c. arrivals lists (cycle, Settings) of sets reaching the
    core; a set applies to accepted sweep starts after its cycle.
    """

    def __init__(self, stages=12):
        self.stages = stages

    def run(self, stream, arrivals):
        length = len(stream)
        video = [(0, 0, 0, 0)] * length
        arrivals = sorted(arrivals, key=lambda item: item[0])
        arrival_index = 0

        self.sweeps = []
        self.events = []
        event = self._add_event
        live = True
        dead_until = -1
        reset_cycles = []
        ready = False
        pending = None
        pending_restart = False
        last_start = None
        last_ncells = None
        first_after_reset = True
        history = 0
        priors = [None, None]
        prior_e = [0, 0]
        average = None
        unaveraged = True
        active = None
        fresh = False
        banks = RESET_BANKS
        stored_last = False
        written_restart = 0

        def finish(sweep):
            nonlocal history, priors, average, unaveraged
            if sweep.burst.found:
                priors = [sweep.cells, priors[0]]
                prior_e[:] = [sweep.burst.e, prior_e[0]]
                history = min(history + 1, 2)
            else:
                history = 0
            if sweep.history == 2 and sweep.burst.found:
                unaveraged = False

        for cycle in range(length):
            rst_n, valid, sweep_flag, sample_i, sample_q = stream[cycle]

            while arrival_index < len(arrivals) and arrivals[arrival_index][0] < cycle:
                arrival_cycle, arrived = arrivals[arrival_index]
                arrival_index += 1
                if arrival_cycle <= dead_until:
                    continue
                pending = arrived
                pending_restart = pending_restart or arrived.restart
                ready = True
                fresh = True

            if not rst_n:
                if live:
                    event(cycle, cycle, "reset")
                    reset_cycles.append(cycle)
                    for index in range(cycle + 1, length):
                        video[index] = (0, 0, 0, 0)
                    if active is not None:
                        active.aborted = True
                    active = None
                live = False
                dead_until = cycle + 1
                ready = False
                pending = None
                pending_restart = False
                last_start = None
                first_after_reset = True
                history = 0
                priors = [None, None]
                average = None
                unaveraged = True
                fresh = False
                banks = RESET_BANKS
                stored_last = False
                written_restart = 0
                continue
            if not live:
                live = True
                dead_until = cycle + 1
            if cycle <= dead_until:
                continue

            if active is not None and cycle == active.end:
                finish(active)
                active = None

            if valid and sweep_flag:
                if not ready:
                    event(cycle, cycle, "unready")
                    continue
                if last_start is not None and cycle - last_start < last_ncells + GUARD:
                    event(cycle, cycle, "early")
                    self._gap_check(active, cycle, valid)
                    continue
                settings = pending
                restart = first_after_reset or settings.ncells != last_ncells or pending_restart
                pending_restart = False
                if restart:
                    history = 0
                    unaveraged = True
                first_after_reset = False
                last_start = cycle
                last_ncells = settings.ncells
                samples = self._collect(stream, cycle, settings.ncells)
                burst = analyze_burst(samples, settings)
                sweep = Sweep(cycle, settings, burst, history, restart, unaveraged)
                sweep.cells = align(samples, burst, settings.ncells)

                # the write buffer of a stored sweep becomes prior n - 1, and prior n - 2 takes the next
                if stored_last:
                    banks = (banks[2], banks[0], banks[1])
                sweep.banks = banks
                sweep.applies = fresh
                fresh = False
                stored_last = burst.found
                decision = cycle + DECISION_CYCLE
                event(cycle, cycle, "sweeps")
                if not burst.found:
                    event(cycle, decision, "missed")
                event(cycle, decision, "range_zero", burst.e | (burst.mu << 8) | ((0 if burst.found else 1) << 16))
                event(cycle, cycle + PHASOR_CYCLE, "phasor",
                      (burst.phasor[0] & 0xFFF) | ((burst.phasor[1] & 0xFFF) << 16))
                if history == 2 and burst.found:
                    sweep.priors = (priors[0], priors[1])
                    sweep.restart_last = restart_last(burst.e, prior_e[0], prior_e[1])
                    sweep.unaveraged_last = unaveraged_last(sweep.restart_last, written_restart)
                    written_restart = sweep.restart_last
                    sweep.video, average = estimate_and_cancel(
                        sweep.cells, priors[0], priors[1], average, settings, unaveraged, self.stages,
                        sweep.restart_last, sweep.unaveraged_last)
                else:
                    sweep.video = [(0, 0)] * settings.ncells
                for r, cell in enumerate(sweep.video):
                    index = sweep.first_video + r
                    if index < length:
                        video[index] = (1, 1 if r == 0 else 0, cell[0], cell[1])
                self.sweeps.append(sweep)
                active = sweep
                continue

            self._gap_check(active, cycle, valid)

        self.video = video
        self.reset_cycles = reset_cycles
        return video

    def _collect(self, stream, start, ncells):
        samples = []
        for j in range(max(ncells + EXTRA_SAMPLES, BURST_SAMPLES)):
            index = start + j
            if index >= len(stream):
                samples.append((0, 0))
                continue
            rst_n, valid, _, sample_i, sample_q = stream[index]
            samples.append((sample_i, sample_q) if valid else (0, 0))
        return samples

    def _gap_check(self, active, cycle, valid):
        if active is None or active.aborted:
            return
        j = cycle - active.start
        if 0 < j < max(active.settings.ncells + EXTRA_SAMPLES, BURST_SAMPLES) and not valid:
            self._add_event(cycle, cycle, "gaps")

    def _add_event(self, first, last, kind, value=None):
        """A status change that happens somewhere from cycle first to cycle last."""
        self.events.append((first, last, kind, value))

    def status_at(self, cycle):
        """The core's status after every change that ended before cycle."""
        status = Status()
        for first, last, kind, value in sorted(self.events, key=lambda item: item[1]):
            if last >= cycle:
                break
            if kind == "reset":
                status = Status()
            elif value is None:
                setattr(status, kind, (getattr(status, kind) + 1) & 0xFFFF)
            else:
                setattr(status, kind, value)
        return status


# self-test

def self_test():
    import random
    generator = random.Random(1)
    failures = 0

    # rounding
    assert rne_shift(384, 8) == 2 and rne_shift(128, 8) == 0 and rne_shift(-128, 8) == 0
    assert rne_shift(-384, 8) == -2 and rne_shift(129, 8) == 1 and rne_div(1, 2) == 0
    assert rne_div(3, 2) == 2 and rne_div(-3, 2) == -2 and rne_div(5, 4) == 1

    # phasor magnitude
    worst = 0.0
    for _ in range(2000):
        angle = generator.uniform(-math.pi, math.pi)
        scale = generator.choice([40, 3000, 400000, 1000000])
        p_i, p_q = unit_phasor(round(scale * math.cos(angle)), round(scale * math.sin(angle)))
        error = abs(math.hypot(p_i, p_q) - PHASOR_ONE)
        phase_error = abs(math.remainder(math.atan2(p_q, p_i) - angle, 2 * math.pi))
        worst = max(worst, error)
        if error > 3.0 or (scale > 1000 and phase_error > 0.002):
            failures += 1
    print(f"phasor: largest | |P| - 2047 | = {worst:.2f}")

    # vectoring angle
    worst = 0
    for stages in range(10, 15):
        for _ in range(500):
            angle = generator.uniform(-math.pi, math.pi)
            m_i = round(4095 * math.cos(angle))
            m_q = round(4095 * math.sin(angle))
            phi = vector_angle(m_i, m_q, stages)
            expected = (math.atan2(m_q, m_i) / (2 * math.pi)) * 65536
            error = abs(((phi - expected + 32768) % 65536) - 32768)
            worst = max(worst, error)
            bound = 65536 / (2 * math.pi) * math.atan(2.0 ** -(stages - 1)) + 0.5 * stages + 3
            if error > bound:
                failures += 1
    print(f"vectoring: largest angle error {worst:.1f} units of 2^-16 turn")

    # farrow passes the samples at mu = 0 and is linear on a ramp
    for _ in range(200):
        taps = [generator.randint(-32768, 32767) for _ in range(4)]
        if farrow(*taps, 0) != taps[1] * 16:
            failures += 1
    for mu in range(64):
        if farrow(-100, 0, 100, 200, mu) != rne_shift(100 * 16 * mu, 6):
            failures += 1

    # stationary scene cancels to near zero
    for stages in (10, 12, 14):
        residual_power, clutter_power = cancel_power(generator, stages, amplitude=12000, drift=0.0)
        ratio = 10 * math.log10(residual_power / clutter_power)
        print(f"stationary, {stages} stages: residual {ratio:.1f} dB below clutter")
        if ratio > -40:
            failures += 1
    residual_power, clutter_power = cancel_power(generator, 12, amplitude=600, drift=0.3)
    ratio = 10 * math.log10(residual_power / clutter_power)
    print(f"weak moving clutter, 12 stages: residual {ratio:.1f} dB below clutter")
    if ratio > -25:
        failures += 1

    print("model self-test", "FAILED" if failures else "passed", f"({failures} failures)")
    return failures == 0


def cancel_power(generator, stages, amplitude, drift):
    ncells = 256
    phases = [generator.uniform(-math.pi, math.pi) for _ in range(ncells)]
    amplitudes = [amplitude * (0.3 + 0.7 * generator.random()) for _ in range(ncells)]
    sweeps = []
    for n in range(3):
        cells = []
        for r in range(ncells):
            angle = phases[r] + n * drift
            cells.append((round(amplitudes[r] * math.cos(angle)), round(amplitudes[r] * math.sin(angle))))
        sweeps.append(cells)
    settings = Settings(ncells=ncells, smooth=224, shift=0)
    video, _ = estimate_and_cancel(sweeps[2], sweeps[1], sweeps[0], None, settings, True, stages)
    residual_power = sum(v[0] ** 2 + v[1] ** 2 for v in video) / ncells + 1e-9
    clutter_power = sum(c[0] ** 2 + c[1] ** 2 for c in sweeps[2]) / ncells
    return residual_power, clutter_power


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
