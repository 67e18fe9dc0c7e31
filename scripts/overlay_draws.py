#!/usr/bin/env python3
import argparse
import multiprocessing
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gen_cases as gen  # noqa: E402
import svc_model as svc  # noqa: E402
import cases_overlay as overlay  # noqa: E402

PREFIX = "probe_"
WIDTH = 200

# The front template finds the trailer through these scenes. CLOSE with the
# kingpin at x 200 covers -27 to -9 degrees, with it at x 0 +9 to +60. No
# scene here finds -8 to +8 degrees.
KINGPIN_200 = gen.Scene(width=WIDTH, rows=14, kingpin=(200, 110), hitch_cols=(20, 79),
                        hitch_rows=(0, 5), front=200, half=100, spoke=(110, 270))
KINGPIN_0 = gen.Scene(width=WIDTH, rows=14, kingpin=(0, 110), hitch_cols=(20, 79),
                      hitch_rows=(0, 5), front=200, half=100, spoke=(110, 270))


class Refused(Exception):
    pass


def scene_for(angle):
    if angle <= -27:
        return overlay.CLOSE
    if angle <= -9:
        return KINGPIN_200
    return KINGPIN_0


# MAPS

def covering_map(rng, rows, cols, angle):
    """Rotation centre, map origin and map size that draw every window pixel
    at any phi8 within half a degree of angle, with random margins."""
    x0, x1 = 2 * cols[0], 2 * cols[1] + 1
    center = (rng.randint(x0, x1), rng.randint(rows[0], rows[1]))
    low_u = low_v = high_u = high_v = 0
    target = round(8 * angle)
    for phi8 in range(target - 4, target + 5):
        cq, sq = svc.cordic_rotation(phi8)
        for x in (x0, x1):
            for y in rows:
                dx, dy = x - center[0], y - center[1]
                u, v = (cq * dx + sq * dy) / 16384, (-sq * dx + cq * dy) / 16384
                low_u, high_u = min(low_u, u), max(high_u, u)
                low_v, high_v = min(low_v, v), max(high_v, v)
    origin = (int(-low_u) + 2 + rng.randint(0, 40), int(-low_v) + 2 + rng.randint(0, 40))
    width = (origin[0] + int(high_u) + 3) // 8 + 1 + rng.randint(0, 30)
    height = (origin[1] + int(high_v) + 3) // 4 + 1 + rng.randint(0, 30)
    return center, origin, (width, height)


def window(rng, rows, beats, angle, alpha=None, enable=True):
    col0 = rng.randint(0, WIDTH - beats)
    cols = (col0, col0 + beats - 1)
    center, origin, tiles = covering_map(rng, rows, cols, angle)
    return dict(rows=rows, cols=cols, tiles=tiles, center=center, origin=origin,
                alpha=alpha if alpha is not None else rng.randint(16, 255), enable=enable)


# SHAPES

def shape_a(rng):
    angle = round(rng.uniform(-60, -40), 2)
    frames = []
    for index in range(6):
        frames.append((14, window(rng, (0, 13), rng.randint(100, 120), angle),
                       64 if index == 0 else None, 4))
    return angle, frames


def shape_b(rng, worst=False):
    angle = -60.0 if worst else round(rng.uniform(-60, -40), 2)
    latency = 64 if worst else rng.choice((40, 64))
    late = None if worst or rng.random() < 0.5 else rng.randint(3, 5)
    frames = []
    for index in range(6):
        if worst:
            current = window(rng, (0, 3), 120, angle)
        elif index and rng.random() < 0.25:
            current = dict(frames[-1][1], alpha=rng.randint(16, 255))
        else:
            current = window(rng, (rng.randint(0, 3), 3), rng.randint(60, 120), angle)
        if index == 0:
            frames.append((4, current, latency, 40))
        elif index == late:
            frames.append((4, current, None, 0, rng.randint(100, 900)))
        else:
            frames.append((4, current, None, 0))
    return angle, frames


def shape_c(rng):
    angle = round(rng.choice((-1, 1)) * rng.uniform(9, 60), 2)
    frames = []
    for index in range(6):
        height = rng.randint(4, 14)
        first = rng.randint(0, height - 1)
        rows = (first, rng.randint(first, height - 1))
        drawn = index == 0 or rng.random() < 0.75
        current = window(rng, rows, rng.randint(1, 120), angle, enable=drawn)
        latency = rng.randint(4, 64) if index == 0 or rng.random() < 0.5 else None
        blank = rng.choice((0, rng.randint(0, 3000)))
        wait = rng.randint(0, blank)
        gap = max(blank - wait, 1 if latency is not None else 0)
        frames.append((height, current, latency, gap, wait))
    return angle, frames


SHAPES = {"A": shape_a, "B": shape_b, "C": shape_c,
          "worst": lambda rng: shape_b(rng, worst=True)}


