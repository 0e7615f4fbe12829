import re
from dataclasses import dataclass, field
from pathlib import Path

# SIZES
# The register count follows the RTL package, where trial synthesis sets it.
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "iex_pkg.sv"
PREG_COUNT = int(re.search(r"PREG_COUNT\s*=\s*(\d+)", PACKAGE.read_text())[1])
LANES = 4
SHIFT_LANES = 2
LOAD_PORTS = 2
LINK_DISTANCE = 4
MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1

# WIDTH CLASSES
WIDTH_8 = 0
WIDTH_16 = 1
WIDTH_32 = 2
WIDTH_64 = 3

# OPCODES
OP_ADD = 0
OP_SUB = 1
OP_AND = 2
OP_OR = 3
OP_XOR = 4
OP_SLT = 5
OP_SLTU = 6
OP_ADDW = 7
OP_SUBW = 8
OP_SLL = 9
OP_SRL = 10
OP_SRA = 11
OP_SLLW = 12
OP_SRLW = 13
OP_SRAW = 14
OPCODE_COUNT = 32

OPCODE_NAMES = (
    "ADD", "SUB", "AND", "OR", "XOR", "SLT", "SLTU", "ADDW",
    "SUBW", "SLL", "SRL", "SRA", "SLLW", "SRLW", "SRAW",
)
SHIFT_OPCODES = range(OP_SLL, OP_SRAW + 1)

# PIPELINE CYCLES, FROM THE GRANT
DECODE_CYCLE = 2      # poison bits read
READ_CYCLE = 3        # register file read, with late bypass
WRITE_CYCLE = 6       # register file and poison written at the end of it
LATENCY = 7           # result or cancel reported
LOAD_WRITE_DELAY = 1  # a load on ldwb_ in cycle t is written at the end of t + 1


def to_signed(value, bits=64):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sext32(value):
    return to_signed(value, 32) & MASK64


def sext_imm(imm):
    return to_signed(imm, 32) & MASK64


def execute(opcode, a, b, lane=0):
    a &= MASK64
    b &= MASK64
    if opcode in SHIFT_OPCODES and lane >= SHIFT_LANES:
        return 0
    if opcode == OP_ADD:
        return (a + b) & MASK64
    if opcode == OP_SUB:
        return (a - b) & MASK64
    if opcode == OP_AND:
        return a & b
    if opcode == OP_OR:
        return a | b
    if opcode == OP_XOR:
        return a ^ b
    if opcode == OP_SLT:
        return int(to_signed(a) < to_signed(b))
    if opcode == OP_SLTU:
        return int(a < b)
    if opcode == OP_ADDW:
        return sext32(a + b)
    if opcode == OP_SUBW:
        return sext32(a - b)
    if opcode == OP_SLL:
        return (a << (b & 63)) & MASK64
    if opcode == OP_SRL:
        return a >> (b & 63)
    if opcode == OP_SRA:
        return (to_signed(a) >> (b & 63)) & MASK64
    if opcode == OP_SLLW:
        return sext32((a & MASK32) << (b & 31))
    if opcode == OP_SRLW:
        return sext32((a & MASK32) >> (b & 31))
    if opcode == OP_SRAW:
        return sext32(to_signed(a, 32) >> (b & 31))
    return 0


def width_class(value):
    signed = to_signed(value)
    for width, bits in enumerate((8, 16, 32)):
        if -(1 << (bits - 1)) <= signed < (1 << (bits - 1)):
            return width
    return WIDTH_64


def is_narrow(width):
    return width <= WIDTH_16


def is_misprediction(pred_width, value):
    return is_narrow(pred_width) and not is_narrow(width_class(value))


