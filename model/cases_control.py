import gen_cases as gen
import svc_model as svc
from gen_cases import SMALL, SMALL_OVERLAY, Case, Scene, field_pair, overlay_writes, power_on, send_frame

MASKED = svc.DEFAULT_MASK & ~svc.field_mask("underrun_count")


def case_power_lost():
    """power_lost must be set by every loss of power-good with the request
    high, also after a STATUS_CLEAR without a core reset."""
    case = Case("power_lost")
    stimulus = case.stimulus
    clear = [(svc.STATUS_CLEAR, 1)]
    power_on(stimulus)

    # first loss
    stimulus.add(2, data=0)
    stimulus.idle(100)
    stimulus.status()
    stimulus.packet(clear)
    stimulus.status()

    # up again through a new request, then the second loss
    stimulus.add(1, data=0)
    stimulus.add(2, data=1)
    stimulus.idle(50)
    stimulus.add(1, data=1)
    stimulus.wait_ack(1)
    stimulus.idle(300)
    stimulus.status()
    stimulus.add(2, data=0)
    stimulus.idle(100)
    stimulus.status()
    stimulus.packet(clear)

    # power-good back with the request still high, then the third loss
    stimulus.add(2, data=1)
    stimulus.wait_ack(1)
    stimulus.idle(300)
    stimulus.status()
    stimulus.add(2, data=0)
    stimulus.idle(100)
    stimulus.status()
    stimulus.end()
    case.run()
    lost = [(word >> svc.STATUS_FIELDS["power_lost"][0]) & 1 for word, _ in case.result.status]
    assert lost == [1, 0, 0, 1, 0, 1], lost
    return case


# Address to first beat: 11,000 cycles of clk_fabric, 11,367 of clk_core. The
# acknowledge is awaited from 300 to some 4,000 cycles after the owed
# addresses, depending on which frame's overlay they belong to.
OWED_LATENCY = 11000
OWED_WAIT = (6000, 11500)


def owed_overlay_frames(stimulus, scene, frame, after):
    """A search frame, then a frame whose overlay leaves tile bursts owed at
    the long latency. Alpha 0 keeps the output independent of the tiles."""
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(
        alpha=0, base=0x20, **SMALL_OVERLAY))
    stimulus.long_latency(OWED_LATENCY)
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(after)


def exact_overlay_frames(stimulus, scene, frame):
    stimulus.long_latency(8)
    stimulus.template(scene.template())
    stimulus.packet(scene.input_writes(control=3) + overlay_writes(alpha=96, **SMALL_OVERLAY))
    stimulus.idle(40)
    send_frame(stimulus, frame, row_gap=24)
    send_frame(stimulus, frame, row_gap=24)
    stimulus.idle(svc.L + 100)
    stimulus.status()


def case_ack_owed():
    """pwr_trl_ack must wait for the last owed beat after a short loss of
    power-good and after a core reset, both with the request high."""
    scene = SMALL
    case = Case("ack_owed", gen.tile_memory())
    stimulus = case.stimulus
    angle = 4.0
    frame = scene.frame(angle)

    # power-good low for 20 cycles
    power_on(stimulus)
    owed_overlay_frames(stimulus, scene, frame, 300)
    stimulus.add(2, data=0)
    stimulus.idle(20)
    stimulus.add(2, data=1)
    stimulus.wait_ack(1, owed=OWED_WAIT)
    stimulus.idle(400)
    stimulus.status(MASKED)
    stimulus.packet([(svc.STATUS_CLEAR, 1)])
    exact_overlay_frames(stimulus, scene, frame)

    # The core reset falls between two output rows, while output row 9 has
    # left and the overlay's first tiles are owed.
    owed_overlay_frames(stimulus, scene, frame, 203)
    stimulus.core_reset(16)
    stimulus.wait_ack(1, owed=OWED_WAIT)
    stimulus.idle(400)
    stimulus.status(MASKED)
    exact_overlay_frames(stimulus, scene, frame)
    stimulus.power_down()
    stimulus.idle(100)
    stimulus.status()
    stimulus.end()
    case.angles = [angle] * 8
    case.run()
    gen.check_angle(case, angle)
    return case


SWAP = Scene(width=160, rows=14, kingpin=(160, 154), hitch_cols=(8, 159), hitch_rows=(1, 13),
             front=175, half=100, spoke=(110, 200))
SWAP_OFFSET = 10.0


