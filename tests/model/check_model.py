#!/usr/bin/env python3
# ==========================================================================
# check_model.py: arithmetic checks of the reference model
# ==========================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import fkf_model as model  # noqa: E402
import gen_vectors  # noqa: E402

results = []


def check(name, condition, detail=""):
    results.append(condition)
    print("%-6s %s %s" % ("pass" if condition else "FAIL", name, detail))


def continuous_signal(rng, length, waves, noise):
    return gen_vectors.plane_waves(length, waves, noise, rng)


# --------------------------------------------------------------------------
# Hann window (review R12)
# --------------------------------------------------------------------------

check("hann_sum", all(model.HANN[n] + model.HANN[n + 32] == 65536 for n in range(32))
      and model.HANN[32] == 65536 and model.HANN[0] == 0)


# --------------------------------------------------------------------------
# Pass-through block (review R12)
# --------------------------------------------------------------------------

def passthrough_error(seed):
    rng = random.Random(seed)
    signal = continuous_signal(rng, 32 * 6, [(9000, 0.05, 0.02, 0.0), (4000, 0.3, 0.4, 0.5)], 800)
    state = model.State()
    errors = []
    for block in range(4):
        result = model.run_block(gen_vectors.window_at(signal, block), state, model.Config())
        if block:
            errors += [result.hop[c][n] - signal[c][32 * block + n] for c in range(32) for n in range(32)]
        state = result.state()
    return max(abs(e) for e in errors), math.sqrt(sum(e * e for e in errors) / len(errors))


largest, rms = passthrough_error(3)
check("passthrough", largest <= 24 and rms <= 4.0,
      "(hop error %d LSB largest, %.2f LSB rms; limits 24 and 4)" % (largest, rms))


# --------------------------------------------------------------------------
# No overflow inside a transform (review R1)
# --------------------------------------------------------------------------

def tone_column(rng, tones, low, high):
    column = []
    parts = [(rng.uniform(low, high), rng.randrange(32), rng.uniform(0, 2 * math.pi)) for _ in range(tones)]
    for c in range(32):
        real = sum(m * math.cos(2 * math.pi * k * c / 32 + p) for m, k, p in parts)
        imag = sum(m * math.sin(2 * math.pi * k * c / 32 + p) for m, k, p in parts)
        column.append((max(-32768, min(32767, round(real * 32768))), max(-32768, min(32767, round(imag * 32768)))))
    return column


def sweep_saturations(seed, count):
    rng = random.Random(seed)
    total = 0
    for _ in range(count):
        column = tone_column(rng, 8, 0.13, 0.17)
        counters = model.Counters()
        first = any(model.l1_large(p) for p in column)
        model.transform(column, False, "dif", first, counters)
        model.transform(column, True, "dit", first, counters)
        total += counters.xform_saturations
    return total


saturations = sweep_saturations(1, 400)
check("column_sweep", saturations == 0, "(%d saturations in 800 transforms)" % saturations)

rng = random.Random(7)
block_saturations = 0
for trial in range(6):
    f = rng.randrange(64)
    k = rng.randrange(32)
    window = continuous_signal(rng, 64, [gen_vectors.bin_tone(f, k, 32767, rng.uniform(0, 6.3))], 0)
    block_saturations += model.run_block(window, model.State(), model.Config()).xform_saturations
check("fullscale_tones", block_saturations == 0, "(%d saturations in 6 blocks)" % block_saturations)

# The sweep must see the fault that the per-component rule had: with
# max(|re|, |im|) >= 0.5 as the decision, the same columns overflow.
original = model.l1_large
model.l1_large = lambda point: max(abs(point[0]), abs(point[1])) >= model.L1_LIMIT
faulty = sweep_saturations(1, 400)
model.l1_large = original
check("column_sweep_sees_fault", faulty > 0, "(%d saturations with the per-component rule)" % faulty)


# --------------------------------------------------------------------------
# Mask symmetry and notch residual (review R3)
# --------------------------------------------------------------------------

rng = random.Random(11)
symmetric = True
for _ in range(200):
    low = rng.randrange(0, 4000)
    high = rng.choice([model.NO_UPPER_BOUND, rng.randrange(low, 8000)])
    for f in range(64):
        for k in range(32):
            m = model.mirror(f, k)
            if model.fan_gain(f, k, low, high) != model.fan_gain(m[0], m[1], low, high):
                symmetric = False
check("mask_symmetry", symmetric)


def tone_energy(notched):
    rng = random.Random(5)
    signal = continuous_signal(rng, 32 * 5, [gen_vectors.bin_tone(9, 3, 8000, 0.4)], 0)
    register = model.notch_register(9, 3) if notched else 0
    config = model.Config(threshold=0, bins=[register])
    state = model.State()
    energy = 0
    for block in range(3):
        result = model.run_block(gen_vectors.window_at(signal, block), state, config)
        if block == 2:
            energy = sum(v * v for row in result.hop for v in row)
        state = result.state()
    return energy


plain = tone_energy(False)
notched = tone_energy(True)
ratio = notched / plain if plain else 1.0
check("notch_residual", ratio < 1e-4, "(residual energy ratio %.2e, limit 1e-4)" % ratio)


# --------------------------------------------------------------------------
# Largest output saturation count
# --------------------------------------------------------------------------

# No mask gain exceeds 1, so a block's output holds no more energy than its
# windowed input, which is at most 32 channels x 24 (the Hann window's sum
# of squares) = 768 full-scale samples. A new tail sample has no tail added,
# so at most 768 of the 1,024 can saturate, and SAT_COUNT stays below
# 1,024 + 768 = 1,792. The sweep holds the model to that energy bound.

