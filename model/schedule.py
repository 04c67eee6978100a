"""Default schedule evaluation"""

import argparse
import itertools
import os
import sys
from multiprocessing import Pool

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import channel, encoder, engine
from model.config import Config, MAX_ITERATIONS

SEED = 7301


def workload_reads(count, seed=SEED, read_channel=channel.WORKLOAD):
    """Codewords and their retry reads, from one seeded stream."""
    rng = np.random.default_rng(seed)
    reads = []
    for _ in range(count):
        word = encoder.random_codeword(rng)
        hard, flag = read_channel.read(word, rng)
        reads.append((word, hard, flag))
    return reads


def evaluate(config, reads, no_flip=None):
    """Success count, iteration histogram and mean iterations of one schedule."""
    histogram = np.zeros(MAX_ITERATIONS + 1, dtype=int)
    success = 0
    for word, hard, flag in reads:
        result = engine.decode(hard, flag, config, no_flip=no_flip)
        histogram[result.iterations] += 1
        success += int(result.decoded and np.array_equal(result.x, word))
    mean = float((histogram * np.arange(MAX_ITERATIONS + 1)).sum()) / len(reads)
    return success, histogram, mean


_READS = None


def _init(count, seed):
    global _READS
    _READS = workload_reads(count, seed)


def _score(args):
    w0, w1, first, second, rest, limit = args
    thresholds = (first, second) + (rest,) * (MAX_ITERATIONS - 2)
    config = Config(w0=w0, w1=w1, thresholds=thresholds, limit=limit)
    success, histogram, mean = evaluate(config, _READS)
    return success, mean, args


def search(count, seed, limit, workers):
    """Grid over w[0], w[1], T[1], T[2] and a flat T[3] to T[15]."""
    grid = list(itertools.product(range(1, 6), range(0, 2), range(3, 9), range(2, 8), range(2, 8), [limit]))
    print(f"searching {len(grid)} schedules on {count} codewords, limit {limit}")
    with Pool(workers, initializer=_init, initargs=(count, seed)) as pool:
        results = pool.map(_score, grid, chunksize=8)
    results.sort(key=lambda item: (-item[0], item[1]))
    for success, mean, args in results[:15]:
        print(f"w0 {args[0]} w1 {args[1]} T1 {args[2]} T2 {args[3]} T3+ {args[4]}: "
              f"{success}/{count} decoded, mean k {mean:.2f}")


def main():
    parser = argparse.ArgumentParser(description="Decode workload codewords with a schedule.")
    parser.add_argument("--count", type=int, default=300)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--limit", type=int, default=None, help="iteration limit (default: the reset value)")
    parser.add_argument("--schedule", metavar="W0,W1,T1,T2,T3",
                        help="decode with this schedule instead of the reset values (T3 stands for T[3] to T[15])")
    parser.add_argument("--search", action="store_true", help="grid search instead of the default schedule")
    parser.add_argument("--raw-error-rate", type=float, default=channel.WORKLOAD.raw_error_rate)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--no-flip-iterations", metavar="K,K",
                        help="iterations whose columns 0 and 1 never flip (default: the engine's rule)")
    args = parser.parse_args()

    if args.search:
        search(args.count, args.seed, args.limit or 3, args.workers)
        return

    config = Config()
    if args.schedule:
        w0, w1, first, second, rest = (int(value) for value in args.schedule.split(","))
        config = Config(w0=w0, w1=w1, thresholds=(first, second) + (rest,) * (MAX_ITERATIONS - 2))
    if args.limit is not None:
        config.limit = args.limit
    read_channel = channel.RetryChannel(args.raw_error_rate, channel.WORKLOAD.flag_on_error,
                                        channel.WORKLOAD.flag_on_correct)
    print(f"decoding {args.count} codewords, seed {args.seed}, {read_channel}, {config}")
    no_flip = None
    if args.no_flip_iterations is not None:
        no_flip = tuple(int(k) for k in args.no_flip_iterations.split(",") if k)
        print(f"columns 0 and 1 never flip in iterations {no_flip}")
    success, histogram, mean = evaluate(config, workload_reads(args.count, args.seed, read_channel), no_flip)
    print(f"decoded correctly: {success}/{args.count} ({100.0 * success / args.count:.1f}%)")
    print(f"mean iterations: {mean:.2f}")
    print("iterations: " + ", ".join(f"k={k}: {n}" for k, n in enumerate(histogram) if n))


if __name__ == "__main__":
    main()
