#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import svc_model as svc  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Run every case at both ends of these ranges and insist on one result,
# because the model cannot know how long a blocking stimulus event takes.
DURATIONS = {
    "min": {"pin": 1, "ready": 2, "fabric": 1.0, "ack_up": 20, "ack_down": 20, "status": 400,
            "mbist": 2700, "tck": 7, "end": 0},
    "max": {"pin": 2, "ready": 4, "fabric": 1.3, "ack_up": 400, "ack_down": 400, "status": 3000,
            "mbist": 8000, "tck": 9, "end": 1},
}

END_LINE = {"stimulus": 16, "expected": 10, "tiles": 16, "tiles2": 16, "expect_status": 16,
            "expect_mbist": 9, "hitch": 8}


# STIMULUS

class Stimulus:
    def __init__(self):
        self.events = []        # (kind, gap, flags, data, extra)
        self.gap = 0

    def idle(self, cycles):
        self.gap += cycles

    def add(self, kind, flags=0, data=0, extra=None):
        assert self.gap <= 0xFFFF, "gap too long for one stimulus line"
        self.events.append((kind, self.gap, flags, data, extra))
        self.gap = 0

    def beat(self, data, sof=False, last=False):
        self.add(0, int(sof) | int(last) << 2, data)

    def config(self, address, value, last=True):
        self.add(0, 2 | int(last) << 2, (address << 24) | (value & 0xFFFFFF))

    def packet(self, writes):
        for index, (address, value) in enumerate(writes):
            self.config(address, value, last=index == len(writes) - 1)

    def template(self, words, count=None, hook=None):
        beats = [(svc.TPL_START, 0)]
        for word in words:
            beats += [(svc.TPL_DATA0, word & 0xFFFFFF), (svc.TPL_DATA1, (word >> 24) & 0xFFFFFF),
                      (svc.TPL_DATA2, word >> 48)]
        for index, (address, value) in enumerate(beats):
            if hook is not None and index == hook[0]:
                hook[1]()
            self.config(address, value, last=index == len(beats) - 1)

    def row(self, datas, sof=False, last=True, hooks=None):
        for col, data in enumerate(datas):
            if hooks and col in hooks:
                hooks[col]()
            self.beat(data, sof=sof and col == 0, last=last and col == len(datas) - 1)

    def power_up(self):
        self.add(2, data=1)
        self.add(1, data=1)
        self.add(3, data=1)

    def power_down(self):
        self.add(1, data=0)
        self.add(3, data=0)

    def status(self, mask=svc.DEFAULT_MASK):
        """Read STATUS; return the number of this read."""
        self.add(4, extra=mask)
        return sum(1 for event in self.events if event[0] == 4) - 1

    def mbist(self):
        self.add(5)

    def core_reset(self, cycles=16):
        self.add(7, data=cycles)

    def fabric_reset(self, cycles=16, owed=None):
        """With owed True (False) the reset must begin with bursts (no burst)
        outstanding at the slave."""
        self.add(8, data=cycles | int(owed is True) << 16 | int(owed is False) << 17)

    def tap_reset(self, cycles=2):
        self.add(9, data=cycles)

    def core_reset_reads(self, cycles=2400):
        """Hold core_rst_n low while the testbench reads STATUS twice."""
        self.add(12, data=cycles)

    def all_resets(self, cycles=16):
        self.add(10, data=cycles)

    def axi(self, latency, error_beat=0, error_burst=0):
        self.add(11, data=latency | error_beat << 8 | error_burst << 16)

    def hold_arready(self, cycles, meet_reset=False):
        """Hold the slave's axi_arready low; with meet_reset the next core
        reset must begin while an address waits."""
        self.add(13, data=cycles | int(meet_reset) << 16)

    def image(self, index):
        """Switch the slave's memory to tiles.hex (0) or tiles2.hex (1)."""
        self.add(14, data=index)

    def long_latency(self, cycles):
        """Set the slave's first-beat latency beyond kind 11's 255 cycles."""
        self.add(15, data=cycles)

    def wait_ack(self, value, owed=None):
        """Wait for pwr_trl_ack; owed gives the least and the most cycles until
        the last beat owed by the slave, which the acknowledge must wait for."""
        self.add(3, data=value, extra=owed)

    def mbist_start(self):
        """Start MBIST through the TAP and leave tck stopped in Run-Test/Idle."""
        self.add(16)

    def mbist_read(self):
        self.add(17)

    def end(self):
        self.add(6)

    def note(self, what):
        """Tell the model of something that has no stimulus line of its own."""
        self.events.append((None, 0, 0, 0, what))

    def lines(self):
        return [(gap << 48) | (kind << 40) | (flags << 36) | (data & 0xFFFFFFFF)
                for kind, gap, flags, data, _ in self.events if kind is not None]


def timeline(stimulus, durations):
    """Turn the stimulus into timed model events for one choice of durations."""
    events = []
    cycle = 0
    ready = 0
    request = good = 0
    trailer_on = False
    down_request = None
    for kind, gap, flags, data, extra in stimulus.events:
        start = cycle + gap
        if kind is None:
            events.append((extra, start))
        elif kind == 0:
            accept = max(start, ready)
            events.append(("beat", accept, data, bool(flags & 1), bool(flags & 2), bool(flags & 4)))
            cycle = accept + 1
        elif kind == 1:
            request = data & 1
            if not request and trailer_on:
                down_request = start
            cycle = start + durations["pin"]
        elif kind == 2:
            good = data & 1
            if not good and trailer_on:
                events.append(("power_lost", start, bool(request)))
                trailer_on = False
            cycle = start + durations["pin"]
        elif kind == 3:
            if extra:
                start += extra[durations["end"]]
            if data & 1:
                cycle = start + durations["ack_up"]
                if not trailer_on and request and good:
                    events.append(("power_up", cycle))
                    trailer_on = True
            else:
                cycle = start + durations["ack_down"]
                if down_request is not None:
                    events.append(("power_down", down_request, cycle))
                    down_request = None
                    trailer_on = False
        elif kind == 4:
            events.append(("status", start, extra))
            cycle = start + durations["status"]
        elif kind == 5:
            events.append(("mbist", start, durations["mbist"]))
            cycle = start + durations["mbist"]
        elif kind == 6:
            cycle = start
        elif kind in (7, 10, 12):
            events.append(("core_reset", start, data & 0xFFFF))
            trailer_on = False
            ready = start + (data & 0xFFFF) + durations["ready"]
            cycle = start + (data & 0xFFFF) * (durations["tck"] if kind == 10 else 1)
        elif kind == 8:
            events.append(("axi_disturb", start))
            fabric = (data & 0xFFFF) * 6.6667 / 6.4516 * durations["fabric"]
            cycle = start + math.ceil(fabric) + durations["ready"]
        elif kind == 9:
            cycle = start + (data & 0xFFFF) * durations["tck"]
        elif kind == 11:
            if data >> 16:
                events.append(("axi_disturb", start))
            cycle = start + durations["pin"]
        elif kind == 13:
            cycle = start + durations["pin"]
        elif kind == 14:
            events.append(("image", start, data & 1))
            cycle = start + durations["pin"]
        elif kind == 15:
            cycle = start + durations["pin"]
        elif kind == 16:
            # March C- of 2,560 cycles from the end of the scan
            cycle = start + 20 * durations["tck"]
            events.append(("mbist", start, cycle - start + 2600, False))
        elif kind == 17:
            events.append(("mbist_read", start))
            cycle = start + durations["status"]
    return events, cycle


