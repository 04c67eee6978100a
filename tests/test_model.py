"""Reference model tests"""

import functools
import os
import sys
import zlib

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import channel, code, encoder, engine, gen_package, hexio, shift_table, top
from model.config import Config
from model.shift_table import BLOCK_COLS, BLOCK_ROWS, CIRCULANT

CASES = ["workload", "latency", "config", "framing", "backpressure", "basic", "limit", "mixed", "reconfig", "firm",
         "cancel", "window"]


def plant_four_cycle(table):
    """Make columns 3 and 5 close a 4-cycle through block rows 0 and 1."""
    bad = table.copy()
    bad[1][5] = (bad[0][5] - bad[0][3] + bad[1][3]) % CIRCULANT
    return bad


@functools.lru_cache(maxsize=None)
def reference_matrix():
    """Dense H straight from the shift table, and the checks of every bit."""
    dense = np.zeros((BLOCK_ROWS * CIRCULANT, BLOCK_COLS * CIRCULANT), dtype=np.int64)
    table = shift_table.table()
    for c in range(BLOCK_COLS):
        for r in range(BLOCK_ROWS):
            for i in range(CIRCULANT):
                dense[r * CIRCULANT + (i + table[r][c]) % CIRCULANT, c * CIRCULANT + i] = 1
    checks = [np.nonzero(dense[:, bit])[0] for bit in range(dense.shape[1])]
    return dense, checks


def reference_decode(hard, flag, config):
    """Decode from the rules alone, recomputing the syndrome in every slot."""
    dense, checks = reference_matrix()
    y = hard.reshape(-1).astype(np.int64)
    weight = np.where(flag.reshape(-1) == 1, config.w1, config.w0)
    if not (dense @ y % 2).any():
        return y, 0, True
    limit = max(config.limit, 1)
    flips = {}

    def current(upto):
        x = y.copy()
        for position, flip in flips.items():
            if position <= upto:
                x ^= flip
        return x

    for position in range(BLOCK_COLS * limit):
        column = position % BLOCK_COLS
        iteration = position // BLOCK_COLS + 1
        if column == 2 and iteration > 1:
            done = position - 3
            if not (dense @ current(done) % 2).any():
                return current(done), iteration - 1, True
        seen = dense @ current(position - 3) % 2
        x = current(position - 3)
        flip = np.zeros_like(y)
        if not (iteration in (1, 2, 4) and column < 2):
            for i in range(CIRCULANT):
                bit = column * CIRCULANT + i
                unsatisfied = int(seen[checks[bit]].sum())
                change = x[bit] != y[bit]
                score = 2 * unsatisfied + (weight[bit] if change else -weight[bit])
                flip[bit] = int(score >= config.thresholds[iteration - 1])
        flips[position] = flip
    x = current(BLOCK_COLS * limit)
    return x, limit, not (dense @ x % 2).any()


def engine_matches_reference(hard, flag, config):
    result = engine.decode(hard, flag, config)
    x, iterations, decoded = reference_decode(hard, flag, config)
    return (np.array_equal(result.x.reshape(-1), x) and result.iterations == iterations
            and result.decoded == decoded)


def no_flip_violations(trace):
    return [(k, c) for k, c, flip in trace if k in (1, 2, 4) and c < 2 and flip.any()]


@functools.lru_cache(maxsize=None)
def case_records(in_path):
    return top.TopModel().run(hexio.read_in(in_path))


def changed_packets(name, **variant):
    """Codeword packets of a case whose output changes under an engine variant."""
    changed = 0
    for packet in case_records(os.path.join(ROOT, "tests", "cases", name + ".in.hex")):
        if packet.kind != "codeword":
            continue
        hard, flag = packet.decoder_input
        other = engine.decode(hard, flag, packet.config, **variant)
        changed += int(not np.array_equal(other.x, packet.result.x) or other.iterations != packet.result.iterations)
    return changed


