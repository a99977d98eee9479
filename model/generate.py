#!/usr/bin/env python3
# ============================================================================
# generate.py : testbench vectors of every run from the model
# ============================================================================

import argparse
import cmath
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import acr_model as am
from scenarios import N_ANTENNAS, Scenario, antenna_frames, split_frame

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Register helpers
# ============================================================================

SOLVER_EN = 1
TRIM_EN   = 2
LOOP_EN   = 4
ALL       = 0xFFFF


def delay_address(a):
    return am.REG_DELAY + 8 * a


def rate_address(a):
    return am.REG_RATE + 8 * a


def weight_address(a):
    return am.REG_WEIGHT + 4 * a


def weight_value(phase_deg, magnitude=1023):
    """WEIGHT register for a weight of the given phase."""
    w = cmath.rect(magnitude, math.radians(phase_deg))
    return am.weight_register(int(round(w.real)), int(round(w.imag)))


def settings(delays=None, rates=None, weights=None, control=0, int_len=2, requant=9, slope_inv=0x800,
             trim_shift=1, kp=0, ki=0, f0=0):
    """Shadow register values in write order."""
    values = [
        (am.REG_CONTROL, control),
        (am.REG_INT_LEN, int_len),
        (am.REG_REQUANT, requant),
        (am.REG_TRIM, (slope_inv << 16) | trim_shift),
        (am.REG_LOOP, kp | (ki << 8)),
        (am.REG_LOOP_F0, f0 & am.MASK32),
    ]
    for a in range(N_ANTENNAS):
        if delays is not None:
            values.append((delay_address(a), am.delay_register(delays[a])))
        if rates is not None:
            values.append((rate_address(a), rates[a] & 0x03FFFFFF))
        if weights is not None:
            values.append((weight_address(a), weights[a]))
    return values


def geometry(sc, spread=40.0, reference=64.0):
    """Per-antenna arrival delays and the block delays that line them up."""
    arrival = sc.rng.uniform(0.0, spread, N_ANTENNAS)
    return arrival, [reference - arrival[a] for a in range(N_ANTENNAS)]


def load_delays(sc, values, rates, mask, epoch):
    """Shadow writes of a delay load, which the caller commits."""
    for a in range(N_ANTENNAS):
        if mask >> a & 1:
            sc.write(delay_address(a), am.delay_register(values[a]))
            sc.write(rate_address(a), rates[a] & 0x03FFFFFF)
    sc.write(am.REG_LOAD_MASK, mask)
    sc.write(am.REG_LOAD_EPOCH, epoch & 0xFFFF)


def run_to_frame(sc, samples, frame):
    """Stream source frames until the model's frame index reaches ``frame``."""
    count = frame - sc.model.frame_index
    if count > len(samples):
        raise ValueError(f"{sc.name}: {count} frames wanted, {len(samples)} left")
    sc.frames(samples[:count])
    return samples[count:]


def residual_note(sc, antennas):
    """Residual delay that the model's last solver run measured, in samples."""
    log = sc.model.solver_log[-1]
    parts = []
    for a in antennas:
        result = log["results"][a]
        parts.append(f"antenna {a} r {result.r / 2**14:+.3f} t {result.t / 2**14:+.3f}")
    return "solver on integration ending at frame {}: {}".format(log["end"], ", ".join(parts))


# ============================================================================
# 1 workload
# ============================================================================


def workload():
    sc = Scenario("workload", seed=101)
    frames = 3200
    arrival, delays = geometry(sc)
    phase = sc.rng.uniform(-180.0, 180.0, N_ANTENNAS)
    carrier = 6.0e-4
    sc.start(settings(delays=delays, weights=[weight_value(-p) for p in phase],
                      control=SOLVER_EN | TRIM_EN | LOOP_EN, int_len=2, requant=9, trim_shift=3,
                      kp=15, ki=6, f0=int(round(5.5e-4 * 2**32))))

    samples = antenna_frames(frames, sc.rng, arrival, phase, carrier=carrier, tone=1.5)
    sc.frames(samples)
    sc.pause()
    sc.read(am.REG_FRAME)
    sc.read_status()
    sc.read_now(delay=False)
    sc.measure(200, frames - 200)
    return sc


# ============================================================================
# 2-4 resets of one domain alone
# ============================================================================


def reset_base(name, seed, control=0, frames=2400, **extra):
    sc = Scenario(name, seed=seed)
    arrival, delays = geometry(sc)
    phase = sc.rng.uniform(-180.0, 180.0, N_ANTENNAS)
    sc.start(settings(delays=delays, weights=[weight_value(-p) for p in phase], control=control,
                      int_len=2, requant=9, **extra))

    def source(count):
        return antenna_frames(count, sc.rng, arrival, phase, carrier=extra.get("f0", 0) / 2**32, tone=1.0)

    return sc, source(frames), source


def reset_core():
    sc, samples, source = reset_base("reset_core", 202, control=SOLVER_EN | LOOP_EN, frames=4500, kp=13, ki=5,
                                     f0=int(round(3.0e-4 * 2**32)))
    sc.frames(samples[:700])
    samples = samples[700:]

    # assert after an even beat, so that a frame is cut in half
    even, odd = split_frame(samples[0])
    sc.beat(True, even)
    sc.sync()
    sc.assert_reset("core")
    before = len(sc.model.outputs)
    sc.beat(True, odd)
    sc.frames(samples[1:11])
    samples = samples[11:]
    sc.pause(flush=False)
    sc.read(am.REG_FRAME, response="ERROR")
    sc.read(am.REG_WEIGHT_NOW + 4, response="ERROR")
    sc.write(am.REG_BEAT, 1, response="ERROR")
    sc.read(am.REG_COMMIT, mask=0x2)
    sc.write(am.REG_REQUANT, 8)
    sc.emit("wait 64")
    sc.resync(before)
    samples = core_release(sc, samples)

    # the same at every core cycle of a frame, in a gap of the stream
    for phase in range(4):
        samples = run_to_frame(sc, samples, 740)
        sc.sync()
        sc.gap(3)
        sc.emit(f"wait {phase}")
        sc.assert_reset("core")
        before = len(sc.model.outputs)
        sc.frames(samples[:10])
        samples = samples[10:]
        sc.pause(flush=False)
        sc.read(am.REG_STATUS, response="ERROR")
        sc.emit("wait 64")
        sc.resync(before)
        samples = core_release(sc, samples)

    release_writes(sc, source(800))
    return sc