def case_template_swap():
    """A swap at the start of frame that follows a hitch region, while its
    search may still run. The search must use the template that was active
    when the region ended."""
    scene = SWAP
    case = Case("template_swap")
    stimulus = case.stimulus
    angle = 3.0
    frame = scene.frame(angle)
    lead = [frame[0]]
    turned = gen.render(scene.width, scene.rows, scene.kingpin, SWAP_OFFSET, scene.front,
                        scene.half, scene.spoke)
    templates = [scene.template(), gen.make_template(scene.config, turned)]

    # A active, B staged. The one-row frames end before the hitch region.
    power_on(stimulus)
    stimulus.template(templates[0])
    stimulus.packet(scene.input_writes(control=2))
    send_frame(stimulus, lead)
    stimulus.idle(300)
    stimulus.template(templates[1])

    # The region ends at the frame's last beat, and the swap comes with the
    # next start of frame 0 to 1,000 cycles later.
    gaps = (0, 250, 500, 750, 1000)
    for index, gap in enumerate(gaps):
        stimulus.packet(scene.input_writes(control=1))
        stimulus.idle(40)
        send_frame(stimulus, frame, between=lambda row: [(svc.CONTROL, 3)] if row == 2 else None)
        stimulus.idle(gap)
        send_frame(stimulus, lead)
        stimulus.idle(1600)
        stimulus.status()
        stimulus.template(templates[index % 2])
        stimulus.idle(300)
    stimulus.idle(svc.L)
    stimulus.end()
    case.angles = [angle - SWAP_OFFSET * (index % 2) for index in range(len(gaps))]
    case.run()
    gen.check_angles(case)
    return case


def case_mbist_tck():
    """MBIST started with tck stopped in Run-Test/Idle after Update-DR, and a
    core reset after the March, must not start MBIST again."""
    case = Case("mbist_tck")
    stimulus = case.stimulus
    words = [(index * 0x9E3779B1 + 0x01234567) & 0xFFFFFFFF for index in range(400)]
    power_on(stimulus)

    # tck stopped over the March
    stimulus.mbist_start()
    stimulus.idle(2760)
    stimulus.mbist_read()
    stimulus.idle(100)

    # tck stopped over the March and the core reset, then 400 beats
    stimulus.mbist_start()
    stimulus.idle(2760)
    stimulus.core_reset(16)
    stimulus.wait_ack(1)
    stimulus.idle(20)
    send_frame(stimulus, [words[row * 100:(row + 1) * 100] for row in range(4)])
    stimulus.idle(svc.L + 100)
    stimulus.mbist_read()
    stimulus.status()
    stimulus.end()
    case.run()
    assert case.result.mbist == [svc.MBIST_ALL_PASS, 0], case.result.mbist
    return case


def odd_scene(width):
    return Scene(width=width, rows=40, kingpin=(width, 170), hitch_cols=(0, width - 1),
                 hitch_rows=(0, 38), front=150, half=100, spoke=(120, 200))


ODD_WIDTHS = ((31, 2.5), (81, -6.0))


def case_odd_region():
    """Hitch regions of an odd width that fill back-to-back rows at full rate."""
    case = Case("odd_region")
    stimulus = case.stimulus
    power_on(stimulus)
    for width, angle in ODD_WIDTHS:
        scene = odd_scene(width)
        stimulus.template(scene.template())
        stimulus.packet(scene.input_writes(control=3) + [(svc.STATUS_CLEAR, 1)])
        stimulus.idle(300)
        send_frame(stimulus, scene.frame(angle))
        stimulus.idle(1600)
        stimulus.status()
    stimulus.idle(svc.L)
    stimulus.end()
    case.angles = [angle for _, angle in ODD_WIDTHS]
    case.run()
    gen.check_angles(case)
    for word, _ in case.result.status:
        assert not (word >> svc.STATUS_FIELDS["polar_overflow"][0]) & 1
    return case


def bar_frame(width, rows=12, seed=0):
    """A gentle gradient with bright bars down the last pixel columns."""
    bars = {2 * width - 9, 2 * width - 8, 2 * width - 4}
    frame = []
    for row in range(rows):
        line = []
        for col in range(width):
            luma = [225 if x in bars else 50 + (x * 40) // (2 * width) + 2 * row + seed
                    for x in (2 * col, 2 * col + 1)]
            line.append(luma[0] | ((col * 7 + row) & 0xFF) << 8 | luma[1] << 16
                        | ((col * 3 + 64) & 0xFF) << 24)
        frame.append(line)
    return frame


