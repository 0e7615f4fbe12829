import pytest

import gen_cases
import iex_model as m
from iex_model import Payload

NEG1 = m.MASK64
MIN64 = 0x8000_0000_0000_0000
MAX64 = 0x7FFF_FFFF_FFFF_FFFF


def play(grants, loads=None, initial=None):
    """Run grants given as {cycle: {lane: Payload}} and return operations by (cycle, lane)."""
    loads = loads or {}
    cycles = max(list(grants) + list(loads)) + 1
    grant_rows = [[None] * m.LANES for _ in range(cycles)]
    for cycle, lanes in grants.items():
        for lane, payload in lanes.items():
            grant_rows[cycle][lane] = payload.encode()
    load_rows = [[None] * m.LOAD_PORTS for _ in range(cycles)]
    for cycle, ports in loads.items():
        for port, load in ports.items():
            load_rows[cycle][port] = load
    operations = m.run(grant_rows, load_rows, initial=initial)
    return {(op.cycle, op.lane): op for row in operations for op in row if op is not None}


def add(rd, rs1, rs2, pred=m.WIDTH_16):
    return Payload(m.OP_ADD, rd=rd, rs1=rs1, rs2=rs2, pred_width=pred)


def addi(rd, rs1, imm, pred=m.WIDTH_16):
    return Payload(m.OP_ADD, rd=rd, rs1=rs1, imm_sel=True, imm=imm & m.MASK32, pred_width=pred)


def cause_kinds(operation):
    return {(cause.kind, cause.distance) for cause in operation.causes}


# OPERATIONS
@pytest.mark.parametrize("opcode, a, b, expected", [
    (m.OP_ADD, 5, NEG1 - 2, 2),
    (m.OP_ADD, MAX64, 1, MIN64),
    (m.OP_SUB, 0, 1, NEG1),
    (m.OP_SUB, MIN64, 1, MAX64),
    (m.OP_AND, 0xF0F0, 0xFF00, 0xF000),
    (m.OP_OR, 0xF0F0, 0x0F00, 0xFFF0),
    (m.OP_XOR, 0xF0F0, 0xFF00, 0x0FF0),
    (m.OP_SLT, NEG1, 1, 1),
    (m.OP_SLT, 1, NEG1, 0),
    (m.OP_SLT, MIN64, MAX64, 1),
    (m.OP_SLT, 7, 7, 0),
    (m.OP_SLTU, 1, NEG1, 1),
    (m.OP_SLTU, NEG1, 1, 0),
    (m.OP_SLTU, 7, 7, 0),
    (m.OP_ADDW, 0x7FFF_FFFF, 1, 0xFFFF_FFFF_8000_0000),
    (m.OP_ADDW, 0xFFFF_FFFF_0000_0001, 0x1234_0000_0000_0000, 1),
    (m.OP_SUBW, 0, 1, NEG1),
    (m.OP_SUBW, 0x8000_0000, 1, 0x7FFF_FFFF),
    (m.OP_SLL, 1, 63, MIN64),
    (m.OP_SLL, 3, 64 + 4, 0x30),
    (m.OP_SRL, MIN64, 63, 1),
    (m.OP_SRL, NEG1, 0, NEG1),
    (m.OP_SRA, MIN64, 63, NEG1),
    (m.OP_SRA, 0x4000_0000_0000_0000, 62, 1),
    (m.OP_SLLW, 1, 31, 0xFFFF_FFFF_8000_0000),
    (m.OP_SLLW, 0xFFFF_FFFF_0000_0001, 32, 1),
    (m.OP_SRLW, 0xFFFF_FFFF_8000_0000, 31, 1),
    (m.OP_SRLW, 0x8000_0000, 0, 0xFFFF_FFFF_8000_0000),
    (m.OP_SRAW, 0x8000_0000, 31, NEG1),
    (m.OP_SRAW, 0x1234_5678_0000_0010, 0x24, 1),
])
def test_operation(opcode, a, b, expected):
    for lane in range(m.SHIFT_LANES):
        assert m.execute(opcode, a, b, lane) == expected


