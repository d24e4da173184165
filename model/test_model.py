import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import red_model as rm

G = 16
ZERO = [0] * 32


def first(value):
    return [value] + [0] * 31


def ports(entries):
    return [entries.get(p) for p in range(16)]


def reduce(entries):
    return rm.reduce_block(ports(entries), guard_bits=G)


# package

def test_package_guard_bits():
    text = rm.PACKAGE_PATH.read_text()
    value = int(re.search(r"localparam int GUARD_BITS = (\d+);", text).group(1))
    assert rm.GUARD_BITS == value
    assert 12 <= rm.GUARD_BITS <= 20
    assert rm.PACKAGE["ROOT_BITS"] == 8 + rm.GUARD_BITS + 4


# function

def test_same_scale_sum():
    # 8 << 16 has its leading one at 20, so s = 13 and 8 becomes 64 at scale 127 - 16 + 13
    assert reduce({0: (127, first(3)), 1: (127, first(5))}) == (124, first(64))


def test_leading_one():
    assert rm.leading_one(0) == 0
    assert rm.leading_one(-1) == 0
    assert rm.leading_one(1) == 1
    assert rm.leading_one(-2) == 1
    assert rm.leading_one(127) == 7
    assert rm.leading_one(-128) == 7
    assert rm.leading_one(-129) == 8
    assert rm.leading_one(-(1 << 27)) == 27


