#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import red_model as rm

REPO = pathlib.Path(__file__).resolve().parent.parent
ALL_PORTS = (1 << rm.PORTS) - 1


class Case:
    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.phases = []

    def phase(self, enable, mask):
        self.phases.append((enable, mask, [[] for _ in range(rm.PORTS)]))

    def beat(self, port, side, data):
        self.phases[-1][2][port].append((side, data))

    def send(self, port, block):
        for side, data in rm.block_beats(block):
            self.beat(port, side, data)

    def send_all(self, seq, vector, ports=range(rm.PORTS)):
        for p in ports:
            scale, elements = vector[p]
            self.send(p, rm.Block(seq % rm.SEQ_MOD, scale, tuple(elements)))

    def elements(self, low=-128, high=127):
        return [self.rng.randint(low, high) for _ in range(rm.ELEMENTS)]

    def near_scales(self, low, high, spread):
        base = self.rng.randint(low, high)
        return [min(rm.SCALE_MAX, max(0, base + self.rng.randint(-spread, spread))) for _ in range(rm.PORTS)]

    def random_vector(self, low=20, high=230):
        small = self.rng.random() < 0.1
        scales = self.near_scales(low, high, self.rng.choice((2, 4, 8, 16, 24)))
        return [(scale, self.elements(-4, 4) if small else self.elements()) for scale in scales]

    def schedule(self, shuffle_seed=None):
        # round robin over ports by default; with a seed, a random interleave that keeps each port's order
        phases = []
        for enable, mask, per_port in self.phases:
            beats = []
            if shuffle_seed is None:
                for k in range(max(len(queue) for queue in per_port)):
                    beats.extend((p, *queue[k]) for p, queue in enumerate(per_port) if k < len(queue))
            else:
                rng = random.Random(shuffle_seed)
                order = [p for p, queue in enumerate(per_port) for _ in queue]
                rng.shuffle(order)
                position = [0] * rm.PORTS
                for p in order:
                    beats.append((p, *per_port[p][position[p]]))
                    position[p] += 1
            phases.append((enable, mask, beats))
        return phases


# cases

def case_random():
    case = Case("random", "All ports, 200 blocks of random elements, with scales within 2 to 24 of a random base, so "
                "that some blocks lose bits below the guard bits.", 101)
    case.phase(1, ALL_PORTS)
    for seq in range(200):
        case.send_all(seq, case.random_vector())
    return case


def split_sum(total, parts=3):
    values = []
    for _ in range(parts - 1):
        value = max(-128, min(127, total))
        values.append(value)
        total -= value
    if not -128 <= total <= 127:
        raise ValueError("sum out of reach")
    return values + [total]


def sum_vector(targets, scale, parts=3):
    elements = [[0] * rm.ELEMENTS for _ in range(rm.PORTS)]
    for i, target in enumerate(targets):
        for p, value in enumerate(split_sum(target, parts)):
            elements[p][i] = value
    return [(scale, elements[p]) for p in range(rm.PORTS)]


