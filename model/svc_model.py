import heapq

L = 2056
QUEUE_ENTRIES = 32
TEMPLATE_WORDS = 160
POLAR_BINS = 400
CANDIDATES = 241
LOOKAHEAD_ROWS = 4
SAMPLE_LEAD = 37
EARLY_SAMPLE = 600
SAMPLE_MARGIN = 8
HITCH_BOUND = 1500
POLAR_CLEAR = 256
OUTPUT_COPIES = 2

A = [11520, 6801, 3593, 1824, 916, 458, 229, 115, 57, 29, 14, 7, 4, 2]

FRAME_WIDTH = 0x01
HITCH_COLS = 0x02
HITCH_ROWS = 0x03
KINGPIN = 0x04
EDGE = 0x05
RADIUS = 0x06
CONTROL = 0x07
OVERLAY_ROWS = 0x10
OVERLAY_COLS = 0x11
ROT_CENTER = 0x12
MAP_ORIGIN = 0x13
BLEND = 0x14
TILE_BASE = 0x15
TILE_MAP = 0x16
TPL_START = 0x20
TPL_DATA0 = 0x21
TPL_DATA1 = 0x22
TPL_DATA2 = 0x23
STATUS_CLEAR = 0x30

INPUT_SET = (FRAME_WIDTH, HITCH_COLS, HITCH_ROWS, KINGPIN, EDGE, RADIUS, CONTROL)
OUTPUT_SET = (OVERLAY_ROWS, OVERLAY_COLS, ROT_CENTER, MAP_ORIGIN, BLEND, TILE_BASE, TILE_MAP)

RESET_VALUES = {
    FRAME_WIDTH: 320,
    HITCH_COLS: 0,
    HITCH_ROWS: 0,
    KINGPIN: 0,
    EDGE: 256,
    RADIUS: 128 | (1 << 12),
    CONTROL: 0,
    OVERLAY_ROWS: 0,
    OVERLAY_COLS: 0,
    ROT_CENTER: 0,
    MAP_ORIGIN: 0,
    BLEND: 128,
    TILE_BASE: 0,
    TILE_MAP: 0,
}

MBIST_ALL_PASS = 0x555555555
MBIST_DELAY_ONLY = 0x000000055


class Ambiguous(Exception):
    """The expected result depends on a timing the specification leaves open."""


def low(value, width):
    return value & ((1 << width) - 1)


def pair(value):
    return low(value, 12), low(value >> 12, 12)


def signed(value, width):
    value = low(value, width)
    return value - (1 << width) if value >> (width - 1) else value


def popcount(value):
    return bin(value).count("1")


# EDGE UNIT

def sobel(luma, x, y):
    gx = (luma[y - 1][x + 1] + 2 * luma[y][x + 1] + luma[y + 1][x + 1]) \
        - (luma[y - 1][x - 1] + 2 * luma[y][x - 1] + luma[y + 1][x - 1])
    gy = (luma[y + 1][x - 1] + 2 * luma[y + 1][x] + luma[y + 1][x + 1]) \
        - (luma[y - 1][x - 1] + 2 * luma[y - 1][x] + luma[y - 1][x + 1])
    return gx, gy


def is_edge(gx, gy, threshold):
    return abs(gx) + abs(gy) > threshold


def fold(X, Y):
    if X >= 0:
        return X, Y, 0
    if Y >= 0:
        return Y, -X, 23040
    return -Y, X, -23040


def cordic_vectoring(X, Y):
    x, y, z = fold(X, Y)
    x <<= 2
    y <<= 2
    for i in range(12):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    return z, (x * 9949) >> 16


def angle_bin(z):
    b = (z + 25600) >> 7
    return b if 0 <= b <= POLAR_BINS - 1 else None


def radius_floor(config):
    return max(low(config[RADIUS], 12), 128)


def radius_bit(r, floor, shift):
    if r < floor:
        return None
    rb = (r - floor) >> shift
    return rb if rb <= 63 else None


def polar_coordinates(x, y, kx, ky):
    return signed(ky - y, 13), signed(x - kx, 13)


def polar_point(x, y, config):
    kx, ky = pair(config[KINGPIN])
    X, Y = polar_coordinates(x, y, kx, ky)
    z, r = cordic_vectoring(X, Y)
    b = angle_bin(z)
    rb = radius_bit(r, radius_floor(config), low(config[RADIUS] >> 12, 3))
    if b is None or rb is None:
        return None
    return b, rb


