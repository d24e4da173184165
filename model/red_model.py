import pathlib
import re
from collections import deque
from dataclasses import dataclass

PACKAGE_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "common" / "red_pkg.sv"


class CaseError(Exception):
    pass


def read_package(path=PACKAGE_PATH):
    values = {}
    pattern = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name, expression = match.groups()
        for known in sorted(values, key=len, reverse=True):
            expression = re.sub(rf"\b{known}\b", str(values[known]), expression)
        if not re.fullmatch(r"[\d\s+\-*()]+", expression):
            raise ValueError(f"{path}: cannot evaluate {name} = {expression}")
        values[name] = eval(expression, {"__builtins__": {}})
    needed = ["GUARD_BITS", "PORTS", "ELEMENTS", "ELEMENT_BITS", "SCALE_BITS", "SEQ_BITS", "SCALE_NAN",
              "INGRESS_CREDITS"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    return values


PACKAGE = read_package()
GUARD_BITS = PACKAGE["GUARD_BITS"]
PORTS = PACKAGE["PORTS"]
ELEMENTS = PACKAGE["ELEMENTS"]
ELEMENT_BITS = PACKAGE["ELEMENT_BITS"]
SCALE_BITS = PACKAGE["SCALE_BITS"]
SEQ_BITS = PACKAGE["SEQ_BITS"]
SCALE_NAN = PACKAGE["SCALE_NAN"]
INGRESS_CREDITS = PACKAGE["INGRESS_CREDITS"]

SEQ_MOD = 1 << SEQ_BITS
BEAT_ELEMENTS = ELEMENTS // 2
ELEMENT_MAX = (1 << (ELEMENT_BITS - 1)) - 1
SCALE_MAX = SCALE_NAN - 1


# block function

def shift_right(value, amount):
    if amount >= 31:
        return -1 if value < 0 else 0
    return value >> amount


def leading_one(root):
    return root.bit_length() if root >= 0 else (-root - 1).bit_length()


def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def tree_sum(values, scales):
    level = list(zip(values, scales))
    while len(level) > 1:
        parents = []
        for (left, left_scale), (right, right_scale) in zip(level[0::2], level[1::2]):
            scale = max(left_scale, right_scale)
            total = shift_right(left, scale - left_scale) + shift_right(right, scale - right_scale)
            parents.append((total, scale))
        level = parents
    return level[0]


def reduce_block(inputs, guard_bits=GUARD_BITS):
    """inputs: one entry per port, None when the port does not take part, else (scale, elements)."""
    if len(inputs) != PORTS:
        raise ValueError(f"expected {PORTS} ports, got {len(inputs)}")
    taking_part = [entry for entry in inputs if entry is not None]
    if any(scale == SCALE_NAN for scale, _ in taking_part):
        return SCALE_NAN, [0] * ELEMENTS

    scales = [0 if entry is None else entry[0] for entry in inputs]
    root_bits = ELEMENT_BITS + guard_bits + 4
    roots = []
    e_max = 0
    for i in range(ELEMENTS):
        leaves = [0 if entry is None else entry[1][i] << guard_bits for entry in inputs]
        root, e_max = tree_sum(leaves, scales)
        if not -(1 << (root_bits - 1)) <= root < (1 << (root_bits - 1)):
            raise AssertionError(f"root {root} exceeds {root_bits} bits")
        roots.append(root)

    lead = max(leading_one(root) for root in roots)
    shift = max(0, lead - (ELEMENT_BITS - 1), guard_bits - e_max)
    e_out = e_max - guard_bits + shift
    if e_out > SCALE_MAX:
        return SCALE_NAN, [0] * ELEMENTS

    elements = []
    for root in roots:
        value = 0 if shift >= root_bits else round_half_even(root, shift)
        elements.append(max(-ELEMENT_MAX, min(ELEMENT_MAX, value)))
    return e_out, elements


# beats

@dataclass(frozen=True)
class Block:
    seq: int
    scale: int
    elements: tuple


def sideband(seq, scale):
    return (seq % SEQ_MOD) << SCALE_BITS | scale


def pack_elements(elements):
    data = 0
    for i, element in enumerate(elements):
        if not -ELEMENT_MAX - 1 <= element <= ELEMENT_MAX:
            raise ValueError(f"element {element} is not an 8-bit value")
        data |= (element & 0xFF) << (ELEMENT_BITS * i)
    return data


def unpack_elements(data):
    elements = []
    for i in range(BEAT_ELEMENTS):
        byte = (data >> (ELEMENT_BITS * i)) & 0xFF
        elements.append(byte - 256 if byte & 0x80 else byte)
    return elements


def block_beats(block):
    side = sideband(block.seq, block.scale)
    return [(side, pack_elements(block.elements[:BEAT_ELEMENTS])),
            (side, pack_elements(block.elements[BEAT_ELEMENTS:]))]


def output_beats(blocks):
    return [beat for block in blocks for beat in block_beats(block)]


def beats_block(first, second):
    side = first[0]
    elements = unpack_elements(first[1]) + unpack_elements(second[1])
    return Block(side >> SCALE_BITS, side & ((1 << SCALE_BITS) - 1), tuple(elements))


def signed_distance(seq, reference):
    distance = (seq - reference) % SEQ_MOD
    return distance - SEQ_MOD if distance >= SEQ_MOD // 2 else distance


# engine

class Engine:
    def __init__(self, guard_bits=GUARD_BITS):
        self.guard_bits = guard_bits
        self.enable = 0
        self.mask = 0
        self.held = [None] * PORTS
        self.fifo = [deque() for _ in range(PORTS)]
        self.taking_part = [False] * PORTS
        self.err_sideband = 0
        self.sideband_drops = [0] * PORTS
        self.err_sequence = 0
        self.blocks = 0
        self.outputs = []

    def _would_decide(self, enable, mask):
        ports = [p for p in range(PORTS) if mask >> p & 1]
        if not enable or not ports:
            return False
        return all(self.taking_part[p] and self.fifo[p] for p in ports)

    def start_phase(self, enable, mask):
        # the testbench writes CTRL and MASK in turn, so a decision between the two writes would depend on timing
        if enable != self.enable and mask != self.mask:
            if self._would_decide(enable, self.mask) or self._would_decide(self.enable, mask):
                raise CaseError("a decision is possible between the CTRL and MASK writes")

        self.enable = enable
        self.mask = mask
        for p in range(PORTS):
            selected = bool(mask >> p & 1)
            if self.taking_part[p] and not selected:
                self.taking_part[p] = False
                self.fifo[p].clear()
            elif selected and not self.taking_part[p]:
                if self.held[p] is not None or self.fifo[p]:
                    raise CaseError(f"port {p} cannot join at the phase start")
                self.taking_part[p] = True
        self._align()

    def end_phase(self):
        for p in range(PORTS):
            if self.held[p] is not None:
                raise CaseError(f"port {p} holds a beat at the end of a phase")
            if len(self.fifo[p]) > INGRESS_CREDITS:
                raise CaseError(f"port {p} is left with {len(self.fifo[p])} blocks, more than its credits")

    def receive(self, port, side, data):
        held = self.held[port]
        if held is None:
            self.held[port] = (side, data)
            return
        if held[0] != side:
            self.err_sideband += 1
            self.sideband_drops[port] += 1
            self.held[port] = (side, data)
            return
        self.held[port] = None
        if self.taking_part[port]:
            self.fifo[port].append(beats_block(held, (side, data)))
            self._align()

    def _align(self):
        while True:
            ports = [p for p in range(PORTS) if self.taking_part[p]]
            if not self.enable or not ports or not all(self.fifo[p] for p in ports):
                return
            reference = self.fifo[ports[0]][0].seq
            distance = {p: signed_distance(self.fifo[p][0].seq, reference) for p in ports}
            if all(d == 0 for d in distance.values()):
                self._dispatch(ports)
                continue
            newest = max(distance.values())
            for p in ports:
                if distance[p] < newest:
                    self.fifo[p].popleft()
                    self.err_sequence += 1

    def _dispatch(self, ports):
        seq = self.fifo[ports[0]][0].seq
        inputs = [None] * PORTS
        for p in ports:
            head = self.fifo[p].popleft()
            inputs[p] = (head.scale, head.elements)
        scale, elements = reduce_block(inputs, self.guard_bits)
        self.blocks += 1
        self.outputs.append(Block(seq, scale, tuple(elements)))


def run_case(phases, guard_bits=GUARD_BITS):
    """phases: list of (enable, mask, beats), beats in send order as (port, side, data)."""
    engine = Engine(guard_bits)
    for enable, mask, beats in phases:
        engine.start_phase(enable, mask)
        for port, side, data in beats:
            engine.receive(port, side, data)
        engine.end_phase()
    return engine