def case_full_scale():
    case = Case("full_scale", "Scales spread over 0 to 254, output scales clipped at 0 and NaN above 254, rounding ties, "
                "rounding overflow to 127 and -127, all-zero blocks, a single nonzero element, shifts of 31 and "
                "more, and roots that need no shift.", 102)
    rng = case.rng
    zero = [0] * rm.ELEMENTS
    vectors = []

    # spread scales
    for _ in range(40):
        vectors.append([(rng.randint(0, rm.SCALE_MAX), case.elements()) for _ in range(rm.PORTS)])
    for _ in range(8):
        vectors.append([(rng.choice((0, 1, 2, 253, 254)), case.elements()) for _ in range(rm.PORTS)])

    # low scales, output scale held at 0
    for _ in range(6):
        vectors.append([(0, case.elements()) for _ in range(rm.PORTS)])
    for _ in range(6):
        vectors.append([(rng.randint(0, 5), case.elements(-3, 3)) for _ in range(rm.PORTS)])
    vectors.append([(0, [1] + [0] * 31)] + [(0, zero)] * 15)
    vectors.append([(0, [-1] * 32), (1, [1] * 32)] + [(0, zero)] * 14)

    # high scales, boundary of the NaN range
    peak = [127] * rm.ELEMENTS
    vectors.append([(254, peak)] + [(254, zero)] * 15)
    vectors.append([(254, peak), (254, peak)] + [(254, zero)] * 14)
    vectors.append([(253, peak), (253, peak)] + [(253, zero)] * 14)
    vectors.append([(253, peak)] * 16)
    vectors.append([(254, [-128] * 32)] + [(200, zero)] * 15)
    vectors.append([(254, [-128] * 32), (254, [-128] * 32)] + [(0, zero)] * 14)
    for _ in range(6):
        vectors.append([(rng.randint(240, 254), case.elements()) for _ in range(rm.PORTS)])

    # ties at a shift of G+1 and G+4
    ties = [255, -255, -256, 129, 131, 133, -129, -131, 1, -1, 3, -3, 5, -5, 7, -7,
            254, -254, 253, -253, 128, -128, 127, -127, 0, 2, 4, 6, 9, -9, 11, -11]
    vectors.append(sum_vector(ties, 127))
    vectors.append(sum_vector([-ties[i] if i % 2 else ties[i] for i in range(32)], 0))
    wide = [2032, -2048, -2040, 2024, 8, -8, 24, -24, 40, -40, 56, -56, 2016, -2016, 2008, -2008] * 2
    vectors.append(sum_vector(wide, 140, parts=16))
    vectors.append(sum_vector(wide, 3, parts=16))

    # all-zero blocks
    vectors.append([(200, zero)] * 16)
    vectors.append([(5, zero)] * 16)
    vectors.append([(rng.randint(0, rm.SCALE_MAX), zero) for _ in range(rm.PORTS)])
    vectors.append([(rm.GUARD_BITS, zero)] * 16)

    # single nonzero element
    single = list(zero)
    single[17] = -77
    vectors.append([(130 if p == 9 else rng.randint(0, 130), single if p == 9 else zero) for p in range(rm.PORTS)])
    vectors.append([(130 if p == 9 else 140, single if p == 9 else zero) for p in range(rm.PORTS)])
    single = list(zero)
    single[0] = 1
    vectors.append([(0, single)] + [(254, zero)] * 15)

    # shifts around 31
    vectors.append([(100, case.elements())] + [(100 - 29 - p, case.elements()) for p in range(15)])
    vectors.append([(200, case.elements())] + [(rng.randint(60, 160), case.elements()) for _ in range(15)])
    vectors.append([(200, zero)] + [(rng.randint(100, 169), [-1] * 32) for _ in range(15)])

    # no renormalizing shift
    for element in (64, 127, -128, 1):
        vectors.append([(100, zero), (84, [element] * 32), (80, [min(127, -element)] * 32)] + [(84, zero)] * 13)
    vectors.append([(100, zero), (84, [127] * 32), (84, [1] * 32)] + [(84, zero)] * 13)

    # tree order
    vectors.append([(0, [1] * 32), (0, [1] * 32), (17, zero)] + [(0, zero)] * 13)
    vectors.append([(17, zero), (0, [1] * 32), (0, [1] * 32)] + [(0, zero)] * 13)

    case.phase(1, ALL_PORTS)
    for seq, vector in enumerate(vectors):
        case.send_all(seq, vector)
    return case


def case_nan():
    case = Case("nan", "NaN scale on one port, on every port and on a port with nonzero elements, NaN from an output "
                "scale above 254, and NaN blocks on a port outside the mask, which are discarded.", 103)
    case.phase(1, ALL_PORTS)
    for seq in range(30):
        vector = case.random_vector(100, 140)
        if seq in (3, 10):
            vector[7] = (rm.SCALE_NAN, [0] * rm.ELEMENTS)
        if seq == 11:
            vector = [(rm.SCALE_NAN, case.elements()) for _ in range(rm.PORTS)]
        if seq == 12:
            vector[0] = (rm.SCALE_NAN, case.elements())
        if seq == 20:
            vector = [(254, [127] * rm.ELEMENTS) for _ in range(rm.PORTS)]
        if seq == 29:
            vector[15] = (rm.SCALE_NAN, case.elements())
        case.send_all(seq, vector)

    case.phase(1, ALL_PORTS & ~(1 << 9))
    for seq in range(30, 60):
        vector = case.random_vector(100, 140)
        vector[9] = (rm.SCALE_NAN, case.elements())
        case.send_all(seq, vector)
    return case


