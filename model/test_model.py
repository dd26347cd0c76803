import pytest

import cases
import pilotfish as pf


def trig_all():
    return [cases.trig_word(index) for index in range(256)]


def periods(stimulus, count):
    return [stimulus.period() for _ in range(count)]


def test_lfsr_gives_255_chips():
    chips = pf.code_chips(0xB8, 0x01)
    assert len(chips) == 255
    assert sum(chips) == 128

    extended = list(chips)
    for n in range(255, 2 * 255):
        extended.append(extended[n - 4] ^ extended[n - 5] ^ extended[n - 6]
                        ^ extended[n - 8])
    assert extended[255:] == chips
    for shift in range(1, 255):
        assert extended[shift:shift + 255] != chips


def test_code_table_words():
    chips = pf.code_chips(0xB8, 0x01)
    table = pf.code_table(0xB8, 0x01)
    assert table[255] == table[0]
    for k in range(256):
        for j in range(16):
            assert (table[k] >> j) & 1 == chips[(-k - j) % 255]

    # word 0 starts with c[0] and then runs backwards through the code
    assert table[0] & 1 == 1
    assert (table[0] >> 1) & 1 == chips[254]
    assert (table[1] >> 0) & 1 == chips[254]


def test_lane_state_follows_the_lag():
    chips = pf.code_chips(0xB8, 0x01)
    table = pf.code_table(0xB8, 0x01)
    source = pf.ChipSource(0xB8)
    for k in (0, 1, 9, 128, 253, 254, 255):
        history = source.history(table[k] & 0xFF, 8, 255)
        assert history[7:262] == [chips[(n - k) % 255] for n in range(255)]
        assert history[6:261] == [chips[(n - k - 1) % 255] for n in range(255)]


def test_stepping_rule_for_any_poly():
    # 0x03 is not of maximal length, so the rule and the code differ
    source = pf.ChipSource(0x03)
    state = [(0xB5C3 >> j) & 1 for j in range(16)]
    history = source.history(0xB5C3, 16, 510)
    for n in range(510):
        assert [history[15 + n - j] for j in range(16)] == state
        state = [state[0] ^ state[1]] + state[:-1]


def test_targets_at_0_and_254_peak_in_their_lags():
    stimulus = pf.Stimulus()
    stimulus.add_target(0, 36, -22)
    stimulus.add_target(254, -28, 30)
    stimulus.set_noise(2, 0x0BADC0DE)
    config = {"coarse": True, "threshold": 8000, "templates": [0x0000, 0, 0, 0],
              "template_mask": 0x1, "lane_mask": 0x1, "trig": trig_all()}
    result = pf.run(config, periods(stimulus, 70))

    head, count = result.cand_queue
    written = [word for word in result.candidates if word is not None]
    assert [word & 0xFF for word in written] == [0, 254, 0, 254, 0]
    assert [word >> 25 for word in written] == [0, 0, 1, 1, 2]

    # the lane from candidate 0 sits on the peak, so I is 255 x 36 a period
    report = result.reports[0]
    assert report.final_delay == 0
    assert report.index == 0
    assert 64 * 255 * 36 * 0.97 < report.si < 64 * 255 * 36 * 1.03
    assert -64 * 255 * 22 * 1.03 < report.sq < -64 * 255 * 22 * 0.97


def test_interpolation_rounding():
    assert pf.interpolate(100, 200, 128) == 150
    assert pf.interpolate(-100, -201, 128) == -150
    assert pf.interpolate(0, -1, 128) == 0
    assert pf.interpolate(0, -1, 129) == -1
    assert pf.interpolate(10, 20, 0) == 10
    assert pf.interpolate(10, 20, 255) == 20
    assert pf.interpolate(-32640, 32640, 255) == 32385


