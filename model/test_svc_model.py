import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import svc_model as svc  # noqa: E402


# CORDIC

@pytest.mark.parametrize("X, Y, z, r", [
    (150, 0, -3, 150),
    (150, 150, 11523, 212),
    (0, 150, 23059, 150),
    (-150, 10, 45067, 151),
    (-150, -10, -45067, 150),
    (100, -200, -16229, 223),
    (0, 455, 23043, 454),
])
def test_vectoring_known_values(X, Y, z, r):
    assert svc.cordic_vectoring(X, Y) == (z, r)


def test_vectoring_close_to_atan2():
    rng = random.Random(1)
    for _ in range(500):
        X, Y = rng.randint(-255, 255), rng.randint(-255, 255)
        if math.hypot(X, Y) < 128:
            continue
        z, r = svc.cordic_vectoring(X, Y)
        assert abs(z / 256 - math.degrees(math.atan2(Y, X))) < 0.4
        assert abs(r - math.hypot(X, Y)) <= 2


def test_fold_quadrants():
    assert svc.fold(5, -3) == (5, -3, 0)
    assert svc.fold(-5, 3) == (3, 5, 23040)
    assert svc.fold(-5, -3) == (3, -5, -23040)


@pytest.mark.parametrize("phi8, cq, sq", [(0, 16383, 2), (60, 16242, 2146), (-60, 16241, -2134),
                                         (480, 8191, 14191), (-480, 8192, -14191)])
def test_rotation_known_values(phi8, cq, sq):
    assert svc.cordic_rotation(phi8) == (cq, sq)


def test_angle_bin_and_radius_bit_limits():
    assert svc.angle_bin(-25600) == 0
    assert svc.angle_bin(-25601) is None
    assert svc.angle_bin(25599) == 399
    assert svc.angle_bin(25600) is None
    assert svc.radius_bit(127, 128, 1) is None
    assert svc.radius_bit(128, 128, 1) == 0
    assert svc.radius_bit(255, 128, 1) == 63
    assert svc.radius_bit(256, 128, 1) is None


def test_sobel_weights():
    luma = {0: {0: 1, 1: 2, 2: 3}, 1: {0: 4, 1: 5, 2: 60}, 2: {0: 7, 1: 8, 2: 9}}
    assert svc.sobel(luma, 1, 1) == (116, 24)
    assert svc.is_edge(116, 24, 139)
    assert not svc.is_edge(116, -24, 140)


def test_radius_floor_below_128_is_raised():
    config = dict(svc.RESET_VALUES)
    config[svc.RADIUS] = 40 | 2 << 12
    assert svc.radius_floor(config) == 128
    config[svc.RADIUS] = 200
    assert svc.radius_floor(config) == 200


# SEARCH

def random_template(seed):
    rng = random.Random(seed)
    return [rng.getrandbits(64) & rng.getrandbits(64) for _ in range(svc.TEMPLATE_WORDS)]


@pytest.mark.parametrize("k", [0, 3, 57, 120, 121, 200, 237, 240])
def test_shifted_template_recovers_offset(k):
    template = random_template(k)
    polar = [0] * svc.POLAR_BINS
    for b, word in enumerate(template):
        polar[b + k] = word
    S = svc.scores(template, polar)
    assert svc.peak(S) == (k, sum(svc.popcount(word) for word in template))
    phi8, _ = svc.search(template, polar)
    assert abs(phi8 - 4 * (k - 120)) <= 2


def spoke_luma(angle, kingpin=(300, 200), radii=(140, 220), spokes=(-20, -7, 5, 26)):
    luma = {y: {x: 60 for x in range(600)} for y in range(80)}
    kx, ky = kingpin
    for degrees in spokes:
        a = math.radians(degrees + angle)
        for step in range(4 * (radii[1] - radii[0])):
            r = radii[0] + step / 4
            x, y = round(kx + r * math.sin(a)), round(ky - r * math.cos(a))
            if y in luma and x in luma[y]:
                luma[y][x] = 230
    return luma


def test_edge_unit_and_search_find_the_drawn_angle():
    config = dict(svc.RESET_VALUES)
    config.update({svc.HITCH_COLS: 10 | 289 << 12, svc.HITCH_ROWS: 2 | 75 << 12,
                   svc.KINGPIN: 300 | 200 << 12})
    reference, _ = svc.polar_map(spoke_luma(0), config)
    template = reference[120:280]
    rotated, _ = svc.polar_map(spoke_luma(6), config)
    phi8, score = svc.search(template, rotated)
    assert abs(phi8 - 48) <= 4
    assert score > 0


