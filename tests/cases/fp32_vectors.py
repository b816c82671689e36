#!/usr/bin/env python3
"""Write the FP32 addition and eight-member reduction vectors.

numpy's float32 addition is IEEE 754 binary32 with round to nearest even, so it
is the reference for every addition. The BF16 rounding is done here on the
float32 bits in integer arithmetic.
"""

import argparse
import os

import numpy as np

FP32_QUIET_NAN = 0x7FC00000
BF16_QUIET_NAN = 0x7FC0
NEGATIVE_ZERO = 0x80000000

# case kinds, the first hex digit of every vector
RANDOM = 1
RANDOM_BITS = 2
SUBNORMAL = 3
NAN = 4
INFINITY = 5
CANCELLATION = 6
SIGNED_ZERO = 7
OVERFLOW = 8
FP32_TIE = 9
BF16_TIE = 10
ABSENT_MEMBERS = 11
WIDE_SPREAD = 12


def bits_to_float(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def float_to_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def fp32_add(a, b):
    with np.errstate(all="ignore"):
        total = float_to_bits(bits_to_float(a) + bits_to_float(b))
    return FP32_QUIET_NAN if is_nan(total) else total


def fp32_to_bf16(bits):
    if is_nan(bits):
        return BF16_QUIET_NAN
    upper = bits >> 16
    lower = bits & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper & 0xFFFF


def reduce_members(members, mask):
    operand = [members[m] << 16 if mask >> m & 1 else NEGATIVE_ZERO for m in range(8)]
    low = fp32_add(fp32_add(operand[0], operand[1]), fp32_add(operand[2], operand[3]))
    high = fp32_add(fp32_add(operand[4], operand[5]), fp32_add(operand[6], operand[7]))
    return fp32_to_bf16(fp32_add(low, high))


def fp32_bits(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def bf16_bits(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


class Generator:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)

    def integer(self, low, high):
        return int(self.rng.integers(low, high + 1))

    def sign(self):
        return self.integer(0, 1)

    def fp32_normal(self, low=1, high=254):
        return fp32_bits(self.sign(), self.integer(low, high), self.integer(0, (1 << 23) - 1))

    def fp32_subnormal(self):
        return fp32_bits(self.sign(), 0, self.integer(1, (1 << 23) - 1))

    def fp32_nan(self):
        return fp32_bits(self.sign(), 0xFF, self.integer(1, (1 << 23) - 1))

    def bf16_normal(self, low=1, high=254):
        return bf16_bits(self.sign(), self.integer(low, high), self.integer(0, 127))

    def bf16_subnormal(self):
        return bf16_bits(self.sign(), 0, self.integer(1, 127))

    def bf16_nan(self):
        return bf16_bits(self.sign(), 0xFF, self.integer(1, 127))

    def bf16_any(self):
        return self.integer(0, 0xFFFF)

    def addition_cases(self):
        cases = []

        def add(kind, a, b):
            cases.append((kind, a, b))

        for _ in range(600):
            add(RANDOM, self.fp32_normal(), self.fp32_normal())
        for _ in range(400):
            exponent = self.integer(1, 254)
            add(RANDOM, self.fp32_normal(exponent, exponent),
                self.fp32_normal(max(1, exponent - 26), min(254, exponent + 26)))
        for _ in range(300):
            add(RANDOM_BITS, self.integer(0, 0xFFFFFFFF), self.integer(0, 0xFFFFFFFF))

        # subnormal operands and results
        for _ in range(200):
            add(SUBNORMAL, self.fp32_subnormal(), self.fp32_subnormal())
        for _ in range(150):
            add(SUBNORMAL, self.fp32_subnormal(), self.fp32_normal(1, 30))
        for _ in range(100):
            fraction = self.integer(0, (1 << 23) - 1)
            a = fp32_bits(0, 1, fraction)
            b = fp32_bits(1, self.integer(0, 1), self.integer(0, (1 << 23) - 1))
            add(SUBNORMAL, a, b)
        add(SUBNORMAL, 0x00000001, 0x80000001)
        add(SUBNORMAL, 0x007FFFFF, 0x00000001)
        add(SUBNORMAL, 0x00800000, 0x80000001)

        # nan, quiet and signalling, against everything
        specials = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x3F800000, 0x00000001]
        for _ in range(100):
            add(NAN, self.fp32_nan(), self.fp32_normal())
        for value in specials:
            add(NAN, 0x7FC00000, value)
            add(NAN, value, 0xFF800001)
        add(NAN, 0x7F800000, 0xFF800000)
        add(NAN, 0xFF800000, 0x7F800000)

        # infinities of both signs
        for infinity in (0x7F800000, 0xFF800000):
            for value in specials + [0x7F7FFFFF, 0xFF7FFFFF]:
                add(INFINITY, infinity, value)
                add(INFINITY, value, infinity)
        for _ in range(60):
            add(INFINITY, self.fp32_normal(), 0x7F800000 | self.sign() << 31)

        # exact cancellation and near cancellation
        for _ in range(200):
            a = self.integer(0, 0xFFFFFFFF) & 0x7FFFFFFF
            if (a >> 23) == 0xFF:
                a &= 0x7F7FFFFF
            add(CANCELLATION, a, a | 0x80000000)
            add(CANCELLATION, a | 0x80000000, a ^ self.integer(1, 3))

        # signed zeros
        for a in (0x00000000, 0x80000000):
            for b in (0x00000000, 0x80000000):
                add(SIGNED_ZERO, a, b)
        for _ in range(40):
            add(SIGNED_ZERO, 0x80000000, self.fp32_normal())
            add(SIGNED_ZERO, self.fp32_subnormal(), 0x80000000)
            add(SIGNED_ZERO, 0x00000000, self.fp32_normal())

        # overflow to infinity and just below it
        for _ in range(100):
            sign = self.sign()
            add(OVERFLOW, fp32_bits(sign, 254, self.integer(0, (1 << 23) - 1)),
                fp32_bits(sign, self.integer(228, 254), self.integer(0, (1 << 23) - 1)))
        add(OVERFLOW, 0x7F7FFFFF, 0x73000000)
        add(OVERFLOW, 0x7F7FFFFF, 0x72FFFFFF)
        add(OVERFLOW, 0xFF7FFFFF, 0xF3000000)

        # exact halfway sums, rounding to even both ways
        for _ in range(300):
            exponent = self.integer(26, 254)
            a = fp32_bits(self.sign(), exponent, self.integer(0, (1 << 23) - 1))
            odd = self.integer(0, (1 << 12) - 1) * 2 + 1
            shift = odd.bit_length() - 1
            b_exponent = exponent - 24 + shift
            if b_exponent < 1 or shift > 22:
                continue
            fraction = (odd << (23 - shift)) & 0x7FFFFF
            add(FP32_TIE, a, fp32_bits(self.sign(), b_exponent, fraction))

        # values that sit exactly halfway between two bf16 numbers
        for _ in range(200):
            value = fp32_bits(self.sign(), self.integer(1, 254), self.integer(0, 127) << 16 | 0x8000)
            add(BF16_TIE, value, NEGATIVE_ZERO)
        for _ in range(100):
            value = fp32_bits(self.sign(), self.integer(1, 254), self.integer(0, (1 << 23) - 1))
            add(BF16_TIE, value, 0x00000000)
        add(BF16_TIE, 0x7F7F8000, NEGATIVE_ZERO)
        add(BF16_TIE, 0x7F7FFFFF, NEGATIVE_ZERO)
        add(BF16_TIE, 0xFF7F8001, NEGATIVE_ZERO)
        add(BF16_TIE, 0x00008000, NEGATIVE_ZERO)
        add(BF16_TIE, 0x00018000, NEGATIVE_ZERO)
        add(BF16_TIE, 0x807FFFFF, NEGATIVE_ZERO)

        return cases

    def reduction_cases(self):
        cases = []

        def add(kind, members, mask=0xFF):
            cases.append((kind, mask, list(members)))

        for _ in range(400):
            exponent = self.integer(100, 150)
            add(RANDOM, [self.bf16_normal(exponent - 8, exponent + 8) for _ in range(8)], self.integer(1, 255))
        for _ in range(200):
            add(RANDOM_BITS, [self.bf16_any() for _ in range(8)], self.integer(0, 255))

        for _ in range(150):
            add(SUBNORMAL, [self.bf16_subnormal() if self.integer(0, 2) else self.bf16_normal(1, 3)
                            for _ in range(8)])

        for _ in range(80):
            members = [self.bf16_normal() for _ in range(8)]
            members[self.integer(0, 7)] = self.bf16_nan()
            add(NAN, members, self.integer(1, 255))

        # infinities, opposite infinities give nan
        for _ in range(150):
            members = [self.bf16_normal(100, 150) for _ in range(8)]
            for _ in range(self.integer(1, 3)):
                members[self.integer(0, 7)] = 0x7F80 | self.sign() << 15
            add(INFINITY, members, self.integer(1, 255))

        # pairs that cancel exactly, in each tree position
        for _ in range(150):
            members = []
            for _ in range(4):
                value = self.bf16_normal()
                members += [value, value ^ 0x8000]
            add(CANCELLATION, members)
        for _ in range(50):
            value = self.bf16_normal(110, 140)
            add(CANCELLATION, [value, value, value, value] + [value ^ 0x8000] * 4)

        # zeros of both signs, alone and with absent members
        for _ in range(100):
            add(SIGNED_ZERO, [self.integer(0, 1) << 15 for _ in range(8)], self.integer(0, 255))
        add(SIGNED_ZERO, [0x8000] * 8)
        add(SIGNED_ZERO, [0x0000] * 8, 0x01)
        add(SIGNED_ZERO, [0x8000] * 8, 0x01)
        add(SIGNED_ZERO, [0x0000] * 8, 0x00)

        # overflow of the fp32 sum and of the bf16 rounding
        for _ in range(100):
            sign = self.sign()
            add(OVERFLOW, [bf16_bits(sign, self.integer(250, 254), self.integer(0, 127)) for _ in range(8)],
                self.integer(1, 255))
        add(OVERFLOW, [0x7F7F, 0x7F7F, 0, 0, 0, 0, 0, 0], 0x03)
        add(OVERFLOW, [0x7F7F, 0x7380, 0, 0, 0, 0, 0, 0], 0x03)
        add(OVERFLOW, [0x7F7F, 0x7B00, 0, 0, 0, 0, 0, 0], 0x03)
        add(OVERFLOW, [0x7F7E, 0x7B00, 0, 0, 0, 0, 0, 0], 0x03)
        add(OVERFLOW, [0xFF7F, 0xFB80, 0, 0, 0, 0, 0, 0], 0x03)

        # fp32 ties inside the tree: the second member is an odd number of half units of the first
        for _ in range(150):
            exponent = self.integer(40, 254)
            members = [0] * 8
            members[0] = bf16_bits(self.sign(), exponent, self.integer(0, 127))
            members[1] = bf16_bits(self.sign(), exponent - 17, self.integer(0, 127) | 1)
            add(FP32_TIE, members, 0x03)

        # bf16 ties: odd multiples of half a bf16 unit
        for _ in range(200):
            exponent = self.integer(20, 254)
            members = [0] * 8
            position = self.integer(0, 7)
            other = (position + self.integer(1, 7)) % 8
            members[position] = bf16_bits(self.sign(), exponent, self.integer(0, 127))
            members[other] = bf16_bits(members[position] >> 15, exponent - 8, 0)
            add(BF16_TIE, members, 1 << position | 1 << other)

        # absent members hold garbage that must not leak into the sum
        for _ in range(200):
            members = [self.bf16_any() for _ in range(8)]
            add(ABSENT_MEMBERS, members, self.integer(1, 254))
        for mask in range(256):
            add(ABSENT_MEMBERS, [self.bf16_normal(120, 135) for _ in range(8)], mask)

        # spread exponents, where order and tree shape decide the rounding
        for _ in range(200):
            base = self.integer(60, 190)
            add(WIDE_SPREAD, [self.bf16_normal(base - 30, base + 30) for _ in range(8)])

        return cases


def write_addition(path, cases, script):
    with open(path, "w") as handle:
        handle.write(f"// made by {script}: kind, a, b, fp32 sum, bf16 of the sum\n")
        for kind, a, b in cases:
            total = fp32_add(a, b)
            handle.write(f"{kind:01x}_{a:08x}_{b:08x}_{total:08x}_{fp32_to_bf16(total):04x}\n")


def write_reduction(path, cases, script):
    with open(path, "w") as handle:
        handle.write(f"// made by {script}: kind, mask, members 7 to 0, bf16 result\n")
        for kind, mask, members in cases:
            member_text = "_".join(f"{members[m]:04x}" for m in reversed(range(8)))
            result = reduce_members(members, mask)
            handle.write(f"{kind:01x}_{mask:02x}_{member_text}_{result:04x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    script = "tests/cases/fp32_vectors.py"
    generator = Generator(arguments.seed)
    addition = generator.addition_cases()
    reduction = generator.reduction_cases()
    write_addition(os.path.join(arguments.output, "fp32_add_vectors.hex"), addition, script)
    write_reduction(os.path.join(arguments.output, "reduce_vectors.hex"), reduction, script)
    print(f"{len(addition)} addition cases, {len(reduction)} reduction cases")


if __name__ == "__main__":
    main()
