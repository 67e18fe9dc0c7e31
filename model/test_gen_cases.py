import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gen  # noqa: E402
import svc_model as svc  # noqa: E402


def test_stimulus_line_layout():
    stimulus = gen.Stimulus()
    stimulus.idle(5)
    stimulus.beat(0x12345678, sof=True, last=True)
    stimulus.config(svc.BLEND, 0x1FF)
    stimulus.add(3, data=1)
    stimulus.fabric_reset(16, owed=True)
    stimulus.fabric_reset(20, owed=False)
    assert stimulus.lines() == [0x0005_00_5_0_12345678, 0x0000_00_6_0_140001FF,
                                0x0000_03_0_0_00000001, 0x0000_08_0_0_00010010,
                                0x0000_08_0_0_00020014]


def test_gap_zero_is_back_to_back():
    stimulus = gen.Stimulus()
    stimulus.row([1, 2, 3], sof=True)
    stimulus.idle(4)
    stimulus.beat(4)
    events, _ = gen.timeline(stimulus, gen.DURATIONS["min"])
    assert [event[1] for event in events] == [0, 1, 2, 7]


def test_beats_wait_for_ready_after_core_reset():
    stimulus = gen.Stimulus()
    stimulus.beat(1)
    stimulus.core_reset(16)
    stimulus.beat(2)
    for durations in gen.DURATIONS.values():
        events, _ = gen.timeline(stimulus, durations)
        assert events[1] == ("core_reset", 1, 16)
        assert events[2][1] == 1 + 16 + durations["ready"]


def test_wrong_drawn_angle_is_refused():
    case = gen.Case("check")
    case.result = svc.Result()
    case.result.hitch = [(1, 60, 500, 0)]
    gen.check_angle(case, 7.5)
    with pytest.raises(AssertionError):
        gen.check_angle(case, 8.5)


def test_case_depending_on_event_lengths_is_refused():
    case = gen.Case("check")
    stimulus = case.stimulus
    stimulus.row(list(range(100)), sof=True)
    stimulus.status()
    stimulus.idle(svc.L - 1000)
    stimulus.core_reset(16)
    stimulus.end()
    with pytest.raises(svc.Ambiguous):
        case.run()


def test_written_files_end_with_all_f(tmp_path, monkeypatch):
    monkeypatch.setattr(gen, "CASES", str(tmp_path))
    case = gen.Case("check", {0: 5})
    case.stimulus.row([7, 8], sof=True)
    case.stimulus.end()
    case.run()
    case.write()
    expected = (tmp_path / "check" / "expected.hex").read_text().split()
    assert expected == ["020000000" + "7", "0100000008", "f" * 10]
    assert not (tmp_path / "check" / "tiles2.hex").exists()
    for name, digits in gen.END_LINE.items():
        if name == "tiles2":
            continue
        lines = (tmp_path / "check" / f"{name}.hex").read_text().split()
        assert lines[-1] == "f" * digits
        assert all(len(line) == digits for line in lines)


def test_slave_events_layout_and_image_timing():
    stimulus = gen.Stimulus()
    stimulus.hold_arready(300, meet_reset=True)
    stimulus.idle(7)
    stimulus.image(1)
    assert stimulus.lines() == [0x0000_0D_0_0_0001012C, 0x0007_0E_0_0_00000001]
    for durations in gen.DURATIONS.values():
        events, _ = gen.timeline(stimulus, durations)
        assert events == [("image", durations["pin"] + 7, 1)]


def test_latency_mbist_and_owed_ack_events():
    stimulus = gen.Stimulus()
    stimulus.long_latency(11000)
    stimulus.mbist_start()
    stimulus.idle(2760)
    stimulus.mbist_read()
    stimulus.add(2, data=1)
    stimulus.add(1, data=1)
    stimulus.wait_ack(1, owed=(5000, 9000))
    assert stimulus.lines()[:3] == [0x0000_0F_0_0_00002AF8, 0x0000_10_0_0_00000000,
                                    0x0AC8_11_0_0_00000000]
    for durations in gen.DURATIONS.values():
        events, _ = gen.timeline(stimulus, durations)
        scan = 20 * durations["tck"]
        read = durations["pin"] + scan + 2760
        assert events[0] == ("mbist", durations["pin"], scan + 2600, False)
        assert events[1] == ("mbist_read", read)
        owed = 5000 if durations is gen.DURATIONS["min"] else 9000
        up = read + durations["status"] + 2 * durations["pin"] + owed + durations["ack_up"]
        assert events[2] == ("power_up", up)


def test_tractor_pixels_marked_in_expected_lines(tmp_path, monkeypatch):
    monkeypatch.setattr(gen, "CASES", str(tmp_path))
    case = gen.Case("check")
    case.stimulus.row([7, 8, 9], sof=True)
    case.stimulus.end()
    case.run()
    case.tractor_allowed = {1: 2, 2: 3}
    case.write()
    expected = (tmp_path / "check" / "expected.hex").read_text().split()
    assert expected == ["0200000007", "0800000008", "0d00000009", "f" * 10]