def test_peak_prefers_lowest_candidate_on_tie():
    S = [0] * svc.CANDIDATES
    S[40] = S[90] = 7
    assert svc.peak(S) == (40, 7)


@pytest.mark.parametrize("k", [0, 240])
def test_end_of_range_peak_skips_refinement(k):
    S = [0] * svc.CANDIDATES
    S[k] = 9
    S[1 if k == 0 else 239] = 8
    assert svc.refinement(S, k) == 0
    assert svc.hitch_angle(k, 0) == max(-480, min(480, 4 * (k - 120)))


def test_flat_peak_skips_refinement():
    S = [0] * svc.CANDIDATES
    S[99], S[100], S[101] = 10, 10, 10
    assert svc.peak(S)[0] == 99
    S[99] = 6
    S[101] = 14
    assert svc.refinement(S, 100) == 0


@pytest.mark.parametrize("left, right, m", [
    (0, 48, 2), (15, 45, 2), (19, 40, 1), (25, 35, 1), (35, 40, 0), (30, 30, 0), (40, 35, 0),
    (35, 25, -1), (40, 19, -1), (45, 15, -2), (48, 0, -2),
])
def test_refinement_ladder(left, right, m):
    S = [0] * svc.CANDIDATES
    S[99], S[100], S[101] = left, 50, right
    assert svc.refinement(S, 100) == m


def test_hitch_angle_is_clamped():
    assert svc.hitch_angle(0, -2) == -480
    assert svc.hitch_angle(240, 2) == 480
    assert svc.hitch_angle(121, 1) == 5


# REMAP AND BLEND

def test_bilinear_corners():
    assert svc.bilinear(10, 200, 30, 90, 0, 0) == 10
    assert svc.bilinear(10, 200, 30, 90, 15, 0) == (10 * 16 + 200 * 240 + 128) >> 8
    assert svc.bilinear(10, 200, 30, 90, 0, 15) == (10 * 16 + 30 * 240 + 128) >> 8
    assert svc.bilinear(255, 255, 255, 255, 15, 15) == 255
    assert svc.bilinear(0, 1, 0, 1, 8, 8) == 1
    assert svc.bilinear(0, 1, 1, 0, 8, 8) == 1
    assert svc.bilinear(15, 15, 15, 15, 7, 9) == 15


def test_map_pixel_draw_limits():
    config = dict(svc.RESET_VALUES)
    config[svc.TILE_MAP] = 2 | 1 << 12
    cq, sq = 16384, 0
    config[svc.MAP_ORIGIN] = 14 | 2 << 12
    assert svc.map_pixel(0, 0, config, cq, sq) == (14, 0, 2, 0)
    config[svc.MAP_ORIGIN] = 15 | 2 << 12
    assert svc.map_pixel(0, 0, config, cq, sq) is None
    config[svc.MAP_ORIGIN] = 0 | 3 << 12
    assert svc.map_pixel(0, 0, config, cq, sq) is None
    config[svc.ROT_CENTER] = 1
    config[svc.MAP_ORIGIN] = 0
    assert svc.map_pixel(0, 0, config, cq, sq) is None


def test_tile_pixel_layout():
    config = dict(svc.RESET_VALUES)
    config[svc.TILE_MAP] = 4 | 2 << 12
    config[svc.TILE_BASE] = 2
    u, v = 13, 6
    tile = 512 + 64 * (1 * 4 + 1)
    offset = 2 * (8 * 2 + 5)
    memory = {(tile + offset) >> 3: 0xA7C3 << (8 * ((tile + offset) & 7))}
    assert svc.tile_pixel(memory, u, v, config) == (0xC3, 0x7, 0xA)


def test_blend_and_composite():
    assert svc.blend(0, 200, 17) == 17
    assert svc.blend(128, 200, 100) == 150
    assert svc.blend(1, 0, 255) == 254
    config = dict(svc.RESET_VALUES)
    config[svc.BLEND] = 64 | 0x100
    data = 0x40302010
    out = svc.composite(data, config, (False, True), (None, (200, 3, 4)))
    assert out == (data & 0xFF00FFFF) | svc.blend(64, 200, 0x30) << 16
    out = svc.composite(data, config, (True, False), ((100, 15, 0), None))
    assert out == (svc.blend(64, 100, 0x10) | svc.blend(64, 255, 0x20) << 8
                   | 0x30 << 16 | svc.blend(64, 0, 0x40) << 24)


