import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ctr_model import (  # noqa: E402
    MASK32, BINS, BIN_MAX, LAG_COUNT, FREEZE, THAW, CtrModel, Epoch, Quadrant, ModelError,
    Timeline, discriminator, loop_terms, map_phase, search, first_mismatch, header, TELEMETRY,
    R_CTRL, R_EPOCH_PERIOD, R_EPOCH_TIME0, R_PHASE0, R_RATE0, R_DLL_GAIN, R_POISSON_W, R_FOLD,
    R_SEARCH_SPAN, R_STATUS, R_SUM, Q_QSTATUS, Q_QSTATUS_CLEAR, Q_SNAP_COUNT, Q_UNBINNED,
    ERROR, rate_advance,
)
from ctr_stimulus import xorshift32  # noqa: E402
from gen_cases import SAME_RESULT  # noqa: E402


def test_bin_of_a_tag():
    # 4,096 LSB at 2^-9 half-chips per LSB is 8 half-chips after half-chip 5
    epoch = Epoch(0, 0x1000, 5 << 17, 1 << 23)
    assert map_phase(0x2000, epoch) == (13, False)


def test_bin_folds_and_time_wraps():
    # 512 LSB across the wrap of tag time, from half-chip 2,050, bin 2,050 - 2,048
    epoch = Epoch(0, 0xFFFFFF00, (2050 << 17) | 0x1FFFF, 1 << 23)
    hc, late = map_phase(0x00000100, epoch)
    assert (hc, hc % BINS, late) == (2051, 3, False)


def test_late_tag_maps_with_low_bits():
    epoch = Epoch(0, 0, 0, 1 << 23)
    assert map_phase((1 << 24) + 0x1000, epoch) == (8, True)


def test_one_dll_step():
    sums = [0] * LAG_COUNT
    m = LAG_COUNT // 2
    sums[m - 1], sums[m + 1], sums[0], sums[-1] = 300, 200, 101, 100
    early, late, floor, d = discriminator(sums, 1, 0)
    # (200 - 300) * 4096 / (300 + 200 - 200) = -1365.3, truncated toward zero
    assert (early, late, floor, d) == (300, 200, 100, -1365)
    # the integral term shifts arithmetically: -1365 / 16 = -85.3 goes to -86
    assert loop_terms(d, 0x42, True) == ((-5460) & MASK32, -86)
    assert loop_terms(d, 0x42, False) == (0, 0)
    sums[m - 1], sums[m + 1] = 200, 300
    d = discriminator(sums, 1, 0)[3]
    assert d == 1365
    assert loop_terms(d, 0x42, True) == (5460, 85)


def test_discriminator_limits():
    sums = [0] * LAG_COUNT
    m = LAG_COUNT // 2
    sums[m - 1], sums[0], sums[-1] = 40000, 20000, 20000
    # den = 40000 - 40000 + 0 is raised to 1 and D clamps
    assert discriminator(sums, 1, 0)[3] == -32768
    # a spacing out of range acts as 1
    assert discriminator(sums, 0, 0) == discriminator(sums, 1, 0)


def test_nco_epoch_from_snapshots():
    model = CtrModel()
    for address, value in ((R_EPOCH_PERIOD, 1 << 18), (R_EPOCH_TIME0, 0x1000),
                           (R_PHASE0, 0x100 << 17), (R_RATE0, 1 << 22), (R_DLL_GAIN, 0x21),
                           (R_POISSON_W, 50)):
        model.reg_write(address, value)
    model.reg_write(R_CTRL, 0xF3)
    m = LAG_COUNT // 2
    snapshot = [10] * LAG_COUNT
    snapshot[m - 1], snapshot[m + 1] = 40, 20
    for q in range(4):
        model.pop(q, 0x1000, True)
    assert model.last.number == 1
    for q in model.quads:
        q.lags = list(snapshot)
    for q in range(4):
        model.pop(q, 0x1000 + (1 << 18), True)
    # E 160, La 80, F 40; D = -80 * 4096 / (240 - 80 + 50) = -1560.38
    advance = ((1 << 22) * (1 << 18)) >> 15
    assert model.telemetry[-1] == [header(TELEMETRY, 8), 2, 160, 80, 40, (-1560) & MASK32,
                                   (1 << 22) - (1560 >> 2),
                                   ((0x100 << 17) + 2 * advance - (1560 << 1)) & MASK32,
                                   0x1000 + 2 * (1 << 18)]


