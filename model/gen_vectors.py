"""Testbench vector generator"""

import os
import sys
import time
from dataclasses import replace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import channel, encoder, engine, hexio, top
from model.config import Config
from model.shift_table import BLOCK_COLS, CIRCULANT

CASES_DIR = os.path.join(ROOT, "tests", "cases")
SEED = 4242
MAX_TRIES = 4000


class Case:
    """Packets of one case, with tags drawn from its own base."""

    def __init__(self, tag_base, seed):
        self.tag = tag_base
        self.rng = np.random.default_rng(seed)
        self.packets = []
        self.notes = []

    def next_tag(self):
        self.tag += 1
        return self.tag - 1

    def add_config(self, config, note, extra_beats=0):
        extra = [int.from_bytes(self.rng.bytes(32), "little") for _ in range(extra_beats)]
        beats = top.config_beats(config, self.next_tag(), extra)
        if extra_beats:
            beats = scramble_tuser(beats, self.rng)
        self.packets.append(beats)
        self.notes.append(note)

    def add_codeword(self, hard, flag, note, length=BLOCK_COLS, junk_tuser=False):
        beats = top.codeword_beats(hard, flag, self.next_tag(), length)
        for c in range(BLOCK_COLS, length):
            beats[c] = hexio.InBeat(int.from_bytes(self.rng.bytes(32), "little"), 0, beats[c].tlast)
        if junk_tuser:
            beats = scramble_tuser(beats, self.rng)
        self.packets.append(beats)
        self.notes.append(note)


def scramble_tuser(beats, rng):
    """Fill TUSER of every beat but the first, which the top must ignore."""
    return [beat if n == 0 else hexio.InBeat(beat.tdata, int(rng.integers(0, 1 << 17)), beat.tlast)
            for n, beat in enumerate(beats)]


# Codeword sources

def clean(rng):
    """An error-free read with a few false flags (k = 0)."""
    word = encoder.random_codeword(rng)
    flag = (rng.random(word.shape) < 0.01).astype(np.uint8)
    return word, word.copy(), flag


def noisy(rng, read_channel=channel.WORKLOAD):
    word = encoder.random_codeword(rng)
    hard, flag = read_channel.read(word, rng)
    return word, hard, flag


def light(rng, count=4):
    """A few flagged errors outside columns 0 and 1."""
    word = encoder.random_codeword(rng)
    errors, flag = channel.light(count, rng, (BLOCK_COLS - 2, CIRCULANT))
    hard = word.copy()
    hard[2:] ^= errors
    full_flag = np.zeros_like(word)
    full_flag[2:] = flag
    return word, hard, full_flag


def timing_sensitive(rng, config=None):
    """A noisy read whose result changes with the pipeline gap or the no-flip rule."""
    read_channel = channel.RetryChannel(0.004, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)
    for _ in range(MAX_TRIES):
        word, hard, flag = noisy(rng, read_channel)
        result = engine.decode(hard, flag, config)
        variants = [engine.decode(hard, flag, config, gap=2), engine.decode(hard, flag, config, gap=4),
                    engine.decode(hard, flag, config, no_flip=())]
        if all(differs(result, variant) for variant in variants):
            return word, hard, flag
    raise RuntimeError(f"no timing-sensitive codeword in {MAX_TRIES} draws")


def pick(rng, source, config, accept, what):
    """Draw from source until accept(result, word) holds."""
    for _ in range(MAX_TRIES):
        word, hard, flag = source(rng)
        result = engine.decode(hard, flag, config)
        if accept(result, word):
            return word, hard, flag, result
    raise RuntimeError(f"no codeword found for {what} in {MAX_TRIES} draws")


# Cases

def case_workload(case):
    case.add_config(Config(limit=3), "defaults, limit 3")
    for _ in range(48):
        word, hard, flag = noisy(case.rng)
        case.add_codeword(hard, flag, "workload")


