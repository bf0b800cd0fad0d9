#!/usr/bin/env python3
"""Window of a testbench run that the power figures take their activity from, as the window's plusargs."""

import argparse
import sys
from pathlib import Path

PERIOD_NS = 8.0
ADC_VALID_BIT = 31
TRIGGER_BIT = 30

# The read sweep in progress ends with late cells after the last transfer, so the idle window
# starts this many cycles after it
SETTLE_CYCLES = 400
SHORTEST_IDLE_CYCLES = 2000

# A dump of the whole streaming part is some 8 GB, so the workload takes 200 output samples from
# its middle, which hold every phase of the 20-cycle frame
STREAMING_CYCLES = 4000


def entries(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def streaming(case):
    """The middle of the stretch from the first transfer to the last."""
    edges = [entry >> 148 for entry in entries(case / "expect.hex")]
    if len(edges) < 2 or edges[-1] - edges[0] < STREAMING_CYCLES:
        raise ValueError(f"{case} streams for less than {STREAMING_CYCLES} cycles")
    start = (edges[0] + edges[-1] - STREAMING_CYCLES) // 2
    return start, start + STREAMING_CYCLES


def idle(case):
    """The longest stretch with the ADC input invalid and no trigger, after the last transfer in it."""
    stimulus = entries(case / "stim.hex")
    edges = [entry >> 148 for entry in entries(case / "expect.hex")]
    stretches = []
    start = None
    for cycle, line in enumerate(stimulus + [1 << ADC_VALID_BIT]):
        quiet = not (line >> ADC_VALID_BIT) & 1 and not (line >> TRIGGER_BIT) & 1
        if quiet and start is None:
            start = cycle
        elif not quiet and start is not None:
            stretches.append((start, cycle - 1))
            start = None
    if not stretches:
        raise ValueError(f"{case} never has the ADC input invalid")
    start, end = max(stretches, key=lambda stretch: stretch[1] - stretch[0])
    last_transfer = max([edge for edge in edges if edge <= end], default=start)
    start = max(start, last_transfer) + SETTLE_CYCLES
    if end - start < SHORTEST_IDLE_CYCLES:
        raise ValueError(f"{case}: the idle stretch {start} to {end} is shorter than {SHORTEST_IDLE_CYCLES} cycles")
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["streaming", "idle"])
    parser.add_argument("case", type=Path, help="folder of the run's vectors")
    arguments = parser.parse_args()
    try:
        first, last = (streaming if arguments.kind == "streaming" else idle)(arguments.case)
    except (OSError, ValueError) as error:
        print(f"activity window: {error}", file=sys.stderr)
        return 1
    print(f"+activity_from_ns={first * PERIOD_NS:.0f} +activity_to_ns={last * PERIOD_NS:.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
