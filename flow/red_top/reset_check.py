#!/usr/bin/env python3
"""Reset stages of red_top in a gate-level netlist (doc/plan.rst, Resets, Core reset stages).

usage: reset_check.py [--selftest] NETLIST.v LIBERTY [LIBERTY ...]

The plan distributes rst_n through an input register and then a second stage of 17 registers:
one for the spine (align, dispatch, bmax_merge, egress, axil_regs and the credit start) and one
for each tile. The check follows the netlist through buffers and inverters only and fails unless:

- each tile instance gen_tile[k].u_tile has its rst_n pin driven by a register of its own, and
  the 16 registers are distinct;
- those registers' data inputs come from one register (the input stage), whose data input comes
  from the port rst_n;
- the input stage feeds exactly 17 registers and nothing else: the 16 tile registers and one
  more, the spine's;
- a tile register's output reaches nothing but its own tile's rst_n pin, and the spine
  register's output reaches no tile and at least one load.

Scan inputs (SI) and the scan lock-up latches are left out of the loads, since a stitched chain
passes through these registers. A merged spine and tile register (one register feeding tile 0
and the spine) fails the first, third and fourth items. Pin directions come from the Liberty
files given. Exit 0 on a pass and 1 on any failure, including a netlist that cannot be read.

With --selftest the netlist must pass, and then fail once tile 0's rst_n pin is moved onto the
spine register's output net, the netlist that a merge of the two registers gives.
"""

import gzip
import re
import sys

TILES = 16
# cells through which a reset net is followed: buffers, inverters and the hold delay cells
PASS_CELLS = re.compile(r"^(BUF|INV|HB)")


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def read_directions(paths):
    """{cell: {pin: direction}} from Liberty files (plain or gzipped)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    cells[cell][pin] = match.group(1)
    if not cells:
        fail("no cell found in the Liberty files")
    return cells


def strip_comments(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def net_name(expr):
    """A scalar net from a connection: 'n', '\\a.b[3] ', 'bus[3]' or 'bus [3]'; None for others."""
    expr = expr.strip()
    match = re.fullmatch(NAME + r"(?:\s*\[(\d+)\])?", expr)
    if not match:
        return None
    base = match.group(1)
    if base.startswith("\\"):
        base = base[1:]
    return f"{base}[{match.group(2)}]" if match.group(2) is not None else base


def read_netlist(path, directions):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        fail(f"no module in {path}")
    body = None
    for name, content in modules:
        if name == "red_top":
            body = content
    if body is None:
        fail(f"no module red_top in {path}")
    drivers = {}   # net -> (instance, cell, pin) or ('assign', source net)
    loads = {}     # net -> [(instance, cell, pin)]
    instances = {}  # instance -> (cell, {pin: net})
    unread = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(~?)\s*(.+)", statement, flags=re.S)
            if not match:
                unread += 1
                continue
            left, invert, right = net_name(match.group(1)), match.group(2), net_name(match.group(3))
            if left is None or right is None:
                continue  # a bus or constant assignment: no reset net takes that form
            drivers[left] = ("assign", "INV" if invert else "BUF", right)
            loads.setdefault(right, []).append(("assign", "INV" if invert else "BUF", left))
            continue
        match = re.match(NAME + r"\s+" + NAME + r"\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue  # declarations (input, output, wire) and the module's port list
        cell, instance, pins_text = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("input", "output", "wire", "inout", "reg"):
            continue
        pins = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins_text):
            pins[pin] = net_name(expr)
        instances[instance] = (cell, pins)
        cell_pins = directions.get(cell)
        for pin, net in pins.items():
            if net is None:
                continue
            direction = cell_pins.get(pin) if cell_pins else None
            if direction == "output":
                drivers[net] = (instance, cell, pin)
            else:
                loads.setdefault(net, []).append((instance, cell, pin))
    if unread:
        fail(f"{unread} assign statements not read")
    return drivers, loads, instances


def is_register(cell, directions):
    pins = directions.get(cell, {})
    return cell.startswith(("DFF", "SDF")) and "D" in pins and "CLK" in pins


def root(net, drivers, directions):
    """The first cell behind a net that is no buffer or inverter: (instance, cell) or None."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, cell, pin = driver
        if instance == "assign":
            net = pin
            continue
        if PASS_CELLS.match(cell):
            _, pins = INSTANCES[instance]
            inputs = [n for p, n in pins.items() if directions.get(cell, {}).get(p) == "input"]
            if len(inputs) != 1:
                return None
            net = inputs[0]
            continue
        return instance, cell
    return None


def fanout(instance, drivers, loads, directions):
    """Every load reached from an instance's outputs through buffers and inverters."""
    cell, pins = INSTANCES[instance]
    nets = [n for p, n in pins.items() if directions.get(cell, {}).get(p) == "output" and n]
    reached = []
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load_instance, load_cell, load_pin in loads.get(net, []):
            if load_instance == "assign":
                nets.append(load_pin)
            elif PASS_CELLS.match(load_cell):
                _, load_pins = INSTANCES[load_instance]
                nets.extend(n for p, n in load_pins.items()
                            if directions.get(load_cell, {}).get(p) == "output" and n)
            elif load_pin == "SI" or load_instance.startswith("scan_lockup"):
                continue
            else:
                reached.append((load_instance, load_cell, load_pin))
    return reached