def core_release(sc, samples):
    """Release the core with an access in the same cycle, then check it from the first sample."""

    # the core's side is seen in reset for a few hclk cycles after the pin rises
    sc.release_reset("core", first_access=True)
    sc.read_expect(am.REG_STATUS, 0, "ERROR")
    sc.wait_core_load()
    sc.read(am.REG_COMMIT, mask=0x3)
    sc.read(am.REG_REQUANT)
    sc.read_now(trim=False)
    sc.read(am.REG_BEAT)

    # the first integration after the release, once drained
    samples = run_to_frame(sc, samples, 700)
    sc.pause()
    sc.read(am.REG_FRAME)
    sc.read_status()
    sc.read_bank(range(0, 128, 3))
    sc.read_now(antennas=range(4))
    return samples


def hold_core(sc, samples, frames):
    """Stream ``frames`` frames, then hold the core in reset from the middle of the next frame."""
    sc.frames(samples[:frames])
    even, odd = split_frame(samples[frames])
    sc.beat(True, even)
    sc.sync()
    sc.assert_reset("core")
    before = len(sc.model.outputs)
    sc.beat(True, odd)
    sc.frames(samples[frames + 1:frames + 11])
    sc.pause(flush=False)
    sc.emit("wait 64")
    sc.resync(before)
    return samples[frames + 11:]


def changed(sc, address, value):
    if value == sc.model.shadow[address]:
        raise AssertionError(f"{sc.name}: {address:03x} already holds {value:08x}")
    return value


def initial_load(sc, samples, readback):
    """The hclk side sees the release, the core loads every shadow, and ``readback`` holds the write."""
    sc.core_seen()
    sc.wait_core_load()
    sc.read(am.REG_COMMIT, mask=0x3)
    sc.read(readback)
    samples = run_to_frame(sc, samples, 180)
    sc.pause()
    sc.read(readback)
    return samples


def release_writes(sc, samples):
    """Shadow writes before and after the hclk side sees the core leave reset."""

    # a weight written in the first hclk cycle runs from the initial load, with no COMMIT
    sc.phase("shadow write in the first hclk cycle after the core release")
    samples = hold_core(sc, samples, 24)
    weight = changed(sc, weight_address(5), am.weight_register(-700, 350))
    sc.release_reset("core", first_access=True, seen=False)
    sc.write(weight_address(5), weight)
    sc.no_waits()
    samples = initial_load(sc, samples, am.REG_WEIGHT_NOW + 4 * 5)

    # a delay and the loop frequency, one in a lane and one in acr_regs, written
    # between two COMMIT reads that both show the core in reset
    sc.phase("shadow writes after the core release while COMMIT[1] reads 1")
    samples = hold_core(sc, samples, 24)
    delay = changed(sc, delay_address(10), sc.model.shadow[delay_address(10)] + am.delay_register(2.75))
    f0 = changed(sc, am.REG_LOOP_F0, int(round(1.5e-4 * 2**32)) & am.MASK32)
    sc.release_reset("core", seen=False)
    with sc.back_to_back():
        sc.read(am.REG_COMMIT, mask=0x2)
        sc.write(delay_address(10), delay)
        sc.no_waits()
        sc.write(am.REG_LOOP_F0, f0)
        sc.no_waits()
        sc.read(am.REG_COMMIT, mask=0x2)
    samples = initial_load(sc, samples, am.REG_DELAY_NOW + 4 * 10)
    sc.read(am.REG_LOOP_F0)

    # F0 written once COMMIT reads 01 waits for the load and then for a COMMIT
    sc.phase("shadow write held while the initial load is in flight")
    samples = hold_core(sc, samples, 24)
    f0 = changed(sc, am.REG_LOOP_F0, int(round(-2.0e-4 * 2**32)) & am.MASK32)
    sc.release_reset("core")
    sc.poll(am.REG_COMMIT, 0x3, 0x1)
    sc.write(am.REG_LOOP_F0, f0)
    sc.waits(1)
    sc.read(am.REG_COMMIT, mask=0x3)
    sc.read(am.REG_LOOP_F0)
    sc.wait_core_load()
    samples = run_to_frame(sc, samples, 150)
    sc.pause()
    sc.commit()
    run_to_frame(sc, samples, 310)
    sc.pause()
    sc.read_status()


def reset_smp():
    sc, samples, _ = reset_base("reset_smp", 303)
    sc.frames(samples[:600])
    samples = samples[600:]

    even, odd = split_frame(samples[0])
    sc.beat(True, even)
    sc.sync()
    sc.assert_reset("smp")
    before = len(sc.model.outputs)
    sc.beat(True, odd)
    sc.frames(samples[1:13])
    samples = samples[13:]
    sc.pause(flush=False)
    sc.emit("wait 64")
    sc.read(am.REG_FRAME)

    # the fabric restarts with an even beat at least eight clk_smp cycles later
    sc.release_reset("smp", first_access=True)
    sc.read(am.REG_BEAT)
    sc.emit("wait 24")
    sc.resync(before)
    sc.frames(samples[:800])
    sc.pause()
    sc.read(am.REG_BEAT)
    sc.read(am.REG_FRAME)
    sc.read_status()
    sc.read_now(antennas=range(0, 16, 3))
    return sc


