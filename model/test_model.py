# Tests of the model, the assembler and the cases

import filecmp
import os
import shutil
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases  # noqa: E402
import qiu_asm  # noqa: E402
import qiu_model  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = sorted(gen_cases.CASES)

# Bench budget for all cases together, in core cycles
CYCLE_BUDGET = 760000


def words(source):
    return qiu_asm.assemble(source).words


def run(source, **options):
    return qiu_model.simulate(words(source), **options)


# Encodings, computed by hand from the RV32I base formats
@pytest.mark.parametrize("text, expected", [
    ("addi x1, x0, 1", 0x00100093),
    ("add x3, x1, x2", 0x002081B3),
    ("sub x5, x6, x7", 0x407302B3),
    ("srai x4, x4, 3", 0x40325213),
    ("lw x6, 4(x1)", 0x0040A303),
    ("sw x6, 8(x2)", 0x00612423),
    ("sb x5, -1(x3)", 0xFE518FA3),
    ("lui x5, 0x12345", 0x123452B7),
    ("auipc x7, 1", 0x00001397),
    ("jalr x0, 12(x5)", 0x00C28067),
    ("ecall", 0x00000073),
    ("ebreak", 0x00100073),
])
def test_rv32i_encoding(text, expected):
    assert words(text) == [expected]


def test_branch_and_jump_offsets():
    program = qiu_asm.assemble("start:\n nop\n beq x1, x2, start\n jal x1, end\n nop\nend:\n bne x1, x0, start\n")
    assert program.words[1] == 0xFE208EE3
    assert program.words[2] == 0x008000EF
    assert program.words[4] == 0xFE0098E3
    assert program.labels == {"start": 0, "end": 16}


# Quantum encodings, from the field table of the specification
@pytest.mark.parametrize("text, expected", [
    ("qwait 100", (100 << 15) | 0x0B),
    ("qwait 131071", (131071 << 15) | 0x0B),
    ("qcw 0x83, 0x20, 1", (0x83 << 24) | (0x20 << 17) | (1 << 15) | (1 << 12) | 0x0B),
    ("qpcw1 0x31, 0x01, 0, 5", (0x31 << 24) | (1 << 17) | (2 << 12) | (5 << 7) | 0x0B),
    ("qpcw0 0x41, 0x3f, 3, 23", (0x41 << 24) | (0x3F << 17) | (3 << 15) | (3 << 12) | (23 << 7) | 0x0B),
    ("qmeas 0x08, 2, 2", (0x08 << 24) | (2 << 17) | (2 << 15) | (4 << 12) | 0x0B),
    ("qfbr x6, 0x04, 1", (0x04 << 24) | (1 << 17) | (5 << 12) | (6 << 7) | 0x0B),
    ("qwaitr x9", (9 << 15) | (6 << 12) | 0x0B),
    ("qcwr x10, x11, 3", (3 << 25) | (11 << 20) | (10 << 15) | (7 << 12) | 0x0B),
])
def test_quantum_encoding(text, expected):
    assert words(text) == [expected]


def test_quantum_decode():
    instruction = qiu_model.decode(words("qmeas 0x81, 2, 3")[0])
    assert instruction.kind == "qmeas" and instruction.pre == 3
    assert instruction.qubits == (1 << 16) | (1 << 23)
    assert qiu_model.decode(words("qmeas 0xff, 3, 0")[0]).qubits == 0
    assert qiu_model.decode(words("qwaitr x5")[0]).sources == (5,)
    instruction = qiu_model.decode(words("qcwr x6, x7, 2")[0])
    assert instruction.kind == "qcwr" and instruction.sources == (6, 7) and instruction.pre == 2

    # Strict decoding
    for word in (0x022081B3, 0x00002073, 0x00100173, 0x0000007F, 0x40209093, 0x4020F1B3, 0x0000200F):
        assert qiu_model.decode(word).kind == "illegal", hex(word)


@pytest.mark.parametrize("text", [
    "addi x32, x0, 1", "addi x1, x0, 2048", "qwait 131072", "qcw 0x100, 1, 0",
    "qcw 1, 0x80, 0", "qcw 1, 1, 4", "qpcw1 1, 1, 0, 32", "frob x1", "beq x1, x2, nowhere",
])
def test_assembler_rejects(text):
    with pytest.raises(qiu_asm.AssemblyError):
        qiu_asm.assemble(text)