# SCENES

SPOKES = (-26, -23, -14, 4, 10, 25)


def trailer_segments(front, half, spoke, spokes=SPOKES):
    """Trailer front in (forward, lateral) pixels from the kingpin: the front
    edge with chamfered corners and radial ribs at uneven angles."""
    segments = [
        [(front, -half), (front, half)],
        [(front, -half), (front - 22, -half - 26)],
        [(front, half), (front - 22, half + 26)],
    ]
    for degrees in spokes:
        a = math.radians(degrees)
        segments.append([(radius * math.cos(a), radius * math.sin(a))
                         for radius in spoke])
    return segments


def render(width, rows, kingpin, angle, front, half, spoke, seed=0, shift=(0.0, 0.0),
           spokes=SPOKES, flat=False):
    """Tractor map as beat words: a gentle gradient, or an even grey where flat,
    with the trailer front drawn on it."""
    pixels = 2 * width
    x = np.arange(pixels)[None, :].astype(float)
    y = np.arange(rows)[:, None].astype(float)
    luma = 50 + (x * 40) // pixels + (y * 24) // max(rows, 1) + seed
    if flat:
        luma = np.full((rows, pixels), 70 + seed)
    kx, ky = kingpin
    theta = math.radians(angle)
    near = np.zeros((rows, pixels), dtype=bool)
    for (f0, s0), (f1, s1) in trailer_segments(front, half, spoke, spokes):
        points = []
        for f, s in ((f0, s0), (f1, s1)):
            X = f * math.cos(theta) - s * math.sin(theta)
            Y = f * math.sin(theta) + s * math.cos(theta)
            points.append((kx + Y + shift[0], ky - X + shift[1]))
        (ax, ay), (bx, by) = points
        length = max(math.hypot(bx - ax, by - ay), 1e-9)
        t = ((x - ax) * (bx - ax) + (y - ay) * (by - ay)) / length ** 2
        t = np.clip(t, 0, 1)
        distance = np.hypot(x - (ax + t * (bx - ax)), y - (ay + t * (by - ay)))
        near |= distance <= 1.0
    luma = np.where(near, 225, luma).astype(int)
    beats = []
    for row in range(rows):
        line = []
        for col in range(width):
            u = (col * 7 + row * 3 + seed) & 0xFF
            v = (col * 3 + row * 11 + 64) & 0xFF
            line.append(int(luma[row, 2 * col]) | u << 8 | int(luma[row, 2 * col + 1]) << 16 | v << 24)
        beats.append(line)
    return beats


def region_luma(frame):
    return {row: {2 * col + i: (data >> (16 * i)) & 0xFF
                  for col, data in enumerate(line) for i in (0, 1)}
            for row, line in enumerate(frame)}


def make_template(config, frame):
    polar, _ = svc.polar_map(region_luma(frame), config)
    return [polar[b + 120] for b in range(svc.TEMPLATE_WORDS)]


def tile_memory(words=4096, seed=0x2345):
    """Trailer maps from byte 0 up: each 16-bit pixel a distinct value."""
    memory = {}
    for index in range(words):
        word = 0
        for half in range(4):
            pixel = index * 4 + half
            word |= ((pixel * 40503 + seed) & 0xFFFF) << (16 * half)
        assert word != (1 << 64) - 1
        memory[index] = word
    return memory


def field_pair(low_value, high_value):
    return (low_value & 0xFFF) | (high_value & 0xFFF) << 12


class Scene:
    """Frame geometry shared by the input configuration and the template."""

    def __init__(self, width, rows, kingpin, hitch_cols, hitch_rows, front, half, spoke,
                 radius=(128, 1), threshold=256, spokes=SPOKES, flat=False):
        self.width, self.rows = width, rows
        self.kingpin, self.front, self.half, self.spoke = kingpin, front, half, spoke
        self.spokes, self.flat = spokes, flat
        self.config = dict(svc.RESET_VALUES)
        self.config.update({
            svc.FRAME_WIDTH: width,
            svc.HITCH_COLS: field_pair(*hitch_cols),
            svc.HITCH_ROWS: field_pair(*hitch_rows),
            svc.KINGPIN: field_pair(*kingpin),
            svc.EDGE: threshold,
            svc.RADIUS: field_pair(radius[0], 0) | radius[1] << 12,
        })

    def input_writes(self, control, changes=None):
        config = dict(self.config)
        config[svc.CONTROL] = control
        config.update(changes or {})
        return [(address, config[address]) for address in svc.INPUT_SET]

    def frame(self, angle, seed=0, config=None):
        """Draw the trailer at angle, moved by a fraction of a pixel until no
        beat of the hitch region can lose a polar write."""
        config = config or self.config
        for step in range(64):
            shift = ((step * 0.37) % 1.0, (step * 0.61) % 1.0)
            frame = render(self.width, self.rows, self.kingpin, angle, self.front, self.half,
                           self.spoke, seed, shift, self.spokes, self.flat)
            if svc.polar_map(region_luma(frame), config)[1] == 0:
                return frame
        raise AssertionError(f"no hazard-free drawing at {angle} degrees")

    def template(self):
        frame = render(self.width, self.rows, self.kingpin, 0.0, self.front, self.half, self.spoke,
                       spokes=self.spokes, flat=self.flat)
        return make_template(self.config, frame)


def send_frame(stimulus, frame, row_gap=0, between=None, hooks=None):
    """Send one frame; between(row) may return config writes for the gap after a row."""
    for index, line in enumerate(frame):
        stimulus.row(line, sof=index == 0, hooks=(hooks or {}).get(index))
        writes = between(index) if between else None
        if writes:
            stimulus.packet(writes)
            stimulus.idle(max(row_gap - len(writes), 0))
        else:
            stimulus.idle(row_gap)


def overlay_writes(rows, cols, center, origin, alpha, enable=True, base=0, tiles=(16, 8)):
    return [
        (svc.OVERLAY_ROWS, field_pair(*rows)),
        (svc.OVERLAY_COLS, field_pair(*cols)),
        (svc.ROT_CENTER, field_pair(*center)),
        (svc.MAP_ORIGIN, field_pair(*origin)),
        (svc.BLEND, (alpha & 0xFF) | int(enable) << 8),
        (svc.TILE_BASE, base),
        (svc.TILE_MAP, field_pair(*tiles)),
    ]


# CASE RUNNER