def test_bin_saturates_without_carry():
    quad = Quadrant(0)
    quad.code = [0] * 512
    quad.track = True
    quad.broadcast(Epoch(0, 0, 6 << 17, 0))
    quad.pop(0, False)
    quad.hist[6] = BIN_MAX - 1
    quad.pop(1, False)
    assert (quad.hist[6], quad.hist_overflow) == (BIN_MAX, False)
    quad.pop(2, False)
    quad.pop(3, False)
    assert (quad.hist[6], quad.hist[7], quad.hist_overflow) == (BIN_MAX, 0, True)


def test_search_tie_goes_to_first_offset():
    summed = [0] * BINS
    summed[9] = 5
    fold = [(3, 1, 0, 2)[b % 4] for b in range(BINS)]
    # C(o) = 5 * fold[(9 + o) % 4]: 15 at 2047 and again at 3, the scan starts at 2046
    assert search(summed, fold, 2046, 6) == (2047, 15)
    assert search(summed, fold, 0, 4) == (3, 15)


def test_unwritten_code_is_refused():
    quad = Quadrant(0)
    quad.track = True
    quad.broadcast(Epoch(0, 0, 0, 0))
    with pytest.raises(ModelError):
        quad.pop(0, False)


def test_xorshift_matches_the_bench():
    assert xorshift32(1) == 270369


def test_comparison_catches_a_bad_expected_value():
    expected = [[header(TELEMETRY, 8), 2, 160, 80, 40, 1560, 0x400186, 0x12345678, 0x41000]]
    observed = [list(expected[0])]
    assert first_mismatch(expected, observed) is None
    observed[0][5] = 1561
    assert "word 5" in first_mismatch(expected, observed)
    assert first_mismatch(expected, observed[:0]) is not None


# quadrant masks by epoch, frozen quadrants and tdc resets

PERIOD = 1 << 18
TIME0 = 0x1000
MIDDLE = LAG_COUNT // 2


def running_model(mask):
    model = CtrModel()
    model.reg_write(R_EPOCH_PERIOD, PERIOD)
    model.reg_write(R_EPOCH_TIME0, TIME0)
    model.reg_write(R_CTRL, (mask << 4) | 1)
    return model


def epoch_time(k):
    return TIME0 + k * PERIOD


def pop_markers(model, quads, k, weight=False):
    """One marker on each quadrant at T_k; with weight, quadrant q's early count is 10^q."""
    for q in quads:
        if weight:
            model.quads[q].lags = [0] * LAG_COUNT
            model.quads[q].lags[MIDDLE - 1] = 10 ** q
        model.pop(q, epoch_time(k), True)