def case_latency(case):
    config = Config(limit=8)
    case.add_config(config, "defaults, limit 8")
    word, hard, flag = clean(case.rng)
    case.add_codeword(hard, flag, "error-free")
    word, hard, flag, _ = pick(case.rng, light, config, lambda r, w: r.iterations == 1 and r.decoded, "k = 1")
    case.add_codeword(hard, flag, "light")
    rates = [0.002, 0.002, 0.003, 0.004, 0.005, 0.005, 0.006, 0.006]
    for k, rate in zip(range(2, 9), rates):
        read_channel = channel.RetryChannel(rate, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)
        word, hard, flag, _ = pick(case.rng, lambda rng: noisy(rng, read_channel), config,
                                   lambda r, w, k=k: r.iterations == k and r.decoded, f"k = {k}")
        case.add_codeword(hard, flag, f"noisy at raw error rate {rate}")
    heavy = channel.RetryChannel(0.01, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)
    word, hard, flag, _ = pick(case.rng, lambda rng: noisy(rng, heavy), config,
                               lambda r, w: not r.decoded, "a failure")
    case.add_codeword(hard, flag, "heavy, fails at the limit")
    for _ in range(2):
        word, hard, flag = noisy(case.rng)
        case.add_codeword(hard, flag, "workload")


def differs(first, second):
    return (first.iterations != second.iterations or first.decoded != second.decoded
            or not np.array_equal(first.x, second.x))


def case_config(case):
    config_a = Config(w0=1, w1=1, thresholds=(6, 5, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 4), limit=4)
    # T[6] of config B is negative, so its codeword shows whether the
    # compare is signed: nearly every bit flips in iteration 6.
    config_b = Config(w0=5, w1=0, thresholds=(8, 7, 6, 5, 5, -3, 5, 5, 5, 5, 5, 5, 5, 5, 5), limit=6)
    config_c = Config(limit=0)
    config_d = Config()
    plan = [(config_a, "A", 2, config_d, 0), (config_b, "B", 1, config_d, 6),
            (config_c, "C, limit 0", 2, config_d, 0), (config_d, "D, the reset values", 3, config_c, 0)]
    for config, label, count, other, iterations in plan:
        case.add_config(config, f"config {label}")
        for _ in range(count):
            word, hard, flag, result = pick_differing(case.rng, config, other, label, iterations)
            case.add_codeword(hard, flag, f"result differs from config {'C' if other is config_c else 'D'}")


def pick_differing(rng, config, other, label, iterations=0):
    """A workload codeword whose result under config differs from that under other."""
    for _ in range(MAX_TRIES):
        word, hard, flag = noisy(rng)
        result = engine.decode(hard, flag, config)
        if iterations and result.iterations != iterations:
            continue
        if differs(result, engine.decode(hard, flag, other)):
            return word, hard, flag, result
    raise RuntimeError(f"no codeword for config {label}")


def case_framing(case):
    def noisy_read():
        return noisy(case.rng)[1:]

    case.add_codeword(*noisy_read(), "well-formed")
    case.add_codeword(*noisy_read(), "short, 1 beat", length=1)
    case.add_codeword(*noisy_read(), "well-formed, TUSER set on later beats", junk_tuser=True)
    case.add_codeword(*noisy_read(), "short, 11 beats", length=11)
    case.add_codeword(*noisy_read(), "long, 70 beats, TUSER set on later beats", length=70, junk_tuser=True)
    case.add_config(Config(limit=4), "defaults with limit 4, 3 beats", extra_beats=2)
    case.add_codeword(*noisy_read(), "well-formed")
    case.add_codeword(*noisy_read(), "short, 63 beats", length=63)
    case.add_codeword(*noisy_read(), "long, 65 beats", length=65)
    case.add_codeword(*noisy_read(), "well-formed")


def case_backpressure(case):
    for _ in range(4):
        case.add_codeword(*clean(case.rng)[1:], "error-free")
    for _ in range(4):
        case.add_codeword(*noisy(case.rng)[1:], "workload")
        case.add_codeword(*timing_sensitive(case.rng)[1:], "timing-sensitive")
        case.add_codeword(*noisy(case.rng)[1:], "workload")


def case_basic(case):
    labels = {clean: "error-free", noisy: "workload", light: "light", timing_sensitive: "timing-sensitive"}
    for source in [clean, noisy, light, timing_sensitive, clean, noisy, light, timing_sensitive]:
        case.add_codeword(*source(case.rng)[1:], labels[source])