def bar_config(width):
    config = dict(svc.RESET_VALUES)
    config.update({
        svc.FRAME_WIDTH: width,
        svc.HITCH_COLS: field_pair(width - 40, width - 1),
        svc.HITCH_ROWS: field_pair(6, 11),
        svc.KINGPIN: field_pair(2 * width - 150, 130),
        svc.EDGE: 256,
        svc.RADIUS: field_pair(128, 0) | 1 << 12,
        svc.CONTROL: 3,
    })
    return config


# Row width and the change in the next frame's input set
REGION_END = (
    (100, svc.EDGE, lambda width: 2047),
    (150, svc.RADIUS, lambda width: field_pair(200, 0) | 2 << 12),
    (200, svc.KINGPIN, lambda width: field_pair(2 * width - 110, 150)),
    (128, svc.HITCH_COLS, lambda width: field_pair(width - 40, width - 6)),
)
REGION_PEAK = 200


def case_region_end():
    """The next frame's input set arrives with the start of frame that
    follows the last beat of a hitch region. The region's own registers must
    bin every one of its pixels."""
    case = Case("region_end")
    stimulus = case.stimulus
    power_on(stimulus)
    for width, address, value in REGION_END:
        config = bar_config(width)
        frame = bar_frame(width)
        polar, hazards = svc.polar_map(gen.region_luma(frame), config)
        assert hazards == 0 and any(polar)
        template = [polar[b + REGION_PEAK] for b in range(svc.TEMPLATE_WORDS)]
        following = dict(config)
        following[address] = value(width)
        stimulus.template(template)
        stimulus.packet([(register, config[register]) for register in svc.INPUT_SET])
        stimulus.idle(300)
        send_frame(stimulus, frame, between=lambda row: [(register, following[register])
                                                         for register in svc.INPUT_SET]
                   if row == 2 else None)
        send_frame(stimulus, frame[:3])
        stimulus.idle(1600)
        stimulus.status()
    stimulus.idle(svc.L)
    stimulus.end()
    case.run()
    for _, phi8, _, _ in case.result.hitch:
        assert abs(phi8 - 4 * (REGION_PEAK - 120)) <= 2, phi8
    return case


CASES = [case_power_lost, case_ack_owed, case_template_swap, case_mbist_tck, case_odd_region,
         case_region_end]

README = """
Power, template, MBIST and hitch region cases
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``power_lost``
     - three losses of power-good with ``pwr_trl_req`` high and no core
       reset, a ``STATUS_CLEAR`` after each of the first two, and power
       coming back once through a new request and once through power-good
       alone. Every loss must set ``power_lost``.
   * - ``ack_owed``
     - tile bursts owed at a first-beat latency of 11,000 ``clk_fabric``
       cycles, then power-good low for 20 cycles and later a 16-cycle
       ``core_rst_n``, both with the request high. ``pwr_trl_ack`` must not
       rise before the last owed beat. Exact overlay frames follow each.
   * - ``template_swap``
     - template A active and B staged, a hitch region that ends at its
       frame's last beat, and ``CONTROL.swap`` taken by the next start of
       frame 0, 250, 500, 750 or 1,000 cycles later, while the search may
       still run. Each search must give the result of the template that was
       active when its region ended, which alternates between A and B.
   * - ``mbist_tck``
     - MBIST started through the TAP, which then stops ``tck`` at 0 in
       Run-Test/Idle (kind 16). The first run is read after the March, the
       second is followed by a 16-cycle ``core_rst_n`` 2,760 cycles after
       its start and a frame of 400 beats, which must leave unchanged, and
       the MBIST result then reads 00 for every SRAM.
   * - ``odd_region``
     - hitch regions 31 and 81 beats wide that fill 39 of 40 back-to-back
       rows at full rate. The search must give the exact result and
       ``polar_overflow`` must stay clear. The 31-beat rows overflow the run
       queue.
   * - ``region_end``
     - hitch regions of rows 6 to 11 that end at their frame's last beat,
       with bright bars down the last pixel columns, rows of 100, 150, 200
       and 128 beats. The next frame starts at once with another ``EDGE``,
       ``RADIUS``, ``KINGPIN`` or ``HITCH_COLS``, and the search must bin
       the whole region with its own frame's registers.

Kind 15 sets the slave's first-beat latency to ``data[15:0]`` cycles of
``clk_fabric``, beyond the 255 cycles of kind 11. Kind 16 starts MBIST with a
1 in ``MBIST_START``, takes the TAP to Run-Test/Idle with one ``tck`` edge
and stops ``tck`` at 0 until the next event that uses the TAP. Kind 17 reads
``MBIST_RESULT`` once and compares it with the next entry of
``expect_mbist.hex``. A core reset clears the MBIST result, so the model
expects 00 for every SRAM after it.
"""