def reset_h():
    sc, samples, _ = reset_base("reset_h", 404, control=LOOP_EN, kp=13, ki=5, f0=int(round(4.0e-4 * 2**32)))
    sc.frames(samples[:500])
    samples = samples[500:]
    sc.sync()

    # a commit of unchanged settings is still in flight when hresetn falls
    sc.write(am.REG_COMMIT, 1)
    sc.assert_reset("h")
    sc.frames(samples[:60])
    samples = samples[60:]
    sc.sync()

    # a transfer in the first cycle after the release is taken
    sc.release_reset("h", first_access=True)
    sc.write(am.REG_REQUANT, 7)
    sc.read_shadows(written=(am.REG_REQUANT,))
    sc.read_now(antennas=range(0, 16, 5), delay=False, trim=False)
    sc.frames(samples[:400])
    samples = samples[400:]
    sc.pause()
    sc.read_status()
    sc.read(am.REG_FRAME)
    sc.read_now(antennas=range(0, 16, 3))

    # the reset values now reach the core
    sc.commit()
    sc.frames(samples[:700])
    sc.pause()
    sc.read_status()
    return sc


# ============================================================================
# 5 gaps
# ============================================================================


def gaps():
    sc = Scenario("gaps", seed=505)
    arrival, delays = geometry(sc)
    phase = sc.rng.uniform(-180.0, 180.0, N_ANTENNAS)
    rates = [int(sc.rng.integers(-2**22, 2**22)) for _ in range(N_ANTENNAS)]

    # trims push antenna 3 below the smallest delay and antenna 11 above the largest,
    # and antennas 12 and 13 are off by more than a sample
    arrival[3], delays[3], rates[3] = 64.0 - 15.7, 16.0, 0
    arrival[11], delays[11], rates[11] = 64.0 - 500.3, 499.99, 0
    delays[12], rates[12] = delays[12] + 1.2, 0
    delays[13], rates[13] = delays[13] - 1.6, 0
    sc.start(settings(delays=delays, rates=rates, weights=[weight_value(-p) for p in phase], control=TRIM_EN,
                      int_len=2, requant=9, slope_inv=0xFFFF))
    samples = antenna_frames(1700, sc.rng, arrival, phase, unlocked=(7,))
    for frame in samples:
        for data in split_frame(frame):
            sc.beat(True, data)
            if sc.rng.random() < 0.07:
                sc.gap(2 * int(sc.rng.integers(0, 8)) + 1)
    sc.pause()
    sc.read(am.REG_FRAME)
    sc.read(am.REG_BEAT)
    sc.read_status()
    sc.read_now()
    return sc


# ============================================================================
# 6 delay_load
# ============================================================================


def delay_load():
    sc = Scenario("delay_load", seed=606)
    arrival, delays = geometry(sc, spread=60.0, reference=90.0)
    phase = sc.rng.uniform(-180.0, 180.0, N_ANTENNAS)
    sc.start(settings(delays=delays, weights=[weight_value(-p) for p in phase], int_len=2, requant=9))
    samples = antenna_frames(3200, sc.rng, arrival, phase)
    samples = run_to_frame(sc, samples, 300)

    # all 16 antennas at once, an epoch ahead, with the stream running
    steps = [7, -13, 1, -1, 0.5, -0.25, 23, -30, 2, -2, 11, -5, 0.75, 3, -8, 40]
    moved = [delays[a] + steps[a] for a in range(N_ANTENNAS)]
    rates = [0] * N_ANTENNAS
    rates[2] = 2**25 - 1
    rates[9] = -(2**25)
    rates[14] = 2**24 + 12345
    sc.sync()
    epoch = sc.model.frame_index + 160
    load_delays(sc, moved, rates, ALL, epoch)
    sc.commit()
    sc.read(am.REG_STATUS, mask=0x1F)
    sc.deadline(120)
    samples = run_to_frame(sc, samples, epoch + 200)
    sc.pause()
    sc.read(am.REG_STATUS, mask=0x1F)
    sc.read_now(weight=False, trim=False)
    for a in (2, 9, 14):
        sc.read(rate_address(a))

    # clamps at both ends and rates running into them
    limits = list(moved)
    limit_rates = [0] * N_ANTENNAS
    limits[0], limit_rates[0] = 3.0, 0
    limits[1], limit_rates[1] = 511.5, 0
    limits[4], limit_rates[4] = 16.2, -(2**25)
    limits[5], limit_rates[5] = 499.7, 2**25 - 1
    limits[6], limit_rates[6] = 16.0, 0
    limits[7], limit_rates[7] = 499.99, 0
    mask = 0x00F3
    sc.sync()
    epoch = sc.model.frame_index + 100
    load_delays(sc, limits, limit_rates, mask, epoch)
    sc.commit()
    samples = run_to_frame(sc, samples, epoch + 120)
    sc.pause()
    sc.read_now(antennas=range(8), weight=False, trim=False)

    # exactly three frames ahead is in time
    edge = [d + 0.0625 for d in delays]
    load_delays(sc, edge, [0] * N_ANTENNAS, 0x00FF, sc.model.frame_index + 3)
    sc.commit()
    samples = run_to_frame(sc, samples, sc.model.frame_index + 20)
    sc.pause()
    sc.read(am.REG_STATUS, mask=0x1F)

    # a load behind its epoch is applied three and six frames after it arrives
    late = [d + 0.125 for d in delays]
    load_delays(sc, late, [0] * N_ANTENNAS, ALL, sc.model.frame_index + 1)
    sc.commit()
    sc.read(am.REG_STATUS, mask=0x1F)
    samples = run_to_frame(sc, samples, sc.model.frame_index + 200)
    sc.pause()
    sc.read(am.REG_STATUS, mask=0x1F)
    sc.read_now(weight=False, trim=False)

    # an epoch just behind the frame index is late as well
    sc.clear_status()
    sc.read(am.REG_STATUS, mask=0x1F)
    load_delays(sc, delays, [0] * N_ANTENNAS, 0xFF00, sc.model.frame_index - 10)
    sc.commit()
    samples = run_to_frame(sc, samples, sc.model.frame_index + 20)
    sc.pause()
    sc.read(am.REG_STATUS, mask=0x1F)
    sc.read_now(weight=False, trim=False)

    # a second load while the first waits is refused, and taken once the first has switched
    sc.clear_status()
    sc.read(am.REG_STATUS, mask=0x1F)
    first = [d - 0.5 for d in delays]
    second = [d + 1.375 for d in delays]
    sc.sync()
    epoch = sc.model.frame_index + 120
    load_delays(sc, first, [0] * N_ANTENNAS, 0x0F0F, epoch)
    sc.write(am.REG_COMMIT, 1)
    sc.poll(am.REG_COMMIT, 1, 0)
    load_delays(sc, second, [0] * N_ANTENNAS, 0xF0F0, epoch + 40)
    sc.write(am.REG_COMMIT, 1, response="ERROR")
    sc.waits(2)
    sc.write(am.REG_WEIGHT_MASK, 0)
    sc.read(am.REG_STATUS, mask=0x1F)
    samples = run_to_frame(sc, samples, epoch + 10)
    sc.pause()
    sc.read(am.REG_STATUS, mask=0x1F)
    sc.commit()
    samples = run_to_frame(sc, samples, epoch + 300)
    sc.pause()
    sc.read(am.REG_STATUS, mask=0x1F)
    sc.read_now(weight=False, trim=False)
    sc.read(am.REG_FRAME)
    return sc


