import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cases_overlay  # noqa: E402


def test_shared_slots_marked_only_in_top_rows_after_a_drawn_frame():
    case = cases_overlay.case_overlay_early_pair()
    place = {index: (number, row) for index, number, row, _ in
             cases_overlay.output_frames(case.result)}
    marked = {place[index] for index in case.tractor_allowed}
    assert marked
    assert all(number == 2 and row <= 3 for number, row in marked)
    assert {row for _, row in marked} >= {1, 2}
