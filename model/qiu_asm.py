#!/usr/bin/env python3
# Assembler for the quantum instruction unit

import re
import sys

OPCODE_QUANTUM = 0b0001011

REGISTER_ALIASES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4,
    "t0": 5, "t1": 6, "t2": 7, "s0": 8, "fp": 8, "s1": 9,
    "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14, "a5": 15, "a6": 16, "a7": 17,
    "s2": 18, "s3": 19, "s4": 20, "s5": 21, "s6": 22, "s7": 23, "s8": 24, "s9": 25,
    "s10": 26, "s11": 27, "t3": 28, "t4": 29, "t5": 30, "t6": 31,
}

# Register-register operations: funct3, funct7
OPERATIONS_R = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00),
    "sltu": (3, 0x00), "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20),
    "or": (6, 0x00), "and": (7, 0x00),
}

OPERATIONS_I = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFTS_I = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
QUANTUM_FUNCT3 = {"qwait": 0, "qcw": 1, "qpcw1": 2, "qpcw0": 3, "qmeas": 4, "qfbr": 5, "qwaitr": 6, "qcwr": 7}


class AssemblyError(Exception):
    pass


class Program:
    def __init__(self, words, labels, lines, base):
        self.words = words
        self.labels = labels
        self.lines = lines
        self.base = base

    def hex_lines(self):
        return ["%08x" % word for word in self.words]


def parse_register(text):
    name = text.strip().lower()
    if name in REGISTER_ALIASES:
        return REGISTER_ALIASES[name]
    match = re.fullmatch(r"x(\d+)", name)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AssemblyError("bad register '%s'" % text)


def parse_number(text):
    try:
        return int(text.strip().replace("_", ""), 0)
    except ValueError:
        raise AssemblyError("bad number '%s'" % text) from None


def check_range(value, low, high, what):
    if not low <= value <= high:
        raise AssemblyError("%s %d out of range %d to %d" % (what, value, low, high))
    return value