def test_derotation_rounding():
    one = 0x400
    assert pf.derotate(-3, 7, one) == (-3, 7)
    assert pf.derotate(100, -37, (one << 16)) == (-37, -100)

    # 45 degrees, 724 in Q1.10
    word = 724 << 16 | 724
    assert pf.derotate(100, -37, word) == (45, -97)

    # minus 1 and minus 724 as 12-bit fields
    word = (-724 & 0xFFF) << 16 | (-1024 & 0xFFF)
    assert pf.derotate(5, 3, word) == (-7, 1)

    assert cases.trig_word(0) == 0x0000_0400
    assert cases.trig_word(64) == 0x0400_0000
    assert cases.trig_word(128) == 0x0000_0C00


def test_delay_advance_wraps():
    top = pf.DELAY_MODULUS
    assert pf.advance_delay(top - 1, 1) == 0
    assert pf.advance_delay(0, 0xFFFF) == top - 1
    assert pf.advance_delay(top - 0x100, 0x7FFF) == 0x7EFF
    assert pf.advance_delay(0x10, 0x8000) == top + 0x10 - 0x8000


def test_lanes_wrap_at_254_and_0():
    stimulus = pf.Stimulus()
    stimulus.add_target(0, 30, 0)
    hypotheses = [
        pf.hypothesis_word(0xFEF80000, 0x7000, 0),
        pf.hypothesis_word(0x00040000, 0x9000, 0),
    ]
    config = {"lane_mask": 0x3, "trig": {0: 0x400}, "hypotheses": hypotheses}
    result = pf.run(config, periods(stimulus, 66))
    positive, negative = result.reports
    assert positive.final_delay == 0x00140000
    assert negative.final_delay == 0xFEE80000

    # both lanes spend the dwell on or beside the peak at lag 0
    assert positive.si > 64 * 255 * 30 * 0.9
    assert negative.si > 64 * 255 * 30 * 0.9


def workload_result(count, lanes):
    stimulus = pf.Stimulus()
    for delay, amplitude_i, amplitude_q in cases.WORKLOAD_TARGETS:
        stimulus.add_target(delay, amplitude_i, amplitude_q)
    stimulus.set_noise(3, 0x2545F491)
    templates = [cases.template(rate, step) for rate, step in
                 ((0x0400, 0x10), (-0x0400, -0x10), (0x2000, 0x28), (-0x2000, 0))]
    config = {"coarse": True, "threshold": 9000, "templates": templates,
              "template_mask": 0xF, "trig": trig_all()}
    return pf.run(config, periods(stimulus, count), lanes=lanes)


