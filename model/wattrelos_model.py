"""Architectural model of the Wattrelos-ISU back end.

It runs a stream of decoded RV32IM instructions (uop_t of wattrelos_pkg)
from an image indexed by PC and records what the ports must show: the
retire order, traps, redirects, the LSU and MDU traffic and the final data
memory. The testbench compares the RTL against these traces. SliceModel
gives the steering and training counts of a stream with no flush.
"""

# Memory map, as in the testbench
IMAGE_LIMIT = 4096
HANDLER_PC = 0x800
DATA_BASE = 0x0001_0000
DATA_WORDS = 4096
DATA_END = DATA_BASE + 4 * DATA_WORDS
# Addresses off x0: the LSU decodes address bits 13:2 alone, so these are the data words from 0x0001_0400
LOW_BASE = 0x0000_0400
LOW_END = 0x0000_0800
SLOW_BASE = 0x0001_3000
SLOW_END = 0x0001_3100
DUMP_BASE = 0x0001_3800

MASK32 = 0xFFFF_FFFF

# Units and encodings of wattrelos_pkg
UNIT_ALU = 0
UNIT_BRANCH = 1
UNIT_LOAD = 2
UNIT_STORE = 3
UNIT_MDU = 4
UNIT_FENCE = 5
UNIT_FENCE_I = 6
UNIT_SYSTEM = 7

ALU_FUNCTIONS = {
    "add": 0b0000, "sub": 0b1000, "sll": 0b0001, "slt": 0b0010,
    "sltu": 0b0011, "xor": 0b0100, "srl": 0b0101, "sra": 0b1101,
    "or": 0b0110, "and": 0b0111,
}
ALU_IMMEDIATE_FUNCTIONS = {
    "addi": 0b0000, "slti": 0b0010, "sltiu": 0b0011, "xori": 0b0100,
    "ori": 0b0110, "andi": 0b0111, "slli": 0b0001, "srli": 0b0101,
    "srai": 0b1101,
}
BRANCH_FUNCTIONS = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
BRANCH_JAL = 2
BRANCH_JALR = 3
LOAD_FUNCTIONS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORE_FUNCTIONS = {"sb": 0, "sh": 1, "sw": 2}
MDU_FUNCTIONS = {
    "mul": 0, "mulh": 1, "mulhsu": 2, "mulhu": 3,
    "div": 4, "divu": 5, "rem": 6, "remu": 7,
}

LSU_LOAD = 0
LSU_STORE = 1
LSU_FENCE = 2
LSU_FENCE_I = 3

CAUSE_FETCH_MISALIGNED = 0
CAUSE_FETCH_FAULT = 1
CAUSE_ILLEGAL = 2
CAUSE_BREAKPOINT = 3
CAUSE_LOAD_MISALIGNED = 4
CAUSE_LOAD_FAULT = 5
CAUSE_STORE_MISALIGNED = 6
CAUSE_STORE_FAULT = 7
CAUSE_ECALL = 11

REGISTER_NAMES = [
    "zero", "ra", "sp", "gp", "tp", "t0", "t1", "t2",
    "s0", "s1", "a0", "a1", "a2", "a3", "a4", "a5",
    "a6", "a7", "s2", "s3", "s4", "s5", "s6", "s7",
    "s8", "s9", "s10", "s11", "t3", "t4", "t5", "t6",
]


def register_number(name):
    if isinstance(name, int):
        return name
    if name in REGISTER_NAMES:
        return REGISTER_NAMES.index(name)
    if name == "fp":
        return 8
    if name.startswith("x") and name[1:].isdigit() and int(name[1:]) < 32:
        return int(name[1:])
    raise ValueError(f"unknown register {name}")