def test_overlay_gap():
    assert svc.overlay_gap(100) == 0
    assert svc.overlay_gap(104) == 1
    assert svc.overlay_gap(259) == 3
    assert svc.overlay_gap(260) == 4
    assert svc.overlay_gap(519) == 4
    assert svc.overlay_gap(520) == 5


def test_overlay_within_gap_needs_agreeing_results():
    model = svc.Model()
    config = dict(svc.RESET_VALUES)
    config[svc.FRAME_WIDTH] = 200
    config[svc.HITCH_ROWS] = svc.RESET_VALUES[svc.HITCH_ROWS] & 0xFFF | 10 << 12
    for number, phi8 in ((1, 40), (2, 40)):
        model.frames[number] = svc.Frame(number, config, True)
        model.frames[number].searched = True
        model.frames[number].result = (phi8, 9, 0)
    model.active_out[svc.OVERLAY_ROWS] = 12 | 30 << 12
    assert model.frame_angle(2, 0) == 40
    model.frames[2].result = (48, 9, 0)
    with pytest.raises(svc.Ambiguous):
        model.frame_angle(2, 0)
    model.active_out[svc.OVERLAY_ROWS] = 14 | 30 << 12
    assert model.frame_angle(2, 0) == 48


# RUN QUEUE

def one_beat_rows(count, start=0, sof_first=False):
    events = []
    for index in range(count):
        events.append(("beat", start + index, index, sof_first and index == 0, False, True))
    return events


def test_queue_overflow_drops_until_a_frame_start_finds_room():
    events = one_beat_rows(40)
    events.append(("beat", 60, 0xAAAA, True, False, True))
    events.append(("beat", 100 + svc.L, 0xBBBB, False, False, True))
    events.append(("beat", 200 + svc.L, 0xCCCC, True, False, True))
    events.append(("status", 300 + svc.L, svc.DEFAULT_MASK))
    result = svc.simulate(events)
    sent = [data for _, data, _, _ in result.outputs]
    assert sent == list(range(32)) + [0xCCCC]
    assert result.dropped_beats == 8 + 2
    assert result.status[0][0] >> 46 & 1


def test_queue_holds_an_entry_until_the_last_beat_leaves():
    events = one_beat_rows(32)
    events.append(("beat", 100, 0xD0, False, False, True))
    events.append(("beat", svc.L + 3, 0xD1, False, False, True))
    events.append(("beat", svc.L + 10, 0xD2, True, False, True))
    result = svc.simulate(events)
    assert [data for _, data, _, _ in result.outputs] == list(range(32)) + [0xD2]
    assert result.dropped_beats == 2


def test_queue_entry_is_freed_by_the_last_beat_of_its_run():
    events = [("beat", cycle, cycle, cycle == 0, False, cycle == 99) for cycle in range(100)]
    events += one_beat_rows(31, start=200)
    events.append(("beat", svc.L + 50, 0xD0, True, False, True))
    events.append(("beat", svc.L + 240, 0xD1, True, False, True))
    result = svc.simulate(events)
    assert [data for _, data, _, _ in result.outputs][-2:] == [30, 0xD1]
    assert result.dropped_beats == 1


def test_queue_decision_on_the_freeing_cycle_is_ambiguous():
    events = one_beat_rows(32)
    events.append(("beat", svc.L, 0xD0, True, False, True))
    with pytest.raises(svc.Ambiguous):
        svc.simulate(events)


def test_runs_split_at_gaps_last_and_frame_start():
    queue = svc.RunQueue()
    for cycle, sof in [(0, True), (1, False), (3, False), (4, True)]:
        queue.accept(cycle, sof)
    queue.end_row()
    queue.accept(5, False)
    assert len(queue.held) == 4


# STREAM AND CONFIGURATION

def config_beat(cycle, address, value, last=True):
    return ("beat", cycle, address << 24 | value, False, True, last)


def test_row_too_long_uses_the_frame_width_of_the_frame():
    events = [config_beat(0, svc.FRAME_WIDTH, 2)]
    events += [("beat", 10 + c, c, c == 0, False, c == 2) for c in range(3)]
    events.append(("status", 100, svc.DEFAULT_MASK))
    assert svc.simulate(events).status[0][0] >> 45 & 1
    events[0] = config_beat(0, svc.FRAME_WIDTH, 3)
    assert not svc.simulate(events).status[0][0] >> 45 & 1