@pytest.mark.parametrize("opcode", m.SHIFT_OPCODES)
def test_shift_on_lanes_without_shifter_gives_zero(opcode):
    assert m.execute(opcode, NEG1, 1, 0) != 0
    for lane in range(m.SHIFT_LANES, m.LANES):
        assert m.execute(opcode, NEG1, 1, lane) == 0


def test_unused_opcodes_give_zero():
    for opcode in range(m.OP_SRAW + 1, m.OPCODE_COUNT):
        for lane in range(m.LANES):
            assert m.execute(opcode, NEG1, NEG1, lane) == 0


@pytest.mark.parametrize("value, width", [
    (0, m.WIDTH_8), (NEG1, m.WIDTH_8),
    (127, m.WIDTH_8), (128, m.WIDTH_16), (-128, m.WIDTH_8), (-129, m.WIDTH_16),
    (0x7FFF, m.WIDTH_16), (0x8000, m.WIDTH_32), (-0x8000, m.WIDTH_16), (-0x8001, m.WIDTH_32),
    (0x7FFF_FFFF, m.WIDTH_32), (0x8000_0000, m.WIDTH_64),
    (-0x8000_0000, m.WIDTH_32), (-0x8000_0001, m.WIDTH_64),
    (0xFFFF_8000, m.WIDTH_64), (MAX64, m.WIDTH_64), (MIN64, m.WIDTH_64),
])
def test_width_class_boundaries(value, width):
    assert m.width_class(value & m.MASK64) == width


@pytest.mark.parametrize("pred, value, expected", [
    (m.WIDTH_8, 0x1234, False),
    (m.WIDTH_8, 0x8000, True),
    (m.WIDTH_16, 0x8000, True),
    (m.WIDTH_16, MIN64, True),
    (m.WIDTH_32, MIN64, False),
    (m.WIDTH_64, 5, False),
])
def test_misprediction_rule(pred, value, expected):
    assert m.is_misprediction(pred, value) == expected


def test_payload_fields():
    payload = Payload(m.OP_SRAW, rd=0x85, rs1=3, rs2=4, imm_sel=True, pred_width=m.WIDTH_32, imm=0x8000_0001)
    word = payload.encode()
    assert word == 0x8000_0001_0403_85AE
    assert Payload.decode(word) == payload
    assert payload.sources() == (3,)
    operation = play({0: {0: payload}}, initial={3: 1})[(0, 0)]
    assert operation.dest == 5


# NORMAL OPERATION
def test_result_reaches_consumers_at_every_distance():
    grants = {0: {0: addi(10, 1, 100)}}
    for distance in range(1, 9):
        grants[distance] = {1: add(20 + distance, 10, 2)}
    ops = play(grants, initial={1: 5, 2: 1, 10: 999})
    for distance in range(1, 9):
        consumer = ops[(distance, 1)]
        assert consumer.kind == "result"
        assert consumer.value == 106


def test_grant_in_the_same_cycle_reads_the_old_value():
    ops = play({0: {0: addi(10, 1, 100), 1: add(11, 10, 2)}}, initial={1: 5, 2: 1, 10: 40})
    assert ops[(0, 1)].value == 41


def test_load_timing():
    # Load on ldwb_ in cycle 5: a grant in cycle 4 or later sees it, one in cycle 3 reads the old value.
    ops = play({3: {0: addi(20, 7, 1)}, 4: {0: addi(21, 7, 1)}, 5: {0: addi(22, 7, 1)}},
               loads={5: {0: (7, 0x40)}}, initial={7: 0x10})
    assert ops[(3, 0)].value == 0x11
    assert ops[(4, 0)].value == 0x41
    assert ops[(5, 0)].value == 0x41


