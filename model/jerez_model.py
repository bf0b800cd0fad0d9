"""Bit-exact, cycle-level reference model of jerez_chn."""

import math
from collections import deque

LANES = 8

CLK_PERIOD = 8
RING_PERIOD = 50
RING_OFFSET = 21

FRAME = 20
FIFO_DEPTH = 4
ALIGN_WORDS = 512
WRITE_DELAY = 81
PUSH_DELAY = 9

# ring timing the specification leaves open
RESPONSE_SLACK = 3
NODE_GAP = 2
MEMORY_WAIT = 5

MASK32 = (1 << 32) - 1
MASK38 = (1 << 38) - 1

SINE = [round(32767 * math.sin(math.pi / 2 * (i + 0.5) / 256)) for i in range(256)]


class ModelError(Exception):
    pass


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clk_time(edge):
    return CLK_PERIOD * edge + CLK_PERIOD // 2


def ring_time(edge):
    return RING_PERIOD * edge + RING_OFFSET


def first_clk_after(time):
    return (time - CLK_PERIOD // 2) // CLK_PERIOD + 1


def first_ring_after(time):
    return (time - RING_OFFSET) // RING_PERIOD + 1


def request_edge(start):
    return start + 48


def exec_edge(start):
    """Core edge that executes a request whose frame starts at ring edge start."""
    return first_clk_after(ring_time(request_edge(start))) + 2


def response_window(start, ack_delay=MEMORY_WAIT):
    """Earliest and latest ring edges at which the response to an executed request starts."""
    ack = exec_edge(start) + ack_delay
    earliest = first_ring_after(clk_time(ack)) + 1
    return earliest, earliest + RESPONSE_SLACK


def node_free_edge(start, executed=True):
    """First ring edge at which the node is sure to take a new frame."""
    if executed:
        latest = response_window(start)[1]
    else:
        latest = request_edge(start) + RESPONSE_SLACK
    return latest + 48 + NODE_GAP


def frame_fields(frame):
    return {
        "hop": (frame >> 44) & 0xF,
        "op": (frame >> 42) & 0x3,
        "status": (frame >> 40) & 0x3,
        "address": (frame >> 32) & 0xFF,
        "data": frame & MASK32,
    }


def make_frame(hop, op, status, address, data):
    return (hop << 44) | (op << 42) | (status << 40) | (address << 32) | (data & MASK32)


def id_value(lanes):
    return 0x4A430000 | METAL_REVISION << 8 | lanes


# Register map
ID = 0x00
METAL_REVISION = 0x03
BAND_EN = 0x01
FIRST_SUB = 0x02
COMMIT = 0x03
GAP_COUNT = 0x04
LATE_COUNT = 0x05
DROP_COUNT = 0x06
REFUSE_COUNT = 0x07
NCO_FREQ = 0x08
LANE_MAP = 0x0C
WAVE_SET = 0x0D
SHIFT = 0x0E
SEG_SHIFT = 0x0F
READ_LAG = 0x10
READ_COUNT = 0x11
ZONE1 = 0x12
ZONE2 = 0x13
FADE_LOG = 0x14
MEM_ADDR = 0x20
MEM_DATA_LO = 0x21
MEM_DATA_HI = 0x22
MEM_CMD = 0x23

COUNTERS = (GAP_COUNT, LATE_COUNT, DROP_COUNT, REFUSE_COUNT)
COUNT_MAX = 65535
LOST_FLAG = 1 << 16
TABLE_MEMORY = 8

OP_NONE = 0
OP_READ = 1
OP_WRITE = 2

DONE = 1
REFUSED = 2
ERROR = 3


def setting_widths(lanes):
    widths = {
        BAND_EN: 3,
        NCO_FREQ: 32,
        NCO_FREQ + 1: 32,
        NCO_FREQ + 2: 32,
        LANE_MAP: 2 * lanes,
        WAVE_SET: 12,
        SHIFT: 15,
        SEG_SHIFT: 4,
        READ_LAG: 9,
        READ_COUNT: 16,
        ZONE1: 16,
        ZONE2: 16,
        FADE_LOG: 3,
    }
    return widths


class Registers:
    def __init__(self, lanes):
        self.lanes = lanes
        self.widths = setting_widths(lanes)
        self.programmed = {address: 0 for address in self.widths}
        self.programmed[LANE_MAP] = (1 << 2 * lanes) - 1
        self.working = dict(self.programmed)
        self.first_sub = 0
        self.commit = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.lost = {address: 0 for address in COUNTERS}
        self.mem_addr = 0
        self.mem_data_lo = 0
        self.mem_data_hi = 0
        self.mem_cmd = 0

    def count(self, address, amount=1):
        total = self.counters[address] + amount
        if total > COUNT_MAX:
            self.lost[address] = 1
        self.counters[address] = min(total, COUNT_MAX)

    def counter_value(self, address):
        return self.counters[address] | (LOST_FLAG if self.lost[address] else 0)

    def root_gates(self, programmed):
        """Bands whose root clock gate is open, for the programmed enables given and the working ones now."""
        return programmed & self.working[BAND_EN]

    def load(self):
        self.working = dict(self.programmed)
        self.commit = 0

    def working_enable(self, band):
        return (self.working[BAND_EN] >> band) & 1

    def programmed_enable(self, band):
        return (self.programmed[BAND_EN] >> band) & 1

    def lane_band(self, lane, values=None):
        values = self.working if values is None else values
        return (values[LANE_MAP] >> 2 * lane) & 3

    def band_settings(self, band):
        values = self.working
        return {
            "freq": values[NCO_FREQ + band],
            "wave_set": (values[WAVE_SET] >> 4 * band) & 0xF,
            "shift": (values[SHIFT] >> 5 * band) & 0x1F,
            "seg_shift": values[SEG_SHIFT],
        }

    def read(self, address):
        if address == ID:
            return DONE, id_value(self.lanes)
        if address in self.widths:
            return DONE, self.programmed[address]
        if address == FIRST_SUB:
            return DONE, self.first_sub
        if address == COMMIT:
            return DONE, self.commit
        if address in self.counters:
            return DONE, self.counter_value(address)
        if address == MEM_ADDR:
            return DONE, self.mem_addr
        if address == MEM_DATA_LO:
            return DONE, self.mem_data_lo
        if address == MEM_DATA_HI:
            return DONE, self.mem_data_hi
        if address == MEM_CMD:
            return DONE, self.mem_cmd
        return ERROR, None

    def write(self, address, data):
        if address in self.widths:
            value = data & ((1 << self.widths[address]) - 1)
            if address == FADE_LOG:
                value = min(value, 6)
            self.programmed[address] = value
            self.commit = 0
            return DONE
        if address == FIRST_SUB:
            self.first_sub = data & 3
            return DONE
        if address == COMMIT:
            if data & 1:
                self.commit = 1
            return DONE
        if address in self.counters:
            self.counters[address] = 0
            self.lost[address] = 0
            return DONE
        if address == MEM_ADDR:
            self.mem_addr = data & 0xFFF
            return DONE
        if address == MEM_DATA_LO:
            self.mem_data_lo = data & MASK32
            return DONE
        if address == MEM_DATA_HI:
            self.mem_data_hi = data & 0xFFFF
            return DONE
        return ERROR


class Mixer:
    def __init__(self):
        self.restart(0)

    def restart(self, freq):
        self.freq = freq & MASK32
        self.phase = 0

    def step(self, xi, xq):
        phase = self.phase
        quadrant = phase >> 30
        index = (phase >> 22) & 255
        if quadrant == 0:
            sin, cos = SINE[index], SINE[255 - index]
        elif quadrant == 1:
            sin, cos = SINE[255 - index], -SINE[index]
        elif quadrant == 2:
            sin, cos = -SINE[index], -SINE[255 - index]
        else:
            sin, cos = -SINE[255 - index], SINE[index]
        self.phase = (phase + self.freq) & MASK32
        return (xi * cos + xq * sin) >> 14, (xq * cos - xi * sin) >> 14


class Decimator:
    COMPENSATION = (-5, 10, 54, 10, -5)

    def __init__(self):
        self.restart()

    def restart(self):
        self.integrators = [[0] * 5, [0] * 5]
        self.combs = [[0] * 5, [0] * 5]
        self.history = [[0] * 5, [0] * 5]
        self.count = 0

    def step(self, ui, uq):
        for part, value in enumerate((ui, uq)):
            stages = self.integrators[part]
            for stage in range(5):
                value = (stages[stage] + value) & MASK38
                stages[stage] = value
        self.count += 1
        if self.count < FRAME:
            return None
        self.count = 0
        return self.close_frame(0), self.close_frame(1)

    def close_frame(self, part):
        value = self.integrators[part][4]
        previous = self.combs[part]
        for stage in range(5):
            difference = (value - previous[stage]) & MASK38
            previous[stage] = value
            value = difference
        decimated = signed(value, 38) >> 22
        history = self.history[part]
        history.insert(0, decimated)
        history.pop()
        total = sum(tap * sample for tap, sample in zip(self.COMPENSATION, history))
        return sat16(total >> 6)


class Lane:
    def __init__(self, memory):
        self.memory = memory
        self.clear()

    def clear(self):
        self.slice = [(0, 0)] * FRAME

    def shift(self, sample):
        last = self.slice[-1]
        self.slice = [sample] + self.slice[:-1]
        return last

    def accumulate(self, wave_set):
        total_i = 0
        total_q = 0
        base = FRAME * wave_set
        for tap, (ai, aq) in enumerate(self.slice):
            word = self.memory[(base + tap) % 256]
            if word is None:
                return None
            wi = signed(word >> 16, 16)
            wq = signed(word, 16)
            total_i += ai * wi - aq * wq
            total_q += ai * wq + aq * wi
        return total_i, total_q


class Correlator:
    def __init__(self, memories):
        self.lanes = [Lane(memory) for memory in memories]
        self.lane_map = [3] * len(memories)

    def band_lanes(self, band):
        return [index for index, owner in enumerate(self.lane_map) if owner == band]

    def clear(self, band):
        for index in self.band_lanes(band):
            self.lanes[index].clear()

    def frame(self, band, sample, wave_set, shift):
        owned = self.band_lanes(band)
        if not owned:
            return 0, 0

        # Shift from the top lane down, so that each lane takes its neighbour's
        # last element from before this frame.
        for index in reversed(owned):
            if index > 0 and self.lane_map[index - 1] == band:
                incoming = self.lanes[index - 1].slice[-1]
            else:
                incoming = sample
            self.lanes[index].shift(incoming)

        total_i = 0
        total_q = 0
        for index in owned:
            result = self.lanes[index].accumulate(wave_set)
            if result is None:
                return None
            total_i += result[0]
            total_q += result[1]
        return sat16(total_i >> shift), sat16(total_q >> shift)


def equalize(value, word):
    gain = word >> 32
    floor = (word >> 16) & 0xFFFF
    norm = word & 0xFFFF
    scaled = sat16((value * gain) >> 12)
    if scaled > floor:
        reduced = scaled - floor
    elif scaled < -floor:
        reduced = scaled + floor
    else:
        reduced = 0
    return sat16((reduced * norm) >> 14)


def blend(a0, a1, a2, cell, zone1, zone2, fade_log):
    width = 1 << fade_log
    if cell < zone1:
        return a0
    if cell < zone1 + width:
        step = cell - zone1
        return (a0 * (width - step) + a1 * step) >> fade_log
    if cell < zone2:
        return a1
    if cell < zone2 + width:
        step = cell - zone2
        return (a1 * (width - step) + a2 * step) >> fade_log
    return a2


class Sweep:
    def __init__(self, band, start, base, length, settings):
        self.band = band
        self.start = start
        self.base = base
        self.length = length
        self.settings = settings
        self.writes = []
        self.outputs = []
        self.end = None


class Band:
    def __init__(self, index, first_edge=0):
        self.index = index
        self.mixer = Mixer()
        self.decimator = Decimator()
        self.sweep = None
        self.pending = deque()
        self.wptr = 0
        self.sweeps = []
        self.frame_start = first_edge

    def frame_close(self, edge):
        return (edge - self.frame_start) % FRAME == FRAME - 1

    def end_sweep(self, edge):
        if self.sweep is not None:
            self.sweep.end = edge
            self.sweep = None
        self.pending.clear()


class Burst:
    def __init__(self, start, lag, count, zone1, zone2, fade_log):
        self.start = start
        self.lag = lag
        self.count = count
        self.zone1 = zone1
        self.zone2 = zone2
        self.fade_log = fade_log
        self.sweeps = {}
        self.read_start = start + FRAME * lag


class ReadSweep:
    def __init__(self, burst):
        self.burst = burst
        self.selection = dict(burst.sweeps)
        self.cell = 0
        self.next_edge = burst.read_start


class Core:
    """Core clock domain: registers, datapath, read side and output FIFO."""

    def __init__(self, lanes, replica, table, log, first_edge=0):
        self.lanes = lanes
        self.regs = Registers(lanes)
        self.replica = replica
        self.table = table
        self.log = log
        self.correlator = Correlator(replica)

        # Frames count from the first active edge until a band's first accepted trigger
        self.bands = [Band(index, first_edge) for index in range(3)]
        self.burst_open = False
        self.burst = None
        self.read_starts = []
        self.read_sweep = None
        self.fifo = deque()
        self.pushes = deque()

    # Bursts and band restarts

    def start_burst(self, edge):
        regs = self.regs
        if regs.commit:
            regs.load()
            self.correlator.lane_map = [regs.lane_band(lane) for lane in range(self.lanes)]
            for band in self.bands:
                band.end_sweep(edge)
            self.log.event(edge, "load")
            self.log.enable_changes.append(edge)
        for pending in self.read_starts:
            self.log.event(edge, "read sweep of burst at %d replaced" % pending.start)
        self.read_starts = []
        working = regs.working
        burst = Burst(edge, working[READ_LAG], working[READ_COUNT], working[ZONE1], working[ZONE2],
                      min(working[FADE_LOG], 6))
        self.burst_open = True
        self.burst = burst
        self.read_starts.append(burst)
        self.log.bursts.append(burst)

    def restart_band(self, band, edge):
        band.end_sweep(edge)
        settings = self.regs.band_settings(band.index)
        length = FRAME * len(self.correlator.band_lanes(band.index))
        sweep = Sweep(band.index, edge, band.wptr, length, settings)
        if length == 0:
            # Cell 0 of a band with no lane is never written, and its word is skipped so that
            # cell c stays at base + c.
            sweep.writes.append((math.inf, None))
            band.wptr += 1
        band.sweep = sweep
        band.frame_start = edge
        band.sweeps.append(sweep)
        band.mixer.restart(settings["freq"])
        band.decimator.restart()
        self.correlator.clear(band.index)
        self.burst.sweeps[band.index] = sweep
        self.log.sweeps.append(sweep)

    # Datapath

    def band_sample(self, band, edge, xi, xq):
        sweep = band.sweep
        ui, uq = band.mixer.step(xi, xq)
        sample = band.decimator.step(ui, uq)
        if sample is None:
            return
        frame = (edge - sweep.start) // FRAME
        settings = sweep.settings
        compressed = self.correlator.frame(band.index, sample, settings["wave_set"], settings["shift"])
        cell = frame - (sweep.length - 1)
        if cell < 0:
            return
        segment = min(cell >> settings["seg_shift"], 63)
        word = self.table[64 * band.index + segment]
        if compressed is None or word is None:
            value = None
        else:
            value = (equalize(compressed[0], word), equalize(compressed[1], word))
        band.pending.append((edge + WRITE_DELAY, cell, value))
        sweep.outputs.append(compressed)

    def band_write(self, band, edge):
        if not band.pending or band.pending[0][0] != edge:
            return
        _, cell, value = band.pending.popleft()
        sweep = band.sweep
        if cell != len(sweep.writes):
            raise ModelError("write order broken in band %d" % band.index)
        sweep.writes.append((edge, value))
        band.wptr += 1

    def read_cell(self, read, edge):
        burst = read.burst
        cell = read.cell
        words = []
        for index in range(3):
            sweep = read.selection.get(index)
            if sweep is None:
                words.append((0, 0))
                continue
            band = self.bands[index]
            valid = cell < len(sweep.writes) and sweep.writes[cell][0] < edge
            if valid:
                valid = band.wptr - (sweep.base + cell + 1) <= ALIGN_WORDS - 1
            if not valid:
                self.regs.count(LATE_COUNT)
                self.log.late(edge, index, cell)
                words.append((0, 0))
                continue
            value = sweep.writes[cell][1]
            if value is None:
                raise ModelError("cell %d of band %d holds an unwritten memory word" % (cell, index))
            words.append(value)
        blended = tuple(
            blend(words[0][part], words[1][part], words[2][part], cell, burst.zone1, burst.zone2, burst.fade_log)
            for part in range(2))
        entry = (blended, words[0], words[1], words[2], cell, int(cell == 0))
        self.pushes.append((edge + PUSH_DELAY, entry))
        read.cell += 1
        read.next_edge += FRAME

    # Ring commands

    def execute(self, edge, op, address, data, working):
        regs = self.regs
        if op == OP_READ:
            return regs.read(address)
        if op == OP_NONE:
            return DONE, data
        if op != OP_WRITE:
            return ERROR, data
        if address == MEM_CMD:
            return self.memory_command(edge, data, working)
        if address == ID:
            return ERROR, data
        if address == FIRST_SUB and edge in self.log.trigger_edges[-1:]:
            self.log.hazard(edge, "first subpulse written at a trigger")
        if address == FADE_LOG and data & 7 == 7:
            self.log.hazard(edge, "fade width 7 written")
        return regs.write(address, data), data

    def bands_active(self):
        return any(band.sweep is not None for band in self.bands)

    def memory_command(self, edge, data, working=None):
        regs = self.regs
        working = regs.working if working is None else working
        command = data & 3
        regs.mem_cmd = command
        memory = regs.mem_addr >> 8
        word = regs.mem_addr & 0xFF
        if memory >= self.lanes and memory != TABLE_MEMORY:
            return ERROR, data
        if command not in (1, 2):
            return DONE, data
        self.log.memory_commands.append(edge)
        if memory < self.lanes:
            owner = regs.lane_band(memory, working)
            if owner < 3 and (working[BAND_EN] >> owner) & 1:
                regs.count(REFUSE_COUNT)
                self.log.counter_changes.append((edge, REFUSE_COUNT))
                self.log.event(edge, "refused replica access to lane %d" % memory)
                return REFUSED, data
            if command == 1:
                self.replica[memory][word] = regs.mem_data_lo
            else:
                value = self.replica[memory][word]
                if value is None:
                    self.log.hazard(edge, "read of an unwritten replica word")
                    value = 0
                regs.mem_data_lo = value
            return DONE, data
        if self.bands_active():
            self.log.hazard(edge, "table access while a band runs")
        if command == 1:
            self.table[word] = (regs.mem_data_hi << 32) | regs.mem_data_lo
        else:
            value = self.table[word]
            if value is None:
                self.log.hazard(edge, "read of an unwritten table word")
                value = 0
            regs.mem_data_lo = value & MASK32
            regs.mem_data_hi = value >> 32
        return DONE, data

    # One core edge

    def edge(self, edge, adc_valid, adc_i, adc_q, trig_valid, trig_sub, det_ready, command):
        regs = self.regs
        watched = (GAP_COUNT, LATE_COUNT, DROP_COUNT)
        counters_before = [regs.counter_value(address) for address in watched]
        programmed_before = regs.programmed[BAND_EN]
        working_before = {BAND_EN: regs.working[BAND_EN], LANE_MAP: regs.working[LANE_MAP]}

        # trigger decode
        trigger = trig_valid and trig_sub != 3
        burst_start = trigger and trig_sub == regs.first_sub
        band_trigger = trigger and (burst_start or self.burst_open)
        loading = burst_start and regs.commit
        if trig_valid:
            self.log.trigger_edges.append(edge)

        # band disables at frame close, in or out of a sweep
        for band in self.bands:
            if not band.frame_close(edge) or not regs.working_enable(band.index):
                continue
            if not regs.programmed_enable(band.index):
                # The band's own trigger, accepted unless a load clears the enable first, restarts
                # its frames, so no frame closes here and the disable waits for the next close.
                if band_trigger and trig_sub == band.index and not loading:
                    continue
                regs.working[BAND_EN] &= ~(1 << band.index)
                band.end_sweep(edge)
                self.log.event(edge, "band %d disabled" % band.index)
                self.log.enable_changes.append(edge)

        # burst start, load and band restart
        if burst_start:
            self.start_burst(edge)
        if band_trigger and regs.working_enable(trig_sub):
            self.restart_band(self.bands[trig_sub], edge)
            self.log.event(edge, "band %d trigger" % trig_sub)
        elif trigger:
            self.log.event(edge, "trigger %d not accepted" % trig_sub)

        # alignment writes
        for band in self.bands:
            if band.sweep is not None:
                self.band_write(band, edge)

        # read schedule
        for burst in [pending for pending in self.read_starts if pending.read_start == edge]:
            self.read_starts.remove(burst)
            self.read_sweep = ReadSweep(burst)
            self.log.event(edge, "read sweep of burst at %d" % burst.start)
        read = self.read_sweep
        if read is not None and read.cell < read.burst.count and read.next_edge == edge:
            self.read_cell(read, edge)

        # output FIFO
        transfer = None
        held = len(self.fifo)
        if held and det_ready:
            transfer = (edge,) + self.fifo.popleft()
        if self.pushes and self.pushes[0][0] == edge:
            entry = self.pushes.popleft()[1]
            if held < FIFO_DEPTH:
                self.fifo.append(entry)
            else:
                regs.count(DROP_COUNT)
                self.log.drop(edge, entry[4])

        # band samples
        xi, xq = (adc_i, adc_q) if adc_valid else (0, 0)
        for band in self.bands:
            if band.sweep is not None:
                self.band_sample(band, edge, xi, xq)
        # A BAND_EN write reaches the root gates one edge after its own, so the gate of this cycle
        # takes the programmed enables as they stood before this edge.
        if not adc_valid and regs.root_gates(programmed_before):
            regs.count(GAP_COUNT)

        for address, before in zip(watched, counters_before):
            if regs.counter_value(address) != before:
                self.log.counter_changes.append((edge, address))

        # ring command
        result = None
        if command is not None:
            result = self.execute(edge, *command, working_before)
        return transfer, result

    def idle(self):
        """True when no read, push or output is pending."""
        reading = self.read_sweep is not None and self.read_sweep.cell < self.read_sweep.burst.count
        return not (reading or self.read_starts or self.pushes or self.fifo)


class Log:
    def __init__(self):
        self.events = []
        self.hazards = []
        self.bursts = []
        self.sweeps = []
        self.lates = []
        self.drops = []
        self.counter_changes = []
        self.memory_commands = []
        self.enable_changes = []
        self.trigger_edges = []

    def event(self, edge, text):
        self.events.append((edge, text))

    def hazard(self, edge, text):
        self.hazards.append((edge, text))

    def late(self, edge, band, cell):
        self.lates.append((edge, band, cell))

    def drop(self, edge, cell):
        self.drops.append((edge, cell))



class ResetWaves:
    """Reset port levels by stimulus line, each line covering one clk period."""

    def __init__(self, rst_n, ring_rst_n):
        self.levels = {"core": list(rst_n), "ring": list(ring_rst_n)}
        self.lows = {}
        for name, levels in self.levels.items():
            prefix = [0]
            for level in levels:
                prefix.append(prefix[-1] + (0 if level else 1))
            self.lows[name] = prefix

    def low_between(self, name, start, stop):
        """True if the reset is low at any time in [start, stop] (ns)."""
        levels = self.levels[name]
        last = len(levels) - 1
        first_line = max(start // CLK_PERIOD, 0)
        last_line = stop // CLK_PERIOD
        if first_line > last:
            return not levels[last]
        prefix = self.lows[name]
        if prefix[min(last_line, last) + 1] - prefix[first_line]:
            return True
        return last_line > last and not levels[last]

    def any_low_between(self, start, stop):
        return self.low_between("core", start, stop) or self.low_between("ring", start, stop)

    def core_acts(self, edge):
        levels = self.levels["core"]
        return edge >= 2 and all(levels[min(line, len(levels) - 1)] for line in range(edge - 2, edge + 1))

    def ring_acts(self, edge):
        return edge >= 2 and not self.low_between("ring", ring_time(edge - 2), ring_time(edge))

    def node_sees_core(self, edge):
        """True if the node's synchronizer took rst_n high at the ring edge two before edge."""
        return edge >= 2 and not self.low_between("core", ring_time(edge - 2), ring_time(edge - 2))

    def next_fall(self, name, start):
        levels = self.levels[name]
        line = max(start // CLK_PERIOD, 0)
        while line < len(levels):
            if not levels[line]:
                return max(line * CLK_PERIOD, start)
            line += 1
        return None


class Response:
    def __init__(self, frame_index, frame=None, optional=False, dont_care=False):
        self.frame_index = frame_index
        self.frame = frame
        self.optional = optional
        self.dont_care = dont_care

    def packed(self):
        flags = (1 if self.optional else 0) | (2 if self.dont_care else 0)
        return (flags << 48) | self.frame


class Outcome:
    """What the ring node and the core did with one ring frame."""

    def __init__(self, start, frame):
        self.start = start
        self.frame = frame
        self.kind = None
        self.exec_edge = None
        self.status = None
        self.data = None


class RingNode:
    """Configuration ring node, modelled frame by frame."""

    def __init__(self, resets):
        self.resets = resets
        self.free_edge = 0
        self.last_request = 0

    def decide(self, index, start, frame, outcome, pending):
        resets = self.resets
        request = request_edge(start)
        if resets.low_between("ring", ring_time(self.last_request), ring_time(start)):
            self.free_edge = 0
        self.last_request = request
        if not all(resets.ring_acts(edge) for edge in range(start, request + 1)):
            outcome.kind = "lost"
            return None
        if start < self.free_edge:
            raise ModelError("ring frame at %d starts while the node may be busy (free at %d)"
                             % (start, self.free_edge))
        fields = frame_fields(frame)
        if fields["status"] != 0 or fields["hop"] != 0:
            outcome.kind = "forwarded"
            if fields["status"] == 0:
                frame -= 1 << 44
            optional = resets.low_between("ring", ring_time(request), ring_time(request + 48))
            self.free_edge = request + 48 + NODE_GAP
            return Response(index, frame, optional)
        if not resets.node_sees_core(request):
            outcome.kind = "refused"
            outcome.status = REFUSED
            data = fields["data"]
            response = make_frame(0, fields["op"], REFUSED, fields["address"], data)
            optional = resets.low_between("ring", ring_time(request), ring_time(request + RESPONSE_SLACK + 48))
            self.free_edge = request + RESPONSE_SLACK + 48 + NODE_GAP
            return Response(index, response, optional, dont_care=fields["op"] == OP_READ)
        edge = exec_edge(start)
        outcome.exec_edge = edge
        # a core reset that the synchronizer has not yet shown cuts the request at once
        early = ring_time(request - 2) + 1
        if resets.low_between("core", early, ring_time(request)) or resets.any_low_between(ring_time(request), clk_time(edge)):
            outcome.kind = "cut"
            fall = min(time for time in (resets.next_fall("core", early),
                                         resets.next_fall("ring", ring_time(request))) if time is not None)
            self.free_edge = first_ring_after(fall) + NODE_GAP
            return None
        outcome.kind = "executed"
        earliest, latest = response_window(start)
        optional = resets.any_low_between(clk_time(edge) + 1, ring_time(latest + 48))
        self.free_edge = latest + 48 + NODE_GAP
        pending[edge] = (index, (fields["op"], fields["address"], fields["data"]))
        return Response(index, None, optional)


class Stimulus:
    """Inputs by clk edge and ring frames, as written to the vector files."""

    FIELDS = ("rst_n", "ring_rst_n", "det_ready", "adc_valid", "trig_valid", "trig_sub", "adc_i", "adc_q")

    def __init__(self, cycles):
        self.cycles = cycles
        for name in self.FIELDS:
            setattr(self, name, [0] * cycles)
        self.frames = []

    def packed(self, edge):
        word = 0
        for name, width in (("rst_n", 1), ("ring_rst_n", 1), ("det_ready", 1), ("adc_valid", 1),
                            ("trig_valid", 1), ("trig_sub", 2), ("adc_i", 14), ("adc_q", 14)):
            word = (word << width) | (getattr(self, name)[edge] & ((1 << width) - 1))
        return word


class Result:
    def __init__(self):
        self.transfers = []
        self.responses = []
        self.outcomes = []
        self.log = Log()
        self.core = None


class JerezModel:
    def __init__(self, lanes=LANES):
        if not 3 <= lanes <= 8:
            raise ModelError("LANES must be 3 to 8")
        self.lanes = lanes

    def run(self, stimulus):
        result = Result()
        resets = ResetWaves(stimulus.rst_n, stimulus.ring_rst_n)
        replica = [[None] * 256 for _ in range(self.lanes)]
        table = [None] * 256
        node = RingNode(resets)
        frames = sorted(stimulus.frames)
        for (start, frame) in frames:
            result.outcomes.append(Outcome(start, frame))
        pending = {}
        waiting = {}
        next_frame = 0
        core = None

        for edge in range(stimulus.cycles):
            now = clk_time(edge)

            # ring decisions before this edge
            while next_frame < len(frames) and ring_time(request_edge(frames[next_frame][0])) < now:
                start, frame = frames[next_frame]
                response = node.decide(next_frame, start, frame, result.outcomes[next_frame], pending)
                if response is not None:
                    result.responses.append(response)
                    if response.frame is None:
                        waiting[next_frame] = response
                next_frame += 1

            if not resets.core_acts(edge):
                core = None
                if edge in pending:
                    raise ModelError("request due at %d while the core is in reset" % edge)
                continue
            if core is None:
                core = Core(self.lanes, replica, table, result.log, edge)
                result.log.event(edge, "core out of reset")

            command = None
            if edge in pending:
                index, command = pending.pop(edge)
            transfer, answer = core.edge(
                edge, stimulus.adc_valid[edge], signed(stimulus.adc_i[edge], 14), signed(stimulus.adc_q[edge], 14),
                stimulus.trig_valid[edge], stimulus.trig_sub[edge], stimulus.det_ready[edge], command)
            if transfer is not None:
                result.transfers.append(transfer)
            if command is not None:
                op, address, data = command
                status, value = answer
                outcome = result.outcomes[index]
                outcome.status = status
                outcome.data = value
                response = waiting.pop(index)
                dont_care = value is None
                response.frame = make_frame(0, op, status, address, 0 if value is None else value)
                response.dont_care = dont_care

        if pending or waiting:
            raise ModelError("requests still open at the end of the run")
        result.core = core
        return result


def pack_transfer(transfer):
    edge, blended, band0, band1, band2, cell, first = transfer
    word = edge & MASK32
    word = (word << 4) | first
    word = (word << 16) | (cell & 0xFFFF)
    for value in (blended, band0, band1, band2):
        for part in value:
            word = (word << 16) | (part & 0xFFFF)
    return word