# PAYLOAD WORD
@dataclass(frozen=True)
class Payload:
    opcode: int
    rd: int
    rs1: int
    rs2: int = 0
    imm_sel: bool = False
    pred_width: int = WIDTH_64
    imm: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            opcode=word & 0x1F,
            imm_sel=bool((word >> 5) & 1),
            pred_width=(word >> 6) & 3,
            rd=(word >> 8) & 0xFF,
            rs1=(word >> 16) & 0xFF,
            rs2=(word >> 24) & 0xFF,
            imm=(word >> 32) & MASK32,
        )

    def encode(self):
        return (
            (self.opcode & 0x1F)
            | int(self.imm_sel) << 5
            | (self.pred_width & 3) << 6
            | (self.rd & 0xFF) << 8
            | (self.rs1 & 0xFF) << 16
            | (self.rs2 & 0xFF) << 24
            | (self.imm & MASK32) << 32
        )

    def sources(self):
        """Registers that take part in links and poison, rs1 first."""
        if self.imm_sel:
            return (self.rs1,)
        return (self.rs1, self.rs2)


# CAUSES OF A CANCEL
WIDE_LINK = "wide"            # linked at distance 1 to a result of class 32 or 64
CANCELLED_LINK = "cancelled"  # linked at distance 1 to 4 to a cancelled producer
POISON = "poison"             # unlinked, register poisoned


@dataclass
class Cause:
    kind: str
    register: int
    distance: int             # grant distance to the producer that set the cause, if known


@dataclass
class Operation:
    cycle: int
    lane: int
    payload: Payload
    dest: int
    operands: list = field(default_factory=list)
    poison_seen: dict = field(default_factory=dict)
    links: dict = field(default_factory=dict)
    value: int | None = None
    width: int | None = None
    cancelled: bool = False
    causes: list = field(default_factory=list)

    @property
    def kind(self):
        return "cancel" if self.cancelled else "result"

    @property
    def mispredicted(self):
        # Counted with the result, so a cancelled operation never counts.
        if self.cancelled or self.value is None:
            return False
        return is_misprediction(self.payload.pred_width, self.value)


