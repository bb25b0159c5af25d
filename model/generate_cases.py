#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the programs below.

Run from the repository root: python3 model/generate_cases.py
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from wattrelos_model import (  # noqa: E402
    DATA_BASE, DATA_WORDS, DUMP_BASE, HANDLER_PC, IMAGE_LIMIT, MASK32,
    SLOW_BASE, Machine, Program, SliceModel, merge_images, shadow_branches,
)

COMMAND = "python3 model/generate_cases.py"
OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

LIST_BASE = 0x0001_2000
SCRATCH_BASE = 0x0001_2000
SCRATCH_END = 0x0001_3000

# Trace record types
RECORD_RETIRE = 1
RECORD_TRAP = 2
RECORD_RETIRE_RUN = 3
RECORD_LSU = 4
RECORD_STORE_DATA = 5
RECORD_MDU = 6
RECORD_FLUSH = 7
RECORD_COUNTS = 8
RECORD_WINDOW = 9
RECORD_START = 10
RECORD_PREDICTOR = 11
RECORD_IGNORE = 12
RECORD_CHECKPOINT = 13
RECORD_BURST = 14

# Latency phases
PHASE_PAUSE = 0
PHASE_LOADS = 1
PHASE_MDU = 2
PHASE_LOAD_BESIDE_BRANCH = 3
PHASE_LOAD_BESIDE_STORE = 4
PHASE_MDU_BESIDE_LOAD = 5
PHASE_MDU_BESIDE_STORE = 6
CHECKPOINT_LIMIT = 160

DATA_REGISTERS = ["t0", "t1", "t2", "a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7",
                  "s4", "s5", "s6", "s7", "s8", "s9", "s10", "s11", "gp", "tp", "sp"]
ADDRESS_REGISTERS = ["s0", "s1", "s2", "s3"]
IMMEDIATE_OPERATIONS = ["addi", "slti", "sltiu", "xori", "ori", "andi"]

HANDLER = [
    ("org", HANDLER_PC),
    "handler:",
    ("addi", "t5", "t5", 1),
    ("jalr", "zero", "t6", 0),
]


def clear_registers():
    """Register values are not defined after reset, so every program sets all of them first."""
    return [("addi", f"x{register}", "zero", 0) for register in range(1, 32)]


def dump(base=DUMP_BASE):
    items = [("li", "t6", base)]
    for register in range(1, 31):
        items.append(("sw", f"x{register}", 4 * register, "t6"))
    return items


def random_word(rng):
    return rng.getrandbits(32)


def random_data(rng, start, end):
    return {(address - DATA_BASE) >> 2: random_word(rng) for address in range(start, end, 4)}


# Programs
def independent_operation(rng, registers, recent):
    """One ALU operation on the given registers that reads none of the last six written."""
    operations = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and",
                  "addi", "slti", "sltiu", "xori", "ori", "andi", "slli", "srli", "srai", "lui"]
    name = rng.choice(operations)
    rd = rng.choice(registers)
    sources = [register for register in registers if register not in recent[-6:]]
    recent.append(rd)
    if name == "lui":
        return ("lui", rd, rng.getrandbits(20))
    if name in ("slli", "srli", "srai"):
        return (name, rd, rng.choice(sources), rng.randint(0, 31))
    if name in IMMEDIATE_OPERATIONS:
        return (name, rd, rng.choice(sources), rng.randint(-2048, 2047))
    return (name, rd, rng.choice(sources), rng.choice(sources))


def workload():
    """Three loops of 64 on independent code: ALU operations alone, then loads and then stores off x0, each
    paired with an ALU operation. The loads write x1 to x8 and the stores send them, while the ALU operations
    use x9 to x28, so no instruction of a loop waits for another.
    """
    rng = random.Random(1)
    alu_iterations = 80
    memory_iterations = 24
    items = clear_registers()
    for register in range(1, 29):
        items.append(("li", f"x{register}", random_word(rng)))
    items.append(("li", "t4", alu_iterations))
    items.append(("nop",))
    items.append("alu_loop:")
    body = [("addi", "t4", "t4", -1)]
    recent = ["x29"]
    everything = [f"x{register}" for register in range(1, 29)]
    while len(body) < 62:
        body.append(independent_operation(rng, everything, recent))
    items += body
    items.append(("nop",))
    items.append(("bne", "t4", "zero", "alu_loop"))

    # Load and ALU pairs, then store and ALU pairs
    arithmetic = [f"x{register}" for register in range(9, 29)]
    for kind, base in (("load", 0x400), ("store", 0x500)):
        items.append(("li", "t4", memory_iterations))
        items.append(("nop",))
        items.append(f"{kind}_loop:")
        recent = ["x29"]
        body = [("addi", "t4", "t4", -1), independent_operation(rng, arithmetic, recent)]
        for number in range(30):
            value = f"x{1 + number % 8}"
            if kind == "load":
                body.append(("lw", value, base + 4 * number, "zero"))
            else:
                body.append(("sw", value, base + 4 * number, "zero"))
            body.append(independent_operation(rng, arithmetic, recent))
        items += body
        items.append(("nop",))
        items.append(("bne", "t4", "zero", f"{kind}_loop"))
    items += dump()
    program = Program(items + HANDLER)

    # Steady windows from the third iteration to the start of the last, in retire counts
    trace = Machine(program.image, {}).run(program.origin)
    pcs = [entry["pc"] for entry in trace.commits]
    windows = []
    for kind, (label, iterations) in enumerate([("alu_loop", alu_iterations), ("load_loop", memory_iterations),
                                                ("store_loop", memory_iterations)], start=1):
        positions = [index for index, pc in enumerate(pcs) if pc == program.labels[label]]
        assert len(positions) == iterations
        windows.append((positions[2], positions[iterations - 1], kind))
    return {"programs": [program], "data": {}, "windows": windows,
            "note": f"independent code in loops of 64: ALU alone {alu_iterations} iterations, "
                    f"load and ALU pairs and store and ALU pairs {memory_iterations} iterations each"}