def saturation_sweep():
    rng = random.Random("saturation")
    windows = [gen_vectors.overshoot_window(), gen_vectors.random_window(rng),
               [[32767 if (t // 4) % 2 else -32768 for t in range(64)] for _ in range(32)],
               [[32767 if (t + c) % 2 else -32768 for t in range(64)] for c in range(32)]]
    configs = [model.Config(), gen_vectors.nyquist_notch(), gen_vectors.fan_config(),
               model.Config(vel_lo=16), model.Config(vel_hi=256)]
    worst_ratio = 0.0
    most_tail = 0
    for window in windows:
        windowed = sum(((window[c][t] * model.HANN[t] + 32768) >> 16) ** 2
                       for c in range(32) for t in range(64))
        for config in configs:
            result = model.run_block(window, model.State(), config)
            energy = sum(v * v for rows in (result.hop, result.tail) for row in rows for v in row)
            worst_ratio = max(worst_ratio, energy / windowed)
            most_tail = max(most_tail, result.tail_saturations)
    return worst_ratio, most_tail


full_scale = 32 * sum(((-32768 * w + 32768) >> 16) ** 2 for w in model.HANN) / 32768 ** 2
ratio, most_tail = saturation_sweep()
check("output_energy", ratio <= 1.01 and full_scale < 769,
      "(output over windowed energy %.4f, limit 1.01; full-scale windowed energy %.1f samples)"
      % (ratio, full_scale))
check("tail_saturations", most_tail == 320, "(%d new tail samples at most, 320 expected)" % most_tail)

# The energy check must see an output scale one halving short, which
# doubles every sample.
original = model.transform


def short_halving(points, inverse, form, first_halve, counters):
    out, exponent, decisions = original(points, inverse, form, first_halve, counters)
    return out, exponent + (1 if inverse and len(points) == 64 else 0), decisions


model.transform = short_halving
faulty_ratio, _ = saturation_sweep()
model.transform = original
check("output_energy_sees_fault", faulty_ratio > 1.01,
      "(output over windowed energy %.4f with one halving short)" % faulty_ratio)


# --------------------------------------------------------------------------
# ID and BLOCK_DONE
# --------------------------------------------------------------------------

def block_done_rules(fabric_class):
    """Outcome of each register rule of the interface, sections 3 to 6."""
    rules = {}

    def after(steps, start=None):
        fabric = fabric_class()
        for kind, value in steps:
            if kind == "report":
                fabric.report(value)
            elif kind == "meet":
                fabric.report(value, clear=True)
            elif kind == "write":
                fabric.write_status(value)
            else:
                fabric.fabric_reset()
        return fabric

    fresh = fabric_class()
    rules["reset_values"] = (fresh.read(0x000), fresh.read(0x008), fresh.read(0x00C)) == (0x464B0003, 0, 0)
    rules["every_step_sets"] = all(after([("report", n), ("write", 0x40), ("report", (n + 1) & 0xFFFF)]).block_done
                                   for n in list(range(8)) + [0xFFFE, 0xFFFF])
    rules["same_count_leaves"] = (after([("report", 3), ("report", 3)]).block_done == 1
                                  and after([("report", 3), ("write", 0x40), ("report", 3)]).block_done == 0)
    rules["write_1_clears"] = after([("report", 1), ("write", 0x40)]).read(0x008) == 0
    rules["write_0_leaves"] = all(after([("report", 1), ("write", value)]).read(0x008) == 0x40
                                  for value in (0x0, 0x3C, 0xFFFFFFBF))
    rules["clear_meets_set"] = after([("report", 1), ("write", 0x40), ("meet", 2)]).block_done == 1
    rules["clear_meets_no_step"] = after([("report", 1), ("meet", 1)]).block_done == 0
    rules["clear_after_meet_clears"] = after([("report", 1), ("write", 0x40), ("meet", 2),
                                              ("write", 0x40)]).read(0x008) == 0
    rules["fabric_reset_clears"] = after([("report", 1), ("hresetn", 0)]).read(0x008) == 0
    rules["fabric_reset_odd_sets"] = after([("hresetn", 0), ("report", 5)]).block_done == 1
    rules["fabric_reset_even_leaves"] = after([("hresetn", 0), ("report", 6)]).block_done == 0
    rules["compute_reset_odd_sets"] = after([("report", 5), ("write", 0x40), ("report", 0)]).block_done == 1
    rules["compute_reset_even_leaves"] = after([("report", 6), ("write", 0x40), ("report", 0)]).block_done == 0
    return rules


class ClearWins(model.Fabric):
    def report(self, block_count, clear=False):
        super().report(block_count)
        if clear:
            self.block_done = 0


for name, passed in block_done_rules(model.Fabric).items():
    check("block_done_" + name, passed)
faulty_rules = block_done_rules(ClearWins)
check("block_done_sees_fault", not faulty_rules["clear_meets_set"] and faulty_rules["clear_meets_no_step"],
      "(a model in which the clear wins)")


# --------------------------------------------------------------------------
# Committed vectors are current
# --------------------------------------------------------------------------

import tempfile  # noqa: E402
with tempfile.TemporaryDirectory() as scratch:
    for name, builder, note in gen_vectors.CASES:
        gen_vectors.write_case(scratch, name, builder(random.Random(name)), note)
        committed = os.path.join(HERE, "..", "cases", name + ".mem")
        same = os.path.exists(committed) and open(committed).read() == open(os.path.join(scratch, name + ".mem")).read()
        check("vectors_" + name, same)

passed = sum(1 for r in results if r)
print("%d passed, %d failed" % (passed, len(results) - passed))
sys.exit(0 if passed == len(results) else 1)