def test_output_set_is_copied_at_the_input_frame_start():
    events = [config_beat(0, svc.BLEND, 5), ("beat", 10, 1, True, False, False),
              config_beat(600, svc.BLEND, 7), ("beat", svc.L + 700, 2, True, False, False)]
    sets = svc.simulate(events).output_sets
    assert [config[svc.BLEND] for _, config in sets] == [5, 7]
    assert [cycle for cycle, _ in sets] == [svc.L + 10, 2 * svc.L + 700]


def test_input_set_applies_at_the_input_frame_start():
    model = svc.Model()
    model.run([config_beat(0, svc.KINGPIN, 77), ("beat", 5, 1, False, False, False)])
    assert model.active_in[svc.KINGPIN] == 0
    model.run([("beat", 10, 1, True, False, False)])
    assert model.active_in[svc.KINGPIN] == 77


def test_output_set_write_near_output_frame_start_waits_for_the_next_frame():
    events = [("beat", 0, 1, True, False, False), config_beat(svc.L - 1, svc.BLEND, 7),
              ("beat", svc.L + 100, 2, True, False, False)]
    sets = svc.simulate(events).output_sets
    assert [config[svc.BLEND] for _, config in sets] == [128, 7]


def test_output_copies_keep_two_and_overwrite_the_newer():
    events = [config_beat(0, svc.BLEND, 1), ("beat", 10, 1, True, False, True),
              config_beat(100, svc.BLEND, 2), ("beat", 300, 2, True, False, True),
              config_beat(400, svc.BLEND, 3), ("beat", 600, 3, True, False, True)]
    sets = svc.simulate(events).output_sets
    assert [config[svc.BLEND] for _, config in sets] == [1, 3, 3]


def early_frames(fourth, power=True, or0=0):
    """Three frames close enough for the third set to overwrite the second,
    so that frame 3 finds the queue empty when it is sampled at
    300 + L - SAMPLE_LEAD, then frame 4 at cycle fourth."""
    events = [("power_up", 0)] if power else []
    events.append(config_beat(1, svc.OVERLAY_ROWS, or0))
    for number, start in enumerate((100, 300, 500, fourth), 1):
        events += [config_beat(start - 10, svc.BLEND, 0x100 | number),
                   ("beat", start, number, True, False, True)]
    sets = svc.simulate(events).output_sets
    return [config[svc.BLEND] & 0xFF for _, config in sets]


def test_frame_sampled_with_the_active_set_keeps_it():
    moment = 300 + svc.L - svc.SAMPLE_LEAD
    assert early_frames(moment + 80) == [1, 3, 3, 4]
    assert early_frames(moment - 80) == [1, 3, 4, 4]


def test_keeping_the_sampled_set_needs_the_trailer_not_an_early_overlay():
    moment = 300 + svc.L - svc.SAMPLE_LEAD
    assert early_frames(moment + 80, or0=4) == [1, 3, 3, 4]
    assert early_frames(moment + 80, power=False) == [1, 3, 4, 4]


def test_copy_queued_at_the_sampling_moment_is_ambiguous():
    moment = 300 + svc.L - svc.SAMPLE_LEAD
    with pytest.raises(svc.Ambiguous):
        early_frames(moment + 3)


def test_frame_start_dropped_by_the_run_queue_takes_no_copy():
    events = one_beat_rows(40)
    events += [config_beat(50, svc.BLEND, 9), ("beat", 60, 0xAAAA, True, False, True),
               config_beat(150 + svc.L, svc.BLEND, 4), ("beat", 200 + svc.L, 0xCCCC, True, False, True)]
    sets = svc.simulate(events).output_sets
    assert [config[svc.BLEND] for _, config in sets] == [4]


def test_core_reset_empties_the_output_copies():
    events = [config_beat(0, svc.BLEND, 5), ("beat", 10, 1, True, False, True),
              ("core_reset", 500, 16), config_beat(600, svc.BLEND, 6),
              ("beat", 700, 2, True, False, True)]
    sets = svc.simulate(events).output_sets
    assert [(cycle, config[svc.BLEND]) for cycle, config in sets] == [(700 + svc.L, 6)]


def template_events(start, words=160, last=True):
    events = [config_beat(start, svc.TPL_START, 0, last=False)]
    cycle = start + 1
    for index in range(words):
        for address in (svc.TPL_DATA0, svc.TPL_DATA1, svc.TPL_DATA2):
            final = last and index == words - 1 and address == svc.TPL_DATA2
            events.append(config_beat(cycle, address, index, last=final))
            cycle += 1
    return events, cycle