def latency():
    rng = random.Random(2)
    items = clear_registers() + [
        ("li", "s0", 0x0001_0000),
        ("li", "s1", 0x0001_0400),
        ("li", "a1", 3),
        ("li", "a0", 0x7FFF_FFFF),
    ]
    for register in ["t0", "t1", "t2", "a2", "a3", "a4", "a5", "a6", "a7", "s4", "s5", "s6"]:
        items.append(("li", register, random_word(rng)))
    fillers = ["t0", "t1", "t2", "a2", "a3", "a4", "a5", "a6", "a7", "s4", "s5", "s6"]
    while len(items) % 2:
        items.append(("nop",))

    # Ready ALU work in the main queue, loads alone in the bypass queue
    def alu_filler(index):
        rd = fillers[index % len(fillers)]
        source = fillers[(index + 5) % len(fillers)]
        return ("xori", rd, source, rng.randint(-2048, 2047))

    index = 0
    for block in range(24):
        offset = 4 * rng.randint(0, 255)
        base = "s0" if block % 2 else "s1"
        load = ("lw", "zero", offset, base)
        if block % 2:
            pairs = [[alu_filler(index), alu_filler(index + 1)], [alu_filler(index + 2), load]]
        else:
            pairs = [[alu_filler(index), alu_filler(index + 1)], [load, alu_filler(index + 2)]]
        index += 3
        for pair in pairs:
            items += pair

    # Main queue held behind a divide chain
    for round_number in range(4):
        for _ in range(6):
            items.append(("div", "a0", "a0", "a1"))
        while len(items) % 2:
            items.append(("nop",))
        for _ in range(12):
            items.append(("lw", "zero", 4 * rng.randint(0, 255), "s0"))
            items.append(("lw", "zero", 4 * rng.randint(0, 255), "s1"))
        items.append(("addi", "a0", "a0", 0x7FF))
        items.append(("slli", "a0", "a0", 20))

    # One queue full of waiting instructions and the other empty, both ways round, and then a pair whose slot 0
    # meets the empty queue while slot 1 needs an entry of the full one
    slow_values = {}
    phases = []
    items.append(("li", "s2", SLOW_BASE))
    kinds = [(PHASE_LOADS, 15), (PHASE_LOADS, 16), (PHASE_MDU, 15), (PHASE_MDU, 16),
             (PHASE_LOAD_BESIDE_BRANCH, 16), (PHASE_LOAD_BESIDE_STORE, 16),
             (PHASE_MDU_BESIDE_LOAD, 16), (PHASE_MDU_BESIDE_STORE, 16)]
    for number, (kind, waiting) in enumerate(kinds):
        name = f"phase_{number}"
        slow = 0x10 * number
        items += [f"{name}:", ("lw", "t0", slow, "s2"), ("nop",)]
        if kind in (PHASE_LOAD_BESIDE_BRANCH, PHASE_LOAD_BESIDE_STORE):
            # Branches that wait for the slow load fill the main queue, then a load off x0 in slot 0 beside a
            # branch, or a store whose data half needs the main queue, in slot 1
            slow_values[slow] = 0x0001_0700
            for branch in range(waiting):
                items += [f"{name}_wait_{branch}:", ("bne", "t0", "t0", (f"{name}_wait_{branch}", 8))]
            items.append(("lw", "t1", 0x600 + 0x10 * number, "zero"))
            if kind == PHASE_LOAD_BESIDE_BRANCH:
                items.append(f"{name}_last:")
                items.append(("bne", "t0", "t0", (f"{name}_last", 8)))
            else:
                items.append(("sw", "zero", 0x40, "t0"))
        elif kind in (PHASE_MDU_BESIDE_LOAD, PHASE_MDU_BESIDE_STORE):
            # Store addresses that wait for the slow load fill the bypass queue, then after a pause an MDU
            # operation with ready operands in slot 0 beside a load, or a store whose address half needs the
            # bypass queue, in slot 1
            slow_values[slow] = 0x0001_0700
            items += [("sb", "zero", byte, "t0") for byte in range(waiting)]
            items.append(f"{name}_mdu:")
            if kind == PHASE_MDU_BESIDE_LOAD:
                items += [("mul", "t1", "a2", "a3"), ("lw", "t2", 0x600 + 0x10 * number, "zero")]
            else:
                items += [("mulh", "t1", "a2", "a3"), ("sw", "t0", 0x700 + 0x10 * number, "zero")]
        elif kind == PHASE_LOADS:
            # Branches that wait for the slow load fill the main queue, loads off x0 meet the empty bypass queue
            for branch in range(waiting):
                items += [f"{name}_wait_{branch}:", ("bne", "t0", "t0", (f"{name}_wait_{branch}", 8))]
            for load, register in enumerate(["t1", "t2", "s0", "s1"]):
                items.append(("lw", register, 0x580 + 0x20 * number + 4 * load, "zero"))
        else:
            # Store addresses that wait for the slow load fill the bypass queue while their data halves leave,
            # then MDU operations with ready operands meet the empty main queue
            slow_values[slow] = 0x0001_0600 + 0x40 * number
            items += [("sb", "zero", byte, "t0") for byte in range(waiting)]
            if waiting % 2:
                items.append(("nop",))
            items.append(f"{name}_mdu:")
            for operation, register in zip(["mul", "mulh", "mulhsu", "mulhu"], ["t1", "t2", "s0", "s1"]):
                items += [(operation, register, "a2", "a3"), ("nop",)]
        phases.append((name, kind, waiting))
        items.append(f"{name}_end:")
    items += dump()
    program = Program(items + HANDLER)
    data = random_data(rng, 0x0001_0000, 0x0001_0800)
    for offset, value in slow_values.items():
        data[(SLOW_BASE + offset - DATA_BASE) >> 2] = value

    # Each phase starts once the block has drained, and the MDU operations follow a pause
    trace = Machine(program.image, data).run(program.origin)
    assert not trace.flushes
    pcs = [entry["pc"] for entry in trace.commits]
    bursts = []
    for name, kind, waiting in phases:
        start = pcs.index(program.labels[name])
        end = pcs.index(program.labels[f"{name}_end"])
        bursts.append({"start": start, "end": end, "pause": 4, "drain": 1, "kind": kind, "waiting": waiting})
        if kind in (PHASE_MDU, PHASE_MDU_BESIDE_LOAD, PHASE_MDU_BESIDE_STORE):
            bursts.append({"start": pcs.index(program.labels[f"{name}_mdu"]), "end": end, "pause": 24, "drain": 0,
                           "kind": PHASE_PAUSE, "waiting": 0})
    return {"programs": [program], "data": data, "bursts": bursts,
            "note": "loads into an empty bypass queue beside busy ALU code and divide chains, "
                    "each queue empty while the other is full of waiting instructions, "
                    "and slot 0 for the empty queue beside slot 1 for the full one"}


def entry(name, head, setup):
    """Setup code that runs into the loop head at address head.

    Every section is entered by a jump and its loop bodies have even length,
    so an odd setup keeps each loop head at the start of a pair.
    """
    count = len(Program(setup).image)
    if count % 2 == 0:
        setup = setup + [("nop",)]
        count += 1
    return [("org", head - 4 * count), f"{name}:"] + setup + [f"{name}_loop:"]


def chase_loop(data, rng):
    """The pointer chasing loop of the slice-training finding, at 0x100."""
    nodes = 48
    order = list(range(64))
    rng.shuffle(order)
    chain = order[:nodes]
    for position, node in enumerate(chain):
        address = LIST_BASE + 16 * node
        following = chain[position + 1] if position + 1 < nodes else chain[0]
        data[(address - DATA_BASE) >> 2] = 16 * following
        data[(address + 8 - DATA_BASE) >> 2] = 0 if position + 1 == nodes else 1 + rng.randint(0, 1000)
        data[(address + 4 - DATA_BASE) >> 2] = random_word(rng)
    setup = [
        ("li", "a1", LIST_BASE),
        ("li", "a0", LIST_BASE + 16 * chain[0]),
        ("li", "t0", 0),
        ("li", "t1", 0),
    ]
    return entry("chase", 0x100, setup) + [
        ("lw", "t1", 8, "a0"),
        ("lw", "t0", 0, "a0"),
        ("add", "a0", "a1", "t0"),
        "chase_branch:",
        ("bne", "t1", "zero", "chase_loop"),
        ("loop_predictor", "chase_branch", nodes - 1),
        ("j", "example"),
    ]