class Case:
    def __init__(self, name, tiles=None, second=None):
        self.name = name
        self.stimulus = Stimulus()
        self.tiles = tiles or {}
        self.second = second or {}
        self.angles = []        # rotation of the drawn trailer for each search
        self.tractor_allowed = {}   # output beat: pixels that may show the tractor map

    def run(self):
        results = {}
        for label, durations in DURATIONS.items():
            events, cycles = timeline(self.stimulus, durations)
            results[label] = (svc.simulate(events, self.tiles, self.second), cycles)
        low_result, cycles = results["min"]
        high_result, high_cycles = results["max"]
        for field in ("hitch", "status", "mbist"):
            a, b = getattr(low_result, field), getattr(high_result, field)
            if field == "hitch":
                a, b = [entry[:3] for entry in a], [entry[:3] for entry in b]
            if a != b:
                raise svc.Ambiguous(f"{self.name}: {field} depends on event durations")
        if [beat[1:] for beat in low_result.outputs] != [beat[1:] for beat in high_result.outputs]:
            raise svc.Ambiguous(f"{self.name}: output depends on event durations")
        if low_result.polar_hazards:
            raise svc.Ambiguous(f"{self.name}: {low_result.polar_hazards} possible polar write losses")
        self.result, self.cycles, self.high_cycles = low_result, cycles, high_cycles
        return low_result

    def expect_underruns(self, read, count):
        """Compare underrun_count in one STATUS read with a count known here,
        as the model assumes that every tile arrives in time."""
        mask = svc.field_mask("underrun_count")
        word, compared = self.result.status[read]
        self.result.status[read] = ((word & ~mask) | count << 25, compared | mask)

    def write(self):
        directory = os.path.join(CASES, self.name)
        os.makedirs(directory, exist_ok=True)
        result = self.result
        files = {
            "stimulus": self.stimulus.lines(),
            "expected": [self.tractor_allowed.get(index, 0) << 34 | int(sof) << 33
                         | int(last) << 32 | data
                         for index, (_, data, sof, last) in enumerate(result.outputs)],
            "tiles": [self.tiles[index] for index in sorted(self.tiles)],
            "tiles2": [self.second[index] for index in sorted(self.second)],
            "expect_status": [value for entry in result.status for value in entry],
            "expect_mbist": list(result.mbist),
            "hitch": [svc.low(phi8, 11) << 14 | score for _, phi8, score, _ in result.hitch],
        }
        for name, values in files.items():
            if name == "tiles2" and not values:
                continue
            digits = END_LINE[name]
            with open(os.path.join(directory, name + ".hex"), "w") as handle:
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")
                handle.write("f" * digits + "\n")

    def summary(self):
        result = self.result
        pixel_beats = sum(1 for event in self.stimulus.events
                          if event[0] == 0 and not event[2] & 2)
        return {
            "name": self.name,
            "beats": pixel_beats,
            "events": len(self.stimulus.events),
            "outputs": len(result.outputs),
            "cycles": self.cycles,
            "high_cycles": self.high_cycles,
            "hitch": [(phi8, score) for _, phi8, score, _ in result.hitch],
            "angles": self.angles,
            "drawn": result.drawn_pixels,
            "dropped": result.dropped_beats,
            "lost": result.lost_beats,
            "status": len(result.status),
            "mbist": len(result.mbist),
        }


def check_angle(case, angle):
    """The search must find the angle at which the trailer front was drawn."""
    phi8 = case.result.hitch[-1][1] if case.result.hitch else None
    if phi8 is None or abs(phi8 - round(8 * angle)) > 4:
        raise AssertionError(f"{case.name}: search found {phi8}, trailer drawn at {8 * angle}")


def check_angles(case):
    """Each search must find the angle at which its trailer was drawn."""
    found = [phi8 for _, phi8, _, _ in case.result.hitch]
    drawn = [round(8 * angle) for angle in case.angles]
    if len(found) != len(drawn) or any(abs(a - b) > 4 for a, b in zip(found, drawn)):
        raise AssertionError(f"{case.name}: searches found {found}, trailers drawn at {drawn}")


# CASES

WORKLOAD = Scene(width=256, rows=48, kingpin=(256, 172), hitch_cols=(40, 215),
                 hitch_rows=(2, 30), front=155, half=130, spoke=(125, 195))
SMALL = Scene(width=160, rows=20, kingpin=(160, 150), hitch_cols=(8, 151),
              hitch_rows=(1, 10), front=175, half=100, spoke=(110, 200))
NEAR = Scene(width=160, rows=24, kingpin=(160, 135), hitch_cols=(8, 151),
             hitch_rows=(1, 22), front=124, half=100, spoke=(94, 164), radius=(128, 0))

# Twenty ribs on an even grey give peaks of some 3,000 with sharp sides, and
# radius bits from 128 to 191 pixels fill both halves of each polar word.
MANY_SPOKES = (-35, -31, -28, -24, -19, -17, -13, -8, -6, -2, 3, 7, 9, 14, 18, 21, 26, 29, 33, 36)
BIG = Scene(width=160, rows=80, kingpin=(160, 200), hitch_cols=(8, 151), hitch_rows=(6, 76),
            front=150, half=100, spoke=(115, 205), radius=(128, 0), spokes=MANY_SPOKES, flat=True)

SMALL_OVERLAY = dict(rows=(12, 19), cols=(48, 111), center=(160, 150), origin=(64, 150))


def power_on(stimulus, settle=400):
    stimulus.axi(8)
    stimulus.power_up()
    stimulus.idle(settle)


def case_workload():
    scene = WORKLOAD
    case = Case("workload", tile_memory())
    stimulus = case.stimulus
    angle = 7.5
    frame = scene.frame(angle)
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.idle(16)
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(
        rows=(33, 47), cols=(96, 159), center=(256, 172), origin=(84, 150), alpha=160,
        enable=False))

    filler = [[(0x7F, 0)], [(svc.EDGE, 256), (svc.FRAME_WIDTH, 256)], [(svc.STATUS_CLEAR, 0)],
              [(0x40, 1), (0x00, 5), (svc.KINGPIN, scene.config[svc.KINGPIN])]]

    def first_frame_packets(row):
        if row == 40:
            return [(svc.BLEND, 160 | 0x100), (svc.CONTROL, 1)]
        return filler[row % len(filler)]

    send_frame(stimulus, frame, between=first_frame_packets)
    # rows 2 to 6 of the second frame follow each other with no gap, for the throughput figure
    send_frame(stimulus, frame,
               between=lambda row: [] if 2 <= row <= 6 else filler[row % len(filler)])
    stimulus.idle(svc.L + 200)
    stimulus.status()
    stimulus.end()
    case.angles = [angle, angle]
    case.run()
    check_angle(case, angle)
    return case


def case_runs():
    case = Case("runs")
    stimulus = case.stimulus
    counter = iter(range(1 << 30))

    def line(length):
        return [(next(counter) * 2654435761) & 0xFFFFFFFF for _ in range(length)]

    stimulus.packet([(svc.FRAME_WIDTH, 511)])
    stimulus.idle(10)

    # back-to-back 511-beat rows, then packets of 0 to 15 beats between rows
    stimulus.row(line(511), sof=True)
    stimulus.row(line(511))
    for size in range(16):
        if size:
            stimulus.packet([(0x7E, size)] * size)
        stimulus.row(line(511))
    # rows of exactly FRAME_WIDTH beats are not too long
    stimulus.status()

    # short rows
    for _ in range(12):
        stimulus.row(line(1))
    for _ in range(10):
        stimulus.row(line(3))

    # odd row, then a gap longer than the delay line
    stimulus.row(line(255))
    stimulus.idle(2100)

    # missing TLAST before a long blank, then a gap inside a row
    stimulus.row(line(300), last=False)
    stimulus.idle(3000)
    stimulus.row(line(250))
    stimulus.row(line(200), last=False)
    stimulus.idle(2100)
    stimulus.row(line(200))

    # more one-beat runs than queue entries
    for _ in range(200):
        stimulus.row(line(1))
    stimulus.idle(2300)

    # an exact frame afterwards, of 18 rows, so that 94 runs have taken
    # entries and the queue drains with its head at entry 30
    for index in range(18):
        stimulus.row(line(64), sof=index == 0)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # The run queue stays empty for more than a wrap of its 2,048-cycle time,
    # so an entry that is never freed would replay.
    stimulus.idle(2200)
    for index in range(2):
        stimulus.row(line(64), sof=index == 0)
    stimulus.idle(svc.L + 100)
    stimulus.end()
    case.run()
    return case