def output_mismatches(in_path, exp_path):
    """Beats where the model, run on the input file, differs from the expected file."""
    records = case_records(str(in_path))
    produced = [beat for record in records for beat in record.output]
    expected = hexio.read_out(exp_path)
    if len(produced) != len(expected):
        return [("length", len(produced), len(expected))]
    return [(n, a, b) for n, (a, b) in enumerate(zip(produced, expected)) if a != b]


HEAVY = channel.RetryChannel(0.01, 0.85, 0.01)


@pytest.fixture
def rng(request):
    return np.random.default_rng(zlib.crc32(request.node.name.encode()))


# Shift table

def test_girth_accepts_table():
    assert shift_table.four_cycles(shift_table.table()) == []


def test_girth_rejects_planted_cycle():
    bad = plant_four_cycle(shift_table.table())
    assert (0, 1, 3, 5) in shift_table.four_cycles(bad)


def test_parity_part_has_full_rank():
    whole, parity = shift_table.ranks(shift_table.table())
    assert whole == parity == 509


def test_rank_check_rejects_weak_parity_part():
    bad = shift_table.table().copy()
    bad[:, 61] = bad[:, 60]
    whole, parity = shift_table.ranks(bad)
    assert parity < whole


def test_package_is_current():
    with open(gen_package.PACKAGE) as handle:
        assert handle.read() == gen_package.package_text(shift_table.table(), Config())


# Encoder

def test_encoder_output_satisfies_checks(rng):
    word = encoder.random_codeword(rng)
    assert not code.syndrome(word).any()
    assert not word[encoder.DATA_COLS:].reshape(-1)[encoder.FREE_POSITIONS].any()


def test_damaged_codeword_fails_checks(rng):
    word = encoder.random_codeword(rng)
    word[17, 40] ^= 1
    assert code.syndrome(word).any()


# Decoder

def test_decoder_corrects_light_pattern(rng):
    word = encoder.random_codeword(rng)
    errors, flag = channel.light(6, rng)
    result = engine.decode(word ^ errors, flag)
    assert result.decoded and np.array_equal(result.x, word)


def test_decoder_reports_failure_on_heavy_pattern(rng):
    word = encoder.random_codeword(rng)
    hard, flag = channel.RetryChannel(0.03, 0.5, 0.05).read(word, rng)
    result = engine.decode(hard, flag, Config(limit=3))
    assert not result.decoded and result.iterations == 3


@pytest.mark.parametrize("errors, iterations", [(0, 0), (1, 1)])
def test_error_free_read_needs_no_iteration(rng, errors, iterations):
    word = encoder.random_codeword(rng)
    hard = word.copy()
    hard[30, :errors] ^= 1
    result = engine.decode(hard, np.zeros_like(word))
    assert (result.iterations, result.decoded) == (iterations, True)


@pytest.mark.parametrize("limit, iterations", [(0, 1), (1, 1), (2, 2)])
def test_limit_zero_is_taken_as_one(limit, iterations):
    rng = np.random.default_rng(5)
    word = encoder.random_codeword(rng)
    hard, flag = HEAVY.read(word, rng)
    assert engine.decode(hard, flag, Config(limit=limit)).iterations == iterations


# Low thresholds flip many bits in neighbouring columns, so the result
# depends on exactly which flips each column sees.
EAGER = Config(w0=1, w1=0, thresholds=(3,) * 15, limit=3)


@pytest.mark.parametrize("read_channel, config", [(channel.WORKLOAD, Config(limit=3)), (HEAVY, EAGER)],
                         ids=["workload", "eager"])
def test_engine_matches_rule_reference(rng, read_channel, config):
    word = encoder.random_codeword(rng)
    hard, flag = read_channel.read(word, rng)
    assert engine_matches_reference(hard, flag, config)


