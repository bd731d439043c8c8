#!/usr/bin/env python3
# ==========================================================================
# gen_vectors.py: testbench vectors from the reference model
# ==========================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fkf_model as model  # noqa: E402

RECORD_WORDS = 13 + model.WINDOW_BEATS + model.TAIL_BEATS + model.RESULT_BEATS

FLAG_COMMIT = 1 << 0
FLAG_WIN_EARLY = 1 << 1
FLAG_WIN_LATE = 1 << 2
FLAG_TAIL_EARLY = 1 << 3
FLAG_TAIL_LATE = 1 << 4
FLAG_DISCARD = 1 << 5

# Expected word: STATUS.BLOCK_DONE in each case that the testbench makes
DONE_STEP = 10
DONE_FABRIC_ONE = 11
DONE_FABRIC_TWO = 12
DONE_MEET = 13
DONE_FABRIC_BEFORE = 14
DONE_BURST = 15


# --------------------------------------------------------------------------
# Signals
# --------------------------------------------------------------------------

def clip16(value):
    return max(-32768, min(32767, int(value)))


def plane_waves(length, waves, noise, rng):
    """waves: (amplitude, cycles per sample, cycles per channel, phase)."""
    signal = [[0] * length for _ in range(model.CHANNELS)]
    for c in range(model.CHANNELS):
        for t in range(length):
            value = rng.gauss(0.0, noise) if noise else 0.0
            for amplitude, frequency, wavenumber, phase in waves:
                value += amplitude * math.cos(2 * math.pi * (frequency * t - wavenumber * c) + phase)
            signal[c][t] = clip16(round(value))
    return signal


def bin_tone(f, k, amplitude, phase=0.0):
    return (amplitude, f / 64.0, -k / 32.0, phase)


def window_at(signal, block):
    return [row[model.HOP * block:model.HOP * block + model.SAMPLES] for row in signal]


def random_window(rng, low=-32768, high=32767):
    return [[rng.randint(low, high) for _ in range(model.SAMPLES)] for _ in range(model.CHANNELS)]


def constant_window(value):
    return [[value] * model.SAMPLES for _ in range(model.CHANNELS)]


def loud_tail(rng):
    return model.State(tail=[[rng.choice([32767, -32768]) for _ in range(model.HOP)]
                             for _ in range(model.CHANNELS)])


# --------------------------------------------------------------------------
# Output saturation
# --------------------------------------------------------------------------

def overshoot_window():
    """Full-scale checkerboard with time samples 32 to 41 inverted.

    With the Nyquist bin (32, 16) notched, output sample n of every channel
    is (-1)^(n+c) (v(n) w(n) - N), where v is the sign pattern and N the
    pattern's mean Nyquist content, about 0.21 of full scale. Samples 32 to
    41 then reach w(n) + N > 1 and saturate, 320 new tail samples in all.
    """
    return [[32767 if ((t + c) % 2 == 0) != (32 <= t <= 41) else -32768
             for t in range(model.SAMPLES)] for c in range(model.CHANNELS)]


def nyquist_notch():
    return model.Config(threshold=0, bins=[model.notch_register(32, 16)])


def matched_tail(window, config, count):
    """A tail that saturates the first count hop samples that are not 0 on
    their own, with full scale of the output's sign, and 0 elsewhere."""
    alone = model.run_block(window, model.State(), config)
    tail = [[0] * model.HOP for _ in range(model.CHANNELS)]
    for c in range(model.CHANNELS):
        for n in range(model.HOP):
            value = alone.hop[c][n]
            if count and value:
                tail[c][n] = 32767 if value > 0 else -32768
                count -= 1
    assert count == 0, "%d hop samples short" % count
    return model.State(tail=tail)


# --------------------------------------------------------------------------
# Block done
# --------------------------------------------------------------------------

def fabric_after(reports, start=None, clear=False, meet=False, clear_last=False):
    """The fabric registers after a W1C clear of BLOCK_DONE with BLOCK_COUNT
    at start, or after hresetn when start is None, and the given reports.
    With meet set, the clear comes in the cycle of the last report, and
    with clear_last set, one more clear follows it."""
    fabric = model.Fabric()
    if start is not None:
        fabric.report(start)
        if clear:
            fabric.write_status(1 << model.BLOCK_DONE_BIT)
    for n, count in enumerate(reports):
        fabric.report(count, clear=meet and n == len(reports) - 1)
    if clear_last:
        fabric.write_status(1 << model.BLOCK_DONE_BIT)
    return fabric