def small_frames(case, scene, angle, count, row_gap, between=None, hooks=None, seed=0):
    frame = scene.frame(angle, seed)
    for index in range(count):
        send_frame(case.stimulus, frame, row_gap=row_gap,
                   between=(lambda row, i=index: between(i, row)) if between else None,
                   hooks=(hooks or {}).get(index))
        case.stimulus.idle(row_gap)
    return frame


def case_resets():
    scene = SMALL
    case = Case("resets")
    stimulus = case.stimulus
    angle = -6.0
    frame = scene.frame(angle)
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=40)
    stimulus.idle(1700)
    stimulus.status()

    def after_core_reset():
        stimulus.packet(scene.input_writes(control=0))
        stimulus.add(3, data=1)
        stimulus.idle(300)
        stimulus.status()

    # core reset alone
    send_frame(stimulus, frame, row_gap=40, hooks={19: {36: lambda: stimulus.core_reset(16)}})
    after_core_reset()

    # fabric and TAP resets alone, each followed at once by a beat
    send_frame(stimulus, frame, row_gap=40, hooks={
        5: {80: lambda: stimulus.fabric_reset(16)},
        9: {20: lambda: stimulus.tap_reset(2)}})
    stimulus.idle(100)
    stimulus.status()

    # all resets together
    send_frame(stimulus, frame, row_gap=40, hooks={16: {36: lambda: stimulus.all_resets(16)}})
    after_core_reset()
    send_frame(stimulus, frame[:6], row_gap=40)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle]
    case.run()
    check_angle(case, angle)
    return case


def case_power():
    scene = SMALL
    case = Case("power", tile_memory())
    stimulus = case.stimulus
    angle = 4.0
    frame = scene.frame(angle)
    overlay = overlay_writes(alpha=96, **SMALL_OVERLAY)

    # powered up with the stream idle, then an overlay frame
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay)
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)

    # power down in mid-traffic after the overlay rows have left
    send_frame(stimulus, frame, row_gap=24, hooks={11: {0: stimulus.power_down}})
    stimulus.idle(200)
    stimulus.status()

    # power up in mid-traffic
    send_frame(stimulus, frame, row_gap=24, hooks={8: {60: lambda: stimulus.add(1, data=1)},
                                                   9: {0: lambda: stimulus.add(3, data=1)}})
    stimulus.idle(300)
    stimulus.status()

    # power down and up with the stream idle
    stimulus.idle(300)
    stimulus.power_down()
    stimulus.idle(100)
    stimulus.status()
    stimulus.power_up()
    stimulus.idle(300)

    # Lose power-good with tile bursts outstanding. The first frame finds the
    # angle that the second draws with. Alpha 0 keeps the output independent
    # of which tiles arrived.
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(
        alpha=0, base=0x20, **SMALL_OVERLAY))
    stimulus.axi(60)
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    send_frame(stimulus, frame, row_gap=24)
    # In the RTL of this writing an address waits for axi_arready in this cycle.
    stimulus.idle(789)
    stimulus.add(2, data=0)
    stimulus.idle(200)
    stimulus.status()

    # recover
    stimulus.add(1, data=0)
    stimulus.add(2, data=1)
    stimulus.idle(50)
    stimulus.add(1, data=1)
    stimulus.add(3, data=1)
    stimulus.idle(300)
    send_frame(stimulus, frame[:8], row_gap=24)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # The port starts clean after the loss: an exact overlay frame, then a
    # power-down that needs every owed beat back.
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=96, **SMALL_OVERLAY))
    stimulus.axi(8)
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.power_down()
    stimulus.idle(100)
    stimulus.status()

    # Power-good falls while an address waits on a held axi_arready, and
    # core_rst_n follows in the next cycle, before the sequencer has seen the
    # loss. The hold ends while power-good is still low, so only a port that
    # power-good held in reset keeps no count of the address's beats. Then two
    # exact overlay frames and a power-down that needs an idle port.
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=0, **SMALL_OVERLAY))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.hold_arready(4500)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(388)
    stimulus.add(2, data=0)
    stimulus.core_reset(16)
    stimulus.idle(600)
    stimulus.add(2, data=1)
    stimulus.add(3, data=1)
    stimulus.idle(300)
    stimulus.status(svc.DEFAULT_MASK & ~svc.field_mask("underrun_count"))
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=160, **SMALL_OVERLAY))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.power_down()
    stimulus.idle(100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle] * 4
    case.run()
    check_angle(case, angle)
    return case


def case_mbist():
    scene = SMALL
    case = Case("mbist")
    stimulus = case.stimulus
    frame = scene.frame(0.0)
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=2))
    send_frame(stimulus, frame[:8], row_gap=8)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.mbist()
    stimulus.idle(50)
    stimulus.status()
    stimulus.power_down()
    stimulus.idle(50)
    stimulus.mbist()
    stimulus.idle(50)
    stimulus.status()
    send_frame(stimulus, frame[:8], row_gap=8)
    stimulus.idle(svc.L + 100)
    stimulus.end()
    case.run()
    return case


def case_template():
    scene = SMALL
    case = Case("template", tile_memory())
    stimulus = case.stimulus
    angle = -3.0
    frame = scene.frame(angle)
    template = scene.template()
    overlay = overlay_writes(alpha=128, **SMALL_OVERLAY)

    # sent while off
    stimulus.template(template)
    stimulus.idle(50)
    stimulus.status()
    stimulus.packet([(svc.STATUS_CLEAR, 1)])

    # straddling power-up
    stimulus.axi(8)
    stimulus.template(template, hook=(241, lambda: (stimulus.power_up(), stimulus.idle(100))))
    stimulus.packet(scene.input_writes(control=3) + overlay)
    send_frame(stimulus, frame[:12], row_gap=8)
    stimulus.idle(100)
    stimulus.status()

    # a complete load, then MBIST clears it
    stimulus.packet(scene.input_writes(control=1))
    stimulus.template(template)
    stimulus.packet([(svc.CONTROL, 3)])
    send_frame(stimulus, frame, row_gap=8)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.mbist()
    stimulus.idle(100)
    stimulus.status()
    send_frame(stimulus, frame, row_gap=8)
    stimulus.status()

    # a complete load turns the overlay on again, swapped in only after the
    # previous frame has left
    stimulus.template(template)
    stimulus.idle(1300)
    stimulus.packet([(svc.CONTROL, 3)])
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=8)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle, angle]
    case.run()
    check_angle(case, angle)
    return case


def case_frames():
    scene = SMALL
    case = Case("frames", tile_memory())
    stimulus = case.stimulus
    angle = 9.0
    frame = scene.frame(angle)
    windows = [
        dict(rows=(12, 19), cols=(48, 111), alpha=200, base=0x00),
        dict(rows=(11, 16), cols=(90, 153), alpha=64, base=0x20),
        dict(rows=(14, 19), cols=(20, 83), alpha=255, base=0x40),
        dict(rows=(12, 18), cols=(60, 123), alpha=1, base=0x60),
    ]
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3))
    for index, window in enumerate(windows):
        stimulus.packet(overlay_writes(center=(160, 150), origin=(64, 150), **window))
        stimulus.idle(150)
        send_frame(stimulus, frame, row_gap=8)
        stimulus.idle(300)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle] * len(windows)
    case.run()
    check_angle(case, angle)
    return case