def example_loop(iterations):
    """The loop of the specification's example of learning a slice, at 0x200."""
    setup = [
        ("li", "a2", SLOW_BASE),
        ("li", "a0", DATA_BASE),
        ("li", "a1", 0),
        ("li", "a3", iterations),
    ]
    return entry("example", 0x200, setup) + [
        ("lw", "t2", 0, "a2"),
        ("add", "t3", "t3", "t2"),
        ("slli", "t0", "a1", 2),
        ("add", "t1", "a0", "t0"),
        ("lw", "t4", 0, "t1"),
        ("add", "t5", "t5", "t4"),
        ("addi", "a1", "a1", 1),
        "example_branch:",
        ("bne", "a1", "a3", "example_loop"),
        ("loop_predictor", "example_branch", iterations - 1),
        ("j", "same_pc_0"),
    ]


def data_base(pc):
    """auipc immediate that gives DATA_BASE plus the low bits of its own PC."""
    return ((DATA_BASE - (pc & ~0xFFF)) >> 12) & 0xFFFFF


def spread_loop(name, address, iterations, shape, following):
    """A loop of 64 at a far page whose load slices mark an instruction in every bank.

    Each chain makes its address from the induction register s0: andi for the
    index, auipc for the base, add for the address, then loads from it. The
    consumer of a load sits in the next chain, so an add in slot 0 finds its
    index two pairs back, in the producer table, and an add in slot 1 finds
    it in the pair ahead. The page-dependent shape adds AUIPC, JAL and MUL
    results that stay in the main queue and end in the register dump, and
    squares the index with a MUL that the slice takes to the bypass queue.
    """
    sets = [("a0", "a1", "t2", "a2"), ("a3", "a4", "a5", "a6"), ("s2", "s3", "s4", "s5")]
    body = [("addi", "s0", "s0", 4)]
    previous = None
    chain = 0
    extra = 3 if shape == "page_dependent" else 0
    tail = 2 + (2 if shape == "page_dependent" else 0)
    while len(body) + 5 + extra + tail <= 63:
        # The register set with t2 goes where its add is in slot 0
        add_index = len(body) + (3 if previous else 2)
        base, index, pointer, value = sets[0] if add_index % 2 == 0 else sets[1 + chain % 2]
        pc = address + 4 * (len(body) + (2 if previous else 1))
        items = [("mul", index, "s0", "s0") if shape == "page_dependent" else ("andi", index, "s0", 0x3FC)]
        if previous:
            items.append(("xor", "s11", "s11", previous))
        items += [("auipc", base, data_base(pc)), ("add", pointer, base, index),
                  ("lw", value, 4 * (chain % 4), pointer)]
        if shape == "page_dependent":
            items += [("auipc", "s10", 0x12345 + chain), ("xor", "s9", "s9", "s10"), ("mul", "t3", "s10", "s9")]
        body += items
        previous = value
        chain += 1
    if shape == "page_dependent":
        body += [("jal", "ra", (f"{name}_link", 0)), f"{name}_link:", ("xor", "s9", "s9", "ra")]
    body.append(("xor", "s11", "s11", previous))
    body += [("addi", "s1", "s1", -1)]
    while sum(1 for item in body if not isinstance(item, str)) < 63:
        body.insert(-1, ("nop",))
    assert sum(1 for item in body if not isinstance(item, str)) == 63
    return entry(name, address, [("li", "s0", 0), ("li", "s1", iterations)]) + body + [
        f"{name}_branch:",
        ("bne", "s1", "zero", f"{name}_loop"),
        ("loop_predictor", f"{name}_branch", iterations - 1),
        ("j", following),
    ]


def producer_sweep(name, address, slot, iterations, following):
    """A loop of 64 in which each register but s1 has a marked producer that a load reads two pairs later.

    The load finds its base in the producer table rather than in the pair
    ahead of it, and the producers of the loop all sit in one slot. Odd
    registers come first, so each is read before its even neighbour is
    written in this loop.
    """
    registers = [f"x{number}" for number in list(range(1, 32, 2)) + list(range(2, 32, 2)) if number != 9]
    pairs = []
    for number, register in enumerate(registers):
        pc = address + 8 * number + 4 * slot
        producer = ("auipc", register, data_base(pc))
        if number < 2:
            other = [("nop",), ("addi", "s1", "s1", -1)][number]
        else:
            other = ("lw", "zero", 0, registers[number - 2])
        pairs.append([producer, other] if slot == 0 else [other, producer])
    pairs.append([("nop",), ("lw", "zero", 0, registers[-2])] if slot == 0 else [("lw", "zero", 0, registers[-2]), ("nop",)])
    body = [item for pair in pairs for item in pair] + [("lw", "zero", 0, registers[-1])]
    assert len(body) == 63
    return entry(name, address, [("li", "s1", iterations)]) + body + [
        f"{name}_branch:",
        ("bne", "s1", "zero", f"{name}_loop"),
        ("loop_predictor", f"{name}_branch", iterations - 1),
        ("j", following),
    ]


def same_pc_loop(number, address, order, iterations, following):
    """A loop of two pairs whose first pair trains a PC of its own next instance.

    The training write of a pair meets the lookups of the pair two behind it,
    here the same pair in the next iteration, so a lookup and a training
    write meet in one bank with the same PC. The order names the write slot
    and the lookup slot of that PC. In the write 1 orders the marked add
    also trains the producer of s5, outside the loop, as the older write.
    s2 walks the data in steps of 8 and ends the loop.
    """
    name = f"same_pc_{number}"
    step = ("addi", "s2", "s2", 8)
    load = ("lw", "zero", 0, "s2")
    address_add = ("add", "s4", "s5", "s2")
    first, second = {
        "write 0, slot 0": ([step, load], [("nop",), ("bne", "s2", "s3", f"{name}_loop")]),
        "write 0, slot 1": ([load, step], [("nop",), ("bne", "s2", "s3", f"{name}_loop")]),
        "write 1, slot 0": ([step, address_add], [("lw", "zero", 0, "s4"), ("bne", "s2", "s3", f"{name}_loop")]),
        "write 1, slot 1": ([address_add, step], [("lw", "zero", 0, "s4"), ("bne", "s2", "s3", f"{name}_loop")]),
    }[order]
    start = 0x0001_1000 + 0x80 * number
    setup = [("li", "s2", start), ("li", "s3", start + 8 * iterations), ("li", "s5", 0)]
    return entry(name, address, setup) + first + second[:1] + [
        f"{name}_branch:",
        second[1],
        ("loop_predictor", f"{name}_branch", iterations - 1),
        ("j", following),
    ]


