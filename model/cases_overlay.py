import gen_cases as gen
import svc_model as svc
from gen_cases import Case, overlay_writes, send_frame

SEARCH_ANGLE = 4.0
WIDE_MAP = dict(center=(120, 5), origin=(128, 32), tiles=(32, 16))


def gradient_rows(width, rows, seed=0):
    """Tractor map as beat words, its luma kept below 128."""
    frame = []
    for row in range(rows):
        line = []
        for col in range(width):
            y0 = 30 + (60 * col) // width + (row + seed) % 32
            u = (col * 7 + row * 3 + seed) & 0xFF
            v = (col * 3 + row * 11 + 64) & 0xFF
            line.append(y0 | u << 8 | (y0 + 1) << 16 | v << 24)
        frame.append(line)
    return frame


def bright_tiles(words=4096, seed=0x2345):
    """Trailer map whose luma lies from 128 to 223, above every tractor luma
    of gradient_rows, each 16-bit pixel a distinct value."""
    memory = {}
    for index in range(words):
        word = 0
        for half in range(4):
            value = ((index * 4 + half) * 40499 + seed) % (96 * 256)
            word |= (128 + (value >> 8) | (value & 0xFF) << 8) << (16 * half)
        memory[index] = word
    return memory


def search_first(case, angle=SEARCH_ANGLE, template=None):
    """Power up, load and swap in a template, and search one frame."""
    scene = gen.SMALL
    stimulus = case.stimulus
    gen.power_on(stimulus)
    stimulus.template(template or scene.template())
    stimulus.packet(scene.input_writes(control=3))
    stimulus.idle(40)
    send_frame(stimulus, scene.frame(angle), row_gap=8)
    stimulus.idle(3000)


def no_search(width):
    return gen.SMALL.input_writes(control=0, changes={svc.FRAME_WIDTH: width})


def output_frames(result):
    """Yield (index, frame, row, col) of every output beat."""
    frame, row, col = -1, 0, 0
    for index, (_, _, sof, last) in enumerate(result.outputs):
        if sof:
            frame, row, col = frame + 1, 0, 0
        yield index, frame, row, col
        row, col = (row + 1, 0) if last else (row, col + 1)


def drawn_in_window(config, phi8, row, col):
    cq, sq = svc.cordic_rotation(phi8)
    if not (svc.in_overlay(row, col, config) and config[svc.BLEND] & 0x100):
        return (False, False)
    return tuple(svc.map_pixel(2 * col + i, row, config, cq, sq) is not None for i in (0, 1))


def check_window_drawn(case, frames):
    """Every pixel of each listed output frame's window must be drawn."""
    phi8 = case.result.hitch[-1][1]
    for frame in frames:
        config = case.result.output_sets[frame][1]
        (or0, or1), (oc0, oc1) = (svc.pair(config[svc.OVERLAY_ROWS]),
                                  svc.pair(config[svc.OVERLAY_COLS]))
        for row in range(or0, or1 + 1):
            for col in range(oc0, oc1 + 1):
                assert drawn_in_window(config, phi8, row, col) == (True, True), \
                    f"{case.name}: frame {frame} row {row} column {col} not drawn"


# FIRST OVERLAY ROWS

def case_overlay_top_rows():
    """Overlays that start in output rows 0 to 2 of back-to-back rows of 200
    beats, drawn at the angle of an earlier search."""
    case = Case("overlay_top_rows", gen.tile_memory())
    stimulus = case.stimulus
    search_first(case)
    width = 200
    tractor = gradient_rows(width, 14)
    for or0, latency in ((0, 40), (1, 60), (2, 60)):
        window = dict(WIDE_MAP, rows=(or0, or0 + 9), cols=(10, 109), alpha=160)
        stimulus.packet(no_search(width) + overlay_writes(**window))
        stimulus.axi(latency)
        stimulus.idle(100)
        send_frame(stimulus, tractor)
        stimulus.idle(3000)
    stimulus.idle(svc.L)
    stimulus.status()
    stimulus.end()
    case.angles = [SEARCH_ANGLE]
    case.run()
    gen.check_angles(case)
    check_window_drawn(case, (1, 2, 3))
    return case


# SHORT ROW INSIDE THE OVERLAY ROWS

def case_overlay_short_row():
    """Rows of 300 beats with an overlay from column 240, where row 8 ends
    before the window's first column."""
    case = Case("overlay_short_row", gen.tile_memory())
    stimulus = case.stimulus
    search_first(case)
    window = dict(WIDE_MAP, rows=(5, 12), cols=(240, 299), center=(540, 9), alpha=128)
    tractor = gradient_rows(300, 14)
    for short in (239, 200):
        stimulus.packet(no_search(320) + overlay_writes(**window))
        stimulus.axi(40)
        stimulus.idle(100)
        send_frame(stimulus, tractor[:8] + [tractor[8][:short]] + tractor[9:])
        stimulus.idle(3000)
    stimulus.idle(svc.L)
    stimulus.status()
    stimulus.end()
    case.angles = [SEARCH_ANGLE]
    case.run()
    gen.check_angles(case)
    check_window_drawn(case, (1, 2))
    return case


# NEXT FRAME'S OUTPUT SET

def case_overlay_next_set():
    """Overlays that reach the last beats of their frame, each followed at
    once by a frame whose output set has another map or none."""
    case = Case("overlay_next_set", gen.tile_memory())
    stimulus = case.stimulus
    search_first(case)
    stimulus.packet(no_search(320))
    stimulus.axi(40)

    # Frames of 257-beat rows with the window in the last five beats of rows
    # 9 to 14, each followed 8 cycles after its last beat by a frame whose
    # output set holds the reset values.
    corner = overlay_writes(rows=(9, 14), cols=(252, 256), center=(508, 12), origin=(12, 300),
                            alpha=200, tiles=(3, 154))
    cleared = [(address, svc.RESET_VALUES[address]) for address in svc.OUTPUT_SET]
    tractor = gradient_rows(257, 15)
    stimulus.packet(corner)
    stimulus.idle(100)
    for _ in range(3):
        send_frame(stimulus, tractor)
        stimulus.packet(cleared)
        send_frame(stimulus, tractor, between=lambda row: corner if row == 2 else None)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # A window up to the end of rows 3 to 9 whose last 36 beats lie beyond the
    # map's width, followed at once by a frame with a wider map, which would
    # draw most of them
    last_rows = overlay_writes(rows=(3, 9), cols=(129, 241), center=(370, 6), origin=(150, 16),
                               alpha=128, tiles=(24, 8))
    wider_map = overlay_writes(rows=(5, 9), cols=(20, 100), center=(120, 7), origin=(64, 16),
                               alpha=128, tiles=(32, 8))
    tractor = gradient_rows(242, 10, seed=5)
    stimulus.packet(last_rows)
    stimulus.idle(100)
    send_frame(stimulus, tractor, between=lambda row: wider_map if row == 1 else None)
    send_frame(stimulus, tractor)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [SEARCH_ANGLE]
    case.run()
    gen.check_angles(case)
    check_window_drawn(case, (1, 3, 5))
    return case