def test_template_packet_counts_only_complete_and_powered():
    events, end = template_events(100)
    model = svc.Model()
    model.run([("power_up", 0)] + events)
    assert model.staged_complete and not model.sticky["template_dropped"]
    short, _ = template_events(100, words=159)
    model = svc.Model()
    model.run([("power_up", 0)] + short)
    assert not model.staged_complete
    model = svc.Model()
    model.run([("power_up", 300)] + events)
    assert not model.staged_complete and model.sticky["template_dropped"]


def test_template_words_while_off_are_dropped():
    events, end = template_events(100)
    model = svc.Model()
    before = [list(memory) for memory in model.templates]
    model.run(events)
    assert model.templates == before
    assert model.sticky["template_dropped"] and not model.staged_complete


def test_swap_needs_a_staged_template():
    model = svc.Model()
    model.run([("power_up", 0), config_beat(10, svc.CONTROL, 3),
               ("beat", 20, 0, True, False, False)])
    assert not model.template_valid


def test_swap_at_frame_start_sets_template_valid():
    events, end = template_events(100)
    events = [("power_up", 0)] + events + [config_beat(end, svc.CONTROL, 2),
                                           ("beat", end + 10, 0, True, False, False)]
    model = svc.Model()
    model.run(events)
    assert model.template_valid and not model.staged_complete
    assert model.active_in[svc.CONTROL] == 0
    assert model.templates[model.active_template][5] == 5 | 5 << 24 | 5 << 48


def test_template_valid_change_within_an_output_frame_is_ambiguous():
    model = svc.Model({index: 0x1234_5678_9ABC_DEF0 for index in range(64)})
    frame = svc.Frame(1, svc.RESET_VALUES, False)
    frame.result = (0, 100, 1)
    model.frames = {1: frame, 2: svc.Frame(2, svc.RESET_VALUES, False)}
    model.epoch = 1
    model.trailer_on = True
    model.pending.update({svc.OVERLAY_COLS: 4 << 12, svc.BLEND: 128 | 0x100,
                          svc.TILE_MAP: 2 | 2 << 12, svc.MAP_ORIGIN: 2 | 2 << 12})
    model.copy_output_set(0)
    model.emit(svc.L, 0, True, False, 2, 0, 0)
    model.template_valid = True
    with pytest.raises(svc.Ambiguous):
        model.emit(svc.L + 1, 0, False, False, 2, 0, 1)
    model.valid_at_sof = True
    model.emit(svc.L + 2, 0, False, False, 2, 0, 2)
    assert model.result.outputs[-1][1] != 0


def test_search_uses_the_template_active_when_its_region_ended():
    reference, _ = svc.polar_map(spoke_luma(0), {**svc.RESET_VALUES, **SPOKE_CONFIG})
    first, second = reference[120:280], reference[110:270]
    model = svc.Model()
    model.trailer_on = model.template_valid = model.staged_complete = True
    model.templates = [first, second]
    frame = svc.Frame(1, {**svc.RESET_VALUES, **SPOKE_CONFIG, svc.CONTROL: 3}, True)
    frame.luma = spoke_luma(6)
    model.frame = frame
    model.end_region(0, frame)
    model.pending[svc.CONTROL] = 3
    model.start_frame(10)
    assert model.active_template == 1
    model.advance(svc.HITCH_BOUND + 1)
    own, _ = svc.polar_map(spoke_luma(6), frame.config)
    assert model.result.hitch[0][1:3] == svc.search(first, own)
    assert svc.search(first, own) != svc.search(second, own)


def test_template_load_while_a_swap_waits_for_a_search_is_ambiguous():
    model = svc.Model()
    model.trailer_on = model.template_valid = model.staged_complete = True
    model.searches = [(100, svc.Frame(1, svc.RESET_VALUES, True), 0, 0)]
    model.pending[svc.CONTROL] = 2
    model.start_frame(200)
    with pytest.raises(svc.Ambiguous):
        model.template_beat(100 + svc.HITCH_BOUND, svc.TPL_START, 0)
    model.template_beat(101 + svc.HITCH_BOUND, svc.TPL_START, 0)


