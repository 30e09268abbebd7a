#!/usr/bin/env python3
# Reference model of the quantum instruction unit

import argparse
import heapq
import os
import random
import sys
from collections import deque, namedtuple

NUM_QUEUES = 7
READOUT_QUEUE = 6
NUM_QUBITS = 24
QUEUE_DEPTH = 256
QUEUE_DEPTHS = (256, 512)
MIN_FREE_ENTRIES = 4
# IS counts a queue write from the fourth cycle after the write's issue
UNCOUNTED_WRITES = 3
RUN_AHEAD_LIMIT = 131040
LATE_LEAD = 4
STAMP_MASK = (1 << 18) - 1
HALF_STAMP_RANGE = 1 << 17
WORD_MASK = 0xFFFFFFFF
COUNT_LIMIT = 65535
IMEM_WORDS = 2048
DMEM_WORDS = 256

# A quantum effect must lie this many cycles away from any timing estimate
MARGIN = 24

STICKY_LATE = 1
STICKY_PRED_PENDING = 2
STICKY_ILLEGAL = 4

OPCODE_LOAD = 0b0000011
OPCODE_FENCE = 0b0001111
OPCODE_OP_IMM = 0b0010011
OPCODE_AUIPC = 0b0010111
OPCODE_STORE = 0b0100011
OPCODE_OP = 0b0110011
OPCODE_LUI = 0b0110111
OPCODE_BRANCH = 0b1100011
OPCODE_JALR = 0b1100111
OPCODE_JAL = 0b1101111
OPCODE_SYSTEM = 0b1110011
OPCODE_QUANTUM = 0b0001011

QUANTUM_KINDS = ("qwait", "qcw", "qpcw1", "qpcw0", "qmeas", "qfbr", "qwaitr", "qcwr")
CODEWORD_KINDS = ("qcw", "qpcw1", "qpcw0", "qcwr")
TIMING_KINDS = ("qwait", "qcw", "qpcw1", "qpcw0", "qmeas", "qwaitr", "qcwr")
WAIT_KINDS = ("qwait", "qwaitr")

Profile = namedtuple("Profile", "first_issue execute_offset branch_penalty load_use head_latency")

# Pipeline estimates: the nominal one follows the specification, the others bracket it
PROFILES = {
    "nominal": Profile(first_issue=2, execute_offset=2, branch_penalty=4, load_use=3, head_latency=2),
    "fast": Profile(first_issue=1, execute_offset=2, branch_penalty=3, load_use=2, head_latency=2),
    "slow": Profile(first_issue=5, execute_offset=3, branch_penalty=6, load_use=4, head_latency=5),
}


class ModelError(Exception):
    pass


class Instruction:
    __slots__ = ("word", "kind", "rd", "rs1", "rs2", "funct3", "immediate", "sources",
                 "interval", "codeword", "mask", "pre", "qubit", "qubits", "quantum")

    def __init__(self, word):
        self.word = word
        self.kind = "illegal"
        self.rd = (word >> 7) & 31
        self.rs1 = (word >> 15) & 31
        self.rs2 = (word >> 20) & 31
        self.funct3 = (word >> 12) & 7
        self.immediate = 0
        self.sources = ()
        self.interval = 0
        self.codeword = 0
        self.mask = 0
        self.pre = 0
        self.qubit = 31
        self.qubits = 0
        self.quantum = False

    def writes(self):
        if self.kind in ("alu", "lui", "auipc", "jal", "jalr", "load", "qfbr"):
            return self.rd
        return 0


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def named_qubits(qubit_mask, group):
    if group == 3:
        return 0
    return qubit_mask << (8 * group)