def test_round_half_even():
    cases = [(5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (1, 1, 0), (-1, 1, 0), (3, 1, 2), (-3, 1, -2),
             (6, 2, 2), (10, 2, 2), (11, 2, 3), (9, 2, 2), (-10, 2, -2), (-9, 2, -2), (42, 0, 42)]
    for value, shift, expected in cases:
        assert rm.round_half_even(value, shift) == expected, (value, shift)


def test_ties_and_clamp():
    # sums of three ports at one scale, all divided by 2^17
    sums = [255, -255, -256, 129, 131, -3, 1, -1]
    expected = [127, -127, -127, 64, 66, -2, 0, 0]
    elements = [[0] * 32 for _ in range(3)]
    for i, total in enumerate(sums):
        parts = [max(-128, min(127, total)), 0, 0]
        parts[1] = max(-128, min(127, total - parts[0]))
        parts[2] = total - parts[0] - parts[1]
        for p in range(3):
            elements[p][i] = parts[p]
    result = reduce({p: (127, elements[p]) for p in range(3)})
    assert result == (128, expected + [0] * 24)


def test_extreme_negative_root():
    # 16 x -128 gives -2^27, leading one 27, s = 20, -128 clamps to -127
    assert reduce({p: (10, [-128] * 32) for p in range(16)}) == (14, [-127] * 32)


def test_all_zero():
    assert reduce({p: (200, ZERO) for p in range(16)}) == (184, ZERO)
    assert reduce({p: (3, ZERO) for p in range(16)}) == (0, ZERO)
    assert reduce({5: (16, ZERO)}) == (0, ZERO)


def test_output_scale_floor():
    # G - e_max sets the shift, the output scale stays at 0
    assert reduce({0: (0, first(3))}) == (0, first(3))
    assert reduce({0: (0, first(1)), 1: (2, first(1))}) == (0, first(5))
    assert reduce({0: (0, first(-1)), 1: (1, first(1))}) == (0, first(1))


def test_no_shift():
    # (2,3) sits at scale 80 because port 3 is out, so -64 reaches the root as -4
    assert reduce({0: (100, ZERO), 1: (84, first(64)), 2: (80, first(-64))}) == (84, first(60))


def test_nan_from_output_scale():
    assert reduce({0: (254, first(127))}) == (254, first(127))
    assert reduce({0: (254, first(127)), 1: (254, first(127))}) == (255, ZERO)
    assert reduce({0: (253, first(127)), 1: (253, first(127))}) == (254, first(127))
    assert reduce({0: (254, first(-128))}) == (254, first(-127))
    assert reduce({0: (254, first(-128)), 1: (254, first(-128))}) == (255, ZERO)


def test_nan_input():
    assert reduce({0: (10, first(5)), 4: (255, [7] * 32)}) == (255, ZERO)


def test_shift_of_31_and_more():
    assert rm.shift_right(-5, 40) == -1
    assert rm.shift_right(5, 31) == 0
    assert rm.shift_right(-(1 << 29), 30) == -1
    assert rm.shift_right(1 << 29, 30) == 0
    assert rm.shift_right(1 << 30, 30) == 1
    assert reduce({0: (100, ZERO), 1: (69, first(-1))}) == (84, first(-1))
    assert reduce({0: (100, ZERO), 1: (69, first(127))}) == (84, ZERO)


def test_tree_order():
    # (0,1) is summed before the shift by 17, so one unit survives
    assert reduce({0: (0, [1] * 32), 1: (0, [1] * 32), 2: (17, ZERO)}) == (1, [1] * 32)
    # here each 1 << 16 is shifted by 17 on its own and lost
    assert reduce({0: (17, ZERO), 1: (0, [1] * 32), 2: (0, [1] * 32)}) == (1, ZERO)


def test_tree_truncation_of_negative_values():
    # port 1 at 50 below the maximum gives -1 at every level that it meets, three more ports add one each
    entries = {0: (200, ZERO), 1: (150, [-1] * 32), 2: (150, [-1] * 32), 4: (150, [-1] * 32), 8: (150, [-1] * 32)}
    assert reduce(entries) == (184, [-4] * 32)


# engine

def block(seq, scale, elements):
    return rm.Block(seq, scale, tuple(elements))


def beats(port, *blocks):
    return [(port, side, data) for b in blocks for side, data in rm.block_beats(b)]


def test_beat_packing():
    elements = list(range(-16, 16))
    (side, low), (side_high, high) = rm.block_beats(block(0x1ABC, 0x7F, elements))
    assert side == side_high == 0x1ABC << 8 | 0x7F
    assert low & 0xFF == 0xF0
    assert (low >> 120) & 0xFF == 0xFF
    assert high & 0xFF == 0x00
    assert (high >> 120) & 0xFF == 0x0F
    assert rm.beats_block((side, low), (side, high)) == block(0x1ABC, 0x7F, elements)


def test_sideband_mismatch():
    a = block(1, 127, [2] * 32)
    b = block(2, 127, [3] * 32)
    (side_a, first_a), _ = rm.block_beats(a)
    stream = [(0, side_a, first_a)] + beats(0, b)
    engine = rm.run_case([(1, 0x0001, stream)], guard_bits=G)
    assert engine.err_sideband == 1
    assert engine.outputs == [block(2, 122, [96] * 32)]


def test_duplicated_first_beat_pairs():
    a = block(1, 127, list(range(32)))
    (side, low), (_, high) = rm.block_beats(a)
    stream = [(0, side, low), (0, side, low), (0, side, high)] + beats(0, block(2, 127, ZERO))
    engine = rm.run_case([(1, 0x0001, stream)], guard_bits=G)
    assert engine.err_sideband == 1
    # elements 16 to 31 repeat 0 to 15, and 15 << 16 is renormalized by 13
    assert engine.outputs[0] == block(1, 124, [8 * i for i in range(16)] * 2)
    assert engine.outputs[1] == block(2, 111, ZERO)


def test_sequence_wrap_and_drop():
    one = [1] * 32
    stream = beats(0, block(8191, 127, one), block(0, 127, one))
    stream += beats(1, block(8191, 127, one), block(0, 127, one))
    stream += beats(2, block(0, 127, one))
    engine = rm.run_case([(1, 0x0007, stream)], guard_bits=G)
    assert engine.err_sequence == 2
    assert engine.blocks == 1
    assert engine.outputs[0].seq == 0


def test_reference_port_missing():
    one = [1] * 32
    stream = beats(0, block(6, 127, one))
    stream += beats(1, block(5, 127, one), block(6, 127, one))
    stream += beats(2, block(5, 127, one), block(6, 127, one))
    engine = rm.run_case([(1, 0x0007, stream)], guard_bits=G)
    assert engine.err_sequence == 2
    assert [b.seq for b in engine.outputs] == [6]


def test_far_ahead_reads_as_older():
    # 5000 ahead is -3192 in 13-bit serial arithmetic, so that head is the one dropped
    one = [1] * 32
    stream = beats(0, block(10, 127, one)) + beats(1, block(5010, 127, one), block(10, 127, one))
    engine = rm.run_case([(1, 0x0003, stream)], guard_bits=G)
    assert engine.err_sequence == 1
    assert [b.seq for b in engine.outputs] == [10]


def test_leave_discards_and_rejoin():
    one = [1] * 32
    phase0 = beats(0, block(0, 127, one)) + beats(1, block(0, 127, one), block(1, 127, one))
    phase1 = beats(0, block(1, 127, one), block(2, 127, one)) + beats(1, block(2, 127, [100] * 32))
    phase2 = beats(0, block(3, 127, one)) + beats(1, block(3, 127, one))
    engine = rm.run_case([(1, 0x0003, phase0), (1, 0x0001, phase1), (1, 0x0003, phase2)], guard_bits=G)
    assert [b.seq for b in engine.outputs] == [0, 1, 2, 3]
    assert engine.outputs[2] == block(2, 121, [64] * 32)
    assert engine.outputs[3] == block(3, 122, [64] * 32)
    assert engine.err_sequence == 0


def test_enable_holds_dispatch():
    one = [1] * 32
    stream = beats(0, block(0, 127, one)) + beats(1, block(0, 127, one))
    more = beats(0, block(1, 127, one)) + beats(1, block(1, 127, one))
    engine = rm.Engine(guard_bits=G)
    engine.start_phase(0, 0x0003)
    for beat in stream:
        engine.receive(*beat)
    engine.end_phase()
    assert engine.blocks == 0
    engine.start_phase(1, 0x0003)
    assert engine.blocks == 1
    for beat in more:
        engine.receive(*beat)
    assert [b.seq for b in engine.outputs] == [0, 1]


def test_nan_outside_mask_ignored():
    stream = beats(0, block(0, 127, first(4))) + beats(1, block(0, 255, [9] * 32))
    engine = rm.run_case([(1, 0x0001, stream)], guard_bits=G)
    assert engine.outputs == [block(0, 123, first(64))]


def test_ctrl_mask_race_rejected():
    stream = beats(0, block(0, 127, ZERO)) + beats(1, block(0, 127, ZERO))
    phases = [(0, 0x0003, stream), (1, 0x0001, [])]
    try:
        rm.run_case(phases, guard_bits=G)
    except rm.CaseError:
        return
    raise AssertionError("a decision between the CTRL and MASK writes was not rejected")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