def case_polar():
    scene = NEAR
    case = Case("polar")
    stimulus = case.stimulus
    angle = -11.5
    frame = scene.frame(angle)
    power_on(stimulus)
    stimulus.template(scene.template())
    floors = [(128, 3), (60, 1), (0, 1), (140, 1)]
    for index, (floor, control) in enumerate(floors):
        stimulus.packet(scene.input_writes(control, {svc.RADIUS: field_pair(floor, 0)}))
        send_frame(stimulus, frame)
        stimulus.idle(1400)
        stimulus.status()
    stimulus.end()
    case.angles = [angle] * len(floors)
    case.run()
    return case


def case_axi():
    scene = SMALL
    case = Case("axi", tile_memory())
    stimulus = case.stimulus
    angle = -8.0
    frame = scene.frame(angle)
    masked = svc.DEFAULT_MASK & ~svc.field_mask("underrun_count")

    # Give an error response in the first overlay frame. Alpha 0 hides which
    # tiles arrived.
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=0, **SMALL_OVERLAY))
    stimulus.axi(40, error_beat=5, error_burst=3)
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=40, between=lambda row: overlay_writes(
        alpha=0, base=0x20, **SMALL_OVERLAY) if row == 18 else None)
    stimulus.idle(svc.L + 100)
    stimulus.note("axi_error")
    stimulus.status(masked)
    stimulus.packet([(svc.STATUS_CLEAR, 1)])

    # fabric reset and then core reset with bursts of the second frame's
    # overlay outstanding, the stream running on across both
    send_frame(stimulus, frame, row_gap=40, between=lambda row: overlay_writes(
        alpha=0, base=0x40, **SMALL_OVERLAY) if row == 18 else None)
    send_frame(stimulus, frame, row_gap=40, hooks={
        1: {60: lambda: stimulus.fabric_reset(16)},
        5: {14: lambda: stimulus.core_reset(16)}})
    stimulus.packet(scene.input_writes(control=3))
    stimulus.add(3, data=1)
    stimulus.axi(8)
    stimulus.idle(300)

    # recovered port draws the overlay exactly
    stimulus.template(scene.template())
    stimulus.packet(overlay_writes(alpha=160, base=0x60, **SMALL_OVERLAY))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=40)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle, angle, angle]
    case.run()
    check_angle(case, angle)
    return case


def case_tap():
    scene = SMALL
    case = Case("tap")
    stimulus = case.stimulus
    angle = 2.5
    frame = scene.frame(angle)

    # The testbench's own TAP checks end with a 1 in the data register, so tdo
    # is high when this reset begins.
    stimulus.tap_reset(2)
    power_on(stimulus)
    stimulus.status()
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(3, {svc.FRAME_WIDTH: 150}))
    send_frame(stimulus, frame, row_gap=8)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.tap_reset(2)
    stimulus.status()
    stimulus.packet([(svc.STATUS_CLEAR, 1)])
    stimulus.status()
    stimulus.end()
    case.angles = [angle]
    case.run()
    check_angle(case, angle)
    return case


def drawn_pixels(config, phi8, rows, width):
    """Pixels of a frame that the overlay draws at angle phi8."""
    cq, sq = svc.cordic_rotation(phi8)
    count = 0
    for row in range(rows):
        for col in range(width):
            if svc.in_overlay(row, col, config) and config[svc.BLEND] & 0x100:
                count += sum(svc.map_pixel(2 * col + i, row, config, cq, sq) is not None
                             for i in range(2))
    return count


def case_overlay():
    scene = SMALL
    case = Case("overlay", tile_memory())
    stimulus = case.stimulus
    angle = 4.0
    frame = scene.frame(angle)

    # The first frame finds the angle and draws nothing.
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=8)

    # Rows of 32 beats leave the overlay's three rows within 224 cycles of the
    # start of frame, while row 0 is the first whose leaving may start the
    # prefetch, and the first burst returns 255 cycles of clk_fabric (263 of
    # clk_core) after its address. The cache starts empty after power-up, so
    # every drawn pixel underruns and shows the tractor map, whatever alpha is.
    short = dict(rows=(4, 6), cols=(0, 31), center=(32, 5), origin=(64, 16), alpha=0)
    short_rows, short_width = 8, 32
    stimulus.packet(scene.input_writes(control=0) + overlay_writes(**short))
    stimulus.axi(255)
    stimulus.idle(400)
    send_frame(stimulus, [line[:short_width] for line in frame[:short_rows]])
    stimulus.idle(svc.L + 400)
    starved = stimulus.status()
    stimulus.packet([(svc.STATUS_CLEAR, 1)])

    # A map of 32 by 16 tiles, drawn from tile column 15 to 31: cache entries
    # of the upper tile columns
    wide = dict(tiles=(32, 16), rows=(12, 19), cols=(48, 111), center=(160, 150),
                origin=(200, 150))
    stimulus.axi(8)
    stimulus.packet(overlay_writes(alpha=128, **wide))
    stimulus.idle(100)
    send_frame(stimulus, frame, row_gap=8)
    send_frame(stimulus, frame, row_gap=8)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # Row 4 is short, so that the remapper's setup ends in row 5 and the walker
    # takes overlay rows 8 and 9 back to back. The later rows of 200 beats
    # leave it time to fetch. The width and origin put a beat with two tile
    # misses near the end of row 8, where the walker stalls while the first
    # beat of row 9 enters.
    narrow = dict(rows=(8, 15), cols=(0, 61), center=(64, 150),
                  origin=(74, 157), alpha=192)
    long_rows = [line + line[:40] for line in frame]
    no_region = {svc.HITCH_ROWS: field_pair(30, 40)}
    stimulus.packet(scene.input_writes(control=0, changes=no_region) + overlay_writes(**narrow))
    stimulus.idle(100)
    send_frame(stimulus, frame[:4] + [frame[4][:30]] + long_rows[5:], row_gap=0)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # After a power cycle, a search at 0 degrees and two frames drawn at it from
    # two bases: the first rotation after the trailer reset must be made at
    # angle 0 too, and the tiles of the map's top left corner must come from
    # the second base.
    stimulus.power_down()
    stimulus.idle(100)
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=128, enable=False,
                                                                   **wide))
    stimulus.idle(100)
    send_frame(stimulus, scene.frame(0.0), row_gap=8)
    corner = dict(rows=(12, 19), cols=(48, 111), center=(160, 150), origin=(64, 138))
    stimulus.packet(scene.input_writes(control=0) + overlay_writes(alpha=128, **corner))
    stimulus.idle(300)
    send_frame(stimulus, frame, row_gap=8)
    stimulus.packet(overlay_writes(alpha=128, base=0x20, **corner))
    stimulus.idle(300)
    send_frame(stimulus, frame, row_gap=8)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # Map rows 24 to 31 of the 32 by 16 tiles: the walker takes tile (24, 7),
    # cache entry 60 of the even-column, odd-row group, after other tiles of
    # that group, and tile (31, 6), entry 63 of the odd-column, even-row group.
    tags = dict(tiles=(32, 16), rows=(12, 19), cols=(48, 111), center=(160, 150),
                origin=(200, 162))
    stimulus.packet(overlay_writes(alpha=128, **tags))
    stimulus.idle(300)
    send_frame(stimulus, frame, row_gap=8)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # With axi_arready held low over the whole overlay no tile arrives, so the
    # 1,428 drawn pixels all count as underruns, more than ten bits can hold.
    # Alpha 0 makes the picture the tractor map either way.
    held = dict(tiles=(32, 16), rows=(8, 19), cols=(48, 111), center=(160, 150),
                origin=(200, 150))
    stimulus.packet([(svc.STATUS_CLEAR, 1)] + overlay_writes(alpha=0, **held))
    stimulus.idle(300)
    stimulus.hold_arready(8000)
    send_frame(stimulus, frame, row_gap=8)
    stimulus.idle(svc.L + 100)
    unfed = stimulus.status()
    stimulus.end()
    case.angles = [angle, 0.0]
    case.run()
    check_angles(case)
    phi8 = case.result.hitch[0][1]
    config = case.result.output_sets[1][1]
    case.expect_underruns(starved, drawn_pixels(config, phi8, short_rows, short_width))
    phi8 = case.result.hitch[-1][1]
    config = case.result.output_sets[-1][1]
    unfed_pixels = drawn_pixels(config, phi8, len(frame), len(frame[0]))
    assert 1024 <= unfed_pixels < 2048, unfed_pixels
    case.expect_underruns(unfed, unfed_pixels)
    return case