def signed(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x8000_0000 else value


class Uop:
    """One decoded instruction, as uop_t carries it."""

    def __init__(self, unit, function_code=0, rd=0, rs1=0, rs2=0):
        self.unit = unit
        self.function_code = function_code
        self.rd = rd
        self.rs1 = rs1
        self.rs2 = rs2
        self.rd_valid = 0
        self.rs1_valid = 0
        self.rs2_valid = 0
        self.immediate_valid = 0
        self.pc_relative = 0
        self.predicted_taken = 0
        self.illegal = 0
        self.fetch_fault = 0
        self.immediate = 0
        self.predicted_target = 0
        self.text = ""

    def encode(self):
        fields = [
            (self.unit, 3), (self.function_code, 4), (self.rd, 5),
            (self.rs1, 5), (self.rs2, 5), (self.rd_valid, 1),
            (self.rs1_valid, 1), (self.rs2_valid, 1),
            (self.immediate_valid, 1), (self.pc_relative, 1),
            (self.predicted_taken, 1), (self.illegal, 1),
            (self.fetch_fault, 1), (self.immediate & MASK32, 32),
            (self.predicted_target & MASK32, 32),
        ]
        word = 0
        position = 0
        for value, width in fields:
            assert 0 <= value < (1 << width), (self.text, value, width)
            word |= value << position
            position += width
        assert position == 94
        return word

    def writes_register(self):
        return self.rd_valid and self.rd != 0


class Program:
    """Assembler for programs written as lists of tuples and labels.

    A string ending in ':' is a label, ('org', address) and ('skip', bytes)
    move the location counter, and every other tuple is one instruction or
    pseudo-instruction.
    A target is a label, an address, or (label, byte offset).
    Branch predictions default to backward taken, forward not taken, JAL
    taken and JALR not taken; a last element 'taken', 'not_taken' or
    ('predict', label) overrides them.
    """

    def __init__(self, items, origin=0):
        self.items = items
        self.origin = origin
        self.labels = {}
        self.image = {}
        self.predictors = {}
        self._layout()
        self._emit()

    # Sizes, first pass
    def _size(self, item):
        name = item[0]
        if name == "li":
            value = item[2]
            if isinstance(value, str):
                return 2
            value = signed(value)
            if -2048 <= value < 2048:
                return 1
            if value & 0xFFF == 0:
                return 1
            return 2
        if name == "la":
            return 2
        return 1

    def _layout(self):
        location = self.origin
        for item in self.items:
            if isinstance(item, str):
                assert item.endswith(":"), item
                label = item[:-1]
                assert label not in self.labels, label
                self.labels[label] = location
            elif item[0] == "org":
                location = item[1]
            elif item[0] == "skip":
                location += item[1]
            elif item[0] == "loop_predictor":
                continue
            else:
                location += 4 * self._size(item)

    def _address(self, value):
        if isinstance(value, tuple):
            return (self.labels[value[0]] + value[1]) & MASK32
        if isinstance(value, str):
            return self.labels[value]
        return value & MASK32

    # Instructions, second pass
    def _emit(self):
        location = self.origin
        for item in self.items:
            if isinstance(item, str):
                continue
            if item[0] == "org":
                location = item[1]
                continue
            if item[0] == "skip":
                location += item[1]
                continue
            if item[0] == "loop_predictor":
                self.predictors[self.labels[item[1]]] = item[2]
                continue
            for uop in self._expand(item, location):
                assert location not in self.image, hex(location)
                assert location % 4 == 0 and 0 <= location <= MASK32
                if not (uop.unit == UNIT_BRANCH and uop.predicted_taken):
                    uop.predicted_target = (location + 4) & MASK32
                self.image[location] = uop
                location += 4

    def _prediction(self, uop, item, pc, target, default_taken):
        last = item[-1]
        if last == "taken":
            taken = True
            predicted = target
        elif last == "not_taken":
            taken = False
            predicted = pc + 4
        elif isinstance(last, tuple) and last[0] == "predict":
            taken = True
            predicted = self._address(last[1])
        else:
            taken = default_taken
            predicted = target
        uop.predicted_taken = 1 if taken else 0
        uop.predicted_target = (predicted if taken else pc + 4) & MASK32

    def _expand(self, item, pc):
        name = item[0]
        text = " ".join(str(part) for part in item)

        if name == "li" or name == "la":
            rd = register_number(item[1])
            value = self._address(item[2]) if name == "la" else item[2] & MASK32
            size = self._size(item)
            low = (value & 0xFFF) - 0x1000 if value & 0x800 else value & 0xFFF
            high = ((value - low) & MASK32) >> 12
            if size == 1 and -2048 <= signed(value) < 2048:
                return [self._alu_immediate("addi", rd, 0, signed(value), text)]
            if size == 1:
                return [self._upper("lui", rd, value >> 12, pc, text)]
            return [
                self._upper("lui", rd, high, pc, text),
                self._alu_immediate("addi", rd, rd, low, text),
            ]
        if name == "nop":
            return [self._alu_immediate("addi", 0, 0, 0, text)]
        if name == "mv":
            return [self._alu_immediate("addi", register_number(item[1]),
                                        register_number(item[2]), 0, text)]
        if name in ALU_FUNCTIONS:
            uop = Uop(UNIT_ALU, ALU_FUNCTIONS[name], register_number(item[1]),
                      register_number(item[2]), register_number(item[3]))
            uop.rd_valid = 1
            uop.rs1_valid = 1
            uop.rs2_valid = 1
            uop.text = text
            return [uop]
        if name in ALU_IMMEDIATE_FUNCTIONS:
            return [self._alu_immediate(name, register_number(item[1]),
                                        register_number(item[2]), item[3], text)]
        if name in ("lui", "auipc"):
            return [self._upper(name, register_number(item[1]), item[2], pc, text)]
        if name in BRANCH_FUNCTIONS:
            target = self._address(item[3])
            uop = Uop(UNIT_BRANCH, BRANCH_FUNCTIONS[name], 0,
                      register_number(item[1]), register_number(item[2]))
            uop.rs1_valid = 1
            uop.rs2_valid = 1
            uop.immediate = (target - pc) & MASK32
            self._prediction(uop, item, pc, target, target <= pc)
            uop.text = text
            return [uop]
        if name in ("jal", "j"):
            rd = 0 if name == "j" else register_number(item[1])
            target = self._address(item[1] if name == "j" else item[2])
            uop = Uop(UNIT_BRANCH, BRANCH_JAL, rd)
            uop.rd_valid = 1
            uop.immediate = (target - pc) & MASK32
            self._prediction(uop, item, pc, target, True)
            uop.text = text
            return [uop]
        if name == "jalr":
            uop = Uop(UNIT_BRANCH, BRANCH_JALR, register_number(item[1]),
                      register_number(item[2]))
            uop.rd_valid = 1
            uop.rs1_valid = 1
            uop.immediate = item[3] & MASK32
            self._prediction(uop, item, pc, pc + 4, False)
            uop.text = text
            return [uop]
        if name in LOAD_FUNCTIONS:
            uop = Uop(UNIT_LOAD, LOAD_FUNCTIONS[name], register_number(item[1]),
                      register_number(item[3]))
            uop.rd_valid = 1
            uop.rs1_valid = 1
            uop.immediate = item[2] & MASK32
            uop.text = text
            return [uop]
        if name in STORE_FUNCTIONS:
            uop = Uop(UNIT_STORE, STORE_FUNCTIONS[name], 0,
                      register_number(item[3]), register_number(item[1]))
            uop.rs1_valid = 1
            uop.rs2_valid = 1
            uop.immediate = item[2] & MASK32
            uop.text = text
            return [uop]
        if name in MDU_FUNCTIONS:
            uop = Uop(UNIT_MDU, MDU_FUNCTIONS[name], register_number(item[1]),
                      register_number(item[2]), register_number(item[3]))
            uop.rd_valid = 1
            uop.rs1_valid = 1
            uop.rs2_valid = 1
            uop.text = text
            return [uop]
        if name == "fence":
            uop = Uop(UNIT_FENCE)
            uop.text = text
            return [uop]
        if name == "fence.i":
            uop = Uop(UNIT_FENCE_I)
            uop.text = text
            return [uop]
        if name in ("ecall", "ebreak"):
            uop = Uop(UNIT_SYSTEM, 0 if name == "ecall" else 1)
            uop.text = text
            return [uop]
        if name == "csrrw":
            # CSR access is decoded as illegal
            uop = Uop(UNIT_SYSTEM, 0, register_number(item[1]), register_number(item[2]))
            uop.rd_valid = 1
            uop.rs1_valid = 1
            uop.illegal = 1
            uop.text = text
            return [uop]
        if name == "fetch_fault":
            uop = self._alu_immediate("addi", 0, 0, 0, text)
            uop.fetch_fault = 1
            if len(item) > 1 and item[1] == "illegal":
                uop.illegal = 1
            return [uop]
        raise ValueError(f"unknown instruction {item}")

    def _alu_immediate(self, name, rd, rs1, immediate, text):
        uop = Uop(UNIT_ALU, ALU_IMMEDIATE_FUNCTIONS[name], rd, rs1)
        uop.rd_valid = 1
        uop.rs1_valid = 1
        uop.immediate_valid = 1
        if name in ("slli", "srli", "srai"):
            assert 0 <= immediate < 32
            immediate |= 0x400 if name == "srai" else 0
        assert -2048 <= signed(immediate) < 2048, text
        uop.immediate = immediate & MASK32
        uop.text = text
        return uop

    def _upper(self, name, rd, value, pc, text):
        uop = Uop(UNIT_ALU, ALU_FUNCTIONS["add"], rd)
        uop.rd_valid = 1
        uop.immediate_valid = 1
        uop.immediate = (value << 12) & MASK32
        if name == "auipc":
            uop.pc_relative = 1
        uop.text = text
        return uop


def merge_images(*programs):
    image = {}
    predictors = {}
    for program in programs:
        for pc, uop in program.image.items():
            assert pc not in image, hex(pc)
            image[pc] = uop
        predictors.update(program.predictors)
    return image, predictors


# Execution units
def alu(function_code, a, b):
    shift = b & 31
    if function_code == 0b0000:
        return (a + b) & MASK32
    if function_code == 0b1000:
        return (a - b) & MASK32
    if function_code == 0b0001:
        return (a << shift) & MASK32
    if function_code == 0b0010:
        return 1 if signed(a) < signed(b) else 0
    if function_code == 0b0011:
        return 1 if a < b else 0
    if function_code == 0b0100:
        return a ^ b
    if function_code == 0b0101:
        return a >> shift
    if function_code == 0b1101:
        return (signed(a) >> shift) & MASK32
    if function_code == 0b0110:
        return a | b
    if function_code == 0b0111:
        return a & b
    raise ValueError(function_code)


def multiply_divide(function_code, a, b):
    sa = signed(a)
    sb = signed(b)
    if function_code == 0:
        return (a * b) & MASK32
    if function_code == 1:
        return ((sa * sb) >> 32) & MASK32
    if function_code == 2:
        return ((sa * b) >> 32) & MASK32
    if function_code == 3:
        return ((a * b) >> 32) & MASK32
    if function_code == 4:
        if b == 0:
            return MASK32
        if sa == -(1 << 31) and sb == -1:
            return a
        quotient = abs(sa) // abs(sb)
        return (quotient if (sa < 0) == (sb < 0) else -quotient) & MASK32
    if function_code == 5:
        return MASK32 if b == 0 else a // b
    if function_code == 6:
        if b == 0:
            return a
        if sa == -(1 << 31) and sb == -1:
            return 0
        remainder = abs(sa) % abs(sb)
        return (remainder if sa >= 0 else -remainder) & MASK32
    if function_code == 7:
        return a if b == 0 else a % b
    raise ValueError(function_code)


def branch_taken(function_code, a, b):
    if function_code == 0:
        return a == b
    if function_code == 1:
        return a != b
    if function_code == 4:
        return signed(a) < signed(b)
    if function_code == 5:
        return signed(a) >= signed(b)
    if function_code == 6:
        return a < b
    if function_code == 7:
        return a >= b
    raise ValueError(function_code)


ACCESS_BYTES = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}