def test_result_fields():
    op = play({0: {2: Payload(m.OP_SUB, rd=9, rs1=1, rs2=2, pred_width=m.WIDTH_64)}}, initial={1: 0, 2: 0x8000_0000})[(0, 2)]
    assert (op.kind, op.value, op.dest, op.width) == ("result", 0xFFFF_FFFF_8000_0000, 9, m.WIDTH_32)


# REPLAY
B_AFTER_P = Payload(m.OP_XOR, rd=11, rs1=10, rs2=4, pred_width=m.WIDTH_16)


def mispredicted_pair(initial):
    # P gives 0x7000 + 0x1000 = 0x8000 predicted 16 bits, B reads it at distance 1 and gives 0x10.
    initial.update({1: 0x7000, 2: 0x1000, 3: 5, 4: 0x8010})
    return {0: {0: add(10, 1, 2)}, 1: {0: B_AFTER_P}}


def test_mispredicted_producer_cancels_its_distance_1_dependent():
    initial = {}
    grants = mispredicted_pair(initial)
    grants[2] = {3: add(12, 10, 3)}
    ops = play(grants, initial=initial)
    producer, first, second = ops[(0, 0)], ops[(1, 0)], ops[(2, 3)]
    assert (producer.kind, producer.value, producer.width) == ("result", 0x8000, m.WIDTH_32)
    assert producer.mispredicted
    assert first.kind == "cancel"
    assert cause_kinds(first) == {(m.WIDE_LINK, 1)}
    assert (second.kind, second.value) == ("result", 0x8005)


@pytest.mark.parametrize("distance", range(1, 9))
def test_cancelled_producer_cancels_consumers(distance):
    initial = {}
    grants = mispredicted_pair(initial)
    grants[1 + distance] = {2: add(30, 3, 11)}
    ops = play(grants, initial=initial)
    consumer = ops[(1 + distance, 2)]
    assert consumer.kind == "cancel"
    if distance <= m.LINK_DISTANCE:
        assert cause_kinds(consumer) == {(m.CANCELLED_LINK, distance)}
    else:
        assert cause_kinds(consumer) == {(m.POISON, distance)}


def test_replay_hides_stale_poison():
    # B (cycle 1) is cancelled and replayed in cycle 9. Its poison stays set until the end of
    # cycle 15, but readers of the replay are linked to it and never look at the stale bit.
    initial = {}
    grants = mispredicted_pair(initial)
    grants[9] = {0: B_AFTER_P}
    for cycle in range(10, 16):
        grants[cycle] = {1: add(30 + cycle, 11, 3)}
    ops = play(grants, initial=initial)
    assert ops[(9, 0)].kind == "result"
    for cycle in range(10, 16):
        assert (ops[(cycle, 1)].kind, ops[(cycle, 1)].value) == ("result", 0x15)


def test_poison_written_in_cycle_6_of_the_writer():
    # A reader granted 5 cycles after a cancelled writer sees its poison. The writer's replay
    # clears it for a reader granted 5 cycles after the replay.
    initial = {}
    grants = mispredicted_pair(initial)
    grants[6] = {3: add(40, 11, 3)}
    grants[20] = {0: B_AFTER_P}
    grants[25] = {3: add(41, 11, 3)}
    ops = play(grants, initial=initial)
    assert cause_kinds(ops[(6, 3)]) == {(m.POISON, 5)}
    assert ops[(25, 3)].kind == "result"


def test_four_deep_chain_replays_in_one_round():
    initial = {1: 0x7000, 2: 0x1000}
    chain = {0: {0: add(10, 1, 2)}, 1: {0: addi(11, 10, -0x7FF0)}, 2: {0: addi(12, 11, 0x20)}, 3: {0: addi(13, 12, 3)}}
    replay = {cycle + 8: lanes for cycle, lanes in chain.items() if cycle > 0}
    ops = play(chain | replay, initial=initial)
    assert ops[(0, 0)].mispredicted
    assert [ops[(cycle, 0)].kind for cycle in (1, 2, 3)] == ["cancel"] * 3
    assert [ops[(cycle, 0)].kind for cycle in (9, 10, 11)] == ["result"] * 3
    assert [ops[(cycle, 0)].value for cycle in (9, 10, 11)] == [0x10, 0x30, 0x33]


