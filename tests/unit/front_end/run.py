#!/usr/bin/env python3
"""Random restarts and samples through one band's mixer and decimator, checked cycle by cycle."""

import argparse
import math
import random
import shutil
import subprocess
import sys
from pathlib import Path

from reference import FRAME, decimate, mix, sweeps

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

# Cycles from a sample at the mixer input to its mixer output, from a sample
# at the decimator input to the frame's output, and the restart window after
# a frame close in which that frame's output is dropped.
MIXER_LATENCY = 4
DECIMATOR_LATENCY = 14
DROP_WINDOW = 13

FIXED_GAPS = [1, 2, 13, 19, 20, 32, 33, 39, 40, 41, 59, 60]


def restart_gaps(rng, cycles):
    gaps = list(FIXED_GAPS)
    rng.shuffle(gaps)
    total = sum(gaps)
    while total < cycles:
        draw = rng.random()
        if draw < 0.15:
            gap = rng.randint(1, 19)
        elif draw < 0.35:
            gap = rng.randint(20, 60)
        elif draw < 0.70:
            gap = rng.randint(61, 400)
        else:
            gap = rng.randint(401, 1500)
        gaps.append(gap)
        total += gap
    return gaps


def sweep_samples(rng, length, freq):
    mode = rng.choice(["noise", "tone", "extreme"])
    if mode == "noise":
        return [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(length)]
    if mode == "extreme":
        corners = [-8192, 8191]
        return [(rng.choice(corners), rng.choice(corners)) for _ in range(length)]
    offset = rng.randint(-2 ** 24, 2 ** 24)
    step = 2 * math.pi * ((freq + offset) % 2 ** 32) / 2 ** 32
    amplitude = rng.choice([8191, 4000, 300])
    samples = []
    for n in range(length):
        xi = round(amplitude * math.cos(step * n))
        xq = round(amplitude * math.sin(step * n))
        samples.append((max(-8192, min(8191, xi)), max(-8192, min(8191, xq))))
    return samples


def stimulus(seed, cycles):
    rng = random.Random(seed)
    lead = rng.randint(25, 60)
    restart = [0] * cycles
    freq = [rng.getrandbits(32)] * cycles
    samples = [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(lead)]
    cycle = lead
    for gap in restart_gaps(rng, cycles - lead):
        if cycle >= cycles:
            break
        length = min(gap, cycles - cycle)
        word = rng.getrandbits(32)
        restart[cycle] = 1
        freq[cycle:cycle + length] = [word] * length
        samples += sweep_samples(rng, length, word)
        cycle += length
    return restart, freq, samples[:cycles]


def expected(restart, freq, samples):
    cycles = len(restart)
    mixer = [None] * cycles
    output = [None] * cycles
    for start, end in sweeps(restart):
        word = freq[start]
        u = [mix(n, word, *samples[start + n]) for n in range(end - start)]
        for n, value in enumerate(u):
            if start + n + MIXER_LATENCY < cycles:
                mixer[start + n + MIXER_LATENCY] = value
        decimated_i = decimate([value[0] for value in u])
        decimated_q = decimate([value[1] for value in u])
        for k, pair in enumerate(zip(decimated_i, decimated_q)):
            close = start + FRAME * k + FRAME - 1
            if end < cycles and close < end <= close + DROP_WINDOW:
                continue
            due = close + MIXER_LATENCY + DECIMATOR_LATENCY
            if due < cycles:
                output[due] = (k == 0, pair)
    return mixer, output


def write_files(folder, restart, freq, samples, mixer, output, corrupt):
    corrupted = None
    if corrupt:
        due = [c for c, value in enumerate(output) if value is not None]
        corrupted = due[len(due) // 2]
        first, (value_i, value_q) = output[corrupted]
        output[corrupted] = (first, (value_i ^ 1, value_q))
    with open(folder / "stimulus.txt", "w") as handle:
        for c in range(len(restart)):
            xi, xq = samples[c]
            handle.write(f"{restart[c]} {freq[c]:08x} {xi & 0x3FFF:04x} {xq & 0x3FFF:04x}\n")
    with open(folder / "expected.txt", "w") as handle:
        for c in range(len(restart)):
            check = mixer[c] is not None
            mixer_i, mixer_q = mixer[c] if check else (0, 0)
            valid = output[c] is not None
            first, (value_i, value_q) = output[c] if valid else (False, (0, 0))
            handle.write(f"{int(check)} {mixer_i & 0xFFFF:04x} {mixer_q & 0xFFFF:04x} "
                         f"{int(valid)} {int(first)} {value_i & 0xFFFF:04x} {value_q & 0xFFFF:04x}\n")
    return corrupted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "front" / "unit")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected output, to see the check fail")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FRONT END FAIL: verilator not found")
        return 1
    folder = arguments.build / f"seed{arguments.seed}"
    folder.mkdir(parents=True, exist_ok=True)

    restart, freq, samples = stimulus(arguments.seed, arguments.cycles)
    mixer, output = expected(restart, freq, samples)
    corrupted = write_files(folder, restart, freq, samples, mixer, output, arguments.corrupt)
    if corrupted is not None:
        print(f"expected out_i corrupted at cycle {corrupted}")
    print(f"restarts {sum(restart)}, expected outputs {sum(value is not None for value in output)}")

    binary = folder / "obj" / "Vfront_end_tb"
    build = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
        "--Mdir", str(folder / "obj"), "-I" + str(ROOT / "rtl"),
        "--top-module", "front_end_tb",
        str(HERE / "front_end_tb.sv"), str(ROOT / "rtl" / "nco_mixer.sv"), str(ROOT / "rtl" / "decimator.sv"),
    ]
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("FRONT END FAIL: build failed")
        return 1

    run = [str(binary), f"+stimulus={folder / 'stimulus.txt'}", f"+expected={folder / 'expected.txt'}",
           f"+cycles={arguments.cycles}"]
    result = subprocess.run(run, capture_output=True, text=True, timeout=300)
    print(result.stdout.strip())
    if result.stderr.strip():
        print(result.stderr.strip())
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("FRONT END ")]
    passed = result.returncode == 0 and verdicts == ["FRONT END PASS"]
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