def lsu_fault(kind, size, address):
    """The LSU's answer for an address: None, or (cause, value)."""
    length = ACCESS_BYTES[size]
    if address % length:
        return (CAUSE_LOAD_MISALIGNED if kind == LSU_LOAD else CAUSE_STORE_MISALIGNED, address)
    inside = DATA_BASE <= address and address + length <= DATA_END
    low = LOW_BASE <= address and address + length <= LOW_END
    if not (inside or low):
        return (CAUSE_LOAD_FAULT if kind == LSU_LOAD else CAUSE_STORE_FAULT, address)
    return None


def word_index(address):
    return (address >> 2) % DATA_WORDS


class Memory:
    def __init__(self, words=None):
        self.words = dict(words or {})

    def read(self, address, size):
        length = ACCESS_BYTES[size]
        word = self.words.get(word_index(address), 0)
        shift = 8 * (address & 3)
        value = (word >> shift) & ((1 << (8 * length)) - 1)
        if size in (0, 1) and value >> (8 * length - 1):
            value -= 1 << (8 * length)
        return value & MASK32

    def write(self, address, size, data):
        length = ACCESS_BYTES[size]
        index = word_index(address)
        shift = 8 * (address & 3)
        mask = ((1 << (8 * length)) - 1) << shift
        word = self.words.get(index, 0)
        word = (word & ~mask) | ((data << shift) & mask)
        self.words[index] = word & MASK32