def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(immediate, rs1, funct3, rd, opcode):
    check_range(immediate, -2048, 2047, "immediate")
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(immediate, rs2, rs1, funct3, opcode):
    check_range(immediate, -2048, 2047, "offset")
    value = immediate & 0xFFF
    return ((value >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((value & 0x1F) << 7) | opcode


def encode_b(offset, rs2, rs1, funct3):
    check_range(offset, -4096, 4094, "branch offset")
    if offset & 1:
        raise AssemblyError("odd branch offset %d" % offset)
    value = offset & 0x1FFF
    return (((value >> 12) & 1) << 31) | (((value >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((value >> 1) & 0xF) << 8) | (((value >> 11) & 1) << 7) | 0b1100011


def encode_u(immediate, rd, opcode):
    check_range(immediate, -(1 << 19), (1 << 20) - 1, "upper immediate")
    return ((immediate & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(offset, rd):
    check_range(offset, -(1 << 20), (1 << 20) - 2, "jump offset")
    if offset & 1:
        raise AssemblyError("odd jump offset %d" % offset)
    value = offset & 0x1FFFFF
    return (((value >> 20) & 1) << 31) | (((value >> 1) & 0x3FF) << 21) | (((value >> 11) & 1) << 20) \
        | (((value >> 12) & 0xFF) << 12) | (rd << 7) | 0b1101111


def encode_quantum(mnemonic, operands):
    funct3 = QUANTUM_FUNCT3[mnemonic]
    word = (funct3 << 12) | OPCODE_QUANTUM

    if mnemonic == "qwaitr":
        expect_count(mnemonic, operands, 1)
        return word | (parse_register(operands[0]) << 15)

    if mnemonic == "qcwr":
        expect_count(mnemonic, operands, 3)
        rs1, rs2 = parse_register(operands[0]), parse_register(operands[1])
        pre = check_range(parse_number(operands[2]), 0, 3, "pre-interval")
        return word | (pre << 25) | (rs2 << 20) | (rs1 << 15)

    values = [parse_number(text) for text in operands] if mnemonic != "qfbr" else None

    if mnemonic == "qwait":
        expect_count(mnemonic, operands, 1)
        interval = check_range(values[0], 0, (1 << 17) - 1, "interval")
        return word | (interval << 15)

    if mnemonic in ("qcw", "qpcw1", "qpcw0"):
        expect_count(mnemonic, operands, 3 if mnemonic == "qcw" else 4)
        codeword = check_range(values[0], 0, 255, "codeword")
        mask = check_range(values[1], 0, 127, "queue mask")
        pre = check_range(values[2], 0, 3, "pre-interval")
        word |= (codeword << 24) | (mask << 17) | (pre << 15)
        if mnemonic != "qcw":
            word |= check_range(values[3], 0, 31, "qubit") << 7
        return word

    if mnemonic == "qmeas":
        expect_count(mnemonic, operands, 3)
        qubit_mask = check_range(values[0], 0, 255, "qubit mask")
        group = check_range(values[1], 0, 3, "group")
        pre = check_range(values[2], 0, 3, "pre-interval")
        return word | (qubit_mask << 24) | (group << 17) | (pre << 15)

    expect_count(mnemonic, operands, 3)
    rd = parse_register(operands[0])
    qubit_mask = check_range(parse_number(operands[1]), 0, 255, "qubit mask")
    group = check_range(parse_number(operands[2]), 0, 3, "group")
    return word | (qubit_mask << 24) | (group << 17) | (rd << 7)


def expect_count(mnemonic, operands, count):
    if len(operands) != count:
        raise AssemblyError("%s takes %d operands, not %d" % (mnemonic, count, len(operands)))


def split_memory(text):
    match = re.fullmatch(r"\s*(.*?)\s*\(\s*([\w]+)\s*\)\s*", text)
    if not match:
        raise AssemblyError("bad memory operand '%s'" % text)
    offset = parse_number(match.group(1)) if match.group(1) else 0
    return offset, parse_register(match.group(2))


def li_words(rd, value):
    value &= 0xFFFFFFFF
    signed = value - (1 << 32) if value & 0x80000000 else value
    if -2048 <= signed <= 2047:
        return [encode_i(signed, 0, 0, rd, 0b0010011)]
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    upper = ((value - low) >> 12) & 0xFFFFF
    words = [encode_u(upper, rd, 0b0110111)]
    if low:
        words.append(encode_i(low, rd, 0, rd, 0b0010011))
    return words


def instruction_size(mnemonic, operands):
    if mnemonic == "li":
        return len(li_words(0, parse_number(operands[1])))
    return 1


def target_offset(text, pc, labels):
    name = text.strip()
    if name in labels:
        return labels[name] - pc
    return parse_number(name)


def encode(mnemonic, operands, pc, labels):
    if mnemonic in OPERATIONS_R:
        expect_count(mnemonic, operands, 3)
        funct3, funct7 = OPERATIONS_R[mnemonic]
        rd, rs1, rs2 = (parse_register(text) for text in operands)
        return [encode_r(funct7, rs2, rs1, funct3, rd, 0b0110011)]

    if mnemonic in OPERATIONS_I:
        expect_count(mnemonic, operands, 3)
        rd, rs1 = parse_register(operands[0]), parse_register(operands[1])
        return [encode_i(parse_number(operands[2]), rs1, OPERATIONS_I[mnemonic], rd, 0b0010011)]

    if mnemonic in SHIFTS_I:
        expect_count(mnemonic, operands, 3)
        funct3, funct7 = SHIFTS_I[mnemonic]
        rd, rs1 = parse_register(operands[0]), parse_register(operands[1])
        amount = check_range(parse_number(operands[2]), 0, 31, "shift amount")
        return [encode_r(funct7, amount, rs1, funct3, rd, 0b0010011)]

    if mnemonic in LOADS:
        expect_count(mnemonic, operands, 2)
        offset, rs1 = split_memory(operands[1])
        return [encode_i(offset, rs1, LOADS[mnemonic], parse_register(operands[0]), 0b0000011)]

    if mnemonic in STORES:
        expect_count(mnemonic, operands, 2)
        offset, rs1 = split_memory(operands[1])
        return [encode_s(offset, parse_register(operands[0]), rs1, STORES[mnemonic], 0b0100011)]

    if mnemonic in BRANCHES:
        expect_count(mnemonic, operands, 3)
        rs1, rs2 = parse_register(operands[0]), parse_register(operands[1])
        return [encode_b(target_offset(operands[2], pc, labels), rs2, rs1, BRANCHES[mnemonic])]

    if mnemonic in ("beqz", "bnez"):
        expect_count(mnemonic, operands, 2)
        funct3 = BRANCHES["beq" if mnemonic == "beqz" else "bne"]
        return [encode_b(target_offset(operands[1], pc, labels), 0, parse_register(operands[0]), funct3)]

    if mnemonic == "jal":
        if len(operands) == 1:
            operands = ["ra"] + operands
        expect_count(mnemonic, operands, 2)
        return [encode_j(target_offset(operands[1], pc, labels), parse_register(operands[0]))]

    if mnemonic == "j":
        expect_count(mnemonic, operands, 1)
        return [encode_j(target_offset(operands[0], pc, labels), 0)]

    if mnemonic == "jalr":
        if len(operands) == 1:
            return [encode_i(0, parse_register(operands[0]), 0, 1, 0b1100111)]
        expect_count(mnemonic, operands, 2)
        offset, rs1 = split_memory(operands[1])
        return [encode_i(offset, rs1, 0, parse_register(operands[0]), 0b1100111)]

    if mnemonic == "ret":
        expect_count(mnemonic, operands, 0)
        return [encode_i(0, 1, 0, 0, 0b1100111)]

    if mnemonic in ("lui", "auipc"):
        expect_count(mnemonic, operands, 2)
        opcode = 0b0110111 if mnemonic == "lui" else 0b0010111
        return [encode_u(parse_number(operands[1]), parse_register(operands[0]), opcode)]

    if mnemonic == "li":
        expect_count(mnemonic, operands, 2)
        return li_words(parse_register(operands[0]), parse_number(operands[1]))

    if mnemonic == "mv":
        expect_count(mnemonic, operands, 2)
        return [encode_i(0, parse_register(operands[1]), 0, parse_register(operands[0]), 0b0010011)]

    if mnemonic == "nop":
        expect_count(mnemonic, operands, 0)
        return [encode_i(0, 0, 0, 0, 0b0010011)]

    if mnemonic == "fence":
        return [0x0FF0000F]

    if mnemonic == "fence.i":
        return [0x0000100F]

    if mnemonic == "ecall":
        return [0x00000073]

    if mnemonic == "ebreak":
        return [0x00100073]

    if mnemonic in QUANTUM_FUNCT3:
        return [encode_quantum(mnemonic, operands)]

    raise AssemblyError("unknown mnemonic '%s'" % mnemonic)


def split_operands(text):
    text = text.strip()
    return [part.strip() for part in text.split(",")] if text else []


def parse_lines(source):
    statements = []
    for number, raw in enumerate(source.splitlines(), start=1):
        text = raw.split("#", 1)[0].strip()

        # Take leading labels
        while True:
            match = re.match(r"([A-Za-z_.][\w.]*)\s*:", text)
            if not match:
                break
            statements.append((number, "label", match.group(1), []))
            text = text[match.end():].strip()
        if not text:
            continue

        parts = text.split(None, 1)
        mnemonic = parts[0].lower()
        operands = split_operands(parts[1] if len(parts) > 1 else "")
        statements.append((number, "op", mnemonic, operands))
    return statements


def assemble(source, base=0):
    statements = parse_lines(source)

    # Place labels and directives
    labels = {}
    pc = base
    layout = []
    for number, kind, name, operands in statements:
        try:
            if kind == "label":
                if name in labels:
                    raise AssemblyError("label '%s' defined twice" % name)
                labels[name] = pc
            elif name == ".p2align":
                step = 1 << parse_number(operands[0])
                padding = (-pc) % step
                layout.append((number, "pad", padding // 4, operands, pc))
                pc += padding
            elif name == ".word":
                layout.append((number, "word", len(operands), operands, pc))
                pc += 4 * len(operands)
            else:
                size = instruction_size(name, operands)
                layout.append((number, name, size, operands, pc))
                pc += 4 * size
        except AssemblyError as error:
            raise AssemblyError("line %d: %s" % (number, error)) from None

    # Encode every statement
    words = []
    lines = []
    nop = encode_i(0, 0, 0, 0, 0b0010011)
    for number, name, size, operands, address in layout:
        try:
            if name == "pad":
                encoded = [nop] * size
            elif name == "word":
                encoded = [parse_number(text) & 0xFFFFFFFF for text in operands]
            else:
                encoded = encode(name, operands, address, labels)
        except AssemblyError as error:
            raise AssemblyError("line %d: %s" % (number, error)) from None
        assert len(encoded) == size
        words.extend(encoded)
        lines.extend([number] * size)
    return Program(words, labels, lines, base)


def main(arguments):
    if len(arguments) != 2:
        print("usage: qiu_asm.py SOURCE.s OUTPUT.hex")
        return 2
    with open(arguments[0]) as handle:
        program = assemble(handle.read())
    with open(arguments[1], "w") as handle:
        handle.write("// Assembled by model/qiu_asm.py from %s\n" % arguments[0])
        handle.write("\n".join(program.hex_lines()) + "\n")
    print("assembled %d words into %s" % (len(program.words), arguments[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