def double_write_loop(address, iterations, following):
    """Two candidates of one pair in one bank, every iteration: the older writes, the younger is dropped.

    The producers of s5 and s6 run once, outside the loop, 64 bytes apart.
    """
    return [
        ("org", address - 64),
        "double_write:",
        ("li", "s5", DATA_BASE),
        ("j", "double_write_second"),
        ("org", address),
        "double_write_second:",
        ("li", "s6", 0x100),
        ("li", "s2", 0),
        ("li", "s3", 8 * iterations),
        "double_write_loop:",
        ("add", "s4", "s5", "s6"),
        ("addi", "s2", "s2", 8),
        ("lw", "zero", 0, "s4"),
        "double_write_branch:",
        ("bne", "s2", "s3", "double_write_loop"),
        ("loop_predictor", "double_write_branch", iterations - 1),
        ("j", following),
    ]


def bank_order_loop(following):
    """A jump and the producer of a load's base in one bank, the producer trained as the pair looks it up.

    The loop runs at page 0x00011 so that the jump's link is a data address, and every PC falls in the same
    bank and row as it would at page 0x00007: the pair (0x1_1010, 0x1_1050) looks up bank 4 twice. From the
    second iteration on, the load at the loop head trains 0x1_1050 in the cycle in which that pair is looked up,
    so the write takes bank 4 by rule 2 and 0x1_1050 is marked, while the jump loses its lookup.
    x7 counts six iterations. The loads write x0, which leaves their training as it is and keeps the free list
    from holding dispatch, so the pairs are taken in consecutive cycles.
    """
    return entry("bank_order", 0x0001_1000, [("li", "x5", 0x0001_1050), ("li", "x7", 6), ("lui", "x9", 0x10)]) + [
        ("lw", "x0", 0, "x9"),
        ("addi", "x7", "x7", -1),
        ("nop",),
        ("nop",),
        ("jalr", "x2", "x5", 0, ("predict", "bank_order_producer")),
        ("org", 0x0001_1050),
        "bank_order_producer:",
        ("lui", "x9", 0x10),
        ("lw", "x0", 0x10, "x2"),
        "bank_order_branch:",
        ("bne", "x7", "zero", "bank_order_loop"),
        ("loop_predictor", "bank_order_branch", 5),
        "bank_order_exit:",
        ("j", following),
    ]


def pause_write_loop(head, iterations, following):
    """A producer in bank 1 trained by the pair that the front end's pause before the loop follows.

    The section jumps into the loop's last three instructions, so the pair of the load and the branch, which
    trains the producer at head + 12, is the last pair before the pause at the loop head. Its write reaches
    bank 1 while D1 is empty, by the way without lookups, in row 2 of the bank at head 0x78. The producer is
    marked from the first iteration on only if that write lands in its own row.
    """
    assert head % 0x100 == 0x78
    start = 0x0001_1800
    return [
        "pause_write:",
        ("li", "s2", start),
        ("li", "s3", start + 8 * iterations),
        ("nop",),
        ("j", "pause_write_producer"),
        ("org", head),
        "pause_write_loop:",
        ("addi", "s2", "s2", 8),
        ("nop",),
        ("nop",),
        "pause_write_producer:",
        ("lui", "s4", 0x10),
        ("lw", "zero", 0, "s4"),
        "pause_write_branch:",
        ("bne", "s2", "s3", "pause_write_loop"),
        ("loop_predictor", "pause_write_branch", iterations),
        ("j", following),
    ]