def expected_word(result, before, after):
    """Event and count fields of the block, BLOCK_DONE in each case of the
    testbench, BLOCK_COUNT going from before to after, and ID."""
    word = (result.active
            | ((1 if result.xform_saturations else 0) << 8)
            | ((1 if result.output_saturations else 0) << 9)
            | (result.output_saturations << 16))
    cases = {
        DONE_STEP: fabric_after([after], start=before, clear=True),
        DONE_FABRIC_ONE: fabric_after([after]),
        DONE_FABRIC_TWO: fabric_after([before, after]),
        DONE_MEET: fabric_after([after], start=before, clear=True, meet=True),
        DONE_FABRIC_BEFORE: fabric_after([before]),
        DONE_BURST: fabric_after([after], start=before, clear=True, meet=True, clear_last=True),
    }
    for position, fabric in cases.items():
        word |= fabric.block_done << position
    return word | (model.Fabric().read(0x000) << 32)


# --------------------------------------------------------------------------
# Records
# --------------------------------------------------------------------------

class Block:
    def __init__(self, window, config, section=0, flags=0, win_position=0,
                 tail_position=0, sent_window=None, tail_state=None):
        self.window = window
        self.config = config
        self.section = section
        self.flags = flags
        self.win_position = win_position
        self.tail_position = tail_position
        self.sent_window = sent_window
        self.tail_state = tail_state


def run_case(blocks, quiet=False):
    """Chains each section's state and returns the records and results."""
    states = {}
    records = []
    results = []
    block_count = 0
    for block in blocks:
        state = block.tail_state or states.get(block.section, model.State())
        sent_tail = model.tail_beats(state)
        if block.flags & FLAG_TAIL_EARLY:
            cut = block.tail_position + 1
            sent_tail = sent_tail[:cut] + [0] * (model.TAIL_BEATS - cut)
            state = model.parse_tail(sent_tail[:cut])
        faulty = block.flags & (FLAG_WIN_EARLY | FLAG_WIN_LATE)
        result = model.run_block(None if faulty else block.window, state, block.config)
        if not block.flags & FLAG_DISCARD:
            states[block.section] = result.state()
        results.append(result)

        registers = block.config.registers()
        words = [
            block.flags | (block.win_position << 16) | (block.tail_position << 32) | (block.section << 48),
            registers["VEL_LO"] | (registers["VEL_HI"] << 16),
            registers["NOTCH_CTRL"],
            registers["NOTCH_THRESHOLD"],
        ]
        words += registers["NOTCH_BIN"]
        # A discarded block ends in a compute reset, whose first report
        # brings BLOCK_COUNT back to 0.
        before = block_count
        block_count = 0 if block.flags & FLAG_DISCARD else (block_count + 1) & 0xFFFF
        words.append(expected_word(result, before, block_count))
        sent_window = block.sent_window if block.sent_window is not None else block.window
        words += model.window_beats(sent_window)
        words += sent_tail
        words += model.result_beats(result)
        assert len(words) == RECORD_WORDS
        records.append(words)
    return records, results


def write_case(directory, name, blocks, note):
    records, results = run_case(blocks)
    path = os.path.join(directory, name + ".mem")
    with open(path, "w") as handle:
        handle.write("// Generated by model/gen_vectors.py from the reference model; do not edit.\n")
        handle.write("// Run %s: %s\n" % (name, note))
        handle.write("%016x\n" % len(records))
        for words in records:
            for word in words:
                handle.write("%016x\n" % (word & model.MASK64))
    return results


# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

def fan_config(**extra):
    settings = dict(vel_lo=384, vel_hi=2048, smooth_shift=2, threshold=1 << 20)
    settings.update(extra)
    return model.Config(**settings)


def case_workload(rng):
    signal = plane_waves(model.HOP * 5, [(6000, 0.11, 0.02, 0.3), (3000, 0.031, 0.17, 1.1),
                                         bin_tone(9, 3, 2500)], 800, rng)
    config = fan_config(bins=[model.notch_register(9, 3)])
    return [Block(window_at(signal, b), config, flags=FLAG_COMMIT if b == 0 else 0) for b in range(3)]


def case_stalls(rng):
    config = model.Config(vel_lo=200, vel_hi=3000, smooth_shift=1, threshold=1 << 24,
                          bins=[model.notch_register(5, 2), model.notch_register(40, 30)])
    blocks = [Block(random_window(rng, -12000, 12000), config, flags=FLAG_COMMIT if b == 0 else 0)
              for b in range(3)]
    # Saturated sample pairs of the middle block wait on the stalls
    blocks[1].tail_state = loud_tail(rng)
    return blocks