def case_sequence():
    case = Case("sequence", "Sequence numbers wrapping from 8191 to 0, missing blocks on several ports including the "
                "reference port, a port 20 blocks ahead, a duplicate and a stale block, and a sequence number more "
                "than 4096 ahead, which reads as older.", 104)
    start = rm.SEQ_MOD - 92
    missing = {4: {start + 80}, 11: {rm.SEQ_MOD - 1, rm.SEQ_MOD}, 0: {start + 50}, 6: set(range(start + 122, start + 142)),
               8: {start + 249}}
    case.phase(1, ALL_PORTS)
    for index in range(250):
        seq = start + index
        vector = case.random_vector()
        for p in range(rm.PORTS):
            if seq in missing.get(p, ()):
                continue
            scale, elements = vector[p]
            case.send(p, rm.Block(seq % rm.SEQ_MOD, scale, tuple(elements)))
            if p == 2 and index == 152:
                case.send(p, rm.Block(seq % rm.SEQ_MOD, scale, tuple(case.elements())))
            if p == 15 and index == 192:
                case.send(p, rm.Block((seq - 5) % rm.SEQ_MOD, scale, tuple(case.elements())))
            if p == 5 and index == 212:
                case.send(p, rm.Block((seq + 5000) % rm.SEQ_MOD, scale, tuple(case.elements())))
    return case


def case_sideband():
    case = Case("sideband", "Lost beats, extra beats, corrupted sidebands on beat 0 and beat 1, and duplicated beats, "
                "with 140 beats dropped on port 5 and 130 on port 9, more than the credits of one port.", 105)
    rng = case.rng
    corrupt_port5 = set(range(10, 220, 3))
    case.phase(1, ALL_PORTS)

    # corrupt the scale field only, so that a corrupted beat never matches the next block's sideband
    def flip(side):
        return side ^ (1 << rng.randrange(rm.SCALE_BITS))

    for seq in range(250):
        vector = case.random_vector()
        for p in range(rm.PORTS):
            scale, elements = vector[p]
            block = rm.Block(seq, scale, tuple(elements))
            (side, first), (_, second) = rm.block_beats(block)
            if p == 9 and 5 <= seq < 5 + 65 * 3 and seq % 3 == 2:
                garbage = rm.sideband(rng.randrange(rm.SEQ_MOD), rng.randrange(256))
                case.beat(p, garbage, rng.getrandbits(128))
                case.beat(p, garbage ^ 1, rng.getrandbits(128))
            if p == 5 and seq in corrupt_port5:
                case.beat(p, side, first)
                case.beat(p, flip(side), second)
            elif p == 12 and seq == 30:
                case.beat(p, side, first)
            elif p == 12 and seq == 60:
                case.beat(p, rm.sideband(seq, scale ^ 1), rng.getrandbits(128))
                case.send(p, block)
            elif p == 13 and seq == 100:
                case.beat(p, side, first)
                case.send(p, block)
            elif p == 13 and seq == 140:
                case.send(p, block)
                case.beat(p, side, second)
            elif p == 2 and seq in (180, 200):
                case.beat(p, side, second)
            elif p == 2 and seq == 190:
                case.beat(p, flip(side), first)
                case.beat(p, side, second)
            elif p == 2 and seq == 210:
                case.beat(p, side, first)
                case.beat(p, flip(side), second)
            else:
                case.send(p, block)
    return case


def case_mask():
    case = Case("mask", "Mask changes between phases: ports leaving with blocks queued, ports outside the mask sending "
                "blocks that are discarded, ports rejoining, a single port, a sparse mask whose reference port misses "
                "a block, a head carried into the next phase, and an empty mask.", 106)

    def run(seqs, senders):
        for seq in seqs:
            vector = case.random_vector()
            case.send_all(seq, vector, senders)

    everyone = range(rm.PORTS)
    case.phase(1, ALL_PORTS)
    run(range(0, 30), everyone)
    run(range(30, 35), (2, 3))

    case.phase(1, ALL_PORTS & ~0x000C)
    run(range(30, 35), [p for p in everyone if p not in (2, 3)])
    run(range(35, 60), [p for p in everyone if p != 2])

    case.phase(1, ALL_PORTS)
    run(range(60, 90), everyone)

    case.phase(1, 0x8000)
    run(range(90, 100), (0, 1, 2, 3, 15))

    sparse = (5, 7, 9, 11, 12, 14)
    case.phase(1, sum(1 << p for p in sparse))
    for seq in range(100, 120):
        vector = case.random_vector()
        case.send_all(seq, vector, [p for p in sparse + (0,) if not (p == 5 and seq == 105)])
    run((120,), (7,))

    case.phase(1, sum(1 << p for p in sparse + (1,)))
    run((120,), [p for p in sparse + (1,) if p != 7])
    run(range(121, 140), sparse + (1,))

    case.phase(1, 0)
    run(range(140, 145), everyone)

    case.phase(1, ALL_PORTS)
    run(range(150, 170), everyone)
    return case


