#!/usr/bin/env python3
"""Hand-computed cases for the reference model."""

import os
import re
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

# ID read through the ring, at both levels, against the metal revision of the testbench's header
# A frame starting at ring edge 6 toggles its request at ring edge 54 (2721 ns).
# The first clk edge after it is 340 (2724 ns), so the core executes at edge 342.
header = open(os.path.join(ROOT, "tb", "metal_revision.svh")).read()
match = re.search(r"`define METAL_REVISION 8'h([0-9A-Fa-f]{2})", header)
if not match:
    sys.exit("FAIL tb/metal_revision.svh sets no METAL_REVISION")
revision = int(match.group(1), 16)
for lanes in (6, 8):
    stimulus = model.Stimulus(1200)
    for edge in range(1200):
        stimulus.rst_n[edge] = int(edge >= 24)
        stimulus.ring_rst_n[edge] = int(edge >= 24)
    stimulus.frames = [(6, model.make_frame(0, model.OP_READ, 0, model.ID, 0))]
    result = model.JerezModel(lanes=lanes).run(stimulus)
    expect("execution edge, %d lanes" % lanes, result.outcomes[0].exec_edge, 342)
    response = model.make_frame(0, model.OP_READ, model.DONE, model.ID, 0x4A430000 + (revision << 8) + lanes)
    expect("ID response, %d lanes" % lanes, hex(result.responses[0].frame), hex(response))
    identification = result.responses[0].frame & model.MASK32
    expect("ID metal revision, %d lanes" % lanes, identification >> 8 & 0xFF, revision)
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

if failures:
    print("%d of the model checks failed" % len(failures))
    sys.exit(1)
print("all model checks passed")