def edge_pixels(luma, config):
    hx0, hx1 = pair(config[HITCH_COLS])
    hy0, hy1 = pair(config[HITCH_ROWS])
    threshold = low(config[EDGE], 11)
    for y in range(hy0 + 1, hy1):
        for x in range(2 * hx0 + 1, 2 * hx1 + 1):
            gx, gy = sobel(luma, x, y)
            if is_edge(gx, gy, threshold):
                yield x, y


def polar_map(luma, config, polar=None):
    """Set the edge bits of one hitch region into polar (400 words).

    Returns the map and the number of places where the block's holding
    register could lose a write, in which case the block's map differs from
    this definition (see polar_hazards)."""
    if polar is None:
        polar = [0] * POLAR_BINS
    bins = {}
    for x, y in edge_pixels(luma, config):
        point = polar_point(x, y, config)
        if point is not None:
            b, rb = point
            polar[b] |= 1 << rb
            bins[(x, y)] = b
    return polar, polar_hazards(bins)


def polar_hazards(bins):
    """Count beats whose writes could meet a held write of another word.

    The CORDIC's angle error reaches about 0.36 degree, so two neighbouring
    pixels at a radius of 128 or more can fall two bins apart, into one bank.
    The second pixel's write is then held for a cycle, and if the next beat
    writes another word of that bank, a write is lost. Both pairings of
    pixels into beats are tried because the pipeline's pairing is not
    specified."""
    hazards = 0
    rows = sorted({y for _, y in bins})
    xs = sorted({x for x, _ in bins})
    if not xs:
        return 0
    for offset in (0, 1):
        for y in rows:
            held = {}
            for x in range(xs[0] - 1 + offset, xs[-1] + 2, 2):
                writes = {}
                for pixel in (x, x + 1):
                    b = bins.get((pixel, y))
                    if b is not None:
                        writes.setdefault(b & 1, []).append(b >> 1)
                waiting, held = held, {}
                for bank, words in writes.items():
                    if bank in waiting and any(word != waiting[bank] for word in words):
                        hazards += 1
                    if len(words) == 2 and words[0] != words[1]:
                        held[bank] = words[1]
    return hazards


# HITCH SEARCH

def scores(template, polar):
    return [sum(popcount(template[b] & polar[b + k]) for b in range(TEMPLATE_WORDS))
            for k in range(CANDIDATES)]


def peak(S):
    k = max(range(CANDIDATES), key=lambda i: (S[i], -i))
    return k, S[k]


def refinement(S, k):
    if k == 0 or k == CANDIDATES - 1:
        return 0
    d = 2 * S[k] - S[k - 1] - S[k + 1]
    if d == 0:
        return 0
    n4 = 4 * (S[k + 1] - S[k - 1])
    if n4 >= 3 * d:
        return 2
    if n4 >= d:
        return 1
    if n4 > -d:
        return 0
    if n4 > -3 * d:
        return -1
    return -2


def hitch_angle(k, m):
    return max(-480, min(480, 4 * (k - 120) + m))


def search(template, polar):
    S = scores(template, polar)
    k, s0 = peak(S)
    return hitch_angle(k, refinement(S, k)), s0


# REMAPPER