def case_extremes(rng):
    config = model.Config()
    blocks = []
    tone = plane_waves(model.SAMPLES, [bin_tone(5, 0, 32767, 0.7)], 0, rng)
    blocks.append(Block(tone, config, section=0, flags=FLAG_COMMIT))
    square = [[32767 if (t // 4) % 2 else -32768 for t in range(model.SAMPLES)] for _ in range(model.CHANNELS)]
    blocks.append(Block(square, config, section=1))
    blocks.append(Block(constant_window(0), config, section=2))
    full = random_window(rng)
    loud = loud_tail(rng)
    blocks.append(Block(full, config, section=3, tail_state=loud))

    # The largest SAT_COUNT found, 1,024 hop and 320 new tail samples, then
    # 1,023 hop samples alone, so that every count bit below 11 is read as
    # 1 and as 0.
    overshoot = overshoot_window()
    notch = nyquist_notch()
    blocks.append(Block(overshoot, notch, section=4, flags=FLAG_COMMIT,
                        tail_state=matched_tail(overshoot, notch, 1024)))
    fan = fan_config()
    moderate = random_window(rng, -12000, 12000)
    blocks.append(Block(moderate, fan, section=5, flags=FLAG_COMMIT,
                        tail_state=matched_tail(moderate, fan, 1023)))
    return blocks


def case_fan(rng):
    bins = [(9, 3), (0, 5), (32, 16), (50, 27), (3, 0), (0, 20), (20, 10), (32, 28)]
    waves = [bin_tone(f, k, 1500, 0.3 * s) for s, (f, k) in enumerate(bins)]
    waves.append((4000, 0.08, 0.01, 0.0))
    signal = plane_waves(model.HOP * 4, waves, 300, rng)
    registers = [model.notch_register(f, k) for f, k in bins]
    fan = model.Config(vel_lo=300, vel_hi=2600, smooth_shift=2, threshold=0x60000, bins=registers)
    open_fan = model.Config(smooth_shift=2, threshold=0x60000, bins=registers)
    # The last block moves every slot to a bin whose index bits are the
    # complement of its first bin, with every notch engaged.
    moved = [(22, 28), (31, 26), (1, 15), (17, 26), (28, 31), (30, 19), (11, 21), (2, 27)]
    complement = model.Config(smooth_shift=2, threshold=0,
                              bins=[model.notch_register(f, k) for f, k in moved])
    return [Block(window_at(signal, 0), fan, flags=FLAG_COMMIT),
            Block(window_at(signal, 1), open_fan, flags=FLAG_COMMIT),
            Block(window_at(signal, 2), complement, flags=FLAG_COMMIT)]


def case_sections(rng):
    toned = plane_waves(model.HOP * 4, [bin_tone(12, 6, 3000), (2000, 0.2, 0.05, 0.0)], 400, rng)
    quiet = plane_waves(model.HOP * 4, [(2000, 0.2, 0.05, 0.0)], 400, rng)
    config = model.Config(smooth_shift=1, threshold=1 << 20, bins=[model.notch_register(12, 6)])
    blocks = []
    for b in range(2):
        blocks.append(Block(window_at(toned, b), config, section=0, flags=FLAG_COMMIT if b == 0 else 0))
        blocks.append(Block(window_at(quiet, b), config, section=1))
    return blocks


def case_notchmove(rng):
    signal = plane_waves(model.HOP * 4, [bin_tone(7, 2, 6000), bin_tone(22, 9, 200)], 200, rng)
    before = model.Config(smooth_shift=4, threshold=1 << 20, bins=[model.notch_register(7, 2)])
    after = model.Config(smooth_shift=4, threshold=1 << 20, bins=[model.notch_register(22, 9)])
    return [Block(window_at(signal, 0), before, flags=FLAG_COMMIT),
            Block(window_at(signal, 1), before),
            Block(window_at(signal, 2), after, flags=FLAG_COMMIT)]


def case_ahb(rng):
    signal = plane_waves(model.HOP * 3, [(5000, 0.06, 0.1, 0.0)], 500, rng)
    config = fan_config()
    return [Block(window_at(signal, b), config, flags=FLAG_COMMIT if b == 0 else 0) for b in range(2)]


def case_commit(rng):
    signal = plane_waves(model.HOP * 4, [(5000, 0.06, 0.1, 0.0), bin_tone(4, 4, 3000)], 500, rng)
    first = model.Config(vel_lo=100, vel_hi=900, bins=[model.notch_register(4, 4)], threshold=1 << 20)
    mirrored = [(33, 0), (40, 3), (45, 10), (50, 16), (55, 1), (60, 7), (63, 12), (34, 15)]
    second = model.Config(vel_lo=600, vel_hi=5000, smooth_shift=3, threshold=1 << 18,
                          bins=[model.notch_register(f, k) for f, k in mirrored])
    rows = [(0, 17), (0, 20), (0, 31), (32, 17), (32, 24), (32, 31), (0, 25), (32, 20)]
    third = model.Config(vel_lo=0, vel_hi=400, threshold=0,
                         bins=[model.notch_register(f, k) for f, k in rows])
    return [Block(window_at(signal, 0), first, flags=FLAG_COMMIT),
            Block(window_at(signal, 1), second, flags=FLAG_COMMIT),
            Block(window_at(signal, 2), third, flags=FLAG_COMMIT)]


def case_rstn(rng):
    signal = plane_waves(model.HOP * 4, [(7000, 0.09, 0.05, 0.0)], 600, rng)
    config = fan_config()
    # The first block's loud tail leaves SAT_COUNT above 0 before the
    # resets, and the third reset comes in the result of a block whose loud
    # tail has saturated samples by then. After the second reset no commit
    # is made, so the last two blocks run on the reset values.
    return [Block(window_at(signal, 0), config, flags=FLAG_COMMIT, tail_state=loud_tail(rng)),
            Block(window_at(signal, 1), config, flags=FLAG_DISCARD),
            Block(window_at(signal, 1), config, flags=FLAG_DISCARD | FLAG_COMMIT),
            Block(window_at(signal, 1), model.Config(), flags=FLAG_DISCARD, tail_state=loud_tail(rng)),
            Block(window_at(signal, 1), model.Config())]


def case_hresetn(rng):
    signal = plane_waves(model.HOP * 3, [(7000, 0.09, 0.05, 0.0), bin_tone(9, 3, 3000)], 600, rng)
    config = fan_config(bins=[model.notch_register(9, 3)])
    return [Block(window_at(signal, 0), config, flags=FLAG_COMMIT, tail_state=loud_tail(rng)),
            Block(window_at(signal, 1), config)]


def case_framing(rng):
    signal = plane_waves(model.HOP * 4, [(7000, 0.09, 0.05, 0.0)], 600, rng)
    config = model.Config()
    garbage = random_window(rng)
    return [Block(window_at(signal, 0), config, flags=FLAG_COMMIT | FLAG_WIN_EARLY | FLAG_TAIL_LATE,
                  win_position=200, tail_position=3, sent_window=garbage),
            Block(window_at(signal, 1), config, flags=FLAG_WIN_LATE | FLAG_TAIL_EARLY,
                  win_position=5, tail_position=100, sent_window=garbage),
            Block(window_at(signal, 2), config)]


def case_taildelay(rng):
    signal = plane_waves(model.HOP * 4, [(9000, 0.05, 0.02, 0.0), (4000, 0.3, 0.4, 0.5)], 800, rng)
    config = model.Config()
    return [Block(window_at(signal, b), config, flags=FLAG_COMMIT if b == 0 else 0) for b in range(3)]


CASES = [
    ("workload", case_workload, "sustained workload with a fan and one notch"),
    ("stalls", case_stalls, "random data for random stalls on every stream, a loud tail in the middle block"),
    ("extremes", case_extremes, "full-scale tone, square wave, zero block, full scale with a loud tail, "
                                "largest saturation count, 1,023 hop saturations"),
    ("fan", case_fan, "fan with edge gain, then all eight notch slots with the fan open"),
    ("sections", case_sections, "two interleaved sections, one with a tone"),
    ("notchmove", case_notchmove, "notch slot moved to another bin"),
    ("ahb", case_ahb, "register traffic without commit across block starts"),
    ("commit", case_commit, "commits, the second while the first is taken"),
    ("rstn", case_rstn, "saturating block, compute reset in mid-window, in mid-block and in a result, "
                        "then reset values"),
    ("hresetn", case_hresetn, "fabric reset in mid-traffic after a saturating block"),
    ("framing", case_framing, "early and late window and tail last"),
    ("taildelay", case_taildelay, "tail held behind the window stream, pass-through"),
]


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for name, builder, note in CASES:
        rng = random.Random(name)
        results = write_case(directory, name, builder(rng), note)
        summary = ", ".join("active %02x sat %d/%d+%d" % (r.active, r.xform_saturations, r.hop_saturations,
                                                           r.tail_saturations)
                            for r in results)
        print("%-10s %d blocks: %s" % (name, len(results), summary))


if __name__ == "__main__":
    main()
