"""Decoder configuration"""

from dataclasses import dataclass, field

MAX_ITERATIONS = 15

# Reset values. gen_package.py writes them into the shared package, so the
# RTL resets to exactly these numbers.
DEFAULT_W0 = 2
DEFAULT_W1 = 0
DEFAULT_THRESHOLDS = (5,) + (4,) * 14
DEFAULT_LIMIT = 8


@dataclass
class Config:
    w0: int = DEFAULT_W0
    w1: int = DEFAULT_W1
    thresholds: tuple = field(default=DEFAULT_THRESHOLDS)
    limit: int = DEFAULT_LIMIT

    def __post_init__(self):
        self.thresholds = tuple(int(t) for t in self.thresholds)
        if len(self.thresholds) != MAX_ITERATIONS:
            raise ValueError("exactly 15 thresholds are needed")
        for t in self.thresholds:
            if not -16 <= t <= 15:
                raise ValueError(f"threshold {t} does not fit 5 bits signed")
        for w in (self.w0, self.w1):
            if not 0 <= w <= 7:
                raise ValueError(f"weight {w} does not fit 3 bits")
        if not 0 <= self.limit <= 15:
            raise ValueError(f"iteration limit {self.limit} does not fit 4 bits")

    def effective_limit(self):
        """The limit as the engine uses it: 0 is taken as 1."""
        return max(self.limit, 1)

    def weight_field(self):
        """{w[1], w[0]} as in DEFAULT_WEIGHT and cfg_weight."""
        return (self.w1 << 3) | self.w0

    def threshold_field(self):
        """T[k] at bits 5(k - 1) + 4 : 5(k - 1), two's complement."""
        value = 0
        for k, t in enumerate(self.thresholds):
            value |= (t & 0x1F) << (5 * k)
        return value

    def to_beat(self):
        """Configuration beat as s_axis_tdata (256 bits)."""
        return self.w0 | (self.w1 << 4) | (self.limit << 8) | (self.threshold_field() << 16)

    @classmethod
    def from_beat(cls, tdata):
        """Decode a configuration beat; reserved bits are ignored."""
        thresholds = []
        for k in range(MAX_ITERATIONS):
            raw = (tdata >> (16 + 5 * k)) & 0x1F
            thresholds.append(raw - 32 if raw & 0x10 else raw)
        return cls(w0=tdata & 0x7, w1=(tdata >> 4) & 0x7, thresholds=tuple(thresholds),
                   limit=(tdata >> 8) & 0xF)
