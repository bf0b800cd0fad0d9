#!/usr/bin/env python3
"""Stimulus and expected results for the correlator and equalizer unit test.

The arithmetic follows the Jerez-CHN interface, sections Correlator and
Equalizer. The only timing it assumes is a rough reach of an abort into the
pipeline, and the schedule keeps every frame clear of that bound.
"""

import argparse
import os
import random

LANES = 6
FRAME = 20

# An abort drops a frame whose decimated sample arrived fewer than this many
# cycles before it, at the band output and at the equalizer output. The
# schedule keeps every frame at least two cycles clear of either bound.
BAND_REACH = 28
EQUALIZER_REACH = 38
ABORT_MARGIN = 2

FIELDS = [
    ("dec_valid", 3), ("dec_first", 3), ("dec_i", 48), ("dec_q", 48),
    ("band_run", 3), ("work_en", 3), ("band_abort", 3),
    ("lane_map", 2 * LANES), ("wave_set", 12), ("shift", 15), ("seg_shift", 12),
    ("rep_req", 1), ("rep_write", 1), ("rep_lane", 3), ("rep_addr", 8), ("rep_wdata", 32),
    ("tab_req", 1), ("tab_write", 1), ("tab_addr", 8), ("tab_wdata", 48),
]
STIM_BITS = 268


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_lane_map(bands):
    word = 0
    for lane, band in enumerate(bands):
        word |= band << (2 * lane)
    return word