def test_li_and_alignment():
    program = qiu_asm.assemble("li x5, 0x12345fff\nli x6, -5\n.p2align 4\nend: ebreak\n")
    assert program.words[:3] == [0x123462B7, 0xFFF28293, 0xFFB00313]
    assert program.labels["end"] == 16
    assert program.words[3] == 0x00000013


# Classical execution
def test_classical_results():
    outcome = run("""
        li x1, -8
        li x2, 3
        sra x3, x1, x2
        srl x4, x1, x2
        slt x5, x1, x2
        sltu x6, x1, x2
        sub x7, x2, x1
        li x8, 0x80
        sw x1, 0(x0)
        sb x8, 1(x0)
        lb x9, 1(x0)
        lbu x10, 1(x0)
        sh x2, 6(x0)
        lh x11, 2(x0)
        lw x12, 1028(x0)
        ebreak
    """)
    registers = outcome.registers
    assert registers[3] == 0xFFFFFFFF
    assert registers[4] == 0x1FFFFFFF
    assert registers[5] == 1 and registers[6] == 0
    assert registers[7] == 11
    assert outcome.dmem[0] == 0xFFFF80F8
    assert registers[9] == 0xFFFFFF80 and registers[10] == 0x80
    assert registers[11] == 0xFFFFFFFF
    assert outcome.dmem[1] == 0x00030000 and registers[12] == 0x00030000


def test_halt_on_illegal_and_ebreak():
    outcome = run("nop\n.word 0x022081b3\nebreak\n")
    assert outcome.halt_pc == 4 and outcome.sticky == qiu_model.STICKY_ILLEGAL
    outcome = run("nop\nnop\necall\n")
    assert outcome.halt_pc == 8 and outcome.sticky == 0


# Issue timing estimate
def test_dual_issue_rate():
    pairs = "".join("addi x1, x1, 1\nqcw 0, 0, 1\n" for _ in range(100))
    outcome = run(".p2align 4\n" + pairs + "ebreak\n")
    cycles = [cycle for _, cycle in outcome.issued]
    assert cycles[-1] - cycles[0] == 99

    singles = "".join("addi x1, x1, 1\n" for _ in range(100))
    outcome = run(singles + "ebreak\n")
    cycles = [cycle for _, cycle in outcome.issued]
    assert cycles[-1] - cycles[0] == 99 and len(cycles) == 100


def test_taken_branch_flushes_younger_of_pair():
    outcome = run("""
        li x1, 3
        qwait 40
        .p2align 4
    top:
        addi x1, x1, -1
        qwait 0
        bne x1, x0, top
        qcw 0x21, 1, 1
        ebreak
    """)
    assert outcome.played == [(1, 41, 0x21)]


# Queues and feedback
def test_register_forms():
    outcome = run("""
        li x5, 0x1225
        li x6, 0xff0c
        li x7, 40
        qwaitr x7
        qcwr x5, x6, 2
        ebreak
    """)
    assert outcome.played == [(3, 42, 0x25), (4, 42, 0x25)]


def test_targets_ignore_low_bits():
    outcome = run("""
        li x5, 1
        auipc x6, 0
        jalr x0, 14(x6)
        li x5, 2
        sw x5, 0(x0)
        ebreak
    """)
    assert outcome.dmem[0] == 1


def test_seventh_queue():
    # Mask bit 6 selects queue 7, from the word and from rs2 of qcwr
    outcome = run("qwait 50\nqcw 0x17, 0x40, 1\nli x5, 0x144\nli x6, 0x7f\nqcwr x5, x6, 1\nebreak\n")
    assert outcome.played == [(7, 51, 0x17)] + [(queue, 52, 0x44) for queue in range(1, 8)]

    # A readout codeword on queue 7 measures nothing, because only queue 6 drives the discriminator
    outcome = run("qwait 50\nqcw 0x83, 0x40, 1\nebreak\n")
    assert outcome.played == [(7, 51, 0x83)] and outcome.measured.get(3, 0) == 0


def test_codeword_plays_at_stamp():
    outcome = run("qwait 50\nqcw 0x12, 0x05, 1\nqcw 0x13, 0x01, 2\nebreak\n")
    assert outcome.played == [(1, 51, 0x12), (3, 51, 0x12), (1, 53, 0x13)]
    assert outcome.idle_cycle == 59