def test_sixteen_bit_result_predicted_eight_is_not_a_misprediction():
    initial = {1: 0x1200, 2: 0x34, 3: 1}
    ops = play({0: {1: add(10, 1, 2, pred=m.WIDTH_8)}, 1: {1: add(11, 10, 3, pred=m.WIDTH_8)}}, initial=initial)
    producer, consumer = ops[(0, 1)], ops[(1, 1)]
    assert (producer.width, producer.mispredicted) == (m.WIDTH_16, False)
    assert (consumer.kind, consumer.value) == ("result", 0x1235)


@pytest.mark.parametrize("producer", [
    Payload(m.OP_XOR, rd=10, rs1=1, rs2=2, pred_width=m.WIDTH_16),
    Payload(m.OP_SLL, rd=10, rs1=3, imm_sel=True, imm=32, pred_width=m.WIDTH_8),
])
def test_logic_and_shift_mispredictions_replay_dependents(producer):
    initial = {1: 0x1_0000_0000, 2: 5, 3: 1}
    ops = play({0: {0: producer}, 1: {1: add(11, 10, 3)}}, initial=initial)
    assert ops[(0, 0)].mispredicted
    assert ops[(1, 1)].kind == "cancel"


def test_wide_prediction_at_distance_1_is_a_narrow_link():
    initial = {1: 0x10, 2: 0x20, 3: 0x7FFF_FFFF, 4: 1}
    ops = play({
        0: {0: add(10, 1, 2, pred=m.WIDTH_64), 1: add(20, 3, 4, pred=m.WIDTH_64)},
        1: {0: add(11, 10, 4), 1: add(21, 20, 4)},
    }, initial=initial)
    assert not ops[(0, 1)].mispredicted
    assert (ops[(1, 0)].kind, ops[(1, 0)].value) == ("result", 0x31)
    assert cause_kinds(ops[(1, 1)]) == {(m.WIDE_LINK, 1)}


def test_immediate_source_takes_no_part():
    initial = {}
    grants = mispredicted_pair(initial)
    poisoned = Payload(m.OP_ADD, rd=40, rs1=3, rs2=11, imm_sel=True, imm=2, pred_width=m.WIDTH_16)
    grants[2] = {1: poisoned}
    grants[8] = {1: poisoned}
    ops = play(grants, initial=initial)
    assert (ops[(2, 1)].kind, ops[(2, 1)].value) == ("result", 7)
    assert (ops[(8, 1)].kind, ops[(8, 1)].value) == ("result", 7)


def test_link_goes_to_the_most_recent_producer():
    # An older cancelled producer is hidden by a newer good one within the link window.
    initial = {}
    grants = mispredicted_pair(initial)
    grants[3] = {2: addi(11, 3, 1)}
    grants[4] = {1: add(40, 11, 3)}
    ops = play(grants, initial=initial)
    assert (ops[(4, 1)].kind, ops[(4, 1)].value) == ("result", 11)


# COLLISIONS
def test_two_results_to_one_register():
    initial = {1: 1, 2: 2, 3: 100}
    grants = {0: {0: addi(10, 1, 0), 3: addi(10, 2, 0), 1: addi(10, 3, 0)}}
    for distance in range(1, 7):
        grants[distance] = {2: addi(20 + distance, 10, 0)}
    ops = play(grants, initial=initial)
    for distance in range(1, 7):
        assert ops[(distance, 2)].value == 2