def test_search_bins_the_region_with_its_own_frame_registers():
    config = {**svc.RESET_VALUES, **SPOKE_CONFIG, svc.CONTROL: 1}
    reference, _ = svc.polar_map(spoke_luma(0), config)
    model = svc.Model()
    model.trailer_on = model.template_valid = True
    model.templates[model.active_template] = reference[120:280]
    model.pending.update({svc.EDGE: 2047, svc.KINGPIN: 0})
    frame = svc.Frame(1, config, True)
    frame.luma = spoke_luma(6)
    model.end_region(0, frame)
    model.start_frame(1)
    own, _ = svc.polar_map(spoke_luma(6), config)
    assert model.searches[0][2:] == svc.search(reference[120:280], own)


# POLAR MAP BETWEEN FRAMES

SPOKE_CONFIG = {svc.HITCH_COLS: 10 | 289 << 12, svc.HITCH_ROWS: 2 | 75 << 12,
                svc.KINGPIN: 300 | 200 << 12}


def test_region_without_search_leaves_no_edges_for_the_next_search():
    reference, _ = svc.polar_map(spoke_luma(0), {**svc.RESET_VALUES, **SPOKE_CONFIG})
    template = reference[120:280]
    model = svc.Model()
    model.trailer_on = model.template_valid = True
    model.templates[model.active_template] = template
    quiet = svc.Frame(1, {**svc.RESET_VALUES, **SPOKE_CONFIG, svc.CONTROL: 0}, True)
    quiet.luma = spoke_luma(-10)
    model.end_region(0, quiet)
    searched = svc.Frame(2, {**svc.RESET_VALUES, **SPOKE_CONFIG, svc.CONTROL: 1}, True)
    searched.luma = spoke_luma(6)
    model.end_region(5000, searched)
    own, _ = svc.polar_map(spoke_luma(6), searched.config)
    assert model.searches[0][2:] == svc.search(template, own)


def cut_region_events(second_start, row_gap):
    events = [("power_up", 0), config_beat(1, svc.HITCH_ROWS, 1 | 5 << 12),
              config_beat(2, svc.HITCH_COLS, 0 | 3 << 12)]
    cycle = 300
    for row in range(3):
        events += [("beat", cycle + c, 60, row == 0 and c == 0, False, c == 3) for c in range(4)]
        cycle += 4
    cycle = second_start
    for row in range(7):
        events += [("beat", cycle + c, 60, row == 0 and c == 0, False, c == 3) for c in range(4)]
        cycle += 4 + row_gap
    return events


def test_start_of_frame_after_a_cut_region_clears_before_binning():
    svc.simulate(cut_region_events(400, 90))
    with pytest.raises(svc.Ambiguous):
        svc.simulate(cut_region_events(400, 60))


# FABRIC IMAGE

def test_image_event_switches_the_fabric_memory():
    model = svc.Model({0: 1}, {0: 2})
    model.run([("image", 10, 1)])
    assert model.memory == {0: 2}
    model.run([("image", 20, 0)])
    assert model.memory == {0: 1}


def test_image_switch_during_a_frame_fetch_is_ambiguous():
    model = svc.Model()
    model.out_sof = 5000
    model.image_changed = 5000 - svc.L + 10
    with pytest.raises(svc.Ambiguous):
        model.check_image(5100)
    model.image_changed = 5000 - svc.L
    model.check_image(5100)


# POWER AND MBIST

def test_every_loss_with_the_request_high_sets_power_lost():
    events = [("power_up", 0), ("power_lost", 100, True), ("status", 200, svc.DEFAULT_MASK),
              config_beat(300, svc.STATUS_CLEAR, 1), ("status", 400, svc.DEFAULT_MASK),
              ("power_up", 500), ("power_lost", 600, True), ("status", 700, svc.DEFAULT_MASK),
              config_beat(800, svc.STATUS_CLEAR, 1), ("power_up", 900),
              ("power_lost", 1000, False), ("status", 1100, svc.DEFAULT_MASK)]
    lost = [word >> 49 & 1 for word, _ in svc.simulate(events).status]
    assert lost == [1, 0, 1, 0]


def test_mbist_result_read_alone():
    events = [("power_up", 0), ("mbist", 100, 2700, False), ("mbist_read", 3000),
              ("power_down", 3100, 3150), ("mbist_read", 3200), ("power_up", 3300),
              ("mbist", 3400, 2700, False), ("core_reset", 6200, 16), ("mbist_read", 6300)]
    result = svc.simulate(events)
    assert result.mbist == [svc.MBIST_ALL_PASS, svc.MBIST_DELAY_ONLY, 0]


def test_mbist_result_read_during_the_march_is_ambiguous():
    with pytest.raises(svc.Ambiguous):
        svc.simulate([("mbist", 100, 2700, False), ("mbist_read", 2700)])
