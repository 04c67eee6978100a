"""Top stream model"""

from dataclasses import dataclass, field

import numpy as np

from model import engine
from model.config import Config
from model.hexio import InBeat, OutBeat
from model.shift_table import BLOCK_COLS, CIRCULANT, DATA_COLS

TYPE_BIT = 16
TAG_MASK = 0xFFFF
LANE_MASK = (1 << CIRCULANT) - 1
COUNTER_MAX = 0xFF


def column_to_int(bits):
    """Lane i of a column is bit i of the integer."""
    return int.from_bytes(np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little").tobytes(), "little")


def int_to_column(value):
    raw = np.frombuffer(int(value).to_bytes(CIRCULANT // 8, "little"), dtype=np.uint8)
    return np.unpackbits(raw, bitorder="little")


def codeword_beats(hard, flag, tag, length=BLOCK_COLS):
    """Ingress beats of a codeword packet; length cuts or extends it with zero beats."""
    beats = []
    for c in range(length):
        if c < BLOCK_COLS:
            tdata = column_to_int(hard[c]) | (column_to_int(flag[c]) << CIRCULANT)
        else:
            tdata = 0
        beats.append(InBeat(tdata, tag & TAG_MASK if c == 0 else 0, c == length - 1))
    return beats


def config_beats(config, tag, extra=()):
    """A configuration packet; extra holds the data of beats beyond the first."""
    words = [config.to_beat()] + list(extra)
    return [InBeat(word, ((1 << TYPE_BIT) | (tag & TAG_MASK)) if n == 0 else 0, n == len(words) - 1)
            for n, word in enumerate(words)]


@dataclass
class Record:
    """What the top did with one ingress packet."""
    tag: int
    kind: str
    beats: int
    framing_error: bool = False
    config: Config = None
    result: engine.Result = None
    decoder_input: tuple = None
    output: list = field(default_factory=list)

    def status(self):
        return self.result.status(self.framing_error) if self.result else None


@dataclass
class TopModel:
    config: Config = field(default_factory=Config)
    cfg_extra_beats: int = 0
    cfg_limit_zero: int = 0
    undecoded_count: int = 0

    def packets(self, beats):
        """Split the ingress stream at TLAST; an unfinished tail is no packet."""
        packet = []
        for beat in beats:
            packet.append(beat)
            if beat.tlast:
                yield packet
                packet = []

    def take_config(self, packet):
        tag = packet[0].tuser & TAG_MASK
        self.config = Config.from_beat(packet[0].tdata)
        if len(packet) > 1:
            self.cfg_extra_beats = min(self.cfg_extra_beats + 1, COUNTER_MAX)
        if self.config.limit == 0:
            self.cfg_limit_zero = min(self.cfg_limit_zero + 1, COUNTER_MAX)
        return Record(tag, "config", len(packet), config=self.config)

    def take_codeword(self, packet):
        tag = packet[0].tuser & TAG_MASK
        hard = np.zeros((BLOCK_COLS, CIRCULANT), dtype=np.uint8)
        flag = np.ones((BLOCK_COLS, CIRCULANT), dtype=np.uint8)
        for c, beat in enumerate(packet[:BLOCK_COLS]):
            hard[c] = int_to_column(beat.tdata & LANE_MASK)
            flag[c] = int_to_column(beat.tdata >> CIRCULANT)
        framing_error = len(packet) != BLOCK_COLS
        result = engine.decode(hard, flag, self.config)
        record = Record(tag, "codeword", len(packet), framing_error, self.config, result, (hard, flag))
        status = result.status(framing_error)
        if not result.decoded:
            self.undecoded_count = min(self.undecoded_count + 1, COUNTER_MAX)
        for c in range(DATA_COLS):
            last = c == DATA_COLS - 1
            tuser = ((status << 16) if last else 0) | tag
            record.output.append(OutBeat(column_to_int(result.x[c]), tuser, last))
        return record

    def run(self, beats):
        """Records of every packet, in stream order."""
        records = []
        for packet in self.packets(beats):
            if packet[0].tuser >> TYPE_BIT & 1:
                records.append(self.take_config(packet))
            else:
                records.append(self.take_codeword(packet))
        return records