def case_limit(case):
    config = Config(limit=3)
    case.add_config(config, "defaults, limit 3")
    for _ in range(12):
        word, hard, flag, _ = pick(case.rng, noisy, config, lambda r, w: r.iterations == 3, "k = 3 at limit 3")
        case.add_codeword(hard, flag, "needs all 3 iterations")
    config = Config(limit=10)
    case.add_config(config, "defaults, limit 10")
    for _ in range(24):
        word, hard, flag, _ = pick(case.rng, noisy, config, lambda r, w: r.iterations == 3 and r.decoded,
                                   "k = 3 at limit 10")
        case.add_codeword(hard, flag, "converges in iteration 3")


def case_mixed(case):
    defaults = Config(limit=10)
    changed = Config(w0=3, w1=1, thresholds=(6, 4, 4, 5) + (4,) * 11, limit=10)

    # List the wanted results: each k of 0 to 4 and the limit at least four times, and a few of 5 to 9
    wanted = [0] * 4 + [1] * 6 + [2] * 6 + [3] * 7 + [4] * 6 + [5, 6, 7, 8, 9] + [10] * 6
    rates = {2: 0.002, 3: 0.003, 4: 0.004, 5: 0.005, 6: 0.005, 7: 0.005, 8: 0.006, 9: 0.006, 10: 0.006}
    # Make two of the k = 4 and two of the limit codewords end differently without the iteration 4 rule,
    # and one limit codeword decode in its last iteration
    rule_changes = {4: 2, 10: 2}
    decoded_at_limit = 1
    for index, k in enumerate(case.rng.permutation(wanted).tolist()):
        # Switch T[1], T[4] and both weights every ten codewords. The first two codewords behind each
        # switch decode differently with the other configuration, so a codeword that is held behind one
        # of the other configuration shows whether it kept its own.
        if index % 10 == 0:
            config, other = (defaults, changed) if index % 20 == 0 else (changed, defaults)
            case.add_config(config, "defaults, limit 10" if config is defaults else "T[1], T[4], w0, w1 changed, limit 10")
        need_other = index % 10 < 2 and k != 0

        if k == 0:
            word, hard, flag, _ = pick(case.rng, clean, config, lambda r, w: r.iterations == 0, "k = 0")
            case.add_codeword(hard, flag, "error-free")
            continue

        need_change = rule_changes.get(k, 0) > 0 and k != 1
        need_decoded = k == 10 and not need_change and decoded_at_limit > 0 and config is defaults

        def extra(result, hard, flag):
            if need_other and not differs(result, engine.decode(hard, flag, other)):
                return False
            return not need_change or differs(result, engine.decode(hard, flag, config, no_flip=(1, 2)))

        if k == 1:
            source = light
            note = "light"
        else:
            rate = 0.005 if need_decoded else rates[k]
            read_channel = channel.RetryChannel(rate, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)
            source = lambda rng: noisy(rng, read_channel)
            note = f"noisy at raw error rate {rate}"
        word, hard, flag, result = pick_further(case.rng, source, config,
                                                lambda r, w: r.iterations == k and (r.decoded or not need_decoded),
                                                extra, f"k = {k}")
        if need_change:
            rule_changes[k] -= 1
            note += ", result changes without the iteration 4 rule"
        if need_decoded:
            decoded_at_limit -= 1
        if need_other:
            note += ", differs with the other configuration"
        case.add_codeword(hard, flag, note)


def case_reconfig(case):
    first = Config(limit=10)
    second = Config(w0=3, w1=1, thresholds=(6, 4, 4, 5) + (4,) * 11, limit=6)
    third = Config(w0=4, w1=2, thresholds=(7, 4, 4, 6) + (4,) * 11, limit=12)
    plan = [(first, None, "defaults, limit 10"),
            (second, first, "T[1], T[4], w0, w1 changed, limit 6"),
            (third, second, "T[1], T[4], w0, w1 changed, limit 12"),
            (first, third, "defaults again, limit 10")]
    busy_channel = channel.RetryChannel(0.004, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)
    heavy_channel = channel.RetryChannel(0.005, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)

    def busy(rng):
        return noisy(rng, busy_channel)

    def heavy(rng):
        return noisy(rng, heavy_channel)

    for config, before, label in plan:
        case.add_config(config, label)
        if before is not None:
            # Behind the change, the first codeword depends on the new limit alone and the second on the new
            # T[1], T[4] and weights alone, and both decode differently with the configuration before it
            limit_only = replace(config, limit=before.limit)
            levels_only = replace(before, limit=config.limit)
            # Where the limit rises, the first one decodes in an iteration above the old limit
            raised = config.limit > before.limit
            picks = [(limit_only, "the limit", busy if raised else heavy,
                      lambda r, w: r.decoded and r.iterations > before.limit if raised else r.iterations >= 4),
                     (levels_only, "T[1], T[4], w0, w1", busy, lambda r, w: r.iterations >= 4)]
            for variant, what, source, accept in picks:
                def extra(result, hard, flag, variant=variant):
                    return (differs(result, engine.decode(hard, flag, variant))
                            and differs(result, engine.decode(hard, flag, before)))
                word, hard, flag, result = pick_further(case.rng, source, config, accept, extra,
                                                        f"{label}, differs by {what}")
                case.add_codeword(hard, flag, f"differs with the configuration before in {what} alone")
        # Keep every engine past iteration 3, so that the codeword behind the next change can be held
        for _ in range(2 if before is not None else 4):
            word, hard, flag, _ = pick(case.rng, busy, config, lambda r, w: 5 <= r.iterations, "k of 5 or more")
            case.add_codeword(hard, flag, "needs 5 or more iterations")