# FABRIC RESET IN A DRAWN OVERLAY

STEEP_PHI8 = -80


def steered_template(phi8):
    """A template whose peak over the SMALL scene at 0 degrees lies at phi8."""
    scene = gen.SMALL
    polar, _ = svc.polar_map(gen.region_luma(scene.frame(0.0)), scene.config)
    shift = 120 + phi8 // 4
    return [polar[b + shift] for b in range(svc.TEMPLATE_WORDS)]


def allow_tractor_after_resets(case, phi8, margin=4):
    """Mark every drawn pixel that leaves from a fabric reset to the end of its
    output frame as one that may show the tractor map instead. Each reset must
    fall inside a drawn window."""
    result = case.result
    inputs = [data for kind, _, flags, data, _ in case.stimulus.events
              if kind == 0 and not flags & 2]
    assert len(inputs) == len(result.outputs), "every pixel beat must leave"
    beats = []
    for index, number, row, col in output_frames(result):
        config = result.output_sets[number][1]
        drawn = drawn_in_window(config, phi8, row, col)
        beats.append((number, drawn[0] | drawn[1] << 1))
    for durations in gen.DURATIONS.values():
        events, _ = gen.timeline(case.stimulus, durations)
        accepted = [event[1] for event in events if event[0] == "beat" and not event[4]]
        resets = [event[1] for event in events if event[0] == "axi_disturb"]
        for reset in resets:
            first = next(index for index, cycle in enumerate(accepted)
                         if cycle + svc.L >= reset - margin)
            frame = beats[first][0]
            before = [bits for number, bits in beats[:first] if number == frame and bits]
            after = [index for index in range(first, len(beats))
                     if beats[index][0] == frame and beats[index][1]]
            assert before and after, f"{case.name}: fabric reset at {reset} outside a drawn window"
            for index in after:
                case.tractor_allowed[index] = case.tractor_allowed.get(index, 0) | beats[index][1]
    for index, bits in case.tractor_allowed.items():
        data, tractor = result.outputs[index][1], inputs[index]
        for i in (0, 1):
            if bits >> i & 1 and (data >> 16 * i) & 0xFF == (tractor >> 16 * i) & 0xFF:
                raise svc.Ambiguous(f"{case.name}: beat {index} pixel {i} blends to its tractor luma")


def case_overlay_fabric_reset():
    """fabric_rst_n in a drawn overlay 120 beats wide, just before the walker
    starts a row, with four bursts outstanding and for 1,200 cycles, then an
    exact frame."""
    case = Case("overlay_fabric_reset", bright_tiles())
    stimulus = case.stimulus
    search_first(case, 0.0, steered_template(STEEP_PHI8))
    window = overlay_writes(rows=(6, 21), cols=(50, 169), center=(220, 14), origin=(128, 32),
                            alpha=255, tiles=(32, 16))
    tractor = gradient_rows(220, 28)
    stimulus.packet([(svc.STATUS_CLEAR, 1)] + no_search(320) + window)
    stimulus.axi(64)
    stimulus.idle(100)

    # With rows of 220 beats the output runs some 9 rows behind the input, so
    # a reset at input row 22 falls in overlay row 13. The walker fetches the
    # tiles of each row from about column 60 of the input row on, so the first
    # reset comes before its bursts and the second among them.
    send_frame(stimulus, tractor, hooks={22: {24: lambda: stimulus.fabric_reset(16, owed=False)}})
    stimulus.idle(svc.L + 500)
    send_frame(stimulus, tractor, hooks={22: {96: lambda: stimulus.fabric_reset(16, owed=True)}})
    stimulus.idle(svc.L + 500)

    # A reset of 1,200 cycles lets the reader overtake the walker, so that
    # pixels must show the tractor map and count.
    send_frame(stimulus, tractor, hooks={22: {96: lambda: stimulus.fabric_reset(1200)}})
    stimulus.idle(svc.L + 500)
    drawn = stimulus.status()
    stimulus.packet([(svc.STATUS_CLEAR, 1)])
    stimulus.idle(100)
    send_frame(stimulus, tractor)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [0.0]
    case.run()
    phi8 = case.result.hitch[-1][1]
    assert abs(phi8 - STEEP_PHI8) <= 4, phi8
    check_window_drawn(case, (1, 2, 3, 4))
    case.expect_underruns(drawn, 0)
    allow_tractor_after_resets(case, phi8)
    return case


# TOP-ROW OVERLAYS IN CLOSE FRAMES

CLOSE = gen.Scene(width=200, rows=14, kingpin=(280, 110), hitch_cols=(20, 79), hitch_rows=(0, 5),
                  front=200, half=100, spoke=(110, 270))


def front_template(scene):
    """Template of the trailer at 0 degrees, taken over a region around its
    whole front.

    The hitch region of rows 0 to 5 sees the trailer only through an arc of
    some 18 degrees at -66 to -48 degrees from the kingpin, so a template
    taken there at 0 degrees, which keeps the bins of -40 to +40 degrees,
    would be empty."""
    width, rows, kingpin = 256, 310, (256, 300)
    config = dict(scene.config)
    config.update({svc.FRAME_WIDTH: width, svc.HITCH_COLS: gen.field_pair(1, 254),
                   svc.HITCH_ROWS: gen.field_pair(20, 305), svc.KINGPIN: gen.field_pair(*kingpin)})
    frame = gen.render(width, rows, kingpin, 0.0, scene.front, scene.half, scene.spoke,
                       spokes=scene.spokes)
    return gen.make_template(config, frame)