LANE_COUNTS = sorted({8, 12, pf.LANES})


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_throughput_of_every_lane(lanes):
    # two whole dwells of every lane take 2 x 64 periods
    result = workload_result(210, lanes)
    reports = result.reports
    first = next(number for number, report in enumerate(reports)
                 if report.period >= 70)
    last = first + 2 * lanes
    assert reports[last].lane == reports[first].lane
    cycles = 255 * (reports[last].period - reports[first].period)
    assert cycles == 255 * 2 * 64
    assert round(cycles / (last - first)) == round(255 * 64 / lanes)


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_seamless_hand_over(lanes):
    result = workload_result(210, lanes)
    for lane in result.lanes:
        starts = [period for period, _ in lane.dwells]
        assert len(starts) >= 3
        assert all(later - earlier == 64 for earlier, later in zip(starts, starts[1:]))

    # one candidate from each target, judged in periods 2, 4, 6 and 8, four hypotheses each;
    # a lane taken while idle starts one period after it was taken
    assert [lane.dwells[0][0] for lane in result.lanes] == [5 + 2 * (n // 4) for n in range(lanes)]


def test_dry_queue_leaves_the_lane_idle_until_a_hypothesis_arrives():
    stimulus = pf.Stimulus()
    block = pf.Pilotfish()
    block.trig_table[0] = 0x400
    block.hyp_table[0] = pf.hypothesis_word(10 << 24, 0, 0)
    block.hyp_count = 1
    block.lane_mask = 0x1
    block.ring_write(pf.CONTROL, pf.ENABLE)
    for _ in range(70):
        block.feed(*stimulus.period())
    lane = block.lane[0]
    assert lane.state == pf.Lane.IDLE
    assert [report.period for report in block.delivered] == [65]

    # a word that the scheduler would have queued in period 69
    block.hyp_table[1] = pf.hypothesis_word(20 << 24, 0, 0)
    block.hyp_count = 1
    block.feed(*stimulus.period())
    assert lane.state == pf.Lane.STARTING
    block.feed(*stimulus.period())
    assert lane.state == pf.Lane.TRACKING
    assert lane.dwells == [(1, 0), (71, 1)]


def full_queues(stimulus_periods, template_mask, hyp_count, cand_count):
    config = {
        "coarse": True, "threshold": 0, "lane_mask": 0,
        "template_mask": template_mask, "templates": [0x1, 0x2, 0x3, 0x4],
        "hypotheses": [pf.hypothesis_word(0, 0, 0)] * hyp_count,
        "candidates": [pf.candidate_word(0, 1, 100)] * cand_count,
        "trig": {0: 0x400},
    }
    stimulus = pf.Stimulus()
    stimulus.set_noise(4, 0x12345678)
    return pf.run(config, periods(stimulus, stimulus_periods))


def test_candidate_dropped_when_the_list_is_full():
    result = full_queues(3, 0xF, 256, 255)
    assert result.cand_queue == (0, 256)
    assert result.counters["cand_drops"] == 15
    assert result.candidates[255] & 0xFF < 16


def test_candidate_waits_for_room_for_all_its_hypotheses():
    result = full_queues(2, 0xF, 254, 3)
    assert result.cand_queue == (0, 3)
    assert result.hyp_queue == (0, 254)

    result = full_queues(2, 0x3, 254, 3)
    assert result.cand_queue == (1, 2)
    assert result.hyp_queue == (0, 256)

    result = full_queues(1, 0x0, 0, 20)
    assert result.cand_queue == (16, 4)
    assert result.hyp_queue == (0, 0)


def test_report_dropped_with_fewer_than_two_free_words():
    block = pf.Pilotfish()
    block.set_ready(False)
    for number in range(130):
        block._write_report(pf.Report(1, 0, number % 12, number, 0, 64, 0, 0))
    assert block.reports == 129
    assert block.report_drops == 1
    assert block.register(pf.REPORT_QUEUE) == 256 << 8 | 2
    block.set_ready(True)
    assert [report.index for report in block.delivered] == list(range(129))
    assert block.register(pf.REPORT_QUEUE) == 2


def stalled_block(depth, count):
    block = pf.Pilotfish(depth=depth)
    block.set_ready(False)
    for number in range(count):
        block._write_report(pf.Report(1, 0, number % 16, number, 0, 64, 0, 0))
    return block


def test_deep_buffer_keeps_257_reports():
    block = stalled_block(512, 260)
    assert block.reports == 257
    assert block.report_drops == 3
    assert block.irq_status & pf.REPORT_DROP

    # the output stage holds report 0 and the header of report 1
    assert block.register(pf.REPORT_QUEUE) == 511 << 9 | 3
    block.set_ready(True)
    assert [report.index for report in block.delivered] == list(range(257))
    assert block.register(pf.REPORT_QUEUE) == 2


def test_report_queue_fields_at_both_depths():
    # 131 reports: 130 waiting, one in the output stage
    shallow = stalled_block(256, 131)
    deep = stalled_block(512, 131)
    assert shallow.register(pf.REPORT_QUEUE) == 256 << 8 | 2
    assert shallow.report_drops == 2
    assert deep.register(pf.REPORT_QUEUE) == 259 << 9 | 3
    assert (deep.register(pf.REPORT_QUEUE) >> 9) & 0x3FF == 259
    assert deep.report_drops == 0

    # a lone report leaves nothing in the buffer
    single = stalled_block(512, 1)
    assert single.register(pf.REPORT_QUEUE) == 2
    assert not single.status() & pf.REPORTS_PENDING


def test_stalled_sums_beat_leaves_an_even_queue():
    # six reports: the receiver takes the header of report 0 and holds its sums
    block = stalled_block(512, 6)
    assert block.register(pf.REPORT_QUEUE) == 9 << 9 | 3
    block.stall_sums()
    assert block.register(pf.REPORT_QUEUE) == 8 << 9 | 4
    assert block.status() & pf.REPORTS_PENDING
    with pytest.raises(pf.ModelError):
        block.stall_sums()
    block.set_ready(True)
    assert [report.index for report in block.delivered] == list(range(6))
    assert not block.status() & pf.REPORTS_PENDING

    # two reports: the output stage holds all three words that are left
    pair = stalled_block(512, 2)
    pair.stall_sums()
    assert pair.register(pf.REPORT_QUEUE) == 4
    assert not pair.status() & pf.REPORTS_PENDING

    # a ready receiver has no stalled header
    ready = pf.Pilotfish(depth=512)
    with pytest.raises(pf.ModelError):
        ready.stall_sums()


def test_report_depth_register():
    deep = pf.Pilotfish(depth=512)
    assert deep.ring_read(pf.REPORT_DEPTH) == (pf.DONE, 0x200)
    assert deep.ring_write(pf.REPORT_DEPTH, 0x400) == pf.REJECTED
    assert deep.ring_read(pf.REPORT_DEPTH) == (pf.DONE, 0x200)
    assert deep.ring_read(0x19) == (pf.REJECTED, 0)

    shallow = pf.Pilotfish()
    assert shallow.ring_read(pf.REPORT_DEPTH) == (pf.REJECTED, 0)
    assert shallow.ring_write(pf.REPORT_DEPTH, 0x1) == pf.REJECTED
    assert pf.REPORT_DEPTH not in shallow.register_names


@pytest.mark.parametrize("depth", pf.DEPTHS)
def test_report_window_depth(depth):
    block = pf.Pilotfish(depth=depth)
    for word in (0, 255, 256, 511):
        status = block.ring_write(pf.table_address(pf.REPORT_BUFFER, word), word)
        assert status == (pf.DONE if word < depth else pf.REJECTED)
        block.ring_write(pf.table_address(pf.REPORT_BUFFER, word, 1), 0xA5)
        status, value = block.ring_read(pf.table_address(pf.REPORT_BUFFER, word))
        assert (status, value) == ((pf.DONE, word) if word < depth else (pf.REJECTED, 0))
    assert len(block.report_buffer) == depth


def test_deep_buffer_wraps_and_core_reset_keeps_its_words():
    block = stalled_block(512, 200)
    block.set_ready(True)
    for number in range(200, 300):
        block._write_report(pf.Report(1, 0, number % 16, number, 0, 64, 0, 0))
    assert block.register(pf.REPORT_QUEUE) == (600 % 512)
    assert block.report_buffer[600 % 512 - 2] == block.delivered[-1].header

    block.set_ready(False)
    for number in range(300, 440):
        block._write_report(pf.Report(1, 0, number % 16, number, 0, 64, 0, 0))
    words = list(block.report_buffer)
    block.reset()
    assert block.register(pf.REPORT_QUEUE) == 0
    assert block.report_buffer == words


def test_depth_is_256_or_512():
    with pytest.raises(pf.ModelError):
        pf.Pilotfish(depth=384)


def test_report_fields_saturate():
    report = pf.Report(1, 65, 11, 0x7F, 0xFE123456, 2048, 1 << 30, -(1 << 30))
    assert report.header == 0xA5FE123456800B7F
    assert report.sums == 0x5A8000000_7FFFFFF


def test_generated_cases_are_up_to_date():
    stale = []
    for program in cases.build():
        for suffix, text in (("prog", program.program_text()),
                             ("exp", program.expected_text())):
            path = cases.CASE_DIR / ("%s.%s.hex" % (program.name, suffix))
            if not path.exists() or path.read_text() != text:
                stale.append(path.name)
    assert not stale, "run python3 model/cases.py: %s" % ", ".join(stale)


def report_at(block, number=0):
    block._write_report(pf.Report(1, 0, number % 16, number, 0, 64, 0, 0))


def coalescing(value=None, enable=True):
    block = pf.Pilotfish()
    if value is not None:
        assert block.ring_write(pf.IRQ_COALESCE, value) == pf.DONE
    if enable:
        block.control = pf.ENABLE
        block.state = "running"
    return block


def report_flag(block):
    return bool(block.irq_status & pf.REPORT_IRQ)


def clear_report(block):
    assert block.ring_write(pf.IRQ_STATUS, pf.REPORT_IRQ) == pf.DONE


def period_start(block):
    block.period_reports = 0
    block._count_period()


def test_coalesce_register():
    block = pf.Pilotfish()
    assert block.ring_read(pf.IRQ_COALESCE) == (pf.DONE, 0x0001)
    assert block.ring_read(pf.CAPABILITY) == (pf.DONE, 0x50460200 | pf.LANES)
    assert block.ring_read(0x0018) == (pf.REJECTED, 0)
    assert block.ring_write(0x0018, 1) == pf.REJECTED

    # unused bits, never locked
    block.ring_write(pf.CONTROL, pf.ENABLE)
    assert block.ring_write(pf.IRQ_COALESCE, 0xFFFFFFFF) == pf.DONE
    assert block.register(pf.IRQ_COALESCE) == 0xFFFF
    block.reset()
    assert block.register(pf.IRQ_COALESCE) == 0x0001


def test_reset_value_flags_every_report():
    block = coalescing()
    for number in range(3):
        report_at(block, number)
        assert report_flag(block)
        clear_report(block)
        assert not report_flag(block)

    # periods alone never flag
    for _ in range(300):
        period_start(block)
    assert not report_flag(block)


@pytest.mark.parametrize("count", [0, 1, 2, 5, 255])
def test_count_flags_at_the_count(count):
    block = coalescing(count)
    for number in range(max(count, 1) - 1):
        report_at(block, number)
        period_start(block)
    assert not report_flag(block)
    report_at(block)
    assert report_flag(block)


def test_timeout_counts_periods_after_the_first_report():
    block = coalescing(0x03FF)
    for _ in range(5):
        period_start(block)
    assert block.elapsed_periods == 0

    # the period in which the first report is written started before it
    report_at(block)
    assert not report_flag(block)
    period_start(block)
    period_start(block)
    assert not report_flag(block)
    period_start(block)
    assert report_flag(block)


def test_timeout_of_one_waits_for_the_next_period():
    block = coalescing(0x01FF)
    period_start(block)
    report_at(block)
    report_at(block)
    assert not report_flag(block)
    period_start(block)
    assert report_flag(block)


def test_count_and_timeout_race():
    # timeout first
    block = coalescing(0x0203)
    report_at(block)
    report_at(block)
    period_start(block)
    assert not report_flag(block)
    period_start(block)
    assert report_flag(block)

    # count first
    block = coalescing(0x0202)
    report_at(block)
    assert not report_flag(block)
    report_at(block)
    assert report_flag(block)

    # both reached in one period, the period start first
    block = coalescing(0x0204)
    report_at(block)
    report_at(block)
    period_start(block)
    period_start(block)
    assert report_flag(block)


def test_clear_and_report_in_one_cycle():
    # the report is the first of a new batch
    for count, flagged in ((0, True), (1, True), (2, False), (3, False)):
        block = coalescing(count)
        report_at(block)
        report_at(block)
        assert report_flag(block) == (count <= 2)
        block.irq_status |= pf.REPORT_IRQ
        clear_report(block)
        report_at(block)
        assert report_flag(block) == flagged
        assert block.pending_reports == 1
        assert block.elapsed_periods == 0

    # and with the engine disabled
    block = coalescing(5, enable=False)
    clear_report(block)
    report_at(block)
    assert report_flag(block)


def tracking_pair(coalesce):
    # lanes 0 and 1 each write one report in the period fed after the first 65
    stimulus = pf.Stimulus()
    block = pf.Pilotfish()
    block.trig_table[0] = 0x400
    for word in range(2):
        block.hyp_table[word] = pf.hypothesis_word(10 << 24, 0, 0)
    block.hyp_count = 2
    block.lane_mask = 0x3
    block.ring_write(pf.IRQ_COALESCE, coalesce)
    block.ring_write(pf.CONTROL, pf.ENABLE)
    for _ in range(65):
        block.feed(*stimulus.period())
    assert block.reports == 0
    return block, stimulus


def acknowledge(block):
    return lambda: block.ring_write(pf.IRQ_STATUS, pf.REPORT_IRQ)


def test_clear_and_report_in_one_cycle_through_feed():
    # lane 0 counts with REPORT set, the clear meets lane 1
    block, stimulus = tracking_pair(2)
    block.irq_status |= pf.REPORT_IRQ
    block.feed(*stimulus.period(), meet=(1, acknowledge(block)))
    assert block.reports == 2
    assert block.pending_reports == 1
    assert not report_flag(block)
    block.ring_write(pf.IRQ_COALESCE, 1)
    assert report_flag(block)

    with pytest.raises(pf.ModelError):
        block.feed(*stimulus.period(), meet=(0, lambda: None))


def test_acknowledge_with_report_clear_meets_the_count():
    block, stimulus = tracking_pair(2)
    block.feed(*stimulus.period(), meet=(1, acknowledge(block)))
    assert block.reports == 2
    assert block.pending_reports == 2
    assert report_flag(block)
    assert block.delivered[1].flagged and not block.delivered[0].flagged


def test_repeated_acknowledge_keeps_the_batch():
    block = coalescing(0x0003)
    for number in range(3):
        report_at(block, number)
    assert report_flag(block)
    clear_report(block)
    report_at(block, 3)
    report_at(block, 4)
    period_start(block)

    # the repeat finds REPORT clear
    clear_report(block)
    assert (block.pending_reports, block.elapsed_periods) == (2, 1)
    assert not report_flag(block)
    report_at(block, 5)
    assert report_flag(block)


def test_acknowledge_of_every_bit_keeps_the_timeout():
    block = coalescing(0x02FF)
    report_at(block)
    period_start(block)
    assert block.ring_write(pf.IRQ_STATUS, 0x3F) == pf.DONE
    assert block.irq_status == 0
    period_start(block)
    assert report_flag(block)


def test_acknowledge_with_report_clear_meets_the_timeout():
    block, stimulus = tracking_pair(0x02FF)
    block.feed(*stimulus.period())
    block.feed(*stimulus.period())
    assert (block.pending_reports, block.elapsed_periods) == (2, 1)
    assert not report_flag(block)
    block.feed(*stimulus.period(), meet=("start", acknowledge(block)))
    assert (block.pending_reports, block.elapsed_periods) == (2, 2)
    assert report_flag(block)

    # with REPORT set the clear wins and the period is not counted
    block, stimulus = tracking_pair(0x02FF)
    block.feed(*stimulus.period())
    block.feed(*stimulus.period())
    block.irq_status |= pf.REPORT_IRQ
    block.feed(*stimulus.period(), meet=("start", acknowledge(block)))
    assert (block.pending_reports, block.elapsed_periods) == (0, 0)
    assert not report_flag(block)


def test_acknowledge_with_report_clear_meets_a_sync_error():
    for kind, offset in (("misplaced", 100), ("missing", 0)):
        block, stimulus = tracking_pair(0x00FF)
        block.feed(*stimulus.period())
        assert block.pending_reports == 2
        block.feed(*stimulus.period(), strobe_error=(kind, offset),
                   meet=("error", acknowledge(block)))
        assert not block.control & pf.ENABLE
        assert block.irq_status & pf.SYNC_ERROR
        assert block.pending_reports == 2
        assert report_flag(block)

    # with REPORT set the clear empties the batch, so the disable finds nothing to flag
    block, stimulus = tracking_pair(0x00FF)
    block.feed(*stimulus.period())
    block.irq_status |= pf.REPORT_IRQ
    block.feed(*stimulus.period(), strobe_error=("misplaced", 100),
               meet=("error", acknowledge(block)))
    assert block.pending_reports == 0
    assert not report_flag(block)


def test_meet_events():
    block, stimulus = tracking_pair(0x00FF)
    with pytest.raises(pf.ModelError):
        block.feed(*stimulus.period(), meet=("error", lambda: None))
    with pytest.raises(pf.ModelError):
        block.feed(*stimulus.period(), strobe_error=("misplaced", 100), meet=(0, lambda: None))
    with pytest.raises(pf.ModelError):
        block.feed(*stimulus.period(), strobe_error=("misplaced", 100), meet=("start", lambda: None))
    with pytest.raises(pf.ModelError):
        block.feed(*stimulus.period(), meet=("end", lambda: None))


def test_acknowledge_with_unknown_status():
    block = coalescing(0x00FF)
    block.irq_status = None
    clear_report(block)
    report_at(block)
    with pytest.raises(pf.ModelError):
        clear_report(block)


def test_coalesce_write_keeps_the_counters():
    block = coalescing(0x0008)
    for number in range(4):
        report_at(block, number)
    period_start(block)
    period_start(block)

    # fields not reached
    block.ring_write(pf.IRQ_COALESCE, 0x0305)
    assert not report_flag(block)
    assert (block.pending_reports, block.elapsed_periods) == (4, 2)

    # timeout reached at the write
    block.ring_write(pf.IRQ_COALESCE, 0x0205)
    assert report_flag(block)


def test_count_written_below_the_reports_counted():
    block = coalescing(0x0010)
    for number in range(5):
        report_at(block, number)
    assert not report_flag(block)
    block.ring_write(pf.IRQ_COALESCE, 0x0003)
    assert report_flag(block)


def test_timeout_written_to_zero_stops_the_timeout():
    block = coalescing(0x0304)
    report_at(block)
    period_start(block)
    block.ring_write(pf.IRQ_COALESCE, 0x0004)
    for _ in range(10):
        period_start(block)
    assert not report_flag(block)

    # the periods were still counted
    assert block.elapsed_periods == 10 + 1
    for number in range(3):
        report_at(block, number)
    assert report_flag(block)


def test_dropped_report_is_not_counted():
    block = coalescing(0x0082)
    block.set_ready(False)
    for number in range(131):
        report_at(block, number)
    assert block.report_drops == 2
    assert block.pending_reports == 129
    assert block.irq_status & pf.REPORT_DROP
    assert not report_flag(block)
    block.ring_write(pf.IRQ_COALESCE, 0x0081)
    assert report_flag(block)


def test_disable_flags_the_counted_reports():
    block = pf.Pilotfish()
    block.ring_write(pf.IRQ_COALESCE, 0x00FF)
    block.ring_write(pf.CONTROL, pf.ENABLE)
    block.state = "running"
    block.disable()
    assert not report_flag(block)

    block.ring_write(pf.CONTROL, pf.ENABLE)
    block.state = "running"
    report_at(block)
    period_start(block)
    assert not report_flag(block)
    block.ring_write(pf.CONTROL, 0)
    assert report_flag(block)

    # sync error
    clear_report(block)
    block.ring_write(pf.CONTROL, pf.ENABLE)
    block.state = "running"
    report_at(block)
    assert not report_flag(block)
    block.sync_error()
    assert report_flag(block)
    assert block.irq_status & pf.SYNC_ERROR


def test_report_after_the_disable_flags_at_once():
    block = coalescing(0x00FF)
    block.disable(strict=False)
    clear_report(block)
    report_at(block)
    assert report_flag(block)


def test_counters_saturate():
    block = coalescing(0x00FF)
    block.set_ready(False)
    for number in range(300):
        report_at(block, number)
        block.held = []
    assert block.pending_reports == 255

    block = coalescing(0x00FF)
    report_at(block)
    for _ in range(300):
        period_start(block)
    assert block.elapsed_periods == 255
    assert not report_flag(block)
    block.ring_write(pf.IRQ_COALESCE, 0xFFFF)
    assert report_flag(block)

    # both start again after a clear
    clear_report(block)
    assert (block.pending_reports, block.elapsed_periods) == (0, 0)


def test_core_reset_clears_the_counters():
    block = coalescing(0x0505)
    for number in range(3):
        report_at(block, number)
    period_start(block)
    block.reset()
    assert (block.pending_reports, block.elapsed_periods) == (0, 0)
    assert block.register(pf.IRQ_COALESCE) == 0x0001
    assert block.irq_status == pf.FILL_DONE