def case_firm(case):
    config = Config(limit=10)
    case.add_config(config, "defaults, limit 10")
    slow_channel = channel.RetryChannel(0.005, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)
    heavy_channel = channel.RetryChannel(0.008, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)

    # Fill engines 0 to 3 in turn: engine 0 passes its iteration 3 window undecided, engine 1 ends early,
    # engines 2 and 3 run to the limit, and the last codeword arrives while engine 1 still unloads
    word, hard, flag, _ = pick(case.rng, lambda rng: noisy(rng, slow_channel), config,
                               lambda r, w: r.iterations == 6 and r.decoded, "k = 6")
    case.add_codeword(hard, flag, "noisy at raw error rate 0.005, converges in iteration 6")
    word, hard, flag, _ = pick(case.rng, light, config, lambda r, w: r.iterations == 1 and r.decoded, "k = 1")
    case.add_codeword(hard, flag, "light")
    for _ in range(2):
        word, hard, flag, _ = pick(case.rng, lambda rng: noisy(rng, heavy_channel), config,
                                   lambda r, w: r.iterations == 10, "k = 10 at limit 10")
        case.add_codeword(hard, flag, "noisy at raw error rate 0.008, ends at the limit")
    word, hard, flag, _ = pick(case.rng, light, config, lambda r, w: r.iterations == 1 and r.decoded, "k = 1")
    case.add_codeword(hard, flag, "light, sent after a sweep of delays")


def case_cancel(case):
    # Converge by a zero check in iteration k with T[k + 1] = -16, so that every bit of a scored column of
    # iteration k + 1 would flip. Those columns are in C0 to C3 at the check and must be cancelled.
    for k, count in [(1, 2), (2, 3), (3, 2)]:
        thresholds = list(Config().thresholds)
        thresholds[k] = -16
        config = Config(thresholds=tuple(thresholds), limit=10)
        case.add_config(config, f"defaults with T[{k + 1}] = -16, limit 10")
        rate = {1: 0.002, 2: 0.002, 3: 0.003}[k]
        read_channel = channel.RetryChannel(rate, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)
        for index in range(count):
            # Make the first one at k = 3 depend on the pipeline gap as well
            def extra(result, hard, flag, config=config, sensitive=k == 3 and index == 0):
                return not sensitive or all(differs(result, engine.decode(hard, flag, config, gap=gap))
                                            for gap in (2, 4))

            word, hard, flag, _ = pick_further(case.rng, lambda rng: noisy(rng, read_channel), config,
                                               lambda r, w, k=k: r.iterations == k and r.decoded, extra, f"k = {k}")
            note = f"noisy at raw error rate {rate}, converges in iteration {k}"
            if k == 3 and index == 0:
                note += ", result changes with a pipeline gap of 2 or 4"
            case.add_codeword(hard, flag, note)


