#!/usr/bin/env python3
"""Write the power cases of the netlist power simulation with the model's case generator."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases as gen  # noqa: E402
import svc_model as svc  # noqa: E402


# Blanking between frames, so that the polar map is cleared before the next
# frame's hitch region.
BLANK = 400


def case_power_rate():
    """The sequencer takes the domain down and up while the stream runs at
    full rate, and the search and the overlay return after a template load."""
    scene = gen.SMALL
    case = gen.Case("power_rate", gen.tile_memory())
    stimulus = case.stimulus
    angle = -2.0
    frame = scene.frame(angle)
    overlay = gen.overlay_writes(alpha=96, **gen.SMALL_OVERLAY)

    # powered, a search and an overlay frame at full rate
    gen.power_on(stimulus)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay)
    stimulus.idle(40)
    gen.send_frame(stimulus, frame)
    stimulus.idle(BLANK)
    gen.send_frame(stimulus, frame)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # request down in mid-row, the acknowledge waited for after the frame
    gen.send_frame(stimulus, frame, hooks={5: {80: lambda: stimulus.add(1, data=0)}})
    stimulus.add(3, data=0)
    stimulus.status()

    # request up in mid-row of a full-rate frame
    gen.send_frame(stimulus, frame, hooks={6: {40: lambda: stimulus.add(1, data=1)}})
    stimulus.add(3, data=1)
    stimulus.idle(svc.L + 100)
    stimulus.status()

    # template load, then a search and exact overlay frames at full rate
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay)
    stimulus.idle(40)
    gen.send_frame(stimulus, frame)
    stimulus.idle(BLANK)
    gen.send_frame(stimulus, frame)
    stimulus.idle(svc.L + 100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle] * 4
    case.run()
    gen.check_angles(case)
    return case


CASES = [case_power_rate]


def main(names):
    for make in CASES:
        name = make.__name__[len("case_"):]
        if names and name not in names:
            continue
        case = make()
        case.write()
        print(" ".join(f"{key}={value}" for key, value in case.summary().items()))


if __name__ == "__main__":
    main(sys.argv[1:])