def centred_window(rows, cols, tiles, alpha):
    """Output set of a window turned about its own centre onto the middle of
    its map."""
    return overlay_writes(rows=rows, cols=cols, center=(cols[0] + cols[1], (rows[0] + rows[1]) // 2),
                          origin=(4 * tiles[0], 2 * tiles[1]), alpha=alpha, tiles=tiles)


def close_frames(name, angle, frames):
    """Search CLOSE drawn at angle in frame 0, wait until it has left, then
    send frames of 14 back-to-back rows of 200 beats with the search off.
    Each entry of frames gives (rows, cols, tiles, alpha, latency, gap): the
    window, its map in tiles, the slave's first-beat latency and the idle
    cycles between the frame's output-set writes and its start of frame."""
    words = 8 * max(tiles[0] * tiles[1] for _, _, tiles, _, _, _ in frames)
    case = Case(name, bright_tiles(words))
    stimulus = case.stimulus
    gen.power_on(stimulus)
    stimulus.template(front_template(CLOSE))
    stimulus.packet(CLOSE.input_writes(control=3))
    stimulus.idle(40)
    send_frame(stimulus, CLOSE.frame(angle))
    stimulus.idle(svc.L + 100)

    # The testbench spends one idle cycle on the latency event, so the idle
    # cycles before each start of frame add up to gap.
    search_off = [(svc.CONTROL, 0)]
    for index, (rows, cols, tiles, alpha, latency, gap) in enumerate(frames):
        stimulus.axi(latency)
        stimulus.packet(search_off + centred_window(rows, cols, tiles, alpha))
        search_off = []
        stimulus.idle(gap - 1)
        send_frame(stimulus, gradient_rows(200, 14, seed=index + 1))
    stimulus.idle(svc.L + 100)
    read = stimulus.status()
    stimulus.end()
    case.angles = [angle]
    case.run()
    gen.check_angles(case)
    check_window_drawn(case, range(1, len(frames) + 1))
    case.expect_underruns(read, 0)
    return case


def case_overlay_close_frames():
    """Six frames drawn at -60 degrees with OVERLAY_ROWS 0 to 13. Frame 1
    follows the search frame once it has left, and each later frame starts
    7 output-set writes and gap idle cycles after the last beat of the one
    before.

    Frame  OVERLAY_COLS  map (tiles)  alpha  latency  gap
    1      10 to 119     40 x 80      160    40       40
    2      19 to 108     48 x 96      224    4        4
    3      9 to 127      40 x 120     128    27       17
    4      2 to 83       60 x 80      255    40       40
    5      20 to 108     44 x 100     192    12       9
    6      0 to 100      52 x 88      176    33       29
    """
    return close_frames("overlay_close_frames", -60.0, [
        ((0, 13), (10, 119), (40, 80), 160, 40, 40),
        ((0, 13), (19, 108), (48, 96), 224, 4, 4),
        ((0, 13), (9, 127), (40, 120), 128, 27, 17),
        ((0, 13), (2, 83), (60, 80), 255, 40, 40),
        ((0, 13), (20, 108), (44, 100), 192, 12, 9),
        ((0, 13), (0, 100), (52, 88), 176, 33, 29),
    ])


def case_overlay_early_end():
    """Five frames drawn at -38.5 degrees whose overlays start in rows 1 to 3
    and end in rows 6 to 12. Frame 1 follows the search frame once it has
    left, and each later frame starts 7 output-set writes and gap idle
    cycles after the last beat of the one before.

    Frame  OVERLAY_ROWS  OVERLAY_COLS  map (tiles)  alpha  latency  gap
    1      3 to 12       2 to 120      48 x 96      200    40       40
    2      1 to 11       1 to 96       40 x 80      144    40       4
    3      2 to 6        80 to 199     56 x 84      255    8        23
    4      3 to 9        0 to 119      40 x 120     176    40       11
    5      1 to 12       45 to 150     50 x 90      96     21       36
    """
    return close_frames("overlay_early_end", -38.5, [
        ((3, 12), (2, 120), (48, 96), 200, 40, 40),
        ((1, 11), (1, 96), (40, 80), 144, 40, 4),
        ((2, 6), (80, 199), (56, 84), 255, 8, 23),
        ((3, 9), (0, 119), (40, 120), 176, 40, 11),
        ((1, 12), (45, 150), (50, 90), 96, 21, 36),
    ])



# TOP-ROW OVERLAYS IN FRAME TRAINS

def window_set(rows, cols, tiles, center, origin, alpha, base=0, enable=True):
    return overlay_writes(rows=rows, cols=cols, center=center, origin=origin, alpha=alpha,
                          enable=enable, base=base, tiles=tiles)


def check_windows_drawn(case, angles):
    """Every pixel of each drawn output frame's window must be drawn."""
    for number, phi8 in angles.items():
        config = case.result.output_sets[number][1]
        (or0, or1), (oc0, oc1) = (svc.pair(config[svc.OVERLAY_ROWS]),
                                  svc.pair(config[svc.OVERLAY_COLS]))
        for row in range(or0, or1 + 1):
            for col in range(oc0, oc1 + 1):
                assert drawn_in_window(config, phi8, row, col) == (True, True), \
                    f"{case.name}: frame {number} row {row} column {col} not drawn"


def overlay_groups(name, groups):
    """Frames of back-to-back rows of 200 beats drawn from sets of their own,
    in groups that each start once the frames before have left. A group at
    another angle than the one before follows a search drawn at it in CLOSE,
    or in the scene given as the group's third entry. Each entry of a group's
    frames gives (rows, window, latency, gap) and may add wait: the frame's
    height, its output set as keyword arguments of window_set, the slave's
    first-beat latency or None to keep it, the idle cycles between the
    output-set writes and the start of frame, the latency event counted among
    them, and the idle cycles between the last beat of the frame before and
    the writes."""
    windows = [window for group in groups for _, window, *_ in group[1]]
    first = min(window.get("base", 0) for window in windows) << 5
    words = max((window.get("base", 0) << 5) + 8 * window["tiles"][0] * window["tiles"][1]
                for window in windows) - first
    case = Case(name, {first + index: word for index, word in bright_tiles(words).items()})
    stimulus = case.stimulus
    gen.power_on(stimulus)
    stimulus.template(front_template(CLOSE))
    control = 3
    seed = 0
    searches = []               # search of each output frame, None where nothing is drawn
    for angle, frames, *scene in groups:
        if not case.angles or angle != case.angles[-1]:
            scene = scene[0] if scene else CLOSE
            stimulus.packet(scene.input_writes(control=control) + [(svc.BLEND, 0)])
            control = 1
            stimulus.idle(40)
            send_frame(stimulus, scene.frame(angle))
            stimulus.idle(svc.L + 100)
            case.angles.append(angle)
            searches.append(None)

        search_off = [(svc.CONTROL, 0)]
        for rows, window, latency, gap, *wait in frames:
            stimulus.idle(sum(wait))
            if latency is not None:
                stimulus.axi(latency)
                gap -= 1
            stimulus.packet(search_off + window_set(**window))
            search_off = []
            stimulus.idle(gap)
            seed += 1
            send_frame(stimulus, gradient_rows(200, rows, seed=seed))
            searches.append(len(case.angles) - 1 if window.get("enable", True) else None)
        stimulus.idle(svc.L + 100)
    read = stimulus.status()
    stimulus.end()
    case.run()
    gen.check_angles(case)
    angles = {number: case.result.hitch[search][1] for number, search in enumerate(searches)
              if search is not None}
    check_windows_drawn(case, angles)
    case.expect_underruns(read, 0)
    return case



def train(sets, alphas, latency):
    """Frames of 4 rows, each sent right after the output-set writes that
    follow the frame before."""
    frames = []
    for index, ((rows, cols, tiles, center, origin), alpha) in enumerate(zip(sets, alphas)):
        window = dict(rows=rows, cols=cols, tiles=tiles, center=center, origin=origin, alpha=alpha)
        frames.append((4, window, latency, 40) if index == 0 else (4, window, None, 0))
    return frames


def case_overlay_frame_train():
    """Two trains of six frames of 4 rows drawn at -60 degrees, each frame's
    start of frame 807 cycles after the one before, with overlays from rows 0
    to 3 to row 3 on maps of their own.

    Train 1 (latency 40)
    Frame  OVERLAY_ROWS  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN
    1      1 to 3        89 to 173     62 x 125     282, 7      252, 254
    2      0 to 3        20 to 119     48 x 100     140, 2      192, 200
    3      2 to 3        100 to 179    56 x 110     300, 5      230, 215
    4      3 to 3        40 to 129     50 x 120     170, 0      200, 240
    5      0 to 3        60 to 159     60 x 104     220, 6      240, 208
    6      1 to 3        130 to 199    44 x 96      330, 3      176, 192

    Train 2 (latency 4)
    1      0 to 3        0 to 99       52 x 100     100, 1      208, 200
    2      3 to 3        70 to 169     62 x 125     280, 4      252, 254
    3      1 to 3        110 to 189    40 x 96      300, 2      160, 192
    4      0 to 3        30 to 89      48 x 88      120, 3      192, 176
    5      2 to 3        95 to 194     58 x 112     290, 7      232, 224
    6      0 to 3        5 to 104      45 x 105     110, 0      180, 210
    """
    first = [((1, 3), (89, 173), (62, 125), (282, 7), (252, 254)),
             ((0, 3), (20, 119), (48, 100), (140, 2), (192, 200)),
             ((2, 3), (100, 179), (56, 110), (300, 5), (230, 215)),
             ((3, 3), (40, 129), (50, 120), (170, 0), (200, 240)),
             ((0, 3), (60, 159), (60, 104), (220, 6), (240, 208)),
             ((1, 3), (130, 199), (44, 96), (330, 3), (176, 192))]
    second = [((0, 3), (0, 99), (52, 100), (100, 1), (208, 200)),
              ((3, 3), (70, 169), (62, 125), (280, 4), (252, 254)),
              ((1, 3), (110, 189), (40, 96), (300, 2), (160, 192)),
              ((0, 3), (30, 89), (48, 88), (120, 3), (192, 176)),
              ((2, 3), (95, 194), (58, 112), (290, 7), (232, 224)),
              ((0, 3), (5, 104), (45, 105), (110, 0), (180, 210))]
    return overlay_groups("overlay_frame_train", [
        (-60.0, train(first, (160, 224, 128, 255, 192, 176), 40)),
        (-60.0, train(second, (200, 96, 255, 144, 176, 128), 4)),
    ])


def same_row(rows, window, alphas, latency, wait):
    """Frames A, B and C of 4 rows with the overlay in row 3: B right after
    A's set follows A, and C comes wait idle cycles after B."""
    sets = [dict(window[index] if isinstance(window, list) else window, alpha=alpha)
            for index, alpha in enumerate(alphas)]
    return [(rows, sets[0], latency, 40), (rows, sets[1], None, 0), (rows, sets[2], None, wait)]


def case_overlay_same_row():
    """Groups of three frames of 4 rows with overlays in row 3 alone: B
    follows A right after its output-set writes, C follows B after 450 to
    900 idle cycles.

    Group  angle  OVERLAY_COLS  map (tiles)       ROT_CENTER  MAP_ORIGIN  wait
    1      -50.5  33 to 117     69 x 117          157, 0      274, 242    600
    2      -60    20 to 119     48 x 96           140, 3      192, 192    450
    3      -60    20 to 119     A 48 x 96         140, 3      192, 192    900
                                B 56 x 104                    224, 208
                                C 40 x 100                    160, 200
    """
    first = dict(rows=(3, 3), cols=(33, 117), tiles=(69, 117), center=(157, 0), origin=(274, 242))
    second = dict(rows=(3, 3), cols=(20, 119), tiles=(48, 96), center=(140, 3), origin=(192, 192))
    own = [second, dict(second, tiles=(56, 104), origin=(224, 208)),
           dict(second, tiles=(40, 100), origin=(160, 200))]
    return overlay_groups("overlay_same_row", [
        (-50.5, same_row(4, first, (46, 89, 89), 40, 600)),
        (-60.0, same_row(4, second, (46, 89, 89), 24, 450)),
        (-60.0, same_row(4, own, (128, 200, 96), 8, 900)),
    ])


def case_overlay_full_frames():
    """Six frames of 14 rows drawn at -60 degrees with OVERLAY_ROWS 0 to 13,
    each window turned about its own centre onto the middle of its map.

    Frame  OVERLAY_COLS  map (tiles)  alpha  latency  gap
    1      10 to 119     62 x 130     160    40       40
    2      19 to 108     75 x 113     224    4        10
    3      9 to 127      45 x 105     128    27       17
    4      2 to 83       51 x 125     255    40       40
    5      20 to 108     52 x 126     192    12       12
    6      0 to 100      78 x 121     176    33       29
    """
    frames = []
    for cols, tiles, alpha, latency, gap in (
            ((10, 119), (62, 130), 160, 40, 40), ((19, 108), (75, 113), 224, 4, 10),
            ((9, 127), (45, 105), 128, 27, 17), ((2, 83), (51, 125), 255, 40, 40),
            ((20, 108), (52, 126), 192, 12, 12), ((0, 100), (78, 121), 176, 33, 29)):
        window = dict(rows=(0, 13), cols=cols, tiles=tiles, center=(cols[0] + cols[1], 6),
                      origin=(4 * tiles[0], 2 * tiles[1]), alpha=alpha)
        frames.append((14, window, latency, gap))
    return overlay_groups("overlay_full_frames", [(-60.0, frames)])


def case_overlay_early_pair():
    """Two frames of 14 rows drawn at -38.5 degrees: an overlay of rows 3 to
    12, then 8 idle cycles after its set one of rows 1 to 11 on a larger map.

    Frame  OVERLAY_ROWS  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN  alpha
    1      3 to 12       2 to 120      53 x 83      107, 11     218, 173    200
    2      1 to 11       1 to 96       73 x 137     108, 2      300, 275    144
    """
    return overlay_groups("overlay_early_pair", [(-38.5, [
        (14, dict(rows=(3, 12), cols=(2, 120), tiles=(53, 83), center=(107, 11),
                  origin=(218, 173), alpha=200), 40, 40),
        (14, dict(rows=(1, 11), cols=(1, 96), tiles=(73, 137), center=(108, 2),
                  origin=(300, 275), alpha=144), 40, 8),
    ])])


def case_overlay_wide_turn():
    """Four frames drawn at -45 degrees with OVERLAY_ROWS 0 to 13 and windows
    120 beats wide. Frame 1 follows the search frame once it has left, and
    each later frame starts 7 output-set writes and 4 idle cycles after the
    last beat of the one before, with the slave's first beat 64 cycles after
    each address.

    Frame  OVERLAY_COLS  map (tiles)  alpha  latency  gap
    1      0 to 119      60 x 130     160    40       40
    2      0 to 119      62 x 128     224    64       4
    3      80 to 199     58 x 126     128    64       4
    4      0 to 119      64 x 120     255    64       4
    """
    return close_frames("overlay_wide_turn", -45.0, [
        ((0, 13), (0, 119), (60, 130), 160, 40, 40),
        ((0, 13), (0, 119), (62, 128), 224, 64, 4),
        ((0, 13), (80, 199), (58, 126), 128, 64, 4),
        ((0, 13), (0, 119), (64, 120), 255, 64, 4),
    ])


def case_overlay_set_replaced():
    """Frames of 4 rows at -60 degrees with overlays from rows 0 to 3. The
    first three follow each other right after their output-set writes, so
    the third set overwrites the second in the output-set queue, frame 2 is
    drawn with set 3 and frame 3 finds the queue empty when it is sampled.
    The group is sent three times, with frame 4's writes and start of frame
    750, 480 and 120 idle cycles after frame 3. In the first two groups set 4
    is queued 345 and 75 cycles after frame 3 has been sampled with the
    active set, so frame 3 keeps set 3 and set 4 waits for frame 4. In the
    third, set 4 is queued before frame 3 is sampled, and both frames are
    drawn with set 4.

    Frame  OVERLAY_ROWS  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN
    1      0 to 3        20 to 119     48 x 100     140, 2      192, 200
    2      1 to 3        60 to 159     60 x 104     220, 6      240, 208
    3      0 to 3        5 to 104      45 x 105     110, 0      180, 210
    4      2 to 3        110 to 189    40 x 96      300, 2      160, 192
    """
    sets = [((0, 3), (20, 119), (48, 100), (140, 2), (192, 200)),
            ((1, 3), (60, 159), (60, 104), (220, 6), (240, 208)),
            ((0, 3), (5, 104), (45, 105), (110, 0), (180, 210)),
            ((2, 3), (110, 189), (40, 96), (300, 2), (160, 192))]

    def group(wait, latency):
        frames = train(sets[:3], (160, 224, 96), latency)
        (rows, cols, tiles, center, origin) = sets[3]
        frames.append((4, dict(rows=rows, cols=cols, tiles=tiles, center=center, origin=origin, alpha=200),
                       None, wait))
        return frames

    return overlay_groups("overlay_set_replaced", [(-60.0, group(750, 40)), (-60.0, group(480, 40)), (-60.0, group(120, 4))])


# OVERLAYS TO THE LAST ROW AT -45 DEGREES

def wide_frames(table, alphas, latency):
    """Frames of 14 rows with OVERLAY_ROWS 0 to 13, each 4 idle cycles after
    its output-set writes."""
    frames = []
    for index, ((cols, tiles, center, origin), alpha) in enumerate(zip(table, alphas)):
        window = dict(rows=(0, 13), cols=cols, tiles=tiles, center=center, origin=origin,
                      alpha=alpha)
        frames.append((14, window, latency, 4) if index == 0 else (14, window, None, 4))
    return frames


def check_searches(case, found):
    """The searches must give exactly these phi8, not only within half a degree."""
    assert [entry[1] for entry in case.result.hitch] == found, \
        f"{case.name}: searches found {[entry[1] for entry in case.result.hitch]}, not {found}"


def case_overlay_wide_frames():
    """Groups of six frames of 14 rows at -45 degrees with OVERLAY_ROWS 0 to
    13 and windows 120 beats wide, each frame 4 idle cycles after its
    output-set writes and every first beat 64 cycles after its address. The
    trailer is drawn at -44.97 degrees, which the search finds at phi8 -360.

    Group  Frame  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN
    1      1      11 to 130     78 x 119     138, 2      307, 240
           2      8 to 127      61 x 138     132, 10     250, 282
           3      45 to 164     76 x 126     197, 11     311, 255
           4      36 to 155     66 x 117     181, 2      267, 237
           5      43 to 162     64 x 128     208, 10     249, 260
           6      13 to 132     68 x 140     155, 11     279, 288
    2      1      34 to 153     74 x 132     183, 3      297, 264
           2      2 to 121      63 x 132     111, 3      253, 260
           3      39 to 158     62 x 136     187, 4      248, 269
           4      27 to 146     74 x 119     180, 8      292, 233
           5      4 to 123      66 x 127     123, 7      266, 250
           6      52 to 171     63 x 117     235, 7      254, 235
    3      1      67 to 186     78 x 137     264, 11     312, 278
           2      7 to 126      76 x 128     127, 7      300, 261
           3      2 to 121      68 x 132     133, 11     277, 263
           4      26 to 145     74 x 129     171, 4      302, 261
           5      11 to 130     78 x 129     130, 10     304, 262
           6      69 to 188     77 x 126     255, 6      305, 249
    4      1      1 to 120      69 x 118     121, 3      268, 240
           2      73 to 192     72 x 136     261, 9      294, 270
           3      42 to 161     69 x 124     211, 10     275, 250
           4      3 to 122      65 x 117     132, 6      267, 230
           5      22 to 141     67 x 119     153, 3      264, 239
           6      77 to 196     66 x 119     282, 9      268, 243
    """
    tables = [
        [((11, 130), (78, 119), (138, 2), (307, 240)), ((8, 127), (61, 138), (132, 10), (250, 282)),
         ((45, 164), (76, 126), (197, 11), (311, 255)), ((36, 155), (66, 117), (181, 2), (267, 237)),
         ((43, 162), (64, 128), (208, 10), (249, 260)), ((13, 132), (68, 140), (155, 11), (279, 288))],
        [((34, 153), (74, 132), (183, 3), (297, 264)), ((2, 121), (63, 132), (111, 3), (253, 260)),
         ((39, 158), (62, 136), (187, 4), (248, 269)), ((27, 146), (74, 119), (180, 8), (292, 233)),
         ((4, 123), (66, 127), (123, 7), (266, 250)), ((52, 171), (63, 117), (235, 7), (254, 235))],
        [((67, 186), (78, 137), (264, 11), (312, 278)), ((7, 126), (76, 128), (127, 7), (300, 261)),
         ((2, 121), (68, 132), (133, 11), (277, 263)), ((26, 145), (74, 129), (171, 4), (302, 261)),
         ((11, 130), (78, 129), (130, 10), (304, 262)), ((69, 188), (77, 126), (255, 6), (305, 249))],
        [((1, 120), (69, 118), (121, 3), (268, 240)), ((73, 192), (72, 136), (261, 9), (294, 270)),
         ((42, 161), (69, 124), (211, 10), (275, 250)), ((3, 122), (65, 117), (132, 6), (267, 230)),
         ((22, 141), (67, 119), (153, 3), (264, 239)), ((77, 196), (66, 119), (282, 9), (268, 243))],
    ]
    alphas = (160, 224, 128, 255, 192, 176)
    case = overlay_groups("overlay_wide_frames",
                          [(-44.97, wide_frames(table, alphas, 64)) for table in tables])
    check_searches(case, [-360])
    return case


# SETS THAT SHARE TILES

# CLOSE with the kingpin moved left, so that its hitch region of rows 0 to 5
# sees the ribs of a trailer turned from -34 to +22 degrees (CLOSE sees
# -66 to -48), or right of it, for +10 to +45 degrees.
CLOSE_AHEAD = gen.Scene(width=200, rows=14, kingpin=(115, 110), hitch_cols=(20, 79),
                        hitch_rows=(0, 5), front=200, half=100, spoke=(110, 270))
CLOSE_RIGHT = gen.Scene(width=200, rows=14, kingpin=(40, 110), hitch_cols=(20, 79),
                        hitch_rows=(0, 5), front=200, half=100, spoke=(110, 270))

# Base of every set of a case with a high TILE_BASE, where the slave's image starts
HIGH_BASE = 0xED7C30


def queued_sets(sets, alphas, latency, wait):
    """Frames 1 to 3 of 4 rows right after each other's output-set writes,
    then frame 4 wait idle cycles after the last beat of frame 3."""
    frames = []
    for index, ((rows, cols, tiles, center, origin, *base), alpha) in enumerate(zip(sets, alphas)):
        window = dict(rows=rows, cols=cols, tiles=tiles, center=center, origin=origin, alpha=alpha,
                      base=base[0] if base else 0)
        if index == 0:
            frames.append((4, window, latency, 40))
        elif index < 3:
            frames.append((4, window, None, 0))
        else:
            frames.append((4, window, None, 0, wait))
    return frames


def case_overlay_shared_tiles():
    """Four frames of 4 rows. Frames 1 to 3 follow each other right after
    their output-set writes, so set 3 overwrites set 2 in the queue, frame 2
    is drawn with set 3 and frame 3 is sampled with the active set, set 3,
    and shares frame 2's tiles in its prefetch. Frame 4 follows 710 idle
    cycles after the last beat of frame 3, once that prefetch has started,
    with set 3 again but for alpha. Frame 3 keeps set 3, and set 4 waits for
    frame 4. Every set has TILE_BASE 0xed7c30.

    Group 1 at -8 degrees (a search with the kingpin ahead of the region)
    Set  OVERLAY_ROWS  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN  alpha
    1    0 to 3        36 to 110     47 x 81      148, 0      184, 154    160
    2    2 to 3        2 to 90       50 x 112     106, 1      208, 229    224
    3    0 to 3        44 to 141     53 x 82      201, 0      205, 165    90
    4    0 to 3        44 to 141     53 x 82      201, 0      205, 165    201

    Group 2 at -60 degrees, one window in row 3 for all four sets
    1-4  3 to 3        20 to 119     48 x 96      140, 3      192, 192    46, 89, 160, 201
    """
    sets = [((0, 3), (36, 110), (47, 81), (148, 0), (184, 154), HIGH_BASE),
            ((2, 3), (2, 90), (50, 112), (106, 1), (208, 229), HIGH_BASE),
            ((0, 3), (44, 141), (53, 82), (201, 0), (205, 165), HIGH_BASE)]
    sets.append(sets[2])
    row3 = [((3, 3), (20, 119), (48, 96), (140, 3), (192, 192), HIGH_BASE)] * 4
    case = overlay_groups("overlay_shared_tiles", [
        (-8.0, queued_sets(sets, (160, 224, 90, 201), 40, 710), CLOSE_AHEAD),
        (-60.0, queued_sets(row3, (46, 89, 160, 201), 40, 710)),
    ])
    check_searches(case, [-64, -480])
    return case


# SET QUEUED WHILE A SHARED PREFETCH RUNS

def case_overlay_dropped_prefetch():
    """Four frames of 4 rows at -60 degrees. Frames 1 to 3 follow each other
    right after their output-set writes, so frame 2 is drawn with set 3, and
    frame 3 is sampled with the active set, set 3, and shares frame 2's
    tiles in its prefetch. Frame 4 follows 589 idle cycles after the last
    beat of frame 3, and its set is queued 184 cycles after frame 3 was
    sampled, while frame 2 is at the output. Frame 3 keeps set 3 and its
    prefetch, and set 4 waits for frame 4.

    Set  OVERLAY_ROWS  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN  alpha
    1    3 to 3        42 to 111     43 x 96      146, 8      175, 191    160
    2    3 to 3        55 to 118     52 x 123     178, 3      210, 241    224
    3    2 to 3        66 to 137     55 x 125     217, 4      219, 250    96
    4    2 to 3        91 to 154     53 x 130     241, 6      210, 261    200
    """
    sets = [((3, 3), (42, 111), (43, 96), (146, 8), (175, 191)),
            ((3, 3), (55, 118), (52, 123), (178, 3), (210, 241)),
            ((2, 3), (66, 137), (55, 125), (217, 4), (219, 250)),
            ((2, 3), (91, 154), (53, 130), (241, 6), (210, 261))]
    case = overlay_groups("overlay_dropped_prefetch", [
        (-60.0, queued_sets(sets, (160, 224, 96, 200), 40, 589)),
    ])
    check_searches(case, [-480])
    return case


# SET QUEUED SHORTLY BEFORE THE OUTPUT START OF FRAME

def case_overlay_late_set():
    """Four frames of 4 rows at -49.75 degrees (drawn at -49.85, which the
    search finds at phi8 -398). Frames 1 to 3 follow each other right after
    their output-set writes, so frame 3 is sampled with the active set, set
    3, and prefetched. Frame 4 follows 752 idle cycles after the last beat of
    frame 3, so its set is queued some 500 cycles before frame 3's output
    start of frame and 347 cycles after frame 3 was sampled. Frame 3 keeps
    set 3, and set 4 waits for frame 4.

    Set  OVERLAY_ROWS  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN  alpha
    1    1 to 3        29 to 128     48 x 130     140, 0      190, 253    160
    2    0 to 3        95 to 181     69 x 104     280, 0      276, 205    224
    3    2 to 3        14 to 95      45 x 98      90, 0       184, 195    96
    4    0 to 3        1 to 86       71 x 113     75, 5       284, 219    200
    """
    sets = [((1, 3), (29, 128), (48, 130), (140, 0), (190, 253)),
            ((0, 3), (95, 181), (69, 104), (280, 0), (276, 205)),
            ((2, 3), (14, 95), (45, 98), (90, 0), (184, 195)),
            ((0, 3), (1, 86), (71, 113), (75, 5), (284, 219))]
    case = overlay_groups("overlay_late_set", [
        (-49.85, queued_sets(sets, (160, 224, 96, 200), 40, 752)),
    ])
    check_searches(case, [-398])
    return case


# FRAME WITHOUT BLEND BEFORE AN EARLY FRAME

def case_overlay_undrawn_frame():
    """Frames at +34.5 degrees (a search with the kingpin left of the
    region), where a frame with BLEND.enable 0 is followed by a drawn one.
    Frame C is drawn and leaves before A. B follows A right after its
    output-set writes. D follows A2 once A2 has left the output and is
    drawn from row 0. A and A2 keep C's map.

    Frame  rows  OVERLAY_ROWS  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN  BLEND
    C      14    4 to 9        58 to 161     48 x 127     217, 12     195, 250    160, on
    A      5     0 to 4        65 to 150                                          off
    B      4     3 to 3        64 to 125     49 x 88      176, 0      192, 182    200, on
    A2     5     0 to 4        65 to 150                                          off
    D      4     0 to 3        64 to 125     49 x 88      176, 0      192, 182    200, on
    """
    drawn = dict(rows=(4, 9), cols=(58, 161), tiles=(48, 127), center=(217, 12), origin=(195, 250),
                 alpha=160)
    undrawn = dict(drawn, rows=(0, 4), cols=(65, 150), alpha=128, enable=False)
    after = dict(rows=(3, 3), cols=(64, 125), tiles=(49, 88), center=(176, 0), origin=(192, 182),
                 alpha=200)
    case = overlay_groups("overlay_undrawn_frame", [
        (34.5, [(14, drawn, 40, 40)], CLOSE_RIGHT),
        (34.5, [(5, undrawn, None, 40), (4, after, None, 0)]),
        (34.5, [(5, undrawn, None, 40), (4, dict(after, rows=(0, 3)), None, 0, svc.L + 100)]),
    ])
    check_searches(case, [276])
    return case


def case_overlay_full_train():
    """Six frames of 4 rows drawn at -60 degrees, each right after the output
    set writes that follow the frame before, every overlay covering rows 0
    to 3 with a window of 120 beats on a map of its own, at slave latency 64.
    Rows 0 to 3 of such a window need 96 to 103 tiles, and the slave's bound
    delivers at most 86 tiles in the 807 cycles of a frame.

    Frame  OVERLAY_COLS  map (tiles)  ROT_CENTER  MAP_ORIGIN  alpha
    1      70 to 189     23 x 68      332, 3      101, 201    215
    2      2 to 121      34 x 59      184, 0      115, 174    106
    3      43 to 162     30 x 78      171, 3      65, 95      122
    4      40 to 159     45 x 88      259, 0      134, 185    210
    5      3 to 122      21 x 60      241, 2      127, 210    95
    6      75 to 194     42 x 82      368, 2      148, 229    80
    """
    sets = [((0, 3), (70, 189), (23, 68), (332, 3), (101, 201)),
            ((0, 3), (2, 121), (34, 59), (184, 0), (115, 174)),
            ((0, 3), (43, 162), (30, 78), (171, 3), (65, 95)),
            ((0, 3), (40, 159), (45, 88), (259, 0), (134, 185)),
            ((0, 3), (3, 122), (21, 60), (241, 2), (127, 210)),
            ((0, 3), (75, 194), (42, 82), (368, 2), (148, 229))]
    return overlay_groups("overlay_full_train", [
        (-60.0, train(sets, (215, 106, 122, 210, 95, 80), 64)),
    ])


CASES = [case_overlay_top_rows, case_overlay_fabric_reset, case_overlay_next_set,
             case_overlay_short_row, case_overlay_close_frames, case_overlay_early_end,
             case_overlay_frame_train, case_overlay_same_row, case_overlay_full_frames,
             case_overlay_early_pair, case_overlay_set_replaced, case_overlay_wide_turn, case_overlay_full_train,
             case_overlay_wide_frames, case_overlay_shared_tiles, case_overlay_dropped_prefetch,
             case_overlay_late_set, case_overlay_undrawn_frame]


README = """\
Remapper cases
--------------

These cases hold the overlay to the specification's Remapper and
Configuration timing where the block once left them. Each draws at the
angle of a search in an earlier frame, with the search off in the overlay
frames.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``overlay_top_rows``
     - windows 100 beats wide from output rows 0, 1 and 2 of frames of 14
       back-to-back rows of 200 beats, at slave latencies of 40 and 60. Every
       window pixel is drawn and ``underrun_count`` stays 0. The remapper
       once showed the tractor map in rows 0 to 3
       (``output beat 3210 (row 0, column 10) is 05e224621, expected
       08e584541``).
   * - ``overlay_fabric_reset``
     - a window of 120 by 16 beats in rows of 220 beats at alpha 255, drawn
       at -10 degrees (a template that peaks there over the trailer drawn at
       0), with ``fabric_rst_n`` in overlay row 13 of three frames: for 16
       ``clk_fabric`` cycles just before the walker fetches the row's tiles,
       with no burst outstanding, for 16 cycles with four bursts outstanding,
       and for 1,200 cycles, which lets the reader overtake the walker. Every drawn pixel
       from the reset to the end of its frame is marked as one that may show
       the tractor map. An exact frame follows. The walker once requested tiles many tile rows
       away from the pixels that read them
       (``output beat 7004 (row 17, column 64) is 088bdbbca, expected
       088bbbbca or pixels 11 from the tractor map bb41f340``).
   * - ``overlay_next_set``
     - three frames whose window takes the last five beats of rows 9 to 14
       (map of 3 by 154 tiles), each followed 8 cycles after its last beat by
       a frame whose output set holds the reset values. Then a window to the
       end of rows 3 to 9 whose last 36 beats lie beyond its map of 24 by 8
       tiles, followed at once by a frame with a map of 32 by 8 tiles, after
       which ``underrun_count`` must be 0. The next frame's set once decided
       these beats (``output beat 7050 (row 14, column 252) is 0ce670e66,
       expected 097976d69`` and ``STATUS read 1 is 752806003c02501f,
       expected 000806000002501f``, 30 underruns).
   * - ``overlay_short_row``
     - rows of 300 beats with a window in columns 240 to 299 of rows 5 to 12,
       where row 8 ends after 239 beats in one frame and after 200 in the
       next. The remapper once mapped rows 9 to 12 with the y of the row
       above (``output beat 6079 (row 9, column 240) is 07e709a51, expected
       0755dcd44``).
   * - ``overlay_close_frames``
     - six frames of 14 back-to-back rows of 200 beats with overlay rows 0 to
       13 and windows 82 to 119 beats wide, drawn at -60 degrees at slave
       latencies of 4 to 40. Each frame after the first starts 4 to 40 idle
       cycles and seven output-set writes after the last beat of the one
       before. Every window pixel is drawn and ``underrun_count`` stays 0.
       The angle comes from a first frame whose hitch region lies in rows 0
       to 5, searched with a template taken around the whole trailer front.
       Release 1.6 failed it (``output beat 5619 (row 0, column 19) is
       079268725, expected 0a47fc350``) in 3,607 beats: frames 2, 4 and 5
       showed the tractor map in rows 0 to 5, and frames 3 and 6 in almost
       their whole window without counting it. Release 1.7 failed it in 236
       beats of rows 0 to 3 (``output beat 5619 (row 0, column 19) is
       0798f8725, expected 0868f7992``), whose tiles shared a direct-mapped
       cache slot with the previous frame's last overlay rows.
   * - ``overlay_early_end``
     - five such frames drawn at -38.5 degrees with overlays from rows 1 to 3
       that end in rows 6 to 12, windows 96 to 120 beats wide. Release 1.6
       failed it in frame 2, whose window of rows 1 to 11 follows one of rows
       3 to 12 after 4 idle cycles (``output beat 5873 (row 1, column 73) is
       037376166, expected 037836166``), in 35 beats of rows 1 and 2 (62
       pixels, ``underrun_count`` 62).
   * - ``overlay_frame_train``
     - two trains of six frames of 4 rows at -60 degrees, each start of
       frame 807 cycles after the one before (the seven output-set writes in
       between), with overlays from rows 0 to 3 to row 3, 60 to 100 beats
       wide, each on a map of its own. The third set of a train overwrites
       the second in the output-set queue, so frame 2 is drawn with set 3,
       and the last frame finds the queue empty and is drawn with the active
       set again. Release 1.7 failed it (``output beat 3127 (row 1, column
       127) is 0ab478482, expected 0ab918482``) in 2,119 beats with
       ``underrun_count`` 4,141: only the last frame of a train was
       prefetched, and later frames lost pixels on shared cache slots.
   * - ``overlay_same_row``
     - groups of three frames of 4 rows with the overlay in row 3 alone:
       columns 33 to 117 on a map of 69 by 117 tiles at -50.5 degrees, alpha
       46 and then 89, and columns 20 to 119 on a map of 48 by 96 tiles at
       -60 degrees, once with one set and once with a map of its own for each
       frame. B follows A right after its output-set writes, and C follows B
       after 450 to 900 idle cycles. Release 1.7 failed it in all 85 window
       beats of B's row 3 in the first group (``output beat 4233 (row 3,
       column 33) is 0c42df22c, expected 09d61c75a``), 247 beats and 487
       underruns in all.
   * - ``overlay_full_frames``
     - six frames of 14 rows with overlay rows 0 to 13 at -60 degrees as in
       ``overlay_close_frames``, on maps of 45 by 105 to 78 by 121 tiles,
       each frame 10 to 40 idle cycles after its output-set writes. Release
       1.7 failed it in 296 beats of rows 0 to 3 of frames 2, 4 and 5
       (``output beat 5621 (row 0, column 21) is 0a5277b99, expected
       0a57b7b99``, 530 underruns).
   * - ``overlay_early_pair``
     - at -38.5 degrees a window of rows 3 to 12 on a map of 53 by 83 tiles,
       followed 8 idle cycles after its output-set writes by one of rows 1
       to 11 on a map of 73 by 137 tiles. Release 1.7 failed it in 14 beats
       of rows 1 and 2 of frame 2 (``output beat 5810 (row 1, column 10) is
       069804b24, expected 067807788``, 19 underruns).
   * - ``overlay_set_replaced``
     - three groups of four frames of 4 rows at -60 degrees. The first three
       follow each other right after their output-set writes, so frame 3
       finds the queue empty and is sampled with the active set. Frame 4's
       writes come 750, 480 and 120 idle cycles later: after frame 3's
       prefetch has started, after it was armed, and before it was armed.
       Frame 3 keeps set 3 in the first two groups, where set 4 waits for
       frame 4, and is drawn with set 4 in the third. Release 1.7 failed it
       under the earlier rule, which drew frame 3 with set 4 in every group
       (``output beat 2820 (row 0, column 20) is 07c268d25, expected
       04e8d8a8f``).
   * - ``overlay_wide_turn``
     - four frames of 14 back-to-back rows with overlay rows 0 to 13 and
       windows 120 beats wide at -45 degrees, 4 idle cycles apart, at a slave
       latency of 64. Release 1.8, whose early prefetch started only once the
       previous frame's last row had been requested and whose fills waited
       behind that frame's reads, fails it (``output beat 5701 (row 0, column
       101) is 0a33f81ba, expected 0a3a781ba``) in rows 0 and 1 (DR-31).
   * - ``overlay_full_train``
     - six frames of 4 back-to-back rows at -60 degrees, each overlay rows 0
       to 3 with a 120-beat window on a map of its own, at a slave latency of
       64. The frames need 96 to 103 tiles each and the slave's bound gives at
       most 86 in a frame's 807 cycles, so rows 0 and 1 underrun (DR-38); it
       is listed in ``signoff/pending``.
   * - ``overlay_wide_frames``
     - four groups of six frames of 14 back-to-back rows with overlay rows 0
       to 13 and windows 120 beats wide at phi8 -360, each frame 4 idle
       cycles after its output-set writes, at a slave latency of 64. Maps of
       61 by 117 to 78 by 140 tiles, with the rotation centre and map origin
       a few pixels off the window's centre. Release 1.8 fails it in frame 3
       of the first group from row 0, column 138 on (``output beat 8538 (row
       0, column 138) is 0de4bc94a, expected 0b384a07b``), and the later
       frames lose pixels in every row, 5,972 failed checks in all. Each of the
       other three groups also fails on its own.
   * - ``overlay_shared_tiles``
     - four frames of 4 rows at phi8 -64, all sets at ``TILE_BASE``
       0xed7c30. Set 3 overwrites set 2 in the queue, frame 3 is sampled
       with set 3 and prefetches on frame 2's tiles, and frame 4's set, set 3
       with another alpha, is queued 710 idle cycles after frame 3 once that
       prefetch runs. Frame 3 keeps set 3 and frame 4 is drawn with set 4.
       Then the same at -60 degrees with one window in row 3 for every set.
       Under the earlier rule, which drew frame 3 with set 4, release 1.8
       failed it in frame 3 from row 0, column 50 on (``output beat 4450
       (row 0, column 50) is 0997f229c, expected 09988229c``), 130 failed
       checks, and the group at -60 degrees passed on its own.
   * - ``overlay_dropped_prefetch``
     - four frames of 4 rows at -60 degrees whose windows lie in rows 2 and
       3. Frame 3 is sampled with set 3 and prefetches on frame 2's tiles,
       and frame 4's set is queued 589 idle cycles after frame 3, while
       frame 2 is at the output. Frame 3 keeps set 3 and its prefetch, and
       frame 4 is drawn with set 4. Under the earlier rule, where that set
       made frame 3 give its prefetch up, release 1.8 failed it in frame 2's
       row 3 from column 86 on (``output beat 4286 (row 3, column 86) is
       07e3d7966, expected 07e727966``), 53 failed checks.
   * - ``overlay_late_set``
     - four frames of 4 rows at phi8 -398, where frame 4's set is queued
       752 idle cycles after frame 3, some 500 cycles before frame 3's output
       start of frame and after frame 3 was sampled with set 3, which it
       keeps. Frame 4 is drawn with set 4. Under the earlier rule, where set
       4 replaced the set of frame 3's prefetch, release 1.8 failed it in
       frame 3's row 0 from column 55 on (``output beat 4455 (row 0, column
       55) is 0aa329486, expected 0aa869486``), 61 failed checks.
   * - ``overlay_undrawn_frame``
     - at phi8 276 a frame with ``BLEND.enable`` 0 in its window of rows 0
       to 4, followed right after its output-set writes by a drawn frame
       with a window in row 3. Then the same with the drawn frame's window
       from row 0, once the undrawn frame has left the output. Every pixel
       leaves as the model gives, but release 1.8 counts underruns for the
       undrawn frame (``STATUS read 0 is 75280606b800a914, expected
       000806000000a914 under mask 001fffffffffffff (underrun_count 860,
       expected 0)``). The second pair passes on its own.

Beyond the verification document, bits 34 and 35 of an ``expected.hex`` line
mark the even and the odd pixel of a beat that may leave as its input pixel,
because a tile port flush in its frame decides whether its tiles arrive. The
marked pixels' drawn luma differs from the input luma, and the testbench
adds the number of marked pixels that it sees shown from the tractor map to
``underrun_count`` in every STATUS entry. A kind-8 event with ``data[16]``
set must begin while the slave owes a burst, and one with ``data[17]`` set
while it owes none and no address waits.
"""