def write_fold(model, value):
    for w in range(BINS // 4):
        model.reg_write(R_FOLD + w, value)
    model.reg_write(R_SEARCH_SPAN, 1)


def test_mask_write_acts_from_the_next_broadcast():
    model = running_model(0x7)
    pop_markers(model, range(4), 0, True)
    model.reg_write(R_CTRL, 0xF1)
    pop_markers(model, range(4), 1, True)
    # epoch 3 waits only for the quadrants unmasked at epoch 1
    pop_markers(model, range(3), 2, True)
    assert model.last.number == 3
    pop_markers(model, [3], 2, True)
    pop_markers(model, range(3), 3, True)
    assert model.last.number == 3
    pop_markers(model, [3], 3, True)
    assert [t[1] for t in model.telemetry] == [2, 3, 4]
    # E sums the quadrants unmasked at epochs 0, 1 and 2
    assert [t[2] for t in model.telemetry] == [111, 111, 1111]


def test_quadrant_without_tags_reads_frozen():
    model = running_model(0xF)
    assert model.reg_read(0x1000 | Q_QSTATUS)[-1][2] & 8
    model.pop(0, epoch_time(0), False)
    assert not model.reg_read(0x1000 | Q_QSTATUS)[-1][2] & 8
    model.tdc_reset(epoch_time(0) + 0x1000)
    assert model.reg_read(0x1000 | Q_QSTATUS)[-1][2] & 8


def test_dump_keeps_the_mask_of_e1():
    model = running_model(0xE)
    write_fold(model, 0x01010101)
    for q in range(4):
        model.quads[q].hist[5] = 100 * (q + 1)
    model.quads[0].hist_overflow = True
    assert model.request_dump(2, 4) == []
    pop_markers(model, range(4), 0)
    pop_markers(model, range(4), 1)
    model.reg_write(R_CTRL, 0xF1)
    pop_markers(model, range(4), 2)
    # quadrant 0 is masked at E1: streamed and cleared, neither added nor its overflow taken
    assert model.search_results[0][3] == 900
    assert model.search_results[0][4] >> 31 == 0
    assert model.quads[0].hist[5] == 0
    assert model.reg_read(0x1000 | Q_QSTATUS)[-1][2] & 1


def test_silent_quadrant_joins_the_stream():
    model = running_model(0x7)
    write_fold(model, 0x01010101)
    for q in range(4):
        model.quads[q].hist[7] = q + 1
    assert model.request_dump(2, 4) == []
    pop_markers(model, range(3), 0)
    model.reg_write(R_CTRL, 0xF1)
    pop_markers(model, range(3), 1)
    pop_markers(model, range(3), 2)
    # quadrant 3 has popped no tag, so it is frozen without reaching E1, and it is unmasked at E1
    assert model.search_results[0][3] == 1 + 2 + 3 + 4
    assert model.quads[3].hist[7] == 0
    # held from the decision on; epoch 3 replaced E1 in it and carries its freeze
    quad = model.quads[3]
    model.pop(3, epoch_time(2) + 300 * 256, False)
    assert quad.held and not quad.binning and quad.noepoch == 1
    model.pop(3, epoch_time(3), True)
    assert not quad.held and not quad.binning and quad.freeze_number == 2


def test_replaced_epoch_carries_its_flags():
    quad = Quadrant(0)
    quad.broadcast(Epoch(0, 0, 0, 0))
    quad.pop(0, True)
    quad.broadcast(Epoch(1, 0x1000, 0, 0, FREEZE), 0)
    quad.broadcast(Epoch(2, 0x2000, 0, 0), 0)
    assert quad.pending.flags == FREEZE
    quad.pop(0x2000, True)
    assert (quad.binning, quad.freeze_number) == (False, 1)
    # a new epoch with flags keeps its own, so the last flag wins
    quad.broadcast(Epoch(3, 0x3000, 0, 0, FREEZE), 0)
    quad.broadcast(Epoch(4, 0x4000, 0, 0, THAW), 0)
    quad.broadcast(Epoch(5, 0x5000, 0, 0), 0)
    assert quad.pending.flags == THAW
    quad.pop(0x5000, True)
    assert quad.binning
    quad.broadcast(Epoch(6, 0x6000, 0, 0, THAW), 0)
    quad.broadcast(Epoch(7, 0x7000, 0, 0, FREEZE), 0)
    quad.broadcast(Epoch(8, 0x8000, 0, 0), 0)
    assert quad.pending.flags == FREEZE
    quad.pop(0x8000, True)
    assert (quad.binning, quad.freeze_number) == (False, 7)
    # a freeze and a thaw carried together: the thaw wins, as on one epoch
    quad.broadcast(Epoch(9, 0x9000, 0, 0, FREEZE | THAW), 0)
    quad.broadcast(Epoch(10, 0xA000, 0, 0), 0)
    assert quad.pending.flags == FREEZE | THAW
    quad.pop(0xA000, True)
    assert quad.binning


def test_stream_waits_for_an_activation_of_e1():
    model = running_model(0xF)
    write_fold(model, 0x01010101)
    assert model.request_dump(2, 4) == []
    for q in range(4):
        model.pop(q, epoch_time(0), False)
        model.quads[q].hist[9] = q + 1
    pop_markers(model, range(4), 1)
    model.pop(0, epoch_time(1) + 0x200, True)
    assert model.last.number == 2
    # a TDC reset after the broadcast of E1 leaves every quadrant frozen and dark
    model.tdc_reset(epoch_time(1) + 0x400)
    assert not model.search_results
    assert model.reg_read(R_STATUS)[-1][2] == 0x10
    # the tags that follow are still binned into this dump
    for q in range(4):
        model.quads[q].track = True
        model.quads[q].code = [0] * 512
        model.pop(q, epoch_time(1) + 0x20000, False)
    pop_markers(model, range(4), 2)
    assert model.search_results[0][3] == 1 + 2 + 3 + 4 + 4
    assert model.reg_read(R_STATUS)[-1][2] == 0x08


def test_held_quadrant_bins_nothing_until_thaw():
    model = running_model(0x7)
    write_fold(model, 0x01010101)
    quad = model.quads[3]
    quad.track = True
    quad.code = [0] * 512
    assert model.request_dump(2, 4) == []
    for k in range(4):
        pop_markers(model, range(3), k)
    assert model.search_results and quad.held
    # masked and dark, so epoch 4, the thaw, replaced E1 and epoch 3 and keeps its own flag
    model.pop(3, epoch_time(3) + 300 * 256, False)
    assert quad.noepoch == 1 and not quad.binning
    model.pop(3, epoch_time(4), False)
    assert quad.binning and not quad.held and quad.current.number == 4
    assert model.reg_read(0x4000 | Q_UNBINNED)[-1][2] == 0


def test_first_tag_just_before_the_decision_is_ambiguous():
    model = running_model(0x7)
    write_fold(model, 0x01010101)
    assert model.request_dump(2, 4) == []
    pop_markers(model, range(3), 0)
    pop_markers(model, range(3), 1)
    # quadrant 3 ends its idle frozen state 10 cycles before the others reach E1
    model.pop(3, epoch_time(2) - 10 * 256, False)
    with pytest.raises(ModelError):
        pop_markers(model, range(3), 2)


def test_broadcast_reaches_the_quadrants_after_the_tag_cycle():
    model = running_model(0x7)
    pop_markers(model, range(3), 0)
    model.pop(3, epoch_time(0) + 0x80, True)
    assert model.reg_read(0x4000 | Q_SNAP_COUNT)[-1][2] == 1
    pop_markers(model, range(3), 1)
    with pytest.raises(ModelError):
        model.pop(3, epoch_time(1) + 5 * 256, True)


def test_tdc_reset_ends_the_markers():
    model = CtrModel()
    timeline = Timeline(model, 0, [[(0, 10)], [], [], []])
    timeline.advance_to(100)
    assert model.quads[0].popped == 7
    timeline.tdc_reset(100)
    timeline.advance_to(400)
    assert model.quads[0].popped == 7


# the bench reads the committed expectations, which the generator compares only when it runs
@pytest.mark.parametrize("pair", SAME_RESULT)
def test_committed_cases_of_both_clocks_expect_one_result(pair):
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name in ("telem.hex", "search.hex"):
        first, second = ((cases / case / name).read_text() for case in pair)
        assert first and first == second, f"{name} of {pair[0]} and {pair[1]}"


# period writes, armed thaws, bin overflows

def test_period_write_acts_from_the_next_broadcast():
    model = running_model(0xF)
    model.reg_write(R_RATE0, 0x62F4B3)
    model.reg_write(R_CTRL, 0xF0)
    model.reg_write(R_CTRL, 0xF1)
    pop_markers(model, range(4), 0)
    pop_markers(model, range(4), 1)
    assert model.last.number == 2
    # written inside epoch 1: epoch 3 still steps by the period of epoch 2's broadcast
    model.reg_write(R_EPOCH_PERIOD, 0x0C61C9)
    pop_markers(model, range(4), 2)
    third = model.last
    assert third.time == epoch_time(3)
    assert third.phase == 3 * rate_advance(0x62F4B3, PERIOD)
    for q in range(4):
        model.pop(q, third.time, True)
    fourth = model.last
    assert fourth.time == third.time + 0x0C61C9
    assert fourth.phase == third.phase + rate_advance(0x62F4B3, 0x0C61C9)


def test_dump_up_to_an_armed_thaw_is_refused():
    model = running_model(0xF)
    write_fold(model, 0x01010101)
    assert model.request_dump(2, 6) == []
    for k in range(3):
        pop_markers(model, range(4), k)
    assert model.search_results
    model.finish_search()
    assert model.reg_read(R_STATUS)[-1][2] == 0
    # the search has ended while epoch 6 still carries the thaw
    assert model.request_dump(6, 8) == [[header(ERROR, 1), 3]]
    assert model.request_dump(7, 9) == []
    assert model.flags_for(6) == THAW and model.flags_for(7) == FREEZE


def test_thaw_goes_out_after_a_restart():
    model = running_model(0xF)
    write_fold(model, 0x01010101)
    assert model.request_dump(2, 9) == []
    for k in range(3):
        pop_markers(model, range(4), k)
    model.finish_search()
    model.reg_write(R_CTRL, 0xF0)
    pop_markers(model, range(4), 3)
    assert model.reg_read(R_SUM)[-1][2] == 0 and model.reg_read(R_STATUS)[-1][2] == 0
    assert model.request_dump(10, 12) == []
    # the new numbering starts at 0 and still reaches the thaw at 9
    model.reg_write(R_EPOCH_TIME0, epoch_time(4))
    model.reg_write(R_CTRL, 0xF1)
    for k in range(4, 13):
        pop_markers(model, range(4), k)
    assert model.last.number == 9 and model.last.flags == THAW
    assert model.thaw_armed == [12]


def test_saturated_follows_bin_overflows():
    model = running_model(0xD)
    write_fold(model, 0x01010101)
    for q in (0, 1):
        quad = model.quads[q]
        quad.track = True
        quad.code = [0] * 512
        quad.current = Epoch(0, 0, 5 << 17, 0)
        quad.hist[5] = BIN_MAX
        quad.count(0)
    model.reg_write(0x1000 | Q_QSTATUS_CLEAR, 1)
    assert model.reg_read(0x1000 | Q_QSTATUS)[-1][2] & 1 == 0
    assert model.request_dump(2, 4) == []
    for k in range(3):
        pop_markers(model, range(4), k)
    # quadrant 0's overflow counts although the host cleared its HIST_OVERFLOW
    assert model.search_results[0][4] >> 31 == 1
    model.finish_search()
    assert model.reg_read(0x2000 | Q_QSTATUS)[-1][2] & 1
    model.reg_write(R_CTRL, 0xF1)
    for k in range(3, 5):
        pop_markers(model, range(4), k)
    assert model.request_dump(6, 8) == []
    for k in range(5, 7):
        pop_markers(model, range(4), k)
    # quadrant 1 is unmasked now, but its overflow went with the first stream
    assert model.search_results[1][4] >> 31 == 0
    assert model.reg_read(0x2000 | Q_QSTATUS)[-1][2] & 1 == 0