# ============================================================================
# 7 acquire and 8 load_during_int
# ============================================================================


def acquire_base(name, seed, residual_antennas, trim_shift=1):
    sc = Scenario(name, seed=seed)
    arrival, delays = geometry(sc)
    phase = sc.rng.uniform(-180.0, 180.0, N_ANTENNAS)
    steps = sc.rng.uniform(20.0, 60.0, N_ANTENNAS) * sc.rng.choice([-1, 1], N_ANTENNAS)
    for a in residual_antennas:
        delays[a] += 0.3
    sc.start(settings(delays=delays, weights=[weight_value(-phase[a] + steps[a]) for a in range(N_ANTENNAS)],
                      control=SOLVER_EN | TRIM_EN, int_len=2, requant=9, slope_inv=0x800,
                      trim_shift=trim_shift))
    return sc, arrival, phase, delays


def integration_readback(sc, antennas=range(N_ANTENNAS)):
    """WEIGHT_NOW and TRIM_NOW while the stream runs, inside one integration."""
    sc.sync()
    sc.read_now(antennas=antennas, delay=False)
    sc.deadline(sc.integration_end - sc.model.frame_index - 48)


def solver_weight(correlation, table):
    """Weight that the solver gives for the correlation ``R`` with the arctangent table ``table``."""
    saved = am.ATAN_TABLE
    am.ATAN_TABLE = table
    try:
        return am.cordic_rotate(am.cordic_vector(*correlation))
    finally:
        am.ATAN_TABLE = saved


def atan_variants():
    """The arctangent table with one entry off by one LSB, each way."""
    variants = []
    for i in range(len(am.ATAN_TABLE)):
        for step in (-1, 1):
            table = list(am.ATAN_TABLE)
            table[i] += step
            variants.append(table)
    return variants


def atan_probes(count, candidates=4000, seed=77):
    """Correlations whose solver weights, taken together, change with any one-LSB arctangent error.

    Most correlations give the same weight with such an error, because the rotating CORDIC
    undoes the vectoring one step by step. Small and odd correlations leave the two out of
    step, so the candidates are spread over every magnitude.
    """
    rng = np.random.default_rng(seed)
    variants = atan_variants()
    pool = {}
    for _ in range(candidates):
        magnitude = math.exp(rng.uniform(math.log(2.0), math.log(32000.0)))
        angle = rng.uniform(-math.pi, math.pi)
        correlation = (int(round(magnitude * math.cos(angle))), int(round(magnitude * math.sin(angle))))
        if correlation == (0, 0) or correlation in pool:
            continue
        weight = solver_weight(correlation, am.ATAN_TABLE)
        pool[correlation] = {k for k, table in enumerate(variants)
                             if solver_weight(correlation, table) != weight}

    # greedy cover, twice over where the pool allows, then the strongest of the rest
    hits = [0] * len(variants)
    chosen = []
    while len(chosen) < count and pool:
        best = max(pool, key=lambda item: (sum(1 for k in pool[item] if hits[k] < 2), len(pool[item])))
        chosen.append(best)
        for k in pool.pop(best):
            hits[k] += 1
    if min(hits) == 0:
        raise AssertionError("atan probes: some table error changes no candidate weight")
    return chosen


def spread(total, length, rng):
    """``length`` integers that add up to ``total``, as even as possible, in random order."""
    low = total // length
    values = [low + 1] * (total - low * length) + [low] * (length - (total - low * length))
    rng.shuffle(values)
    return values