def check(drivers, loads, directions):

    tile_registers = []
    for k in range(TILES):
        name = f"gen_tile[{k}].u_tile"
        if name not in INSTANCES:
            fail(f"no tile instance {name}")
        net = INSTANCES[name][1].get("rst_n")
        if not net:
            fail(f"{name} has no scalar rst_n connection")
        found = root(net, drivers, directions)
        if found is None or not is_register(found[1], directions):
            fail(f"{name}.rst_n is not driven by a register through buffers and inverters ({found})")
        tile_registers.append(found[0])
    if len(set(tile_registers)) != TILES:
        fail(f"the 16 tiles' rst_n pins have {len(set(tile_registers))} distinct registers")

    inputs = set()
    for register in tile_registers:
        cell, pins = INSTANCES[register]
        found = root(pins.get("D"), drivers, directions) if pins.get("D") else None
        if found is None or not is_register(found[1], directions):
            fail(f"{register}.D does not come from a register")
        inputs.add(found[0])
    if len(inputs) != 1:
        fail(f"the tile registers come from {len(inputs)} input stages: {sorted(inputs)}")
    input_stage = inputs.pop()
    cell, pins = INSTANCES[input_stage]
    net = pins.get("D")
    while net in drivers and drivers[net][0] == "assign":
        net = drivers[net][2]
    port_root = net
    seen = set()
    while port_root in drivers and port_root not in seen:
        seen.add(port_root)
        instance, driver_cell, pin = drivers[port_root]
        if instance != "assign" and not PASS_CELLS.match(driver_cell):
            fail(f"{input_stage}.D comes from {instance} ({driver_cell}), not from the port rst_n")
        if instance == "assign":
            port_root = pin
        else:
            _, driver_pins = INSTANCES[instance]
            ins = [n for p, n in driver_pins.items() if directions.get(driver_cell, {}).get(p) == "input"]
            port_root = ins[0] if len(ins) == 1 else None
    if port_root != "rst_n":
        fail(f"{input_stage}.D comes from {port_root}, not from the port rst_n")

    stage = [(i, c, p) for i, c, p in fanout(input_stage, drivers, loads, directions)]
    stage_registers = sorted({i for i, c, p in stage if p == "D" and is_register(c, directions)})
    others = [i for i, c, p in stage if not (p == "D" and is_register(c, directions))]
    if others:
        fail(f"the input stage {input_stage} also reaches {others[:5]}")
    if len(stage_registers) != TILES + 1:
        fail(f"the input stage feeds {len(stage_registers)} registers, expected 17 (spine and 16 tiles)")
    spine = [r for r in stage_registers if r not in tile_registers]
    if len(spine) != 1:
        fail(f"{len(spine)} registers of the second stage drive no tile: {spine}")
    spine = spine[0]

    for k, register in enumerate(tile_registers):
        reached = fanout(register, drivers, loads, directions)
        wanted = (f"gen_tile[{k}].u_tile", "rst_n")
        extra = [(i, p) for i, c, p in reached if (i, p) != wanted]
        if extra or wanted not in [(i, p) for i, c, p in reached]:
            fail(f"{register} (tile {k}) reaches {extra[:5]} besides its tile's rst_n")
    reached = fanout(spine, drivers, loads, directions)
    tiles_reached = [i for i, c, p in reached if i.startswith("gen_tile[") and i.endswith("].u_tile")]
    if tiles_reached:
        fail(f"the spine register {spine} reaches tiles {tiles_reached[:5]}")
    if not reached:
        fail(f"the spine register {spine} has no load")

    return [f"input stage {input_stage}", f"spine register {spine}, {len(reached)} loads",
            f"tile 0 register {tile_registers[0]}"], spine


def merge_tile0(drivers, loads, spine):
    """Moves tile 0's rst_n pin onto the spine register's output net."""
    cell, pins = INSTANCES[spine]
    outputs = [n for p, n in pins.items() if DIRECTIONS.get(cell, {}).get(p) == "output" and n]
    if not outputs:
        fail(f"the spine register {spine} has no output net")
    tile = "gen_tile[0].u_tile"
    old = INSTANCES[tile][1]["rst_n"]
    loads[old] = [load for load in loads.get(old, []) if not (load[0] == tile and load[2] == "rst_n")]
    INSTANCES[tile][1]["rst_n"] = outputs[0]
    loads.setdefault(outputs[0], []).append((tile, INSTANCES[tile][0], "rst_n"))


def main():
    global INSTANCES, DIRECTIONS
    args = sys.argv[1:]
    selftest = bool(args) and args[0] == "--selftest"
    if selftest:
        args = args[1:]
    try:
        if len(args) < 2:
            fail("usage: reset_check.py [--selftest] NETLIST.v LIBERTY [LIBERTY ...]")
        DIRECTIONS = read_directions(args[1:])
        drivers, loads, INSTANCES = read_netlist(args[0], DIRECTIONS)
        lines, spine = check(drivers, loads, DIRECTIONS)
    except CheckFailed as error:
        print(f"reset_check: FAIL: {error}")
        return 1
    for line in lines:
        print(f"reset_check: {line}")
    if not selftest:
        print("reset_check: PASS: 16 tile registers and one spine register, each with its own loads")
        return 0
    try:
        merge_tile0(drivers, loads, spine)
        check(drivers, loads, DIRECTIONS)
    except CheckFailed as error:
        print(f"reset_check: selftest: the merged netlist fails as it should: {error}")
        print("reset_check: selftest PASS")
        return 0
    print("reset_check: selftest FAIL: the merged netlist passed")
    return 1


INSTANCES = {}
DIRECTIONS = {}

if __name__ == "__main__":
    sys.exit(main())