class Trace:
    def __init__(self):
        self.commits = []
        self.lsu_requests = []
        self.store_data = []
        self.mdu_requests = []
        self.flushes = []
        self.retired = 0
        self.traps = 0
        self.mispredicts = 0
        self.memory_operations = 0
        self.registers = None
        self.memory = None
        self.branch_counts = {}


class Machine:
    """Runs a program architecturally and records the expected port traffic."""

    def __init__(self, image, data, predictors=None, step_limit=100_000):
        self.image = image
        self.memory = Memory(data)
        self.predictors = predictors or {}
        self.registers = [0] * 32
        self.step_limit = step_limit

    def _flush(self, trace, kind):
        trace.flushes.append({
            "kind": kind,
            "lsu": len(trace.lsu_requests),
            "store_data": len(trace.store_data),
            "mdu": len(trace.mdu_requests),
            "commit": len(trace.commits),
        })

    def _trap(self, trace, pc, cause, value):
        trace.commits.append({"kind": "trap", "pc": pc, "cause": cause, "value": value & MASK32})
        trace.traps += 1
        self._flush(trace, "trap")
        return HANDLER_PC

    def _retire(self, trace, pc, **flags):
        entry = {"kind": "retire", "pc": pc, "mispredict": 0, "fence_i": 0, "redirect": 0, "stores": 0}
        entry.update(flags)
        trace.commits.append(entry)
        trace.retired += 1

    def _prediction(self, pc, uop, trace):
        if pc in self.predictors:
            count = trace.branch_counts.get(pc, 0)
            trace.branch_counts[pc] = count + 1
            if count < self.predictors[pc]:
                return True, uop.predicted_target
            return False, pc + 4
        return bool(uop.predicted_taken), uop.predicted_target

    def run(self, start):
        trace = Trace()
        registers = self.registers
        pc = start
        steps = 0
        while pc in self.image:
            steps += 1
            assert steps < self.step_limit, "program does not end"
            uop = self.image[pc]
            rs1 = registers[uop.rs1] if uop.rs1_valid else 0
            rs2 = registers[uop.rs2] if uop.rs2_valid else 0
            next_pc = pc + 4
            result = None

            if uop.fetch_fault:
                pc = self._trap(trace, pc, CAUSE_FETCH_FAULT, pc)
                continue
            if uop.illegal:
                pc = self._trap(trace, pc, CAUSE_ILLEGAL, 0)
                continue

            if uop.unit == UNIT_ALU:
                a = pc if uop.pc_relative else rs1
                b = uop.immediate if uop.immediate_valid else rs2
                result = alu(uop.function_code, a, b)
                self._retire(trace, pc)

            elif uop.unit == UNIT_BRANCH:
                predicted_taken, predicted_target = self._prediction(pc, uop, trace)
                if uop.function_code == BRANCH_JAL:
                    taken = True
                    target = (pc + uop.immediate) & MASK32
                    result = (pc + 4) & MASK32
                elif uop.function_code == BRANCH_JALR:
                    taken = True
                    target = (rs1 + uop.immediate) & MASK32 & ~1
                    result = (pc + 4) & MASK32
                else:
                    taken = branch_taken(uop.function_code, rs1, rs2)
                    target = (pc + uop.immediate) & MASK32
                if taken and target % 4:
                    pc = self._trap(trace, pc, CAUSE_FETCH_MISALIGNED, target)
                    continue
                actual = target if taken else (pc + 4) & MASK32
                mispredict = taken != predicted_taken or (taken and target != predicted_target)
                if mispredict:
                    trace.mispredicts += 1
                    self._retire(trace, pc, mispredict=1, redirect=actual)
                    self._flush(trace, "mispredict")
                else:
                    self._retire(trace, pc)
                next_pc = actual

            elif uop.unit in (UNIT_LOAD, UNIT_STORE):
                address = (rs1 + uop.immediate) & MASK32
                kind = LSU_LOAD if uop.unit == UNIT_LOAD else LSU_STORE
                fault = lsu_fault(kind, uop.function_code, address)
                trace.memory_operations += 1
                request = {
                    "kind": kind, "size": uop.function_code, "address": address,
                    "write": 1 if (kind == LSU_LOAD and uop.writes_register()) else 0,
                    "data": rs2 if kind == LSU_STORE else 0,
                    "fault": 1 if fault else 0,
                }
                trace.lsu_requests.append(request)
                if fault:
                    pc = self._trap(trace, pc, fault[0], fault[1])
                    continue
                if kind == LSU_LOAD:
                    result = self.memory.read(address, uop.function_code)
                    self._retire(trace, pc)
                else:
                    trace.store_data.append(rs2)
                    self.memory.write(address, uop.function_code, rs2)
                    self._retire(trace, pc)

            elif uop.unit == UNIT_MDU:
                result = multiply_divide(uop.function_code, rs1, rs2)
                trace.mdu_requests.append({
                    "function": uop.function_code, "a": rs1, "b": rs2,
                    "write": 1 if uop.writes_register() else 0, "result": result,
                })
                self._retire(trace, pc)

            elif uop.unit == UNIT_FENCE:
                trace.memory_operations += 1
                trace.lsu_requests.append({"kind": LSU_FENCE, "size": 0, "address": 0,
                                           "write": 0, "data": 0, "fault": 0})
                self._retire(trace, pc)

            elif uop.unit == UNIT_FENCE_I:
                trace.memory_operations += 1
                trace.lsu_requests.append({"kind": LSU_FENCE_I, "size": 0, "address": 0,
                                           "write": 0, "data": 0, "fault": 0})
                self._retire(trace, pc, fence_i=1, redirect=(pc + 4) & MASK32,
                             stores=len(trace.store_data))
                self._flush(trace, "fence_i")

            elif uop.unit == UNIT_SYSTEM:
                if uop.function_code == 1:
                    pc = self._trap(trace, pc, CAUSE_BREAKPOINT, pc)
                else:
                    pc = self._trap(trace, pc, CAUSE_ECALL, 0)
                continue

            if result is not None and uop.writes_register():
                registers[uop.rd] = result & MASK32
            pc = next_pc & MASK32

        trace.registers = list(registers)
        trace.memory = self.memory
        return trace