def atan_case(sc, samples):
    """One integration whose correlations make the solver's weights depend on every atan_i.

    Antenna 0 alone carries weight and a constant sample, so q is 1 throughout. The other
    antennas have weight zero and no own term, and their integer delay passes each sample
    unchanged, so R of each is the sum of its samples over the integration.
    """
    probes = atan_probes(N_ANTENNAS - 1)
    sc.note(f"solver atan case: correlations {probes}")
    run_to_frame(sc, samples, sc.integration_end + 16)
    sc.pause()

    start = sc.integration_end
    integer = [16.0] * N_ANTENNAS
    load_delays(sc, integer, [0] * N_ANTENNAS, ALL, sc.model.frame_index + 40)
    sc.write(weight_address(0), am.weight_register(1024, 0))
    for a in range(1, N_ANTENNAS):
        sc.write(weight_address(a), 0)
    sc.write(am.REG_WEIGHT_MASK, ALL)
    sc.write(am.REG_REQUANT, 2)
    sc.write(am.REG_CONTROL, SOLVER_EN)
    sc.commit()
    sc.write(am.REG_LOAD_MASK, 0)
    sc.write(am.REG_WEIGHT_MASK, 0)

    window = 2 * am.SHORT_FRAMES
    columns = [[(1, 0)] * window]
    for a in range(1, N_ANTENNAS):
        correlation = probes[a - 1]
        parts_i = spread(correlation[0], window, sc.rng)
        parts_q = spread(correlation[1], window, sc.rng)
        columns.append(list(zip(parts_i, parts_q)))
    designed = [[column[n] for column in columns] for n in range(window)]
    lead = start - 16 - sc.model.frame_index
    idle = [[(1, 0)] + [(0, 0)] * (N_ANTENNAS - 1)] * (3 * window)
    sc.frames(idle[:lead] + designed)
    run_to_frame(sc, idle, start + 2 * window + 16)
    sc.pause()

    # the ready bank is the designed one until the next drain ends
    variants = atan_variants()
    caught = set()
    for a in range(1, N_ANTENNAS):
        correlation = tuple(am.signed(sc.model.bank_word(8 * a + w), 32) for w in (2, 3))
        if correlation != probes[a - 1]:
            raise AssertionError(f"acquire: antenna {a} correlation {correlation} is not the one designed")
        weight = solver_weight(correlation, am.ATAN_TABLE)
        if am.weight_register(*weight) != am.weight_register(*sc.model.weights[a]):
            raise AssertionError(f"acquire: antenna {a} weight {sc.model.weights[a]}, not {weight}")
        caught |= {k for k, table in enumerate(variants) if solver_weight(correlation, table) != weight}
    if len(caught) != len(variants):
        raise AssertionError("acquire: the atan case misses a table error")
    sc.read_now(weight=True, delay=False, trim=False)


def acquire():
    residual = [2, 7, 12]
    sc, arrival, phase, _ = acquire_base("acquire", 707, residual)
    integration = 512
    integrations = 9
    samples = antenna_frames(integration * integrations + 64, sc.rng, arrival, phase, amplitude=18.0,
                             noise=4.0, bandwidth=1.0)
    for k in range(1, integrations):
        samples = run_to_frame(sc, samples, k * integration + 16)
        integration_readback(sc)
        if sc.model.solver_log:
            sc.note(residual_note(sc, residual))
    samples = run_to_frame(sc, samples, integrations * integration - 32)
    sc.pause()
    sc.read_status()
    sc.read_now(antennas=residual, weight=False, trim=False)
    atan_case(sc, samples)
    return sc


def load_during_int():
    sc, arrival, phase, delays = acquire_base("load_during_int", 808, [5, 10], trim_shift=0)
    integration = 512
    samples = antenna_frames(integration * 10, sc.rng, arrival, phase, amplitude=18.0, noise=4.0, bandwidth=1.0,
                             silent=(15,), unlocked=(14,))
    for k in range(1, 3):
        samples = run_to_frame(sc, samples, k * integration + 16)
        integration_readback(sc)

    # antenna 5 is reloaded halfway through the third integration
    samples = run_to_frame(sc, samples, 2 * integration + 200)
    sc.sync()
    epoch = sc.model.frame_index + 64
    moved = list(delays)
    moved[5] = delays[5] - 0.2
    load_delays(sc, moved, [0] * N_ANTENNAS, 1 << 5, epoch)
    sc.commit()
    sc.write(am.REG_LOAD_MASK, 0)
    sc.deadline(40)
    for k in range(3, 6):
        samples = run_to_frame(sc, samples, k * integration + 16)
        integration_readback(sc)
        sc.note(residual_note(sc, [5, 10]))

    # software weights override the solver, and a later load replaces a pending one
    sc.sync()
    sc.write(weight_address(0), weight_value(-phase[0] + 45.0))
    sc.write(weight_address(1), weight_value(-phase[1] - 45.0))
    sc.write(am.REG_WEIGHT_MASK, 0x0003)
    sc.commit()
    sc.write(weight_address(1), weight_value(-phase[1] + 30.0))
    sc.write(am.REG_WEIGHT_MASK, 0x0002)
    sc.commit()
    sc.write(am.REG_WEIGHT_MASK, 0)

    # a longer integration and another requantizer from the next boundary
    sc.write(am.REG_INT_LEN, 3)
    sc.write(am.REG_REQUANT, 8)
    sc.commit()
    sc.deadline(sc.integration_end - sc.model.frame_index - 48)
    for _ in range(3):
        samples = run_to_frame(sc, samples, sc.integration_end + 16)
        integration_readback(sc)
    stale_trim_case(sc, delays, arrival, phase)
    sc.pause()
    sc.read_status()
    return sc