def case_rejoin_stale(blocks=4200):
    case = Case("rejoin_stale", "Port 3 leaves the mask with block 100 at its head while the other ports run on for "
                f"{blocks} blocks, more than half the sequence space, then rejoins with current sequence numbers.", 107)
    case.phase(1, ALL_PORTS)
    for seq in range(100):
        case.send_all(seq, case.random_vector())
    for seq in range(100, 104):
        case.send_all(seq, case.random_vector(), (3,))

    others = [p for p in range(rm.PORTS) if p != 3]
    case.phase(1, ALL_PORTS & ~(1 << 3))
    for seq in range(100, 100 + blocks):
        case.send_all(seq, case.random_vector(), others)

    case.phase(1, ALL_PORTS)
    for seq in range(100 + blocks, 140 + blocks):
        case.send_all(seq, case.random_vector())
    return case


def case_enable():
    case = Case("enable", "Phases with enable cleared buffer blocks and dispatch nothing, including a missing and a "
                "stale block, then dispatch once enable is set, also after a mask change.", 108)
    case.phase(1, ALL_PORTS)
    for seq in range(20):
        case.send_all(seq, case.random_vector())

    case.phase(0, ALL_PORTS)
    for seq in range(20, 60):
        vector = case.random_vector()
        case.send_all(seq, vector, [p for p in range(rm.PORTS) if not (p == 6 and seq == 40)])
        if seq == 26:
            case.send(0, rm.Block(25, vector[0][0], tuple(case.elements())))

    case.phase(1, ALL_PORTS)
    for seq in range(60, 80):
        case.send_all(seq, case.random_vector())

    case.phase(0, 0x00FF)
    for seq in range(80, 90):
        case.send_all(seq, case.random_vector())

    case.phase(1, 0x00FF)
    for seq in range(90, 100):
        case.send_all(seq, case.random_vector(), range(8))
    return case


def case_workload():
    case = Case("workload", "All ports, 400 blocks back to back with random data, for sustained throughput and "
                "switching activity.", 109)
    case.phase(1, ALL_PORTS)
    for seq in range(400):
        case.send_all(seq, case.random_vector())
    return case


CASES = [case_random, case_full_scale, case_nan, case_sequence, case_sideband, case_mask, case_rejoin_stale,
         case_enable, case_workload]


# files

def write_case(case, directory, guard_bits):
    engine = rm.run_case(case.schedule(), guard_bits)
    shuffled = rm.run_case(case.schedule(shuffle_seed=1), guard_bits)
    summary = (engine.outputs, engine.err_sideband, engine.err_sequence, engine.blocks)
    if summary != (shuffled.outputs, shuffled.err_sideband, shuffled.err_sequence, shuffled.blocks):
        raise rm.CaseError(f"{case.name}: result depends on arrival order")

    # the sender spends one credit on every two beats
    for number, (_, _, per_port) in enumerate(case.phases):
        odd = [p for p, queue in enumerate(per_port) if len(queue) % 2]
        if odd:
            raise rm.CaseError(f"{case.name}: phase {number} sends an odd number of beats on ports {odd}")

    phases = case.schedule()
    lines = []
    for number, (_, _, beats) in enumerate(phases):
        for port, side, data in beats:
            lines.append(f"{number:x}{port:x}{side:06x}{data:032x}")
    ingress = len(lines)
    lines.append("f" * 40)
    (directory / f"{case.name}_in.hex").write_text("\n".join(lines) + "\n")

    beats = rm.output_beats(engine.outputs)
    lines = [f"{side:06x}{data:032x}" for side, data in beats] + ["f" * 38]
    (directory / f"{case.name}_out.hex").write_text("\n".join(lines) + "\n")

    words = [len(phases)] + [enable << 16 | mask for enable, mask, _ in phases]
    words += [engine.err_sideband, engine.err_sequence, engine.blocks, len(beats), ingress]
    (directory / f"{case.name}_cfg.hex").write_text("".join(f"{word:08x}\n" for word in words))

    size = sum((directory / f"{case.name}_{kind}.hex").stat().st_size for kind in ("in", "out", "cfg"))
    return dict(name=case.name, summary=case.summary, phases=len(phases), ingress=ingress, egress=len(beats),
                sideband=engine.err_sideband, sideband_drops=engine.sideband_drops, sequence=engine.err_sequence,
                blocks=engine.blocks, nan=sum(block.scale == rm.SCALE_NAN for block in engine.outputs), size=size)


def check(result):
    name = result["name"]
    expected = {
        "sideband": max(result["sideband_drops"]) >= 130,
        "sequence": result["sequence"] > 0,
        "nan": result["nan"] > 0,
        "rejoin_stale": result["blocks"] > 4096,
    }
    if not expected.get(name, True):
        raise rm.CaseError(f"{name}: case does not reach its purpose: {result}")