def case_short_rows():
    """The overlay begins 64 cycles after its start of frame, sooner than the
    remapper of this writing finishes its setup, and leaves before any tile can
    return. Every drawn pixel must still count as an underrun."""
    scene = SMALL
    case = Case("short_rows", tile_memory())
    stimulus = case.stimulus
    angle = 4.0
    frame = scene.frame(angle)
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=8)
    short = dict(rows=(4, 9), cols=(0, 15), center=(16, 6), origin=(64, 16), alpha=0)
    short_rows, short_width = 12, 16
    stimulus.packet(scene.input_writes(control=0) + overlay_writes(**short))
    stimulus.axi(255)
    stimulus.idle(400)
    send_frame(stimulus, [line[:short_width] for line in frame[:short_rows]])
    stimulus.idle(svc.L + 400)
    starved = stimulus.status()
    stimulus.end()
    case.angles = [angle]
    case.run()
    check_angle(case, angle)
    phi8 = case.result.hitch[0][1]
    config = case.result.output_sets[1][1]
    case.expect_underruns(starved, drawn_pixels(config, phi8, short_rows, short_width))
    return case


def case_snapshot_reset():
    """STATUS read twice while clk_core is held in reset: no snapshot can be
    taken, so neither read may show the ready bit."""
    case = Case("snapshot_reset")
    stimulus = case.stimulus
    power_on(stimulus)
    stimulus.status()
    stimulus.core_reset_reads()
    stimulus.add(3, data=1)
    stimulus.idle(100)
    stimulus.status()
    stimulus.end()
    case.run()
    return case


def case_search():
    scene = BIG
    case = Case("search")
    stimulus = case.stimulus
    power_on(stimulus)
    stimulus.template(scene.template())

    # At 3.6 and -5 degrees 4n passes 1,024 and the vertex still lies a quarter
    # bin up. The first peak, k* = 127, is scored by column 43 of the second pass.
    # The second search has threshold 0, where only the grey's own pixels are
    # no edges.
    searches = [(3.6, 3, 256), (-5.0, 1, 0)]
    for angle, control, threshold in searches:
        stimulus.packet(scene.input_writes(control, {svc.EDGE: threshold}))
        send_frame(stimulus, scene.frame(angle), row_gap=8)
        stimulus.idle(1400)
        stimulus.status()
    case.angles = [angle for angle, _, _ in searches]

    # Edges behind the kingpin's row, between 98 and 100 degrees
    config, frame, template = behind_kingpin()
    stimulus.template(template)
    stimulus.packet([(address, config[address]) for address in svc.INPUT_SET])
    send_frame(stimulus, frame, row_gap=8)
    stimulus.idle(2100)
    stimulus.status()
    stimulus.end()
    case.run()
    line = case.result.hitch.pop()
    check_angles(case)
    case.result.hitch.append(line)
    assert line[1] == 480, line
    return case


def behind_kingpin():
    """A bright line three rows high, 68 to 72 rows below the kingpin and 390
    to 490 pixels to its right, on an even grey. Its edges lie between 98 and
    100 degrees, where X is negative, Y positive and bit 6 of X is 0, so the
    CORDIC folds them with the negation of X. Rows above the hitch region are
    70 beats long, enough to keep the run queue from overflowing. The template holds the map's last 160 bins, so the peak
    lies at the last candidate, and also every radius bit in bins 380 to 382,
    which no edge of this line reaches."""
    width, kingpin, rows = 252, (10, 0), (66, 76)
    config = dict(svc.RESET_VALUES)
    config.update({
        svc.FRAME_WIDTH: width,
        svc.HITCH_COLS: field_pair(195, 250),
        svc.HITCH_ROWS: field_pair(*rows),
        svc.KINGPIN: field_pair(*kingpin),
        svc.EDGE: 256,
        svc.RADIUS: field_pair(128, 0) | 3 << 12,
        svc.CONTROL: 3,
    })
    grey = 70 | 0x80 << 8 | 70 << 16 | 0x80 << 24
    frame = []
    for row in range(rows[1] + 1):
        if row < rows[0]:
            frame.append([grey] * 70)
            continue
        line = []
        for col in range(width):
            luma = [225 if row in (69, 70, 71) and 400 <= 2 * col + i <= 490 else 70
                    for i in (0, 1)]
            line.append(luma[0] | 0x80 << 8 | luma[1] << 16 | 0x80 << 24)
        frame.append(line)
    polar, hazards = svc.polar_map(region_luma(frame), config)
    assert hazards == 0 and any(polar[380:383]) is False and any(polar[396:400])
    template = [polar[b + svc.CANDIDATES - 1] for b in range(svc.TEMPLATE_WORDS)]
    for b in range(140, 143):
        template[b] = (1 << 64) - 1
    return config, frame, template


def case_power_owed():
    """Power-good falls with bursts owed at a slave latency longer than the
    power-up, so beats are still owed when the trailer comes back."""
    scene = SMALL
    case = Case("power_owed", tile_memory())
    stimulus = case.stimulus
    angle = 4.0
    frame = scene.frame(angle)
    masked = svc.DEFAULT_MASK & ~svc.field_mask("underrun_count")

    # bursts of the second frame's overlay outstanding at 255 cycles each
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(
        alpha=0, base=0x20, **SMALL_OVERLAY))
    stimulus.axi(255)
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(300)
    stimulus.add(2, data=0)

    # power-good back after 8 cycles with the request still high
    stimulus.idle(8)
    stimulus.add(2, data=1)
    stimulus.add(3, data=1)
    stimulus.axi(8)
    stimulus.idle(400)
    stimulus.status(masked)
    stimulus.packet([(svc.STATUS_CLEAR, 1)])

    # exact overlay frames, then a power-down that must end
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=96, **SMALL_OVERLAY))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.power_down()
    stimulus.idle(100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle] * 4
    case.run()
    check_angle(case, angle)
    return case


def case_odd_rows():
    """Back-to-back odd rows at full rate for several fills of the delay line."""
    case = Case("odd_rows")
    stimulus = case.stimulus
    counter = iter(range(1 << 30))

    def line(length):
        return [(next(counter) * 2246822519 + 7) & 0xFFFFFFFF for _ in range(length)]

    stimulus.packet([(svc.FRAME_WIDTH, 511)])
    stimulus.idle(10)
    for length, rows in ((101, 60), (67, 70), (69, 40), (99, 30), (255, 12), (101, 30)):
        for index in range(rows):
            stimulus.row(line(length), sof=index == 0)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.run()
    return case