def shadow_branches(image, commits, depth=72):
    """Count the traps and FENCE.I whose fetch shadow holds a branch.

    The front end keeps fetching past a trapping instruction or a FENCE.I
    until the trap or the sync redirect arrives, and a mispredicted branch
    there may send a redirect that the counters see. With none, the
    mispredicts counter is exact.
    """
    count = 0
    for entry in commits:
        if not (entry["kind"] == "trap" or entry.get("fence_i")):
            continue
        pc = entry["pc"]
        if image[pc].unit == UNIT_BRANCH:
            count += 1
            continue
        for _ in range(depth):
            uop = image.get(pc)
            if uop is None:
                break
            following = uop.predicted_target if uop.predicted_taken else pc + 4
            pc = following
            if pc not in image:
                break
            if image[pc].unit == UNIT_BRANCH:
                count += 1
                break
    return count


# Slice table: bank PC[5:2], row PC[11:6], tag PC[31:12]
def slice_bank(pc):
    return (pc >> 2) & 0xF


def slice_row(pc):
    return (pc >> 6) & 0x3F


def slice_tag(pc):
    return pc >> 12


def register_use(uop):
    """The sources that an instruction reads and whether it writes rd, as dispatch decodes them."""
    if uop.fetch_fault or uop.illegal or uop.unit == UNIT_SYSTEM:
        return False, False, False
    branch = uop.unit == UNIT_BRANCH
    jump = branch and uop.function_code in (BRANCH_JAL, BRANCH_JALR)
    memory = uop.unit in (UNIT_LOAD, UNIT_STORE)
    uses1 = bool(uop.rs1_valid and uop.rs1 and (
        (uop.unit == UNIT_ALU and not uop.pc_relative) or (branch and uop.function_code != BRANCH_JAL)
        or memory or uop.unit == UNIT_MDU))
    uses2 = bool(uop.rs2_valid and uop.rs2 and (
        (uop.unit == UNIT_ALU and not uop.immediate_valid) or (branch and not jump)
        or uop.unit in (UNIT_STORE, UNIT_MDU)))
    writes = bool(uop.rd_valid and uop.rd and uop.unit in (UNIT_ALU, UNIT_BRANCH, UNIT_LOAD, UNIT_MDU))
    return uses1, uses2, writes