def test_poison_follows_the_winning_lane():
    # Register 20: lane 0 good, lane 3 cancelled. Register 21: lane 1 cancelled, lane 2 good.
    initial = {1: 0x7000, 2: 0x1000, 3: 5}
    ops = play({
        0: {0: add(10, 1, 2)},
        1: {0: addi(20, 3, 1), 3: add(20, 10, 3), 1: add(21, 10, 3), 2: addi(21, 3, 2)},
        3: {0: add(30, 20, 3), 1: add(31, 21, 3)},
        6: {0: add(32, 20, 3), 1: add(33, 21, 3)},
    }, initial=initial)
    assert [ops[(1, lane)].kind for lane in range(4)] == ["result", "cancel", "result", "cancel"]
    assert cause_kinds(ops[(3, 0)]) == {(m.CANCELLED_LINK, 2)}
    assert (ops[(3, 1)].kind, ops[(3, 1)].value) == ("result", 12)
    assert cause_kinds(ops[(6, 0)]) == {(m.POISON, 5)}
    assert (ops[(6, 1)].kind, ops[(6, 1)].value) == ("result", 12)


def test_two_loads_to_one_register():
    ops = play({2: {0: addi(20, 7, 0)}}, loads={1: {0: (7, 0xAA), 1: (7, 0xBB)}}, initial={7: 0})
    assert ops[(2, 0)].value == 0xBB


def test_load_wins_over_a_cancelled_result():
    # B (cycle 1, cancelled) writes register 11 at the end of cycle 7, as does a load on ldwb_ in 6.
    initial = {}
    grants = mispredicted_pair(initial)
    grants[6] = {2: addi(40, 11, 1)}
    grants[7] = {2: addi(41, 11, 1)}
    ops = play(grants, loads={6: {0: (11, 0x77)}}, initial=initial)
    assert ops[(1, 0)].kind == "cancel"
    assert (ops[(6, 2)].kind, ops[(6, 2)].value) == ("result", 0x78)
    assert (ops[(7, 2)].kind, ops[(7, 2)].value) == ("result", 0x78)


def test_load_clears_poison():
    # B (cycle 1, cancelled) poisons register 11 at the end of cycle 7. A load on ldwb_ in cycle 10
    # clears it at the end of cycle 11.
    initial = {}
    grants = mispredicted_pair(initial)
    grants[8] = {1: addi(40, 11, 1)}
    grants[10] = {1: addi(41, 11, 1)}
    ops = play(grants, loads={10: {1: (11, 0x77)}}, initial=initial)
    assert cause_kinds(ops[(8, 1)]) == {(m.POISON, 7)}
    assert (ops[(10, 1)].kind, ops[(10, 1)].value) == ("result", 0x78)


def test_load_in_the_read_cycle_is_not_bypassed():
    # A result written in the read cycle is seen, a load written in it is not.
    initial = {1: 1, 7: 0x10}
    ops = play({0: {0: addi(10, 1, 0x20)}, 3: {1: add(20, 10, 7)}}, loads={5: {1: (7, 0x99)}}, initial=initial)
    assert ops[(3, 1)].value == 0x21 + 0x10


# SPECIFIERS AT OR ABOVE PREG_COUNT
BEYOND = m.PREG_COUNT + 8


def test_source_bits_above_the_port_are_ignored():
    ops = play({0: {0: add(10, 72 | 0x80, 1)}}, initial={72: 5, 1: 1})
    assert (ops[(0, 0)].kind, ops[(0, 0)].value) == ("result", 6)


def test_destination_beyond_the_file_writes_nothing():
    alias = BEYOND % 64
    ops = play({0: {0: addi(BEYOND, 1, 0x30)}, 9: {1: addi(20, alias, 0), 2: addi(21, BEYOND, 0)}},
               initial={1: 1, alias: 0x44})
    producer = ops[(0, 0)]
    assert (producer.kind, producer.dest, producer.value, producer.width) == ("result", BEYOND, 0x31, m.WIDTH_8)
    assert (ops[(9, 1)].kind, ops[(9, 1)].value) == ("result", 0x44)
    assert (ops[(9, 2)].kind, ops[(9, 2)].value) == ("result", None)