def decode(word):
    instruction = Instruction(word)
    opcode = word & 0x7F
    funct3 = instruction.funct3
    funct7 = word >> 25

    if opcode == OPCODE_OP:
        legal = funct7 == 0 or (funct7 == 0x20 and funct3 in (0, 5))
        if legal:
            instruction.kind = "alu"
            instruction.sources = (instruction.rs1, instruction.rs2)
    elif opcode == OPCODE_OP_IMM:
        legal = funct3 not in (1, 5) or funct7 == 0 or (funct3 == 5 and funct7 == 0x20)
        if legal:
            instruction.kind = "alu"
            instruction.immediate = sign_extend(word >> 20, 12)
            instruction.sources = (instruction.rs1,)
    elif opcode in (OPCODE_LUI, OPCODE_AUIPC):
        instruction.kind = "lui" if opcode == OPCODE_LUI else "auipc"
        instruction.immediate = word & 0xFFFFF000
    elif opcode == OPCODE_JAL:
        instruction.kind = "jal"
        offset = (((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) \
            | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1)
        instruction.immediate = sign_extend(offset, 21)
    elif opcode == OPCODE_JALR:
        if funct3 == 0:
            instruction.kind = "jalr"
            instruction.immediate = sign_extend(word >> 20, 12)
            instruction.sources = (instruction.rs1,)
    elif opcode == OPCODE_BRANCH:
        if funct3 not in (2, 3):
            instruction.kind = "branch"
            offset = (((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) \
                | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1)
            instruction.immediate = sign_extend(offset, 13)
            instruction.sources = (instruction.rs1, instruction.rs2)
    elif opcode == OPCODE_LOAD:
        if funct3 in (0, 1, 2, 4, 5):
            instruction.kind = "load"
            instruction.immediate = sign_extend(word >> 20, 12)
            instruction.sources = (instruction.rs1,)
    elif opcode == OPCODE_STORE:
        if funct3 in (0, 1, 2):
            instruction.kind = "store"
            instruction.immediate = sign_extend(((word >> 25) << 5) | ((word >> 7) & 31), 12)
            instruction.sources = (instruction.rs1, instruction.rs2)
    elif opcode == OPCODE_FENCE:
        if funct3 in (0, 1):
            instruction.kind = "fence"
    elif opcode == OPCODE_SYSTEM:
        if word == 0x00000073:
            instruction.kind = "ecall"
        elif word == 0x00100073:
            instruction.kind = "ebreak"
    elif opcode == OPCODE_QUANTUM:
        instruction.kind = QUANTUM_KINDS[funct3]
        instruction.quantum = True
        instruction.interval = (word >> 15) & 0x1FFFF
        instruction.codeword = (word >> 24) & 0xFF
        instruction.mask = (word >> 17) & 0x7F
        instruction.pre = (word >> 15) & 3
        if instruction.kind in ("qpcw1", "qpcw0"):
            instruction.qubit = instruction.rd
        if instruction.kind in ("qmeas", "qfbr"):
            instruction.qubits = named_qubits(instruction.codeword, (word >> 17) & 3)
        if instruction.kind == "qwaitr":
            instruction.sources = (instruction.rs1,)
        if instruction.kind == "qcwr":
            instruction.sources = (instruction.rs1, instruction.rs2)
            instruction.pre = (word >> 25) & 3
    return instruction


class Entry:
    __slots__ = ("stamp", "stored", "codeword", "polarity", "qubit", "available", "written_late",
                 "pc", "judged", "outcome", "exact", "issued")

    def __init__(self, stamp, stored, codeword, polarity, qubit, available, written_late, pc, issued):
        self.issued = issued
        self.stamp = stamp
        self.stored = stored
        self.codeword = codeword
        self.polarity = polarity
        self.qubit = qubit
        self.available = available
        self.written_late = written_late
        self.pc = pc
        self.judged = None
        self.outcome = None
        self.exact = True


class Outcome:
    def __init__(self):
        self.played = []
        self.dmem = []
        self.dmem_written = set()
        self.registers = []
        self.late = 0
        self.pended = 0
        self.sticky = 0
        self.halt_pc = 0
        self.halt_cycle = None
        self.idle_cycle = None
        self.exact_idle = None
        self.result_bits = 0
        self.measured = {}
        self.issued = []
        self.violations = []
        self.snapshots = {}
        # Timeline of the cycle of each drop counted late, as the documents give it: the
        # write-bus cycle of a repeated stamp, the judgement cycle of a head entry
        self.late_cycles = []

    def late_steps(self):
        """Return (cycle, late count after the cycle) for each cycle with a drop."""
        steps = []
        total = 0
        for cycle in sorted(set(self.late_cycles)):
            total = min(total + self.late_cycles.count(cycle), COUNT_LIMIT)
            steps.append((cycle, total))
        return steps

    def expectations(self):
        snapshots = tuple(sorted((cycle, tuple(words)) for cycle, words in self.snapshots.items()))
        return (tuple(self.played), tuple(self.dmem), self.late, self.pended, self.sticky, self.halt_pc, snapshots)


class Model:
    def __init__(self, words, dmem=None, delay=1, results=None, profile="nominal", start_pc=0,
                 registers=None, result_bits=0, num_queues=NUM_QUEUES, depth=QUEUE_DEPTH,
                 snapshots=()):
        if delay < 1:
            raise ModelError("readout delay must be at least 1")
        if depth not in QUEUE_DEPTHS:
            raise ModelError("queue depth %d is not one of %s" % (depth, QUEUE_DEPTHS))
        self.depth = depth
        self.snapshot_cycles = sorted(snapshots)
        self.imem = [decode(word) for word in words] + [decode(0)] * (IMEM_WORDS - len(words))
        self.dmem = list(dmem) if dmem else [0] * DMEM_WORDS
        self.delay = delay
        self.results = {qubit: list(bits) for qubit, bits in (results or {}).items()}
        self.profile = PROFILES[profile] if isinstance(profile, str) else profile
        self.num_queues = num_queues
        self.registers = list(registers) if registers else [0] * 32
        self.registers[0] = 0

        # Run control
        self.pc = start_pc & 0x1FFC
        self.running = True
        self.halt_pc = None
        self.fetch_ready = self.profile.first_issue

        # Issue bookkeeping
        self.register_ready = [0] * 32
        self.in_flight = []
        self.events = []
        self.sequence = 0

        # Timing state
        self.timing_point = 0
        self.visible_timing_point = 0

        # Feedback file, as bit masks
        self.result_bits = result_bits & ((1 << NUM_QUBITS) - 1)
        self.pending = 0
        self.predicate = 0
        self.stored_stamp = [None] * NUM_QUBITS
        self.previous = (self.result_bits, 0)
        self.result_history = {qubit: [] for qubit in range(NUM_QUBITS)}
        self.at_once = {qubit: [] for qubit in range(NUM_QUBITS)}
        self.result_consumed = {qubit: 0 for qubit in range(NUM_QUBITS)}

        # Queues, each empty from the cycle after its last judgment
        self.queues = [deque() for _ in range(num_queues)]
        self.queues_quiet_from = 0
        self.last_judged = [None] * num_queues
        # Queues that already hold an entry with the present TP
        self.stamp_taken = set()
        self.feedback_reads = []

        self.outcome = Outcome()

    # Event list, applied at the end of a cycle
    def schedule(self, cycle, kind, payload):
        self.sequence += 1
        order = {"stamp": 0, "result": 1, "quantum": 2}[kind]
        heapq.heappush(self.events, (cycle, order, self.sequence, kind, payload))

    def violation(self, text):
        self.outcome.violations.append(text)

    # Classical execution
    def execute(self, instruction, pc, cycle):
        registers = self.registers
        kind = instruction.kind
        first = registers[instruction.rs1]
        second = registers[instruction.rs2]
        result = None
        next_pc = (pc + 4) & WORD_MASK
        taken = False

        if kind == "alu":
            if instruction.word & 0x7F == OPCODE_OP_IMM:
                second = instruction.immediate & WORD_MASK
                if instruction.funct3 in (1, 5):
                    second = instruction.rs2
            result = alu(instruction.funct3, instruction.word >> 25, first, second,
                         instruction.word & 0x7F == OPCODE_OP)
        elif kind == "lui":
            result = instruction.immediate
        elif kind == "auipc":
            result = (pc + instruction.immediate) & WORD_MASK
        elif kind == "jal":
            result = next_pc
            next_pc = (pc + instruction.immediate) & WORD_MASK & ~3
            taken = True
        elif kind == "jalr":
            result = next_pc
            next_pc = (first + instruction.immediate) & WORD_MASK & ~3
            taken = True
        elif kind == "branch":
            if branch_taken(instruction.funct3, first, second):
                next_pc = (pc + instruction.immediate) & WORD_MASK & ~3
                taken = True
        elif kind == "load":
            result = self.load(instruction.funct3, (first + instruction.immediate) & WORD_MASK)
        elif kind == "store":
            self.store(instruction.funct3, (first + instruction.immediate) & WORD_MASK, second)

        if result is not None and instruction.rd:
            registers[instruction.rd] = result & WORD_MASK
        return next_pc, taken

    def load(self, funct3, address):
        word = self.dmem[(address >> 2) & 0xFF]
        if funct3 in (0, 4):
            value = (word >> (8 * (address & 3))) & 0xFF
            return sign_extend(value, 8) & WORD_MASK if funct3 == 0 else value
        if funct3 in (1, 5):
            value = (word >> (16 * ((address >> 1) & 1))) & 0xFFFF
            return sign_extend(value, 16) & WORD_MASK if funct3 == 1 else value
        return word

    def store(self, funct3, address, value):
        index = (address >> 2) & 0xFF
        word = self.dmem[index]
        if funct3 == 0:
            shift = 8 * (address & 3)
            word = (word & ~(0xFF << shift)) | ((value & 0xFF) << shift)
        elif funct3 == 1:
            shift = 16 * ((address >> 1) & 1)
            word = (word & ~(0xFFFF << shift)) | ((value & 0xFFFF) << shift)
        else:
            word = value
        self.dmem[index] = word & WORD_MASK
        self.outcome.dmem_written.add(index)

    # Issue decision
    def stall_hint(self, instruction, cycle, paired_with=None):
        for source in instruction.sources:
            if source and self.register_ready[source] > cycle:
                return self.register_ready[source]
        if not instruction.quantum or instruction.kind == "illegal":
            return None
        kind = instruction.kind

        if kind in ("qmeas", "qfbr"):
            flying = 0
            for operation in self.in_flight:
                if operation[2].kind == "qmeas":
                    flying |= operation[2].qubits
            if instruction.qubits & (self.pending | flying):
                return float("inf")

        if kind in TIMING_KINDS:
            for operation in self.in_flight:
                if operation[2].kind in WAIT_KINDS:
                    return operation[1] + 1
            lead = (self.visible_timing_point - cycle) & WORD_MASK
            if lead < (1 << 31) and lead >= RUN_AHEAD_LIMIT:
                if self.in_flight:
                    return float("inf")
                return cycle + lead - RUN_AHEAD_LIMIT + 1

        # IS sees the entries issued up to four cycles ago that have not yet left the head
        if kind in CODEWORD_KINDS:
            queues = range(self.num_queues) if kind == "qcwr" else self.selected_queues(instruction)
            for queue in queues:
                counted = len(self.queues[queue])
                for entry in reversed(self.queues[queue]):
                    if entry.issued < cycle - UNCOUNTED_WRITES:
                        break
                    counted -= 1
                if self.depth - counted < MIN_FREE_ENTRIES:
                    return float("inf")
        return None

    def selected_queues(self, instruction, mask=None):
        mask = instruction.mask if mask is None else mask
        return [queue for queue in range(self.num_queues) if mask >> queue & 1]

    def issue(self, instruction, pc, cycle):
        self.outcome.issued.append((pc, cycle))
        if instruction.quantum:
            execute_cycle = cycle + self.profile.execute_offset
            if instruction.kind == "qfbr":
                value = self.result_bits_at(execute_cycle)
                value = (value & instruction.qubits) >> (8 * ((instruction.word >> 17) & 3))
                if instruction.rd:
                    self.registers[instruction.rd] = value
                    self.register_ready[instruction.rd] = cycle + 1
                self.feedback_reads.append((pc, execute_cycle, instruction.qubits))
            # Register forms read their operands in program order
            mask = instruction.mask
            codeword = instruction.codeword
            interval = instruction.interval
            if instruction.kind == "qcwr":
                codeword = self.registers[instruction.rs1] & 0xFF
                mask = self.registers[instruction.rs2] & 0x7F
            elif instruction.kind == "qwaitr":
                interval = self.registers[instruction.rs1] & 0x1FFFF
            operation = (cycle, execute_cycle, instruction, pc, mask, codeword, interval)
            self.in_flight.append(operation)
            self.schedule(execute_cycle, "quantum", operation)
            return (pc + 4) & WORD_MASK, False

        next_pc, taken = self.execute(instruction, pc, cycle)
        destination = instruction.writes()
        if destination:
            delay = self.profile.load_use if instruction.kind == "load" else 1
            self.register_ready[destination] = cycle + delay
        return next_pc, taken

    def result_bits_at(self, cycle):
        # Apply every result that the feedback file holds by then
        value = self.result_bits
        for event in sorted(self.events):
            if event[3] == "result" and event[0] < cycle:
                qubit, bit = event[4]
                value = (value & ~(1 << qubit)) | (bit << qubit)
        return value

    def halt(self, pc, cycle):
        self.running = False
        self.halt_pc = pc
        self.outcome.halt_cycle = cycle

    def try_issue(self, cycle):
        if cycle < self.fetch_ready:
            return self.fetch_ready
        pc = self.pc
        older = self.imem[(pc >> 2) & (IMEM_WORDS - 1)]
        if older.kind in ("ecall", "ebreak", "illegal"):
            if older.kind == "illegal":
                self.outcome.sticky |= STICKY_ILLEGAL
            self.halt(pc, cycle)
            return None
        hint = self.stall_hint(older, cycle)
        if hint is not None:
            return hint

        next_pc, taken = self.issue(older, pc, cycle)
        if taken:
            self.pc = next_pc
            self.fetch_ready = cycle + 1 + self.profile.branch_penalty
            return self.fetch_ready
        self.pc = next_pc

        # Pair the younger instruction when the line holds it
        if (pc >> 2) & 3 == 3:
            return cycle + 1
        younger = self.imem[(next_pc >> 2) & (IMEM_WORDS - 1)]
        if younger.kind in ("ecall", "ebreak", "illegal"):
            if older.quantum:
                if younger.kind == "illegal":
                    self.outcome.sticky |= STICKY_ILLEGAL
                self.halt(next_pc, cycle)
                return None
            return cycle + 1
        if younger.quantum == older.quantum:
            return cycle + 1
        written = older.writes()
        if written and written in younger.sources:
            return cycle + 1
        if self.stall_hint(younger, cycle) is not None:
            return cycle + 1
        final_pc, taken = self.issue(younger, next_pc, cycle)
        self.pc = final_pc
        if taken:
            self.fetch_ready = cycle + 1 + self.profile.branch_penalty
            return self.fetch_ready
        return cycle + 1

    # Quantum effects when an instruction leaves EX
    def leave_execute(self, operation, cycle):
        issue_cycle, execute_cycle, instruction, pc, mask, codeword, interval = operation
        self.in_flight.remove(operation)
        kind = instruction.kind
        advance = 0
        if kind in WAIT_KINDS:
            advance = interval
        elif kind in CODEWORD_KINDS or kind == "qmeas":
            advance = instruction.pre
        self.timing_point = (self.timing_point + advance) & WORD_MASK
        if advance:
            self.stamp_taken = set()
        self.visible_timing_point = self.timing_point
        stamp = self.timing_point
        lead = sign_extend((stamp - cycle) & WORD_MASK, 32)

        if kind in CODEWORD_KINDS:
            queues = self.selected_queues(instruction, mask)
            if -MARGIN < lead < MARGIN and queues:
                self.violation("pc 0x%x: codeword stamp %d is %d cycles from its write at %d"
                               % (pc, stamp, lead, cycle))
            polarity = 0 if kind == "qpcw0" else 1
            qubit = instruction.qubit if kind in ("qpcw1", "qpcw0") else 31
            for queue in queues:
                # A second entry with the same stamp is dropped and counted late
                # when it is written, and never reaches the head.
                if queue in self.stamp_taken:
                    self.outcome.late = min(self.outcome.late + 1, COUNT_LIMIT)
                    self.outcome.sticky |= STICKY_LATE
                    self.outcome.late_cycles.append(cycle + 1)
                    continue
                self.stamp_taken.add(queue)
                late = lead < LATE_LEAD
                stored = ((cycle - 1) if late else stamp) & STAMP_MASK
                entry = Entry(stamp, stored, codeword, polarity, qubit,
                              cycle + self.profile.head_latency, late, pc, issue_cycle)
                self.queues[queue].append(entry)

        elif kind == "qmeas":
            if -MARGIN < lead < MARGIN and instruction.qubits:
                self.violation("pc 0x%x: measure stamp %d is %d cycles from its issue at %d"
                               % (pc, stamp, lead, cycle))
            for qubit in range(NUM_QUBITS):
                if not instruction.qubits >> qubit & 1:
                    continue
                self.pending |= 1 << qubit
                if lead <= 0:
                    self.predicate |= 1 << qubit
                    self.stored_stamp[qubit] = None
                    self.at_once[qubit].append(cycle)
                else:
                    self.stored_stamp[qubit] = stamp
                    self.schedule(stamp, "stamp", (qubit, stamp))

    def apply_result(self, qubit, bit, cycle):
        was_pending = bool(self.pending >> qubit & 1)
        self.result_bits = (self.result_bits & ~(1 << qubit)) | (bit << qubit)
        self.pending &= ~(1 << qubit)
        self.predicate &= ~(1 << qubit)
        self.stored_stamp[qubit] = None
        self.result_history[qubit].append((cycle + 1, was_pending))

    def apply_events(self, cycle):
        applied = False
        batch = []
        while self.events and self.events[0][0] <= cycle:
            batch.append(heapq.heappop(self.events))
        for _, _, _, kind, payload in batch:
            applied = True
            if kind == "stamp":
                qubit, stamp = payload
                if self.stored_stamp[qubit] == stamp:
                    self.predicate |= 1 << qubit
                    self.stored_stamp[qubit] = None
            elif kind == "result":
                qubit, bit = payload
                self.apply_result(qubit, bit, cycle)
            else:
                self.leave_execute(payload, cycle)
        return applied

    # Queue heads, judged against the feedback file of the previous cycle
    def judge(self, queue_index, cycle):
        queue = self.queues[queue_index]
        if not queue or queue[0].available > cycle:
            return False
        entry = queue[0]
        difference = (cycle - entry.stored) & STAMP_MASK
        if difference >= HALF_STAMP_RANGE:
            return False
        queue.popleft()
        entry.judged = cycle
        self.queues_quiet_from = max(self.queues_quiet_from, cycle + 1)
        previous = self.last_judged[queue_index]
        self.last_judged[queue_index] = entry
        outcome = self.outcome

        # A late judgment is exact only behind an exact one at or after its stamp
        if difference:
            entry.outcome = "late"
            outcome.late = min(outcome.late + 1, COUNT_LIMIT)
            outcome.sticky |= STICKY_LATE
            outcome.late_cycles.append(cycle)
            entry.exact = not entry.written_late and previous is not None and previous.exact \
                and previous.judged >= entry.stamp
            if not entry.written_late and not entry.exact:
                self.violation("pc 0x%x: entry for queue %d with stamp %d reached its head late"
                               % (entry.pc, queue_index + 1, entry.stamp))
            return True

        if previous is not None and not previous.exact and entry.stamp - previous.judged < MARGIN:
            self.violation("pc 0x%x: entry for queue %d with stamp %d follows a late entry too closely"
                           % (entry.pc, queue_index + 1, entry.stamp))
        if entry.qubit >= NUM_QUBITS:
            play = True
        else:
            for setting in self.at_once[entry.qubit]:
                if abs(setting - cycle) < MARGIN:
                    self.violation("pc 0x%x: predicate of qubit %d at stamp %d is near a late measure"
                                   % (entry.pc, entry.qubit, entry.stamp))
            result_bits, predicate = self.previous
            if predicate >> entry.qubit & 1:
                entry.outcome = "pended"
                outcome.pended = min(outcome.pended + 1, COUNT_LIMIT)
                outcome.sticky |= STICKY_PRED_PENDING
                return True
            play = (result_bits >> entry.qubit & 1) == entry.polarity

        if not play:
            entry.outcome = "dropped"
            return True
        entry.outcome = "played"
        outcome.played.append((queue_index + 1, cycle, entry.codeword))
        if queue_index + 1 == READOUT_QUEUE and entry.codeword & 0x80:
            self.measure(entry.codeword & 0x1F, cycle)
        return True

    def measure(self, qubit, cycle):
        if qubit >= NUM_QUBITS:
            raise ModelError("readout of qubit %d at cycle %d" % (qubit, cycle))
        bits = self.results.get(qubit, [])
        used = self.result_consumed[qubit]
        if used >= len(bits):
            raise ModelError("qubit %d has no result left for its readout at cycle %d" % (qubit, cycle))
        self.result_consumed[qubit] = used + 1
        # The trigger is high in cycle+1 and the result DELAY cycles later
        result_cycle = cycle + 1 + self.delay
        self.schedule(result_cycle + 1, "result", (qubit, bits[used]))

    # Main loop
    def run(self, max_cycles=2000000):
        cycle = 0
        while True:
            if cycle > max_cycles:
                raise ModelError("no idle after %d cycles" % max_cycles)
            while self.snapshot_cycles and self.snapshot_cycles[0] <= cycle:
                self.outcome.snapshots[self.snapshot_cycles.pop(0)] = list(self.dmem)
            active = False
            hint = None
            if self.running:
                hint = self.try_issue(cycle)

            current = (self.result_bits, self.predicate)
            for queue_index in range(self.num_queues):
                if self.judge(queue_index, cycle):
                    active = True
            if self.apply_events(cycle):
                active = True
            self.previous = current

            # Idle after four drained cycles in a row. TIMELINE stops one past the last of them.
            if not self.running and not self.in_flight and self.pending == 0 \
                    and not any(self.queues) and cycle >= self.queues_quiet_from:
                self.outcome.idle_cycle = cycle + 5
                break

            following = self.next_cycle(cycle, hint, active)
            if following is None:
                raise ModelError("deadlock at cycle %d (pending 0x%06x, running %s)"
                                 % (cycle, self.pending, self.running))
            if following > cycle + 1:
                self.previous = (self.result_bits, self.predicate)
            cycle = following

        # Results still on their way only update result bits
        while self.events:
            cycle, _, _, kind, payload = heapq.heappop(self.events)
            if kind == "result":
                self.apply_result(payload[0], payload[1], cycle)
        return self.finish()

    def next_cycle(self, cycle, hint, active):
        candidates = []
        if self.running:
            if active or hint is None:
                candidates.append(cycle + 1)
            elif hint != float("inf"):
                candidates.append(max(hint, cycle + 1))
        if self.events:
            candidates.append(max(self.events[0][0], cycle + 1))
        if self.queues_quiet_from > cycle:
            candidates.append(self.queues_quiet_from)
        for queue in self.queues:
            if not queue:
                continue
            head = queue[0]
            if head.available > cycle + 1:
                candidates.append(head.available)
                continue
            following = cycle + 1
            difference = (following - head.stored) & STAMP_MASK
            if difference < HALF_STAMP_RANGE:
                candidates.append(following)
            else:
                candidates.append(following + ((head.stored - following) & STAMP_MASK))
        return min(candidates) if candidates else None

    def finish(self):
        outcome = self.outcome
        outcome.dmem = list(self.dmem)
        outcome.registers = list(self.registers)
        outcome.halt_pc = self.halt_pc
        outcome.result_bits = self.result_bits
        outcome.measured = dict(self.result_consumed)
        outcome.played.sort(key=lambda item: (item[1], item[0]))
        self.check_feedback_reads()
        return outcome

    def check_feedback_reads(self):
        for pc, cycle, qubits in self.feedback_reads:
            for qubit in range(NUM_QUBITS):
                if not qubits >> qubit & 1:
                    continue
                for visible, was_pending in self.result_history[qubit]:
                    if abs(visible - cycle) < MARGIN and not (was_pending and visible <= cycle):
                        self.violation("pc 0x%x: feedback read of qubit %d at %d is near a result at %d"
                                       % (pc, qubit, cycle, visible))


def alu(funct3, funct7, first, second, register_form):
    if funct3 == 0:
        if register_form and funct7 == 0x20:
            return (first - second) & WORD_MASK
        return (first + second) & WORD_MASK
    if funct3 == 1:
        return (first << (second & 31)) & WORD_MASK
    if funct3 == 2:
        return int(sign_extend(first, 32) < sign_extend(second, 32))
    if funct3 == 3:
        return int(first < second)
    if funct3 == 4:
        return first ^ second
    if funct3 == 5:
        amount = second & 31
        if funct7 == 0x20:
            return (sign_extend(first, 32) >> amount) & WORD_MASK
        return first >> amount
    if funct3 == 6:
        return first | second
    return first & second


def branch_taken(funct3, first, second):
    if funct3 == 0:
        return first == second
    if funct3 == 1:
        return first != second
    if funct3 == 4:
        return sign_extend(first, 32) < sign_extend(second, 32)
    if funct3 == 5:
        return sign_extend(first, 32) >= sign_extend(second, 32)
    if funct3 == 6:
        return first < second
    return first >= second


def simulate(words, dmem=None, delay=1, results=None, profile="nominal", max_cycles=2000000, **options):
    return Model(words, dmem, delay, results, profile, **options).run(max_cycles)


# Run every timing estimate and a random start state, which must all agree
def check_case(words, dmem, delay, results, **options):
    nominal = simulate(words, dmem, delay, results, "nominal", **options)
    problems = list(nominal.violations)
    nominal.slow_idle_cycle = nominal.idle_cycle
    generator = random.Random(1)
    registers = [generator.getrandbits(32) for _ in range(32)]
    idles = [nominal.idle_cycle]
    halts = [nominal.halt_cycle]
    variants = [("fast", {}), ("slow", {}),
                ("nominal", {"registers": registers, "result_bits": generator.getrandbits(NUM_QUBITS)})]
    for name, start in variants:
        label = "the %s timing estimate" % name if not start else "a random start state"
        try:
            other = simulate(words, dmem, delay, results, name, **start, **options)
        except ModelError as error:
            problems.append("%s fails: %s" % (label, error))
            continue
        if other.expectations() != nominal.expectations():
            problems.append("%s changes the expected result" % label)
        if name == "slow":
            nominal.slow_idle_cycle = other.idle_cycle
        idles.append(other.idle_cycle)
        halts.append(other.halt_cycle)

    # The end is exact when a queue or a result sets it, well after the pipeline has emptied
    if len(set(idles)) == 1 and None not in halts and nominal.idle_cycle >= max(halts) + MARGIN:
        nominal.exact_idle = nominal.idle_cycle
    return nominal, problems


# Case files
def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_expect(path):
    expect = {"delay": 1, "results": {}, "cw": [], "dmem": {}, "count": None, "sticky": None,
              "halt_pc": None, "cycles": None, "timeline": None, "depth": None, "stalled": [],
              "late_cycles": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key = fields[0]
            if key == "readout":
                expect["delay"] = int(fields[1])
            elif key == "result":
                expect["results"][int(fields[1])] = [int(bit) for bit in fields[2]]
            elif key == "cw":
                expect["cw"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif key == "dmem":
                expect["dmem"][int(fields[1])] = int(fields[2], 16)
            elif key == "count":
                expect["count"] = (int(fields[1]), int(fields[2]))
            elif key == "sticky":
                expect["sticky"] = int(fields[1], 16)
            elif key == "halt_pc":
                expect["halt_pc"] = int(fields[1], 16)
            elif key == "cycles":
                expect["cycles"] = int(fields[1])
            elif key == "timeline":
                expect["timeline"] = int(fields[1])
            elif key == "feedback":
                expect["feedback"] = (int(fields[1]), int(fields[2]))
            elif key == "depth":
                expect["depth"] = int(fields[1])
            elif key == "stalled":
                expect["stalled"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
            elif key == "late_cycle":
                expect["late_cycles"].append((int(fields[1]), int(fields[2])))
            elif key == "end":
                break
    return expect


# List every difference between a case folder and the model at the testbench's queue depth
def compare_case(folder, depth=QUEUE_DEPTH):
    words = read_hex(os.path.join(folder, "program.hex"))
    dmem = read_hex(os.path.join(folder, "dmem.hex"))
    expect = read_expect(os.path.join(folder, "expect.txt"))
    if expect["depth"] is not None and expect["depth"] != depth:
        raise ModelError("the case is for queue depth %d, not %d" % (expect["depth"], depth))
    limit = 2 * expect["cycles"] if expect["cycles"] else 2000000
    snapshots = sorted({cycle for cycle, _, _ in expect["stalled"]})
    outcome = simulate(words, dmem, expect["delay"], expect["results"], max_cycles=limit, depth=depth,
                       snapshots=snapshots)
    differences = []
    for cycle, index, value in expect["stalled"]:
        if cycle not in outcome.snapshots:
            differences.append("no data at timeline %d, which is after the end" % cycle)
        elif outcome.snapshots[cycle][index] != value:
            differences.append("dmem[%d] = %08x at timeline %d, expected %08x"
                               % (index, outcome.snapshots[cycle][index], cycle, value))
    if sorted(expect["cw"], key=lambda item: (item[1], item[0])) != outcome.played:
        differences.append("codewords: %d expected, %d played" % (len(expect["cw"]), len(outcome.played)))
    for index, value in expect["dmem"].items():
        if outcome.dmem[index] != value:
            differences.append("dmem[%d] = %08x, expected %08x" % (index, outcome.dmem[index], value))
    if expect["count"] is not None and expect["count"] != (outcome.late, outcome.pended):
        differences.append("counts %d %d, expected %d %d" % (outcome.late, outcome.pended, *expect["count"]))
    if expect["sticky"] is not None and expect["sticky"] != outcome.sticky:
        differences.append("sticky %x, expected %x" % (outcome.sticky, expect["sticky"]))
    if expect["late_cycles"] and expect["late_cycles"] != outcome.late_steps():
        differences.append("late counts by cycle %s, expected %s" % (outcome.late_steps(), expect["late_cycles"]))
    if expect["halt_pc"] is not None and expect["halt_pc"] != outcome.halt_pc:
        differences.append("halt_pc %x, expected %x" % (outcome.halt_pc, expect["halt_pc"]))
    if expect["timeline"] is not None and expect["timeline"] != outcome.idle_cycle:
        differences.append("timeline %d at idle, expected %d" % (outcome.idle_cycle, expect["timeline"]))
    if expect["cycles"] is not None and outcome.idle_cycle > expect["cycles"]:
        differences.append("idle at %d, watchdog %d" % (outcome.idle_cycle, expect["cycles"]))
    for qubit, bits in expect["results"].items():
        if outcome.measured.get(qubit, 0) != len(bits):
            differences.append("qubit %d read out %d times, %d results given"
                               % (qubit, outcome.measured.get(qubit, 0), len(bits)))
    differences.extend(outcome.violations)
    return outcome, differences


def main(arguments):
    parser = argparse.ArgumentParser(description="Check case folders against the model.")
    parser.add_argument("folders", nargs="+", metavar="CASE_FOLDER")
    parser.add_argument("--depth", type=int, default=QUEUE_DEPTH, choices=QUEUE_DEPTHS,
                        help="queue depth that the testbench prints at the start of its run (default %(default)s)")
    options = parser.parse_args(arguments)
    print("queue depth %d" % options.depth)
    failures = 0
    for folder in options.folders:
        try:
            outcome, differences = compare_case(folder, options.depth)
        except (ModelError, OSError) as error:
            print("%-32s FAIL: %s" % (folder, error))
            failures += 1
            continue
        status = "ok" if not differences else "FAIL"
        print("%-32s %s: %d codewords, idle at cycle %d, late %d, pended %d"
              % (folder, status, len(outcome.played), outcome.idle_cycle, outcome.late, outcome.pended))
        for text in differences:
            print("    " + text)
        failures += bool(differences)
    print("%d of %d cases match" % (len(options.folders) - failures, len(options.folders)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