def describe(angle, frames):
    parts = [f"angle={angle}"]
    for rows, current, latency, gap, *wait in frames:
        part = (f"h{rows} r{current['rows'][0]}-{current['rows'][1]}"
                f" c{current['cols'][0]}-{current['cols'][1]}"
                f" map{current['tiles'][0]}x{current['tiles'][1]}"
                f" rc{current['center'][0]},{current['center'][1]}"
                f" mo{current['origin'][0]},{current['origin'][1]}"
                f" a{current['alpha']}")
        if not current["enable"]:
            part += " off"
        if latency is not None:
            part += f" lat{latency}"
        part += f" gap{gap}"
        if wait and wait[0]:
            part += f" wait{wait[0]}"
        parts.append(part)
    return " | ".join(parts)


# GENERATION

def build(shape, seed):
    """Write one draw's case, or raise Refused with the generator's reason."""
    rng = random.Random(f"{shape}:{seed}")
    angle, frames = SHAPES[shape](rng)
    name = f"{PREFIX}{shape}_{seed}"
    group = (angle, frames, scene_for(angle))
    try:
        case = overlay.overlay_groups(name, [group])
    except svc.Ambiguous as error:
        raise Refused(f"ambiguous: {error}")
    except AssertionError as error:
        raise Refused(f"generator: {error}")
    phi8 = case.result.hitch[-1][1]
    if abs(phi8) > 480:
        raise Refused(f"bounds: search found phi8 {phi8}")
    case.write()
    return name, f"phi8={phi8} " + describe(angle, frames)


def attempt(job):
    shape, seed = job
    try:
        name, text = build(shape, seed)
        return shape, seed, name, text, None
    except Refused as error:
        return shape, seed, None, None, str(error)


def main():
    parser = argparse.ArgumentParser(
        description="Write random overlay draws within the Remapper bounds as cases "
                    "tests/cases/probe_SHAPE_SEED, run them on the testbench and remove them.")
    parser.add_argument("--shape", default="A", choices=sorted(SHAPES),
                        help="A: six back-to-back 14-row frames, rows 0 to 13, 100 to 120 beats, "
                             "-60 to -40 degrees, latency 64; B: trains of six 4-row frames; "
                             "C: mixed heights, blanking, BLEND off and angles; "
                             "worst: B with rows 0 to 3, 120 beats, -60 degrees, latency 64")
    parser.add_argument("--draws", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--keep", action="store_true", help="leave the cases in tests/cases")
    arguments = parser.parse_args()

    # Draws
    # A refused draw is replaced by the next seed, so draws that run keep
    # their own seeds and any one of them can be repeated with --draws 1.
    cases = Path(gen.CASES)
    drawn, refused = [], []
    seed = arguments.seed
    with multiprocessing.Pool(4) as pool:
        while len(drawn) < arguments.draws and seed < arguments.seed + 10 * arguments.draws:
            jobs = [(arguments.shape, seed + index) for index in range(arguments.draws - len(drawn))]
            seed += len(jobs)
            for shape, number, name, text, reason in pool.imap(attempt, jobs):
                if reason:
                    refused.append(number)
                    print(f"REFUSED {shape} seed={number} {reason.splitlines()[0]}", flush=True)
                else:
                    drawn.append((number, name, text))

    # Bench
    results = {}
    try:
        run = subprocess.run([str(ROOT / "tests" / "run_bench.sh")] + [name for _, name, _ in drawn],
                             cwd=ROOT, capture_output=True, text=True)
        for line in run.stdout.splitlines():
            match = re.match(r"(PASS|FAIL) (\S+)\s+\S+ s\s*(.*)", line)
            if match:
                results[match.group(2)] = (match.group(1), match.group(3))
        if not results:
            print(run.stdout + run.stderr)
    finally:
        if not arguments.keep:
            for _, name, _ in drawn:
                shutil.rmtree(cases / name, ignore_errors=True)

    # Report
    log_folder = ROOT / "build" / "bench" / "default"
    counts = {"PASS": 0, "FAIL": 0}
    for number, name, text in drawn:
        verdict, first = results.get(name, ("FAIL", "no bench result"))
        counts[verdict] += 1
        total = ""
        log = log_folder / f"{name}.log"
        if verdict == "FAIL" and log.exists():
            found = re.findall(r"BENCH FAIL (\d+) checks failed", log.read_text())
            total = f" ({found[-1]} failed checks)" if found else ""
        print(f"{verdict} {arguments.shape} seed={number} {text} :: {first}{total}", flush=True)
    print(f"shape {arguments.shape}: {len(drawn)} draws, {counts['PASS']} pass, "
          f"{counts['FAIL']} fail, {len(refused)} refused")
    return 1 if counts["FAIL"] or len(drawn) < arguments.draws else 0


if __name__ == "__main__":
    sys.exit(main())