def pair_marks(pcs, hit, landing):
    """The marks of a pair, as the banks give them out.

    A training write that lands with the pair and carries the PC of one of its
    lookups takes that bank, and the lookup is reported as marked while the
    other lookup in the bank reads nothing. Otherwise slot 0 reads its bank,
    and slot 1 reads its own only when slot 0 is in another bank.
    """
    marks = []
    for slot, pc in enumerate(pcs):
        bank = slice_bank(pc)
        lookups = [other for other in pcs if slice_bank(other) == bank]
        taking = [write for write in landing if write in lookups]
        if taking:
            marks.append(pc in taking)
        elif slot == 1 and slice_bank(pcs[0]) == bank:
            marks.append(False)
        else:
            marks.append(hit(pc))
    return marks


class SliceModel:
    """Marks, steering and training writes of a stream dispatched two at a time.

    The pipeline shows a pair's training writes to the lookups of the pair two
    behind it, or of the next pair after a bubble in the front end, which the
    slice-training runs have only at their pauses. A write whose bank either of
    those pairs looks up with no lookup of the write's own PC may lose the bank,
    so the model drops every such write and counts it as a conflict. A stretch
    with no conflict has exact counts, and with conflicts the block learns a
    slice no later than the model. A sweep at a pause clears the table once the
    writes before it have landed.
    """

    def __init__(self, image, pcs, steer=True, train=True, sweeps=()):
        self.image = image
        self.pairs = [pcs[start:start + 2] for start in range(0, len(pcs), 2)]
        self.steer = steer
        self.train = train
        self.sweeps = {position // 2 for position in sweeps}
        self.table = {}
        self.producers = {}
        self.pending = []

    def hit(self, pc):
        return self.table.get((slice_bank(pc), slice_row(pc))) == slice_tag(pc)

    def conflicted(self, number, pc):
        for later in self.pairs[number + 1:number + 3]:
            lookups = [other for other in later if slice_bank(other) == slice_bank(pc)]
            if lookups and pc not in lookups:
                return True
        return False

    def pair(self, number):
        pcs = self.pairs[number]
        if number in self.sweeps:
            self.pending = []
            self.table = {}
        landing = self.pending.pop(0) if len(self.pending) == 2 else []
        for pc in landing:
            self.table[(slice_bank(pc), slice_row(pc))] = slice_tag(pc)
        marks = pair_marks(pcs, self.hit, landing)

        # Steering and candidates, oldest first
        bypass = 0
        candidates = []
        written_here = {}
        for slot, pc in enumerate(pcs):
            uop = self.image[pc]
            uses1, uses2, writes = register_use(uop)
            trap = uop.fetch_fault or uop.illegal or uop.unit == UNIT_SYSTEM
            if not trap and (uop.unit in (UNIT_LOAD, UNIT_STORE, UNIT_FENCE, UNIT_FENCE_I)
                             or (uop.unit in (UNIT_ALU, UNIT_MDU) and marks[slot] and self.steer)):
                bypass += 1
            sources = [(uses1 and (uop.unit in (UNIT_LOAD, UNIT_STORE) or marks[slot]), uop.rs1),
                       (uses2 and marks[slot] and uop.unit != UNIT_STORE, uop.rs2)]
            for wanted, register in sources:
                producer = written_here.get(register, self.producers.get(register))
                if wanted and producer is not None and not producer[1]:
                    candidates.append(producer[0])
            if writes:
                written_here[uop.rd] = (pc, marks[slot])
        self.producers.update(written_here)

        # Two oldest candidates; of two in one bank the younger is dropped
        attempts = candidates[:2] if self.train else []
        made = []
        dropped = 0
        conflicts = 0
        for pc in attempts:
            if any(slice_bank(other) == slice_bank(pc) for other in made):
                dropped += 1
            elif self.conflicted(number, pc):
                conflicts += 1
            else:
                made.append(pc)
        self.pending.append(made)
        return {"bypass": bypass, "written": len(made), "dropped": dropped, "conflicts": conflicts}

    def run(self):
        return [self.pair(number) for number in range(len(self.pairs))]