def cordic_rotation(phi8):
    x, y, z = 9949, 0, phi8 * 32
    for i in range(14):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - A[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + A[i]
    return x, y


def overlay_gap(width):
    """Rows between a frame's hitch region and its overlay so that the search
    has ended when the angle is sampled, SAMPLE_LEAD cycles before row
    OR0 - LOOKAHEAD_ROWS leaves, with the rows back to back."""
    gap = 0
    while gap * width + L - (LOOKAHEAD_ROWS + 1) * width - SAMPLE_LEAD < HITCH_BOUND:
        gap += 1
    return gap


def in_overlay(row, col, config):
    or0, or1 = pair(config[OVERLAY_ROWS])
    oc0, oc1 = pair(config[OVERLAY_COLS])
    return or0 <= row <= or1 and oc0 <= col <= oc1


def map_pixel(x, y, config, cq, sq):
    cx, cy = pair(config[ROT_CENTER])
    ox, oy = pair(config[MAP_ORIGIN])
    width, height = pair(config[TILE_MAP])
    dx, dy = x - cx, y - cy
    u16 = ((ox << 14) + cq * dx + sq * dy) >> 10
    v16 = ((oy << 14) - sq * dx + cq * dy) >> 10
    ui, fu = u16 >> 4, u16 & 15
    vi, fv = v16 >> 4, v16 & 15
    if ui < 0 or ui + 1 >= 8 * width or vi < 0 or vi + 1 >= 4 * height:
        return None
    return ui, fu, vi, fv


def tile_address(u, v, config):
    width = pair(config[TILE_MAP])[0]
    tile = (config[TILE_BASE] << 8) + 64 * ((v >> 2) * width + (u >> 3))
    return tile + 2 * (8 * (v & 3) + (u & 7))


def tile_pixel(memory, u, v, config):
    address = tile_address(u, v, config)
    word = memory.get(address >> 3, 0)
    value = (word >> (8 * (address & 7))) & 0xFFFF
    return value & 0xFF, (value >> 8) & 15, (value >> 12) & 15


def bilinear(a, b, c, d, fu, fv):
    return (a * (16 - fu) * (16 - fv) + b * fu * (16 - fv)
            + c * (16 - fu) * fv + d * fu * fv + 128) >> 8


def trailer_pixel(memory, mapped, config):
    ui, fu, vi, fv = mapped
    corners = [tile_pixel(memory, ui + du, vi + dv, config)
               for dv in (0, 1) for du in (0, 1)]
    return tuple(bilinear(*(corner[channel] for corner in corners), fu, fv)
                 for channel in range(3))


# COMPOSITOR

def blend(alpha, trailer, tractor):
    return (alpha * trailer + (256 - alpha) * tractor + 128) >> 8


def composite(data, config, drawn, trailer):
    alpha = low(config[BLEND], 8)
    y0, u, y1, v = data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0xFF, data >> 24
    if drawn[0]:
        y0 = blend(alpha, trailer[0][0], y0)
        u = blend(alpha, 17 * trailer[0][1], u)
        v = blend(alpha, 17 * trailer[0][2], v)
    if drawn[1]:
        y1 = blend(alpha, trailer[1][0], y1)
    return y0 | u << 8 | y1 << 16 | v << 24


def remap_beat(data, row, col, config, memory, phi8):
    cq, sq = cordic_rotation(phi8)
    drawn, trailer = [False, False], [None, None]
    for i in range(2):
        mapped = map_pixel(2 * col + i, row, config, cq, sq)
        if mapped is not None:
            drawn[i] = True
            trailer[i] = trailer_pixel(memory, mapped, config)
    return composite(data, config, drawn, trailer), drawn


# RUN QUEUE

class RunQueue:
    def __init__(self):
        self.held = []          # [first, last] of runs in the queue
        self.current = None     # [first, last, kept]
        self.dropping = False
        self.ended = True

    def free_entries(self, cycle):
        self.held = [run for run in self.held if run[1] + L >= cycle]
        near = [run for run in self.held if abs(run[1] + L - cycle) <= 2]
        full = len(self.held) >= QUEUE_ENTRIES
        if near and (len(self.held) - len(near) >= QUEUE_ENTRIES) != full:
            raise Ambiguous(f"run queue entry frees within 2 cycles of a run start at {cycle}")
        return not full

    def accept(self, cycle, sof):
        """Take one pixel beat; return True when it is kept, and whether the queue overflowed."""
        starts = self.ended or sof or self.current is None or self.current[1] != cycle - 1
        overflow = False
        if starts:
            free = self.free_entries(cycle)
            if self.dropping:
                kept = sof and free
                self.dropping = not kept
            else:
                kept = free
                self.dropping = overflow = not free
            self.current = [cycle, cycle, kept]
            if kept:
                self.held.append(self.current)
        else:
            self.current[1] = cycle
        self.ended = False
        return self.current[2], overflow

    def end_row(self):
        self.ended = True


# SIMULATION

class Frame:
    def __init__(self, number, config, edge_active):
        self.number = number
        self.config = dict(config)
        self.edge_active = edge_active
        self.luma = {}
        self.result = None
        self.searched = False
        self.region_start = None
        self.region_done = False
        self.cleared_at = None


class Result:
    def __init__(self):
        self.outputs = []       # (cycle, data, sof, last)
        self.hitch = []         # (frame, phi8, score, cycle)
        self.status = []        # (word, mask)
        self.mbist = []
        self.output_sets = []   # (cycle, active output set) at each output start of frame
        self.dropped_beats = 0
        self.lost_beats = 0
        self.polar_hazards = 0
        self.drawn_pixels = 0
        self.accepted_beats = 0


STATUS_FIELDS = {
    "hitch_angle": (0, 11), "peak_score": (11, 14), "underrun_count": (25, 16),
    "hitch_valid": (41, 1), "template_valid": (42, 1), "staged_complete": (43, 1),
    "template_dropped": (44, 1), "row_too_long": (45, 1), "queue_overflow": (46, 1),
    "polar_overflow": (47, 1), "axi_error": (48, 1), "power_lost": (49, 1),
    "power_state": (50, 3), "hitch_cycles": (53, 11),
}

STICKY = ("template_dropped", "row_too_long", "queue_overflow", "polar_overflow",
          "axi_error", "power_lost")


def field_mask(*names):
    mask = 0
    for name in names:
        lsb, width = STATUS_FIELDS[name]
        mask |= ((1 << width) - 1) << lsb
    return mask


DEFAULT_MASK = field_mask(*(name for name in STATUS_FIELDS if name != "hitch_cycles"))


class Model:
    """Event-driven model of the block.

    Events are tuples sorted by cycle:
      ("beat", cycle, data, sof, config, last)  accepted stream beat
      ("power_up", cycle)                       trailer domain on and released
      ("power_down", cycle, done)               request falls at cycle, ack low at done
      ("power_lost", cycle, requested)          pwr_trl_good falls
      ("core_reset", cycle, length)
      ("status", cycle, mask)
      ("mbist", cycle, length[, read])          read False: started without a result read
      ("mbist_read", cycle)                     MBIST_RESULT read on its own
      ("axi_disturb", cycle)                    tile traffic whose fate is unknown
      ("axi_error", cycle)                      an error response has been given
      ("image", cycle, index)                   the fabric memory switches to image index
    """

    def __init__(self, tiles=None, second=None):
        self.images = [dict(tiles or {}), dict(second or {})]
        self.memory = self.images[0]
        self.image_changed = None
        self.out_sof = None
        self.result = Result()
        self.output_copies = []
        self.power_changes = []     # (cycle, trailer on) in order
        self.reset_core(0)

    def reset_core(self, cycle):
        self.pending = dict(RESET_VALUES)
        self.active_in = dict(RESET_VALUES)
        self.active_out = dict(RESET_VALUES)
        self.row = self.col = 0
        self.frame = None
        self.frame_number = 0
        self.frames = {}
        self.starts = {}            # frame: (start, kept start before, a start dropped between)
        self.last_kept = None
        self.start_dropped = False
        self.copy_log = []          # ("push", cycle, copy) and ("take", cycle)
        self.queue = RunQueue()
        self.scheduled = []
        self.template_valid = False
        self.staged_complete = False
        self.templates = [[0] * TEMPLATE_WORDS, [0] * TEMPLATE_WORDS]
        self.active_template = 0
        self.packet = None
        self.sticky = dict.fromkeys(STICKY, False)
        self.underrun_known = True
        self.trailer_on = False
        self.trailer_since = None
        self.epoch = 0
        self.down_window = None
        self.down_epoch = None
        self.draw_before_down = False
        self.out_frame_down = False
        self.valid_at_sof = False
        self.polar = [0] * POLAR_BINS
        self.polar_ready = cycle
        self.searches = []
        self.last_result = None
        self.in_flight_last = None
        self.staged_word = 0
        self.mbist_result = 0
        self.mbist_done = cycle
        self.swap_settled = cycle

    # helpers

    def finish_search(self):
        start, frame, phi8, score = self.searches.pop(0)
        frame.result = (phi8, score, self.epoch)
        self.last_result = (phi8, score)
        self.result.hitch.append((frame.number, phi8, score, start))

    def advance(self, cycle):
        """Send every output beat and finish every search due before cycle."""
        while True:
            output = self.scheduled[0][0] if self.scheduled else None
            done = self.searches[0][0] + HITCH_BOUND if self.searches else None
            if done is not None and done < cycle and (output is None or done <= output):
                self.finish_search()
            elif output is not None and output < cycle:
                self.emit(*heapq.heappop(self.scheduled))
            else:
                return

    def check_search_quiet(self, cycle, what):
        for start, _, _, _ in self.searches:
            if start < cycle < start + HITCH_BOUND:
                raise Ambiguous(f"{what} at {cycle} while a search started at {start} may be running")

    def power_off(self, cycle, lost_request=False):
        self.power_changes.append((cycle, False))
        self.down_epoch = self.epoch
        self.draw_before_down = self.template_valid and self.trailer_on
        if self.searches:
            for start, _, _, _ in self.searches:
                if cycle > start + 300:
                    raise Ambiguous(f"power off at {cycle} during the search started at {start}")
            self.searches = []
        self.trailer_on = False
        self.template_valid = False
        self.staged_complete = False
        self.last_result = None
        self.epoch += 1
        self.mbist_result &= MBIST_DELAY_ONLY
        if lost_request:
            self.sticky["power_lost"] = True
        if self.packet is not None:
            self.packet["broken"] = True

    # stream

    def accept_beat(self, cycle, data, sof, is_config, last):
        self.result.accepted_beats += 1
        if is_config:
            self.accept_config(cycle, data, last)
        else:
            self.accept_pixel(cycle, data, sof, last)

    def accept_config(self, cycle, data, last):
        address, value = data >> 24, data & 0xFFFFFF
        if address in INPUT_SET or address in OUTPUT_SET:
            self.pending[address] = value
        elif address == STATUS_CLEAR:
            if value & 1:
                self.sticky = dict.fromkeys(STICKY, False)
                self.underrun_known = True
        elif TPL_START <= address <= TPL_DATA2:
            self.template_beat(cycle, address, value)
        if last and self.packet is not None:
            self.end_packet(cycle)

    def template_beat(self, cycle, address, value):
        if address == TPL_START:
            self.packet = {"start": cycle, "words": 0, "broken": not self.trailer_on}
        if not self.trailer_on:
            self.sticky["template_dropped"] = True
            return
        if self.down_window and self.down_window[0] - 2 <= cycle <= self.down_window[1] + 2:
            raise Ambiguous(f"template beat at {cycle} during a power-down")
        if cycle <= self.swap_settled:
            raise Ambiguous(f"template beat at {cycle} before a swap that met a search has settled")
        if self.packet is None:
            return
        staged = self.templates[1 - self.active_template]
        if address == TPL_DATA0:
            self.staged_word = (self.staged_word & ~0xFFFFFF) | value
        elif address == TPL_DATA1:
            self.staged_word = (self.staged_word & ~(0xFFFFFF << 24)) | value << 24
        elif address == TPL_DATA2:
            word = (self.staged_word & ((1 << 48) - 1)) | (value & 0xFFFF) << 48
            if self.packet["words"] < TEMPLATE_WORDS:
                staged[self.packet["words"]] = word
            self.packet["words"] += 1

    def end_packet(self, cycle):
        packet, self.packet = self.packet, None
        if self.trailer_since is not None and self.trailer_since > packet["start"]:
            packet["broken"] = True
        if not packet["broken"] and self.trailer_on and packet["words"] == TEMPLATE_WORDS:
            self.staged_complete = True

    def start_frame(self, cycle):
        cut = self.frame
        cleared = cut is not None and cut.region_start is not None and not cut.region_done
        if cleared:
            self.polar = [0] * POLAR_BINS
        for address in INPUT_SET:
            self.active_in[address] = self.pending[address]
        if self.active_in[CONTROL] & 2 and self.staged_complete:
            # A search still running keeps the template of its region, so the
            # memories may trade places only once it ends.
            for start, _, _, _ in self.searches:
                self.swap_settled = max(self.swap_settled, start + HITCH_BOUND)
            self.active_template = 1 - self.active_template
            self.template_valid = True
            self.staged_complete = False
            self.active_in[CONTROL] &= ~2
            self.pending[CONTROL] &= ~2
        self.frame_number += 1
        self.frame = Frame(self.frame_number, self.active_in, self.trailer_on)
        if cleared:
            self.frame.cleared_at = cycle
        self.frames[self.frame_number] = self.frame
        self.row = self.col = 0

    def accept_pixel(self, cycle, data, sof, last):
        if sof:
            self.start_frame(cycle)
        row, col = self.row, self.col
        if col >= low(self.active_in[FRAME_WIDTH], 10):
            self.sticky["row_too_long"] = True
        kept, overflow = self.queue.accept(cycle, sof)
        if overflow:
            self.sticky["queue_overflow"] = True
        if sof and kept:
            self.copy_output_set(cycle)
        if sof:
            self.note_start(cycle, kept)
        if kept:
            number = self.frame.number if self.frame else None
            heapq.heappush(self.scheduled, (cycle + L, data, sof, last, number, row, col))
            self.in_flight_last = cycle
        else:
            self.result.dropped_beats += 1
        if last:
            self.row, self.col = row + 1, 0
            self.queue.end_row()
        else:
            self.col = col + 1
        if self.frame is not None:
            self.hitch_region_beat(cycle, data, row, col)

    def copy_output_set(self, cycle):
        copy = {address: self.pending[address] for address in OUTPUT_SET}
        if len(self.output_copies) < OUTPUT_COPIES:
            self.output_copies.append(copy)
        else:
            self.output_copies[-1] = copy
        self.copy_log.append(("push", cycle, copy))

    def note_start(self, cycle, kept):
        if not kept:
            self.start_dropped = True
            return
        self.starts[self.frame.number] = (cycle, self.last_kept, self.start_dropped)
        self.last_kept = cycle
        self.start_dropped = False

    def hitch_region_beat(self, cycle, data, row, col):
        frame = self.frame
        config = frame.config
        hx0, hx1 = pair(config[HITCH_COLS])
        hy0, hy1 = pair(config[HITCH_ROWS])
        if not (hy0 <= row <= hy1 and hx0 <= col <= hx1) or not frame.edge_active:
            return
        if hy_rows(config) < 3 or hx_beats(config) < 2:
            return
        if not self.trailer_on:
            frame.edge_active = False
            return
        if frame.region_start is None:
            frame.region_start = cycle
            if cycle < self.polar_ready + POLAR_CLEAR:
                raise Ambiguous(f"hitch region of frame {frame.number} starts at {cycle}, "
                                f"too soon after a polar clear at {self.polar_ready}")
        # The first edge is binned once row HY0 + 2 arrives.
        if frame.cleared_at is not None and row >= hy0 + 2 and cycle < frame.cleared_at + POLAR_CLEAR:
            raise Ambiguous(f"row {row} of frame {frame.number} at {cycle}, too soon after "
                            f"the polar clear at its start of frame {frame.cleared_at}")
        line = frame.luma.setdefault(row, {})
        line[2 * col] = data & 0xFF
        line[2 * col + 1] = (data >> 16) & 0xFF
        if row == hy1 and col == hx1:
            self.end_region(cycle, frame)

    def end_region(self, cycle, frame):
        frame.region_done = True
        _, hazards = polar_map(frame.luma, frame.config, self.polar)
        self.result.polar_hazards += hazards
        if frame.config[CONTROL] & 1 and self.template_valid and self.trailer_on:
            template = self.templates[self.active_template]
            if None in template:
                raise Ambiguous("search over a template that MBIST overwrote")
            phi8, score = search(template, self.polar)
            frame.searched = True
            self.searches.append((cycle, frame, phi8, score))
            self.polar = [0] * POLAR_BINS
            self.polar_ready = cycle + HITCH_BOUND
        else:
            self.polar = [0] * POLAR_BINS
            self.polar_ready = max(self.polar_ready, cycle)

    # output side

    def latest_result(self, number):
        for earlier in range(number - 1, 0, -1):
            result = self.frames[earlier].result if earlier in self.frames else None
            if result is not None:
                return result
        return None

    def frame_angle(self, number, epoch):
        """A frame whose overlay starts within the gap of its own search, or in
        rows 0 to 3, may be drawn at its own result or at the one before,
        depending on the search time, so it is refused unless both agree."""
        frame = self.frames.get(number)
        if frame is None:
            return None
        result = self.latest_result(number)
        if frame.searched:
            hy1 = pair(frame.config[HITCH_ROWS])[1]
            or0 = pair(self.active_out[OVERLAY_ROWS])[0]
            width = low(frame.config[FRAME_WIDTH], 10)
            own = frame.result
            if own is None:
                raise Ambiguous(f"frame {number} overlays before its search can be done")
            if or0 < LOOKAHEAD_ROWS or or0 < hy1 + overlay_gap(width):
                if result is None or (result[0], result[2]) != (own[0], own[2]):
                    raise Ambiguous(f"frame {number} overlays within the gap of its own search")
            result = own
        if result is None:
            return None
        return result[0] if result[2] == epoch else None

    def emit(self, cycle, data, sof, last, number, row, col):
        if sof:
            keep = self.keeps_active(number)
            if self.output_copies and not keep:
                self.active_out.update(self.output_copies.pop(0))
                self.copy_log.append(("take", cycle))
            self.out_sof = cycle
            self.result.output_sets.append((cycle, dict(self.active_out)))
            self.valid_at_sof = self.template_valid
            self.out_frame_down = False
        out = data
        config = self.active_out
        if in_overlay(row, col, config) and config[BLEND] & 0x100 and number is not None:
            window = self.down_window
            near_down = bool(window) and window[0] - 64 <= cycle <= window[1] + 64 \
                and self.draw_before_down
            drawable = self.template_valid and self.trailer_on and not self.out_frame_down
            if near_down:
                phi8 = self.frame_angle(number, self.down_epoch)
                if phi8 is not None:
                    blended, _ = remap_beat(data, row, col, config, self.memory, phi8)
                    if blended != data:
                        raise Ambiguous(f"overlay beat at {cycle} near a power-down")
                    self.underrun_known = False
            elif self.trailer_on and self.template_valid != self.valid_at_sof:
                self.check_valid_change(cycle, data, row, col, number)
            elif drawable:
                phi8 = self.frame_angle(number, self.epoch)
                if phi8 is not None:
                    self.check_image(cycle)
                    out, drawn = remap_beat(data, row, col, config, self.memory, phi8)
                    self.result.drawn_pixels += sum(drawn)
        self.result.outputs.append((cycle, out, sof, last))

    # early sampling

    def powered(self, first, last):
        on = False
        for cycle, state in self.power_changes:
            if cycle <= first:
                on = state
            elif cycle <= last:
                return False
        return on

    def sampled_view(self, moment):
        """Replay the copy queue up to moment with every earlier frame's copy
        taken by then, and return the queued copies and the active set."""
        copies, active = [], dict(RESET_VALUES)
        log = [entry for entry in self.copy_log if entry[0] == "take" or entry[1] < moment]
        for kind, _, *copy in sorted(log, key=lambda entry: min(entry[1], moment)):
            if kind == "take":
                if copies:
                    active.update(copies.pop(0))
            elif len(copies) < OUTPUT_COPIES:
                copies.append(copy[0])
            else:
                copies[-1] = copy[0]
        return copies, active

    def sampled_with_active(self, start, moment):
        if not self.powered(start, moment):
            return False
        copies, _ = self.sampled_view(moment)
        return not copies

    def keeps_active(self, number):
        """A frame sampled with the active set keeps it at its output start
        of frame, and copies queued after the sampling leave it for the next
        frame. Every reading of the sampling moment is tried, and a frame
        whose set depends on the reading is refused."""
        start = self.starts.pop(number, None)
        if start is None:
            return False
        begin, previous, dropped = start
        own = begin + EARLY_SAMPLE
        moments = {own}
        if previous is not None:
            arrives = previous + L - SAMPLE_LEAD
            moments = {max(own, arrives)}
            if arrives - SAMPLE_MARGIN <= own <= previous + L + SAMPLE_MARGIN:
                moments |= {own, arrives}

            # A dropped start in between, or a previous start from before the
            # trailer came on, leaves open which frame counts as the previous
            # one, and the remapper then samples at the frame's own moment.
            if dropped or not self.powered(previous - SAMPLE_MARGIN, begin):
                moments.add(own)
        readings = {self.sampled_with_active(first, moment + shift)
                    for moment in moments for shift in (-SAMPLE_MARGIN, SAMPLE_MARGIN)
                    for first in (begin - SAMPLE_MARGIN, begin + SAMPLE_MARGIN)}
        if len(readings) > 1 and self.output_copies:
            raise Ambiguous(f"frame {number} started at {begin} is sampled with the active set "
                            f"under one reading of its sampling moment only")
        return readings == {True}

    def check_image(self, cycle):
        """Tiles of a frame may be fetched from one cycle of L before its
        output start of frame on, so a switch of the fabric's image in that
        time leaves the frame's picture open."""
        changed = self.image_changed
        if changed is not None and self.out_sof is not None and self.out_sof - L < changed <= cycle:
            raise Ambiguous(f"overlay beat at {cycle} drawn from tiles fetched around an image switch at {changed}")

    def check_valid_change(self, cycle, data, row, col, number):
        """The specification does not say when a frame samples template_valid,
        so an overlay beat that would be drawn under one reading only is refused."""
        phi8 = self.frame_angle(number, self.epoch)
        if phi8 is not None and remap_beat(data, row, col, self.active_out, self.memory,
                                           phi8)[0] != data:
            raise Ambiguous(f"overlay beat at {cycle} after template_valid changed in its frame")

    # status

    def status_word(self):
        fields = dict.fromkeys(STATUS_FIELDS, 0)
        if self.trailer_on and self.last_result is not None:
            phi8, score = self.last_result
            fields["hitch_angle"] = low(phi8, 11)
            fields["peak_score"] = score
            fields["hitch_valid"] = 1
        fields["template_valid"] = int(self.template_valid)
        fields["staged_complete"] = int(self.staged_complete)
        for name in STICKY:
            fields[name] = int(self.sticky[name])
        fields["power_state"] = 2 if self.trailer_on else 0
        word = 0
        for name, value in fields.items():
            word |= value << STATUS_FIELDS[name][0]
        return word

    # main loop

    def run(self, events):
        for event in sorted(events, key=lambda event: event[1]):
            kind, cycle = event[0], event[1]
            self.advance(cycle)
            if kind == "beat":
                self.accept_beat(cycle, *event[2:])
            elif kind == "power_up":
                self.power_changes.append((cycle, True))
                self.trailer_on = True
                self.trailer_since = cycle
                self.epoch += 1
                self.polar = [0] * POLAR_BINS
                self.polar_ready = max(self.polar_ready, cycle)
            elif kind == "power_down":
                self.down_window = (cycle, event[2])
                self.out_frame_down = True
                self.power_off(cycle)
            elif kind == "power_lost":
                self.down_window = (cycle, cycle)
                self.out_frame_down = True
                self.power_off(cycle, lost_request=event[2])
            elif kind == "core_reset":
                self.core_reset(cycle, event[2])
            elif kind == "status":
                self.check_search_quiet(cycle, "status read")
                mask = event[2]
                if not self.underrun_known:
                    mask &= ~field_mask("underrun_count")
                self.result.status.append((self.status_word() & mask, mask))
            elif kind == "mbist":
                self.mbist(cycle, *event[2:])
            elif kind == "mbist_read":
                if cycle < self.mbist_done:
                    raise Ambiguous(f"MBIST result read at {cycle} before the March ends at {self.mbist_done}")
                self.result.mbist.append(self.mbist_result)
            elif kind == "axi_disturb":
                self.underrun_known = False
            elif kind == "axi_error":
                self.sticky["axi_error"] = True
            elif kind == "image":
                self.memory = self.images[event[2]]
                self.image_changed = cycle
        self.advance(float("inf"))
        return self.result

    def core_reset(self, cycle, length):
        near = [entry for entry in self.scheduled if abs(entry[0] - cycle) <= 3]
        if near:
            raise Ambiguous(f"core reset at {cycle} with an output beat at {near[0][0]}")
        self.result.lost_beats += len(self.scheduled)
        self.check_search_quiet(cycle, "core reset")
        self.power_changes.append((cycle, False))
        self.searches = []
        self.output_copies = []
        self.reset_core(cycle)
        self.out_frame_down = False

    def mbist(self, cycle, length, read=True):
        if self.in_flight_last is not None and self.in_flight_last > cycle - L:
            raise Ambiguous(f"MBIST at {cycle} with beats in the delay line")
        self.check_search_quiet(cycle, "MBIST")
        self.mbist_result = MBIST_ALL_PASS if self.trailer_on else MBIST_DELAY_ONLY
        self.mbist_done = cycle + length
        if read:
            self.result.mbist.append(self.mbist_result)
        self.template_valid = False
        self.staged_complete = False
        if self.trailer_on:
            self.templates = [[None] * TEMPLATE_WORDS, [None] * TEMPLATE_WORDS]
            self.polar = [0] * POLAR_BINS
            self.polar_ready = max(self.polar_ready, cycle + length)


def hy_rows(config):
    hy0, hy1 = pair(config[HITCH_ROWS])
    return hy1 - hy0 + 1


def hx_beats(config):
    hx0, hx1 = pair(config[HITCH_COLS])
    return hx1 - hx0 + 1


def simulate(events, tiles=None, second=None):
    return Model(tiles, second).run(events)