def slice_checkpoints(case, heads, margin=2, whole=()):
    """Front-end pauses around the steady iterations of each loop, and the counts expected between them.

    The front end stops before each loop, before its first steady iteration
    and before its last iteration, and the bench reads the counters once the
    block has drained. A loop is steady from the iteration after which every
    iteration has the same events in the model. Its window from margin
    iterations later must be exact, and so is every other window in which
    no lookup can take a training write's bank. A window with such a write
    is checked only on its retire count. A loop named in whole, with the
    label after its last iteration, is checked over all its iterations
    instead: the bench clears the slice table at the pause before its head,
    and the window that ends after it must be exact.
    """
    image, predictors = merge_images(*case["programs"])
    program = case["programs"][0]
    trace = Machine(image, case["data"], predictors).run(program.origin)
    assert not trace.flushes
    pcs = [entry["pc"] for entry in trace.commits]
    steered = SliceModel(image, pcs).run()

    def sums(events, first, last):
        total = {"bypass": 0, "written": 0, "dropped": 0, "conflicts": 0}
        for event in events[first // 2:last // 2]:
            for key in total:
                total[key] += event[key]
        return total

    pauses = []
    for head in heads:
        positions = [index for index, pc in enumerate(pcs) if pc == program.labels[head]]
        assert all(position % 2 == 0 for position in positions), f"{head} starts inside a pair"
        iterations = [sums(steered, positions[number], positions[number + 1]) for number in range(len(positions) - 1)]
        settled = len(iterations) - 1
        while settled > 0 and iterations[settled - 1] == iterations[-1]:
            settled -= 1
        first = settled + margin
        last = len(positions) - 1
        assert last - first >= 4, f"{head} has too few steady iterations"
        pauses += [(positions[0], False, False), (positions[first], False, False), (positions[last], True, False)]

    # A whole loop from a cleared table: a sweep at its head, and its window ends after its last iteration
    for head, exit_label in whole:
        start = pcs.index(program.labels[head])
        end = pcs.index(program.labels[exit_label])
        assert start % 2 == 0 and end % 2 == 0, f"{head} starts or ends inside a pair"
        pauses += [(start, False, True), (end, True, False)]
    pauses.sort()

    sweeps = [position for position, _, sweep in pauses if sweep]
    steered = SliceModel(image, pcs, sweeps=sweeps).run()
    plain = SliceModel(image, pcs, steer=False, train=False).run()
    checkpoints = []
    previous = 0
    for position, steady, sweep in pauses:
        window = sums(steered, previous, position)
        if steady:
            assert window["conflicts"] == 0, f"a lookup can take a training write before {position}"
        checkpoints.append({"position": position, "exact": window["conflicts"] == 0, "bypass": window["bypass"],
                            "plain": sums(plain, previous, position)["bypass"],
                            "written": window["written"], "dropped": window["dropped"],
                            "retired": position - previous, "sweep": 1 if sweep else 0})
        previous = position
    assert len(checkpoints) <= CHECKPOINT_LIMIT
    return checkpoints


def pointer_chase():
    rng = random.Random(3)
    data = random_data(rng, 0x0001_0000, 0x0001_1400)
    spread_iterations = 12
    same_pc_iterations = 12
    items = clear_registers() + [
        ("nop",),
        ("j", "sweep_0"),
    ]
    items += producer_sweep("sweep_0", 0x3C3C_3200, 0, 8, "sweep_1")
    items += producer_sweep("sweep_1", 0xC3C3_CD00, 1, 8, "spread_a")
    items += spread_loop("spread_a", 0x5555_5540, spread_iterations, "plain", "spread_b")
    items += spread_loop("spread_b", 0xAAAA_A540, spread_iterations, "page_dependent", "chase")
    items += chase_loop(data, rng)
    items += example_loop(10)
    # A same-PC meeting in each bank and lookup slot, each loop at its own page and row
    orders = ["write 0, slot 0", "write 0, slot 1", "write 1, slot 0", "write 1, slot 1"]
    meetings = [(bank, number % 4 if bank % 2 == 0 else (number + 2) % 4) for bank in range(16) for number in range(2)]
    for number, (bank, order) in enumerate(meetings):
        slot = order % 2
        page = ((0x2468A + 0x3C3C7 * number) & 0xFFFFF) << 12
        row = (5 + 23 * number) % 64
        address = page | (row << 6) | (((bank - slot) % 16) << 2)
        following = f"same_pc_{number + 1}" if number + 1 < len(meetings) else "double_write"
        items += same_pc_loop(number, address, orders[order], same_pc_iterations, following)
    items += double_write_loop(0x0BAD_0D90, same_pc_iterations, "bank_order")
    items += bank_order_loop("pause_write")
    items += pause_write_loop(0x0002_5678, same_pc_iterations, "finish")
    items += [("org", 0x300), "finish:"] + dump()
    program = Program(items + HANDLER)
    heads = ["sweep_0_loop", "sweep_1_loop", "spread_a_loop", "spread_b_loop", "chase_loop", "example_loop"]
    heads += [f"same_pc_{number}_loop" for number in range(len(meetings))] + ["double_write_loop", "pause_write_loop"]
    case = {"programs": [program], "data": data,
            "note": "slice training on register sweeps, spread slices, pointer chasing, same-PC meetings, double writes "
                    "and two lookups in one bank against a write"}
    case["checkpoints"] = slice_checkpoints(case, heads, whole=[("bank_order_loop", "bank_order_exit")])
    return case


def mispredict_trap():
    items = clear_registers() + [
        ("li", "s0", 0x0001_0000),
        ("li", "s1", 0x0001_0100),
        ("li", "a0", 1),
        ("li", "a1", 2),
        ("li", "a2", -5),
        ("li", "t5", 0),

        # Back-to-back mispredicts
        ("beq", "a0", "a0", "first", "not_taken"),
        ("sw", "a0", 0, "s1"),
        ("addi", "a3", "a3", 1),
        "first:",
        ("bne", "a0", "zero", "second", "not_taken"),
        ("sw", "a1", 4, "s1"),
        "second:",
        ("blt", "a2", "a0", "third", ("predict", "wrong_target")),
        ("addi", "a3", "a3", 100),
        "wrong_target:",
        ("addi", "a3", "a3", 200),
        "third:",
        ("bge", "a2", "a0", "skipped", "taken"),
        ("bltu", "a0", "a2", "fourth", "not_taken"),
        ("addi", "a4", "a4", 1),
        "skipped:",
        ("addi", "a4", "a4", 2),
        "fourth:",
        ("jal", "ra", "call_target", "not_taken"),
        ("addi", "a5", "ra", 0),
        ("jal", "zero", "after_call"),
        "call_target:",
        ("addi", "a4", "a4", 16),
        ("jalr", "zero", "ra", 0),
        "after_call:",
        ("la", "a6", "predicted_jump"),
        ("jalr", "a7", "a6", 0, ("predict", "predicted_jump")),
        "predicted_jump:",
        ("bgeu", "a2", "a0", "fifth", "taken"),
        ("addi", "a4", "a4", 32),
        "fifth:",

        # Trap older than a mispredict
        ("la", "t6", "after_ecall"),
        ("ecall",),
        ("beq", "a0", "a0", "far_away", "not_taken"),
        "after_ecall:",
        ("la", "t6", "after_ebreak"),
        ("ebreak",),
        ("bne", "a0", "a1", "far_away", "not_taken"),
        "after_ebreak:",
        ("la", "t6", "after_illegal"),
        ("csrrw", "a3", "a0"),
        ("jal", "zero", "far_away", "not_taken"),
        "after_illegal:",
        ("la", "t6", "after_fetch_fault"),
        ("fetch_fault", "illegal"),
        ("beq", "zero", "zero", "far_away", "not_taken"),
        "after_fetch_fault:",
        ("la", "t6", "after_load_fault"),
        ("lw", "a3", 0x100, "zero"),
        ("beq", "zero", "zero", "far_away", "not_taken"),
        "after_load_fault:",
        ("la", "t6", "after_store_fault"),
        ("sw", "a3", 0x104, "zero"),
        ("beq", "zero", "zero", "far_away", "not_taken"),
        "after_store_fault:",
        ("la", "t6", "after_misaligned_load"),
        ("lw", "a3", 2, "s0"),
        "after_misaligned_load:",
        ("la", "t6", "after_misaligned_store"),
        ("sh", "a3", 1, "s0"),
        "after_misaligned_store:",
        ("la", "t6", "after_misaligned_jump"),
        ("jalr", "ra", "t6", 2),
        "after_misaligned_jump:",
        ("la", "t6", "after_misaligned_branch"),
        ("beq", "zero", "zero", ("after_misaligned_branch", 2), "not_taken"),
        "after_misaligned_branch:",

        # Store then FENCE.I behind a slow drain, the store data held so the FENCE.I waits answered
        ("li", "t2", 0x0BAD_F00D),
        ("sw", "t2", 8, "s0"),
        ("fence.i",),
        ("addi", "a4", "a4", 64),

        # Younger mispredict behind a FENCE.I that waits for the drain
        ("sw", "a1", 12, "s0"),
        ("fence.i",),
        ("beq", "a0", "a0", "after_fence_i", "not_taken"),
        ("addi", "a4", "a4", 128),
        "after_fence_i:",

        # Store and mispredicted branch retiring together
        ("sw", "a2", 16, "s0"),
        ("bne", "a2", "zero", "after_store_pair", "not_taken"),
        ("sw", "a2", 20, "s0"),
        "after_store_pair:",
        ("sw", "a1", 24, "s0"),
        ("bne", "a1", "a0", "after_second_pair", "not_taken"),
        "after_second_pair:",
        ("lw", "s2", 16, "s0"),
        ("lw", "s3", 8, "s0"),
    ]
    items += dump()
    items += [
        ("org", 0x700),
        "far_away:",
        ("sw", "a0", 28, "s0"),
        ("addi", "a4", "a4", 1000),
        ("jal", "zero", "far_away"),
    ]
    program = Program(items + HANDLER)
    return {"programs": [program], "data": {}, "note": "mispredicts, traps of every cause, FENCE.I behind a slow drain"}


def fence_order():
    items = clear_registers() + [
        ("li", "s0", SLOW_BASE),
        ("li", "s1", 0x0001_0000),
        ("li", "s2", 0x0001_0200),
        ("li", "a1", 0x55),

        # sw waiting on a slow load, fence, lw
        ("lw", "t0", 0, "s0"),
        ("sw", "t0", 0, "s1"),
        ("fence",),
        ("lw", "t2", 4, "s1"),
        ("lw", "a2", 0, "s1"),

        # Same with the store data from a divide
        ("lw", "t1", 4, "s0"),
        ("div", "a3", "t1", "a1"),
        ("sw", "a3", 8, "s1"),
        ("fence",),
        ("lw", "a4", 8, "s1"),
        ("sb", "a4", 3, "s2"),
        ("fence",),
        ("lbu", "a5", 3, "s2"),
        ("lh", "a6", 2, "s2"),

        # Two fences back to back, then FENCE.I
        ("lw", "t0", 8, "s0"),
        ("sh", "t0", 12, "s1"),
        ("fence",),
        ("fence",),
        ("lhu", "a7", 12, "s1"),
        ("sw", "a7", 16, "s1"),
        ("fence.i",),
        ("lw", "s4", 16, "s1"),
        ("lw", "s5", 12, "s0"),
        ("sw", "s5", 20, "s1"),
        ("fence",),
        ("lw", "s6", 20, "s1"),
        ("lb", "s7", 21, "s1"),
    ]
    items += dump()
    program = Program(items + HANDLER)
    rng = random.Random(6)
    data = random_data(rng, SLOW_BASE, SLOW_BASE + 0x40)
    data.update(random_data(rng, 0x0001_0000, 0x0001_0040))
    return {"programs": [program], "data": data, "note": "LSU request order around FENCE and FENCE.I"}


def dependent_pairs():
    items = clear_registers() + [
        ("li", "s0", 0x0001_0000),
        ("li", "a0", 10),
        ("li", "a1", 20),
        ("li", "a3", 3),
    ]
    while len(Program(items).image) % 2:
        items.append(("nop",))
    def pairs(round_number):
        taken = f"taken_branch_{round_number}"
        following = f"next_pair_{round_number}"
        return [
            [("addi", "a0", "a0", 1), ("addi", "a1", "a1", 1)],
            [("addi", "a0", "a0", 1), ("addi", "a1", "a1", 1)],
            [("addi", "a0", "a0", 1), ("addi", "a0", "a0", 1)],
            [("addi", "a0", "a0", 1), ("addi", "a0", "a0", 1)],
            [("add", "a1", "a0", "a0"), ("addi", "a0", "a1", 1)],
            [("add", "a1", "a0", "a1"), ("sub", "a0", "a1", "a0")],
            [("addi", "a0", "a0", 1), ("sw", "a0", 0, "s0")],
            [("addi", "a0", "a0", 1), ("sw", "a0", 4, "s0")],
            [("addi", "s0", "s0", 8), ("sw", "a0", 0, "s0")],
            [("addi", "s0", "s0", 8), ("lw", "a2", -8, "s0")],
            [("addi", "a0", "a0", 1), ("mul", "a2", "a0", "a3")],
            [("addi", "a0", "a0", 1), ("mul", "a4", "a0", "a3")],
            [("mul", "a0", "a0", "a3"), ("addi", "a0", "a0", 1)],
            [("lw", "a5", -16, "s0"), ("addi", "a5", "a5", 1)],
            [("lw", "a6", -16, "s0"), ("addi", "a6", "a6", 1)],
            [("lui", "a0", 0x12345), ("addi", "a0", "a0", 0x678)],
            [("addi", "a0", "a0", 1), ("xor", "a1", "a1", "a0")],
            [("auipc", "a7", 1), ("addi", "a7", "a7", -4)],
            [("addi", "t0", "zero", 5), ("add", "t0", "t0", "t0")],
            [("addi", "t0", "t0", 1), ("beq", "t0", "zero", "never", "not_taken")],
            [("addi", "t0", "t0", 1), ("bne", "t0", "zero", taken, "taken")],
            [taken + ":", ("addi", "t1", "t0", 1), ("jal", "ra", following)],
            [following + ":", ("addi", "t1", "t1", 1), ("addi", "t1", "t1", 1)],
            [("addi", "t1", "t1", 1), ("slli", "t2", "t1", 3)],
            [("addi", "s3", "s3", 1), ("addi", "s2", "s2", 3)],
            [("addi", "s4", "s4", 1), ("addi", "s5", "s5", 5)],
            [("add", "s3", "s2", "s3"), ("add", "s4", "s4", "s2")],
            [("addi", "s2", "s2", 7), ("xor", "s5", "s5", "s3")],
            [("addi", "s4", "s4", 1), ("addi", "s3", "s3", 1)],
            [("sub", "s5", "s5", "s2"), ("or", "s4", "s4", "s5")],
        ]

    for round_number in range(3):
        for pair in pairs(round_number):
            items += pair
    items += dump()
    items += ["never:", ("addi", "a0", "a0", 999)]
    program = Program(items + HANDLER)
    return {"programs": [program], "data": {}, "note": "back-to-back pairs writing and reading one register"}


def core_reset():
    rng = random.Random(8)
    first = clear_registers() + [
        ("li", "s0", SCRATCH_BASE),
        ("li", "s1", 0x0001_0000),
        ("li", "a1", 7),
        ("li", "a0", 0x1234_5678),
        ("li", "t4", 60),
        "loop:",
        ("lw", "t0", 0, "s1"),
        ("div", "a2", "a0", "a1"),
        ("sw", "t0", 0, "s0"),
        ("lw", "t1", 4, "s1"),
        ("rem", "a3", "a0", "a1"),
        ("sw", "a2", 4, "s0"),
        ("sw", "t1", 8, "s0"),
        ("lw", "t2", 8, "s1"),
        ("divu", "a4", "t2", "a1"),
        ("sw", "a4", 12, "s0"),
        ("addi", "s0", "s0", 16),
        ("andi", "s0", "s0", 0x7F0),
        ("li", "t3", SCRATCH_BASE),
        ("or", "s0", "s0", "t3"),
        ("addi", "a0", "a0", 13),
        ("addi", "t4", "t4", -1),
        ("bne", "t4", "zero", "loop"),
    ]
    first += dump(DUMP_BASE + 0x100)
    second = [("org", 0x400)] + clear_registers() + [
        ("li", "s0", 0x0001_0000),
        ("li", "s1", 0x0001_0200),
        ("li", "a1", 5),
        ("li", "a0", 1000),
    ]
    for register in range(1, 31):
        name = f"x{register}"
        if name not in ("x8", "x9", "x10", "x11"):
            second.append(("li", name, register * 3))
    second += [
        ("lw", "t0", 0, "s0"),
        ("div", "a2", "a0", "a1"),
        ("sw", "a2", 0, "s1"),
        ("lw", "t1", 4, "s0"),
        ("mul", "a3", "t1", "a1"),
        ("sw", "a3", 4, "s1"),
        ("remu", "a4", "t0", "a1"),
        ("sw", "a4", 8, "s1"),
        ("lw", "a5", 0, "s1"),
        ("lw", "a6", 4, "s1"),
    ]
    second += dump()
    first_program = Program(first + HANDLER)
    second_program = Program(second)
    data = random_data(rng, 0x0001_0000, 0x0001_0040)
    return {"programs": [first_program, second_program], "data": data,
            "second_start": 0x400, "ignore": (SCRATCH_BASE, SCRATCH_END),
            "note": "traffic cut by a core reset, then a program from 0x400"}


def axi_registers():
    items = clear_registers() + [
        ("li", "s0", 0x0001_0000),
        ("li", "a0", 0),
        ("li", "a1", 6),
        ("li", "t5", 0),
        "loop:",
        ("addi", "a0", "a0", 1),
        ("andi", "a2", "a0", 1),
        ("beq", "a2", "zero", "even"),
        ("sw", "a0", 0, "s0"),
        "even:",
        ("lw", "a3", 0, "s0"),
        ("mul", "a4", "a3", "a1"),
        ("bne", "a0", "a1", "loop"),
        ("fence",),
        ("la", "t6", "after_ecall"),
        ("ecall",),
        "after_ecall:",
        ("la", "t6", "after_ebreak"),
        ("ebreak",),
        "after_ebreak:",
        ("la", "t6", "after_load_fault"),
        ("lw", "a5", 0x200, "zero"),
        "after_load_fault:",
    ]
    items += dump()
    program = Program(items + HANDLER)
    return {"programs": [program], "data": {}, "note": "mispredicts and traps counted over AXI"}


def random_program(seed, length, weights, extras=()):
    """Random RV32IM code that ends, with traps resumed through t6.

    It opens with a mispredicted branch, so the first flush restores the map
    from the retirement map as reset left it.
    """
    rng = random.Random(seed)
    items = [("beq", "zero", "zero", "begin", "not_taken"), "begin:"] + clear_registers()
    for register in DATA_REGISTERS:
        items.append(("li", register, random_word(rng) if rng.random() < 0.7 else rng.randint(-8, 8)))
    bases = {
        "s0": 0x0001_0100 + 4 * rng.randint(0, 0x3C0),
        "s1": 0x0001_0100 + 4 * rng.randint(0, 0x3C0),
        "s2": 0x0001_1000 + 4 * rng.randint(0, 0x3C0),
        "s3": SLOW_BASE + 0x80,
    }
    for register, value in bases.items():
        items.append(("li", register, value))
    functions = []
    label_number = [0]

    def label(prefix):
        label_number[0] += 1
        return f"{prefix}_{label_number[0]}"

    def data_register():
        return rng.choice(DATA_REGISTERS)

    def memory_operation():
        name = rng.choice(["lw", "lw", "lh", "lhu", "lb", "lbu", "sw", "sw", "sh", "sb"])
        size = {"lw": 4, "sw": 4, "lh": 2, "lhu": 2, "sh": 2}.get(name, 1)
        base = rng.choice(ADDRESS_REGISTERS if name[0] == "l" else ADDRESS_REGISTERS[:3])
        offset = size * rng.randint(-0x100 // size, 0x100 // size - 1)
        return (name, data_register(), offset, base)

    def alu_operation():
        name = rng.choice(["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and",
                           "addi", "xori", "slli", "srai", "lui", "auipc"])
        if name in ("lui", "auipc"):
            return (name, data_register(), rng.getrandbits(20))
        if name in ("slli", "srai"):
            return (name, data_register(), data_register(), rng.randint(0, 31))
        if name in IMMEDIATE_OPERATIONS:
            return (name, data_register(), data_register(), rng.randint(-2048, 2047))
        return (name, data_register(), data_register(), data_register())

    def mdu_operation():
        name = rng.choice(["mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu"])
        return (name, data_register(), data_register(), data_register())

    def simple():
        choice = rng.choices(["alu", "memory", "mdu"], [weights["alu"], weights["memory"], weights["mdu"]])[0]
        if choice == "alu":
            return alu_operation()
        if choice == "memory":
            return memory_operation()
        return mdu_operation()

    def prediction():
        return rng.choice(["taken", "not_taken", None])

    # The second half runs at a far page, so PCs, traps and redirects carry high bits
    far_page = (0xA5A5_A000 ^ (seed << 20)) & MASK32
    moved = False
    count = 0
    while count < length:
        if not moved and count >= length // 2:
            items += [("j", "far_half"), ("org", far_page + 0x100), "far_half:"]
            moved = True
        kind = rng.choices(list(weights["blocks"]), list(weights["blocks"].values()))[0]
        if kind == "simple":
            items.append(simple())
            count += 1
        elif kind == "branch":
            skip = label("skip")
            condition = rng.choice(["beq", "bne", "blt", "bge", "bltu", "bgeu"])
            item = [condition, data_register(), data_register(), skip]
            choice = prediction()
            if choice:
                item.append(choice)
            items.append(tuple(item))
            for _ in range(rng.randint(1, 4)):
                items.append(simple())
            items.append(skip + ":")
            count += 4
        elif kind == "loop":
            top = label("loop")
            items.append(("li", "t3", rng.randint(2, 4)))
            items.append(top + ":")
            for _ in range(rng.randint(3, 8)):
                items.append(simple())
            items.append(("addi", "t3", "t3", -1))
            items.append(("bne", "t3", "zero", top))
            count += 10
        elif kind == "call":
            name = label("function")
            items.append(("jal", "ra", name, rng.choice(["taken", "not_taken"])))
            body = [name + ":"] + [simple() for _ in range(rng.randint(1, 4))]
            body.append(("jalr", "zero", "ra", 0))
            functions.append(body)
            count += 4
        elif kind == "store_branch":
            skip = label("skip")
            items.append(("sw", data_register(), 4 * rng.randint(0, 63), "s0"))
            items.append(("beq", "zero", "zero", skip, "not_taken"))
            items.append(simple())
            items.append(skip + ":")
            count += 3
        elif kind == "fence":
            items.append(rng.choice([("fence",), ("fence",), ("fence.i",)]))
            count += 1
        elif kind == "trap":
            resume = label("resume")
            trap = rng.choice([
                ("ecall",), ("ebreak",), ("csrrw", data_register(), data_register()),
                ("fetch_fault",), ("lw", data_register(), 0x100, "zero"),
                ("sw", data_register(), 0x104, "zero"), ("lw", data_register(), 2, "s0"),
                ("sh", data_register(), 1, "s1"), ("jalr", "ra", "t6", 2),
            ])
            items.append(("la", "t6", resume))
            items.append(trap)
            if rng.random() < 0.5:
                items.append(("beq", "zero", "zero", resume, "not_taken"))
                items.append(simple())
            items.append(resume + ":")
            count += 4
    items += list(extras)
    items += dump()
    items.append(("skip", 16))
    for body in functions:
        items += body
    program = Program(items + HANDLER)
    rng_data = random.Random(seed + 1000)
    data = random_data(rng_data, 0x0001_0000, 0x0001_1400)
    data.update(random_data(rng_data, SLOW_BASE, SLOW_BASE + 0x100))
    return program, data


def backpressure():
    weights = {"alu": 2, "memory": 5, "mdu": 4,
               "blocks": {"simple": 20, "branch": 2, "loop": 1, "call": 1, "store_branch": 2,
                          "fence": 0, "trap": 0}}
    # Store data held by the LSU while a younger branch, waiting on a slow load, mispredicts
    extras = [
        ("li", "s2", 0x0001_3F00),
        ("li", "a0", 0x0BAD_F00D),
        ("lw", "t1", 0, "s3"),
        ("sw", "a0", 0, "s2"),
        ("beq", "t1", "t1", "after_trigger", "not_taken"),
        ("sw", "a0", 4, "s2"),
        "after_trigger:",
        ("lw", "a1", 0, "s2"),
    ]
    program, data = random_program(5, 260, weights, extras)
    return {"programs": [program], "data": data,
            "note": "loads and MDU results on write port 3 under random back-pressure"}


def random_case(seed, length):
    weights = {"alu": 4, "memory": 3, "mdu": 2,
               "blocks": {"simple": 30, "branch": 5, "loop": 2, "call": 2, "store_branch": 2,
                          "fence": 1, "trap": 2}}
    program, data = random_program(seed, length, weights)
    return {"programs": [program], "data": data, "note": f"random program, seed {seed}"}


# Files
def record(kind, value):
    assert 0 <= value < (1 << 124)
    return (kind << 124) | value


def trace_records(trace, start, case, image):
    records = [record(RECORD_START, start)]
    for pc, count in sorted(case.get("predictors", {}).items()):
        records.append(record(RECORD_PREDICTOR, pc | (count << 32)))
    run_start = None
    run_length = 0
    for entry in trace.commits:
        plain = entry["kind"] == "retire" and not entry["mispredict"] and not entry["fence_i"]
        if plain and run_length and entry["pc"] == run_start + 4 * run_length:
            run_length += 1
            continue
        if run_length:
            records.append(record(RECORD_RETIRE_RUN, run_start | (run_length << 32)))
            run_length = 0
        if plain:
            run_start = entry["pc"]
            run_length = 1
        elif entry["kind"] == "retire":
            records.append(record(RECORD_RETIRE, entry["pc"] | (entry["redirect"] << 32)
                                  | (entry["mispredict"] << 64) | (entry["fence_i"] << 65)
                                  | (entry["stores"] << 66)))
        else:
            records.append(record(RECORD_TRAP, entry["pc"] | (entry["cause"] << 32) | (entry["value"] << 36)))
    if run_length:
        records.append(record(RECORD_RETIRE_RUN, run_start | (run_length << 32)))
    for request in trace.lsu_requests:
        records.append(record(RECORD_LSU, request["kind"] | (request["size"] << 2) | (request["address"] << 5)
                              | (request["write"] << 37) | (request["data"] << 38) | (request["fault"] << 70)))
    for data in trace.store_data:
        records.append(record(RECORD_STORE_DATA, data))
    for request in trace.mdu_requests:
        records.append(record(RECORD_MDU, request["function"] | (request["a"] << 3) | (request["b"] << 35)
                              | (request["write"] << 67) | (request["result"] << 68)))
    for flush in trace.flushes:
        records.append(record(RECORD_FLUSH, flush["lsu"] | (flush["store_data"] << 32) | (flush["mdu"] << 64)
                              | (flush["commit"] << 96)))
    shadows = shadow_branches(image, trace.commits)
    records.append(record(RECORD_COUNTS, trace.retired | (trace.traps << 32) | (trace.mispredicts << 48)
                          | ((1 if shadows == 0 else 0) << 64) | (trace.memory_operations << 80)))
    for begin, end, kind in case.get("windows", []):
        records.append(record(RECORD_WINDOW, begin | (end << 32) | (kind << 64)))
    if "ignore" in case:
        records.append(record(RECORD_IGNORE, case["ignore"][0] | (case["ignore"][1] << 32)))
    for burst in case.get("bursts", []):
        records.append(record(RECORD_BURST, burst["start"] | (burst["end"] << 20) | (burst["pause"] << 40)
                              | (burst["drain"] << 56) | (burst["kind"] << 57) | (burst["waiting"] << 61)))
    for checkpoint in case.get("checkpoints", []):
        records.append(record(RECORD_CHECKPOINT, checkpoint["position"] | (checkpoint["exact"] << 20)
                              | (checkpoint["bypass"] << 21) | (checkpoint["plain"] << 37)
                              | (checkpoint["written"] << 53) | (checkpoint["dropped"] << 69)
                              | (checkpoint["retired"] << 85) | (checkpoint["sweep"] << 101)))
    return records


def write_file(name, header, lines):
    path = os.path.join(OUTPUT, name)
    with open(path, "w") as handle:
        handle.write(f"// made by: {COMMAND} ({header})\n")
        for line in lines:
            handle.write(line + "\n")


def memory_lines(words):
    lines = []
    for index in sorted(words):
        if words[index]:
            assert 0 <= index < DATA_WORDS
            lines.append(f"@{index:03x} {words[index] & MASK32:08x}")
    return lines


def write_case(name, case):
    image, predictors = merge_images(*case["programs"])
    case["predictors"] = predictors
    assert len(image) <= IMAGE_LIMIT
    image_lines = [f"{(1 << 126) | (pc << 94) | image[pc].encode():032x}" for pc in sorted(image)]
    write_file(f"{name}.image.hex", f"{name}, instruction image, {{valid, PC, uop_t}} per instruction", image_lines)
    write_file(f"{name}.data.hex", f"{name}, initial data memory from 0x{DATA_BASE:08x}",
               memory_lines(case["data"]))

    phases = [(name, case["programs"][0].origin)]
    if "second_start" in case:
        phases.append((f"{name}_after_reset", case["second_start"]))
    summaries = []
    for phase_name, start in phases:
        machine = Machine(image, case["data"], predictors)
        trace = machine.run(start)
        if predictors:
            assert not trace.flushes, "a trip-count prediction needs a program with no flush"
        records = trace_records(trace, start, case, image)
        write_file(f"{phase_name}.trace.hex", f"{phase_name}, expected traces, {case['note']}",
                   [f"{value:032x}" for value in records])
        write_file(f"{phase_name}.memory.hex", f"{phase_name}, expected final data memory",
                   memory_lines(trace.memory.words))
        summaries.append(f"{phase_name}: {trace.retired} retired, {trace.traps} traps, "
                         f"{trace.mispredicts} mispredicts, {len(trace.flushes)} flushes, "
                         f"{len(trace.lsu_requests)} LSU and {len(trace.mdu_requests)} MDU requests")
    return summaries


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    cases = {
        "workload": workload(),
        "latency": latency(),
        "pointer_chase": pointer_chase(),
        "mispredict_trap": mispredict_trap(),
        "backpressure": backpressure(),
        "fence_order": fence_order(),
        "dependent_pairs": dependent_pairs(),
        "core_reset": core_reset(),
        "axi_registers": axi_registers(),
        "axi_reset": random_case(9, 220),
        "random": random_case(11, 300),
    }
    for name, case in cases.items():
        for line in write_case(name, case):
            print(line)


if __name__ == "__main__":
    main()
