#!/usr/bin/env python3
"""Writes tests/cases/stream/, the case of tb/smr_stream_tb.sv, from the reference model and a fixed seed.

Three sweeps of a sensor that pitches while it turns, so that every rotation term of the pose
table, R22 among them, moves between entries. Sweeps 0 and 1 each have four iterations: one
before the next sweep streams into the other buffer, two while it streams and one after it.
"""
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as g


def stream_case():
    rng = random.Random(1011)
    case = g.Case("stream")
    scene = g.courtyard()
    motions = [
        g.Motion(yaw=0.03, distance=0.9, lateral=0.04, pitch=0.30, climb=0.05),
        g.Motion(yaw=-0.02, distance=1.0, lateral=-0.03, pitch=-0.25, climb=-0.04),
        g.Motion(yaw=0.015, distance=0.8, lateral=0.02, pitch=0.20, climb=0.03),
    ]
    to_map = [g.float_pose(-0.25, 0.0, 0.0, (1.5, 0.5, 0.0))]
    for motion in motions[:-1]:
        to_map.append(to_map[-1].compose(motion.body(1.0)))

    returns = []
    for motion, pose in zip(motions, to_map):
        sweep = g.scan(rng, scene, motion, pose, [index * 1024 // 256 for index in range(256)])
        case.add_sweep(motion.table(), g.stream_words([(s, p) for s, p, _, _ in sweep], marker_every=2))
        returns += sweep

    pool = g.surfel_pool([(hit, plane) for _, _, hit, plane in returns])
    g.fill_from_pool(case, rng, pool, 640, keep_drops=False)

    steps = [(0.01, (0.10, -0.06, 0.03)), (-0.006, (-0.04, 0.02, -0.01))]
    for sweep, count in ((0, 4), (1, 4), (2, 1)):
        for k in range(count):
            yaw, shift = steps[k % 2]
            case.add_iteration(sweep, g.perturb(to_map[sweep], yaw, shift).quantize())
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    case = stream_case()
    model, results, size = case.write(pathlib.Path(args.out))
    matched = " ".join(str(r.matched) for r in results)
    print(f"{case.name} {size} bytes, maps {len(case.map_words)}, dropped {model.dropped_inserts}, "
          f"error {model.error:#04x}, points {[len(s) for s in model.sweeps]}, matched {matched}")


if __name__ == "__main__":
    main()