def test_source_beyond_the_file_has_no_value_and_no_poison():
    ops = play({0: {0: add(10, BEYOND, 1)}}, initial={1: 1})
    assert (ops[(0, 0)].kind, ops[(0, 0)].value, ops[(0, 0)].dest) == ("result", None, 10)


def test_source_beyond_the_file_links_to_its_producer():
    # P writes a 32-bit result to a register beyond the file, predicted 16 bits.
    initial = {1: 0x7FFF_FFF0}
    ops = play({
        0: {0: addi(BEYOND, 1, 0x20)},
        1: {1: addi(BEYOND + 1, BEYOND, 1)},
        3: {2: addi(30, BEYOND + 1, 1)},
        10: {3: addi(31, BEYOND + 1, 1)},
    }, initial=initial)
    assert ops[(0, 0)].mispredicted
    assert cause_kinds(ops[(1, 1)]) == {(m.WIDE_LINK, 1)}
    assert cause_kinds(ops[(3, 2)]) == {(m.CANCELLED_LINK, 2)}
    assert (ops[(10, 3)].kind, ops[(10, 3)].value) == ("result", None)


def test_load_beyond_the_file_writes_nothing():
    alias = BEYOND % 64
    ops = play({3: {0: addi(20, alias, 0)}}, loads={0: {0: (BEYOND, 0x99)}}, initial={alias: 0x44})
    assert ops[(3, 0)].value == 0x44


def test_load_wider_than_the_port_is_refused():
    with pytest.raises(ValueError):
        play({0: {0: add(10, 1, 1)}}, loads={0: {0: (1 << 8, 1)}}, initial={1: 1})


# CASE FILES
def test_alu_vector_file():
    lines = gen_cases.read_cases(gen_cases.CASES_DIR / gen_cases.VECTOR_FILE)
    assert len(lines) == gen_cases.VECTOR_COUNT
    pairs, widths, shifts = set(), set(), set()
    for line in lines:
        assert len(line) == gen_cases.VECTOR_DIGITS
        selector, a, b, result, width = (int(line[i:j], 16) for i, j in ((0, 2), (2, 18), (18, 34), (34, 50), (50, 52)))
        lane, opcode = selector >> 6, selector & 0x1F
        assert selector & 0x20 == 0
        assert m.execute(opcode, a, b, lane) == result
        assert m.width_class(result) == width
        pairs.add((lane, opcode))
        widths.add(width)
        if lane < m.SHIFT_LANES and opcode in m.SHIFT_OPCODES:
            shifts.add((lane, opcode, b & (63 if opcode <= m.OP_SRA else 31)))
    assert len(pairs) == m.LANES * m.OPCODE_COUNT
    assert widths == {0, 1, 2, 3}
    assert len(shifts) == m.SHIFT_LANES * 3 * (64 + 32)


def test_replay_trace_file():
    lines = gen_cases.read_cases(gen_cases.CASES_DIR / gen_cases.TRACE_FILE)
    assert len(lines) == gen_cases.TRACE_LINES
    assert all(len(line) == gen_cases.TRACE_DIGITS for line in lines)
    rows = [gen_cases.unpack_line(line) for line in lines]
    grants = [row[0] for row in rows]
    loads = [row[1] for row in rows]
    operations = m.run(grants, loads)
    for cycle, (row, reported) in enumerate(zip(rows, operations)):
        assert list(row[2]) == [gen_cases.expectation(op) for op in reported], f"line {cycle}"
    problems, stats = gen_cases.check_trace(grants, operations, loads)
    assert problems == []
    assert stats["results"] + stats["cancels"] == stats["grants"]


def test_case_files_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    for name in (gen_cases.VECTOR_FILE, gen_cases.TRACE_FILE):
        assert (tmp_path / name).read_text() == (gen_cases.CASES_DIR / name).read_text(), name