@pytest.mark.parametrize("gap", [1, 2, 4])
def test_rule_reference_catches_wrong_pipeline_gap(rng, monkeypatch, gap):
    word = encoder.random_codeword(rng)
    hard, flag = HEAVY.read(word, rng)
    monkeypatch.setattr(engine, "PIPELINE_GAP", gap)
    assert not engine_matches_reference(hard, flag, EAGER)


def test_no_flip_columns(rng):
    word = encoder.random_codeword(rng)
    hard = word.copy()
    flag = np.zeros_like(word)
    hard[0, [5, 70]] ^= 1
    hard[1, 33] ^= 1
    flag[0, [5, 70]] = 1
    flag[1, 33] = 1
    trace = []
    result = engine.decode(hard, flag, Config(limit=8), trace)
    assert no_flip_violations(trace) == []
    assert result.iterations == 3 and result.decoded and np.array_equal(result.x, word)


def test_no_flip_check_catches_early_flip(rng, monkeypatch):
    word = encoder.random_codeword(rng)
    hard = word.copy()
    flag = np.zeros_like(word)
    hard[0, 5] ^= 1
    flag[0, 5] = 1
    monkeypatch.setattr(engine, "NO_FLIP_ITERATIONS", ())
    trace = []
    engine.decode(hard, flag, Config(limit=8), trace)
    assert no_flip_violations(trace) != []


# Top framing

def run_packets(*packets):
    model = top.TopModel()
    return model, model.run([beat for packet in packets for beat in packet])


def framing_flagged(record):
    return record.framing_error and record.status() >> 5 & 1 == 1


def test_well_formed_packet_has_no_framing_error(rng):
    word = encoder.random_codeword(rng)
    _, records = run_packets(top.codeword_beats(word, np.zeros_like(word), 7))
    assert not framing_flagged(records[0])
    assert records[0].status() == 0x10
    assert [beat.tuser for beat in records[0].output] == [7] * 59 + [(0x10 << 16) | 7]


@pytest.mark.parametrize("length", [1, 11, 63])
def test_short_packet_is_filled(rng, length):
    word = encoder.random_codeword(rng)
    _, records = run_packets(top.codeword_beats(word, np.zeros_like(word), 9, length))
    filled = word.copy()
    filled[length:] = 0
    flag = np.zeros_like(word)
    flag[length:] = 1
    expected = engine.decode(filled, flag)
    assert framing_flagged(records[0]) and records[0].beats == length
    assert np.array_equal(records[0].result.x, expected.x)
    assert len(records[0].output) == 60


@pytest.mark.parametrize("length", [65, 70])
def test_long_packet_drops_extra_beats(rng, length):
    word = encoder.random_codeword(rng)
    beats = top.codeword_beats(word, np.zeros_like(word), 11, length)
    beats[64] = hexio.InBeat((1 << 256) - 1, 0x1FFFF, beats[64].tlast)
    _, records = run_packets(beats)
    assert framing_flagged(records[0])
    assert records[0].status() == 0x30
    assert np.array_equal(records[0].result.x, word)


def test_framing_check_fails_on_well_formed_packet(rng):
    word = encoder.random_codeword(rng)
    _, records = run_packets(top.codeword_beats(word, np.zeros_like(word), 3))
    assert not framing_flagged(records[0])


@pytest.mark.parametrize("beat, kind", [(1, "codeword"), (0, "config")])
def test_only_first_tuser_counts(rng, beat, kind):
    word = encoder.random_codeword(rng)
    beats = top.codeword_beats(word, np.zeros_like(word), 5)
    beats[beat] = hexio.InBeat(beats[beat].tdata, 0x10005, False)
    _, records = run_packets(beats)
    assert records[0].kind == kind and records[0].tag == 5