def case_reset_handshake():
    """core_rst_n alone while an address waits for axi_arready."""
    scene = SMALL
    case = Case("reset_handshake", tile_memory())
    stimulus = case.stimulus
    angle = -5.0
    frame = scene.frame(angle)
    masked = svc.DEFAULT_MASK & ~svc.field_mask("underrun_count")
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=0, **SMALL_OVERLAY))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)

    # The prefetch of the second frame's overlay waits on a held axi_arready
    # when the reset begins, in the gap after output row 10.
    stimulus.hold_arready(4500, meet_reset=True)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(388)
    stimulus.core_reset(16)
    stimulus.add(3, data=1)
    stimulus.idle(300)
    stimulus.status(masked)

    # the port after the reset
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=160, **SMALL_OVERLAY))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle] * 4
    case.run()
    check_angle(case, angle)
    return case


TALL = Scene(width=256, rows=56, kingpin=(256, 172), hitch_cols=(40, 215), hitch_rows=(2, 30),
             front=155, half=130, spoke=(125, 195))


def case_tile_refresh():
    """The fabric's picture changes between two frames that read the same
    tiles, and MBIST runs between two more."""
    scene = TALL
    case = Case("tile_refresh", tile_memory(), tile_memory(seed=0x9A71))
    stimulus = case.stimulus
    frame = scene.frame(0.0)

    # 128 x 48 pixels at the angle of a search at 0 degrees, from row 6 so
    # that the prefetch has its four rows of lookahead
    window = dict(rows=(6, 53), cols=(96, 159), center=(192, 6), origin=(64, 8), tiles=(32, 16))
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=160, enable=False,
                                                                   **window))
    stimulus.idle(40)
    send_frame(stimulus, frame)
    stimulus.packet(scene.input_writes(control=0) + overlay_writes(alpha=160, **window))
    stimulus.idle(40)
    send_frame(stimulus, frame)
    stimulus.idle(svc.L + 100)
    stimulus.image(1)
    stimulus.idle(100)
    send_frame(stimulus, frame)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # MBIST, a new search, then the picture again
    stimulus.mbist()
    stimulus.idle(100)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=96, enable=False,
                                                                   **window))
    stimulus.idle(40)
    send_frame(stimulus, frame)
    stimulus.packet(scene.input_writes(control=0) + overlay_writes(alpha=96, **window))
    stimulus.idle(40)
    send_frame(stimulus, frame)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [0.0, 0.0]
    case.run()
    check_angles(case)
    return case


def case_config_timing():
    """A packet 600 cycles into a frame changes both register sets, and both
    must first apply to the next frame."""
    scene = SMALL
    case = Case("config_timing", tile_memory())
    stimulus = case.stimulus
    angle = 6.0
    frame = scene.frame(angle)
    first = dict(rows=(12, 19), cols=(48, 111), center=(160, 150), origin=(64, 150), alpha=128)
    second = dict(rows=(13, 18), cols=(70, 133), center=(150, 140), origin=(60, 145), alpha=128)
    moved = {svc.KINGPIN: field_pair(161, 151), svc.HITCH_ROWS: field_pair(2, 10)}
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(**first))
    stimulus.idle(40)

    # The packet follows row 2, some 580 cycles after the start of frame.
    def late_packet(row):
        if row == 2:
            return scene.input_writes(control=1, changes=moved) + overlay_writes(**second)
        return None

    send_frame(stimulus, frame, row_gap=32, between=late_packet)
    stimulus.idle(1500)
    stimulus.status()
    send_frame(stimulus, frame, row_gap=32)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.run()
    sets = case.result.output_sets
    assert sets[0][1][svc.OVERLAY_ROWS] == field_pair(*first["rows"])
    assert sets[1][1][svc.OVERLAY_ROWS] == field_pair(*second["rows"])
    return case


RESTART = Scene(width=96, rows=262, kingpin=(96, 400), hitch_cols=(2, 93), hitch_rows=(200, 260),
                front=175, half=100, spoke=(110, 200))


def case_polar_restart():
    """The source restarts in the middle of a hitch region, and the next
    frame's search must see its own edges alone."""
    scene = RESTART
    case = Case("polar_restart")
    stimulus = case.stimulus
    cut_angle, angle = -12.0, 7.0
    power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3))
    stimulus.idle(40)
    send_frame(stimulus, scene.frame(cut_angle)[:231])
    stimulus.packet(scene.input_writes(control=1))
    send_frame(stimulus, scene.frame(angle))
    stimulus.idle(1500)
    stimulus.status()
    stimulus.idle(svc.L)
    stimulus.end()
    case.angles = [angle]
    case.run()
    check_angles(case)
    return case


CASE_LIST = [case_workload, case_runs, case_resets, case_power, case_mbist,
             case_template, case_frames, case_polar, case_axi, case_tap, case_search,
             case_overlay, case_short_rows, case_snapshot_reset, case_power_owed, case_odd_rows,
             case_reset_handshake, case_tile_refresh, case_config_timing, case_polar_restart]


README_HEAD = """\
Testbench cases
===============

Every file below this directory, this one included, is written by
``model/gen_cases.py`` from the reference model ``model/svc_model.py``. Do not
edit them by hand. To change a case, change the generator and run
``python3 model/gen_cases.py``, which rewrites every case in a few seconds
and stops with an error if any expected value could depend on timing that the
specification leaves open.

Stimulus and expected results
-----------------------------

We read the case file format of the verification document as follows:

* ``gap`` counts the idle ``clk_core`` cycles between the end of one event and
  the start of the next, so consecutive beats with gap 0 are accepted in
  consecutive cycles (full rate).
* ``tiles.hex`` starts at the lowest ``TILE_BASE`` that the case writes, or
  at byte address 0 where it writes none, and the testbench's slave serves it
  from there. Every other base that a case writes lies inside the image, and
  every 16-bit pixel of the image has its own value. ``tiles2.hex``, where a case has it, is a second image
  at the same addresses, served after a kind-14 event.
* ``expected.hex`` holds no cycles. The model still times every event,
  because the run queue, the two shadow sets and the searches depend on time.
  Events whose length the model cannot know (waits for ``pwr_trl_ack``, TAP
  reads, MBIST, resets) are modelled twice, with the shortest and the longest
  plausible length, and the generator refuses a case whose outputs, search
  results or status words differ between the two.
* No overlay frame is leaving while ``template_valid`` changes, because the
  specification does not say when a frame samples it.
* Status masks never compare ``hitch_cycles``. They leave out
  ``underrun_count`` after tile traffic whose outcome depends on the AXI
  slave's timing (error responses, port resets, loss of power-good). The
  frames affected by such traffic are blended with ``alpha`` = 0, so their
  output does not depend on which tiles arrived, unless their
  ``expected.hex`` marks the pixels that may show the tractor map (see
  Remapper cases). Such cases compare ``underrun_count`` as well.

The tractor map is a gentle luma gradient with a bright trailer front drawn
on it: the front edge with chamfered corners and six radial ribs at uneven
angles around the kingpin. The template is the polar map of the same drawing
at angle 0, so the search must find the angle at which the trailer was drawn,
and the generator checks that it does within half a degree. The drawing is
moved by a fraction of a pixel where needed so that no beat of the hitch
region can lose a polar write (see the notes in ``model/svc_model.py``).

The model's own tests run with ``python3 -m pytest model/`` (pytest from
PyPI). ``python3 model/mutants.py`` runs them against broken copies of the
model and the generator and reports any broken copy that no test notices and
any test that never fails.

Figures of the model
--------------------

Cycles are counted from the first event to the end of the stimulus with the
shortest event lengths, the longest lengths in brackets. Searches are listed
in order as ``phi8`` (1/8 degree) and peak score, as in ``hitch.hex``.

"""