def test_drain_end_after_queues_and_results():
    # The last entry has stamp 101, so the timeline stops at 107
    words = qiu_asm.assemble("qwait 100\nqcw 0x11, 0x01, 1\nebreak\n").words
    outcome, problems = qiu_model.check_case(words, None, 1, {})
    assert problems == [] and outcome.exact_idle == 107

    # The readout plays in 102, so the result is at the port in 142 and the timeline stops at 148
    words = qiu_asm.assemble("qwait 100\nqmeas 0x01, 0, 0\nqcw 0x80, 0x20, 1\nebreak\n").words
    outcome, problems = qiu_model.check_case(words, None, 40, {0: [1]})
    assert problems == [] and outcome.exact_idle == 148

    # Issue sets the end of a program without queued codewords
    words = qiu_asm.assemble("li x1, 5\nqwait 10\nebreak\n").words
    outcome, problems = qiu_model.check_case(words, None, 1, {})
    assert problems == [] and outcome.exact_idle is None


def test_late_and_equal_stamps():
    outcome = run("qcw 0x11, 1, 0\nqwait 50\nqcw 0x12, 2, 1\nqcw 0x13, 2, 0\nebreak\n")
    assert outcome.played == [(2, 51, 0x12)]
    assert (outcome.late, outcome.pended, outcome.sticky) == (2, 0, qiu_model.STICKY_LATE)


def feedback_program(offset, polarity):
    return """
        qwait 60
        qmeas 0x02, 0, 0
        qcw 0x81, 0x20, 1
        qwait %d
        qpcw%d 0x55, 0x01, 0, 1
        ebreak
    """ % (1 + 5 + offset, polarity)


@pytest.mark.parametrize("offset, bit, polarity, played, pended", [
    (3, 1, 1, True, 0),
    (2, 1, 1, False, 1),
    (3, 0, 1, False, 0),
    (3, 0, 0, True, 0),
    (20, 1, 1, True, 0),
])
def test_feedback_bound(offset, bit, polarity, played, pended):
    # The readout codeword plays in 62, so the result is at the port in 62 + 5
    outcome = run(feedback_program(offset, polarity), delay=5, results={1: [bit]})
    result_cycle = 62 + 5
    expected = [(6, 61, 0x81)] + ([(1, result_cycle + offset, 0x55)] if played else [])
    assert outcome.played == expected
    assert outcome.pended == pended


def test_pending_predicate_and_interlock():
    outcome = run("""
        qwait 40
        qmeas 0x01, 0, 0
        qcw 0x80, 0x20, 1
        qpcw1 0x21, 0x01, 3, 0
        qfbr x5, 0x01, 0
        sw x5, 0(x0)
        ebreak
    """, delay=30, results={0: [1]})
    assert outcome.pended == 1 and outcome.dmem[0] == 1
    stored = [cycle for pc, cycle in outcome.issued if pc == 16][0]
    assert stored >= 41 + 1 + 30 + 2


def test_run_ahead_limit_stalls_issue():
    source = "qwait 100\n" + "qwait 10000\n" * 14 + "qcw 0x22, 0x02, 1\nebreak\n"
    outcome = run(source)
    assert outcome.played == [(2, 140101, 0x22)]
    issued = [cycle for pc, cycle in outcome.issued if pc == 60][0]
    assert 140100 - issued < qiu_model.RUN_AHEAD_LIMIT


def test_margin_check_reports_close_entries():
    outcome = run("qwait 10\nqcw 0x11, 1, 1\nebreak\n")
    assert outcome.violations
    outcome = run("qwait 40\nqcw 0x11, 1, 1\nebreak\n")
    assert not outcome.violations


def test_pending_forever_is_a_deadlock():
    with pytest.raises(qiu_model.ModelError):
        run("qwait 40\nqmeas 0x01, 0, 0\nebreak\n")


# Queue depth
def stream_issue(depth, count=600):
    # One qcw a cycle into queue 1, stamped far ahead, then the cycles in which they issued
    outcome = run("qwait 2000\n" + "qcw 0x01, 0x01, 1\n" * count + "ebreak\n", depth=depth)
    return [cycle for pc, cycle in outcome.issued if 4 <= pc < 4 + 4 * count], outcome