def case_window(case):
    config = Config(limit=10)
    case.add_config(config, "defaults, limit 10")
    slow_channel = channel.RetryChannel(0.005, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)
    heavy_channel = channel.RetryChannel(0.008, channel.WORKLOAD.flag_on_error, channel.WORKLOAD.flag_on_correct)

    # Engine 0 decodes past iteration 3 while engines 1 to 3 run to the limit
    word, hard, flag, _ = pick(case.rng, lambda rng: noisy(rng, slow_channel), config,
                               lambda r, w: r.iterations == 6 and r.decoded, "k = 6")
    case.add_codeword(hard, flag, "noisy at raw error rate 0.005, converges in iteration 6")
    for _ in range(3):
        word, hard, flag, _ = pick(case.rng, lambda rng: noisy(rng, heavy_channel), config,
                                   lambda r, w: r.iterations == 10, "k = 10 at limit 10")
        case.add_codeword(hard, flag, "noisy at raw error rate 0.008, ends at the limit")

    # Replace the first codeword by this one in the trials that end engine 0 at its iteration 3 check
    word, hard, flag, _ = pick(case.rng, noisy, config, lambda r, w: r.iterations == 3 and r.decoded, "k = 3")
    case.add_codeword(hard, flag, "workload, converges in iteration 3")
    word, hard, flag, _ = pick(case.rng, light, config, lambda r, w: r.iterations == 1 and r.decoded, "k = 1")
    case.add_codeword(hard, flag, "light, sent after a sweep of delays")


# Packets behind each head codeword of case_ingress: a configuration (its name and beats) or a
# one-beat short codeword
INGRESS_FOLLOWERS = [
    [("config", "a", 1), ("config", "b", 1)],
    [("config", "a", 1), ("short",)],
    [("config", "a", 1), ("config", "b", 3)],
    [("config", "a", 4)],
    [("config", "b", 1)],
    [("config", "a", 1), ("config", "b", 1), ("config", "c", 1)],
    [("short",), ("config", "b", 1)],
    [("config", "c", 1), ("short",), ("config", "b", 1)],
    [("short",), ("short",)],
    [("config", "c", 3), ("config", "a", 1)],
]
INGRESS_GROUP_TAGS = 8


def as_taken(hard, flag, beats):
    """The decoder input of a codeword packet of this many beats: a short one is filled with hard 0, flag 1."""
    hard = hard.copy()
    flag = flag.copy()
    hard[beats:] = 0
    flag[beats:] = 1
    return hard, flag


def short_read(rng):
    """A one-beat codeword: a few hard ones in column 0, half of its bits flagged."""
    word = np.zeros((BLOCK_COLS, CIRCULANT), dtype=np.uint8)
    hard = np.zeros_like(word)
    flag = np.ones_like(word)
    hard[0] = rng.random(CIRCULANT) < 0.03
    flag[0] = rng.random(CIRCULANT) < 0.5
    return word, hard, flag


def pick_distinct(rng, source, beats, own, others, what, max_iterations=4):
    """A codeword whose result under own differs from that under each of others, within max_iterations."""
    for _ in range(MAX_TRIES):
        word, hard, flag = source(rng)
        taken = as_taken(hard, flag, beats)
        result = engine.decode(*taken, own)
        if result.iterations > max_iterations:
            continue
        if all(differs(result, engine.decode(*taken, other)) for other in others if other != own):
            return hard, flag
    raise RuntimeError(f"no codeword for {what} in {MAX_TRIES} draws")


def case_ingress(case):
    # Each group starts a tag block of its own: the start configuration, the head codeword, the
    # packets behind it and a closing codeword. Every codeword decodes differently under each other
    # configuration of its group, so a configuration lost, reordered or applied early changes a result.

    # Limit the start configuration to 3 iterations, because a filled codeword seldom converges
    start = Config(limit=3)
    configs = {"a": Config(w0=3, w1=1, thresholds=(6, 4, 4, 5) + (4,) * 11, limit=10),
               "b": Config(limit=0),
               "c": Config(w0=4, w1=2, thresholds=(7, 4, 4, 6) + (4,) * 11, limit=12)}
    base = case.tag
    group = 0
    for head_beats in (64, 63):
        for followers in INGRESS_FOLLOWERS:
            case.tag = base + INGRESS_GROUP_TAGS * group
            group += 1
            used = [start] + [configs[item[1]] for item in followers if item[0] == "config"]
            case.add_config(start, "start of a group, the reset values with limit 3")
            hard, flag = pick_distinct(case.rng, noisy, head_beats, start, used, f"head of group {group}")
            case.add_codeword(hard, flag, f"head, {head_beats} beats", length=head_beats)
            current = start
            for item in followers:
                if item[0] == "config":
                    current = configs[item[1]]
                    length = "one beat" if item[2] == 1 else f"{item[2]} beats"
                    case.add_config(current, f"config {item[1]} in {length}", extra_beats=item[2] - 1)
                else:
                    hard, flag = pick_distinct(case.rng, short_read, 1, current, used, f"short in group {group}")
                    case.add_codeword(hard, flag, "short, 1 beat", length=1)
            hard, flag = pick_distinct(case.rng, noisy, BLOCK_COLS, current, used, f"closing of group {group}")
            case.add_codeword(hard, flag, "closing")