def pack_nibbles(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


class Schedule:
    """Per-cycle inputs, built phase by phase."""

    def __init__(self):
        self.lines = []
        self.state = {name: 0 for name, _ in FIELDS}
        self.state["lane_map"] = pack_lane_map([3] * LANES)

    def step(self, **pulses):
        line = dict(self.state)
        line.update(pulses)
        self.lines.append(line)


def build(seed):
    rng = random.Random(seed)
    schedule = Schedule()
    events = {}

    def at(cycle, **fields):
        events.setdefault(cycle, {}).update(fields)

    # Memory contents the ring writes during set-up. Table words mix unity,
    # full scale, zero and random gains, floors and normalizations.
    replica = [[rng.getrandbits(32) for _ in range(256)] for _ in range(LANES)]
    table = []
    for _ in range(256):
        gain = rng.choice([4096, 65535, 0, rng.getrandbits(16), rng.randrange(1024, 8192), rng.getrandbits(14)])
        floor = rng.choice([0, 0, rng.randrange(4000), rng.randrange(32768, 65536), rng.getrandbits(12),
                            rng.getrandbits(15)])
        norm = rng.choice([16384, 65535, 0, rng.getrandbits(16), rng.randrange(8192, 24576), rng.getrandbits(15)])
        table.append((gain << 32) | (floor << 16) | norm)

    ring_ops = []      # (cycle, kind, write, lane_or_none, address, data)

    cycle = 8
    for lane in range(LANES):
        for address in range(256):
            ring_ops.append((cycle, "rep", 1, lane, address, replica[lane][address]))
            cycle += 4
    cycle = 8
    for address in range(256):
        ring_ops.append((cycle, "tab", 1, None, address, table[address]))
        cycle += 4
    setup_end = 8 + 4 * 256 * LANES
    for index in range(8):
        lane = index % LANES
        address = rng.randrange(256)
        ring_ops.append((setup_end + 4 * index, "rep", 0, lane, address, 0))
        ring_ops.append((setup_end + 4 * index + 2, "tab", 0, None, rng.randrange(256), 0))

    phases = []
    frames = {0: [], 1: [], 2: []}   # (cycle, first)

    def add_frames(band, start, count, first):
        for index in range(count):
            frames[band].append((start + FRAME * index, first and index == 0))
        return start + FRAME * (count - 1)

    def safe_abort(target, bands):
        """First cycle from target at which no result of the bands is due near an abort."""
        cycle = target
        while any(abs(cycle - when - reach) <= ABORT_MARGIN
                  for reach in (BAND_REACH, EQUALIZER_REACH)
                  for band in bands for when, _ in frames[band]):
            cycle += 1
        return cycle

    # Phase A: lane map 1/2/3, bands 0 and 2 in step and band 1 one cycle behind
    phase_a = setup_end + 64
    phases.append((phase_a, dict(lanes=[0, 1, 1, 2, 2, 2], wave=[2, 5, 13], shift=[17, 17, 18],
                                 seg=[0, 2, 1], run=0b111, work=0b111, abort=0b000)))
    last_a = add_frames(0, phase_a + 40, 100, True)
    add_frames(2, phase_a + 40, 100, True)
    last_1 = add_frames(1, phase_a + 41, 50, True)
    # band 1 restarts at a new phase, aborted by its own trigger
    abort_1 = safe_abort(last_1 + 2, [1])
    at(abort_1, band_abort=0b010)
    stop_1 = add_frames(1, last_1 + 31, 45, True)

    # ring traffic against the equalizers: reads of any word, writes above the bands
    cycle = phase_a + 40 + 60 * FRAME
    for index in range(60):
        if index % 3 == 2:
            ring_ops.append((cycle, "tab", 1, None, 192 + rng.randrange(64), rng.getrandbits(48)))
        else:
            ring_ops.append((cycle, "tab", 0, None, rng.randrange(256), 0))
        cycle += 7
    # replica accesses while every band runs: all refused
    for index, lane in enumerate([0, 3, 4, 1]):
        ring_ops.append((phase_a + 700 + 6 * index, "rep", index % 2, lane, 25 if lane == 3 else 141,
                         0xDEADBEEF))

    # Band 1 stops, then its lanes take ring writes
    disable_1 = stop_1 + 40
    phases.append((disable_1, dict(run=0b101, work=0b101)))
    ring_ops.append((disable_1 + 10, "rep", 1, 1, 145, rng.getrandbits(32)))
    ring_ops.append((disable_1 + 16, "rep", 1, 2, 30, rng.getrandbits(32)))
    ring_ops.append((disable_1 + 22, "rep", 1, 0, 150, rng.getrandbits(32)))
    ring_ops.append((disable_1 + 28, "rep", 0, 2, 30, 0))
    ring_ops.append((disable_1 + 34, "rep", 0, 1, 145, 0))
    for index in range(6):
        ring_ops.append((disable_1 + 40 + 6 * index, "tab", 1, None, index, rng.getrandbits(48)))

    # Phase B: lane map 2/2/2, loaded with an abort of every band
    phase_b = safe_abort(max(last_a + 17, disable_1 + 80), [0, 1, 2])
    phases.append((phase_b, dict(lanes=[0, 0, 1, 1, 2, 2], wave=[7, 1, 11], shift=[16, 18, 17],
                                 seg=[1, 0, 3], run=0b111, work=0b111, abort=0b111)))
    next_0 = max(when for when, _ in frames[0]) + FRAME
    next_2 = max(when for when, _ in frames[2]) + FRAME
    while next_0 < phase_b + 45:
        add_frames(0, next_0, 1, False)
        next_0 += FRAME
    while next_2 < phase_b + 45:
        add_frames(2, next_2, 1, False)
        next_2 += FRAME
    last_b0 = add_frames(0, next_0 + 5, 62, True)
    last_b1 = add_frames(1, next_0 + 12, 62, True)
    last_b2 = add_frames(2, next_2 + 21, 62, True)
    ring_ops.append((phase_b + 300, "rep", 1, 3, 25, 0x01234567))
    ring_ops.append((phase_b + 306, "rep", 0, 4, 230, 0))

    # Phase C: band 2 owns no lane and lane 5 is unused
    phase_c = safe_abort(max(last_b0, last_b1, last_b2) + 15, [0, 1, 2])
    phases.append((phase_c, dict(lanes=[0, 0, 1, 1, 1, 3], wave=[3, 9, 0], shift=[15, 19, 0],
                                 seg=[2, 1, 0], run=0b111, work=0b111, abort=0b111)))
    last_c0 = add_frames(0, phase_c + 43, 70, True)
    last_c1 = add_frames(1, phase_c + 49, 70, True)
    last_c2 = add_frames(2, phase_c + 44, 30, True)
    ring_ops.append((phase_c + 400, "rep", 1, 5, 77, 0x89ABCDEF))
    ring_ops.append((phase_c + 406, "rep", 0, 5, 77, 0))
    ring_ops.append((phase_c + 412, "rep", 1, 2, 60, 0x11111111))
    end = max(last_c0, last_c1, last_c2) + 80

    # Frame spacing the decimator guarantees
    for band in range(3):
        cycles = sorted(c for c, _ in frames[band])
        for earlier, later in zip(cycles, cycles[1:]):
            assert later - earlier >= FRAME, (band, earlier, later)

    ring_ops.sort()
    for kind in ("rep", "tab"):
        times = [op[0] for op in ring_ops if op[1] == kind]
        for earlier, later in zip(times, times[1:]):
            assert later - earlier >= 4, (kind, earlier, later)

    frame_at = {}
    for band in range(3):
        for cycle, first in frames[band]:
            frame_at.setdefault(cycle, []).append((band, first))
    phase_at = dict(phases)
    ring_at = {}
    for op in ring_ops:
        ring_at.setdefault(op[0], []).append(op)

    # Reference state
    memory = [[0] * 256 for _ in range(LANES)]
    table_now = [0] * 256
    slices = [[(0, 0)] * FRAME for _ in range(LANES)]
    lane_band = [3] * LANES
    wave = [0, 0, 0]
    shift = [0, 0, 0]
    seg = [0, 0, 0]
    run = 0
    work = 0
    armed = [False] * 3
    count = [0] * 3
    pending = {0: [], 1: [], 2: []}
    band_out = {0: [], 1: [], 2: []}
    rep_expect = []
    tab_expect = []

    for cycle in range(end):
        pulses = {"dec_valid": 0, "dec_first": 0, "band_abort": 0, "rep_req": 0, "tab_req": 0}

        if cycle in phase_at:
            change = phase_at[cycle]
            if "lanes" in change:
                lane_band = list(change["lanes"])
                wave = list(change["wave"])
                shift = list(change["shift"])
                seg = list(change["seg"])
                schedule.state["lane_map"] = pack_lane_map(lane_band)
                schedule.state["wave_set"] = pack_nibbles(wave, 4)
                schedule.state["shift"] = pack_nibbles(shift, 5)
                schedule.state["seg_shift"] = pack_nibbles(seg, 4)
            run = change["run"]
            work = change["work"]
            schedule.state["band_run"] = run
            schedule.state["work_en"] = work
            if change.get("abort"):
                pulses["band_abort"] = change["abort"]

        if cycle in events:
            pulses["band_abort"] |= events[cycle].get("band_abort", 0)

        # Abort drops results still in the pipeline
        for band in range(3):
            if pulses["band_abort"] >> band & 1:
                armed[band] = False
                kept = []
                for item in pending[band]:
                    age = cycle - item["cycle"]
                    for reach in (BAND_REACH, EQUALIZER_REACH):
                        assert abs(age - reach) > ABORT_MARGIN, (band, age)
                    if age < BAND_REACH:
                        continue
                    if age < EQUALIZER_REACH:
                        item["equalized"] = False
                    kept.append(item)
                pending[band] = kept

        # Ring accesses, executed in the cycle of their request
        for _, kind, write, lane, address, data in ring_at.get(cycle, []):
            if kind == "rep":
                pulses.update(rep_req=1)
                schedule.state.update(rep_write=int(write), rep_lane=lane, rep_addr=address, rep_wdata=data)
                band = lane_band[lane]
                refused = band != 3 and (work >> band & 1)
                if refused:
                    rep_expect.append((1, 0, 0))
                elif write:
                    memory[lane][address] = data
                    rep_expect.append((0, 0, 0))
                else:
                    rep_expect.append((0, 1, memory[lane][address]))
            else:
                pulses.update(tab_req=1)
                schedule.state.update(tab_write=int(write), tab_addr=address, tab_wdata=data)
                if write:
                    table_now[address] = data
                    tab_expect.append((0, 0))
                else:
                    tab_expect.append((1, table_now[address]))

        # Decimated samples
        for band, first in frame_at.get(cycle, []):
            sample_i = rng.randrange(-32768, 32768)
            sample_q = rng.randrange(-32768, 32768)
            pulses["dec_valid"] |= 1 << band
            if first:
                pulses["dec_first"] |= 1 << band
            field_i = schedule.state["dec_i"] & ~(0xFFFF << (16 * band))
            field_q = schedule.state["dec_q"] & ~(0xFFFF << (16 * band))
            schedule.state["dec_i"] = field_i | ((sample_i & 0xFFFF) << (16 * band))
            schedule.state["dec_q"] = field_q | ((sample_q & 0xFFFF) << (16 * band))

            # Slices shift together, the lane below handing over its last element
            old = [list(s) for s in slices]
            for lane in range(LANES):
                if lane_band[lane] != band:
                    continue
                if lane > 0 and lane_band[lane - 1] == band:
                    head = old[lane - 1][FRAME - 1]
                else:
                    head = (sample_i, sample_q)
                slices[lane] = [head] + old[lane][:FRAME - 1]

            total_i = 0
            total_q = 0
            owners = [lane for lane in range(LANES) if lane_band[lane] == band]
            for lane in owners:
                for tap in range(FRAME):
                    word = memory[lane][(FRAME * wave[band] + tap) % 256]
                    weight_i = signed(word >> 16, 16)
                    weight_q = signed(word, 16)
                    value_i, value_q = slices[lane][tap]
                    total_i += value_i * weight_i - value_q * weight_q
                    total_q += value_i * weight_q + value_q * weight_i
            y_i = sat16(total_i >> shift[band])
            y_q = sat16(total_q >> shift[band])

            if first:
                armed[band] = True
                count[band] = 0
            elif armed[band]:
                count[band] += 1
            cell = count[band] - (FRAME * len(owners) - 1)
            if armed[band] and cell >= 0:
                pending[band].append(dict(cycle=cycle, cell=cell & 0xFFFF, i=y_i, q=y_q, seg=seg[band],
                                          equalized=True))

        # Results out of reach of any abort are final
        for band in range(3):
            while pending[band] and cycle - pending[band][0]["cycle"] > EQUALIZER_REACH + ABORT_MARGIN:
                band_out[band].append(pending[band].pop(0))

        schedule.step(**pulses)

    for band in range(3):
        band_out[band].extend(pending[band])

    # Equalizer, with the table as it stands when the result is due
    eq_out = {0: [], 1: [], 2: []}
    for band in range(3):
        for item in band_out[band]:
            if not item["equalized"]:
                continue
            segment = min(item["cell"] >> item["seg"], 63)
            word = table_at(ring_ops, 64 * band + segment, item["cycle"])
            gain = word >> 32
            floor = word >> 16 & 0xFFFF
            norm = word & 0xFFFF
            result = []
            for value in (item["i"], item["q"]):
                gained = sat16((value * gain) >> 12)
                if gained > floor:
                    level = gained - floor
                elif gained < -floor:
                    level = gained + floor
                else:
                    level = 0
                result.append(sat16((level * norm) >> 14))
            eq_out[band].append((item["cycle"], item["cell"], result[0], result[1]))

    return schedule, band_out, eq_out, rep_expect, tab_expect, end


def table_at(ring_ops, address, cycle):
    """Table word at an address after the ring writes made before the cycle."""
    word = None
    for when, kind, write, _, where, data in ring_ops:
        if kind == "tab" and write and where == address and when < cycle:
            word = data
    assert word is not None, (address, cycle)
    return word


def pack_line(line):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (line[name] & ((1 << width) - 1))
    return word


def write_hex(path, words, digits, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected band sample, to see the bench fail")
    args = parser.parse_args()

    schedule, band_out, eq_out, rep_expect, tab_expect, end = build(args.seed)
    if args.corrupt:
        cycle, cell, value_i, value_q = eq_out[1][3]
        eq_out[1][3] = (cycle, cell, value_i ^ 1, value_q)
        item = band_out[2][5]
        item["q"] = item["q"] ^ 0x40

    os.makedirs(args.out, exist_ok=True)
    generated = "generated by tests/unit/correlator/reference.py"
    write_hex(os.path.join(args.out, "stim.hex"), [pack_line(line) for line in schedule.lines],
              STIM_BITS // 4, generated)
    for band in range(3):
        words = [(item["cycle"] << 48) | (item["cell"] << 32) | ((item["i"] & 0xFFFF) << 16) | (item["q"] & 0xFFFF)
                 for item in band_out[band]]
        write_hex(os.path.join(args.out, f"band{band}.hex"), words, 20, generated)
        words = [(cycle << 48) | (cell << 32) | ((value_i & 0xFFFF) << 16) | (value_q & 0xFFFF)
                 for cycle, cell, value_i, value_q in eq_out[band]]
        write_hex(os.path.join(args.out, f"eq{band}.hex"), words, 20, generated)
    write_hex(os.path.join(args.out, "rep.hex"),
              [(refused << 36) | (check << 32) | data for refused, check, data in rep_expect], 10, generated)
    write_hex(os.path.join(args.out, "tab.hex"), [(check << 48) | data for check, data in tab_expect], 13, generated)
    counts = ([end] + [len(band_out[b]) for b in range(3)] + [len(eq_out[b]) for b in range(3)]
              + [len(rep_expect), len(tab_expect)])
    write_hex(os.path.join(args.out, "info.hex"), counts, 8, generated)
    print(f"cycles {end}, band results {[len(band_out[b]) for b in range(3)]}, "
          f"equalizer results {[len(eq_out[b]) for b in range(3)]}, "
          f"replica accesses {len(rep_expect)}, table accesses {len(tab_expect)}")


if __name__ == "__main__":
    main()