def stale_trim_case(sc, delays, arrival, phase, antenna=3):
    """A trim measured in bank n against a load halfway through integration n + 1.

    Antenna 3 is moved 0.3 sample off in integration n - 1, so that bank n measures the
    error alone and its trim is not zero. Halfway through integration n + 1 the antenna is
    loaded back onto its true delay. The trim of bank n, due at the start of integration
    n + 2, and that of bank n + 1 are discarded, so the delay in both integrations is the
    loaded one exactly.
    """
    sc.phase("trim of bank n against a load halfway through integration n + 1")
    length = sc.model.int_len * am.SHORT_FRAMES
    samples = antenna_frames(6 * length, sc.rng, arrival, phase, amplitude=18.0, noise=4.0, bandwidth=1.0)
    mask = 1 << antenna

    # integration n - 1: the antenna moves off by 0.3 sample
    samples = run_to_frame(sc, samples, sc.integration_end + length // 2)
    sc.sync()
    moved = list(delays)
    moved[antenna] = delays[antenna] + 0.3
    load_delays(sc, moved, [0] * N_ANTENNAS, mask, sc.model.frame_index + 64)
    sc.commit()
    sc.write(am.REG_LOAD_MASK, 0)
    sc.deadline(40)
    bank_n = sc.integration_end

    # integration n + 1: back onto the true delay
    samples = run_to_frame(sc, samples, bank_n + length + length // 2)
    sc.sync()
    load_delays(sc, delays, [0] * N_ANTENNAS, mask, sc.model.frame_index + 64)
    sc.commit()
    sc.write(am.REG_LOAD_MASK, 0)
    sc.deadline(40)
    stale = [log for log in sc.model.solver_log if log["start"] == bank_n]
    if len(stale) != 1 or stale[0]["results"][antenna].t == 0:
        raise AssertionError("load_during_int: bank n leaves no trim to discard")
    sc.note(f"bank n of antenna {antenna} measured a trim of {stale[0]['results'][antenna].t / 2**14:+.4f} sample")

    # integrations n + 2 and n + 3 run at the loaded delay
    loaded = am.delay_register(delays[antenna])
    for _ in range(2):
        samples = run_to_frame(sc, samples, sc.integration_end + 16)
        sc.sync()
        if sc.read(am.REG_DELAY_NOW + 4 * antenna) != loaded:
            raise AssertionError(f"load_during_int: antenna {antenna} does not run at its loaded delay")
        if sc.read(am.REG_TRIM_NOW + 4 * antenna) != 0:
            raise AssertionError(f"load_during_int: antenna {antenna} took a trim")
        sc.deadline(sc.integration_end - sc.model.frame_index - 48)


# ============================================================================
# 9 fullscale
# ============================================================================


def fullscale():
    sc = Scenario("fullscale", seed=909)
    delays = [20.5 + 0.37 * a for a in range(N_ANTENNAS)]
    weights = [am.weight_register(2047, -2048 if a % 2 else 2047) for a in range(N_ANTENNAS)]
    sc.start(settings(delays=delays, weights=weights, int_len=0, requant=0, f0=0x01234567))

    # alternating full-scale samples overshoot in the interpolator
    samples = []
    for n in range(1500):
        frame = []
        for a in range(N_ANTENNAS):
            if a < 8:
                level = 127 if (n + a) % 2 else -128
                frame.append((level, -level - 1 if level < 0 else -level))
            else:
                frame.append((int(sc.rng.choice([-128, 127])), int(sc.rng.choice([-128, 127]))))
        samples.append(frame)
    samples = run_to_frame(sc, samples, 512 + 300)
    sc.pause()
    sc.read_status()
    sc.read_bank(range(128))
    sc.read_now(antennas=range(0, 16, 4), delay=False)

    # sticky bits clear, then set again
    sc.clear_status()
    sc.read(am.REG_STATUS, mask=0x1F)

    # BANK reads that meet the drain of a short boundary inside the integration
    middle = 1024 + 256
    samples = run_to_frame(sc, samples, middle - 8)
    sc.sync()
    for index in range(0, 128, 8):
        sc.read(am.REG_BANK + 4 * index)
        sc.emit("latency")
    sc.deadline(sc.integration_end - sc.model.frame_index - 16)
    samples = run_to_frame(sc, samples, middle + 200)
    sc.pause()
    sc.read_status()
    sc.read_bank(range(0, 128, 3))

    # interpolator clipping on I alone, then on Q alone
    for part in (0, 1):
        quiet = [[(int(v[0]), int(v[1])) for v in sc.rng.integers(-6, 7, (N_ANTENNAS, 2))] for _ in range(48)]
        sc.frames(quiet)
        sc.pause()
        sc.clear_status()
        sc.read(am.REG_STATUS, mask=0x1F)
        steps = []
        for n in range(64):
            level = 127 if n // 8 % 2 else -128
            steps.append([(level, 0) if part == 0 else (0, level)] * N_ANTENNAS)
        sc.frames(steps + quiet)
        sc.pause()
        if not sc.model.status & am.INTERP_CLIP:
            raise AssertionError("fullscale: the steps do not clip in the interpolator")
        sc.read(am.REG_STATUS, mask=0x1F)
        sc.clear_status()
        sc.read(am.REG_STATUS, mask=0x1F)
    return sc


# ============================================================================
# 10 ahb_errors
# ============================================================================


def back_to_back_pair(sc, write_address, data, read_address, held=False):
    """A write and, in its data phase, the address phase of a read.

    The word the read returned before and the word the write leaves must differ, so
    that a missing forward and a false one both change what the read returns.
    """
    _, before = sc.model.read(read_address)
    with sc.back_to_back():
        sc.write(write_address, data)
        if held:
            sc.waits(1)
        sc.read_timed(read_address)
    _, landed = sc.model.read(write_address)
    if landed == before:
        raise AssertionError(f"{sc.name}: write {write_address:03x} and read {read_address:03x} "
                             f"both give {landed:08x}")


def back_to_back_phase(sc):
    sc.phase("back-to-back transfers")

    # shadow writes held while a commit is in flight, each read at once
    held = [
        (delay_address(6), 0x13572468, delay_address(6)),
        (rate_address(13), 0x43FF0001, rate_address(13)),
        (weight_address(12), 0xA987F654, weight_address(12)),
        (weight_address(13), 0x0123F456, weight_address(12)),
        (am.REG_INT_LEN, 0x00000ABC, am.REG_INT_LEN),
    ]
    for write_address, data, read_address in held:
        sc.write(am.REG_COMMIT, 1)
        back_to_back_pair(sc, write_address, data, read_address, held=True)
        sc.poll(am.REG_COMMIT, 1, 0)

    # the same register in lanes 0 and 3 and in the solver, RATE sign-extended from bit 25
    back_to_back_pair(sc, delay_address(0), 0x12345678, delay_address(0))
    back_to_back_pair(sc, delay_address(15), 0x0FEDCBA9, delay_address(15))
    back_to_back_pair(sc, rate_address(15), 0x42123457, rate_address(15))
    back_to_back_pair(sc, rate_address(9), 0xFC001234, rate_address(9))
    back_to_back_pair(sc, weight_address(4), 0xF5A3C81E, weight_address(4))

    # another register of the same lane, of the same antenna, or at the same place in another lane
    back_to_back_pair(sc, delay_address(0), 0x2468ACE0, delay_address(1))
    back_to_back_pair(sc, delay_address(8), 0x31415926, delay_address(9))
    back_to_back_pair(sc, delay_address(1), 0x27182818, delay_address(3))
    back_to_back_pair(sc, delay_address(5), 0x0AAAAAAA, rate_address(5))
    back_to_back_pair(sc, rate_address(5), 0x02555555, delay_address(5))
    back_to_back_pair(sc, weight_address(7), 0x0ABC0DEF, weight_address(8))
    back_to_back_pair(sc, weight_address(10), 0x0321007B, delay_address(10))
    back_to_back_pair(sc, delay_address(10), 0x16161616, weight_address(10))

    # a refused write changes nothing that the read could see
    _, before = sc.model.read(delay_address(5))
    if before == 0x3C3C3C3C:
        raise AssertionError(f"{sc.name}: the refused write carries the word DELAY[5] holds")
    with sc.back_to_back():
        sc.write(delay_address(5), 0x3C3C3C3C, size=1, response="ERROR")
        sc.read_timed(delay_address(5))

    # a read, then a write of the same register in its data phase
    with sc.back_to_back():
        sc.read_timed(delay_address(14))
        sc.write(delay_address(14), 0x0BADCAFE)
        sc.read_timed(delay_address(14))

    # two writes of one register, each read at once, free and with a commit in flight
    for held in (False, True):
        for address, first, second in ((delay_address(11), 0x0E1D2C3B, 0x71625344),
                                       (rate_address(11), 0x02C0FFEE, 0x013579BD),
                                       (weight_address(11), 0x0ABC0123, 0x05550AAA)):
            changed(sc, address, first)
            if held:
                sc.write(am.REG_COMMIT, 1)
            with sc.back_to_back():
                sc.write(address, first)
                if held:
                    sc.waits(1)
                sc.read_timed(address)
                sc.write(address, second)
                sc.read_timed(address)
            if held:
                sc.poll(am.REG_COMMIT, 1, 0)

    # CONTROL and LOOP_F0
    back_to_back_pair(sc, am.REG_CONTROL, 0x00000005, am.REG_CONTROL)
    back_to_back_pair(sc, am.REG_LOOP_F0, 0x89ABCDEF, am.REG_LOOP_F0)

    # reads in turn across the four lanes, WEIGHT, ID, CONTROL and COMMIT
    with sc.back_to_back():
        for address in (delay_address(0), rate_address(15), delay_address(2), delay_address(4), weight_address(4),
                        am.REG_ID, delay_address(15), am.REG_CONTROL, weight_address(12), am.REG_COMMIT,
                        am.REG_LOOP_F0, rate_address(13)):
            sc.read_timed(address)

    # writes and reads of one antenna's three registers in a row
    with sc.back_to_back():
        sc.write(delay_address(3), 0x1B2C3D4E)
        sc.read_timed(delay_address(3))
        sc.write(rate_address(3), 0x02ABCDEF)
        sc.read_timed(rate_address(3))
        sc.write(weight_address(3), 0x0C0100FE)
        sc.read_timed(weight_address(3))
        sc.read_timed(delay_address(3))
        sc.read_timed(rate_address(3))


def ahb_errors():
    sc = Scenario("ahb_errors", seed=1010)
    arrival, delays = geometry(sc)
    phase = sc.rng.uniform(-180.0, 180.0, N_ANTENNAS)
    sc.start(settings(delays=delays, weights=[weight_value(-p) for p in phase], int_len=2, requant=9),
             read_resets=True)
    samples = antenna_frames(1600, sc.rng, arrival, phase)
    samples = run_to_frame(sc, samples, 300)
    sc.pause()

    # no bank is ready before the first integration has drained
    sc.read_bank((0, 1, 6, 7, 127))

    # field widths of every shadow register
    shadows = [am.REG_CONTROL, am.REG_INT_LEN, am.REG_REQUANT, am.REG_TRIM, am.REG_LOOP, am.REG_LOOP_F0,
               am.REG_LOAD_MASK, am.REG_LOAD_EPOCH, am.REG_WEIGHT_MASK, delay_address(6), rate_address(6),
               weight_address(11)]
    kept = {address: sc.model.shadow[address] for address in shadows}
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A):
        for address in shadows:
            sc.write(address, pattern)
            sc.read(address)
    for address in shadows:
        sc.write(address, kept[address])

    # unmapped addresses
    for address in (0x038, 0x03C, 0x0FC, 0x1C0, 0x1FC, 0x2C0, 0x7FC, 0xA00, 0xFFC):
        sc.read(address, response="ERROR")
        sc.write(address, 0x12345678, response="ERROR")

    # transfers other than a word
    sc.write(am.REG_CONTROL, 0x7, size=0, response="ERROR")
    sc.write(am.REG_REQUANT, 0x3, size=1, response="ERROR")
    sc.write(am.REG_REQUANT, 0x3, size=3, response="ERROR")
    sc.read(am.REG_ID, size=1, response="ERROR")
    sc.read(am.REG_FRAME, size=0, response="ERROR")
    sc.read(am.REG_CONTROL)
    sc.read(am.REG_REQUANT)

    # read-only registers
    for address in (am.REG_ID, am.REG_STATUS, am.REG_FRAME, am.REG_DELAY_NOW, am.REG_WEIGHT_NOW + 20,
                    am.REG_TRIM_NOW + 8, am.REG_BANK + 12, am.REG_BANK + 508):
        sc.write(address, 0xFFFFFFFF, response="ERROR")
    sc.read(am.REG_ID)
    sc.read_status()

    # a read through the core is stretched
    sc.read(am.REG_FRAME)
    sc.waits(1)

    # a shadow write waits while a commit is in flight
    sc.write(am.REG_COMMIT, 1)
    sc.write(am.REG_REQUANT, 9)
    sc.waits(1)
    sc.poll(am.REG_COMMIT, 1, 0)
    sc.read(am.REG_REQUANT)

    sc.frames(samples[:300])
    samples = samples[300:]
    sc.pause()

    # accesses that need the core while it is in reset
    sc.assert_reset("core")
    sc.resync(len(sc.model.outputs))
    sc.emit("hwait 8")
    sc.read(am.REG_COMMIT, mask=0x2)
    for address in (am.REG_STATUS, am.REG_BEAT, am.REG_FRAME, am.REG_DELAY_NOW + 4, am.REG_WEIGHT_NOW,
                    am.REG_TRIM_NOW + 60, am.REG_BANK):
        sc.read(address, response="ERROR")
    sc.write(am.REG_BEAT, 1, response="ERROR")
    sc.write(am.REG_LOOP_F0, 0x00400000)
    sc.read(am.REG_LOOP_F0)
    sc.read(am.REG_ID)
    sc.release_reset("core")
    sc.wait_core_load()
    sc.read(am.REG_COMMIT, mask=0x3)
    sc.frames(samples[:400])
    sc.pause()
    sc.read(am.REG_FRAME)
    sc.read_status()

    back_to_back_phase(sc)
    return sc


# ============================================================================
# 11 beat_slip
# ============================================================================


def beat_slip():
    sc = Scenario("beat_slip", seed=1111)
    arrival, delays = geometry(sc)
    phase = sc.rng.uniform(-180.0, 180.0, N_ANTENNAS)
    sc.start(settings(delays=delays, weights=[weight_value(-p) for p in phase], int_len=2, requant=15))
    samples = antenna_frames(1000, sc.rng, arrival, phase)

    # the fabric begins with the odd beat of its first frame
    _, odd = split_frame(samples[0])
    sc.beat(True, odd)
    sc.frames(samples[1:300])
    sc.beat(True, split_frame(samples[300])[0])
    sc.pause()
    sc.read(am.REG_BEAT)

    # drop one beat to realign
    sc.write(am.REG_BEAT, 1)
    sc.beat(True, split_frame(samples[300])[1])
    sc.frames(samples[301:800])
    sc.pause()
    sc.read(am.REG_BEAT)
    sc.read(am.REG_FRAME)
    sc.read_now(antennas=range(0, 16, 5), delay=False)
    return sc


# ============================================================================
# 12 loop
# ============================================================================


def loop():
    sc = Scenario("loop", seed=1212)
    arrival, delays = geometry(sc)
    phase = sc.rng.uniform(-180.0, 180.0, N_ANTENNAS)
    carrier = 1.0e-3
    estimate = 0.9e-3
    sc.start(settings(delays=delays, weights=[weight_value(-p) for p in phase], int_len=2, requant=9,
                      kp=15, ki=6, f0=int(round(estimate * 2**32))))
    samples = antenna_frames(2800, sc.rng, arrival, phase, carrier=carrier, tone=cmath.rect(1.5, 1.2))
    sc.frames(samples[:300])
    sc.pause()

    sc.write(am.REG_CONTROL, LOOP_EN)
    sc.commit()
    sc.frames(samples[300:2000])
    sc.pause()
    sc.read_status()

    # the integrator restarts from zero when the loop is enabled again
    sc.write(am.REG_CONTROL, 0)
    sc.commit()
    sc.frames(samples[2000:2200])
    sc.pause()
    sc.write(am.REG_CONTROL, LOOP_EN)
    sc.write(am.REG_LOOP, 12 | (3 << 8))
    sc.commit()
    sc.frames(samples[2200:2600])
    sc.pause()
    tracked = len(sc.model.outputs)

    # the largest gains wrap the integrator and the frequency modulo 2^32
    sc.write(am.REG_LOOP, 15 | (15 << 8))
    sc.write(am.REG_LOOP_F0, 0xFFFF0000)
    sc.commit()
    sc.frames(samples[2600:2800])
    sc.pause()

    # phase of the derotated carrier before and after the loop is enabled
    for first in (0, 300, 1700, tracked - 300):
        part = sc.model.outputs[first:first + 300]
        angle = math.degrees(cmath.phase(sum(complex(i, q) for i, q in part)))
        sc.note(f"derotated samples {first} to {first + 299}: carrier phase {angle:+.1f} deg")
    sc.read_status()
    sc.read(am.REG_FRAME)
    return sc


# ============================================================================
# Main
# ============================================================================

RUNS = [workload, reset_core, reset_smp, reset_h, gaps, delay_load, acquire, load_during_int, fullscale,
        ahb_errors, beat_slip, loop]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every run.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    arguments = parser.parse_args()

    for run in RUNS:
        if arguments.runs and run.__name__ not in arguments.runs:
            continue
        sc = run()
        beats, outputs = sc.write_files(arguments.out)
        print(f"{sc.name:16s} {beats:6d} beats {outputs:6d} samples {len(sc.script):5d} steps")


if __name__ == "__main__":
    main()