def pick_further(rng, source, config, accept, extra, what):
    """Pick until extra(result, hard, flag) also holds."""
    for _ in range(MAX_TRIES):
        word, hard, flag, result = pick(rng, source, config, accept, what)
        if extra(result, hard, flag):
            return word, hard, flag, result
    raise RuntimeError(f"no codeword found for {what} in {MAX_TRIES} picks")


CASES = [
    ("workload", 0x1000, case_workload),
    ("latency", 0x2000, case_latency),
    ("config", 0x3000, case_config),
    ("framing", 0x4000, case_framing),
    ("backpressure", 0x5000, case_backpressure),
    ("basic", 0x6000, case_basic),
    ("limit", 0x7000, case_limit),
    ("mixed", 0x8000, case_mixed),
    ("reconfig", 0x9000, case_reconfig),
    ("firm", 0xA000, case_firm),
    ("cancel", 0xB000, case_cancel),
    ("window", 0xC000, case_window),
    ("ingress", 0xD000, case_ingress),
]


def listing(name, records, notes, model):
    lines = [f"{name}: packets in stream order (generated by model/gen_vectors.py)",
             "",
             f"{'packet':>6}  {'tag':6}  {'type':8}  {'beats':>5}  {'k':>2}  {'decoded':>7}  {'framing':>7}  note"]
    for index, (record, note) in enumerate(zip(records, notes)):
        if record.kind == "config":
            c = record.config
            note = (f"{note}: w0 {c.w0}, w1 {c.w1}, limit {c.limit}, T " + " ".join(str(t) for t in c.thresholds))
            lines.append(f"{index:6}  0x{record.tag:04x}  {'config':8}  {record.beats:5}  {'-':>2}  {'-':>7}  "
                         f"{'-':>7}  {note}")
        else:
            result = record.result
            lines.append(f"{index:6}  0x{record.tag:04x}  {'codeword':8}  {record.beats:5}  {result.iterations:2}  "
                         f"{int(result.decoded):7}  {int(record.framing_error):7}  {note}, {result.flips} flips, "
                         f"status 0x{record.status():02x}")
    lines += ["", f"sticky status at the end: cfg_extra_beats {model.cfg_extra_beats}, "
                  f"cfg_limit_zero {model.cfg_limit_zero}, undecoded_count {model.undecoded_count}", ""]
    return "\n".join(lines)


def generate(name, tag_base, builder, seed):
    start = time.time()
    case = Case(tag_base, seed)
    builder(case)
    beats = [beat for packet in case.packets for beat in packet]
    model = top.TopModel()
    records = model.run(beats)
    if len(records) != len(case.packets):
        raise AssertionError(f"{name}: {len(case.packets)} packets sent, {len(records)} taken")
    tags = [record.tag for record in records]
    if len(set(tags)) != len(tags):
        raise AssertionError(f"{name}: tags repeat")
    outputs = [beat for record in records for beat in record.output]
    base = os.path.join(CASES_DIR, name)
    hexio.write_in(base + ".in.hex", beats)
    hexio.write_out(base + ".exp.hex", outputs)
    with open(base + ".txt", "w") as handle:
        handle.write(listing(name, records, case.notes, model))
    codewords = [record for record in records if record.kind == "codeword"]
    histogram = np.bincount([record.result.iterations for record in codewords], minlength=1)
    decoded = sum(record.result.decoded for record in codewords)
    print(f"{name}: {len(beats)} beats in, {len(outputs)} beats out, {len(codewords)} codewords, "
          f"{decoded} decoded, k histogram {histogram.tolist()}, {time.time() - start:.1f} s")


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    selected = sys.argv[1:] or [name for name, _, _ in CASES]
    for number, (name, tag_base, builder) in enumerate(CASES):
        if name in selected:
            generate(name, tag_base, builder, SEED + number)


if __name__ == "__main__":
    main()