def write_readme(directory, results, guard_bits):
    rows = [("case", "phases", "ingress beats", "egress beats", "covers")]
    rows += [(r["name"], str(r["phases"]), str(r["ingress"]), str(r["egress"]), r["summary"]) for r in results]
    widths = [max(len(row[i]) for row in rows) for i in range(4)] + [60]
    rule = "  ".join("=" * width for width in widths)

    def lines(row):
        wrapped = textwrap.wrap(row[4], widths[4])
        cells = [row[:4] + (wrapped[0],)] + [("", "", "", "", more) for more in wrapped[1:]]
        return ["  ".join(cell.ljust(width) for cell, width in zip(cells_row, widths)).rstrip() for cells_row in cells]

    table = [rule, *lines(rows[0]), rule]
    for row in rows[1:]:
        table += lines(row)
    table.append(rule)

    text = f"""Test cases
==========

The files in this directory are generated by ``model/gen_cases.py`` from the
reference model ``model/red_model.py`` with ``GUARD_BITS`` = {guard_bits}, read from
``rtl/common/red_pkg.sv``. They are not edited by hand. To regenerate them,
run from the repository root::

   python3 model/gen_cases.py

The seeds are fixed, so the files are reproduced exactly. The option
``--guard-bits N`` writes the same cases for another guard-bit count, by
default into ``build/model/cases_gN``.

File format
-----------

Each case ``NAME`` has three files, read with ``$readmemh``.

.. table:: Case files

   ================  ===========  ==================================================================
   file              word bits    contents
   ================  ===========  ==================================================================
   ``NAME_in.hex``   160          ``{{phase[3:0], port[3:0], 3'b0, side[20:0], data[127:0]}}`` per
                                  ingress beat, in send order for each port, then a word of all ones
   ``NAME_out.hex``  152          ``{{3'b0, side[20:0], data[127:0]}}`` per egress beat in order, then
                                  a word of all ones
   ``NAME_cfg.hex``  32           phase count P, then ``{{15'b0, enable, mask[15:0]}}`` for each
                                  phase, then ERR_SIDEBAND, ERR_SEQUENCE and BLOCKS at the end of the
                                  case, the number of egress beats and the number of ingress beats
   ================  ===========  ==================================================================

Beats are sent as they stand, so lost, extra and corrupted beats are part of
the ingress file. Before each phase the testbench writes CTRL and MASK, then
sends the phase's beats within its credits and with any skew, and waits until
the engine is idle before the next phase. The expected results do not depend
on the arrival timing within a phase, and the generator checks this by running
the model on a second, shuffled interleave of the ports. Blocks left in the
buffer of a port that stays in the mask remain at its head into the next
phase. ERR_CREDIT is expected to be 0 in every case. No case changes both CTRL
and MASK where a decision could fall between the two writes.

Cases
-----

.. table:: Cases

{chr(10).join("   " + line for line in table)}
"""
    (directory / "README.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the reference test cases of the reduction engine.")
    parser.add_argument("--guard-bits", type=int, default=rm.GUARD_BITS)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--case", action="append", help="write only the named case, repeatable")
    arguments = parser.parse_args()

    guard_bits = arguments.guard_bits
    if not 12 <= guard_bits <= 20:
        parser.error("--guard-bits must be within 12 to 20")
    default = guard_bits == rm.GUARD_BITS
    directory = arguments.out or (REPO / "tests" / "cases" if default else REPO / "build" / "model" / f"cases_g{guard_bits}")
    directory.mkdir(parents=True, exist_ok=True)

    print(f"generated test cases: model/gen_cases.py, GUARD_BITS = {guard_bits}, into {directory}")
    results = []
    for make in CASES:
        case = make()
        if arguments.case and case.name not in arguments.case:
            continue
        result = write_case(case, directory, guard_bits)
        check(result)
        results.append(result)
        print(f"  {result['name']:<13} phases {result['phases']:>2}  ingress {result['ingress']:>6}  "
              f"egress {result['egress']:>5}  blocks {result['blocks']:>5}  nan {result['nan']:>3}  "
              f"err_sideband {result['sideband']:>4}  err_sequence {result['sequence']:>5}  "
              f"{result['size'] / 1024:8.1f} KiB")
    if not arguments.case:
        write_readme(directory, results, guard_bits)
    print(f"total {sum(r['size'] for r in results) / 1024 / 1024:.2f} MiB")


if __name__ == "__main__":
    main()