@pytest.mark.parametrize("depth", qiu_model.QUEUE_DEPTHS)
def test_stream_stalls_at_the_depth(depth):
    # Three writes are still uncounted at the last issue, so the queue peaks at exactly the depth
    cycles, outcome = stream_issue(depth)
    first_gap = next(index for index in range(1, len(cycles)) if cycles[index] != cycles[index - 1] + 1)
    assert first_gap == depth

    # Issue resumes once four entries have played, and every entry plays in stamp order
    assert cycles[depth] == 2001 + 4
    assert outcome.played == [(1, 2001 + index, 0x01) for index in range(600)]


def test_depth_argument():
    with pytest.raises(qiu_model.ModelError):
        run("ebreak\n", depth=300)
    assert qiu_model.main(["--depth", "512", os.path.join(CASES, "depth_512")]) == 0
    assert qiu_model.main(["--depth", "256", os.path.join(CASES, "depth_512")]) == 1
    with pytest.raises(SystemExit):
        qiu_model.main(["--depth", "300", os.path.join(CASES, "depth_256")])


@pytest.mark.parametrize("depth", qiu_model.QUEUE_DEPTHS)
def test_depth_case(depth):
    folder = os.path.join(CASES, "depth_%d" % depth)
    expect = qiu_model.read_expect(os.path.join(folder, "expect.txt"))
    assert expect["depth"] == depth

    # The words read at the stall hold the round of each slot's last store: the fill entries
    # and the 8 entries ahead of them make up the depth
    stalled = expect["stalled"]
    assert len({cycle for cycle, _, _ in stalled}) == 1 and len(stalled) == 16
    assert 8 + sum(value for _, _, value in stalled) == depth

    # The case for the other depth fails on this one's model
    with pytest.raises(qiu_model.ModelError):
        qiu_model.compare_case(folder, 768 - depth)


def test_compare_case_finds_a_wrong_stalled_word(tmp_path):
    copy = tmp_path / "depth_256"
    shutil.copytree(os.path.join(CASES, "depth_256"), copy)
    text = (copy / "expect.txt").read_text()
    line = [line for line in text.splitlines() if line.startswith("stalled ")][7]
    fields = line.split()
    wrong = "stalled %s %s %08x" % (fields[1], fields[2], int(fields[3], 16) + 1)
    (copy / "expect.txt").write_text(text.replace(line, wrong))
    _, differences = qiu_model.compare_case(str(copy), 256)
    assert differences and "dmem[7]" in differences[0]


@pytest.mark.parametrize("name", [name for name in CASE_NAMES if not name.startswith("depth_")])
def test_case_holds_at_every_depth(name):
    # The derivative runs the base's cases, so each must give the same result at 512
    for depth in qiu_model.QUEUE_DEPTHS:
        _, differences = qiu_model.compare_case(os.path.join(CASES, name), depth)
        assert differences == [], depth


# Generated cases
def test_cases_exist():
    for name in CASE_NAMES:
        assert os.path.isfile(os.path.join(CASES, name, "expect.txt")), name


def test_back_to_back_waits_are_held():
    outcome = run("qwait 1\nqwait 1\nqwait 1\nebreak\n")
    cycles = [cycle for _, cycle in outcome.issued]
    assert cycles[1] - cycles[0] == 3 and cycles[2] - cycles[1] == 3


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_is_consistent(name):
    folder = os.path.join(CASES, name)
    for file_name in ("program.hex", "dmem.hex", "expect.txt", "program.s"):
        with open(os.path.join(folder, file_name)) as handle:
            assert "Generated by tests/gen_cases.py" in handle.readline()
    program = qiu_model.read_hex(os.path.join(folder, "program.hex"))
    assert 0 < len(program) <= qiu_model.IMEM_WORDS
    assert len(qiu_model.read_hex(os.path.join(folder, "dmem.hex"))) == qiu_model.DMEM_WORDS
    with open(os.path.join(folder, "program.s")) as handle:
        assert qiu_asm.assemble(handle.read().split("\n", 1)[1]).words == program

    expect = qiu_model.read_expect(os.path.join(folder, "expect.txt"))
    stamps = [(stamp, queue) for queue, stamp, _ in expect["cw"]]
    assert stamps == sorted(stamps)
    for queue, stamp, codeword in expect["cw"]:
        assert 1 <= queue <= qiu_model.NUM_QUEUES
        if queue == qiu_model.READOUT_QUEUE and codeword & 0x80:
            assert codeword & 0x1F < qiu_model.NUM_QUBITS
    assert expect["cycles"] and expect["halt_pc"] is not None and expect["count"] is not None

    outcome, differences = qiu_model.compare_case(folder, expect["depth"] or qiu_model.QUEUE_DEPTH)
    assert differences == []