class Cluster:
    """Cycle model of grants, loads, register file, poison bits and replay."""

    def __init__(self, registers=PREG_COUNT):
        self.registers = registers
        self.dest_mask = (1 << (registers - 1).bit_length()) - 1
        self.specifiers = self.dest_mask + 1
        self.cycle = 0
        self.values = [None] * registers
        self.poison = [False] * registers
        self.poison_grant = [None] * registers
        self.grants = {}
        self.loads = {}

    def grant_at(self, cycle):
        return self.grants.get(cycle, [None] * LANES)

    def check_register(self, register):
        if not 0 <= register < self.specifiers:
            raise ValueError(f"register specifier {register} wider than the port")

    def in_file(self, register):
        return register < self.registers

    def sources(self, operation):
        """Source specifiers without the payload bits above PREG_BITS, rs1 first."""
        return tuple(register & self.dest_mask for register in operation.payload.sources())

    def link(self, cycle, register):
        """Most recent producer of register granted 1 to 4 cycles before, highest lane."""
        for distance in range(1, LINK_DISTANCE + 1):
            for operation in reversed(self.grant_at(cycle - distance)):
                if operation is not None and operation.dest == register:
                    return operation, distance
        return None, None

    def writes_at_end_of(self, cycle):
        """Register writes at the end of cycle, lowest write port first."""
        writes = []
        for operation in self.grant_at(cycle - WRITE_CYCLE):
            if operation is not None:
                writes.append((operation.dest, operation.value, operation.cancelled, operation.cycle))
        for load in self.loads.get(cycle - LOAD_WRITE_DELAY, [None] * LOAD_PORTS):
            if load is not None:
                dest, data = load
                writes.append((dest, data, False, None))
        return writes

    def decode_stage(self, operation):
        # Poison is read in cycle 2. Reading it in cycle 3 would change nothing within the
        # scheduler rules, since the writes that end cycle 2 come from linked producers or from
        # a load whose consumer was granted too early.
        # A specifier beyond the file has no poison bit.
        for register in self.sources(operation):
            if self.in_file(register):
                operation.poison_seen[register] = (self.poison[register], self.poison_grant[register])
            else:
                operation.poison_seen[register] = (False, None)

    def read_stage(self, operation):
        payload = operation.payload

        # Late bypass of results written in this cycle. Loads written in it are not seen.
        late = {}
        for operation_before in self.grant_at(self.cycle - WRITE_CYCLE):
            if operation_before is not None:
                late[operation_before.dest] = operation_before.value

        # Distances 1 and 2 take the EX1 bypass. The one-cycle value at distance 1 is exact
        # whenever the consumer survives, so the full result stands in for it.
        # A source beyond the file still links to its producers, but its value is undefined.
        def read(register):
            producer, distance = self.link(operation.cycle, register)
            operation.links[register] = (producer, distance)
            if not self.in_file(register):
                return None
            if producer is not None and distance < READ_CYCLE:
                return producer.value
            if register in late:
                return late[register]
            return self.values[register]

        sources = self.sources(operation)
        a = read(sources[0])
        if payload.imm_sel:
            b = sext_imm(payload.imm)
        else:
            b = read(sources[1])
        operation.operands = [a, b]
        if a is None or b is None:
            operation.value = None
        else:
            operation.value = execute(payload.opcode, a, b, operation.lane)

        for register in sources:
            producer, distance = operation.links[register]
            if producer is not None:
                if producer.cancelled:
                    operation.causes.append(Cause(CANCELLED_LINK, register, distance))
                elif distance == 1 and (producer.value is None or not is_narrow(width_class(producer.value))):
                    operation.causes.append(Cause(WIDE_LINK, register, distance))
            else:
                poisoned, poison_grant = operation.poison_seen[register]
                if poisoned:
                    distance = None if poison_grant is None else operation.cycle - poison_grant
                    operation.causes.append(Cause(POISON, register, distance))
        operation.cancelled = bool(operation.causes)
        if operation.value is not None:
            operation.width = width_class(operation.value)

    def write_stage(self):
        for dest, value, cancelled, grant in self.writes_at_end_of(self.cycle):
            if not self.in_file(dest):
                continue
            self.values[dest] = value
            self.poison[dest] = cancelled
            self.poison_grant[dest] = grant if cancelled else None

    def step(self, grants=(), loads=()):
        """Advance one cycle and return the operations reported in it, per lane."""
        operations = [None] * LANES
        for lane, word in enumerate(grants):
            if word is not None:
                payload = Payload.decode(word) if isinstance(word, int) else word
                operations[lane] = Operation(self.cycle, lane, payload, payload.rd & self.dest_mask)
        self.grants[self.cycle] = operations

        port_loads = [None] * LOAD_PORTS
        for port, load in enumerate(loads):
            if load is not None:
                dest, data = load
                self.check_register(dest)
                port_loads[port] = (dest, data & MASK64)
        self.loads[self.cycle] = port_loads

        for operation in self.grant_at(self.cycle - DECODE_CYCLE):
            if operation is not None:
                self.decode_stage(operation)
        for operation in self.grant_at(self.cycle - READ_CYCLE):
            if operation is not None:
                self.read_stage(operation)
        self.write_stage()
        reported = list(self.grant_at(self.cycle - LATENCY))

        self.grants.pop(self.cycle - LATENCY - LINK_DISTANCE - 1, None)
        self.loads.pop(self.cycle - LOAD_WRITE_DELAY - 1, None)
        self.cycle += 1
        return reported


def run(grants, loads=None, registers=PREG_COUNT, initial=None):
    """Run whole traces of grants and loads and return every operation, by grant cycle and lane."""
    cluster = Cluster(registers)
    if initial is not None:
        for register, value in initial.items():
            cluster.values[register] = value & MASK64
    loads = loads or []
    cycles = max(len(grants), len(loads))
    reported = []
    for cycle in range(cycles + LATENCY):
        cycle_grants = grants[cycle] if cycle < len(grants) else ()
        cycle_loads = loads[cycle] if cycle < len(loads) else ()
        reports = cluster.step(cycle_grants, cycle_loads)
        if cycle >= LATENCY:
            reported.append(reports)
    return reported[:cycles]
