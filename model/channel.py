"""Retry read channel"""

from dataclasses import dataclass

import numpy as np


@dataclass
class RetryChannel:
    """Hard read with raw errors, and an assist-read flag.

    raw_error_rate is the probability that a hard bit is wrong. flag_on_error
    is the probability that the assist read disagrees at a wrong bit, and
    flag_on_correct the probability that it disagrees at a right bit.
    """

    raw_error_rate: float
    flag_on_error: float
    flag_on_correct: float

    def read(self, word, rng):
        """Hard read y and flag f for a (64, 128) codeword."""
        word = np.asarray(word, dtype=np.uint8)
        errors = rng.random(word.shape) < self.raw_error_rate
        draw = rng.random(word.shape)
        flags = np.where(errors, draw < self.flag_on_error, draw < self.flag_on_correct)
        return word ^ errors.astype(np.uint8), flags.astype(np.uint8)


# Flagged retry codewords, the workload of the throughput and power runs
WORKLOAD = RetryChannel(raw_error_rate=0.002, flag_on_error=0.85, flag_on_correct=0.01)


def light(count, rng, shape=(64, 128)):
    """Exactly count error positions, all flagged, and no other flags."""
    errors = np.zeros(shape[0] * shape[1], dtype=np.uint8)
    errors[rng.choice(errors.size, size=count, replace=False)] = 1
    errors = errors.reshape(shape)
    return errors, errors.copy()
