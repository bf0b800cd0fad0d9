#!/usr/bin/env python3
"""Hand-computed cases for the reference model."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jerez_model as model  # noqa: E402

failures = []


def expect(name, got, wanted):
    if got == wanted:
        print("PASS %s" % name)
    else:
        print("FAIL %s: got %s, expected %s" % (name, got, wanted))
        failures.append(name)


# mixer at a known phase
# S[5] = round(32767 sin(pi/2 * 5.5/256)) = 1106 and S[250] = 32748.
# F puts sample 1 in quadrant 1 at index 5, so sin = S[250] and cos = -S[5].
# At phase 0, S[0] = 101 and S[255] = 32767, so ui = 32565000 >>> 14 = 1987 and uq = -65635000 >>> 14 = -4007.
# ui = (1000 * -1106 + -2000 * 32748) >>> 14 = -66602000 >>> 14 = -4066
# uq = (-2000 * -1106 - 1000 * 32748) >>> 14 = -30536000 >>> 14 = -1864
expect("sine table entries", (model.SINE[5], model.SINE[250]), (1106, 32748))
mixer = model.Mixer()
mixer.restart(0x40000000 + (5 << 22))
expect("mixer at phase 0", mixer.step(1000, -2000), (1987, -4007))
expect("mixer in quadrant 1", mixer.step(1000, -2000), (-4066, -1864))

# decimator DC gain
# 20 ** 5 = 3,200,000, so 1000 gives 3.2e9 >>> 22 = 762 and -300 gives -229.
# The compensation taps sum to 64, so from frame 8 on s = d.
decimator = model.Decimator()
samples = []
for n in range(20 * 10):
    result = decimator.step(1000, -300)
    if result is not None:
        samples.append(result)
expect("decimator DC gain", samples[8], (762, -229))
expect("decimator frames", len(samples), 10)

# one-tap correlation
# R[0] = 3 - 2j, sample 100 + 50j gives (300 + 100) + j(-200 + 150) = 400 - 50j.
# The next sample 7 + 7j gives (21 + 14) + j(-14 + 21) = 35 + 7j, shifted by 1 to 17 + 3j.
memory = [0] * 256
memory[0] = (3 << 16) | (-2 & 0xFFFF)
correlator = model.Correlator([memory, [0] * 256, [0] * 256])
correlator.lane_map = [0, 3, 3]
expect("one-tap correlation", correlator.frame(0, (100, 50), 0, 0), (400, -50))
expect("one-tap correlation shifted", correlator.frame(0, (7, 7), 0, 1), (17, 3))

# equalizer saturation
# 30000 * 8192 >>> 12 = 60000 saturates to 32767, less the floor 1000 is 31767.
# With N = 2.0 the product 63534 saturates again.
word = (8192 << 32) | (1000 << 16) | 16384
expect("equalizer gain saturation", model.equalize(30000, word), 31767)
expect("equalizer negative saturation", model.equalize(-30000, word), -31768)
expect("equalizer norm saturation", model.equalize(30000, (8192 << 32) | (1000 << 16) | 32768), 32767)
expect("equalizer inside the floor", model.equalize(500, (4096 << 32) | (600 << 16) | 16384), 0)

# crossfade cell
# Z1 = 10, W = 4, r = 11 gives d = 1: (1000 * 3 - 1000) >>> 2 = 500 and (-7 * 3 + 2) >>> 2 = -5.
expect("crossfade I", model.blend(1000, -1000, 0, 11, 10, 20, 2), 500)
expect("crossfade Q", model.blend(-7, 2, 0, 11, 10, 20, 2), -5)
expect("before the fade", model.blend(1000, -1000, 0, 9, 10, 20, 2), 1000)
expect("between the fades", model.blend(1000, -1000, 0, 14, 10, 20, 2), -1000)

# ID read through the ring, at both levels
# A frame starting at ring edge 6 toggles its request at ring edge 54 (2721 ns).
# The first clk edge after it is 340 (2724 ns), so the core executes at edge 342.
for lanes in (6, 8):
    stimulus = model.Stimulus(1200)
    for edge in range(1200):
        stimulus.rst_n[edge] = int(edge >= 24)
        stimulus.ring_rst_n[edge] = int(edge >= 24)
    stimulus.frames = [(6, model.make_frame(0, model.OP_READ, 0, model.ID, 0))]
    result = model.JerezModel(lanes=lanes).run(stimulus)
    expect("execution edge, %d lanes" % lanes, result.outcomes[0].exec_edge, 342)
    response = model.make_frame(0, model.OP_READ, model.DONE, model.ID, 0x4A430300 + lanes)
    expect("ID response, %d lanes" % lanes, hex(result.responses[0].frame), hex(response))
    identification = result.responses[0].frame & model.MASK32
    expect("ID metal revision, %d lanes" % lanes, identification >> 8 & 0xFF, 0x03)
    expect("ID lane count, %d lanes" % lanes, identification & 0xFF, lanes)

# LANE_MAP width
# Six lanes give 12 bits, all lanes unused (3) after reset, so a write of 0xFFFF5A5A keeps 0xA5A.
for lanes, reset, kept in ((6, 0xFFF, 0xA5A), (8, 0xFFFF, 0x5A5A)):
    registers = model.Registers(lanes)
    expect("LANE_MAP after reset, %d lanes" % lanes, registers.read(model.LANE_MAP), (model.DONE, reset))
    registers.write(model.LANE_MAP, 0xFFFF5A5A)
    expect("LANE_MAP written, %d lanes" % lanes, registers.read(model.LANE_MAP), (model.DONE, kept))

# memory commands by memory number
# Memories 6 and 7 are replicas at eight lanes and missing at six, so they answer with status 3.
# Memory 8 is the table at both levels, and 9 is never a memory.
for lanes in (6, 8):
    for memory in (5, 6, 7, 8, 9):
        core = model.Core(lanes, [[None] * 256 for _ in range(lanes)], [None] * 256, model.Log())
        core.regs.mem_addr = memory << 8 | 0x31
        core.regs.mem_data_lo = 0x600DF00D
        status, _ = core.memory_command(100, 1)
        wanted = model.DONE if memory < lanes or memory == model.TABLE_MEMORY else model.ERROR
        expect("memory %d write, %d lanes" % (memory, lanes), status, wanted)
        if memory < lanes:
            expect("memory %d word, %d lanes" % (memory, lanes), core.replica[memory][0x31], 0x600DF00D)



def band_core(lanes, band_en, lane_owners, **settings):
    """A core with the settings loaded by a FIRST_SUB trigger at edge 10."""
    core = model.Core(lanes, [[0] * 256 for _ in range(lanes)], [0] * 256, model.Log())
    regs = core.regs
    regs.programmed[model.BAND_EN] = band_en
    regs.programmed[model.LANE_MAP] = sum(owner << 2 * lane for lane, owner in enumerate(lane_owners))
    for address, value in settings.items():
        regs.programmed[getattr(model, address)] = value
    regs.commit = 1
    return core


def step(core, edge, trigger=None, command=None):
    valid, sub = (1, trigger) if trigger is not None else (0, 0)
    return core.edge(edge, 1, 100, -50, valid, sub, 1, command)


# trigger at the disabling frame close
# Band 0 triggers at 10, so frame 0 closes at 29. BAND_EN = 0 at 15 would clear it there, but the
# trigger at 29 is accepted and the enable clears at the next close, 48.
core = band_core(8, 1, [0] + [3] * 7)
step(core, 10, trigger=0)
for edge in range(11, 29):
    step(core, edge, command=(model.OP_WRITE, model.BAND_EN, 0) if edge == 15 else None)
step(core, 29, trigger=0)
sweep = core.bands[0].sweep
expect("trigger at the disabling close accepted", sweep.start if sweep else None, 29)
for edge in range(30, 48):
    step(core, edge)
expect("enable after the close at 47", core.regs.working_enable(0), 1)
step(core, 48)
expect("enable after the close at 48", core.regs.working_enable(0), 0)

# burst at the previous burst's read start
# LAG 3 puts the read start of the burst at 10 on edge 70, where a second burst starts, so the
# first read sweep is never read and the next one starts at 70 + 60.
core = band_core(8, 0, [3] * 8, READ_LAG=3, READ_COUNT=2)
step(core, 10, trigger=0)
for edge in range(11, 200):
    step(core, edge, trigger=0 if edge == 70 else None)
expect("read sweep replaced at its start edge", [event for event in core.log.events if "read sweep" in event[1]],
       [(70, "read sweep of burst at 10 replaced"), (130, "read sweep of burst at 70")])

# replica access at the load edge
# Lane 0 is band 0's, which the load at 10 enables, so a write at 10 is done and one at 11 refused.
core = band_core(8, 1, [0] + [3] * 7)
core.regs.mem_addr = 5
core.regs.mem_data_lo = 0x1234
_, answer = step(core, 10, trigger=0, command=(model.OP_WRITE, model.MEM_CMD, 1))
expect("replica write at the load edge", (answer[0], core.replica[0][5]), (model.DONE, 0x1234))
_, answer = step(core, 11, command=(model.OP_WRITE, model.MEM_CMD, 1))
expect("replica write after the load edge", answer[0], model.REFUSED)

# MEM_CMD 0 and 3 start no access
for value in (0, 3):
    _, answer = step(core, 12 + value, command=(model.OP_WRITE, model.MEM_CMD, value))
    expect("MEM_CMD %d to a running lane" % value, (answer[0], core.regs.counters[model.REFUSE_COUNT]),
           (model.DONE, 1))
    expect("MEM_CMD %d read back" % value, core.regs.read(model.MEM_CMD), (model.DONE, value))

# band with no lane
# With every lane on band 1 and LAG 5, band 0's cell r is read at 10 + 20 (5 + r) and cell c >= 1
# written at 10 + 20 (c + 4). Cell 0's word is skipped, so it is late, and cells 1 to 3 are zero.
core = band_core(8, 1, [1] * 8, READ_LAG=5, READ_COUNT=4, SEG_SHIFT=15)
cells = []
for edge in range(10, 200):
    transfer, _ = step(core, edge, trigger=0 if edge == 10 else None)
    if transfer is not None:
        cells.append((transfer[5], transfer[2]))
expect("band with no lane, cells", cells, [(0, (0, 0)), (1, (0, 0)), (2, (0, 0)), (3, (0, 0))])
expect("band with no lane, late cells", core.log.lates, [(110, 0, 0)])
expect("band with no lane, write pointer", core.bands[0].wptr, 1 + 5)
# band frames out of a sweep
# The core acts first at edge 26, so a band never triggered closes its frames at 45, 65, 85 and on.
# Band 1 is loaded at edge 40 with no trigger of its own, and a write of 0 at edge 50 clears it at 65,
# so its trigger at 70 is not accepted. Band 2, triggered at 47, closes at 66, 86, 106 and 126. The
# load at 90 ends its sweep, and a write of 3 at 110 still clears it at the frame close of 126.
def frame_events(writes, triggers, last):
    core = model.Core(8, [[0] * 256 for _ in range(8)], [0] * 256, model.Log(), 26)
    core.regs.programmed[model.LANE_MAP] = 0xFFE4
    for edge in range(26, last):
        command = writes.get(edge)
        if command is not None:
            command = (model.OP_WRITE,) + command
        sub = triggers.get(edge)
        core.edge(edge, 1, 0, 0, int(sub is not None), sub or 0, 1, command)
    return [event for event in core.log.events if "disabled" in event[1] or "trigger" in event[1]]


events = frame_events({30: (model.BAND_EN, 2), 31: (model.COMMIT, 1), 50: (model.BAND_EN, 0)}, {40: 0, 70: 1}, 100)
expect("untriggered band disabled at its frame close", events,
       [(40, "trigger 0 not accepted"), (65, "band 1 disabled"), (70, "trigger 1 not accepted")])
events = frame_events({30: (model.BAND_EN, 7), 31: (model.COMMIT, 1), 80: (model.COMMIT, 1), 110: (model.BAND_EN, 3)},
                      {40: 0, 47: 2, 90: 0, 140: 2}, 150)
expect("band disabled at its frame close after a load", events,
       [(40, "band 0 trigger"), (47, "band 2 trigger"), (90, "band 0 trigger"), (126, "band 2 disabled"),
        (140, "trigger 2 not accepted")])

if failures:
    print("%d of the model checks failed" % len(failures))
    sys.exit(1)
print("all model checks passed")