README_COVERAGE = """
Design-review findings
----------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
     - What the case does
   * - DR-1
     - ``power``
     - loses power-good while the overlay's tile bursts are outstanding
       (slave latency 60) and an address waits, then recovers, draws an
       exact overlay and powers down
   * - DR-2
     - ``axi``
     - error response on beat 5 of the third burst, ``fabric_rst_n`` and then
       ``core_rst_n`` alone with bursts outstanding and the stream running,
       then a new overlay frame that must be exact
   * - DR-3
     - ``power``, ``mbist``
     - power down and up in mid-traffic and with the stream idle, MBIST with
       the trailer domain off (trailer results read not run)
   * - DR-4
     - ``template``
     - template sent while off, straddling power-up, cleared by MBIST, then a
       complete load that turns the overlay on
   * - DR-5
     - ``workload``, ``runs``
     - full-rate stream over many ring wraps, every beat compared
   * - DR-6
     - ``runs``
     - configuration packets of 0 to 15 beats between back-to-back 511-beat
       rows
   * - DR-7
     - ``runs``
     - back-to-back 511-beat rows, 1-beat and 3-beat rows, a 255-beat row
       followed by a 2,100-cycle gap
   * - DR-8
     - ``runs``
     - missing TLAST before a 3,000-cycle blank, a 2,100-cycle gap inside a
       row, 200 one-beat rows (queue overflow) and an exact frame after them,
       then the queue empty for 2,700 cycles or more
   * - DR-9
     - ``polar``
     - edges from a radius of 113 pixels up, across the floor, at full rate,
       with floors of 128, 60, 0 and 140 (the first three give one result)
   * - DR-10
     - ``frames``
     - 465 cycles of blanking, overlay window, alpha and tile base changed
       every frame
   * - DR-13, DR-14
     - ``workload``
     - the testbench prints ``hitch_cycles``, ``search_start_ns`` and
       ``search_end_ns`` from this run
   * - DR-15
     - ``power_owed``
     - loses power-good with 8 bursts owed at a first-beat latency of 255,
       returns it 8 cycles later, then two exact overlay frames at alpha 96
       and a power-down
   * - DR-16
     - ``odd_rows``
     - back-to-back rows of 101, 67, 69, 99 and 255 beats at full rate,
       some 11,400 words, every beat at latency 2,056
   * - DR-17
     - ``reset_handshake``
     - ``core_rst_n`` while an address waits on a held ``axi_arready``, then
       two exact overlay frames
   * - DR-18
     - ``tile_refresh``
     - a 128 by 48 pixel overlay at 0 degrees from one tile base in two
       frames with the fabric's image switched between them, then MBIST and
       the picture again
   * - DR-19
     - ``config_timing``
     - a packet 580 cycles into a frame moves the kingpin, the hitch region,
       the rotation centre and the overlay window, all first seen in the next
       frame
   * - DR-20
     - ``polar_restart``
     - the source restarts at row 230 of a hitch region of rows 200 to 260,
       and the next frame's search must see only its own edges

DR-11 and DR-12 concern the floorplan and the correlator's area and are not
covered by a simulation case.

Cases beyond the verification document
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``search``
     - peaks of some 3,000 on twenty ribs over an even grey, where ``4n``
       passes 1,024 and ``m`` is +1, a peak at ``k*`` = 127, radius bits in
       both halves of the polar words, and a search with threshold 0. Then a
       line 68 to 72 rows below the kingpin, whose edges lie between 98 and
       100 degrees, with a template that peaks at the last candidate and
       scores any edge moved into bins 380 to 382
   * - ``overlay``
     - a frame whose overlay leaves before any tile can return, so that
       ``underrun_count`` is the number of drawn pixels, then a map of 32 by
       16 tiles drawn from tile column 15 to 31, two overlay rows that the
       walker takes back to back, and after a power cycle a
       search at 0 degrees with two frames drawn at it from two tile bases.
       Then map rows 24 to 31, which use cache entries 60 and 63 of two tag
       groups, and a frame of 1,428 drawn pixels while ``axi_arready`` is
       held low, so that ``underrun_count`` passes 1,023
   * - ``power``
     - beyond DR-1 and DR-3, power-good falls while an address waits on a
       held ``axi_arready`` and ``core_rst_n`` follows in the next cycle,
       before the sequencer sees the loss. Two exact overlay frames and a
       power-down follow.
   * - ``tap``
     - beyond IDCODE, BYPASS and STATUS, a ``trst_n`` while ``tdo`` is high,
       as the testbench's own TAP checks leave it
   * - ``short_rows``
     - as the starved frame of ``overlay``, with rows of 16 beats, so that the
       overlay begins 64 cycles after its start of frame, and every drawn
       pixel must count as an underrun. The remapper once drew no frame whose
       setup ended after its first overlay beat
       (``STATUS read 0 is 752806000002501f, expected 000806018002501f``).
   * - ``snapshot_reset``
     - two STATUS reads while ``core_rst_n`` is held low (kind 12). Neither
       may show the ready bit. The TAP once showed it for one of them,
       because the core reset cleared the snapshot acknowledge, which then
       equalled the toggled request
       (``snapshot 0 of instruction 0110 ready while clk_core is in reset``).

Stimulus kinds 13 and 14 (a held ``axi_arready`` and the second image) are
described in the verification document. Kind 12, beyond it, holds ``core_rst_n`` low
for ``data[15:0]`` cycles of ``clk_core`` while the testbench reads STATUS
twice, each read starting 100 cycles after the previous one ends, and
requires that neither read is ready.
"""


def registered():
    """Case builders and README sections of this module and of the case modules
    beside it. The modules import this one, so it is registered under its own
    name first."""
    sys.modules.setdefault("gen_cases", sys.modules[__name__])
    import cases_control
    import cases_overlay
    return (CASE_LIST + cases_control.CASES + cases_overlay.CASES,
            README_COVERAGE + cases_control.README + "\n" + cases_overlay.README)


def write_readme(summaries, coverage):
    lines = [README_HEAD,
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Case", "     - Pixel beats in", "     - Beats out", "     - Cycles",
             "     - Searches", "     - Trailer drawn at"]
    for summary in summaries:
        searches = ", ".join(f"{phi8} ({score})" for phi8, score in summary["hitch"]) or "none"
        angles = sorted(set(summary["angles"]))
        drawn = ", ".join(f"{8 * angle:g}" for angle in angles) or "not drawn"
        lines += [f"   * - ``{summary['name']}``", f"     - {summary['beats']:,}",
                  f"     - {summary['outputs']:,}",
                  f"     - {summary['cycles']:,} ({summary['high_cycles']:,})",
                  f"     - {searches}", f"     - {drawn}"]
    lines.append(coverage)
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main(names):
    summaries = []
    makers, coverage = registered()
    for make in makers:
        name = make.__name__[len("case_"):]
        if names and name not in names:
            continue
        case = make()
        case.write()
        summary = case.summary()
        summaries.append(summary)
        print(" ".join(f"{key}={value}" for key, value in summary.items()))
    if not names:
        write_readme(summaries, coverage)


if __name__ == "__main__":
    main(sys.argv[1:])