def test_compare_case_finds_a_wrong_expectation(tmp_path):
    copy = tmp_path / "feedback"
    shutil.copytree(os.path.join(CASES, "feedback"), copy)
    text = (copy / "expect.txt").read_text()
    first = [line for line in text.splitlines() if line.startswith("cw ")][1]
    queue, stamp = first.split()[1:3]
    (copy / "expect.txt").write_text(text.replace(first, "cw %s %d %s" % (queue, int(stamp) + 1, first.split()[3])))
    _, differences = qiu_model.compare_case(str(copy))
    assert differences


@pytest.mark.parametrize("depth", qiu_model.QUEUE_DEPTHS)
def test_cases_fit_the_bench_budget(depth):
    # Each level runs the cases of every depth and its own depth case
    total = 0
    for name in CASE_NAMES:
        expect = qiu_model.read_expect(os.path.join(CASES, name, "expect.txt"))
        if expect["depth"] not in (None, depth):
            continue
        total += max(stamp for _, stamp, _ in expect["cw"]) if expect["cw"] else 0
    assert total < CYCLE_BUDGET


def test_generator_reproduces_cases(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "tests", "gen_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    for name in CASE_NAMES:
        comparison = filecmp.dircmp(os.path.join(CASES, name), str(tmp_path / name))
        assert not comparison.diff_files and not comparison.left_only and not comparison.right_only, name


# Repeated stamps, with the outcomes that the specification gives
def test_repeated_stamp_is_dropped_at_its_write():
    source = "qwait 60\nqcw 0x01, 0x01, 0\nqcw 0x02, 0x01, 0\n"
    source += "".join("qcw 0x%02x, 0x01, 1\n" % (0x10 + index) for index in range(10)) + "ebreak\n"
    outcome = run(source)
    assert outcome.played == [(1, 60, 0x01)] + [(1, 61 + index, 0x10 + index) for index in range(10)]
    assert (outcome.late, outcome.sticky) == (1, qiu_model.STICKY_LATE)


def test_repeated_stamps_on_every_queue():
    outcome = run("""
        qwait 40
        qcw 0x10, 0x7F, 0
        qcw 0x11, 0x7F, 0
        qcw 0x12, 0x01, 1
        qcw 0x13, 0x01, 0
        qcw 0x14, 0x01, 0
        qwait 20
        qpcw1 0x15, 0x7F, 0, 30
        qpcw0 0x16, 0x7F, 0, 25
        ebreak
    """)
    expected = [(queue, 40, 0x10) for queue in range(1, 8)] + [(1, 41, 0x12)]
    expected += [(queue, 61, 0x15) for queue in range(1, 8)]
    assert outcome.played == expected
    assert outcome.late == 16


def test_late_mix_follows_the_nominal_timing():
    # The case's leads lie inside the model's margin, so only the nominal estimate is held to it
    folder = os.path.join(CASES, "late_mix")
    expect = qiu_model.read_expect(os.path.join(folder, "expect.txt"))
    outcome = qiu_model.simulate(qiu_model.read_hex(os.path.join(folder, "program.hex")),
                                 qiu_model.read_hex(os.path.join(folder, "dmem.hex")),
                                 expect["delay"], expect["results"])
    assert sorted(expect["cw"], key=lambda item: (item[1], item[0])) == outcome.played
    assert (outcome.late, outcome.pended) == expect["count"]
    assert outcome.idle_cycle == expect["timeline"]
    margins = ("cycles from its write", "follows a late entry too closely")
    assert all(any(margin in text for margin in margins) for text in outcome.violations)


# Drops count in the cycle that the specification gives: a repeated stamp in its write-bus
# cycle, a late head entry in the cycle of its judgement, both of one cycle together
def test_late_counts_by_cycle():
    source = "qwait 40\nqcw 0xa5, 0x40, 0\nli x5, 16\nspin:\naddi x5, x5, -1\nbne x5, x0, spin\n"
    source += "qcw 0x01, 0x7f, 1\nqcw 0x02, 0x7f, 1\n"
    source += "".join("qcw 0x%02x, 0x7f, 0\n" % (0x10 + index) for index in range(10)) + "ebreak\n"
    steps = run(source).late_steps()
    first = steps[0][0]
    assert steps == [(first, 7), (first + 1, 21)] + [(first + 2 + index, 28 + 7 * index) for index in range(9)]