def test_config_packet_rules(rng):
    word = encoder.random_codeword(rng)
    hard, flag = channel.WORKLOAD.read(word, rng)
    long_config = top.config_beats(Config(limit=0), 1, extra=[123, 456])
    model, records = run_packets(top.codeword_beats(hard, flag, 2), long_config,
                                 top.codeword_beats(hard, flag, 3), top.config_beats(Config(), 4),
                                 top.codeword_beats(hard, flag, 5))
    assert (model.cfg_extra_beats, model.cfg_limit_zero) == (1, 1)
    assert records[2].result.iterations == 1
    assert records[0].result.iterations > 1
    assert records[4].result.iterations == records[0].result.iterations


def test_config_counters_ignore_clean_config(rng):
    word = encoder.random_codeword(rng)
    model, _ = run_packets(top.config_beats(Config(limit=2), 1), top.codeword_beats(word, word, 2))
    assert (model.cfg_extra_beats, model.cfg_limit_zero) == (0, 0)


def test_config_beat_round_trip():
    config = Config(w0=5, w1=2, thresholds=tuple(range(-7, 8)), limit=11)
    assert Config.from_beat(config.to_beat()) == config
    assert Config.from_beat(0x1F << 16).thresholds[0] == -1


@pytest.mark.parametrize("fields", [{"w0": 8}, {"w1": -1}, {"limit": 16}, {"thresholds": (16,) * 15},
                                    {"thresholds": (4,) * 14}])
def test_config_rejects_out_of_range(fields):
    with pytest.raises(ValueError):
        Config(**fields)


# Vector files

def test_hex_round_trip(tmp_path, rng):
    word = encoder.random_codeword(rng)
    beats = top.config_beats(Config(), 0xABCD) + top.codeword_beats(word, word, 0x1234, 5)
    hexio.write_in(tmp_path / "case.in.hex", beats)
    assert hexio.read_in(tmp_path / "case.in.hex") == beats
    _, records = run_packets(top.codeword_beats(word, np.zeros_like(word), 0x77))
    hexio.write_out(tmp_path / "case.exp.hex", records[0].output)
    assert hexio.read_out(tmp_path / "case.exp.hex") == records[0].output


def test_lane_order():
    column = np.zeros(CIRCULANT, dtype=np.uint8)
    column[5] = 1
    assert top.column_to_int(column) == 1 << 5
    assert np.array_equal(top.int_to_column(1 << 5), column)
    assert top.column_to_int(column[::-1]) != 1 << 5


@pytest.mark.parametrize("damage", ["short line", "bad control", "no end line"])
def test_hex_reader_rejects_damaged_file(tmp_path, rng, damage):
    path = tmp_path / "case.in.hex"
    hexio.write_in(path, top.config_beats(Config(), 1))
    lines = path.read_text().splitlines()
    if damage == "short line":
        lines[0] = lines[0][1:]
    elif damage == "bad control":
        lines[0] = "7" + lines[0][1:]
    else:
        lines = lines[:-1]
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError):
        hexio.read_in(path)


@pytest.mark.parametrize("name", CASES)
def test_vectors_are_current(name):
    base = os.path.join(ROOT, "tests", "cases", name)
    assert output_mismatches(base + ".in.hex", base + ".exp.hex") == []


@pytest.mark.parametrize("name", [name for name in CASES if name != "workload"])
@pytest.mark.parametrize("gap", [2, 4])
def test_vectors_expose_wrong_gap(name, gap):
    assert changed_packets(name, gap=gap) > 0


@pytest.mark.parametrize("name", ["basic", "backpressure"])
def test_vectors_expose_missing_no_flip_rule(name):
    assert changed_packets(name, no_flip=()) > 0


def test_timing_variant_check_sees_no_change_on_true_engine():
    assert changed_packets("basic") == 0


def test_vector_check_catches_wrong_beat(tmp_path):
    base = os.path.join(ROOT, "tests", "cases", "basic")
    lines = open(base + ".exp.hex").read().splitlines()
    lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
    (tmp_path / "basic.exp.hex").write_text("\n".join(lines) + "\n")
    assert output_mismatches(base + ".in.hex", tmp_path / "basic.exp.hex") != []
